# Stitches the scan flops into the chains of SCAN_CHAINS by location, after
# a first placement. Each clock has its own chains, so none needs a lockup
# latch. Chains start at scan_in[n] and end at scan_out[n]. SDFH has only
# QN, so every chain inverts at each flop.

set block [ord::get_db_block]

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

set chained {}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock range
  lassign [split $range -] first last
  set count [expr {$last - $first + 1}]

  # FLOPS OF ONE CLOCK
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
      dict set chained [$inst getName] 1
    }
  }
  # Chains over the limit are still stitched, so that the layout goes on,
  # and the chain report shows them.
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    puts "Warning: $clock has [llength $flops] flops, so its $count chains hold $length, over $::env(SCAN_MAX_LENGTH)"
  }

  # ONE VERTICAL SLAB A CHAIN
  # Flops are split by x into slabs of equal count, and each chain climbs
  # its slab from south to north.
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lsort -integer -index 2 \
      [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    if {[llength $members] == 0} {
      continue
    }

    # A synchronizer's first stage must not end a chain.
    set end [lindex $members end 0]
    if {[string match $::env(SCAN_AVOID_END) [$end getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set index [expr {$first + $chain}]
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
  puts "Scan chains on $clock: [llength $flops] flops in $count chains of up to $length"
}

close $chain_report

# Every scan flop must sit on a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    error "scan flop [$inst getName] is on no listed clock"
  }
}
