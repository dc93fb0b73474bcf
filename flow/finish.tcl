# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIB_$corner) {
    read_liberty -corner $corner $lib
  }
}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design 10_route
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
# The port budgets count from the register at the mean clock arrival, which
# moves a few ps from the estimates to extraction, and hold at the scan
# inputs with it. The constraints are read again on extracted wires before
# the repair.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/10_route.spef
read_spef $::env(RESULTS_DIR)/10_route.spef
read_sdc $::env(SDC_FILE)
source $::env(ROUTE_RULES_TCL)
if {$::env(ROUTED_ECO_TCL) ne ""} {
  source $::env(ROUTED_ECO_TCL)
}
# The repair on extracted wires mends hold as well, so where the level names
# a timing model for hold it times by that one.
if {[info exists ::env(HOLD_TIMING_MODEL)] && $::env(HOLD_TIMING_MODEL) ne ""} {
  timing_model $::env(HOLD_TIMING_MODEL)
}
source $::env(ROUTED_REPAIR_TCL)

# FILL
# Every gap in the rows gets a fill cell. Taps stay where the grid put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_design final

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef

# Sign-off picks the register at the mean clock arrival on extracted wires,
# and the port budgets count from it, so the constraints are read again.
read_sdc $::env(SDC_FILE)

# REPORTS
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(REPORTS_DIR)/final_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/final_hold.rpt
