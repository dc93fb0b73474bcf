Both levels routed and signed off
=================================

These runs took both levels from the RTL through the clock trees, routing,
fill, extraction, the GDS merge and the routed views, all from the Makefile
on eight threads, and ran sign-off in every mode on each level. The top is
built on the routed slice's abstract, its timing view a corner and its GDS.

.. image:: fbc_top_routed.png
   :width: 600
   :alt: the spine of the routed top across the die's width, between the south and north slice rows

The picture is a strip of the top's routed DEF at y = 145 to 228 um, the
spine between the two slice rows across the whole width, with the supply
nets hidden. It is the layout of run 17 (``make layouts`` writes it as the
top's ``reports/routed.png``); the whole die is in the README.

Runs
----

* **Run 9** (slice, commit 094ce24 less its later entries): the first back
  end from the Makefile. Each clock gate is now sized by its registers, which
  cleared the clock-slew misses of run 8 (144 ps against 60), and the deck's
  V1 spacing held. Sign-off failed crossings on the BIST write data into the
  staging memory and on a chain that ended on a synchronizer's first stage,
  and mutants (80%).
* **Run 10** (top, first route): clk_vdec missed by 109.7 ps and clk_noc by
  86 ps in the router's final timing. Every failing path began at a port with
  half the period left: the through bus's ready and valid into clock gates
  clocked 300 ps ahead of the bus registers, and ARREADY and AWREADY into
  count adders and the tag FIFO's entry gates. clk_cfg, timed with clk_core,
  had a tree 300 ps shorter, so its paths into clk_core carried up to 35
  hold buffers.
* Two tries did not stand. Copying the clock gates and letting the tree wait
  for late inputs (clock-tree options) gave -158.2 ps. One gate for every 72
  bits of the through bus gave -215 ps after the tree, because the port's
  ready then had to reach gates spread over the die's width.
* **Run 11** (top): clk_cfg's tree delayed to clk_core's mean register
  arrival, and the AXI counters rebuilt from precomputed steps. Sign-off's
  slack check gave -138.5 ps at SS (143 endpoints, 2.93 ns in all), the
  through bus's output gate being the worst.
* **Run 12** (commit 094ce24): the RTL of commit ad182de keeps the ports off
  the gate enables. The router's final timing reached -118.7 ps on one
  clk_cfg to clk_core path behind hold buffers, with clk_vdec at -43.7 ps. The
  slice passed every check but IR (1.26% at two memory clock buffers at the
  end of a rail stub) and mutants. The top's sign-off found twelve allowed
  constant outputs that are registers in the netlist, synchronizers gated by
  the register behind ``core_up``, and the decoder's assertions firing from
  an all-ones start; each was mended (commits 544e7e1 and 5cf0035).
* **Run 13** (commit 02168cf, the frozen RTL of commit 5cf0035): the memory
  clock buffers stand clear of the macro halos. This is the run that the
  README's figures come from.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, top
     - Run 11, top
     - Run 12
     - Run 13
   * - Worst setup, router's final timing (ps)
     - -109.7
     - -103.0
     - slice +38, top -118.7
     - slice +39.0, top -39.6
   * - TNS, router (ns)
     - -4.70
     - -5.04
     - top -3.64
     - top -5.41
   * - Worst hold, router (ps)
     - +13.9
     - +14.0
     - top +14.4
     - slice +8.5, top +14.1
   * - Global-route overflow against 75% of the tracks (gcell edges)
     - 810
     - 810
     - top 361
     - slice 2, top 1,338
   * - Markers after detailed routing
     - 0
     - 0
     - 0 (51 before the mending pass)
     - 0

Sign-off of run 13
------------------

From the sign-off logs (``runs/signoff.csv`` holds the recorded figures,
written by ``signoff run --record``):

::

  fbc_slice
  PASS  crossings    10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       24 of 24 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  figures: power_mw=27.347 setup_slack_ns=0.039845 hold_slack_ns=0.007799
  SIGNOFF FAIL fbc_slice (not signed off): 26 passed; failed: mutants

  fbc_top
  PASS  crossings    11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.6511 % (at most 1.6), 11.6 mV at rebuffer873 (516.78, 1.35)
  FAIL  slack        61 of 63 items passed
        fail setup/func/SS: -0.048453 ns (at least 0), vdec_out_wready to
        u_through_bus.u_stage_out.out_data[469]$_DFFE_PP_/D; 451 of 42472
        endpoints miss, by 7.881 ns in all
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       42 of 42 items passed
  FAIL  levels       0 of 1 items passed
        fail fbc_slice: no run of its own has judged this GDS
  figures: power_mw=50.751 setup_slack_ns=-0.048453 hold_slack_ns=0.014083
  SIGNOFF FAIL fbc_top (not signed off): 25 passed; failed: ir, slack,
  levels; open: mutants

The top's IR figure is from a second run of its power and IR checks, after
the VSS sources were moved to the pads' middles: the first named a point
3 um off each VSS pad, which the check refused. The top's drc took 82 of its
92 minutes.

Own checks on run 13
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, top with eight slices' netlists and extracted wires
     - func and mbist at SS -39.5 ps (TNS -5.35 ns); func and mbist at FF,
       and shift at both corners, met; worst hold +8.5 ps (FF)
   * - Floorplan, scan and SLVT targets on the final databases
     - all pass: slice 56.7% after the tree and repairs (52.7% placed), SLVT
       4.3% of the slice's and 8.7% of the top's cells, widest channel
       10.8 um, longest chain 354 in the slice and 396 in the top
   * - Scan shift on the final netlists
     - 48 of 48 chains in the slice and 432 of 432 at the top, each of the
       length that the stitching reported
   * - Memory BIST through the registers on the final netlists
     - all eight slices done with no fail, in 8,032 core cycles
   * - IR budget over both levels
     - slice VDD 0.56% and VSS 0.54% (at most 0.8%); top VDD 1.65%, over
       its 1.6%, and VSS 1.55%; both at 1.25 times peak VDD 2.77% and VSS
       2.62% (at most 3%)

Each check first ran on its bad input and failed on exactly that input's
fault: a cut chain (chain 17), a stuck bit in slice 5's block buffer, 400 ps
of extra setup uncertainty on clk_core, a slice VDD table 1.07% down, and the
misplaced slice of the placement targets.

Cells
-----

Standard cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Routed
   * - fbc_slice
     - 38,231
     - 40,756
     - 50,131
   * - fbc_top
     - 44,132
     - 59,339
     - 106,925
   * - All levels
     - 349,980
     - 385,387
     - 507,973

The top gains 47,600 cells after placement, most of them hold buffers on
paths between its registers and the slices' pins, whose clocks come from
different branches of trees 700 ps deep, so that 5% OCV is never recovered
on the common part.

Open
----

* Top setup at SS: the through bus's output register, whose feedback
  select follows the port's ready across the die's width, the write master's
  outstanding count after AWREADY, the read master's AR gate after ARREADY,
  and clk_cfg to clk_core loads of the decode frame registers.
* The mutant score (pending in ``signoff/pending``).
