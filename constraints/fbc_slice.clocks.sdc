# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

source constraints/ocv.sdc

# MEMORY DERATES
# The memories have a typical view only, so they get twice the cells' derate.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# CLK_CORE AND CLK_NOC CROSSINGS
# Every path between the two clocks ends in a two-stage synchronizer or on a word held until one has switched.
# Only the delay is bounded, to one NoC period, so that a Gray count never arrives with its bits a cycle apart.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The first synchronizer stage samples at any phase, so a hold check between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The same bound for the written-word counts, block information and BIST acknowledge that return to clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# No hold check on the asynchronous capture.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
