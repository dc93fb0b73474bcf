# PERIODS (ps)
set core_period 1176
set noc_period 1000
source constraints/fbc_slice.clocks.sdc

# The inputs get no driving cell here, because the timing model would count
# it into every arc and the top drives the pins with its own cells.
source constraints/fbc_slice.ports.sdc
source constraints/test_controls.sdc
