# LIBRARIES AND NETLISTS
# One corner a session, as in flat_timing.tcl. The view model has the
# slice's Liberty view among the libraries and reads no slice netlist.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
set flat [expr {$::env(PINS_MODEL) eq "flat"}]
if {$flat} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design fbc_top

# PARASITICS
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS
# The memories' derates come from the slice's own constraints. Only flat
# timing has memory instances, and the views were written with the derates.
set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_propagated_clock [all_clocks]

# TOP-LEVEL CELLS
# The slices are leaf cells in the view model, so only the top's own cells
# count as the far end of a slice pin.
set top_cells {}
foreach cell [get_cells *] {
  dict set top_cells [get_full_name $cell] 1
}
foreach slice [get_cells u_slice*] {
  dict unset top_cells [get_full_name $slice]
}

proc clock_names {object} {
  set names {}
  foreach clock [get_property $object clock_domains] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

# A time that the timer leaves open reads INF or -INF.
proc finite {value} {
  expr {$value ne "" && ![string match *INF $value]}
}

# The worst of finite values, or "-" where there are none.
proc worst {function values} {
  set values [lmap value $values {
    if {![finite $value]} continue
    set value
  }]
  if {[llength $values] == 0} {
    return "-"
  }
  format %.2f [tcl::mathfunc::$function {*}$values]
}

# Required time at the driver through one load alone, that is the load's
# required time less the wire delay to it, for max or min and one edge.
proc through_load {driver load check edge} {
  set required [get_property $load required_${check}_$edge]
  set at_load [get_property $load arrival_${check}_$edge]
  set at_driver [get_property $driver arrival_${check}_$edge]
  if {![finite $required] || ![finite $at_load] || ![finite $at_driver]
      || [llength [clock_names $driver]] == 0} {
    return {}
  }
  expr {$required - ($at_load - $at_driver)}
}

# SLICE PINS (ps)
# An output is measured by the arrivals at the top's cells and ports that
# it drives, an input by the required time at its driver through that
# slice pin alone. Neither depends on the port budgets' reference register,
# which differs between the two models. The slice pin itself is the load in
# the view model, and the cells that it feeds inside the slice are the loads
# in flat timing. The driver's own required time would not do, because many
# drivers also feed repeaters to other slices or cells of the top.
set file [open $::env(PINS_FILE) w]
set count 0
foreach slice [get_cells u_slice*] {
  foreach pin [get_pins [get_full_name $slice]/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    incr count
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      puts $file "$name $direction unconnected - - - -"
      continue
    }

    set drivers {}
    set loads {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} continue
      if {![dict exists $top_cells [get_full_name [get_property $other instance]]]} continue
      if {[get_property $other direction] eq "output"} {
        lappend drivers $other
      } else {
        lappend loads $other
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend drivers $port
      } else {
        lappend loads $port
      }
    }

    set late {}
    set early {}
    set clocks {}
    if {$direction eq "output"} {
      set end [lindex $loads 0]
      foreach load $loads {
        set load_clocks [clock_names $load]
        if {[llength $load_clocks] == 0} continue
        foreach edge {rise fall} {
          lappend late [get_property $load arrival_max_$edge]
          lappend early [get_property $load arrival_min_$edge]
        }
        set clocks [concat $clocks $load_clocks]
      }
    } else {
      set end [lindex $drivers 0]
      set slice_loads {}
      if {!$flat} {
        set slice_loads [list $pin]
      } else {
        foreach inner [get_pins -quiet -of_objects [get_nets -quiet $name]] {
          if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
            lappend slice_loads $inner
          }
        }
      }
      if {$end ne "" && [llength $slice_loads] == 0} {
        puts $file "$name $direction no_load - - - [get_full_name $end]"
        continue
      }
      if {$end ne ""} {
        foreach load $slice_loads {
          foreach edge {rise fall} {
            lappend late [through_load $end $load max $edge]
            lappend early [through_load $end $load min $edge]
          }
          set clocks [concat $clocks [clock_names $load]]
        }
      }
    }
    if {$end eq ""} {
      puts $file "$name $direction no_leaf - - - -"
      continue
    }

    # Worst of edges and loads: latest arrival or earliest required time
    # for setup, earliest arrival or latest required time for hold.
    if {$direction eq "output"} {
      set max [worst max $late]
      set min [worst min $early]
    } else {
      set max [worst min $late]
      set min [worst max $early]
    }
    set status [expr {$max eq "-" && $min eq "-" ? "untimed" : "timed"}]
    set clock_list [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
    puts $file "$name $direction $status $max $min $clock_list [get_full_name $end]"
  }
}
close $file
if {$count == 0} {
  error "no slice pins found"
}
puts "VIEWPINS $::env(PINS_MODEL) $count slice pins written to $::env(PINS_FILE)"
