# LIBRARIES AND NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fbc_top

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GRAY_SDC)
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_propagated_clock [all_clocks]

# BUSES
# Each Gray count by path prefix, source clock and bits a bus, where 0 takes
# the whole register. written_gray holds one 6-bit count per channel.
set slice_buses {
  u_encoder.u_output.u_beat_fifo.wr_gray   clk_core 0
  u_encoder.u_output.u_beat_fifo.rd_gray   clk_noc  0
  u_encoder.u_output.u_header_fifo.wr_gray clk_core 0
  u_encoder.u_output.u_header_fifo.rd_gray clk_noc  0
  u_decoder.u_block_info.wr_gray           clk_noc  0
  u_decoder.u_block_info.rd_gray           clk_core 0
  u_decoder.u_receive.written_gray         clk_noc  6
  u_decoder.u_core.finished_gray           clk_core 0
}
set buses {
  u_frame.u_enc_cmd_fifo.wr_gray clk_core 0
  u_frame.u_enc_cmd_fifo.rd_gray clk_noc  0
  u_frame.u_dec_cmd_fifo.wr_gray clk_core 0
  u_frame.u_dec_cmd_fifo.rd_gray clk_noc  0
  u_frame.enc_done_gray          clk_noc  0
  u_frame.bus_error_gray         clk_noc  0
}
set slices {}
foreach slice [get_cells u_slice*] {
  lappend slices [get_full_name $slice]
}
foreach slice [lsort $slices] {
  foreach {prefix source width} $slice_buses {
    lappend buses $slice/$prefix $source $width
  }
}

# Bits by bus, each bus as {name source {launch flops}}.
set groups {}
foreach {prefix source width} $buses {
  set bits {}
  foreach cell [get_cells $prefix*] {
    set tail [string range [get_full_name $cell] [string length $prefix] end]
    if {[regexp {^\[(\d+)\]} $tail -> index] && [get_property $cell is_sequential]} {
      lappend bits [list $index $cell]
    }
  }
  if {![llength $bits]} {
    error "no flops of $prefix"
  }
  set bits [lsort -integer -index 0 $bits]
  if {$width == 0} {
    set width [llength $bits]
  }
  set by_bus {}
  foreach bit $bits {
    dict lappend by_bus [expr {[lindex $bit 0] / $width}] [lindex $bit 1]
  }
  dict for {number cells} $by_bus {
    set low [expr {$number * $width}]
    lappend groups [list [format "%s\[%d:%d\]" $prefix [expr {$low + $width - 1}] $low] $source $cells]
  }
}

# EARLY PATHS
# The constraints cut hold between clk_core and clk_noc, and the timer then
# keeps no early arrival on those paths. Take the cut back in this session
# and bound each Gray bit's path on both sides with clock latency ignored,
# so that the late and the early arrival at the synchronizer both count
# from the launch flop's clock pin. These bounds are not judged here.
set capture_of {clk_core clk_noc clk_noc clk_core}
dict for {source capture} $capture_of {
  unset_path_exceptions -hold -from [get_clocks $source] -to [get_clocks $capture]
  set launch {}
  foreach group $groups {
    if {[lindex $group 1] eq $source} {
      lappend launch {*}[lindex $group 2]
    }
  }
  set_max_delay $gray_bound -ignore_clock_latency -from $launch -to [get_clocks $capture]
  set_min_delay 0 -ignore_clock_latency -from $launch -to [get_clocks $capture]
}

# MEASUREMENT
# Q = La + D - Lc for every bit and first synchronizer flop: La the launch
# clock's arrival at the launch flop, D the path delay from there to the
# synchronizer's D pin, Lc the capture clock's arrival at the synchronizer.
# The late Q takes the late La and D and the early Lc, the early Q the
# reverse. A bus's skew is its largest late Q less its smallest early Q.
set corner $::env(GRAY_CORNER)
# GRAY_PERIOD, where set, replaces every source period (the bad input).
set period_override [expr {[info exists ::env(GRAY_PERIOD)] ? $::env(GRAY_PERIOD) : ""}]
set bits_report [open $::env(GRAY_REPORTS)/func_${corner}_bits.rpt w]
puts $bits_report [format "%-72s %-68s %8s %8s %8s %8s %8s %8s %8s %8s" launch synchronizer \
  La_late D_late Lc_early Q_late La_early D_early Lc_late Q_early]
set failures 0
set over_period 0
set over_bound 0

foreach group $groups {
  lassign $group name source cells
  set capture [dict get $capture_of $source]
  set period [expr {$period_override ne "" ? $period_override : [get_property [get_clocks $source] period]}]
  set worst_delay -1e30
  set late_q -1e30
  set early_q 1e30
  foreach cell $cells {
    set clock_pin [get_pins -of_objects $cell -filter is_register_clock]
    set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    if {$clocks ne $source} {
      error "[get_full_name $cell] is clocked by '$clocks', not $source"
    }
    set launch_late [get_property $clock_pin arrival_max_rise]
    set launch_early [get_property $clock_pin arrival_min_rise]
    set synchronizers 0
    foreach path [find_timing_paths -from $clock_pin -to [get_clocks $capture] -path_delay max \
                    -group_path_count 100 -endpoint_path_count 1] {
      set data_pin [get_property $path endpoint]
      if {[get_property $data_pin name] ne "D"} {
        continue
      }
      set capture_pin [get_property $path endpoint_clock_pin]
      set early_path [find_timing_paths -from $clock_pin -to $data_pin -path_delay min]
      if {![llength $early_path]} {
        error "no early path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
      }
      set delay_late [get_property $path arrival]
      set delay_early [get_property [lindex $early_path 0] arrival]
      set capture_late [get_property $capture_pin arrival_max_rise]
      set capture_early [get_property $capture_pin arrival_min_rise]
      set q_late [expr {$launch_late + $delay_late - $capture_early}]
      set q_early [expr {$launch_early + $delay_early - $capture_late}]
      puts $bits_report [format "%-72s %-68s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        [get_full_name $cell] [get_full_name [get_property $data_pin instance]] \
        $launch_late $delay_late $capture_early $q_late $launch_early $delay_early $capture_late $q_early]
      set worst_delay [expr {max($worst_delay, $delay_late)}]
      set late_q [expr {max($late_q, $q_late)}]
      set early_q [expr {min($early_q, $q_early)}]
      incr synchronizers
    }
    if {!$synchronizers} {
      error "[get_full_name $cell] reaches no flop of $capture"
    }
  }

  set skew [expr {$late_q - $early_q}]
  set verdict PASS
  if {$skew >= $period} {
    set verdict FAIL
    incr over_period
  }
  if {$worst_delay > $gray_bound} {
    set verdict FAIL
    incr over_bound
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "GRAY BUS %s func %s %s %s to %s delay %.1f ps skew %.1f ps period %.0f ps" \
    $verdict $corner $name $source $capture $worst_delay $skew $period]
}
close $bits_report

# RESULT
puts [format "GRAY %s func %s %d buses: %d at or over the period, %d over the %.0f ps bound" \
  [expr {$failures ? "FAIL" : "PASS"}] $corner [llength $groups] $over_period $over_bound $gray_bound]
