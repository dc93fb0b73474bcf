# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIB_$corner) {
    read_liberty -corner $corner $lib
  }
}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design 9_cts
set_propagated_clock [all_clocks]

# PLACEMENT REGIONS
# Regions hold their cells through placement and the clock tree only. The
# repairs and the grid-via clearance below move cells across their edges.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# SPACED NETS
# Signal nets whose pins span SPACED_NET_LENGTH um or more (half-perimeter),
# where the level sets it, are routed at twice the spacing, so that less of
# their capacitance couples to switching neighbours. With SPACED_CLOCK_NETS
# at 1, so is every clock net that the tree builder left without a rule of
# its own.
if {([info exists ::env(SPACED_NET_LENGTH)] && $::env(SPACED_NET_LENGTH) ne "")
    || ([info exists ::env(SPACED_CLOCK_NETS)] && $::env(SPACED_CLOCK_NETS) eq "1")} {
  create_ndr -name SPACED -spacing *2
}
if {[info exists ::env(SPACED_CLOCK_NETS)] && $::env(SPACED_CLOCK_NETS) eq "1"} {
  set rule [$block findNonDefaultRule SPACED]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr spaced
    }
  }
  puts "Spaced clock nets: $spaced"
}
if {[info exists ::env(SPACED_NET_LENGTH)] && $::env(SPACED_NET_LENGTH) ne ""} {
  set rule [$block findNonDefaultRule SPACED]
  set limit [ord::microns_to_dbu $::env(SPACED_NET_LENGTH)]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $limit} {
      $net setNonDefaultRule $rule
      incr spaced
    }
  }
  puts "Spaced nets: $spaced of at least $::env(SPACED_NET_LENGTH) um"
}

# CLOCK TRUNKS
# With CLOCK_TRUNK_RULE ("WIDTH SPACING", each a multiple of the layer's
# own), every clock net above the leaves is routed with that rule in place
# of the tree builder's, and with CLOCK_TRUNK_LAYERS ("LOW-HIGH") on those
# layers (tools/clock_layers.tcl). A net is a leaf where one of its loads is
# a register, a clock gate or a memory; nets into the slices' clock pins
# are trunks. The crosstalk model charges the clock path's coupling at the
# registers' data pins, and on release 1.2's top most of that term came
# from the upper levels (runs/crosstalk.rst, Clock trees).
if {[info exists ::env(CLOCK_TRUNK_RULE)] && $::env(CLOCK_TRUNK_RULE) ne ""} {
  lassign $::env(CLOCK_TRUNK_RULE) trunk_width trunk_spacing
  create_ndr -name CLOCK_TRUNK -width *$trunk_width -spacing *$trunk_spacing
  set rule [$block findNonDefaultRule CLOCK_TRUNK]
  set trunks {}
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master getName] eq "fbc_slice" || [string match BUF* $name] || [string match INV* $name]} {
        continue
      }
      set leaf 1
      break
    }
    if {$leaf} {
      incr leaves
      continue
    }
    $net setNonDefaultRule $rule
    lappend trunks [$net getName]
  }
  puts "Clock trunks: [llength $trunks] nets at width *$trunk_width and spacing *$trunk_spacing, $leaves leaves"
  if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && $::env(CLOCK_TRUNK_LAYERS) ne "" && [llength $trunks]} {
    source $::env(CLOCK_LAYERS_TCL)
    clock_trunk_layers $trunks $::env(CLOCK_TRUNK_LAYERS)
    puts "Clock trunks on $::env(CLOCK_TRUNK_LAYERS)"
  }
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow that remains.
file delete -force $::env(REPORTS_DIR)/10_congestion.rpt
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/10_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The port budgets count from the register at the mean clock arrival, which
# the routes move, so the constraints are read again.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
repair_design {*}[wire_length_limit]
repair_timing -setup
repair_hold
# Setup repair may take out the buffer between an input port and its logic,
# and sign-off wants one at every switching port: buffer_ports -inputs puts a
# buffer at each input that has none and leaves the others as they are.
# (With -outputs it would buffer every output a second time.)
buffer_ports -inputs

global_route -start_incremental
detailed_placement

# GRID VIA CLEARANCE
# The deck keeps V1 cuts without an M2 end cap 30 nm apart, and the LEF gives
# 18 nm. Scan flops and clock gates hold V1 cuts 27 nm from the rail, so the
# rule breaks wherever one lies under a grid via on the rail. Such a cell is
# mirrored or moves along its row, by up to 40 sites, to the nearest free
# place that clears every grid via.
set clearance [ord::microns_to_dbu 0.030]
set reach [ord::microns_to_dbu 0.040]
set bin [ord::microns_to_dbu 1.0]
set block [ord::get_db_block]

set grid_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      foreach shape [$wire getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "V1"} {
          set rail [expr {([$shape yMin] + [$shape yMax]) / 2}]
          dict lappend grid_cuts $rail,[expr {[$shape xMin] / $bin}] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# Returns the V1 cuts of a master that lie near its top or bottom edge.
proc edge_cuts {master} {
  global reach
  set cuts {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1" &&
        ([$box yMin] < $reach || [$master getHeight] - [$box yMax] < $reach)} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cuts
}

# Tells whether a cell with these cuts, placed at x y in orientation orient,
# comes within the clearance of a grid via.
proc breaks_clearance {cuts master orient x y} {
  global grid_cuts clearance bin
  set width [$master getWidth]
  set height [$master getHeight]
  foreach cut $cuts {
    lassign $cut left bottom right top
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    set left [expr {$x + $left}]
    set right [expr {$x + $right}]
    set bottom [expr {$y + $bottom}]
    set top [expr {$y + $top}]
    foreach rail [list $y [expr {$y + $height}]] {
      for {set column [expr {$left / $bin - 1}]} {$column <= $right / $bin + 1} {incr column} {
        if {![dict exists $grid_cuts $rail,$column]} {
          continue
        }
        foreach grid_cut [dict get $grid_cuts $rail,$column] {
          lassign $grid_cut grid_left grid_bottom grid_right grid_top
          set dx [expr {max(0, $grid_left - $right, $left - $grid_right)}]
          set dy [expr {max(0, $grid_bottom - $top, $bottom - $grid_top)}]
          if {$dx * $dx + $dy * $dy < $clearance * $clearance} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Rows and the cells in them, by the row's bottom edge.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Tells whether the stretch from left to right of the row at y is free of
# other cells and inside the row.
proc free_stretch {y left right inst} {
  global row_spans occupied
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach cell [dict get $occupied $y] {
    lassign $cell cell_left cell_right other
    if {$other ne $inst && $cell_left < $right && $left < $cell_right} {
      return 0
    }
  }
  return 1
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set mirrored {R0 MY MY R0 MX R180 R180 MX}
set masters {}
set moved 0
set stuck {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $masters $name]} {
    dict set masters $name [edge_cuts $master]
  }
  set cuts [dict get $masters $name]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {![llength $cuts] || ![breaks_clearance $cuts $master $orient $x $y]} {
    continue
  }

  # Places from near to far, each as placed and mirrored, which the site's
  # symmetry allows, up to about 20 um away. In the top's spine 80 sites left
  # 76 cells under grid vias, and the router could not clear all of them.
  set found 0
  for {set step 0} {$step <= 400 && !$found} {incr step} {
    set new_x [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    if {![free_stretch $y $new_x [expr {$new_x + [$master getWidth]}] $inst]} {
      continue
    }
    foreach new_orient [list $orient [dict get $mirrored $orient]] {
      if {![breaks_clearance $cuts $master $new_orient $new_x $y]} {
        $inst setOrient $new_orient
        $inst setLocation $new_x $y
        set cells {}
        foreach cell [dict get $occupied $y] {
          if {[lindex $cell 2] eq $inst} {
            lset cell 0 $new_x
            lset cell 1 [expr {$new_x + [$master getWidth]}]
          }
          lappend cells $cell
        }
        dict set occupied $y $cells
        incr moved
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend stuck [$inst getName]
  }
}
puts "Grid via clearance: $moved cells moved, [llength $stuck] left in place[expr {[llength $stuck] ? ": [join [lrange $stuck 0 9] {, }]" : ""}]"
check_placement -verbose

global_route -end_incremental

check_antennas -report_file $::env(REPORTS_DIR)/10_antenna_global.rpt

# DETAILED ROUTE
source $::env(ROUTE_RULES_TCL)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/10_route_drc.rpt -verbose 1

# In the crowded middle of the top's spine the router can end with a few
# cut-spacing markers and an open. The mending pass clears them in place.
# Where some stay beside a grid via, which routing again alone left as it
# was, the cells under each marker get two free sites on each side, their
# nets and the nets that the marker names lose their wires, and the router
# goes again, at most three times, each time reaching 0.5 um further around
# the markers (run 22b left one marker between a port's wire and a grid via
# with no cell under it).
source $::env(FINISH_ROUTE_TCL)
puts "Markers after the mending pass: $left"
set report $::env(REPORTS_DIR)/10_route_drc.rpt
for {set round 1} {$left > 0 && $round <= 3} {incr round} {
  # Each round reaches 0.5 um further around the markers than the last.
  set reach_out [ord::microns_to_dbu [expr {0.5 * ($round - 1)}]]
  set markers [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} \
    [read [open $report]]]
  set moved {}
  foreach {all x0 y0 x1 y1} $markers {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] <= [ord::microns_to_dbu $x1] + $reach_out && [$cell xMax] >= [ord::microns_to_dbu $x0] - $reach_out
          && [$cell yMin] <= [ord::microns_to_dbu $y1] + $reach_out && [$cell yMax] >= [ord::microns_to_dbu $y0] - $reach_out
          && [[$inst getMaster] getType] eq "CORE"} {
        lappend moved $inst
      }
    }
  }
  set moved [lsort -unique $moved]
  # The signal nets that a marker names lose their wires too, since a
  # marker between a net's via and the grid may have no cell under it.
  set named {}
  foreach {all name} [regexp -all -inline {net:([^ \n]+)} [read [open $report]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend named $net
    }
  }
  set named [lsort -unique $named]
  puts "Round $round: [llength $moved] cells under [expr {[llength $markers] / 5}] markers, [llength $named] nets named"
  global_route -start_incremental
  foreach inst $moved {
    set_placement_padding -instances [get_cells [$inst getName]] -left 2 -right 2
  }
  detailed_placement
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/10_route_drc_$round.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report -verbose 1
  source $::env(FINISH_ROUTE_TCL)
  puts "Markers after round $round: $left"
}
if {$left > 0} {
  error "$left routing markers left"
}

check_antennas -report_file $::env(REPORTS_DIR)/10_antenna.rpt

save_design 10_route
