source [file join [file dirname [info script]] setup.tcl]
load_design 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

# Returns the names of the ports that match the patterns.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# SPINE BUSES
# The AXI master and the register slave face west toward the NoC bridge,
# the pixel streams east toward the blender, both on the spine's height.
set spine_bottom [expr {[ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]] + 2.0}]
set spine_top [expr {[ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] yMin]] - 2.0}]
set spine [format %.3f-%.3f $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [port_names {m_axi_* s_axil_* irq}] -region left:$spine
set_io_pin_constraint -pin_names [port_names {wb_* so_*}] -region right:$spine

# THROUGH BUS
# Each slice column takes a quarter of the data and strobes, south edge in
# and north edge out, spread evenly over the column's width, so that the bus
# crosses the rows on M7 above the slices. The handshake and wlast stand in
# the middle channel, in the middle of their bus.
set die_top [ord::dbu_to_microns [$die yMax]]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_slice$column] getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set width [expr {[ord::dbu_to_microns [$box xMax]] - $left}]
  foreach {side y} [list in 0 out $die_top] {
    set names {}
    for {set bit [expr {128 * $column}]} {$bit < 128 * ($column + 1)} {incr bit} {
      lappend names "vdec_${side}_wdata\[$bit\]"
    }
    for {set bit [expr {16 * $column}]} {$bit < 16 * ($column + 1)} {incr bit} {
      lappend names "vdec_${side}_wstrb\[$bit\]"
    }
    set step [expr {$width / [llength $names]}]
    set x [expr {$left + $step / 2.0}]
    foreach name $names {
      place_pin -pin_name $name -layer $::env(PIN_VERTICAL_LAYERS) -location [list $x $y] \
        -pin_size {0.032 0.2} -force_to_die_boundary
      set x [expr {$x + $step}]
    }
  }
}
set middle [expr {([ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] xMax]] + \
  [ord::dbu_to_microns [[[$block findInst u_slice2] getBBox] xMin]]) / 2.0}]
foreach {side y} [list in 0 out $die_top] {
  set x [expr {$middle - 1.08}]
  foreach name [port_names "vdec_${side}_wlast vdec_${side}_wvalid vdec_${side}_wready"] {
    place_pin -pin_name $name -layer $::env(PIN_VERTICAL_LAYERS) -location [list $x $y] \
      -pin_size {0.032 0.2} -force_to_die_boundary
    set x [expr {$x + 1.08}]
  }
}

# CLOCKS
# In the middle channel at the south edge, beside the through bus's
# handshake, so that every clock enters where its trunk to the spine's middle
# is shortest: the spine holds the top's registers and the slices' clock pins
# along its whole width, and the farthest of them lie 525 um from this point,
# against 780 um from the west edge (run 21's ports). clk_noc and clk_cfg
# stand on the west side of the handshake, clk_core and clk_vdec on the east,
# two tracks apart.
foreach {name offset} {clk_cfg -6.48 clk_noc -4.32 clk_core 4.32 clk_vdec 6.48} {
  place_pin -pin_name $name -layer $::env(PIN_VERTICAL_LAYERS) -location [list [expr {$middle + $offset}] 0] \
    -pin_size {0.032 0.2} -force_to_die_boundary
}

# RESETS AND SCAN
# Outside the bus groups, on the west and east edges beside the slice rows.
# The chains of each slice leave on the edge and row nearest to it. The top's
# own chains are stitched in the spine, so their ports take the 10 um of edge
# just south of it: clk_noc's and clk_cfg's on the west, by the AXI logic,
# and clk_core's and clk_vdec's on the east, by the pixel streams.
set own_chains [format %.3f-%.3f [expr {$spine_bottom - 12.0}] [expr {$spine_bottom - 2.0}]]
set south_side [format %.3f-%.3f 0 [expr {$spine_bottom - 14.0}]]
set north_side [format %.3f-%.3f [expr {$spine_top + 2.0}] $die_height]

# Returns the scan ports of chains first to last.
proc chain_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set_io_pin_constraint -pin_names [concat [port_names {rst_* test_mode scan_en}] \
  [chain_ports 0 95]] -region left:$south_side
set_io_pin_constraint -pin_names [chain_ports 401 430] -region left:$own_chains
set_io_pin_constraint -pin_names [chain_ports 192 287] -region left:$north_side
set_io_pin_constraint -pin_names [chain_ports 96 191] -region right:$south_side
set_io_pin_constraint -pin_names [concat [chain_ports 384 400] [chain_ports 431 437]] -region right:$own_chains
set_io_pin_constraint -pin_names [chain_ports 288 383] -region right:$north_side

# PLACEMENT
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers $::env(PIN_VERTICAL_LAYERS)

save_design 4_pins
