source [file join [file dirname [info script]] setup.tcl]
load_design 4_pins

# TAPS
# The channels between slices are narrower than 14 um, so their rows are cut
# away with the halo and only the spine and the edges keep cells.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# As many columns and rows as the pitch allows, centred on the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set pitch $::env(BUMP_PITCH)
set columns [expr {int($die_width / $pitch)}]
set rows [expr {int($die_height / $pitch)}]
set bump_left [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set bump_bottom [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

# CORE GRID
# M1 rails and M5 and M6 straps serve the spine's cells, and stop at the
# slices, whose abstract covers M1 to M6. M7 straps take both the spine and
# the slices' M6 straps up to the M8 and M9 meshes. A pair of M7 straps every
# 10.8 um blocks about 12% of the M7 tracks above a slice.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps are wide and close. The kit
# gives them the resistance of M7 at sign-off, whatever set_layer_rc says.
# This M8 pitch and offset put a strap in each edge strip, inside the core.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 2.0

# M9 carries a pair of 4 um straps every quarter bump pitch: a VDD strap
# 3 um west and a VSS strap 3 um east of every bump column, and three pairs
# between columns. The deck's rule M9.W.5 flags M9 wider than 4 um, which
# the 8 um straps of run 17 broke at 26 places, so the metal comes as more
# straps: a pair every 25 um (runs 18 to 35) left the top's VSS drop at
# 1.63% over its 1.6% with release 1.4's slices (run 35), 0.09 points of it
# less with a pair every 12.5 um, from the slices' power alone. The offset
# places the first VDD strap's centre, from the core's edge, so that the
# west and east strips outside the bump array get a pair too.
set m9_pitch [expr {$pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 2.0 -pitch $m9_pitch \
  -offset [expr {fmod($bump_left - 3.0 - $core_left, $m9_pitch)}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays between M6 and M7 and between M8 and M9 break the
# via spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# EDGE ROWS
# The rows under and over the slices hold the through bus's port buffers,
# whose rails reach M5 only in this 2 um strip. Their M5 straps are at half
# the core pitch, in a domain of their own, to halve the run of M1 between
# vias. The regions serve only the grid and are removed after it.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set slices_bottom [$die yMax]
set slices_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set slices_bottom [expr {min($slices_bottom, [[$inst getBBox] yMin])}]
    set slices_top [expr {max($slices_top, [[$inst getBBox] yMax])}]
  }
}
set edges [dict create \
  south [list [$core yMin] [expr {$slices_bottom - $halo}]] \
  north [list [expr {$slices_top + $halo}] [$core yMax]]]
dict for {edge span} $edges {
  set region [odb::dbRegion_create $block ${edge}_rows]
  odb::dbBox_create $region [$core xMin] [lindex $span 0] [$core xMax] [lindex $span 1]
  set_voltage_domain -name ${edge}_rows -region ${edge}_rows -power VDD -ground VSS
  define_pdn_grid -name ${edge}_rows -voltage_domains ${edge}_rows
  add_pdn_stripe -grid ${edge}_rows -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid ${edge}_rows -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(EDGE_STRAP_PITCH) -offset 0.3
  add_pdn_stripe -grid ${edge}_rows -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid ${edge}_rows -layers {M1 M5}
  add_pdn_connect -grid ${edge}_rows -layers {M5 M6}
  add_pdn_connect -grid ${edge}_rows -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SLICE GRID
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fbc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# BUMPS
# VDD and VSS bumps alternate on a checkerboard. Each is a 16 um long pad of
# M9 on the nearest strap of its own net, as wide as the strap (4 um), and a
# pin of that net.
set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}

for {set column 0} {$column < $columns} {incr column} {
  set x [ord::microns_to_dbu [expr {$bump_left + $column * $pitch}]]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bump_bottom + $row * $pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set best {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap left right
      set distance [expr {abs(($left + $right) / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $left $right]
      }
    }
    lassign $best distance left right
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 $left [ord::microns_to_dbu [expr {$y - 8.0}]] \
      $right [ord::microns_to_dbu [expr {$y + 8.0}]]
    $pin setPlacementStatus FIRM
  }
}

save_design 5_grid
