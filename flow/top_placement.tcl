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
# and the through bus's output stage along the top of the spine, nearest the
# north edge where vdec_out_ leaves. In the 2 um strip along the north edge
# itself its clock leaves reached 25 flops each over 100 um, with a clock
# slew of 358 ps. The through bus's input stage keeps to the bottom of the
# spine. The placer keeps every other cell out of a region, so each region
# is sized to its own cells at a quarter of its rows, on whole rows, with a
# free site beside each cell: 16 um bands across the spine left half of it to
# the rest, and global routing then overflowed by 51,000 tracks, bands at
# half density failed detailed placement, and at a third 13 routing markers
# stayed at their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 2.0]
set row [ord::microns_to_dbu 0.27]
set spine_bottom [expr {[[[$block findInst u_slice0] getBBox] yMax] + $halo}]
set spine_bottom [expr {[$core yMin] + int(ceil(double($spine_bottom - [$core yMin]) / $row)) * $row}]
set spine_top [expr {[[[$block findInst u_slice4] getBBox] yMin] - $halo}]
set spine_top [expr {[$core yMin] + int(floor(double($spine_top - [$core yMin]) / $row)) * $row}]

# Returns the instances whose names match one of the patterns, and their area.
proc region_members {block patterns} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  return [list $members $area]
}

foreach {name side patterns} {
  through_bus_in bottom {u_through_bus.u_stage_in.*}
  through_bus_out top {u_through_bus.u_stage_out.*}
  axi_ports west {u_noc_side.u_write_master.u_aw_port.* u_noc_side.u_write_master.u_w_port.*
    u_noc_side.u_read_master.u_ar_port.*}
} {
  lassign [region_members $block $patterns] members area
  set room [expr {4.0 * $area}]
  switch $side {
    bottom {
      set height [expr {int(ceil($room / [$core dx] / $row)) * $row}]
      set box [list [$core xMin] $spine_bottom [$core xMax] [expr {$spine_bottom + $height}]]
    }
    top {
      set height [expr {int(ceil($room / [$core dx] / $row)) * $row}]
      set box [list [$core xMin] [expr {$spine_top - $height}] [$core xMax] $spine_top]
    }
    west {
      set width [expr {int(ceil($room / ($spine_top - $spine_bottom)))}]
      set box [list [$core xMin] $spine_bottom [expr {[$core xMin] + $width}] $spine_top]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set_placement_padding -instances [get_cells $patterns] -left 1 -right 1

  # The gates that drive the AXI pins join the AXI region, which would
  # otherwise push them against its edge, where the router left a via on a
  # rail (run 15f).
  if {$name eq "axi_ports"} {
    set drivers 0
    foreach port [$block getBTerms] {
      if {![string match m_axi_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
        continue
      }
      foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr drivers
        }
      }
    }
    puts "Region $name: $drivers pin drivers added"
  }
  puts [format "Region %s: %d cells, %.1f um2, box %s" $name [llength $members] \
    [expr {$area / [ord::microns_to_dbu 1.0] / [ord::microns_to_dbu 1.0]}] \
    [lmap value $box {ord::dbu_to_microns $value}]]
}
