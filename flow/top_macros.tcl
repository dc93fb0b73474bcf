source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# SLICES
# Two rows of four, placed by instance name: u_slice0 to u_slice3 in the
# south row (R0) and u_slice4 to u_slice7 in the north row (MX), west to
# east, so that every slice's pins face the spine between the rows. The x
# positions are multiples of 0.432 um, which puts the slices' M3 and M5 pins
# on the top's tracks.
set master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set pitch [expr {$slice_width + $::env(SLICE_CHANNEL)}]
set west [expr {($die_width - 4 * $slice_width - 3 * $::env(SLICE_CHANNEL)) / 2.0}]
set south [expr {($die_height - 2 * $slice_height - $::env(SPINE_HEIGHT)) / 2.0}]
set north [expr {$south + $slice_height + $::env(SPINE_HEIGHT)}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {0.432 * round(($west + $column * $pitch) / 0.432)}]
  place_macro -macro_name u_slice$column -location [list $x $south] -orientation R0
  place_macro -macro_name u_slice[expr {$column + 4}] -location [list $x $north] -orientation MX
}

# KEEP-OUTS
# The channels between slices and the margins beside them are too narrow for
# rows with taps, so placement blockages keep cells out of them, over the
# height of each slice row.
set south_top [expr {$south + $slice_height}]
set north_top [expr {$north + $slice_height}]
set edges [list 0.0]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice$column] getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
lappend edges $die_width
foreach {left right} $edges {
  foreach {bottom top} [list $south $south_top $north $north_top] {
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  }
}

# HALOS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst \
      [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
      [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
  }
}

save_design 3_macros
