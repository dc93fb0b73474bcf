foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
source $::env(TIMING_MODEL_TCL)

# Loads the synthesized netlist, or the database that a stage saved.
proc load_design {stage} {
  if {$stage eq "1_synth"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $::env(RESULTS_DIR)/1_synth.v
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $::env(RESULTS_DIR)/$stage.odb
  }
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  # Where the level names a timing model (TIMING_MODEL), the steps time
  # paths by it; by default they time as sign-off does.
  if {$::env(TIMING_MODEL) ne ""} {
    timing_model $::env(TIMING_MODEL)
  }
  # Cells that the steps may not add or size to (REPAIR_DONT_USE), where
  # the level names them.
  if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
    set_dont_use $::env(REPAIR_DONT_USE)
  }
}

# The longest wire that repair_design leaves without a buffer, where the
# level sets one (MAX_WIRE_LENGTH, um).
proc wire_length_limit {} {
  if {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""} {
    return [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
  }
  return {}
}

# Hold repair alone may use the delay cells that a level names (HOLD_CELLS).
# Where the level names a timing model for hold (HOLD_TIMING_MODEL), hold is
# repaired by it and the steps' own model comes back after.
proc repair_hold {} {
  set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
  set hold_model [expr {[info exists ::env(HOLD_TIMING_MODEL)] ? $::env(HOLD_TIMING_MODEL) : ""}]
  if {$hold_cells ne ""} {
    unset_dont_use $hold_cells
  }
  if {$hold_model ne ""} {
    timing_model $hold_model
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  if {$hold_model ne ""} {
    timing_model [expr {$::env(TIMING_MODEL) eq "" ? "plain" : $::env(TIMING_MODEL)}]
  }
  if {$hold_cells ne ""} {
    set_dont_use $hold_cells
  }
}

proc save_design {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}


# Counts the instances by kind: standard cells (taps and fill aside),
# flops, scan flops, SLVT cells, taps and macros, with the area of each kind.
proc cell_counts {} {
  set counts [dict create cells 0 cell_area 0.0 flops 0 scan_flops 0 slvt_cells 0 \
    taps 0 tap_area 0.0 macros 0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts taps
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } elseif {![$master isFiller]} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[string match SDF* $name]} {
        dict incr counts scan_flops
      }
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
      }
      if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt_cells
      }
    }
  }
  return $counts
}
