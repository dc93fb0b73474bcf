# CROSSTALK ON A FINAL DATABASE
# One level, one mode and one corner a session (XT_LEVEL, XT_MODE,
# XT_CORNER), since a session with several corners mixes their clock
# latencies. The database is extracted with the kit's rules, couplings
# listed by pairs of nets, and timed twice in this one session under the
# layout tool's sign-off aim with every factor neutral (late and early data
# at 1, no stacking term, port delays fixed) and without its fitted terms,
# which move even nets that have no neighbour (by up to 25 ps on release
# 1.1's slice) once the crosstalk terms are on: once with the crosstalk
# terms off (plain: each coupling as
# capacitance to ground, as sign-off counts it) and once with them on
# (coupled: late edges slowed by switching neighbours whose timing windows
# meet them, early edges hastened), at the coupling factor XT_COUPLING (2,
# the tool's own for sign-off). Only the crosstalk terms differ between the
# two. The lines that start with XTALK are the results; XTALK RESULT is the
# verdict: setup and hold met with coupling.
#
# Environment: LIB_FILES, XT_DB, XT_SDC, XT_LEVEL, XT_MODE, XT_CORNER,
# XT_COUPLING, XT_REPORTS (a folder), RCX_RULES, NUM_CORES, and at the top
# XT_OVER_SLICE and XT_OVER_SLICE_PER_UM.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_db $::env(XT_DB)
set level $::env(XT_LEVEL)
set tag "$level $::env(XT_MODE) $::env(XT_CORNER)"
set reports $::env(XT_REPORTS)
file mkdir $reports
set stem [file join $reports "$level.$::env(XT_MODE).$::env(XT_CORNER)"]

# The aim that a layout step kept in the database goes first.
set_signoff_aim -off
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -pairs -ext_model_file $::env(RCX_RULES)

# A result that can't stand: printed, and the verdict fails on it.
set failures 0
proc fail {text} {
  puts "XTALK FAIL $text"
  incr ::failures
}

proc ps {seconds} {
  if {$seconds eq "" || $seconds eq "INF"} {
    return ""
  }
  return [format %.1f [expr {$seconds * 1e12}]]
}
proc worst {delay} {
  return [ps [sta::worst_slack_cmd $delay]]
}

# Timing without any aim, to show that the plain model under the aim is the
# same timing.
set bare_setup [worst max]
set bare_hold [worst min]

set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling $::env(XT_COUPLING)
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -fitted_terms 0
proc model {kind} {
  set_signoff_parts -crosstalk_terms [expr {$kind eq "coupled" ? 1 : 0}]
}

# CLASSES
# Each class is a set of paths, given by -from, -through or -to lists.
# $(class NAME ARGS) adds one; a class that matches no path is printed as
# such and counts as no figure, never as a pass.
set classes {}
proc class {name args} {
  global classes
  lappend classes $name $args
}
proc ports {pattern} {
  return [get_ports -quiet $pattern]
}
set top_ports {
  vdec_in vdec_in_* vdec_out vdec_out_* m_axi m_axi_* s_axil s_axil_* wb wb_* so so_*
  scan scan_* irq irq rst rst_*
}
set slice_pins {
  px_in px_in_* px_out px_out_* rd_req rd_req_* rd_beat rd_beat_* wr_req wr_req_*
  wr_beat wr_beat_* hdr_in hdr_in_* hdr_out hdr_out_* cfg cfg_* scan scan_* rst rst_*
}
if {$level eq "fbc_top"} {
  # The timer lists the slices among the registers; the top's own are the
  # sequential cells alone.
  set own_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend own_clock_pins $pin
    }
  }
  set own_data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend own_data_pins $pin
    }
  }
  class "through bus in" -from [ports vdec_in_*]
  class "through bus out" -to [ports vdec_out_*]
  foreach {name pattern} $top_ports {
    if {$name in {vdec_in vdec_out}} {
      continue
    }
    class "top ports $name in" -from [get_ports -quiet $pattern -filter "direction == input"]
    class "top ports $name out" -to [get_ports -quiet $pattern -filter "direction == output"]
  }
  foreach {name pattern} $slice_pins {
    class "slice pins $name in" -to [get_pins -quiet u_slice*/$pattern -filter "direction == input"]
    class "slice pins $name out" -from [get_pins -quiet u_slice*/$pattern -filter "direction == output"]
  }
  class "top registers" -from $own_clock_pins -to $own_data_pins
} else {
  class "slice registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]
  foreach {name pattern} $slice_pins {
    class "slice ports $name in" -from [get_ports -quiet $pattern -filter "direction == input"]
    class "slice ports $name out" -to [get_ports -quiet $pattern -filter "direction == output"]
  }
}

# The worst slack of a class, in ps, or "" where it has no timed path.
proc class_slack {arguments delay} {
  foreach {option objects} $arguments {
    if {![llength $objects]} {
      return ""
    }
  }
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  set slack ""
  set ::class_worst {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$value ne "INF" && ($slack eq "" || $value < $slack)} {
      set slack $value
      set ::class_worst $path
    }
  }
  return [expr {$slack eq "" ? "" : [format %.1f $slack]}]
}

# The endpoint of the path that class_slack found last, and its nets.
proc class_worst_path {} {
  if {$::class_worst eq ""} {
    return {}
  }
  set nets {}
  foreach point [get_property $::class_worst points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [list [get_full_name [get_property $::class_worst endpoint]] [lsort -unique $nets]]
}

proc delta {a b} {
  if {$a eq "" || $b eq ""} {
    return ""
  }
  return [format %.1f [expr {$b - $a}]]
}

# PLAIN AND COUPLED FIGURES
set figures {}
foreach kind {plain coupled} {
  model $kind
  dict set figures $kind setup [worst max]
  dict set figures $kind hold [worst min]
  foreach {name arguments} $classes {
    foreach delay {max min} {
      dict set figures $kind class $name $delay [class_slack $arguments $delay]
      dict set figures $kind class $name $delay-path [class_worst_path]
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {capacitance slew} -digits 1 \
    > $stem.$kind.setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {capacitance slew} -digits 1 \
    > $stem.$kind.hold.rpt
}

puts [format "XTALK MODEL %s plain under the aim setup %s hold %s ps, without the aim %s and %s ps" \
  $tag [dict get $figures plain setup] [dict get $figures plain hold] $bare_setup $bare_hold]
if {[dict get $figures plain setup] ne $bare_setup || [dict get $figures plain hold] ne $bare_hold} {
  fail "$tag the plain model under the aim differs from timing without it"
}
foreach {name arguments} $classes {
  set line [format "XTALK CLASS %s %-24s" $tag "'$name'"]
  foreach {delay label} {max setup min hold} {
    set plain [dict get $figures plain class $name $delay]
    set coupled [dict get $figures coupled class $name $delay]
    if {$plain eq "" && $coupled eq ""} {
      append line " $label no path"
    } else {
      append line " $label $plain -> $coupled ([delta $plain $coupled])"
    }
  }
  puts $line
}

# ISOLATION
# The wires of nets with almost no coupling to another signal net within
# the extraction's reach (under 5% of their capacitance; a routed net with
# none at all was not found at either level) into gates must time alike in
# both models, within 0.5 ps. The model also slows, whatever a net's
# neighbours: the arcs of gates whose inputs it slowed (it keeps slews and
# puts the slower input edge into the next arc), the wires into registers',
# memories' and slices' data pins, and registers' clock-to-output arcs.
# Those terms grow with the coupling factor (none at 1) and count as
# crosstalk here; the last two are shown on the same uncoupled nets.
proc couplings {net} {
  sta::redirect_string_begin
  report_net_couplings -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  set total 0.0
  set coupled 0.0
  regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled
  set pairs {}
  foreach {all name value} [regexp -all -inline -line {^  (\S+) ([0-9.]+)$} $text] {
    lappend pairs $name $value
  }
  return [list $total $coupled $pairs]
}

proc edge_delays {edges properties} {
  set values {}
  foreach edge $edges {
    foreach property $properties {
      set value [get_property $edge $property]
      lappend values [expr {$value eq "" ? 0.0 : $value}]
    }
  }
  return $values
}

# The change of each edge's delays from plain to coupled, sorted.
proc changes {edges properties} {
  model plain
  set plain [edge_delays $edges $properties]
  model coupled
  set coupled [edge_delays $edges $properties]
  set values {}
  foreach a $plain b $coupled {
    lappend values [expr {$b - $a}]
  }
  return [lsort -real $values]
}

# Registers, memories and the slices, whose input pins have timing checks.
proc is_register {cell} {
  return [expr {[get_property $cell is_sequential] || [get_property $cell is_memory] || [get_property $cell is_macro]
    || [get_property $cell ref_name] eq "fbc_slice"}]
}

set both {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}
set late {delay_max_rise delay_max_fall}
set isolated 0
set counted 0
set gate_wires {}
set least_coupled {}
set register_wires {}
set register_arcs {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  incr counted
  lassign [couplings $net] total coupled pairs
  set quiet [expr {$total > 0 && $coupled < 0.05 * $total}]
  incr isolated $quiet
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[catch {get_timing_edges -from $driver -to $load} found]} {
      continue
    }
    if {!$quiet} {
      if {$total > 0 && ![is_register [get_cells -of_objects $load]]} {
        lappend least_coupled [list [expr {$coupled / $total}] $found]
      }
      continue
    }
    if {[is_register [get_cells -of_objects $load]]} {
      lappend register_wires {*}$found
    } else {
      lappend gate_wires {*}$found
    }
  }
  set cell [get_cells -of_objects $driver]
  if {$quiet && [get_property $cell is_sequential]} {
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
      if {![catch {get_timing_edges -from $clock_pin -to $driver} found]} {
        lappend register_arcs {*}$found
      }
    }
  }
}
# A layout whose nets all couple 5% or more (run 27b's slice) shows the
# isolation on the wires into gates of its 50 least coupled nets instead.
set isolation_basis "uncoupled nets"
if {![llength $gate_wires] && [llength $least_coupled]} {
  set chosen [lrange [lsort -real -index 0 $least_coupled] 0 49]
  foreach item $chosen {
    lappend gate_wires {*}[lindex $item 1]
  }
  set isolation_basis [format "the %d least coupled wires into gates (%.1f%% to %.1f%% coupled), since no uncoupled net drives a gate" \
    [llength $chosen] [expr {100 * [lindex $chosen 0 0]}] [expr {100 * [lindex $chosen end 0]}]]
  puts "XTALK ISOLATION BASIS $tag $isolation_basis"
}
set least_coupled {}
set gate_changes [changes $gate_wires $both]
set largest 0.0
set moved 0
foreach value $gate_changes {
  set largest [expr {max($largest, abs($value))}]
  if {abs($value) > 0.5} {
    incr moved
  }
}
puts [format "XTALK ISOLATION %s %d of %d driven nets couple under 5%% of their capacitance; of the %d delays of their wires into gates %d change by over 0.5 ps, by %.2f ps at most" \
  $tag $isolated $counted [llength $gate_changes] $moved $largest]
# The five wires that change most, to read.
model plain
set plain_delays [edge_delays $gate_wires {delay_max_rise}]
model coupled
set coupled_delays [edge_delays $gate_wires {delay_max_rise}]
set listed {}
foreach edge $gate_wires a $plain_delays b $coupled_delays {
  lappend listed [list [expr {$b - $a}] [get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]]]
}
foreach item [lrange [lsort -real -index 0 -decreasing $listed] 0 4] {
  lassign $item change from to
  puts [format "XTALK ISOLATION WIRE %s %s -> %s %+.2f ps" $tag $from $to $change]
}
# Where the crosstalk terms move uncoupled wires, the coupled figures hold
# more than the neighbours' share and the verdict errs on the safe side; a
# level with no uncoupled wire to show it on fails.
if {![llength $gate_wires]} {
  fail "$tag no wire of an uncoupled net to show the isolation on"
}
foreach {what edges} [list "wires of uncoupled nets into register, memory and slice inputs" $register_wires \
    "clock-to-output arcs of registers that drive uncoupled nets" $register_arcs] {
  foreach {side properties} {late {delay_max_rise delay_max_fall} early {delay_min_rise delay_min_fall}} {
    set values [changes $edges $properties]
    set count [llength $values]
    if {$count} {
      puts [format "XTALK REGISTER TERM %s %s %s, %d: change %.1f to %.1f ps, median %.1f ps" $tag $side $what \
        [llength $edges] [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]]]
    }
  }
}

# ISOLATION BOUNDED
# The uncoupled nets move by the model's own term on a net's wire, which
# grows with the wire's resistance and not with its couplings. Their wires'
# moves, and their drivers' arcs' moves, are taken off the worst coupled
# paths that pass them, at the smaller of the rise and fall moves. The
# verdict stays on the full figures.
proc edge_moves {edges} {
  model plain
  set plain {}
  foreach edge $edges {
    lappend plain [edge_delays [list $edge] {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}]
  }
  model coupled
  set moves {}
  foreach edge $edges before $plain {
    lassign $before rise fall early_rise early_fall
    lassign [edge_delays [list $edge] {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}] \
      coupled_rise coupled_fall coupled_early_rise coupled_early_fall
    lappend moves [list [expr {min($coupled_rise - $rise, $coupled_fall - $fall)}] \
      [expr {min($early_rise - $coupled_early_rise, $early_fall - $coupled_early_fall)}]]
  }
  return $moves
}
proc edge_key {edge} {
  return "[get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]]"
}
set driver_arcs {}
foreach edge $gate_wires {
  set driver [get_property $edge from_pin]
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {![catch {get_timing_edges -from $input -to $driver} found]} {
      lappend driver_arcs {*}$found
    }
  }
}
set wire_moves {}
foreach edge $gate_wires move [edge_moves $gate_wires] {
  dict set wire_moves [edge_key $edge] $move
}
set arc_moves {}
foreach edge $driver_arcs move [edge_moves $driver_arcs] {
  dict set arc_moves [edge_key $edge] $move
}
set isolation_paths 500
foreach {delay label side} {max setup 0 min hold 1} {
  set full [dict get $figures coupled $label]
  set wires_off ""
  set stages_off ""
  set largest 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count $isolation_paths -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} {
      continue
    }
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    set wire_credit 0.0
    set arc_credit 0.0
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
      if {[dict exists $wire_moves "$from $to"]} {
        set wire_credit [expr {$wire_credit + max(0.0, [lindex [dict get $wire_moves "$from $to"] $side])}]
      }
      if {[dict exists $arc_moves "$from $to"]} {
        set arc_credit [expr {$arc_credit + max(0.0, [lindex [dict get $arc_moves "$from $to"] $side])}]
      }
    }
    set with_wires [expr {$slack + $wire_credit}]
    set with_stages [expr {$slack + $wire_credit + $arc_credit}]
    if {$wires_off eq "" || $with_wires < $wires_off} { set wires_off $with_wires }
    if {$stages_off eq "" || $with_stages < $stages_off} { set stages_off $with_stages }
    set largest [expr {max($largest, $wire_credit + $arc_credit)}]
    incr count
  }
  if {$wires_off eq ""} {
    puts "XTALK ISOLATION BOUNDED $tag $label no path"
    continue
  }
  puts [format "XTALK ISOLATION BOUNDED %s %s %s ps in full, %.1f ps without the uncoupled wires' moves, %.1f ps without their drivers' moves too (%d paths, at most %.1f ps taken off one)" \
    $tag $label $full $wires_off $stages_off $count $largest]
}

# CLOCK NETS
# Insertion at the registers' clock pins, mean, earliest and latest, and
# their spread, by clock, in both models. The slices' clock pins count as
# registers at the top.
foreach kind {plain coupled} {
  model $kind
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    if {$level eq "fbc_top"} {
      lappend pins {*}[get_pins -quiet u_slice*/$name]
    }
    set sum 0.0
    set count 0
    set low ""
    set high ""
    foreach pin $pins {
      foreach property {arrival_max_rise arrival_min_rise} {
        set arrival [get_property $pin $property]
        if {$arrival eq ""} {
          continue
        }
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        if {$property eq "arrival_max_rise"} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
    if {$count} {
      dict set clocks $name $kind [list [expr {$sum / $count}] $low $high $count]
    }
  }
}
# The clock nets by the routing rule that each carries.
set rules {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  dict incr rules [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
}
puts "XTALK CLOCK RULES $tag [join [lmap {rule count} $rules {format "%s %d" $rule $count}] {, }]"
foreach name [dict keys $clocks] {
  lassign [dict get $clocks $name plain] mean low high count
  lassign [dict get $clocks $name coupled] cmean clow chigh
  puts [format "XTALK CLOCK %s %s %d pins: mean %.1f -> %.1f ps, earliest %.1f -> %.1f, latest %.1f -> %.1f, spread %.1f -> %.1f" \
    $tag $name $count $mean $cmean $low $clow $high $chigh [expr {$high - $low}] [expr {$chigh - $clow}]]
}

# WORST VICTIMS
# On the ten worst coupled setup paths, the stages that the crosstalk terms
# slow most: the net, its capacitance, its coupled share and its three
# largest neighbours.
model coupled
set victims {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set pins {}
  foreach point $points {
    lappend pins [get_property $point pin]
  }
  set throughs {}
  foreach pin [lrange $pins 1 end-1] {
    lappend throughs -through $pin
  }
  set coupled_arrivals {}
  foreach point $points {
    lappend coupled_arrivals [get_property $point arrival]
  }
  model plain
  set plain_path [lindex [find_timing_paths -from [lindex $pins 0] {*}$throughs -to [lindex $pins end] -path_delay max] 0]
  model coupled
  if {$plain_path eq ""} {
    continue
  }
  set plain_arrivals {}
  foreach point [get_property $plain_path points] {
    lappend plain_arrivals [get_property $point arrival]
  }
  if {[llength $plain_arrivals] != [llength $coupled_arrivals]} {
    continue
  }
  set added_here {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set stage_coupled [expr {[lindex $coupled_arrivals $i] - [lindex $coupled_arrivals $i-1]}]
    set stage_plain [expr {[lindex $plain_arrivals $i] - [lindex $plain_arrivals $i-1]}]
    set pin [lindex $pins $i]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $added_here $name]} {
      dict set added_here $name 0.0
    }
    dict set added_here $name [expr {[dict get $added_here $name] + $stage_coupled - $stage_plain}]
  }
  dict for {name added} $added_here {
    if {![dict exists $victims $name] || [dict get $victims $name] < $added} {
      dict set victims $name $added
    }
  }
}
set ranked [lsort -stride 2 -index 1 -real -decreasing $victims]
foreach {name added} [lrange $ranked 0 19] {
  lassign [couplings [get_nets $name]] total coupled pairs
  set neighbours [lrange [lsort -stride 2 -index 1 -real -decreasing $pairs] 0 5]
  set share [expr {$total > 0 ? 100.0 * $coupled / $total : 0.0}]
  puts [format "XTALK VICTIM %s %s +%.1f ps, %.2f fF, %.0f%% coupled, neighbours %s" \
    $tag $name $added $total $share $neighbours]
}

# GLITCH ESTIMATE
# Nets whose glitch does harm: the resets, test_mode and scan_en with the
# buffer trees behind their ports (and behind the slices' pins at the top),
# and the clock nets. The timing model has no glitches. For each net, the
# charge that its switching neighbours couple in against the charge that
# its driver holds: with C the net's wire and pin capacitance, Cc its
# coupling to other signal nets, the victim's own time constant from its
# slew (tau = slew / 2.2) and the neighbours' fastest edge t, the peak is
# VDD * Cc / C * (tau / t) * (1 - exp(-t / tau)), summed over the
# neighbours, each with its own coupling Cc and its fastest edge t. Every
# signal neighbour counts as switching, all at once and in the same
# direction; neighbours that are never timed (constants) count as quiet. The
# limit is a quarter of the supply, well under the switching point of the
# cells that these nets drive (about half the supply). test_mode and
# scan_en are constants in every mode; their case analysis is lifted here
# so that their drivers' slews are timed.
set glitch_limit 0.25
foreach port [get_ports -quiet {test_mode scan_en}] {
  unset_case_analysis $port
}
model plain
proc fanout_nets {roots} {
  set nets {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    dict set nets $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $out]
        }
      }
    }
  }
  return [dict keys $nets]
}
set quiet_roots {}
foreach port [get_ports -quiet {rst_* test_mode scan_en} -filter "direction == input"] {
  lappend quiet_roots [get_nets -of_objects $port]
}
if {$level eq "fbc_top"} {
  foreach pin [get_pins -quiet {u_slice*/rst_* u_slice*/test_mode u_slice*/scan_en}] {
    lappend quiet_roots [get_nets -of_objects $pin]
  }
}
set quiet_nets [fanout_nets $quiet_roots]
# The clock nets are those that the tree builder marked, and the ports'.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
foreach port [get_ports -quiet clk_*] {
  lappend clock_nets [get_full_name [get_nets -of_objects $port]]
}
set clock_nets [lsort -unique $clock_nets]

proc net_capacitance {net} {
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> total]} {
    return ""
  }
  return $total
}
proc pin_slew {pin} {
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne ""} {
      lappend slews $slew
    }
  }
  return [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : ""}]
}
# A neighbour's fastest edge at its driver, or "" where it is never timed.
proc fastest_edge {name} {
  set fastest ""
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach property {slew_min_rise slew_min_fall} {
      set slew [get_property $driver $property]
      if {$slew ne "" && $slew > 0 && ($fastest eq "" || $slew < $fastest)} {
        set fastest $slew
      }
    }
  }
  return $fastest
}
set glitch_over 0
foreach {kind names} [list quiet $quiet_nets clock $clock_nets] {
  set worst_name ""
  set worst_peak 0.0
  set worst_text ""
  set judged 0
  set untimed 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    lassign [couplings $net] wire coupled pairs
    set total [net_capacitance $net]
    # The victim's slew where its wire reaches its loads.
    set victim_slew ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [pin_slew $load]
      if {$slew ne "" && ($victim_slew eq "" || $slew > $victim_slew)} {
        set victim_slew $slew
      }
    }
    if {$total eq "" || $victim_slew eq ""} {
      fail "$tag glitch estimate: no capacitance or slew for $name"
      continue
    }
    incr judged
    set tau [expr {$victim_slew / 2.2}]
    set peak 0.0
    set cc 0.0
    set edge ""
    foreach {other value} $pairs {
      set t [fastest_edge $other]
      if {$t eq ""} {
        continue
      }
      set cc [expr {$cc + $value}]
      set peak [expr {$peak + $value / $total * ($tau / $t) * (1 - exp(-$t / $tau))}]
      if {$edge eq "" || $t < $edge} {
        set edge $t
      }
    }
    if {$edge eq ""} {
      incr untimed
      continue
    }
    if {$peak > $worst_peak} {
      set worst_peak $peak
      set worst_name $name
      set worst_text [format "%.2f fF, %.2f fF coupled to %d nets, own slew %.1f ps, fastest neighbour %.1f ps" \
        $total $cc [expr {[llength $pairs] / 2}] $victim_slew $edge]
    }
    if {$peak > $glitch_limit} {
      incr glitch_over
      puts [format "XTALK GLITCH OVER %s %s net %s peak %.0f%% of the supply: %.2f fF, %.2f fF coupled, own slew %.1f ps, fastest neighbour %.1f ps" \
        $tag $kind $name [expr {100 * $peak}] $total $cc $victim_slew $edge]
    }
  }
  puts [format "XTALK GLITCH %s %s nets %d judged (%d with no switching neighbour), worst %s at %.0f%% of the supply (limit %.0f%%): %s" \
    $tag $kind $judged $untimed $worst_name [expr {100 * $worst_peak}] [expr {100 * $glitch_limit}] $worst_text]
}

# THE TERM AT REGISTER INPUTS
# The model leaves the clock network's delays as they are. On the register
# that ends the worst coupled setup path, its data wire's change from plain
# to coupled, then the same with the parasitics of every net of its clock
# path (from the clock port) set aside for a small load (0.5 fF each): the
# part of the term that the clock path's coupling makes. It comes after
# the figures above, since set_load takes the place of a net's extracted
# wire; the bound over the slices below leaves out the nets that it set
# aside.
# The constraints again, with the case analysis that the glitch estimate
# lifted.
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
set set_aside {}

# DATA WIRES
# The last wire into every register, memory and slice data pin, its change
# from plain to coupled with every clock net extracted. The same change
# with every clock net set aside, measured last in the session, leaves the
# wire's own push, and the difference is the register term at that pin.
proc data_edge {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $drivers] != 1 || [catch {get_timing_edges -from $drivers -to $pin} found]} {
    return ""
  }
  return [lindex $found 0]
}
# Late: the larger of the rise and fall changes; early: how much sooner.
proc data_changes {edges} {
  model plain
  set plain [lmap edge $edges {edge_delays [list $edge] {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}}]
  model coupled
  set changes {}
  foreach edge $edges before $plain {
    lassign $before rise fall early_rise early_fall
    lassign [edge_delays [list $edge] {delay_max_rise delay_max_fall delay_min_rise delay_min_fall}] \
      coupled_rise coupled_fall coupled_early_rise coupled_early_fall
    lappend changes [list [expr {max($coupled_rise - $rise, $coupled_fall - $fall)}] \
      [expr {max($early_rise - $coupled_early_rise, $early_fall - $coupled_early_fall)}]]
  }
  return $changes
}
set data_pins {}
set data_edges {}
set unmeasured {}
foreach pin [all_registers -data_pins] {
  set edge [data_edge $pin]
  if {$edge eq ""} {
    dict set unmeasured [get_full_name $pin] 1
  } else {
    lappend data_pins $pin
    lappend data_edges $edge
  }
}
set data_extracted [data_changes $data_edges]
# The clock that captures at each pin, from its worst path.
model plain
set capture {}
foreach path [find_timing_paths -to $data_pins -path_delay max -group_path_count [llength $data_pins] \
    -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  dict set capture [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "untimed" : [get_name $clock]}]
}
model coupled
model coupled
set register_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] is_sequential]} {
    lappend register_pins $pin
  }
}
set worst_path [lindex [find_timing_paths -to $register_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
set end [get_property $worst_path endpoint]
set end_cell [get_cells -quiet -of_objects $end]
set clock_pin [expr {$end_cell eq "" ? "" : [get_pins -quiet -of_objects $end_cell -filter "lib_pin_name == CLK"]}]
set end_net [get_nets -quiet -of_objects $end]
set end_driver [expr {$end_net eq "" ? "" : [get_pins -quiet -of_objects $end_net -filter "direction == output"]}]
if {$clock_pin ne "" && [llength $end_driver] == 1 && ![catch {get_timing_edges -from $end_driver -to $end} end_edges]} {
  set before [lindex [changes $end_edges {delay_max_rise}] end]
  set path_nets {}
  set pin $clock_pin
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    lappend path_nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set next [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set next $input
      }
    }
    set pin $next
  }
  foreach net $path_nets {
    set_load 0.5 $net
    dict set set_aside [get_full_name $net] 1
  }
  set after [lindex [changes $end_edges {delay_max_rise}] end]
  puts [format "XTALK REGISTER TERM CLOCK PATH %s %s: %+.1f ps with its clock path's %d nets extracted, %+.1f ps with them set aside" \
    $tag [get_full_name $end] $before [llength $path_nets] $after]
} else {
  fail "$tag the register that ends the worst coupled setup path has no clock pin or data wire to show the term on"
}

# OVER THE SLICES
# The top sees a slice as its abstract, which blocks M1 to M6, and the
# slice's extraction stops at M6, so no extraction sees the top's M7 wires
# couple to the slice's M6 nets below them. These nets (XT_OVER_SLICE, from
# flow/over_slice.py: each net's M7 length over the slices) are bounded
# here: the most capacitance a micron that the top's wires over a slice
# couple to the slice's nets, as the extraction of a slice with those wires
# over it finds it (XT_OVER_SLICE_PER_UM, from tools/slice_context.tcl),
# is taken over each net's whole length over the slices as switching against
# it, late edges with that much more load and early ones with that much
# less. The timer lumps a net's load where set_load gives
# it, so each net's change is the driver's and loads' arrival with its
# extracted capacitance lumped, against the same with the added or removed
# capacitance, plus the wire's resistance (M7, 6.25 ohm/um over its whole
# length) times that capacitance. A path over a slice crosses one such net,
# so a class's bound is its worst slack less the largest change among its
# nets. set_load takes the place of a net's extracted wire, so this part
# comes last in the session.
set over_slice_late ""
set over_slice_early ""
if {$level eq "fbc_top" && [info exists ::env(XT_OVER_SLICE)] && $::env(XT_OVER_SLICE) ne ""} {
  set handle [open $::env(XT_OVER_SLICE)]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  # The constraints again, with the case analysis that the glitch estimate
  # lifted.
  read_sdc $::env(XT_SDC)
  set_propagated_clock [all_clocks]
  set per_um $::env(XT_OVER_SLICE_PER_UM)
  if {![string is double -strict $per_um] || $per_um <= 0} {
    fail "$tag over the slices: no coupling a micron from the slices' context extraction"
    set per_um 0.0
  }
  set ohm_per_um 6.25
  set worst_late [dict create signal 0.0 signal_net none clock 0.0 clock_net none]
  set worst_early [dict create signal 0.0 signal_net none clock 0.0 clock_net none]
  set counted [dict create signal 0 clock 0 set_aside 0]
  set clock_names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_names [$net getName] 1
    }
  }
  model coupled
  foreach line $lines {
    lassign $line name length
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      fail "$tag over the slices: net $name is not in the design"
      continue
    }
    if {[dict exists $set_aside $name]} {
      dict incr counted set_aside
      continue
    }
    set kind [expr {[dict exists $clock_names $name] ? "clock" : "signal"}]
    dict incr counted $kind
    set wire [net_capacitance $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ends [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set added [expr {$per_um * $length}]
    set routed 0.0
    sta::redirect_string_begin
    report_net $name
    set text [sta::redirect_string_end]
    regexp {Wire capacitance: ([0-9.]+)} $text -> routed
    set resistance [expr {$ohm_per_um * 1e-3 * $length * 1.0}]
    set arrivals {}
    foreach load [list [expr {$routed + $added}] $routed [expr {max(0.0, $routed - $added)}]] {
      set_load $load $net
      set late 0.0
      set early 1e9
      foreach pin $ends {
        foreach property {arrival_max_rise arrival_max_fall} {
          set value [get_property $pin $property]
          if {$value ne ""} { set late [expr {max($late, $value)}] }
        }
        foreach property {arrival_min_rise arrival_min_fall} {
          set value [get_property $pin $property]
          if {$value ne ""} { set early [expr {min($early, $value)}] }
        }
      }
      lappend arrivals $late $early
    }
    lassign $arrivals late_more early_more late_same early_same late_less early_less
    set removed [expr {$routed - max(0.0, $routed - $added)}]
    # kOhm times fF is ps.
    set late_change [expr {$late_more - $late_same + $resistance * $added}]
    set early_change [expr {$early_same - $early_less + $resistance * $removed}]
    if {$late_change > [dict get $worst_late $kind]} {
      dict set worst_late $kind $late_change
      dict set worst_late ${kind}_net "$name ([format %.0f $length] um over a slice, [format %.1f $routed] fF routed, [format %.1f $added] fF added)"
    }
    if {$early_change > [dict get $worst_early $kind]} {
      dict set worst_early $kind $early_change
      dict set worst_early ${kind}_net $name
    }
  }
  puts [format "XTALK OVER SLICE %s %d nets left out, set aside for the register term above" $tag [dict get $counted set_aside]]
  foreach kind {signal clock} {
    puts [format "XTALK OVER SLICE %s %s nets %d: late edges up to %.1f ps later (%s), early edges up to %.1f ps sooner (%s)" \
      $tag $kind [dict get $counted $kind] [dict get $worst_late $kind] [dict get $worst_late ${kind}_net] \
      [dict get $worst_early $kind] [dict get $worst_early ${kind}_net]]
  }
  set over_slice_late [dict get $worst_late signal]
  set over_slice_early [dict get $worst_early signal]
  foreach {name arguments} $classes {
    if {![string match "through bus*" $name]} {
      continue
    }
    set setup [dict get $figures coupled class $name max]
    set hold [dict get $figures coupled class $name min]
    puts [format "XTALK OVER SLICE BOUND %s '%s' setup %s -> %.1f ps hold %s -> %.1f ps" $tag $name \
      $setup [expr {$setup - $over_slice_late}] $hold [expr {$hold - $over_slice_early}]]
    if {$setup - $over_slice_late < 0 || $hold - $over_slice_early < 0} {
      lappend over_slice_misses $name
    }
  }
}

# REGISTER TERM BY CLOCK
# Every clock net set aside for 0.5 fF, then the data wires' changes again.
# A data wire that the bound over the slices lumped keeps the register term
# alone, so its term is read across this last step only, and lacks the part
# of the clock path nets that the step above set aside.
set over_slice_nets {}
if {$level eq "fbc_top" && [info exists ::env(XT_OVER_SLICE)] && $::env(XT_OVER_SLICE) ne ""} {
  set handle [open $::env(XT_OVER_SLICE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set over_slice_nets [lindex $line 0] 1
  }
  close $handle
}
set lumped_index {}
set index 0
foreach pin $data_pins {
  if {[dict exists $over_slice_nets [get_full_name [get_nets -of_objects $pin]]]} {
    lappend lumped_index $index
  }
  incr index
}
set lumped_edges [lmap index $lumped_index {lindex $data_edges $index}]
set lumped_before [data_changes $lumped_edges]
set clock_net_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_net_names [$net getName] 1
    set_load 0.5 [get_nets [$net getName]]
  }
}
set data_aside [data_changes $data_edges]
set terms {}
set data_names {}
foreach pin $data_pins before $data_extracted after $data_aside {
  set name [get_full_name $pin]
  lappend data_names $name
  dict set terms $name [list [expr {[lindex $before 0] - [lindex $after 0]}] [expr {[lindex $before 1] - [lindex $after 1]}]]
}
foreach index $lumped_index before $lumped_before {
  set after [lindex $data_aside $index]
  dict set terms [lindex $data_names $index] [list [expr {[lindex $before 0] - [lindex $after 0]}] \
    [expr {[lindex $before 1] - [lindex $after 1]}]]
}
proc capture_clock {name} {
  return [expr {[dict exists $::capture $name] ? [dict get $::capture $name] : "untimed"}]
}
set by_clock {}
dict for {name term} $terms {
  dict lappend by_clock [capture_clock $name] [list {*}$term $name]
}
puts [format "XTALK REGISTER TERM BY CLOCK %s %d data pins, %d with no data wire to measure, %d whose wire the bound over the slices lumped" \
  $tag [dict size $terms] [dict size $unmeasured] [llength $lumped_index]]
foreach clock [lsort [dict keys $by_clock]] {
  set items [dict get $by_clock $clock]
  set count [llength $items]
  set late [lsort -real -index 0 -decreasing $items]
  set early [lsort -real -index 1 -decreasing $items]
  puts [format "XTALK REGISTER TERM BY CLOCK %s %s %d pins: late up to %+.1f ps (%s), median %+.1f ps; early up to %+.1f ps (%s)" \
    $tag $clock $count [lindex $late 0 0] [lindex $late 0 2] [lindex $late [expr {$count / 2}] 0] \
    [lindex $early 0 1] [lindex $early 0 2]]
}
if {[info exists end] && $end ne ""} {
  set index [lsearch -exact $data_names [get_full_name $end]]
  if {$index >= 0} {
    puts [format "XTALK REGISTER TERM AT %s %s: %+.1f ps with every clock net extracted, %+.1f ps with every clock net set aside, term %+.1f ps" \
      $tag [get_full_name $end] [lindex $data_extracted $index 0] [lindex $data_aside $index 0] \
      [lindex [dict get $terms [get_full_name $end]] 0]]
  }
}

# BUDGET
# A class's coupled budget is its plain slack less the largest register
# term among its data pins, the bound over the slices where it crosses one
# (the through bus, or a worst coupled path on a net over a slice), and its
# victims' push: what its worst coupled path loses besides the register term
# at its endpoint. The term's aim is 25 ps at the top and 10 ps in the
# slice, on setup. Classes given by -from take the endpoints of their
# fanout.
set term_aim [expr {$level eq "fbc_top" ? 25.0 : 10.0}]
set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
proc class_ends {arguments} {
  set ends {}
  set from {}
  foreach {option objects} $arguments {
    if {$option eq "-to"} {
      return [lmap object $objects {get_full_name $object}]
    }
    if {$option eq "-from"} {
      set from $objects
    }
  }
  if {[llength $from]} {
    foreach object [get_fanout -from $from -flat -endpoints_only] {
      lappend ends [get_full_name $object]
    }
  }
  return $ends
}
foreach {name arguments} $classes {
  set class_terms {}
  foreach pin [class_ends $arguments] {
    if {![dict exists $terms $pin]} {
      continue
    }
    set clock [capture_clock $pin]
    lassign [dict get $terms $pin] late early
    if {[dict exists $class_terms $clock]} {
      lassign [dict get $class_terms $clock] most_late most_early count
      dict set class_terms $clock [list [expr {max($most_late, $late)}] [expr {max($most_early, $early)}] [incr count]]
    } else {
      dict set class_terms $clock [list $late $early 1]
    }
  }
  foreach clock [lsort [dict keys $class_terms]] {
    lassign [dict get $class_terms $clock] late early count
    puts [format "XTALK BUDGET TERM %s '%s' %s %d pins: late up to %.1f ps, early up to %.1f ps" $tag $name $clock $count $late $early]
  }
  foreach {delay label side} {max setup 0 min hold 1} {
    set plain [dict get $figures plain class $name $delay]
    set coupled [dict get $figures coupled class $name $delay]
    if {$plain eq "" || $coupled eq ""} {
      puts "XTALK BUDGET $tag $label '$name' no path"
      continue
    }
    lassign [dict get $figures coupled class $name $delay-path] class_end class_nets
    if {[dict exists $terms $class_end]} {
      set end_term [lindex [dict get $terms $class_end] $side]
    } elseif {[dict exists $port_names $class_end] && ![dict exists $unmeasured $class_end]} {
      set end_term 0.0
    } else {
      puts "XTALK BUDGET $tag $label '$name' no figure: no register term at its endpoint $class_end"
      continue
    }
    set crosses [string match "through bus*" $name]
    foreach net $class_nets {
      if {[dict exists $over_slice_nets $net] && ![dict exists $clock_net_names $net]} {
        set crosses 1
      }
    }
    set bound 0.0
    if {$crosses && $over_slice_late ne ""} {
      set bound [expr {$side ? $over_slice_early : $over_slice_late}]
    }
    set term 0.0
    set term_clock none
    dict for {clock values} $class_terms {
      if {[lindex $values $side] > $term} {
        set term [lindex $values $side]
        set term_clock $clock
      }
    }
    set push [expr {$plain - $coupled - $end_term}]
    set budget [expr {$plain - $term - $bound - $push}]
    set at_aim [expr {!$side && [dict size $class_terms] ? $plain - $term_aim - $bound - $push : $budget}]
    puts [format "XTALK BUDGET %s %s '%s' plain %.1f coupled %.1f term %.1f (%s) bound %.1f push %.1f budget %.1f budget_at_aim %.1f (endpoint term %.1f)" \
      $tag $label $name $plain $coupled $term $term_clock $bound $push $budget $at_aim $end_term]
  }
}

# VERDICT
set setup [dict get $figures coupled setup]
set hold [dict get $figures coupled hold]
if {![info exists over_slice_misses]} {
  set over_slice_misses {}
}
set verdict [expr {$setup >= 0 && $hold >= 0 && $glitch_over == 0 && ![llength $over_slice_misses]
  && $failures == 0 ? "PASS" : "FAIL"}]
puts [format "XTALK RESULT %s %s setup %s -> %s ps hold %s -> %s ps glitches over %d over-slice bound misses %d failures %d" \
  $verdict $tag [dict get $figures plain setup] $setup [dict get $figures plain hold] $hold $glitch_over \
  [llength $over_slice_misses] $failures]
