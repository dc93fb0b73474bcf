# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg comes from the SoC's divider on clk_core and rises with it, so its paths to and from clk_core are timed as synchronous.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by $cfg_divide [get_ports clk_cfg]
set_clock_uncertainty -setup 70 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

create_clock -name clk_vdec -period $vdec_period [get_ports clk_vdec]
set_clock_uncertainty -setup 30 [get_clocks clk_vdec]
set_clock_uncertainty -hold 8 [get_clocks clk_vdec]

source constraints/ocv.sdc

# CLK_CORE AND CLK_NOC CROSSINGS
# Every path between the two clocks ends in a two-stage synchronizer or on a word held until one has switched.
# Only the delay is bounded, to one NoC period, so that a Gray count never arrives with its bits a cycle apart.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The first synchronizer stage samples at any phase, so a hold check between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The same bound for the event counts, the NoC half's ready flag and the FIFO read pointers that return to clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# No hold check on the asynchronous capture.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
