# Stitches the scan flops into the chains of SCAN_CHAINS by location, after
# a first placement. Each clock has its own chains, so none needs a lockup
# latch. Chains start at scan_in[n] and end at scan_out[n]. SDFH has only
# QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set die [$block getDieArea]

# Returns the net on a pin or port, and makes one if there is none.
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Takes the constant driver off a scan output so that the chain can drive it.
proc free_port {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Returns the middle of a placed port.
proc port_middle {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the die edge nearest to a placed port.
proc nearest_edge {port} {
  global die
  lassign [port_middle $port] x y
  set gaps [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

set chained {}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  set count [expr {$last - $first + 1}]

  # FLOPS OF ONE CLOCK
  # Each flop gets a position along the edge of its chain ports and a depth
  # away from that edge.
  set edge [nearest_edge [$block findBTerm "scan_in\[$first\]"]]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      switch $edge {
        west  { set along $y; set depth [expr {$x - [$die xMin]}] }
        east  { set along $y; set depth [expr {[$die xMax] - $x}] }
        south { set along $x; set depth [expr {$y - [$die yMin]}] }
        north { set along $x; set depth [expr {[$die yMax] - $y}] }
      }
      lappend flops [list $inst $along $depth]
      dict set chained [$inst getName] 1
    }
  }
  # Chains over the limit are still stitched, so that the layout goes on,
  # and the chain report shows them.
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "Warning: $clock has [llength $flops] flops, so its $count chains hold $length, over $::env(SCAN_MAX_LENGTH)"
  }

  # ONE BAND A CHAIN, OUT AND BACK
  # Flops are split along the edge into bands of equal count, and the bands
  # go to the chains in the order of their scan_in ports along the edge.
  # Each chain runs away from the edge over one half of its band and back
  # over the other, so that both of its ends lie near its ports.
  set coordinate [expr {$edge in {west east} ? 1 : 0}]
  set chains {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend chains [list $index [lindex [port_middle [$block findBTerm "scan_in\[$index\]"]] $coordinate]]
  }
  set chains [lsort -integer -index 1 $chains]
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[llength $band] == 0} {
      continue
    }
    set half [expr {[llength $band] / 2}]
    set members [concat \
      [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

    # A synchronizer's first stage must not end a chain. The stages of a
    # multi-bit synchronizer lie side by side, so the nearest flop that is
    # no first stage moves to the end.
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $::env(SCAN_AVOID_END) [[lindex $members $last 0] getName]]} {
        break
      }
    }
    if {$last >= 0 && $last < [llength $members] - 1} {
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }

    set index [lindex $chains $chain 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [net_of $scan_in "scan_in\[$index\]"]
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    free_port $scan_out
    $scan_out connect $previous
    puts $chain_report "$index $clock [llength $members]"
  }
  puts "Scan chains on $clock: [llength $flops] flops in $count chains of up to $length, ports on the $edge edge"
}

close $chain_report

# Every scan flop must sit on a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    error "scan flop [$inst getName] is on no listed clock"
  }
}
