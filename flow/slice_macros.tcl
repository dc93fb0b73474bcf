source [file join [file dirname [info script]] setup.tcl]
load_design 2_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Returns the instances of one macro, sorted by name.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Returns the width and height of a macro in microns.
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# LINE BUFFERS
# Both RAMs stand back to back in the middle of the south edge, away from
# the spine. Their pins are on the left edge, so the west one is placed R0
# and the east one MY, and each faces its own half of the logic.
lassign [size_of fakeram_256x128] ram_width
set middle [expr {($core_left + $core_right) / 2.0}]
lassign [macros_of fakeram_256x128] west_ram east_ram
place_macro -macro_name $west_ram -location [list [expr {$middle - $ram_width}] $core_bottom] -orientation R0
place_macro -macro_name $east_ram -location [list $middle $core_bottom] -orientation MY

# REGISTER FILES
# Each stands against a side edge, 5.4 um below the north edge, under the
# pin group where its data enters: the staging memory at the west end under
# the read beats, the block buffer at the east end under the writeback
# pixels. Their pins face the logic. The gap above them lets the M3 pins
# reach the rows.
set pin_gap 5.4
set staging [macros_of fakeregfile_128x64]
lassign [size_of fakeregfile_128x64] width height
place_macro -macro_name $staging -location [list $core_left [expr {$core_top - $pin_gap - $height}]] -orientation MY

set block_buffer [macros_of fakeregfile_64x64]
lassign [size_of fakeregfile_64x64] width height
place_macro -macro_name $block_buffer -location [list [expr {$core_right - $width}] [expr {$core_top - $pin_gap - $height}]] -orientation R0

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
