# SCAN CHAINS ALONG THE CLOCK TREE
# Sourced after the clock trees are built. For each entry CLOCK:FIRST-LAST of
# SCAN_CHAINS, the flops on chains FIRST to LAST are put in the order of the
# clock's tree, depth first from its port, with the branches of each buffer
# in the order of their place along the spine and the flops of one leaf in a
# path of nearest neighbours. The order is then cut into the chains, each
# with the length that it had, from the same start net (the scan_in port or
# its buffer) to the same end (the scan_out port or its buffer). No chain
# ends on a flop that matches SCAN_AVOID_END.
set block [ord::get_db_block]

# Returns the net on a pin, and makes one if there is none.
proc leaf_order_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Returns the output net of an instance.
proc leaf_order_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns the loads of a net that are inputs of instances.
proc leaf_order_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Returns the scan input that a net leads to, directly or through the
# buffers and inverter pairs that placement repair put on the link, and
# notes those cells in leaf_order_link_buffers. Repair also uses the clock
# inverters (CKINVDC) there.
proc leaf_order_next_si {net {inverted 0}} {
  global leaf_order_link_buffers
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(?:CK)?(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      set out [leaf_order_output $inst]
      if {$out eq "NULL"} {
        continue
      }
      set si [leaf_order_next_si $out [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      if {$si ne ""} {
        lappend leaf_order_link_buffers $inst
        return $si
      }
    }
  }
  return ""
}

# Returns 1 if an input pin of a buffer or inverter leads, through buffers
# and inverter pairs alone, to the given port.
proc leaf_order_reaches {iterm port {inverted 0}} {
  set inst [$iterm getInst]
  if {![regexp {^(?:CK)?(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
    return 0
  }
  if {$kind eq "INV"} {
    set inverted [expr {!$inverted}]
  }
  set net [leaf_order_output $inst]
  if {$net eq "NULL"} {
    return 0
  }
  if {!$inverted && $port in [$net getBTerms]} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [leaf_order_reaches $load $port $inverted]} {
      return 1
    }
  }
  return 0
}

# Returns what the chain's last flop must drive: the scan_out port, or the
# input of the first cell of the buffers and inverters that serve the port
# alone, and whether the path that the port shares with the flop's other
# loads inverts. The shared cells stay where they are, with all their loads.
proc leaf_order_port_feed {port qn} {
  set feed $port
  set net [$port getNet]
  set shared 0
  set inverted 0
  while {$net ne $qn} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(?:CK)?(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      error "the path to [$port getName] leaves buffers and inverters at [$net getName]"
    }
    if {!$shared && [llength [leaf_order_loads $net]] + [llength [$net getBTerms]] > 1} {
      set shared 1
    }
    set input [leaf_order_input $driver]
    if {$shared} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      set feed $input
    }
    set net [$input getNet]
  }
  return [list $feed $inverted]
}

# Returns the input pin of a buffer or inverter.
proc leaf_order_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Returns the place {x y} of a port or of a pin's cell.
proc leaf_order_term_place {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$term getInst] getLocation]
}

# Returns the place of what drives a net: its port or its driving cell.
proc leaf_order_driver_place {net} {
  foreach bterm [$net getBTerms] {
    return [leaf_order_term_place $bterm]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [leaf_order_term_place $iterm]
    }
  }
  error "[$net getName] has no driver"
}

# Returns the Manhattan distance from a place to a cell.
proc leaf_order_distance {place inst} {
  lassign $place x y
  lassign [$inst getLocation] ix iy
  return [expr {abs($x - $ix) + abs($y - $iy)}]
}

# Returns {first_net members end} for chain n: the net that drives the
# first flop's SI, the flops in order, and the pin or port that the last
# flop's QN drives (a buffer's input or the port itself).
proc leaf_order_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  # Through the port buffer, if any.
  while 1 {
    set loads [leaf_order_loads $net]
    if {[llength $loads] != 1} {
      error "scan_in\[$index\] does not lead to one scan input"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      break
    }
    set net [leaf_order_output [$load getInst]]
  }
  set first_net $net
  set members {}
  set out [$block findBTerm "scan_out\[$index\]"]
  while 1 {
    set flop [$load getInst]
    lappend members $flop
    set qn [[$flop findITerm QN] getNet]
    set next [leaf_order_next_si $qn]
    # The chain's end: the scan_out port on this net, or a buffer that leads
    # to it.
    set end ""
    foreach bterm [$qn getBTerms] {
      if {$bterm eq $out} {
        set end $bterm
      }
    }
    if {$end eq ""} {
      foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal] && [leaf_order_reaches $iterm $out]} {
          set end $iterm
        }
      }
    }
    if {$end ne ""} {
      return [list $first_net $members [leaf_order_port_feed $out $qn]]
    }
    if {$next eq ""} {
      error "chain $index breaks after [llength $members] flops at [$flop getName]"
    }
    set load $next
  }
}

# Returns the sinks below a clock net in depth-first order: each buffer's
# or clock gate's loads sorted by place, x first, and the sinks of a leaf in
# a path of nearest neighbours from the last sink placed.
proc leaf_order_sinks {net} {
  global leaf_order_last
  set branches {}
  set sinks {}
  foreach iterm [leaf_order_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      lappend branches [list $inst $x $y]
    } elseif {[[$inst getMaster] getName] ne "" && [string match SDFH* $master]} {
      lappend sinks [list $inst $x $y]
    }
  }
  set order {}
  # The leaf's own flops first, nearest neighbour from the last one placed.
  while {[llength $sinks]} {
    lassign $leaf_order_last lx ly
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $sinks]} {incr i} {
      lassign [lindex $sinks $i] inst x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $sinks $best] inst x y
    lappend order $inst
    set leaf_order_last [list $x $y]
    set sinks [lreplace $sinks $best $best]
  }
  foreach branch [lsort -integer -index 1 [lsort -integer -index 2 $branches]] {
    set out [leaf_order_output [lindex $branch 0]]
    if {$out ne "NULL"} {
      lappend order {*}[leaf_order_sinks $out]
    }
  }
  return $order
}

set leaf_order_link_buffers {}
set leaf_order_report [open $::env(REPORTS_DIR)/scan_leaf_order.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last

  # The chains as they stand.
  set chains {}
  set pool {}
  set old_crossings 0
  for {set index $first} {$index <= $last} {incr index} {
    set chain [leaf_order_chain $index]
    dict set chains $index $chain
    set previous_leaf ""
    foreach flop [lindex $chain 1] {
      dict set pool [$flop getName] 1
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr old_crossings
      }
      set previous_leaf $leaf
    }
  }

  # The tree's order, from the clock port, of the flops on these chains.
  set port [$block findBTerm $clock]
  set leaf_order_last [list [[$port getBBox] xMin] [[$port getBBox] yMin]]
  set order {}
  foreach inst [leaf_order_sinks [$port getNet]] {
    if {[dict exists $pool [$inst getName]]} {
      lappend order $inst
      dict unset pool [$inst getName]
    }
  }
  if {[dict size $pool]} {
    error "$clock: [dict size $pool] flops on its chains were not found below its port"
  }

  # Cut into the chains, each as long as it was, and stitched from its start.
  set position 0
  set crossings 0
  set end_inverters 0
  set reversed 0
  for {set index $first} {$index <= $last} {incr index} {
    lassign [dict get $chains $index] first_net members end_feed
    lassign $end_feed end inverted
    set length [llength $members]
    set new [lrange $order $position [expr {$position + $length - 1}]]
    incr position $length
    # The chain runs in the direction that puts its first flop nearer its
    # start and its last nearer its end: a chain's ends can otherwise lie a
    # die's width from its ports.
    set start_place [leaf_order_driver_place $first_net]
    set end_place [leaf_order_term_place $end]
    set forward [expr {[leaf_order_distance $start_place [lindex $new 0]] + [leaf_order_distance $end_place [lindex $new end]]}]
    set backward [expr {[leaf_order_distance $start_place [lindex $new end]] + [leaf_order_distance $end_place [lindex $new 0]]}]
    if {$backward < $forward} {
      set new [lreverse $new]
      incr reversed
    }
    # A synchronizer's first stage must not end the chain: the nearest flop
    # before it that is none moves to the end.
    for {set tail [expr {$length - 1}]} {$tail >= 0} {incr tail -1} {
      if {![string match $::env(SCAN_AVOID_END) [[lindex $new $tail] getName]]} {
        break
      }
    }
    if {$tail >= 0 && $tail < $length - 1} {
      set new [concat [lreplace $new $tail $tail] [list [lindex $new $tail]]]
    }
    set previous $first_net
    set previous_leaf ""
    foreach flop $new {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
      set previous [leaf_order_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    # Where the old end reached the port through a shared inverter, the new
    # last flop gets an inverter of its own, so that the chain keeps its
    # polarity.
    if {$inverted} {
      set last_flop [lindex $new end]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_end_inverter_$index]
      set inverted_net [odb::dbNet_create $block scan_end_inverted_$index]
      [$inverter findITerm A] connect $previous
      [$inverter findITerm Y] connect $inverted_net
      lassign [$last_flop getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      set previous $inverted_net
      incr end_inverters
    }
    $end disconnect
    $end connect $previous
  }
  set line "$clock chains $first-$last: [llength $order] flops, links between leaves $old_crossings before, $crossings after, $end_inverters end inverters, $reversed chains reversed"
  puts $leaf_order_report $line
  puts "Scan chains along the tree: $line"
}

# Buffers that stood on the old links and now drive nothing go.
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $leaf_order_link_buffers {
    set out [leaf_order_output $inst]
    if {$out ne "NULL" && [llength [leaf_order_loads $out]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set leaf_order_link_buffers $kept
}
puts $leaf_order_report "buffers of the old links taken out: $removed"
puts "Scan chains along the tree: $removed buffers of the old links taken out"
close $leaf_order_report
