# PERIODS (ps)
set core_period 10000
set cfg_divide 1
set noc_period 10000
set vdec_period 10000
source constraints/fbc_top.clocks.sdc

# TEST CONTROLS
# Scan shift runs with the reset bypass and the clock gates open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_top.ports.sdc
