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
# Only the delay is bounded, to one NoC period, so that a synchronizer or a held word sees a change within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The first synchronizer stage samples at any phase, so a hold check between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# The same bound for the written-word counts, block information and BIST acknowledge that return to clk_core.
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
set core_gray [get_cells -hierarchical {*u_beat_fifo.wr_gray* *u_header_fifo.wr_gray* *u_block_info.rd_gray* *.finished_gray*}]
set noc_gray [get_cells -hierarchical {*u_beat_fifo.rd_gray* *u_header_fifo.rd_gray* *u_block_info.wr_gray* *.written_gray*}]
set_max_delay $gray_bound -ignore_clock_latency -from $core_gray -to [get_clocks clk_noc]
set_max_delay $gray_bound -ignore_clock_latency -from $noc_gray -to [get_clocks clk_core]
