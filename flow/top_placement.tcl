# HEADER BURST BUFFER
# The header unit's eight-beat burst buffer and the wide multiplexer that
# reads it pack into one spot of the spine, where the global routes overflow
# the derated tracks by up to a twentieth. Two free sites on each side of its
# flops and clock gates spread it by about a fifth.
set_placement_padding -instances [get_cells u_noc_side.u_header_unit.g_burst*] -left 2 -right 2

# PORT BUFFER REGIONS
# A port buffer's output multiplexers feed its pins with half the period
# left, so each output buffer is held as near its pins as the clock tree
# allows: the AXI master's AW, W and AR buffers at the west end of the spine,
# and the through bus's output stage in the top band of the spine, nearest
# the north edge where vdec_out_ leaves. In the 2 um strip along the north
# edge itself its clock leaves reached 25 flops each over 100 um, with a
# clock slew of 358 ps. The through bus's input stage keeps to the bottom
# band of the spine. Other cells may share the regions.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 2.0]
set spine_bottom [expr {[[[$block findInst u_slice0] getBBox] yMax] + $halo}]
set spine_top [expr {[[[$block findInst u_slice4] getBBox] yMin] - $halo}]
set west_end [expr {[$core xMin] + [ord::microns_to_dbu 40.0]}]
set regions [list \
  through_bus_in [list [$core xMin] $spine_bottom [$core xMax] [expr {$spine_bottom + [ord::microns_to_dbu 16.0]}]] \
    {u_through_bus.u_stage_in.*} \
  through_bus_out [list [$core xMin] [expr {$spine_top - [ord::microns_to_dbu 16.0]}] [$core xMax] $spine_top] \
    {u_through_bus.u_stage_out.*} \
  axi_ports [list [$core xMin] $spine_bottom $west_end $spine_top] \
    {u_noc_side.u_write_master.u_aw_port.* u_noc_side.u_write_master.u_w_port.* u_noc_side.u_read_master.u_ar_port.*}]
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "Region $name: [llength [$group getInsts]] cells"
}
