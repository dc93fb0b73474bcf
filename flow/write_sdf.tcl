# LIBRARIES AND NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_verilog $::env(SLICE_NETLIST)
if {$::env(SDF_LEVEL) eq "fbc_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $::env(SDF_LEVEL)

# PARASITICS
if {$::env(SDF_LEVEL) eq "fbc_top"} {
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
} else {
  read_spef $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The views' constraints hold no test control constant, so every arc of the
# scan and BIST paths is written.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# DELAYS
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_FILE)

# CLOCK ARRIVALS
# The mean clock arrival at each clock's registers, which the port budgets
# count from, in ps.
set file [open $::env(SDF_ARRIVALS) w]
foreach clock [all_clocks] {
  puts $file [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file
puts "SDF $::env(SDF_LEVEL) $::env(SDF_CORNER) written to $::env(SDF_FILE)"
