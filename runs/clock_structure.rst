Top clock structure
===================

Run 13 grew the top from 59,339 placed cells to about 106,000 routed.
The stock tree (``clock_tree_synthesis -max_skew 30``) was about 740 ps deep
at the slow corner, and most added cells were hold buffers. In run 16 we
replaced the tree with a trunk and one tap per slice column
(``flow/top_clock.tcl``) and judged it on a copy of run 13's
``8_placed.odb``, through the clock tree stage and the repairs on global
routes. Detailed routing was not run. The structure did not reduce the
hold buffers, so the flow keeps the stock tree (``CTS_STRUCTURE_TCL`` empty)
and the structure stays available for comparison.

Structure
---------

Each clock enters at its port on the west edge (y = 140 um). A BUFx12f
beside the port starts a trunk that runs along the middle of the spine
(y = 186.3 um) to the centre between the outer taps, with a buffer about
every 90 um. At the centre the trunk splits west and east, with a buffer
halfway along each branch, and splits again at the middle of each half into
the four column taps (BUFx16f). Every tap is therefore reached through the
same cells and wire lengths. Trunk nets carry a rule of double spacing on
M4 to M7 (ASAP7's width tables allow no double width there).

A tap stands in the spine between the column's two slice clock pins, which
face each other 34 um away, and drives those pins and every top register
and clock gate whose centre lies in the column. Taps of clk_core and clk_noc
sit at the slice pins (x = 103.3, 270.5, 437.7, 604.9 and 92.0, 259.2,
426.4, 593.6 um). clk_cfg has sinks in columns 0 and 1 only, and clk_vdec,
which reaches no slice, takes the column middles.

Below the taps the tree builder runs on the tap nets, after the nets behind
clock gates, deepest first. Built in one call, the gated trees were not
balanced against the tap trees and clk_core's registers lay 630 ps apart.
The builder balances a tap's slice pins against its registers from the
slice's views, so the slice pins hang about 40 ps below the tap and the
registers about 390 ps below it at the slow corner. Finally, buffers ahead
of early taps bring each tap's mean register arrival within 20 ps of the
latest (clk_vdec needed 18, because one column holds the through bus's
gated registers).

Results
-------

Cells and hold buffers, run 13 against the structure with the 10 ps margin.
The stage rows for run 13 are its own databases, timed again with wire
estimates from the placement. The global-route row for the structure is
timed on global routes, that for run 13 on its detailed routes.

.. list-table::
   :header-rows: 1

   * - Stage, run
     - Cells
     - Clock tree
     - Hold
     - Slice
     - clk_cfg to clk_core
     - Ports
     - Registers
   * - Clock tree, run 13
     - 75,411
     - 1,320
     - 12,366
     - 102
     - 610
     - 4,494
     - 7,160
   * - Clock tree, structure
     - 75,117
     - 1,546
     - 11,571
     - 0
     - 242
     - 5,126
     - 6,203
   * - Routed, run 13
     - 105,434
     - 1,320
     - 28,530
     - 3,923
     - 1,346
     - 6,250
     - 17,056
   * - Global route, structure
     - 105,679
     - 1,546
     - 30,382
     - 3,200
     - 786
     - 10,579
     - 15,825

The top has no memories, so that class is empty at both. Cells count
standard cells without taps and fill. A chain of hold buffers is classed by
the worst hold path through its last buffer.

The structure removed the hold buffers on the slices' edges at the clock
tree stage and halved those between clk_cfg and clk_core. It did not reduce
the total. At global route the repairs added 46,000 cells again, where the
aim was at most 14,800 (a quarter of the placed cells).

.. list-table:: Global route after repair
   :header-rows: 1

   * - Run
     - Overflow, first route
     - Overflow, after repair
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Run 13
     - 1,338 edges
     - 2,150 edges
     - -97.5 ps
     - -19,952 ps
     - 11.0 ps
   * - Structure, margin 10
     - 1,989 edges
     - 2,246 edges
     - -98.5 ps
     - -22,233 ps
     - 6.0 ps
   * - Structure, margin 0
     - 1,772 edges
     - 2,260 edges
     - -107.1 ps
     - -25,760 ps
     - 4.3 ps

With a hold margin of 0 the structure took 28,958 hold buffers (slice 1,242,
clk_cfg to clk_core 1,050, ports 11,322, registers 15,347).

Insertion delay
---------------

Early and late arrival at the clock pins, derates included, at the clock
tree stage with placement estimates. "Registers" adds each slice's own
insertion delay from its view, so it covers the slices' flops too.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run 13, registers
     - Run 13, skew
     - Structure, registers
     - Structure, skew
   * - clk_core, SS
     - 578 to 776 ps
     - 198 ps
     - 614 to 841 ps
     - 227 ps
   * - clk_core, FF
     - 359 to 467 ps
     - 108 ps
     - 377 to 524 ps
     - 146 ps
   * - clk_noc, SS
     - 624 to 745 ps
     - 120 ps
     - 638 to 767 ps
     - 130 ps
   * - clk_noc, FF
     - 374 to 459 ps
     - 84 ps
     - 376 to 472 ps
     - 96 ps
   * - clk_cfg, SS
     - 693 to 789 ps
     - 96 ps
     - 740 to 849 ps
     - 109 ps
   * - clk_cfg, FF
     - 367 to 421 ps
     - 54 ps
     - 422 to 497 ps
     - 74 ps
   * - clk_vdec, SS
     - 524 to 605 ps
     - 81 ps
     - 623 to 747 ps
     - 123 ps
   * - clk_vdec, FF
     - 303 to 375 ps
     - 72 ps
     - 366 to 491 ps
     - 125 ps

The slice's own insertion delay from its routed views is 179 to 348 ps on
clk_core and 230 to 330 ps on clk_noc at SS, and 116 to 198 ps and 127 to
183 ps at FF. On global routes the structure's clk_core registers reached
667 to 981 ps at SS (skew 314 ps).

The trunk costs about 50 ps for each 90 um at SS, so the port-to-tap path
is 400 to 450 ps (run 13's worst slice path had 259 ps in common), and every clock
ends 50 to 140 ps later than in run 13.

Common clock path on the worst hold paths
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 13
     - Structure
   * - Register to register
     - 78 to 85 % (SI pins in ``u_regs``)
     - 85 % (SI pins in ``u_regs``)
   * - Slice interface
     - 35 % (259 of 739 ps, slack 14.3 ps)
     - none below 20.7 ps slack
   * - clk_cfg to clk_core, ports
     - 0 %
     - 0 %

Share is the common latency over the longer of the two clock paths at the
top's pins, at the slow corner.

Cause
-----

Most hold buffers are not on the slices' edges. Ports and paths between the
top's own registers take over 80 % of them, and the worst of the latter end
at scan inputs. A port's budget is
timed from the register nearest the mean clock arrival, and that reference
has no clock path in common with the port's register, so the 5 % derates apply to
the whole latency at both ends (about 10 % of 800 to 1,000 ps). The deeper
trunk therefore added port hold buffers, and the global-route estimate of
the clock nets added another 140 ps to clk_core and 5,450 port buffers.

Unchecked and open
------------------

- Detailed routing, extraction, the repair on extracted wires and sign-off
  were not run, and a margin of 8 ps was not tried; the top keeps 10 ps.
- The run used run 13's placement. The top's RTL and grid have changed
  since.
- The route's ``repair_design`` again added about 14,000 buffers against
  edges over the slices, as in run 13 (the layout tool's noise cures).
- The aim of a quarter of the placed cells is not met. Next trials: a shorter trunk (a fishbone from the port with delay at the
  near taps, or M6 and M7 for the trunk), and the scan order at the top.
