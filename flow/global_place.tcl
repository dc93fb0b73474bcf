source [file join [file dirname [info script]] setup.tcl]
load_design 6_scan

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$::env(PRE_GLOBAL_PLACE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

# SCAN CHAINS
# A quick initial placement gives the locations by which the chains are
# stitched, before the placement that counts.
global_placement -skip_nesterov_place
source [file join [file dirname [info script]] scan_stitch.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# DESIGN REPAIR
estimate_parasitics -placement
repair_design {*}[wire_length_limit]

save_design 7_global
