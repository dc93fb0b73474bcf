source [file join [file dirname [info script]] setup.tcl]
load_design 3_macros

# GROUPS
# Every port faces the spine, which is the north edge of a slice placed R0.
# The north row of the top mirrors the slice about the x axis, so the order
# along the edge holds in both rows. Each group gets a stretch of the edge
# in proportion to its ports.
set groups {}
set total 0
foreach patterns [split $::env(PIN_GROUPS) /] {
  set ports {}
  foreach port [get_ports $patterns] {
    lappend ports [get_full_name $port]
  }
  set ports [lsort -dictionary -unique $ports]
  lappend groups $ports
  incr total [llength $ports]
}
if {$total != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - $total}] ports are in no pin group, or in two"
}

set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set width [expr {[ord::dbu_to_microns [$die xMax]] - $left}]
foreach ports $groups {
  set right [expr {$left + $width * [llength $ports] / double($total)}]
  set_io_pin_constraint -pin_names $ports -region top:[format %.3f $left]-[format %.3f $right]
  set_io_pin_constraint -pin_names $ports -group -order
  set left $right
}

# PLACEMENT
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS) \
  -exclude left:* -exclude right:* -exclude bottom:*

save_design 4_pins
