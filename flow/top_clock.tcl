# SPINE AND COLUMNS
# Each column holds a south and a north slice, whose clock pins face each
# other across the spine. Its tap stands between them, in the middle of the
# spine, and the column reaches from channel middle to channel middle.
set block [ord::get_db_block]
set db [ord::get_db]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set column_lefts {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if {[$box xMin] ni $column_lefts} {
    lappend column_lefts [$box xMin]
  }
}
set column_lefts [lsort -integer $column_lefts]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set slice_width [[[lindex $slices 0] getMaster] getWidth]

set column_middles {}
foreach left $column_lefts {
  lappend column_middles [expr {$left + $slice_width / 2}]
}
set column_bounds {}
for {set column 1} {$column < [llength $column_lefts]} {incr column} {
  lappend column_bounds [expr {([lindex $column_lefts $column] + [lindex $column_lefts $column-1] + $slice_width) / 2}]
}

# Returns the column whose span holds x.
proc column_at {x} {
  set column 0
  foreach bound $::column_bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  return $column
}

# TRUNK CELLS AND RULE
# ASAP7's width tables allow no double width on M4 to M7, so the trunk rule
# doubles the spacing alone, as the tree builder's own rule does.
set trunk_cell BUFx12f_ASAP7_75t_R
set tap_cell BUFx16f_ASAP7_75t_R
set trunk_step [ord::microns_to_dbu 100.0]
create_ndr -name clock_trunk -spacing {M4:M7 *2}

# Adds a clock buffer at x y (dbu) that takes over the loads, all on one
# net, and returns its output net.
proc add_buffer {name cell x y loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  set source [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# Returns the input pin of the buffer that drives net.
proc buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
}

# TRUNKS AND TAPS
# Every sink of a clock port goes to the tap of its column: the slice pins
# and the top's registers and clock gates beside them, so that a path across
# a slice's edge has its clock path in common down to the tap. Above the
# taps the trunk runs from the port along the middle of the spine to its
# centre, and splits there twice, with a buffer halfway along each branch,
# so that every tap is reached through the same cells and lengths of wire.
set tap_nets {}
set trunk_nets {}
foreach clock {clk_core clk_noc clk_cfg clk_vdec} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  set port_box [$port getBBox]

  set sinks {}
  set pin_x {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set column [column_at [$box xMin]]
      dict lappend pin_x $column [[$iterm getBBox] xMin]
    } else {
      set column [column_at [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    dict lappend sinks $column $iterm
  }

  # Taps
  set tap_x {}
  set tap_inputs {}
  foreach column [lsort -integer [dict keys $sinks]] {
    if {[dict exists $pin_x $column]} {
      set xs [dict get $pin_x $column]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    } else {
      set x [lindex $column_middles $column]
    }
    dict set tap_x $column $x
    set net [add_buffer ${clock}_tap_$column $tap_cell $x $spine_y [dict get $sinks $column]]
    lappend tap_nets [$net getName]
    dict set tap_inputs $column [buffer_input $net]
  }

  # Branches
  set columns [llength $column_lefts]
  set half [expr {$columns / 2}]
  set tap_middle [expr {([lindex $column_middles 0] + [lindex $column_middles end]) / 2}]
  if {[dict exists $pin_x 0]} {
    set tap_middle [expr {([dict get $tap_x 0] + [dict get $tap_x [expr {$columns - 1}]]) / 2}]
  }
  set centre_loads {}
  foreach side {west east} first [list 0 $half] {
    set loads {}
    set side_xs {}
    for {set column $first} {$column < $first + $half} {incr column} {
      if {[dict exists $tap_inputs $column]} {
        lappend loads [dict get $tap_inputs $column]
      }
      if {[dict exists $pin_x 0]} {
        lappend side_xs [dict get $tap_x $column]
      } else {
        lappend side_xs [lindex $column_middles $column]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set side_x [expr {([lindex $side_xs 0] + [lindex $side_xs end]) / 2}]
    set net [add_buffer ${clock}_${side}_split $trunk_cell $side_x $spine_y $loads]
    set net [add_buffer ${clock}_${side}_branch $trunk_cell [expr {($side_x + $tap_middle) / 2}] $spine_y \
      [list [buffer_input $net]]]
    lappend centre_loads [buffer_input $net]
  }
  set net [add_buffer ${clock}_centre $trunk_cell $tap_middle $spine_y $centre_loads]

  # Trunk from the port
  # The first buffer stands beside the port, and the rest every 100 um
  # along the spine.
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  if {$port_x < $tap_middle} {
    set direction 1
    set first_x [expr {$port_x + [ord::microns_to_dbu 4.0]}]
  } else {
    set direction -1
    set first_x [expr {$port_x - [ord::microns_to_dbu 4.0]}]
  }
  set steps [expr {int(abs($tap_middle - $first_x) / $trunk_step)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$tap_middle - $direction * round(abs($tap_middle - $first_x) * $step / ($steps + 1.0))}]
    set net [add_buffer ${clock}_trunk_[expr {$steps + 1 - $step}] $trunk_cell $x $spine_y [list [buffer_input $net]]]
  }
  set net [add_buffer ${clock}_port $trunk_cell $first_x $port_y [list [buffer_input $net]]]

  puts "$clock: taps in columns [dict keys $tap_x], [expr {$steps + 1}] trunk buffers to the centre"
}
foreach net $trunk_nets {
  if {[$net getName] ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement

# NETS BEHIND CLOCK GATES
# The builder gives a net behind a gate a tree only if it is listed, and
# balances a tap's tree against the time behind a gate only where that tree
# is already built. The gated nets are therefore built first, the deepest
# gates first, and the taps last.
set gated_levels {}
set pending $tap_nets
while {[llength $pending]} {
  set level {}
  foreach name $pending {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
          || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend level [[$output getNet] getName]
        }
      }
    }
  }
  if {[llength $level]} {
    set gated_levels [linsert $gated_levels 0 $level]
  }
  set pending $level
}
puts "Tap nets: [llength $tap_nets], nets behind clock gates by depth: [lreverse [lmap level $gated_levels {llength $level}]]"

# TREES BELOW THE TAPS
foreach nets [concat $gated_levels [list $tap_nets]] {
  clock_tree_synthesis -clk_nets $nets -max_skew 30 -max_slew 60 -no_inverters {*}$::env(CTS_EXTRA_ARGS)
}

# TAP BALANCE
# The taps' trees are built apart, so a tap with few registers, or none
# behind a gate, ends well ahead of the rest (clk_vdec's through bus had one
# column 210 ps late). Delay buffers ahead of the early taps bring each
# tap's mean register arrival within 20 ps of the latest, at the slow
# corner. A buffer adds about 33 ps there, so a tighter bound makes the
# taps overtake each other in turn.
set delay_cell BUFx4_ASAP7_75t_R

# Returns the clock pins of the registers below a tap, through the tree's
# buffers and the clock gates.
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[tap_registers [$output getNet]]
        }
      }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

estimate_parasitics -placement
foreach clock {clk_core clk_noc clk_cfg clk_vdec} {
  set taps {}
  foreach name $tap_nets {
    if {[string match ${clock}_tap_* $name]} {
      dict set taps $name [tap_registers [$block findNet $name]]
    }
  }
  set added 0
  for {set round 0} {$round < 30} {incr round} {
    set arrivals {}
    dict for {name pins} $taps {
      dict set arrivals $name [mean_pin_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early {}
    dict for {name arrival} $arrivals {
      if {$latest - $arrival > 20.0} {
        lappend early $name
      }
    }
    if {![llength $early]} {
      break
    }
    foreach name $early {
      set input [buffer_input [$block findNet $name]]
      set tap [$input getInst]
      lassign [$tap getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$tap getName]/[[$input getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_delay -net_name ${name}_delay
      incr added
    }
    estimate_parasitics -placement
  }
  set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  puts [format "%s taps: %d delay buffers, means %.1f ps apart" $clock $added $spread]
}
detailed_placement
