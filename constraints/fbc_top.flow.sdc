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

# FLAT MARGIN ON CLK_CORE OUTPUTS
# Sign-off times the top on the slices' views, so the port budgets count from
# the top's own register at the mean clock arrival. Flat timing counts them
# from the mean over every register, the slices' too, and on clk_core that
# register is clocked 43 ps earlier at the slow corner (run 17: 1824.7 against
# 1867.9 ps). The flow repairs the clk_core outputs against that earlier
# reference, with 50 ps taken off their budget.
set_output_delay {*}$core_outside -max [expr {$core_budget + 50.0}] $core_outputs
