# The functional constraints with 400 ps of setup uncertainty on clk_core,
# as a clock a third faster would give, which the flat timing check must
# refuse on setup.
source constraints/fbc_top.func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk_core]
