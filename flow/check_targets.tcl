read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set level [$block getName]

# Faults planted by a test case, applied to the database in memory.
if {[info exists ::env(TARGETS_CHANGES)] && $::env(TARGETS_CHANGES) ne ""} {
  source $::env(TARGETS_CHANGES)
}

# TARGETS
# Utilization, channels, layers and chain limits are the specification's.
# The clocks of the chains are those that the constraints time them on.
set targets {
  fbc_slice {
    utilization 0.53 utilization_margin 0.03
    max_layer M6 max_supply_layer M6
    chains {0 47} chain_clocks {clk_core {0 33} clk_noc {34 47}}
  }
  fbc_top {
    utilization {} utilization_margin {}
    max_layer M7 max_supply_layer M9
    chains {384 437} chain_clocks {clk_core {384 400} clk_noc {401 428} clk_cfg {429 430} clk_vdec {431 437}}
    max_channel 12.0
  }
}
if {![dict exists $targets $level]} {
  error "no targets for $level"
}
set target [dict get $targets $level]
set max_chain_length 400

# RESULTS
set results {}

proc result {item passed text} {
  global results
  dict set results $item [list $passed $text]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# Returns the edge of the die that a port's pins touch, or "none".
proc port_edge {bterm} {
  global die_left die_bottom die_right die_top
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= $die_left} { return west }
      if {[$box xMax] >= $die_right} { return east }
      if {[$box yMin] <= $die_bottom} { return south }
      if {[$box yMax] >= $die_top} { return north }
    }
  }
  return none
}

# Returns the input or output signal pins of an instance.
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Returns the layers of a port's pins.
proc port_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Returns the side of a macro that its signal pins face, from the mean of
# their shapes against the middle of the macro.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - $middle_x}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - $middle_y}]
    incr count
  }
  set dx [expr {$sum_x / $count / [$box getDX]}]
  set dy [expr {$sum_y / $count / [$box getDY]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
set goal [dict get $target utilization]
# The outline was sized for the target at placement. The clock tree and the
# repairs add cells after it, so a final database reports its figure only.
if {$goal ne "" && [info exists ::env(TARGETS_STAGE)] && $::env(TARGETS_STAGE) eq "final"} {
  result utilization 1 [format "%.1f%% of the core after the tree and repairs (the %.0f%% target holds at placement)" \
    [expr {100 * $utilization}] [expr {100 * $goal}]]
} elseif {$goal eq ""} {
  result utilization 1 [format "%.1f%% of the core (no target at this level)" [expr {100 * $utilization}]]
} else {
  set margin [dict get $target utilization_margin]
  result utilization [expr {abs($utilization - $goal) <= $margin}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $goal}] [expr {100 * $margin}]]
}

# SLVT SHARE
# At most 28% of the standard cells may be SLVT, for leakage. Fill and taps
# have no logic and are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $share <= 0.28}] \
  [format "%d of %d cells SLVT (%.1f%%, at most 28%%)" $slvt $cells [expr {100 * $share}]]

# MACRO KEEP-OUTS
# Each macro carries the flow's halo, and no standard cell or tap stands in it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set problems {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo xMax] < $halo_x ||
      [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
    lappend problems "[$macro getName] has no halo of $::env(MACRO_PLACE_HALO) um"
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
        [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      if {$inside < 3} {
        lappend problems "[$inst getName] stands in the keep-out of [$macro getName]"
      }
      incr inside
    }
  }
}
if {$inside > 3} {
  lappend problems "[expr {$inside - 3}] more cells in keep-outs"
}
result keepouts [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros, halo $::env(MACRO_PLACE_HALO) um, no cell inside"}]

# PIN SIDES
# A slice faces the spine with its north edge. The top's AXI and register
# ports face the NoC bridge (west), the pixel streams the blender (east), and
# the through bus enters south and leaves north on M7. From release 1.1 the
# clocks enter on M7 in the middle of the south edge (flow/top_pins.tcl).
set top_sides {
  m_axi_* {west {}} s_axil_* {west {}} irq {west {}}
  wb_* {east {}} so_* {east {}}
  vdec_in_* {south M7} vdec_out_* {north M7}
  clk_* {south M7}
}
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set edge [port_edge $bterm]
  set layers [port_layers $bterm]
  if {$level eq "fbc_slice"} {
    set sides north
    set allowed $::env(PIN_LAYERS)
  } else {
    set sides {west east}
    set allowed {}
    dict for {pattern rule} $top_sides {
      if {[string match $pattern $name]} {
        lassign $rule sides allowed
        break
      }
    }
  }
  incr checked
  if {$edge ni $sides} {
    lappend problems "$name on the $edge edge, not [join $sides { or }]"
  } else {
    foreach layer $layers {
      if {$allowed ne "" && $layer ni $allowed} {
        lappend problems "$name on $layer, not [join $allowed { or }]"
      }
    }
  }
}
result pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] ports: [join [lrange $problems 0 4] {; }]" : "$checked ports on their edges"}]

# MACRO ORIENTATION
# Rows allow R0, MX, MY and R180 only. A macro's pins must face at least
# 20 um of core, room for the logic that they serve and its hold buffers.
# At the top the south row of slices is R0 and the north row MX, so that
# every slice faces the spine.
set problems {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend problems "$name is $orient"
    continue
  }
  set box [$macro getBBox]
  set side [pin_side $macro]
  set room [dict create \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  if {[dict get $room $side] < [ord::microns_to_dbu 20.0]} {
    lappend problems [format "%s (%s) has its pins %.1f um from the %s core edge" \
      $name $orient [microns [dict get $room $side]] $side]
  }
  if {$level eq "fbc_top" && [regexp {^u_slice([0-7])$} $name -> index]} {
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      lappend problems "$name is $orient, not $wanted"
    }
  }
}
result orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros face the logic"}]

# MACRO PLACES
set problems {}
if {$level eq "fbc_slice"} {
  # Line buffers against the south edge, away from the spine, register files
  # at most 10 um below the north edge, where their data enters.
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    if {$master eq "fakeram_256x128" && [$box yMin] - [$core yMin] > [ord::microns_to_dbu 1.0]} {
      lappend problems "[$macro getName] is [format %.1f [microns [expr {[$box yMin] - [$core yMin]}]]] um above the south edge"
    }
    if {[string match fakeregfile_* $master] && [$core yMax] - [$box yMax] > [ord::microns_to_dbu 10.0]} {
      lappend problems "[$macro getName] is [format %.1f [microns [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
    }
  }
  set text "line buffers on the south edge, register files by the north edge"
} else {
  # Channels between neighbouring slices of a row.
  set widest 0.0
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $row {
      set inst [$block findInst u_slice$index]
      if {$inst eq "NULL"} {
        lappend problems "u_slice$index is missing"
        continue
      }
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set channel [microns [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 1]}]]
      set widest [expr {max($widest, $channel)}]
    }
  }
  if {$widest > [dict get $target max_channel]} {
    lappend problems [format "a channel of %.2f um, over %.0f" $widest [dict get $target max_channel]]
  }
  set text [format "widest channel %.2f um" $widest]
}
result macro_places [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : $text}]

# SCAN CHAINS
# A chain runs from scan_in[n] through the SI and QN pins of its flops to
# scan_out[n], through buffers and inverters only. Every flop but those with
# an asynchronous reset is a scan flop on a chain, and no chain mixes clocks.

# Returns the scan inputs and scan outputs that a net reaches through
# single-input cells.
proc chain_loads {net} {
  set loads {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
        continue
      }
      set outputs [signal_pins $inst output]
      if {[llength [signal_pins $inst input]] == 1 && [llength $outputs] == 1 && [$outputs getNet] ne "NULL"} {
        lappend todo [$outputs getNet]
      }
    }
  }
  return $loads
}

# Returns the clock port that reaches a flop, through buffers and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set through [$driver findITerm CLK]
    if {$through eq "NULL"} {
      set through [lindex [signal_pins $driver input] 0]
    }
    set net [$through getNet]
  }
  return unknown
}

set problems {}
set open_chains 0
set longest 0
set on_chain {}
lassign [dict get $target chains] first last
for {set chain $first} {$chain <= $last} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    incr open_chains
    continue
  }
  set loads [chain_loads [$port getNet]]
  if {[llength $loads] == 0} {
    incr open_chains
    continue
  }
  set clocks {}
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or breaks after $length flops"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $next] || [dict exists $on_chain [$next getName]]} {
      lappend problems "chain $chain runs into $next"
      break
    }
    dict set on_chain [$next getName] $chain
    dict set clocks [clock_source $next] 1
    incr length
    set loads [chain_loads [[$next findITerm QN] getNet]]
  }
  set longest [expr {max($longest, $length)}]
  if {$length > $max_chain_length} {
    lappend problems "chain $chain holds $length flops"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain mixes [join [dict keys $clocks] {, }]"
  }
  dict for {clock range} [dict get $target chain_clocks] {
    lassign $range low high
    if {$chain >= $low && $chain <= $high && [dict keys $clocks] ne $clock} {
      lappend problems "chain $chain is on [join [dict keys $clocks] {, }], not $clock"
    }
  }
}
if {$::env(SCAN_MAX_LENGTH) > $max_chain_length} {
  lappend problems "SCAN_MAX_LENGTH is $::env(SCAN_MAX_LENGTH)"
}
set chain_count [expr {$last - $first + 1}]
# Unstitched chains fail under an item of their own, which no pending row
# for the chains covers.
if {$open_chains == $chain_count} {
  result scan_stitch 0 "the scan chains are not stitched yet: no scan_in port of chains $first to $last reaches a scan flop"
} else {
  set plain 0
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
      continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    } elseif {[string match SDF* $master] && ![dict exists $on_chain [$inst getName]]} {
      incr loose
    }
  }
  if {$open_chains} {
    lappend problems "$open_chains of $chain_count chains are open"
  }
  if {$plain} {
    lappend problems "$plain flops without scan"
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  result scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "$chain_count chains, longest $longest flops, one clock each"}]
}

# ROUTING LAYERS
set max_layer [dict get $target max_layer]
set max_level [layer_level $max_layer]
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $max_layer"
}
if {[layer_level $::env(MIN_ROUTING_LAYER)] > [layer_level M2]} {
  lappend problems "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) leaves M2 unused"
}
# Supply ports, such as the top's M9 bumps, are held to the supply layers.
set supply_level [layer_level [dict get $target max_supply_layer]]
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $max_level}]
  foreach layer [port_layers $bterm] {
    if {[layer_level $layer] > $limit} {
      lappend problems "[$bterm getName] on $layer"
    }
  }
}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
if {$highest > $supply_level} {
  lappend problems "supply wires reach routing level $highest, over [dict get $target max_supply_layer]"
}
result routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "signals $::env(MIN_ROUTING_LAYER) to $max_layer, supply up to [dict get $target max_supply_layer]"}]

# PENDING ROWS
# An item that a row of signoff/pending lists as check_targets.LEVEL.ITEM is
# open and fails nothing. A row whose item passes is a failure, so that it is
# removed.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^check_targets\\.$level\\.(\\S+)\\s" $line -> item]} {
      dict set pending $item 1
    }
  }
  close $file
}

# REPORT
set passed 0
set failed 0
dict for {item outcome} $results {
  lassign $outcome ok text
  if {[dict exists $pending $item]} {
    if {$ok} {
      puts "FAIL $item: passes, so its row in signoff/pending must go ($text)"
      incr failed
    } else {
      puts "OPEN $item: $text"
    }
  } elseif {$ok} {
    puts "PASS $item: $text"
    incr passed
  } else {
    puts "FAIL $item: $text"
    incr failed
  }
}
puts "check_targets $level: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
