# PERIODS (ps)
set core_period 1176
set cfg_divide 2
set noc_period 1000
set vdec_period 1000

# TEST CONTROL BOUND (ps)
set control_bound 1000

source constraints/fbc_top.clocks.sdc

# The inputs get no driving cell here, because the timing model would count
# it into every arc and the SoC drives the pins with its own cells.
source constraints/fbc_top.ports.sdc
source constraints/test_controls.sdc
