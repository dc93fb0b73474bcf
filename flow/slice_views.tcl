source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design final
# Sign-off times the views plainly, each coupling as capacitance to ground.
if {$::env(TIMING_MODEL) ne ""} {
  timing_model plain
}
read_spef $::env(RESULTS_DIR)/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
