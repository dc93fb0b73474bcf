# PERIODS (ps)
set core_period 1176
set noc_period 1000
source constraints/fbc_slice.clocks.sdc

# TEST CONTROLS
# Memory BIST runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# No scan shift during memory BIST.
set_case_analysis 0 [get_ports scan_en]

# BIST SELECTS
# The select register on clk_core and its synchronized copy on clk_noc, which steers the staging write port.
# The flops have an inverted output alone, so a select reads 1 where that pin is 0.
set selects [get_cells -hierarchical {*u_mbist.bist_sel_q* *u_mbist.u_agent.u_sync.stage2?1?*}]
foreach pin [get_pins -of_objects $selects -filter "direction == output"] {
    # Every memory multiplexer stays on its BIST side, so mbist times only the BIST paths.
    set_case_analysis [expr {[get_name $pin] eq "QN" ? 0 : 1}] $pin
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_slice.ports.sdc
