# CORNERS
# Repair works on the slow and the fast corner at once, so the libraries are
# read here by corner and setup.tcl is given none.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIB_$corner) {
    read_liberty -corner $corner $lib
  }
}
source [file join [file dirname [info script]] setup.tcl]
load_design 8_placed

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and
# the placement leaves the port flops on the pins. The buffers go in ahead
# of the tree, so that the tree and the repairs time them.
buffer_ports
detailed_placement

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the flops around them, and hold repair would pay for it. Their
# clock pins leave the clock nets for the build and join the register tree
# after it.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $::env(CTS_MEMORY_MASTERS) eq ""
      || ![string match $::env(CTS_MEMORY_MASTERS) $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# CLOCK GATE DRIVE
# The tree builder takes a clock gate as a sink and builds nothing below it,
# so a gate drives its registers alone. An ICGx1 on 25 packer registers gave
# them a clock slew of 144 ps at sign-off, against a limit of 60. Each gate
# is sized by the registers that it drives, about six for each step of drive.
set gate_sizes {{6 ICGx1_ASAP7_75t_R} {12 ICGx2_ASAP7_75t_R} {18 ICGx3_ASAP7_75t_R} {24 ICGx4_ASAP7_75t_R}}
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set master ICGx5_ASAP7_75t_R
  foreach size $gate_sizes {
    if {$loads <= [lindex $size 0]} {
      set master [lindex $size 1]
      break
    }
  }
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr resized
  }
}
puts "Clock gates resized by their loads: $resized"
detailed_placement

# CLOCK TREES
# The bound on skew keeps the port registers within sign-off's port skew of
# the mean arrival. Without it the builder spends skew on timing. The trees
# are built of buffers alone, so that no leaf below is inverted.
# A level that needs a clock structure of its own names a script that
# builds its trunk and branches and then calls the tree builder itself.
if {$::env(CTS_STRUCTURE_TCL) ne ""} {
  source $::env(CTS_STRUCTURE_TCL)
} else {
  clock_tree_synthesis -max_skew 30 -max_slew 60 -no_inverters {*}$::env(CTS_EXTRA_ARGS)
}

# Returns the nets of the clock tree under a root net that drive more than
# buffers of the tree.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[get_property [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0] is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Returns the middle of a box as {x y}.
proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each memory clock pin gets a buffer of its own beside it, driven by the
# net above the leaf of its clock that comes nearest, so that it is clocked
# with the flops of that leaf. Hung on the leaf itself, a memory pin slowed
# the edge at every flop there past the clock slew limit.
set count 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [middle [$iterm getBBox]] pin_x pin_y
  set best {}
  foreach net [tree_leaves [$block findNet $root]] {
    foreach other [$net getITerms] {
      lassign [middle [$other getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  set leaf [lindex $best 1]
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  $iterm connect $parent
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]

  # The buffer stands 6 um from the macro's edge toward the middle of the
  # core. At the pin itself it sat at the end of a rail stub in the macro's
  # halo, far from the grid's vias, and dropped 1.26% of VDD there.
  set core_middle [lindex [middle [$block getCoreArea]] 0]
  set buffer_x [expr {$pin_x + ($core_middle > $pin_x ? 1 : -1) * [ord::microns_to_dbu 6.0]}]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name memory_clock_$count -net_name memory_clock_$count
  incr count
  puts "Memory clock $pin_name buffered from [$parent getName], beside [$leaf getName]"
}
detailed_placement

# CLOCKS THAT FOLLOW ANOTHER
# clk_cfg is divided from clk_core ahead of the top and timed with it, but
# its own tree is a few hundred registers deep against clk_core's slices.
# Buffers at its port delay it to the mean arrival of clk_core's registers,
# which saves the hold buffers and the setup time that the gap would cost.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

foreach pair $::env(CTS_FOLLOW_CLOCKS) {
  lassign [split $pair :] follower leader
  estimate_parasitics -placement
  set target [mean_arrival $leader]
  set port [$block findBTerm $follower]
  lassign [middle [$port getBBox]] port_x port_y
  for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$target - [mean_arrival $follower]}]
    if {$gap < 15.0} {
      break
    }
    set root [[$block findBTerm $follower] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$root getName]] \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] \
      -buffer_name ${follower}_follow_$step -net_name ${follower}_follow_$step
    estimate_parasitics -placement
  }
  puts [format "%s follows %s: %d buffers, %.1f ps apart" $follower $leader $step \
    [expr {$target - [mean_arrival $follower]}]]
}
detailed_placement

# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which the tree
# has now set, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold is repaired to each level's HOLD_MARGIN, whose reason its settings
# give.
estimate_parasitics -placement
repair_design {*}[wire_length_limit]
repair_timing -setup
repair_hold

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/9_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/9_cts_hold.rpt

save_design 9_cts
