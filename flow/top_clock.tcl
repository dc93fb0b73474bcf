# TOP CLOCK STRUCTURE
# Sourced by cts.tcl in place of the tree builder's plain call. Each clock
# gets two trees from its port: one for the top's own registers and one for
# the slices' clock pins, balanced so that the slices' registers and the
# top's own arrive at the same mean at the slow corner. Built as one tree,
# the builder matched the top's registers to the slices' latest registers,
# 738 ps deep for clk_core in run 21, while the slices' registers averaged
# about 100 ps less, and the derates acted on the whole of it at every port.
# The top's scan chains are then stitched again along the leaves of the new
# trees.
set block [ord::get_db_block]
set db [ord::get_db]
set clocks {clk_core clk_noc clk_cfg clk_vdec}

# ESTIMATES
# cts.tcl prices clock wires by M5's table values, and that overrides the
# extraction rules that the top's estimates follow (flow/top_rc.tcl): on
# run 21's tree it put clk_core's registers 392 to 783 ps behind the pin at
# SS, against 352 to 732 ps with the rules and 363 to 748 ps once extracted.
# The rules are put back in force for the rest of the stage.
source $::env(EXTRACTION_RULES_TCL)

# SLICE CLOCK MEANS
# SLICE_CLOCK_MEANS gives, for each clock, the slice's mean register arrival
# behind its clock pin at the slow corner, in ps, from the slice's own
# timing: the mean over its flops less the arrival at its clock port.
set slice_means {}
foreach entry $::env(SLICE_CLOCK_MEANS) {
  lassign [split $entry :] clock mean
  dict set slice_means $clock $mean
}

# Returns the middle of a box as {x y}.
proc box_middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the output net of an instance.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns the input pin of an instance that its clock or data enters.
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# SLICE PINS OFF THE TREE
set slice_pins {}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend slice_pins $clock $iterm
    }
  }
  if {[dict exists $slice_pins $clock]} {
    foreach iterm [dict get $slice_pins $clock] {
      $iterm disconnect
    }
  }
}

# THE TOP'S OWN TREES
# The bound on skew keeps the port registers within sign-off's port skew of
# the mean arrival. The trees are built of buffers alone.
clock_tree_synthesis -max_skew 30 -max_slew 60 -no_inverters {*}$::env(CTS_EXTRA_ARGS)

# THE SLICES' TREES
# Each clock's slice pins hang on a net of their own, behind a buffer beside
# the port, and get a tree of their own that ignores the slices' insertion
# delay, so that the eight pins are balanced with each other at the least
# latency.
set feed_nets {}
dict for {clock iterms} $slice_pins {
  set port [$block findBTerm $clock]
  lassign [box_middle [$port getBBox]] port_x port_y
  set feed [odb::dbNet_create $block ${clock}_slices]
  $feed setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $feed
  }
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] ${clock}_slices_root]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$port getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $feed
    }
  }
  $inst setLocation $port_x [expr {$port_y + [ord::microns_to_dbu 4.0]}]
  $inst setPlacementStatus PLACED
  lappend feed_nets ${clock}_slices
}
detailed_placement
if {[llength $feed_nets]} {
  clock_tree_synthesis -clk_nets $feed_nets -no_insertion_delay -max_skew 20 -max_slew 60 -no_inverters
}

# EQUAL MEANS
# The earlier of the two trees gets delay buffers at its root, beside the
# port, until the top's mean register arrival and the slices' (pin arrival
# and SLICE_CLOCK_MEANS) lie within 15 ps at the slow corner.
set delay_cell BUFx4_ASAP7_75t_R

# Returns the clock pins of the top's registers of a clock: its registers
# less the slices.
proc top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_of_pins {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Puts a delay buffer in front of the given loads of a net, beside the port.
proc delay_root {clock loads name} {
  set port [$::block findBTerm $clock]
  lassign [box_middle [$port getBBox]] port_x port_y
  set names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $names] \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns [expr {$port_y + [ord::microns_to_dbu 8.0]}]]] \
    -buffer_name $name -net_name $name]
}

dict for {clock iterms} $slice_pins {
  set port_net [[$block findBTerm $clock] getNet]
  set feed_root [$block findInst ${clock}_slices_root]
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set top_mean [mean_of_pins [top_register_pins $clock]]
    set pin_sum 0.0
    foreach iterm $iterms {
      set pin_sum [expr {$pin_sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
    }
    set slice_mean [expr {$pin_sum / [llength $iterms] + [dict get $slice_means $clock]}]
    set gap [expr {$slice_mean - $top_mean}]
    if {abs($gap) < 15.0} {
      break
    }
    # A delay buffer takes about 35 ps, more than twice the tolerance, so a
    # step can pass the other tree. The loop then stops rather than delay
    # both trees in turn.
    set side [expr {$gap > 0 ? "top" : "slices"}]
    if {$step > 0 && $side ne $first_side} {
      break
    }
    set first_side $side
    # The root's loads other than the slices' tree are the top's.
    set feed_input [input_pin $feed_root]
    set top_loads {}
    set feed_loads {}
    foreach iterm [[$feed_input getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getInst] eq $feed_root} {
        lappend feed_loads $iterm
      } else {
        lappend top_loads $iterm
      }
    }
    if {$gap > 0} {
      delay_root $clock $top_loads ${clock}_top_delay_$step
    } else {
      delay_root $clock $feed_loads ${clock}_slices_delay_$step
      # The new buffer drives the old root and is the root from now on.
      foreach iterm [[[input_pin $feed_root] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set feed_root [$iterm getInst]
        }
      }
    }
  }
  puts [format "%s: the top's registers at %.1f ps, the slices' at %.1f ps, after %d delay buffers" \
    $clock $top_mean $slice_mean $step]
}
detailed_placement

# SCAN CHAINS ALONG THE LEAVES
# A shift path between two flops of one leaf meets hold with about 30 ps to
# spare at the fast corner, and one between leaves lacks up to the skew and
# the derates on the branches apart: in run 21, 8,124 chains of hold
# buffers ended at a scan input. Each clock's chains are
# stitched again in the order of its tree, leaf by leaf, depth first, with
# the leaves of one buffer side by side. Each chain keeps its ports, its
# port buffers and its length; only the flops on it change.
source [file join [file dirname [info script]] scan_leaf_order.tcl]
