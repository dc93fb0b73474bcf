# LIBRARIES AND NETLISTS
# One corner a session, since a session with several corners mixes their
# clock latencies.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fbc_top

# PARASITICS
# The top's own wires, then each slice's extracted wires under its instance.
read_spef $::env(TOP_SPEF)
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The slices' memories carry the derates that the slice's own constraints
# give them, since their models have a typical view only.
# The port budgets count from the registers' mean clock arrival on the
# built trees, which here takes in the slices' registers too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_propagated_clock [all_clocks]

# RESULTS
# The timer works in seconds; the figures are printed in ps.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  > $::env(FLAT_REPORTS)/$::env(FLAT_MODE)_$::env(FLAT_CORNER)_setup.rpt
report_checks -path_delay min -group_path_count 3 \
  > $::env(FLAT_REPORTS)/$::env(FLAT_MODE)_$::env(FLAT_CORNER)_hold.rpt
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $verdict \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $setup_tns $hold]
