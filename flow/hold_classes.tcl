# SESSION
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_CLASSES_DB)
read_sdc $::env(HOLD_CLASSES_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set level [$block getName]
set memory_masters $::env(CTS_MEMORY_MASTERS)

# CELL KINDS
# Each master is judged once: macro (slice or memory), register, buffer
# (inverters and the delay cells included) or other logic.
set master_kinds {}

proc master_kind {inst} {
  global master_kinds memory_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $master_kinds $name]} {
    return [dict get $master_kinds $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set kind [expr {$memory_masters ne "" && [string match $memory_masters $name] ? "memory" : "slice"}]
  } elseif {$cell eq ""} {
    set kind logic
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set master_kinds $name $kind
  return $kind
}

proc signal_pin {iterm direction} {
  return [expr {[$iterm getIoType] eq $direction && [$iterm getSigType] in {SIGNAL CLOCK}}]
}

# ENDPOINTS
# The kinds of endpoint that a net reaches: scan (a flop's SI, or a slice's
# scan_in pin), port (an output port), slice (a slice's other pins), memory
# and register (any other register pin). With through_logic 0 the trace
# stops at logic other than buffers and records "logic" there.
array set reached {}

proc net_endpoints {net through_logic} {
  global reached
  set key [$net getId],$through_logic
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  # Marks the net while it is traced, in case of a combinational loop.
  set reached($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![signal_pin $iterm INPUT]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [master_kind $inst] {
      memory {
        lappend kinds memory
      }
      slice {
        lappend kinds [expr {[string match scan_in* $pin] ? "scan" : "slice"}]
      }
      register {
        lappend kinds [expr {$pin eq "SI" ? "scan" : "register"}]
      }
      default {
        if {!$through_logic && [master_kind $inst] eq "logic"} {
          lappend kinds logic
          continue
        }
        foreach output [$inst getITerms] {
          if {[signal_pin $output OUTPUT] && [$output getNet] ne "NULL"} {
            lappend kinds {*}[net_endpoints [$output getNet] $through_logic]
          }
        }
      }
    }
  }
  set reached($key) [lsort -unique $kinds]
  return $reached($key)
}

# SOURCES
# What launches the paths into a net: port (an input port), slice, memory
# and register outputs, back through any logic.
array set launched {}

proc net_sources {net} {
  global launched
  set key [$net getId]
  if {[info exists launched($key)]} {
    return $launched($key)
  }
  set launched($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![signal_pin $iterm OUTPUT]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind $inst]
    if {$kind in {slice memory register}} {
      lappend kinds $kind
      continue
    }
    foreach input [$inst getITerms] {
      if {[signal_pin $input INPUT] && [$input getNet] ne "NULL"} {
        lappend kinds {*}[net_sources [$input getNet]]
      }
    }
  }
  set launched($key) [lsort -unique $kinds]
  return $launched($key)
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm INPUT]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# HOLD CELLS
# The kit's delay cells that other repairs placed (port buffers sized down
# to one) are counted apart, by name.
set hold_cells {}
set other_delay_cells {}
set delay_masters [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells $inst
  } elseif {[[$inst getMaster] getName] in $delay_masters} {
    regsub {[0-9]+$} [$inst getName] N name
    dict incr other_delay_cells $name
  }
}
if {![llength $hold_cells]} {
  error "no hold cells (hold<N>) in $::env(HOLD_CLASSES_DB)"
}

proc kind_list {kinds} {
  return [expr {[llength $kinds] ? [join $kinds {, }] : "nothing"}]
}

# CLASSES
# One class a cell, in this order: a scan link wins over a port, a port
# over a slice's pin, and so on, so that a cell that serves both a shift
# path and a functional one is counted once, as a scan link.
set class_names {scan ports slice memory registers other}
set class_titles {
  scan "scan links" ports "port paths" slice "slice interface"
  memory "memory inputs" registers "register to register" other "other or unknown"
}
foreach class $class_names {
  set count($class) 0
  set area($class) 0.0
  set timed($class) 0
}
set masters {}
set mixed 0
set routes {}
set through_logic 0
set unclassed {}
foreach inst $hold_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm OUTPUT]} {
      set output $iterm
    }
  }
  set kinds {}
  set direct {}
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set kinds [net_endpoints [$output getNet] 1]
    set direct [net_endpoints [$output getNet] 0]
  }
  set sources {}
  if {[input_net $inst] ne "NULL"} {
    set sources [net_sources [input_net $inst]]
  }
  if {"scan" in $kinds} {
    set class scan
  } elseif {"port" in $sources || "port" in $kinds} {
    set class ports
  } elseif {"slice" in $sources || "slice" in $kinds} {
    set class slice
  } elseif {"memory" in $kinds} {
    set class memory
  } elseif {"register" in $kinds} {
    set class registers
  } else {
    set class other
    lappend unclassed "[$inst getName] [[$inst getMaster] getName]: [kind_list $sources] -> [kind_list $kinds]"
  }
  set candidates [expr {"scan" in $kinds}]
  incr candidates [expr {"port" in $sources || "port" in $kinds}]
  incr candidates [expr {"slice" in $sources || "slice" in $kinds}]
  incr candidates [expr {"memory" in $kinds}]
  incr candidates [expr {"register" in $kinds && ("register" in $sources || "memory" in $sources)}]
  if {$candidates > 1} {
    incr mixed
  }
  dict incr routes "[kind_list $sources] -> [kind_list $kinds]"
  if {"logic" in $direct} {
    incr through_logic
  }

  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr masters [$master getName]

  # The classes come from the netlist alone. A cell counts as timed where
  # its output has a hold slack under the constraints read.
  if {$output ne ""} {
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed($class)
    }
  }
}

# REPORT
set lines {}
lappend lines "HOLD CLASSES $level [file tail $::env(HOLD_CLASSES_DB)] [file tail $::env(HOLD_CLASSES_SDC)]"
lappend lines [format "%-22s %8s %10s %8s" class cells area_um2 timed]
set total 0
set total_area 0.0
foreach class $class_names {
  lappend lines [format "%-22s %8d %10.2f %8d" [dict get $class_titles $class] $count($class) $area($class) \
    $timed($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
lappend lines [format "%-22s %8d %10.2f" total $total $total_area]
lappend lines [format "%-22s %8d" "hold cells found" [llength $hold_cells]]
lappend lines [format "%-22s %8d" "in several classes" $mixed]
lappend lines [format "%-22s %8d" "through other logic" $through_logic]
dict for {name cells} $other_delay_cells {
  lappend lines [format "%-22s %8d" "delay cells $name" $cells]
}
lappend lines "" "BY SOURCE AND ENDPOINTS"
foreach route [lsort [dict keys $routes]] {
  lappend lines [format "%-40s %8d" $route [dict get $routes $route]]
}
lappend lines "" "BY MASTER"
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "%-22s %8d" $master [dict get $masters $master]]
}
if {[llength $unclassed]} {
  lappend lines "" "OTHER OR UNKNOWN"
  lappend lines {*}$unclassed
}
set text [join $lines \n]
puts $text
if {$total != [llength $hold_cells]} {
  error "the classes hold $total cells, but [llength $hold_cells] hold cells were found"
}
if {[info exists ::env(HOLD_CLASSES_REPORT)]} {
  set file [open $::env(HOLD_CLASSES_REPORT) w]
  puts $file $text
  close $file
}
