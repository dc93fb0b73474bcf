# PERIODS (ps)
set core_period 1176
set cfg_divide 2
set noc_period 1000
set vdec_period 1000
source constraints/fbc_top.clocks.sdc

# TEST CONTROLS
# Memory BIST runs with scan and the reset bypass off. The BIST selects are inside the slices, whose views time them.
set_case_analysis 0 [get_ports test_mode]
# No scan shift during memory BIST.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_top.ports.sdc
