# LIBRARIES
# The first library sets the time unit, so the standard cells (ps) come
# before the memory macros (ns).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# REGISTERS
# Registers keep their names and their stored polarity, and constant or equal
# ones stay, so that sign-off's register mapping and the scan swap see every
# flop of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set read_options [list -top $::env(DESIGN_NAME)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# An always-enabled clock gate would be dropped without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -stages $::env(RESULTS_DIR)/synth_stages
report_results > $::env(REPORTS_DIR)/synth_results.rpt
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_cells.rpt
report_design_area > $::env(REPORTS_DIR)/synth_area.rpt
write_netlist $::env(RESULTS_DIR)/1_synth.v
