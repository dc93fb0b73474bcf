Clock trees and hold repair at the top (release 1.1)
===================================================

Release 1.0.1 (run 21) put 43,906 cells into the top after placement, 76% of
its 57,936 placed cells, 28,488 of them hold buffers. Runs 22a to 22d
rebuild the top's clock structure and hold repair at the causes that run
21's reports give. The slice's layout is release 1.0.1's: every run below
rebuilt it byte for byte (DEF, SPEF, LEF, Liberty files and netlist equal to
run 21's). The RTL does not change; the top uses no full adder cell from run
22a on.

Causes in run 21
----------------

All figures from ``flow/clock_report.tcl`` on run 21's extracted top, and
from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 21
     - Cause read from the reports
   * - hold, registers
     - 13,607
     - 8,124 of these chains of hold buffers ended at a scan input. The
       chains were stitched by place before the tree, in bands across the
       spine; in run 22a's placement, stitched the same way, 3,447 of
       clk_core's 6,234 links and 7,559 of clk_noc's 10,531 joined flops on
       different leaves. A link within one leaf keeps about 30 ps of hold
       at FF with no buffer (35 to 40 ps clock-to-QN, -5 ps SI hold, 8 ps
       uncertainty).
   * - hold, ports
     - 6,972
     - A port's budget counts from the mean arrival, with no clock path in
       common, so the 5% derates act on the whole latency at both ends:
       about 10% of the top's 740 to 770 ps at SS (top registers' mean:
       clk_core 737.8, clk_noc 753.3, clk_cfg 769.7 ps).
   * - hold, slice interface
     - 6,299
     - The tree builder balanced the top's registers against the slices'
       latest registers, so the top's registers sat about 100 ps after the
       slices' mean (slice flops 285 to 319 ps behind the clock pin at SS,
       pins from 363 ps), and every path from a slice output into a top
       register needed that much hold.
   * - hold, clocks
     - 1,629
     - clk_cfg to clk_core paths, clk_cfg delayed at its port to clk_core's
       mean.
   * - hold, all stages
     - 8,651 after the tree, 26,384 after global route, 28,488 routed
     - On run 21's global routes the estimates from the table alone put
       clk_core's registers 440 to 909 ps behind the pin at SS, where the
       extracted layout has 363 to 748 ps; the repair at global route added
       17,700 hold buffers against that overstated latency. With the kit's
       extraction rules the same routes read 356 to 740 ps (clk_noc 384 to
       748 against 394 to 767 extracted, clk_vdec 528 to 635 against 530 to
       633).
   * - repair over the slices
     - 14,276 buffers at global route
     - The layout tool cures nets among hardened blocks against switching
       neighbours, to a slew of its own (71 ps) that no limit of
       the specification sets and that sign-off does not check. In run 22a,
       7,567 of the 9,916 nets that it buffered were under 50 um long, in
       the spine between the slice rows, and 790 had a box over a slice:
       these are not long nets, and their drivers' placement would not
       shorten them.
   * - hold cells
     - 16,753 BUFx2 and 7,032 BUFx4
     - Hold repair had only buffers, 13 to 15 ps each at FF; the kit's
       HB4xp67 gives 34 ps for 1.4 times a BUFx2's area.
   * - clock pins
     - west edge, south of the spine
     - The spine holds the top's registers and the slices' clock pins over
       the die's whole width; its far end lay 780 um from the pins.

Changes
-------

Each change names the report above that gives its reason.

* Clock pins in the middle channel at the south edge, beside the through
  bus's handshake: the farthest sink lies 525 um away.
* Two trees a clock from the pin: one for the top's registers, and one for
  the eight slice pins that ignores the slices' insertion delay. The earlier
  tree gets delay buffers at its root until the top's mean and the slices'
  (pin arrival and the slice's own 284 ps for clk_core, 280 ps for clk_noc at
  SS) lie within 15 ps (``flow/top_clock.tcl``).
* The top's scan chains stitched again along the built trees, leaf by leaf,
  depth first; each chain keeps its ports, port buffers and length
  (``flow/scan_leaf_order.tcl``).
* Hold repair may use HB1xp67 to HB4xp67 (``HOLD_CELLS``); no other step
  may.
* The top's estimates follow the kit's extraction rules, including the
  clock tree stage, which priced clock wires by M5's table values.
* The layout tool's noise cures among the slices are off at the top
  (``tools/noise_cures.tcl``); sign-off's slew and capacitance limits stay
  the repair's.
* The clk_cfg window of 100 ps late and 50 ps early as inter-clock
  uncertainty, and the flow's port margins from the measured gap between
  the two means (``constraints/fbc_top.flow.sdc``).
* The top uses no FAx1, whose output-to-output arc the timing-model writer
  leaves out.
* The router's mending rounds also reroute the nets that a marker names,
  three rounds at most (run 22b left one marker beside a grid via with no
  cell under it).

Runs
----

All runs on eight threads except 22b (six). Cells are standard cells
without taps, fill and the slices; "added" is what the clock tree, routing
and finishing stages add to the placed count.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Placed / final / added
     - Hold buffers (slice, clocks, ports, registers)
     - Result
   * - 21
     - release 1.0.1
     - 57,936 / 101,842 / 43,906 (75.8%)
     - 28,488 (6,299, 1,629, 6,972, 13,607)
     - SIGNOFF PASS
   * - 22a
     - pins, two trees, scan order, delay cells, estimates, window
     - 58,384 / 75,745 / 17,361 (29.7%)
     - 3,929 (48, 730, 2,203, 986)
     - the route's repair added 11,024 noise-cure buffers
   * - 22b
     - 22a and no noise cures, six threads
     - 57,626 / 67,818 / 10,192 (17.7%)
     - 6,002 (389, 753, 3,972, 936)
     - sign-off slack and electrical pass (+16.2 / +10.1 ps); flat timing
       fails hold at FF by 1.2 ps on ``so_tdata`` outputs
   * - 22c
     - 22b on eight threads, flow margins from 22b's gaps
     - 59,021 / 65,858 / 6,837 (11.6%)
     - 3,220 (133, 597, 2,406, 136)
     - flat timing passes (FF hold +0.8 ps); sign-off could not read its
       netlist (an instance and a net of one name)
   * - 22d
     - 22c with margins from 22b and 22c, names apart
     - 58,288 / 69,099 / 10,811 (18.5%)
     - 6,813 (2,067, 689, 3,423, 702)
     - sign-off with ``--only``: lock, size, structure, equiv, rtl,
       crossings, gatesim, grid, placement, power, lvs, macros, drc,
       parasitics, electrical, slack, corners and ir pass (clocks, sdc,
       constrained and exceptions were stopped unfinished); flat timing
       misses clk_noc outputs at SS by 15.6 ps; the models match flat
       timing within 1.1 ps; scan shift 438 of 438
   * - 22e
     - 22d with the routed repair aiming 15 ps above the flow's constraints
     - 58,288 / 69,096 / 10,808 (18.5%)
     - 6,810 (2,066, 689, 3,421, 702)
     - flat timing misses ``m_axi_awaddr[33]`` at SS by 21.6 ps: the top
       alone met it by 39.7 ps with 55.4 ps of common-path credit
   * - 22f
     - 22e with 65 ps on every output's setup in the flow
     - not finished
     - not counted
     - the flow's final report missed the slices' scan outputs by 22.3 ps
   * - 22g
     - 22f with the slices' scan outputs back at 10 ps
     - 58,983 / 67,610 / 8,627 (14.6%)
     - 4,251 (331, 651, 2,753, 598)
     - the release candidate, below

The chains of runs 22a and 22b were stitched with a fault: where the path
from a chain's last flop to its ``scan_out`` port passed a buffer that also
drove logic, that buffer moved with the chain's end, so the logic took the
new last flop's output. Run 22c's setup report showed it on a through-bus
mux select; from run 22c the chain's end moves only where the path serves
the port alone, with an inverter of its own where the shared part inverts.
The figures of 22a and 22b are of those layouts.

Between 22c and 22d the slice-interface class rose from 133 to 2,067, on
clk_noc paths from slice outputs into top registers. The balance left the
top's clk_noc registers 6 ps before the slices' mean in 22c and 9 ps after
it in 22d (estimates at the tree stage); a path from a slice output is the
short side, so a top that ends later costs it hold. A balance that aims the
top a little before the slices' mean was not tried.

The release candidate, run 22g
------------------------------

Run 22g is commit e2205eb, every stage of both levels run again on eight
threads. Its slice is release 1.0.1's, byte for byte.

.. image:: fbc_top_die_22g.png
   :width: 600
   :alt: run 22g's die from its GDS: the eight slices framed in white, the spine between the rows, the through bus on M7 and the M9 strap pairs

.. image:: fbc_top_spine_routed_22g.png
   :width: 600
   :alt: run 22g's routed spine at about 0.2 um a pixel

The die from run 22g's GDS (``flow/die_picture.py``) and its routed spine
(``flow/picture.tcl``).

Clock insertion and skew from ``flow/clock_report.tcl`` on the extracted
top, at the registers (the slices' registers with their own insertion), in
ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run 21
     - Run 22g
   * - clk_core, SS
     - 554.3 to 747.6 (193.3)
     - 391.4 to 542.6 (151.2)
   * - clk_core, FF
     - 328.6 to 431.5 (102.9)
     - 242.2 to 344.1 (101.9)
   * - clk_noc, SS
     - 639.3 to 766.7 (127.4)
     - 468.0 to 565.7 (97.7)
   * - clk_noc, FF
     - 370.1 to 455.8 (85.7)
     - 266.7 to 338.8 (72.0)
   * - clk_cfg, SS
     - 676.2 to 771.2 (95.0)
     - 441.2 to 514.7 (73.5)
   * - clk_cfg, FF
     - 355.3 to 408.4 (53.1)
     - 246.3 to 294.5 (48.2)
   * - clk_vdec, SS
     - 529.6 to 632.6 (103.0)
     - 365.4 to 468.3 (102.9)
   * - clk_vdec, FF
     - 301.8 to 386.5 (84.7)
     - 218.1 to 295.3 (77.2)

Cells after placement, from the same report: hold buffers 4,251 (run 21:
28,488), clock tree buffers 1,365 and 262 clock gates (1,550 and 262),
slew and length repair 1,333 (14,298), setup rebuffering 14,861 (12,207,
most of them placed before the tree in both). Hold buffers by the class of
the worst path through a chain's last buffer: slice interface 331 (6,299),
clocks 651 (1,629), ports 2,753 (6,972), registers 598 (13,607).

Flat timing (``make flat-timing``'s script, run on run 22g's netlists and
wires) passes in every mode at SS and FF: setup +18.9 ps at SS in func and
mbist, +135.6 ps in shift; hold +26.5 ps at SS and +7.7 ps at FF. The means
of the top's own registers and of all registers, and the gap:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS: all, top, gap (ps)
     - FF: all, top, gap (ps)
   * - clk_core
     - 513.1, 500.9, -12.2
     - 326.0, 294.0, -31.9
   * - clk_noc
     - 551.5, 552.8, +1.3
     - 330.9, 320.7, -10.2
   * - clk_cfg
     - 512.3 (no slice)
     - 289.9 (no slice)
   * - clk_vdec
     - 449.9 (no slice)
     - 270.4 (no slice)

The clk_cfg window that flat timing leaves, with both pins together:
147.0 ps late and 145.1 ps early at SS (func, mbist), 359.0 and 186.7 ps in
shift, and 165.6 and 85.3 ps at FF in every mode. The top's timing models
agree with flat timing on all 168 figures within 1.2 ps (``m_axi_rvalid``
setup at SS -140.3 ps in both). Scan shift passes on all 438 chains of the
final netlists.
