source [file join [file dirname [info script]] setup.tcl]
load_design 4_pins

# TAPS
# Row pieces under 14 um beside a macro would get no tap, so they are cut
# away with the halo.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories bring their supply on M4 bars. A finer M5 grid over each one
# takes them up to the M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.2 -offset 0.8
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# RAIL ENDS
# The memory grid's halo cuts the core's M5 stripes beside a memory, so the
# M1 rails there end up to 4 um past their last via to M5, where the core's
# edges leave at most 2.7 um. No cell is placed on a rail farther than
# RAIL_END_REACH from the last M5 stripe of its net that reaches it.
proc rail_stripes {block} {
  set stripes [dict create]
  set rails [dict create]
  foreach net {VDD VSS} {
    dict set stripes $net {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5"} {
          dict lappend stripes $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M1"} {
          dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $net
        }
      }
    }
  }
  return [list $stripes $rails]
}

# The parts of [lo, hi] that no fixed cell's span covers.
proc free_pieces {lo hi spans} {
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$b <= $lo || $a >= $hi} continue
    if {$a > $lo} {
      lappend pieces [list $lo $a]
    }
    set lo [expr {max($lo, $b)}]
  }
  if {$hi > $lo} {
    lappend pieces [list $lo $hi]
  }
  return $pieces
}

proc block_rail_ends {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {round($reach_um * $dbu)}]
  lassign [rail_stripes $block] stripes rails
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set first $x0
    set last $x1
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $y]} {
        error "row [$row getName]: no rail at y [expr {$y / double($dbu)}]"
      }
      set xs {}
      foreach stripe [dict get $stripes [dict get $rails $y]] {
        lassign $stripe x ylo yhi
        if {$ylo <= $y && $yhi >= $y && $x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
      if {$xs eq {}} {
        error "row [$row getName]: no M5 stripe reaches its rail at y [expr {$y / double($dbu)}]"
      }
      set xs [lsort -integer $xs]
      set first [expr {max($first, [lindex $xs 0])}]
      set last [expr {min($last, [lindex $xs end])}]
    }
    # The row's end caps and taps stay; the blockage takes the gaps
    # between them.
    set fixed {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
        lappend fixed [list [$ibox xMin] [$ibox xMax]]
      }
    }
    foreach {lo hi} [list $x0 [expr {$first - $reach}] [expr {$last + $reach}] $x1] {
      foreach piece [free_pieces $lo $hi $fixed] {
        lassign $piece a b
        odb::dbBlockage_create $block $a [$box yMin] $b [$box yMax]
        incr count
      }
    }
  }
  puts "rail ends: $count placement blockages past $reach_um um from the last M5 stripe"
}
block_rail_ends $::env(RAIL_END_REACH)

save_design 5_grid
