# DESIGN
# Run alone, the script reads REPORT_STAGE of the level at both corners and
# estimates wires from the placement. Sourced at the end of a stage, it
# reports on the design as that stage left it.
if {[info exists ::env(REPORT_STAGE)]} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LIB_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  # The libraries are read by corner above, so setup.tcl reads none.
  set ::env(LIB_FILES) {}
  source [file join [file dirname [info script]] setup.tcl]
  set ::clock_tree_built 1
  load_design $::env(REPORT_STAGE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(REPORT_SPEF)]} {
    read_spef -corner slow $::env(REPORT_SPEF)
    read_spef -corner fast $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set block [ord::get_db_block]
set report_clocks {clk_core clk_noc clk_cfg clk_vdec}
if {[info exists ::env(REPORT_CLOCKS)]} {
  set report_clocks $::env(REPORT_CLOCKS)
}

# CLOCK NETWORK
# Every cell reached from a clock port through buffers and clock gates.
set clock_cells {}
set clock_gates 0
foreach clock $report_clocks {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master]} {
        incr clock_gates
      } else {
        dict set clock_cells [$inst getName] $clock
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# CELL COUNTS
# Cells by the name that the step which added them gives: hold, port and
# repair buffers. Taps, fill and the slices are left out.
set cells 0
set roles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    dict incr roles {clock tree}
  } elseif {[string match hold* $name]} {
    dict incr roles hold
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    dict incr roles {port buffers}
  } elseif {[regexp {^(load_slew|load|max_length|max_cap|split|rebuffer|remap|PHY)} $name prefix]} {
    dict incr roles $prefix
  }
}
puts "CELLS"
puts [format "%-16s %8d" cells $cells]
dict for {role count} $roles {
  puts [format "%-16s %8d" $role $count]
}
puts [format "%-16s %8d" {clock gates} $clock_gates]

# INSERTION DELAY AND SKEW
# The clock pins as laid at the top, and as the registers see them, with
# each slice's own insertion delay from its timing view. Min is the early
# and max the late arrival, derates included.
puts "\nINSERTION DELAY (ps)"
puts [format "%-9s %-6s %-8s %8s %8s %8s" clock corner view min max skew]
foreach clock $report_clocks {
  foreach corner {slow fast} {
    foreach view {pins registers} {
      set options [expr {$view eq "registers" ? "-include_internal_latency" : ""}]
      with_output_to_variable text {
        report_clock_latency -clock $clock -corner $corner {*}$options
      }
      if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> min max skew]} {
        puts [format "%-9s %-6s %-8s %8.1f %8.1f %8.1f" $clock $corner $view $min $max $skew]
      }
    }
  }
}

# Returns the clock pin of a register or slice that starts or ends a path,
# or nothing for a port.
proc path_clock_pin {pin clock} {
  set name [get_full_name $pin]
  set split [string last / $name]
  if {$split < 0} {
    return ""
  }
  set inst [$::block findInst [string range $name 0 $split-1]]
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm $clock]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

# Returns the cells of the clock path above a clock pin, nearest first.
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    lappend path $driver
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return $path
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

# Returns the class of a hold path: across a slice's edge, from or to a
# port, between two clocks, or between the top's registers. A top port
# stands in a path as a pin without an instance.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  foreach pin [list $start $end] {
    set name [get_full_name $pin]
    set split [string last / $name]
    if {$split < 0} {
      continue
    }
    set master [[$::block findInst [string range $name 0 $split-1]] getMaster]
    if {[$master isBlock] && $::env(CTS_MEMORY_MASTERS) ne "" && [string match $::env(CTS_MEMORY_MASTERS) [$master getName]]} {
      return memory
    }
    if {[$master isBlock]} {
      return slice
    }
  }
  foreach pin [list $start $end] {
    if {[string first / [get_full_name $pin]] < 0} {
      return ports
    }
  }
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    return clocks
  }
  return registers
}

# HOLD PATHS
# The worst hold paths of each class, with the share of the longer clock
# path, at the top's pins and the slow corner, that both ends have in common.
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
  set class [path_class $path]
  if {[dict exists $worst $class] && [llength [dict get $worst $class]] >= 5} {
    continue
  }
  dict lappend worst $class $path
}
puts "\nWORST HOLD PATHS (ps)"
puts [format "%-10s %8s %8s %8s %8s %7s  %s" class slack launch capture common share endpoint]
dict for {class paths} $worst {
  foreach path $paths {
    set launch_pin [path_clock_pin [get_property $path startpoint] [get_name [get_property $path startpoint_clock]]]
    set capture_pin [path_clock_pin [get_property $path endpoint] [get_name [get_property $path endpoint_clock]]]
    set launch 0.0
    set capture 0.0
    set common 0.0
    if {$launch_pin ne "" && $capture_pin ne ""} {
      set launch [pin_arrival $launch_pin]
      set capture [pin_arrival $capture_pin]
      set capture_cells [clock_path $capture_pin]
      foreach cell [clock_path $launch_pin] {
        if {$cell in $capture_cells} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal]} {
              set common [pin_arrival $output]
            }
          }
          break
        }
      }
    } elseif {$launch_pin ne ""} {
      set launch [pin_arrival $launch_pin]
    } elseif {$capture_pin ne ""} {
      set capture [pin_arrival $capture_pin]
    }
    set longer [expr {max($launch, $capture)}]
    puts [format "%-10s %8.1f %8.1f %8.1f %8.1f %6.0f%%  %s" $class [get_property $path slack] $launch $capture \
      $common [expr {$longer > 0 ? 100.0 * $common / $longer : 0.0}] [get_full_name [get_property $path endpoint]]]
  }
}

# HOLD BUFFERS BY CLASS
# A chain of hold buffers takes the class of the worst hold path through its
# last buffer.
set classes {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set last 1
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [string match hold* [[$load getInst] getName]]} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  set chain 1
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr chain
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set paths [find_timing_paths -path_delay min -through [get_pins [iterm_name $output]]]
  set class [expr {[llength $paths] ? [path_class [lindex $paths 0]] : "untimed"}]
  dict incr classes $class $chain
}
puts "\nHOLD BUFFERS BY CLASS"
foreach class {slice clocks ports memory registers untimed} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts [format "%-10s %8d" $class $count]
}
