# PERIODS (ps)
set core_period 1176
set noc_period 1000
source constraints/fbc_slice.clocks.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_slice.ports.sdc
source constraints/test_controls.sdc
