read_db $::env(GRID_DB)
set block [ord::get_db_block]

# STRAPS
# Wires of each supply net by layer and direction, keyed by their width. A
# strap cut into segments counts once, by the position of its centre line.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net in [$block getName]"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      if {$horizontal} {
        set width [$wire getDY]
        set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set low [$wire xMin]
        set high [$wire xMax]
      } else {
        set width [$wire getDX]
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set low [$wire yMin]
        set high [$wire yMax]
      }
      set key [list $net_name [[$wire getTechLayer] getName] [expr {$horizontal ? "horizontal" : "vertical"}] $width]
      dict lappend straps $key $centre
      dict lappend spans $key [list $low $high]
    }
  }
}
if {[dict size $straps] == 0} {
  error "no supply straps in [$block getName]"
}

# PITCH
# The most common step between neighbouring centre lines.
proc common_step {centres} {
  set steps {}
  set previous ""
  foreach centre $centres {
    if {$previous ne ""} {
      dict incr steps [expr {$centre - $previous}]
    }
    set previous $centre
  }
  set best 0
  set best_count 0
  dict for {step count} $steps {
    if {$count > $best_count} {
      set best $step
      set best_count $count
    }
  }
  return $best
}

set file [open $::env(GRID_FILE) w]
puts $file [format "%-4s %-4s %-10s %9s %9s %7s %10s %10s %10s" \
  net layer direction width_um pitch_um straps first_um last_um length_um]
foreach key [lsort [dict keys $straps]] {
  lassign $key net_name layer direction width
  set centres [lsort -integer -unique [dict get $straps $key]]
  set length 0
  foreach span [dict get $spans $key] {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  puts $file [format "%-4s %-4s %-10s %9.3f %9.3f %7d %10.3f %10.3f %10.1f" $net_name $layer $direction \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns [common_step $centres]] [llength $centres] \
    [ord::dbu_to_microns [lindex $centres 0]] [ord::dbu_to_microns [lindex $centres end]] \
    [ord::dbu_to_microns $length]]
}
close $file
puts "GRID [$block getName]: [dict size $straps] strap sets in $::env(GRID_FILE)"
