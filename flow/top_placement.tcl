# HEADER BURST BUFFER
# The header unit's eight-beat burst buffer and the wide multiplexer that
# reads it pack into one spot of the spine, where the global routes overflow
# the derated tracks by up to a twentieth. Two free sites on each side of its
# flops and clock gates spread it by about a fifth.
set_placement_padding -instances [get_cells u_noc_side.u_header_unit.g_burst*] -left 2 -right 2

# THROUGH BUS STAGES
# Each stage stays in a band of the spine across the die's width, the input
# stage below the output stage, so that its pointers reach every entry's
# select and clock gate over the shortest spread. Other cells may share the
# bands.
set block [ord::get_db_block]
set spine_bottom [[[$block findInst u_slice0] getBBox] yMax]
set band [ord::microns_to_dbu 16.0]
set core [$block getCoreArea]
set bottom [expr {$spine_bottom + [ord::microns_to_dbu 2.0]}]
foreach stage {u_stage_in u_stage_out} {
  set region [odb::dbRegion_create $block through_bus_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $bottom [$core xMax] [expr {$bottom + $band}]
  set group [odb::dbGroup_create $region through_bus_$stage]
  foreach inst [$block getInsts] {
    if {[string match u_through_bus.$stage.* [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "Region through_bus_$stage: [llength [$group getInsts]] cells"
  set bottom [expr {$bottom + $band}]
}
