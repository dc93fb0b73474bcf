# DESIGN
# The top either as its Liberty model inside a wrapper, or flat with its
# eight slices' netlists and extracted wires as flat_timing.tcl loads it.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
if {$::env(PORT_MODEL) eq "lib"} {
  read_verilog $::env(WRAPPER_NETLIST)
  link_design fbc_top_wrapper
} else {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design fbc_top
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# CLOCKS (ps)
# Ideal at the ports with no uncertainty, so that a check reads as the
# model's constraint relative to the clock at the pin.
set periods {clk_core 1176 clk_noc 1000 clk_vdec 1000}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
dict set periods clk_cfg 2352
set_propagated_clock [get_clocks {clk_core clk_noc clk_vdec clk_cfg}]
set_load 5 [all_outputs]

# The model's checks already hold the views' OCV and its delay arcs do not,
# so both sessions take the derates, as the SoC's timer will.
source constraints/ocv.sdc

# PORTS
# Every chosen port gets a zero delay against its own clock. The setup
# figure of an input is then the period less its slack, its hold figure the
# negated hold slack, and an output's clock-to-output time its arrival.
set ports {}
foreach {port clock} $::env(PORT_LIST) {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay -clock $clock 0 $object
  } else {
    set_output_delay -clock $clock 0 $object
  }
  lappend ports $port $clock
}

# FIGURES
# Slacks come in the libraries' unit, ps.
set file [open $::env(PORT_FILE) w]
foreach {port clock} $ports {
  set object [get_ports $port]
  set period [dict get $periods $clock]
  set input [expr {[get_property $object direction] eq "input"}]
  foreach check {max min} {
    if {$input} {
      set ends [find_timing_paths -from $object -to [get_clocks $clock] -path_delay $check -group_path_count 1]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to $object -path_delay $check -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $file "$port $clock $check none"
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$input} {
      set figure [expr {$check eq "max" ? $period - $slack : -$slack}]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
    } else {
      set figure [expr {$check eq "max" ? $period - $slack : $slack}]
      set name [expr {$check eq "max" ? "clock_to_out_max" : "clock_to_out_min"}]
    }
    puts $file [format "%s %s %s %.1f" $port $clock $name $figure]
  }
}
close $file
puts "PORTS $::env(PORT_MODEL) $::env(PORT_CORNER) written to $::env(PORT_FILE)"
