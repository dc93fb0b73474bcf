# PERIODS (ps)
set core_period 1176
set cfg_divide 2
set noc_period 1000
set vdec_period 1000

# TEST CONTROL BOUND (ps)
set control_bound 1000

source constraints/fbc_top.clocks.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_top.ports.sdc
source constraints/test_controls.sdc
