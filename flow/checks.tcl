source [file join [file dirname [info script]] setup.tcl]
load_design $::env(CHECK_STAGE)

set faults 0
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that matches nothing has already stopped the run while the
# SDC was read.
estimate_parasitics -placement
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $::env(REPORTS_DIR)/checks_setup.rpt
if {[file size $::env(REPORTS_DIR)/checks_setup.rpt] > 0} {
  puts "Constraints: see checks_setup.rpt"
  incr faults
}

# MACROS
# Each macro lies inside the core, on the manufacturing grid, is fixed and
# overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro [$inst getName] leaves the core"
    incr faults
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "Macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Macro [$inst getName] is not fixed"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid is in one piece. The
# cells are not yet legal, so the grid is checked without their pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/checks_grid_$net.rpt} message]} {
    puts "Grid $net: $message"
    incr faults
  }
}

if {$faults > 0} {
  error "$faults faults at $::env(CHECK_STAGE)"
}
puts "Checks at $::env(CHECK_STAGE): clean"
