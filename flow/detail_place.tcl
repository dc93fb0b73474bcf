source [file join [file dirname [info script]] setup.tcl]
load_design 7_global

set_dont_use $::env(DONT_USE_CELLS)
detailed_placement

# TIMING REPAIR
# The repair in global placement buffers for slew and load, which leaves the
# long spine wires on chains of small buffers. Timing repair on the legal
# placement sizes and buffers them for slack, keeping the logic as it is, and
# its new cells are legalized again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement

optimize_mirroring
check_placement -verbose

save_design 8_placed
