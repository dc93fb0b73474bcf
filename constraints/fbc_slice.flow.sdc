# PERIODS (ps)
set core_period 1176
set noc_period 1000

# TEST CONTROL BOUND (ps)
# The top takes 60% of the 1 ns bound on test_mode and scan_en, as it takes 60% of each period at the
# other slice pins, so the slice's own trees get the rest.
set control_bound 400

source constraints/fbc_slice.clocks.sdc

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
source constraints/fbc_slice.ports.sdc
source constraints/test_controls.sdc
