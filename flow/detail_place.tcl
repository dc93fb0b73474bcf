source [file join [file dirname [info script]] setup.tcl]
load_design 7_global

set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
optimize_mirroring
check_placement -verbose

save_design 8_placed
