source [file join [file dirname [info script]] setup.tcl]
load_design 1_synth

set report [open $::env(REPORTS_DIR)/1_synth_counts.txt w]
dict for {key value} [cell_counts] {
  puts $report "$key $value"
}
close $report

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

report_design_area
save_design 2_floorplan
