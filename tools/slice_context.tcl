# A SLICE WITH THE TOP'S M7 WIRES OVER IT
# The slice's final DEF with the top's M7 wires over one of its instances
# added as nets of their own (flow/over_slice.py context), extracted with
# the kit's rules. The slice's extraction alone stops at M6 and the top sees
# the slice as a blockage, so only this one sees the top's wires couple to
# the slice's nets. The added nets have no driver. The layout tool's
# crosstalk model counts their coupling in each slice net's share of wire,
# late and early, but reads the same with input delays on their pins, so it
# cannot be told that they switch. One mode and one corner a session.
#
# Setup and hold are timed with the crosstalk model as tools/crosstalk.tcl
# sets it, once with the top's wires and once with them taken out. A
# neighbour that switches against a slice net moves its edge by at most
# twice what its capacitance does when quiet: later for setup, sooner for
# hold. So each bound is the slack without the top's wires less twice the
# most that they, quiet, move any load pin of the slice's (late arrivals
# later for setup, early arrivals later for hold).
#
# Environment: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, LIB_FILES, XT_CONTEXT_DEF,
# XT_SDC, XT_SLICE (the instance), XT_MODE, XT_CORNER, XT_COUPLING,
# RCX_RULES, NUM_CORES.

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
set tag "$::env(XT_SLICE) $::env(XT_MODE) $::env(XT_CORNER)"

# A figure that can't be had: printed, and the verdict fails on it.
set failures 0
proc fail {text} {
  puts "CONTEXT FAIL $::tag $text"
  incr ::failures
}

extract_parasitics -for_timing -pairs -ext_model_file $::env(RCX_RULES)
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling $::env(XT_COUPLING)
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -fitted_terms 0
proc model {kind} {
  set_signoff_parts -crosstalk_terms [expr {$kind eq "coupled" ? 1 : 0}]
}
model coupled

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
  puts "CONTEXT RESULT FAIL $tag no figure: no net of the top's over the slice"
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
if {![llength $ranked]} {
  fail "no net of the slice's couples to the top's wires"
}
puts [format "CONTEXT %s %d of the slice's nets couple to them" $tag [expr {[llength $ranked] / 2}]]
foreach {name value} [lrange $ranked 0 19] {
  lassign [couplings $name] total pairs
  puts [format "CONTEXT VICTIM %s %s %.3f fF of %.2f fF to the top's wires (%.1f%%)" $tag $name $value $total \
    [expr {$total > 0 ? 100.0 * $value / $total : 0}]]
}

# CLOCK NETS UNDER THE TOP'S WIRES
# The model charges the clock path's coupling at the registers' data pins,
# so the top's wires reach the register term through these nets.
set clock_sum 0.0
set clock_count 0
set clock_worst ""
set clock_worst_value 0.0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "CLOCK" || ![dict exists $victims $name]} {
    continue
  }
  set value [dict get $victims $name]
  set clock_sum [expr {$clock_sum + $value}]
  incr clock_count
  if {$value > $clock_worst_value} {
    lassign [couplings $name] total pairs
    set clock_worst_value $value
    set clock_worst [format "%s %.2f of %.2f fF" $name $value $total]
  }
}
puts [format "CONTEXT CLOCK %s %d clock nets couple %.2f fF to the top's wires, most %s" \
  $tag $clock_count $clock_sum [expr {$clock_worst eq "" ? "none" : $clock_worst}]]

# FIGURES
proc worst {delay} {
  set slack [sta::worst_slack_cmd $delay]
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    return ""
  }
  return [expr {$slack * 1e12}]
}

# A pin's four arrivals, "" for those that are not timed.
proc arrival {pin} {
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    lappend values [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}]
  }
  return $values
}

set load_pins {}
foreach {name value} $ranked {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend load_pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
}
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    dict set values [get_full_name $pin] [arrival $pin]
  }
  return $values
}

# The register term on one data wire: its late delay, coupled less plain.
proc edge_late {edges} {
  set late 0.0
  foreach edge $edges {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {$value ne ""} {
        set late [expr {max($late, $value)}]
      }
    }
  }
  return $late
}
proc register_term {edges} {
  model plain
  set plain [edge_late $edges]
  model coupled
  return [expr {[edge_late $edges] - $plain}]
}

set quiet_setup [worst max]
set quiet_hold [worst min]
set quiet_arrivals [arrivals $load_pins]

# The worst register: the one that ends the worst coupled setup path.
set register_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] is_sequential]} {
    lappend register_pins $pin
  }
}
set register ""
set register_edges {}
set register_bus 0.0
set clock_path_nets 0
set clock_path_bus 0.0
set worst_path [lindex [find_timing_paths -to $register_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst_path ne ""} {
  set end [get_property $worst_path endpoint]
  set end_net [get_nets -quiet -of_objects $end]
  set end_driver [expr {$end_net eq "" ? "" : [get_pins -quiet -of_objects $end_net -filter "direction == output"]}]
  if {[llength $end_driver] == 1 && ![catch {get_timing_edges -from $end_driver -to $end} found]} {
    set register [get_full_name $end]
    set register_edges $found
    set end_name [get_full_name $end_net]
    if {[dict exists $victims $end_name]} {
      set register_bus [dict get $victims $end_name]
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
    for {set step 0} {$pin ne "" && $step < 64} {incr step} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        break
      }
      incr clock_path_nets
      set name [get_full_name $net]
      if {[dict exists $victims $name]} {
        set clock_path_bus [expr {$clock_path_bus + [dict get $victims $name]}]
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set pin [lindex $inputs 0]
      foreach input $inputs {
        if {[get_property $input lib_pin_name] in {A CLK}} {
          set pin $input
        }
      }
    }
  }
}
if {$register eq ""} {
  fail "the worst register has no data wire to show the term on"
  set term_with ""
} else {
  set term_with [register_term $register_edges]
}

# THE SLICE WITHOUT THE TOP'S WIRES
foreach name $context {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
extract_parasitics -for_timing -pairs -ext_model_file $::env(RCX_RULES)
model coupled
set own_setup [worst max]
set own_hold [worst min]
set own_arrivals [arrivals $load_pins]
set term_without [expr {$register eq "" ? "" : [register_term $register_edges]}]

foreach {label value} [list "setup with the top's wires" $quiet_setup "hold with the top's wires" $quiet_hold \
    "setup without them" $own_setup "hold without them" $own_hold] {
  if {$value eq ""} {
    fail "no worst slack for $label"
  }
}

# The most that the top's wires, quiet, move a load pin's late and early
# arrival later.
set most {late 0.0 early 0.0}
set most_pin {late "" early ""}
set compared 0
dict for {pin values} $quiet_arrivals {
  foreach value $values own [dict get $own_arrivals $pin] side {late late early early} {
    if {$value eq "" || $own eq ""} {
      continue
    }
    incr compared
    if {$value - $own > [dict get $most $side]} {
      dict set most $side [expr {$value - $own}]
      dict set most_pin $side $pin
    }
  }
}
if {!$compared} {
  fail "no timed load pin of the slice's nets under the top's wires"
}

if {$failures} {
  puts "CONTEXT RESULT FAIL $tag no figure: $failures failures"
  exit 1
}

# A bound never reads better than the slack with the top's wires quiet.
set setup_bound [expr {min($quiet_setup, $own_setup - 2 * [dict get $most late])}]
set hold_bound [expr {min($quiet_hold, $own_hold - 2 * [dict get $most early])}]
puts [format "CONTEXT %s slice with coupling: setup %.1f ps without the top's wires, %.1f ps with them quiet; hold %.1f and %.1f ps" \
  $tag $own_setup $quiet_setup $own_hold $quiet_hold]
puts [format "CONTEXT %s the top's wires, quiet, put a load pin's late arrival up to %.2f ps later (%s), its early arrival up to %.2f ps later (%s); switching against them, twice that" \
  $tag [dict get $most late] [dict get $most_pin late] [dict get $most early] [dict get $most_pin early]]
puts [format "CONTEXT REGISTER TERM %s %s: %+.1f ps with the top's wires, %+.1f ps without them; its clock path's %d nets couple %.2f fF to them, its data net %.2f fF" \
  $tag $register $term_with $term_without $clock_path_nets $clock_path_bus $register_bus]
set verdict [expr {$setup_bound >= 0 && $hold_bound >= 0 ? "PASS" : "FAIL"}]
puts [format "CONTEXT RESULT %s %s setup %.1f quiet, %.1f switching; hold %.1f quiet, %.1f switching (ps)" \
  $verdict $tag $quiet_setup $setup_bound $quiet_hold $hold_bound]
