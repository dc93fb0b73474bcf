# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg comes from the SoC's divider on clk_core and rises with it, so its paths to and from clk_core are timed as synchronous.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by $cfg_divide [get_ports clk_cfg]
set_clock_uncertainty -setup 70 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# CLK_CFG WINDOW (ps)
# The SoC's divided clk_cfg may reach its pin up to cfg_late after clk_core and up to cfg_early before it, at every corner.
# Each direction between the two clocks takes the window on top of the capture clock's own uncertainty.
set cfg_late 100
set cfg_early 50
# From clk_cfg to clk_core: a late clk_cfg launches late (setup), an early one launches early (hold).
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup [expr {35 + $cfg_late}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold [expr {8 + $cfg_early}]
# From clk_core to clk_cfg: an early clk_cfg captures early (setup), a late one captures late (hold).
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup [expr {70 + $cfg_early}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold [expr {8 + $cfg_late}]

create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

create_clock -name clk_vdec -period $vdec_period [get_ports clk_vdec]
set_clock_uncertainty -setup 30 [get_clocks clk_vdec]
set_clock_uncertainty -hold 8 [get_clocks clk_vdec]

source constraints/ocv.sdc

# CLK_CORE AND CLK_NOC CROSSINGS
# Every path between the two clocks ends in a two-stage synchronizer or on a word held until one has switched.
# Only the delay is bounded, to one NoC period, so that a synchronizer or a held word sees a change within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The first synchronizer stage samples at any phase, so a hold check between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The same bound for the event counts, the NoC half's ready flag and the FIFO read pointers that return to clk_core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# No hold check on the asynchronous capture.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]

# GRAY-CODED BUSES
# A Gray count can step on consecutive edges of its source clock, so its bits must reach their synchronizer
# less than one source period apart, launch and capture clock skew included, or the far side can take a code
# that is neither count. Each bit's path is held to gray_bound with clock latency ignored. No path is shorter
# than zero, so the bits of a bus differ by less than gray_bound in path delay, and the rest of the period
# (400 ps of clk_noc's, 576 ps of clk_core's) covers the clock skew across the bus's launch flops and across
# its synchronizer flops. The run record gives the delay and skew reached on every bus.
set gray_bound 600
set core_gray [get_cells -hierarchical {*u_enc_cmd_fifo.wr_gray* *u_dec_cmd_fifo.wr_gray*}]
set noc_gray [get_cells -hierarchical {*u_enc_cmd_fifo.rd_gray* *u_dec_cmd_fifo.rd_gray* *.enc_done_gray* *.bus_error_gray*}]
set_max_delay $gray_bound -ignore_clock_latency -from $core_gray -to [get_clocks clk_noc]
set_max_delay $gray_bound -ignore_clock_latency -from $noc_gray -to [get_clocks clk_core]
