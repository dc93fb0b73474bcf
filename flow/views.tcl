source [file join [file dirname [info script]] setup.tcl]
load_design 8_placed

# The flow SDC drives the inputs from a slow-corner buffer, and a timing
# model would count that buffer into every arc at every corner. Ideal
# drivers take it out again.
set_drive 0 [all_inputs]
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
