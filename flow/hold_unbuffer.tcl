# HOLD BUFFERS ON LATE PATHS
# Hold repair before routing works on estimated clock wires, and on the
# routed top it left up to 15 hold buffers in front of clk_cfg to clk_core
# endpoints that then held 216 ps of hold at the fast corner and missed
# setup at the slow one by 139 ps (run 15g). Each chain of hold buffers that
# drives only such an endpoint is shortened from the endpoint back, while the
# endpoint keeps HOLD_UNBUFFER_MARGIN of hold at the fast corner, counting
# HOLD_UNBUFFER_STEP for each buffer taken out. Endpoints within
# HOLD_UNBUFFER_SETUP of missing setup count as late, because flat timing
# read the first such layout 7 ps worse than the top alone (run 17a).
set margin $::env(HOLD_UNBUFFER_MARGIN)
set setup_margin $::env(HOLD_UNBUFFER_SETUP)
set step $::env(HOLD_UNBUFFER_STEP)
set block [ord::get_db_block]

# Returns the hold buffers, nearest first, that drive the pin through a
# chain of single loads.
proc hold_chain {pin} {
  set chain {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $inst]]} {
      break
    }
    lappend chain [get_full_name $inst]
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}

set plan {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 5000 \
    -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set chain [hold_chain $endpoint]
  if {![llength $chain]} {
    continue
  }
  set hold [find_timing_paths -path_delay min -corner fast -to $endpoint]
  if {![llength $hold]} {
    continue
  }
  set room [expr {[get_property $hold slack] - $margin}]
  set count [expr {min([llength $chain], int(floor($room / $step)))}]
  if {$count > 0} {
    lappend plan [list [get_full_name $endpoint] [lrange $chain 0 [expr {$count - 1}]]]
  }
}

set names {}
foreach entry $plan {
  lappend names {*}[lindex $entry 1]
}
puts "Hold buffers taken out: [llength $names] in front of [llength $plan] late endpoints"

if {[llength $names]} {
  global_route -start_incremental
  remove_buffers [get_cells $names]
  foreach entry $plan {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/final_unbuffer_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report
  set markers [llength [regexp -all -inline {violation type} [read [open $report]]]]
  if {$markers > 0} {
    error "$markers routing markers left after taking out hold buffers"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/10_route.spef
  read_spef $::env(RESULTS_DIR)/10_route.spef
  read_sdc $::env(SDC_FILE)
}
