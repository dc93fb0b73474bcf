source [file join [file dirname [info script]] setup.tcl]
load_design 8_placed

set summary [open $::env(REPORTS_DIR)/summary.txt w]

# CELLS AND UTILIZATION
# Utilization counts standard cells, taps and macros over the core.
set counts [cell_counts]
dict for {key value} $counts {
  puts $summary "$key $value"
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
puts $summary "core_area $core_area"
puts $summary "utilization [format %.3f [expr {$used / $core_area}]]"
report_design_area

# SCAN CHAINS
set chains 0
set longest 0
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_report] \n] {
  if {[llength $line] == 3} {
    incr chains
    set longest [expr {max($longest, [lindex $line 2])}]
  }
}
close $chain_report
puts $summary "scan_chains $chains"
puts $summary "longest_chain $longest"

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
check_setup -verbose > $::env(REPORTS_DIR)/check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $::env(REPORTS_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/hold_paths.rpt

puts $summary "wns_setup_all [format %.1f [sta::worst_slack -max]]"
puts $summary "wns_hold_all [format %.1f [sta::worst_slack -min]]"
foreach clock $::env(REPORT_CLOCKS) {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns 0.0
  if {[llength $worst] > 0} {
    set wns [get_property [lindex $worst 0] slack]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary "wns_$clock [format %.1f $wns]"
  puts $summary "tns_$clock [format %.1f $tns]"
}

# CONGESTION ESTIMATE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
file delete -force $::env(REPORTS_DIR)/congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# The report lists each gcell edge that keeps an overflow after the
# congestion iterations, with its excess in tracks, and is not written when
# there is none.
set edges 0
set tracks 0
if {[file exists $::env(REPORTS_DIR)/congestion.rpt]} {
  set congestion [open $::env(REPORTS_DIR)/congestion.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> excess]} {
      incr edges
      incr tracks $excess
    }
  }
  close $congestion
}
puts $summary "overflow_edges $edges"
puts $summary "overflow_tracks $tracks"

close $summary
