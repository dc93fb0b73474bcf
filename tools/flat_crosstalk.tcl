# FLAT TIMING WITH CROSSTALK
# XT_STEP=spef: one level's final database extracted with the kit's rules,
# couplings listed by pairs of nets, written to XT_SPEF (the flow's own
# extraction keeps each coupling as capacitance to ground only).
# XT_STEP=flat: the top with its eight slices' final netlists and those
# files (each slice's under its instance), in one mode and corner a session,
# timed as tools/crosstalk.tcl times a level: plain and with the layout
# tool's crosstalk terms, every other factor of its aim neutral. The files
# hold each level's own couplings; the top's wires over a slice and the
# slice's wires under them couple in neither, and tools/slice_context.tcl
# bounds that. The lines that start with FLATX are the results.
#
# Environment: XT_STEP; for spef XT_DB, XT_SPEF, RCX_RULES; for flat
# LIB_FILES, SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF, TOP_SPEF, XT_SDC,
# XT_MODE, XT_CORNER, XT_COUPLING; NUM_CORES.

set_thread_count $::env(NUM_CORES)

if {$::env(XT_STEP) eq "spef"} {
  read_db $::env(XT_DB)
  extract_parasitics -pairs -ext_model_file $::env(RCX_RULES)
  write_spef $::env(XT_SPEF)
  exit
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fbc_top
read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
foreach slice [get_cells u_slice*] {
  read_spef -keep_capacitive_coupling -path [get_full_name $slice] $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
# The slices' memories carry the derates of the slice's own constraints.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_propagated_clock [all_clocks]
set tag "$::env(XT_MODE) $::env(XT_CORNER)"

proc worst {delay} {
  return [format %.1f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
}
set bare_setup [worst max]
set bare_hold [worst min]
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -coupling $::env(XT_COUPLING)
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -fitted_terms 0

# The paths across each class of slice pin, both ways.
set classes {px_in px_out rd_req rd_beat wr_req wr_beat hdr_in hdr_out cfg scan rst}
proc through_slack {pins delay} {
  if {![llength $pins]} {
    return ""
  }
  set slack ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set value [get_property $path slack]
    if {$value ne "INF" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "" : [format %.1f $slack]}]
}
set figures {}
foreach kind {plain coupled} {
  set_signoff_parts -crosstalk_terms [expr {$kind eq "coupled" ? 1 : 0}]
  dict set figures $kind setup [worst max]
  dict set figures $kind hold [worst min]
  foreach class $classes {
    set pins [get_pins -quiet u_slice*/${class}_*]
    dict set figures $kind $class [list [through_slack $pins max] [through_slack $pins min]]
  }
}
set failures 0
puts [format "FLATX MODEL %s plain under the aim setup %s hold %s ps, without the aim %s and %s ps" $tag \
  [dict get $figures plain setup] [dict get $figures plain hold] $bare_setup $bare_hold]
if {[dict get $figures plain setup] ne $bare_setup || [dict get $figures plain hold] ne $bare_hold} {
  puts "FLATX FAIL $tag the plain model under the aim differs from timing without it"
  incr failures
}
foreach class $classes {
  lassign [dict get $figures plain $class] setup hold
  lassign [dict get $figures coupled $class] csetup chold
  if {$setup eq "" && $csetup eq ""} {
    continue
  }
  puts [format "FLATX CLASS %s across the slices' %s pins: setup %s -> %s ps, hold %s -> %s ps" $tag $class \
    $setup $csetup $hold $chold]
}
set setup [dict get $figures coupled setup]
set hold [dict get $figures coupled hold]
set verdict [expr {$setup >= 0 && $hold >= 0 && $failures == 0 ? "PASS" : "FAIL"}]
puts [format "FLATX RESULT %s %s setup %s -> %s ps hold %s -> %s ps" $verdict $tag \
  [dict get $figures plain setup] $setup [dict get $figures plain hold] $hold]
