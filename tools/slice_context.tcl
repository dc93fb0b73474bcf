# A SLICE WITH THE TOP'S M7 WIRES OVER IT
# The slice's final DEF with the top's M7 wires over one of its instances
# added as nets of their own (flow/over_slice.py context), extracted with
# the kit's rules. The slice's extraction alone stops at M6 and the top sees
# the slice as a blockage, so only this one sees the top's wires couple to
# the slice's nets. The added nets have no driver, so the layout tool's
# crosstalk model takes them as quiet. The slice is timed with that model
# as tools/crosstalk.tcl sets it, once with them and once with their wires
# taken out: a neighbour that switches against a slice net at most doubles
# the delay that its capacitance adds, so the setup bound is the slack
# without them less twice the most that they put any load pin of the
# slice's later. For hold, their couplings count as none (the slice's own
# extraction).
#
# Environment: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, LIB_FILES, XT_CONTEXT_DEF,
# XT_SDC, XT_SLICE (the instance), XT_CORNER, XT_COUPLING, RCX_RULES,
# NUM_CORES.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_def $::env(XT_CONTEXT_DEF)
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
set tag "$::env(XT_SLICE) $::env(XT_CORNER)"
set failures 0

extract_parasitics -for_timing -pairs -ext_model_file $::env(RCX_RULES)
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling $::env(XT_COUPLING)
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -fitted_terms 0 -crosstalk_terms 1

proc couplings {name} {
  sta::redirect_string_begin
  report_net_couplings -digits 4 $name
  set text [sta::redirect_string_end]
  set total 0.0
  regexp {: ([0-9.]+) fF} $text -> total
  set pairs {}
  foreach {all other value} [regexp -all -inline -line {^  (\S+) ([0-9.]+)$} $text] {
    lappend pairs $other $value
  }
  return [list $total $pairs]
}

# THE TOP'S WIRES AND WHAT THEY COUPLE TO
set block [ord::get_db_block]
set context {}
foreach net [$block getNets] {
  if {[string match ctx_* [$net getName]]} {
    lappend context [$net getName]
  }
}
if {![llength $context]} {
  puts "CONTEXT FAIL $tag no net of the top's over the slice"
  exit 1
}
set victims {}
set bus_total 0.0
set bus_to_slice 0.0
set bus_most 0.0
set bus_most_name ""
foreach name $context {
  lassign [couplings $name] total pairs
  set to_slice 0.0
  foreach {other value} $pairs {
    if {[string match ctx_* $other]} {
      continue
    }
    set to_slice [expr {$to_slice + $value}]
    dict set victims $other [expr {([dict exists $victims $other] ? [dict get $victims $other] : 0.0) + $value}]
  }
  set bus_total [expr {$bus_total + $total}]
  set bus_to_slice [expr {$bus_to_slice + $to_slice}]
  set length 0.0
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  }
  if {$length > 0 && $to_slice / $length > $bus_most} {
    set bus_most [expr {$to_slice / $length}]
    set bus_most_name "$name ([format %.0f $length] um, [format %.2f $to_slice] fF to the slice's nets)"
  }
}
puts [format "CONTEXT %s %d of the top's nets over the slice: %.1f fF in all, %.1f fF of it coupled to the slice's nets; most a micron %.4f fF/um, %s" \
  $tag [llength $context] $bus_total $bus_to_slice $bus_most $bus_most_name]

set ranked [lsort -stride 2 -index 1 -real -decreasing $victims]
puts [format "CONTEXT %s %d of the slice's nets couple to them" $tag [expr {[llength $ranked] / 2}]]
foreach {name value} [lrange $ranked 0 19] {
  lassign [couplings $name] total pairs
  puts [format "CONTEXT VICTIM %s %s %.3f fF of %.2f fF to the top's wires (%.1f%%)" $tag $name $value $total \
    [expr {$total > 0 ? 100.0 * $value / $total : 0}]]
}

# THE SLICE TIMED WITH AND WITHOUT THEM
proc figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
lassign [figures] setup_with hold_with
# Each slice net that couples to the top's wires, its worst late and early
# arrival at its loads, with the top's wires.
set arrivals {}
foreach {name value} $ranked {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict set arrivals $pin [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
foreach name $context {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
extract_parasitics -for_timing -pairs -ext_model_file $::env(RCX_RULES)
lassign [figures] setup_without hold_without
set late_most 0.0
set late_pin ""
dict for {pin values} $arrivals {
  lassign $values late early
  set now [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && [string is double -strict $now] && abs($late) < 1e9 && abs($now) < 1e9
      && $late - $now > $late_most} {
    set late_most [expr {$late - $now}]
    set late_pin [get_full_name $pin]
  }
}
puts [format "CONTEXT %s slice with coupling: setup %.1f ps without the top's wires, %.1f ps with them quiet; hold %.1f and %.1f ps" \
  $tag $setup_without $setup_with $hold_without $hold_with]
puts [format "CONTEXT %s the top's wires, quiet, put a load pin of the slice's up to %.2f ps later (%s); switching against it, at most %.2f ps" \
  $tag $late_most $late_pin [expr {2 * $late_most}]]
set setup_bound [expr {$setup_without - 2 * $late_most}]
set verdict [expr {$setup_bound >= 0 && $hold_without >= 0 ? "PASS" : "FAIL"}]
puts [format "CONTEXT RESULT %s %s setup %.1f ps with coupling, %.1f ps with the top's wires switching against the slice's nets; hold %.1f ps" \
  $verdict $tag $setup_without $setup_bound $hold_without]
