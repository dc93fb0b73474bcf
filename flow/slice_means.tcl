# The slice's mean register clock arrival behind each clock port at the slow
# corner, on its extracted layout: the mean arrival at its flops' clock pins
# less the arrival at the first cell behind the port. The top's tree aims at
# these figures (SLICE_CLOCK_MEANS in flow/fbc_top.mk).
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design fbc_slice
read_spef $::env(SLICE_SPEF)
read_sdc constraints/fbc_slice.func.sdc
set_propagated_clock [all_clocks]

foreach clock {clk_core clk_noc} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$clock: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  if {$count == 0 || [llength $loads] != 1} {
    error "$clock: $count registers and [llength $loads] cells behind the port"
  }
  set first [get_property [lindex $loads 0] arrival_max_rise]
  set mean [expr {$sum / $count}]
  puts [format "MEAN %s %.1f ps over %d flops less %.1f ps at [get_full_name [lindex $loads 0]]: %.1f ps" \
    $clock $mean $count $first [expr {$mean - $first}]]
}
