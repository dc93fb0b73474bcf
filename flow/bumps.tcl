read_db $::env(BUMPS_DB)
set block [ord::get_db_block]

# BUMPS
# One line a bump pad: net, layer, the pad's box in um, and its middle.
set file [open $::env(BUMPS_FILE) w]
puts $file "# Supply bumps of [$block getName], written by flow/bumps.tcl from the final database."
puts $file "# net layer x_min y_min x_max y_max x_middle y_middle (um)"
set count 0
set middles {}
foreach net_name {VDD VSS} {
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    error "no $net_name port"
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set coords {}
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend coords [ord::dbu_to_microns $value]
      }
      lassign $coords x0 y0 x1 y1
      puts $file [format "%s %s %.3f %.3f %.3f %.3f %.3f %.3f" $net_name \
        [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      lappend middles [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      incr count
    }
  }
}
if {$count == 0} {
  error "no bumps"
}

# The array's margins, from the outermost pads' middles to each edge of the die.
set die [$block getDieArea]
set xs [lsort -real [lmap middle $middles {lindex $middle 0}]]
set ys [lsort -real [lmap middle $middles {lindex $middle 1}]]
puts $file [format "# margins west %.3f east %.3f south %.3f north %.3f (um)" \
  [expr {[lindex $xs 0] - [ord::dbu_to_microns [$die xMin]]}] \
  [expr {[ord::dbu_to_microns [$die xMax]] - [lindex $xs end]}] \
  [expr {[lindex $ys 0] - [ord::dbu_to_microns [$die yMin]]}] \
  [expr {[ord::dbu_to_microns [$die yMax]] - [lindex $ys end]}]]
close $file
puts "Bumps: $count"

# GRID
# Supply wires by net, layer and direction: their count and width.
set file [open $::env(GRID_FILE) w]
puts $file "# Supply straps of [$block getName], written by flow/bumps.tcl from the final database."
puts $file "# net layer direction segments width_um"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set horizontal [expr {[$wire getDX] > [$wire getDY]}]
      set width [ord::dbu_to_microns [expr {$horizontal ? [$wire getDY] : [$wire getDX]}]]
      set key [list $layer [expr {$horizontal ? "horizontal" : "vertical"}] $width]
      dict incr straps $key
    }
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction width
    puts $file [format "%s %s %s %d %.3f" $net_name $layer $direction [dict get $straps $key] $width]
  }
}
close $file
