# PERIODS (ps)
set core_period 1176
set noc_period 1000

# TEST CONTROL BOUND (ps)
# The top takes 60% of the 1 ns bound on test_mode and scan_en, as it takes 60% of each period at the
# other slice pins, so the slice's own trees get the rest.
set control_bound 400

source constraints/fbc_slice.clocks.sdc

# The inputs get no driving cell here, because the timing model would count
# it into every arc and the top drives the pins with its own cells.
source constraints/fbc_slice.ports.sdc
source constraints/test_controls.sdc
