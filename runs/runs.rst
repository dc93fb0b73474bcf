Runs
====

Every run below starts from the RTL in ``rtl/`` and the flow SDCs, with
``make top ci-flow``, on four threads for runs 1 and 2 and on six from
run 3. Figures are at the slow corner with
ideal clocks and placement estimates of the wires. The memories have a
typical view only, and the top times the slices by a view of the placed
slice, so every top figure is an estimate. No run has reached the clock tree,
so hold and DRC are not judged yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS clk_core, clk_noc (ps)
     - TNS clk_core, clk_noc (ps)
     - Worst hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - fbc_slice
     - detailed placement
     - 32.7, 100.5
     - 0, 0
     - -6.7
     - 0
     - not run
     - 8,304
     - First placement
   * - 1
     - fbc_top
     - detailed placement
     - -147.9, -230.2
     - -1,161.1, -5,217.2
     - -5.5
     - 225
     - not run
     - 10,379
     - First placement
   * - 2
     - fbc_slice
     - global placement, equivalence
     - as run 1
     - as run 1
     - as run 1
     - as run 1
     - not run
     - as run 1
     - Equivalence at global placement
   * - 3
     - fbc_slice
     - detailed placement
     - 61.9, 132.1
     - 0, 0
     - -6.7
     - 0
     - not run
     - 7,871
     - Rebuild with the integration changes
   * - 3
     - fbc_top
     - detailed placement
     - -32.9, -107.8
     - -44.1, -650.6
     - -5.5
     - 292
     - not run
     - 10,211
     - Rebuild with the integration changes
   * - 4
     - fbc_slice
     - detailed placement
     - 39.6, 111.1
     - 0, 0
     - -7.1
     - 0
     - not run
     - 8,120
     - Spine copies, test control budget and scan loops
   * - 4
     - fbc_top
     - detailed placement
     - 34.4, -94.1
     - 0, -989.6
     - -3.4
     - 458
     - not run
     - 10,832
     - Spine copies, test control budget and scan loops
   * - 5
     - fbc_slice
     - detailed placement, timing repair
     - 31.6, 121.5
     - 0, 0
     - -7.1
     - 0
     - not run
     - 8,152
     - Timing repair on the legal placement
   * - 5
     - fbc_top
     - detailed placement, timing repair
     - 95.3, -34.3
     - 0, -116.1
     - -4.5
     - 1,102
     - not run
     - 10,716
     - Timing repair on the legal placement
   * - 6
     - fbc_top
     - detailed placement, timing repair
     - 50.0, -42.9
     - 0, -71.5
     - -6.1
     - 345
     - not run
     - 10,629
     - Spine height and the shared copies
   * - 7
     - fbc_top
     - detailed placement, timing repair
     - 109.2, -32.8
     - 0, -56.1
     - -6.1
     - 102
     - not run
     - 10,734
     - Header burst buffer padding
   * - 8
     - fbc_slice
     - routed, GDS, sign-off
     - 66.5 (every clock, mode and corner)
     - 0
     - +6.1
     - 0
     - 57 (deck, V1.S.3)
     - 8,689
     - Slice route and first sign-off

From run 3 on, clk_cfg meets by more than 500 ps in every run, and clk_vdec
ends at -65.1 ps in run 3 and between +16 and +99 ps from run 4. The slice's
RTL also changed between runs 5 and 6, in the line buffer, and its placement
there met both clocks by 50 ps or more with no overflow.

Cell counts
-----------

Cells are standard cells without taps and endcaps. The top counts its own
cells, the slices being macros there. Run 1 had 48 header-cache entries and
40 scan chains a level, runs 3 and 7 have 32 entries and 48 chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Planned
     - Synthesis
     - Placement
     - Flops
     - Taps
   * - fbc_slice
     - 1
     - 24,000
     - 37,527
     - 39,837
     - 15,922
     - 2,951
   * - fbc_slice
     - 3
     - 24,000
     - 36,040
     - 38,273
     - 14,991
     - 2,951
   * - fbc_slice
     - 7
     - 24,000
     - 36,918
     - 39,398
     - 15,521
     - 2,951
   * - fbc_top
     - 1
     - 16,000
     - 41,862
     - 60,796
     - 17,390
     - 3,722
   * - fbc_top
     - 3
     - 16,000
     - 41,118
     - 58,231
     - 17,390
     - 3,722
   * - fbc_top
     - 7
     - 16,000
     - 43,552
     - 59,508
     - 18,478
     - 3,956
   * - All levels (8 slices and the top)
     - 1
     - 208,000
     - 342,078
     - 379,492
     - 144,766
     - 27,330
   * - All levels (8 slices and the top)
     - 3
     - 208,000
     - 329,438
     - 364,415
     - 137,318
     - 27,330
   * - All levels (8 slices and the top)
     - 7
     - 208,000
     - 338,896
     - 374,692
     - 142,646
     - 27,564

CI
--

``make ci`` on a fresh clone, with ``THREADS=15`` and an empty ``HOME``,
passed in 5 min 22 s. The sign-off of the RTL and bench and the slice's flow
start together, and the two early sign-offs follow the slice's flow side by
side. The early sign-off of the placed slice, about 4 minutes, is the
longest step. The bench leaves its one pending row open (``test=damaged``),
and every other item passes.
