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

# MEAN ARRIVALS
# Sign-off at the top counts the port budgets from the mean arrival over
# the top's own registers, flat timing and the SoC from the mean over all of
# them, the slices' too. The gap between the two, by clock, at this corner.
foreach clock {clk_core clk_noc clk_cfg clk_vdec} {
  set sums {all 0.0 top 0.0}
  set counts {all 0 top 0}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set kinds [list all]
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend kinds top
    }
    foreach kind $kinds {
      dict set sums $kind [expr {[dict get $sums $kind] + $arrival}]
      dict incr counts $kind
    }
  }
  if {[dict get $counts top] == 0 || [dict get $counts all] == 0} {
    error "no registers of $clock"
  }
  # Pin properties are in the constraints' unit, ps.
  set all [expr {[dict get $sums all] / [dict get $counts all]}]
  set top [expr {[dict get $sums top] / [dict get $counts top]}]
  puts [format "FLAT MEANS %s %s %s all %.1f ps (%d registers) top %.1f ps (%d) gap %.1f ps" \
    $::env(FLAT_MODE) $::env(FLAT_CORNER) $clock $all [dict get $counts all] $top [dict get $counts top] [expr {$top - $all}]]
}

# CLK_CFG WINDOW
# The constraints time the paths between clk_cfg and clk_core with clk_cfg
# up to cfg_late after clk_core and cfg_early before it. The worst slack of
# each kind of path adds to that: how late and how early clk_cfg may come.
proc window_slack {from to delay} {
  set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to]]
  if {![llength $paths]} {
    error "no $delay path from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}
set late [expr {$cfg_late + min([window_slack clk_cfg clk_core max], [window_slack clk_core clk_cfg min])}]
set early [expr {$cfg_early + min([window_slack clk_cfg clk_core min], [window_slack clk_core clk_cfg max])}]
puts [format "FLAT WINDOW %s %s clk_cfg may arrive %.1f ps late and %.1f ps early" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $late $early]
