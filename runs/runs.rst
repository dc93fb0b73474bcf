Runs
====

Every run below starts from the RTL in ``rtl/`` and the flow SDCs. Runs 1
to 7 ran ``make top ci-flow`` through detailed placement, on four threads for
runs 1 and 2 and on six from run 3, with figures at the slow corner on ideal
clocks and placement estimates of the wires, and the top timed by a view of
the placed slice. From run 9 the Makefile takes both levels through the clock
trees, routing and the GDS on eight threads, and the figures are sign-off's
on extracted wires, or the router's where the row says so. The memories
have a typical view only, so every path through them is an estimate.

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
   * - 9
     - fbc_slice
     - routed, GDS, sign-off
     - +40.2 (every mode and corner)
     - 0
     - +10.2
     - 0
     - 0
     - 9,331
     - Both levels routed and signed off
   * - 10
     - fbc_top
     - routed, GDS
     - -109.7 (clk_vdec), router's timing
     - -4,702
     - +13.9
     - 810
     - 0
     - not read
     - Both levels routed and signed off
   * - 11
     - fbc_top
     - routed, GDS, slack check
     - -138.5 (clk_vdec, sign-off)
     - -2,926
     - met
     - 810
     - 0
     - not read
     - Both levels routed and signed off
   * - 12
     - both
     - routed, GDS, sign-off
     - slice +20.4; top -118.7 (router)
     - top -3,643
     - slice +10.2
     - slice 2, top 361
     - 0
     - slice 9,371
     - Both levels routed and signed off
   * - 13
     - fbc_slice
     - routed, GDS, sign-off
     - +39.8 (every mode and corner)
     - 0
     - +7.8
     - 2
     - 0
     - 9,258
     - Both levels routed and signed off
   * - 13
     - fbc_top
     - routed, GDS, sign-off
     - -48.5 (clk_vdec, sign-off)
     - -7,881
     - met
     - 1,338
     - 0
     - not read
     - Both levels routed and signed off
   * - 14
     - fbc_top
     - clock tree, stopped
     - -257.6 (clk_noc, M_AXI_WDATA after the W buffer's pointer)
     - not read
     - not read
     - not routed
     - not run
     - not read
     - Port buffers and their placement
   * - 15a to 15g
     - fbc_top
     - clock tree to routed, one run a change
     - -286.0 to -4.8 at the clock tree; -139.0 routed (15g, clk_cfg to
       clk_core)
     - -6,684 (15g)
     - +14.9 (15g)
     - 40,000 (15b) to 1,393 (15g)
     - 13 (15d), 1 (15f), 0 (15g)
     - not read
     - Port buffers and their placement
   * - 15h
     - fbc_top
     - routed, GDS
     - +1.2 (router's final report)
     - 0
     - +14.7
     - 1,393
     - 0
     - not read
     - Port buffers and their placement
   * - 16
     - fbc_top
     - global route on run 13's placement
     - -98.5 (global route)
     - -22,233
     - +6.0
     - 2,246
     - not run
     - not read
     - Top clock structure
   * - 17
     - fbc_top
     - routed, GDS, own checks; sign-off: slice PASS, top FAIL (drc,
       levels)
     - +6.6 (sign-off); flat -38.0
     - 0; flat -83.8
     - +12.4; flat +0.2
     - 1,393
     - M9.W.5 at 26 places
     - 14,671
     - Closing sign-off
   * - 18a
     - fbc_top
     - routed, GDS; sign-off's power, ir, drc, slack and figures
     - +1.7 (router's final report); flat +1.2
     - 0; flat 0
     - +11.8; flat +8.5
     - not read
     - 0 (517 windows)
     - 14,679
     - Top grid, M9 width; Flat timing and the port budgets' reference
   * - 18
     - both
     - release candidate, sign-off with ``--release`` (slice PASS, top
       FAIL on record alone), own checks
     - +0.8 (sign-off); flat +1.2
     - 0; flat 0
     - +11.4; flat +8.5
     - not read
     - 0
     - 14,679
     - Release sign-off, Run 18, the candidate
   * - 19
     - both
     - release 1.0, commit 40db91f: the layout of run 18 rebuilt byte for
       byte, sign-off with ``--release`` (SIGNOFF PASS at both levels), own
       checks, hand-off
     - +0.8 (sign-off); flat +1.2
     - 0; flat 0
     - +11.4; flat +8.5
     - not read
     - 0
     - 14,679
     - Release sign-off, Run 19
   * - 20
     - both
     - release 1.0 repeated on a slower host, commit 7eacfcf, serial
       ``make -k signoff`` with ``--release``: same layouts and figures,
       slice FAIL on mutants (25 of 30), top FAIL on levels
     - +0.8 (sign-off)
     - 0
     - +11.4
     - not read
     - 0
     - 14,679
     - Release sign-off, Run 20
   * - 21
     - both
     - release 1.0.1, commit b8c5492: release 1.0's layout rebuilt byte for
       byte, ``make -k -j 2 signoff`` with ``--release`` (SIGNOFF PASS at
       both levels), own checks, hand-off
     - +0.8 (sign-off); flat +1.2
     - 0; flat 0
     - +11.4; flat +8.5
     - not read
     - 0
     - 14,679
     - Release sign-off, Run 21
   * - 22a to 22f
     - fbc_top
     - the top's clock structure and hold repair rebuilt step by step (slice
       unchanged): routed, flat timing and part of sign-off
     - see the record
     - see the record
     - see the record
     - not read
     - 0
     - not read
     - Clock trees and hold repair at the top
   * - 22g
     - fbc_top
     - release 1.1's layout: sign-off of size, placement, power, slack and
       clocks with ``--record``; flat timing, model comparison, scan shift
     - flat +18.9 (func and mbist at SS)
     - flat 0
     - flat +7.7 (FF)
     - not read
     - 0
     - not read
     - Clock trees and hold repair at the top
   * - 23
     - both
     - release 1.1, commit 6ebfa13: run 22g's layout rebuilt byte for byte,
       ``make -k -j 2 signoff`` with ``--release`` (SIGNOFF PASS at both
       levels), own checks, hand-off
     - +47.0 (sign-off); flat +18.9
     - 0; flat 0
     - +10.3; flat +7.7
     - not read
     - 0
     - 11,767
     - Release sign-off, Run 23
   * - 24
     - both
     - the crosstalk check (``make crosstalk``) on run 23's final
       databases: plain and coupled figures, every mode at SS and FF
     - coupled: slice -99.8, top -554.4 (func at SS)
     - not read
     - coupled: slice -20.8, top -93.1 (func at FF)
     - not read
     - 0
     - 11,767
     - Crosstalk at both levels
   * - 24a
     - both
     - both levels rebuilt with every step timed by the layout tool's
       crosstalk model and setup repair at 20% area a per cent of period,
       seven threads; the check in func at SS and FF
     - coupled: slice +10.7, top -224.4; plain: slice +51.6, top -73.3
     - not read
     - coupled: slice +2.7, top -37.5 (FF)
     - not read
     - 0
     - not read
     - Crosstalk at both levels
   * - 24b
     - both
     - 24a with the wide rule for long late nets: no net took it, and the
       layouts equal 24a's
     - as 24a
     - as 24a
     - as 24a
     - not read
     - 0
     - not read
     - Crosstalk at both levels
   * - 24c
     - fbc_top
     - 24a's slice; the top's nets that span 20 um or more (27,278) at twice
       the spacing; stopped in global routing
     - not reached
     - not reached
     - not reached
     - 4,112 tracks after 25 min
     - not reached
     - not read
     - Crosstalk at both levels
   * - 24d
     - both
     - 24a with every clock net that has no rule at twice the spacing
     - coupled: slice +6.2, top -191.8; plain: slice +57.5, top -53.4
     - not read
     - coupled: slice +7.9, top -83.9 (FF)
     - not read
     - 0
     - not read
     - Crosstalk at both levels
   * - 24v
     - both
     - the committed flow with every new setting off, eight threads: both
       levels' final DEF, database and extracted wires equal run 23's byte
       for byte
     - as run 23
     - as run 23
     - as run 23
     - as run 23
     - 0
     - 11,767
     - Crosstalk at both levels
   * - 25
     - both
     - release 1.2: a clean checkout of the release commit,
       ``make -k -j 2 signoff`` with ``--release``, the crosstalk check
       included
     - +47.0 (sign-off); flat +18.9; with coupling -554.4 (top, func at SS)
     - 0; flat 0
     - +10.3; flat +7.7; with coupling -93.1 (top, func at FF)
     - not read
     - 0
     - 11,767
     - Release sign-off, Run 25
   * - 26
     - both
     - ``make crosstalk`` of the commits after the release (flat timing with
       coupling, the top's own register class, the register term first) on
       run 25's databases
     - flat with coupling -624.5 (func at SS); top registers -542.1
     - not read
     - flat with coupling -123.0 (FF); top registers -74.0
     - not read
     - 0
     - 11,767
     - Crosstalk at both levels
   * - 27a
     - both
     - every clock net above the leaves at twice the width and three times
       the spacing (slice M4 and M5, top M6 and M7), the leaves at twice
       the spacing, seven threads; the check in func at SS and FF
     - coupled: slice -103.7, top -661.9; plain: slice +50.4, top -5.1
     - not read
     - coupled: slice -33.0, top -104.6 (FF)
     - 1,546 tracks at the top's first global route
     - 0
     - not read
     - Crosstalk: both levels rebuilt at the causes
   * - 27b
     - both
     - setup repair timed with the crosstalk model in every step, hold
       repaired plainly with the kit's delay cells, no x1 or x2 repeaters
       added, seven threads; the check in every mode
     - coupled: slice +29.8, top -270.3; plain: slice +62.1, top +22.7
     - not read
     - coupled: slice -2.1, top -85.1 (FF)
     - not read
     - 0
     - 9,372 / 11,838
     - Crosstalk: both levels rebuilt at the causes
   * - 27c
     - fbc_top
     - 27b's settings and slice, the top's unbuffered wires at most 60 um,
       four threads
     - coupled: top -324.4; plain: top +2.8
     - not read
     - coupled: top -82.3 (FF)
     - not read
     - 0
     - not read
     - Crosstalk: both levels rebuilt at the causes
   * - 27
     - both
     - 27b's settings as the levels' own, a clean checkout, eight threads:
       ``make -k -j 2 signoff`` with ``--record``, which wrote
       ``runs/signoff.csv``
     - +59.7 slice (sign-off); flat +6.9; with coupling -270.3 (top, func
       at SS)
     - 0; flat 0
     - +8.0 slice; flat +9.2 (FF); with coupling -85.1 (top, func at FF)
     - not read
     - 0
     - 9,372 / 11,838
     - Crosstalk: both levels rebuilt at the causes
   * - 28
     - both
     - release 1.3: a clean checkout of the release commit,
       ``make -k -j 2 signoff`` with ``--release``; layout equal to run 27's
     - +27.5 (sign-off); flat +6.9; with coupling -270.3 (top, func at SS)
     - 0; flat 0
     - +13.0; flat +9.2; with coupling -85.1 (top, func at FF)
     - not read
     - 0
     - 11,838
     - Release sign-off, Run 28
   * - 29
     - both
     - release 1.4's frame start, ready gating and Gray bounds (commit
       7869ccc): layouts, then sign-off's slack group at both levels
     - +52.7 slice; top: seven outputs miss in shift mode by up to
       3,439.6 (``rst_core_n`` to ``wb_tready``)
     - not read
     - +11.0 slice (FF)
     - not read
     - not read
     - not read
     - Release 1.4: frame start, scanout rate, MBIST and resets at the ports
   * - 30
     - both
     - commit 19d72b0 (every mend but the review's), ``make -k -j 2
       signoff``, stopped during the own checks
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - as run 29; the four-state fault run failed on ``m_axi_bready`` too
   * - 31
     - both
     - commit 34c4fa0 (the review's frame-control mends), ``make -k -j 2
       signoff``, stopped after the slice's sign-off
     - sign-off's slack group passes in the slice; flat +7.5 (plain, func
       at SS)
     - not read
     - not read
     - not read
     - 0 (slice)
     - not read
     - as run 29
   * - 32
     - both
     - commit 39f9d01 (the line buffer's write priority), ``make -k -j 2
       signoff``, stopped after flat timing and the slice's sign-off
     - flat -4.4 (func at SS, ``m_axi_wready``); slice sign-off's slack
       group passes
     - flat -45.7
     - flat +31.1 (SS), +11.1 (FF)
     - not read
     - 0 (slice)
     - not read
     - as run 29; the slices' clock means measured here
   * - 33
     - both
     - release 1.4's layout (commit 8d24095, the top aimed at the rebuilt
       slice's clock means): ``make layouts``, flat timing, and sign-off
       with ``--record`` on the recorded groups
     - +49.9 slice, +26.1 top (sign-off); flat +14.4 (func at SS)
     - 0; flat 0
     - +10.6 slice, +12.6 top; flat +11.1 (FF)
     - not read
     - 0
     - 9,277 (slice)
     - Release 1.4: frame start, scanout rate, MBIST and resets at the ports
   * - 34
     - both
     - ``make -k -j 2 signoff`` with ``--release`` on run 33's build, at
       commit 8e74312
     - as run 33
     - as run 33
     - as run 33
     - not read
     - 0 (slice)
     - as run 33
     - as run 33; the slice's IR failed (1.19%), and the models' comparison
       (5.2 ps)
   * - 35a
     - both
     - commit e3ae482 (no cell on a rail end past the last M5 stripe):
       ``make layouts``, flat timing, the slice's power and IR
     - flat -44.3 (func at SS, ``scan_out[428]``)
     - flat -74.3
     - flat +31.0 (SS), +11.6 (FF)
     - not read
     - 0
     - 9,453 (slice)
     - Release 1.4: frame start, scanout rate, MBIST and resets at the ports
   * - 35b
     - fbc_top
     - commit 35c4c32 (the top aimed at the rebuilt slice's means): layout,
       flat timing
     - flat -16.3 (``scan_out[428]``)
     - flat -17.3
     - flat +31.1 (SS), +11.7 (FF)
     - not read
     - 0
     - not read
     - as run 35a
   * - 35c
     - fbc_top
     - as 35b, with the top's own scan outputs given the common-path
       credit (not committed on its own): layout, flat timing
     - flat -9.3 (``scan_in[428]``)
     - flat -14.9
     - flat +34.2 (SS), +11.9 (FF)
     - not read
     - 0
     - not read
     - as run 35a
   * - 35
     - both
     - commit e8301b3: ``make layouts``, then ``make -k -j 2 signoff`` with
       ``--record``, stopped during the top's sign-off once its IR had
       failed (VSS 1.6336%); the slice's sign-off passed and wrote its
       record
     - +43.1 slice (sign-off); flat +26.6 (func at SS)
     - 0; flat 0
     - +11.3 slice; flat +12.3 (FF)
     - not read
     - 0
     - 9,453 (slice)
     - as run 35a
   * - 36
     - both
     - release 1.4's layout, commit ae69fbf (M9 pairs every 12.5 um):
       ``make layouts``, flat timing, the models' comparison, the Gray
       buses, the slice's sign-off with ``--record`` and the top's recorded
       groups, power and IR with ``--record``
     - +43.1 slice, +37.4 top (sign-off); flat +36.3 (func at SS)
     - 0; flat 0
     - +11.3 slice, +11.0 top; flat +11.1 (FF)
     - not read
     - 0
     - 9,453 (slice), 12,329 (top)
     - as run 35a
   * - 37
     - both
     - release run of commit 2db38c8 (run 36's layout, equal DEF): ``make -k
       -j 2 signoff SIGNOFF_FLAGS=--release`` on a clean clone; the slice
       passed, the top failed electrical (``vdec_out_wready`` without a
       buffer)
     - +43.1 slice, +37.4 top (sign-off); flat +36.3 (func at SS)
     - 0; flat 0
     - +11.3 slice, +11.0 top; flat +11.1 (FF)
     - not read
     - 0
     - 9,453 (slice), 12,329 (top)
     - Release 1.4: frame start, scanout rate, MBIST and resets at the
       ports (Release runs)
   * - 38
     - both
     - release 1.4's release run, commit 1e20b63 (an input buffer put back
       after the routing stage's repairs): as run 37; SIGNOFF PASS at both
       levels
     - +43.1 slice, +33.7 top (sign-off); flat +37.5 (func at SS)
     - 0; flat 0
     - +11.3 slice, +11.0 top; flat +11.4 (FF)
     - not read
     - 0
     - 9,453 (slice), 12,326 (top)
     - as run 37

From run 9 on, overflow counts gcell edges over 75% of their tracks, the
share that the routing stage gives global routing; no edge is short of its
full tracks, and detailed routing ends with no marker.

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
   * - fbc_slice
     - 13
     - 24,000
     - 38,231
     - 40,756
     - 15,791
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
   * - fbc_top
     - 13
     - 16,000
     - 44,132
     - 59,339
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
   * - All levels (8 slices and the top)
     - 13
     - 208,000
     - 349,980
     - 385,387
     - 144,806
     - 27,564

Routed, run 13 has 50,131 cells a slice and 106,925 in the top, 507,973 in
all, with the clock trees, hold buffers and repairs.

CI
--

``make ci`` on a fresh clone of commit a670740, with ``THREADS=8`` and an
empty ``HOME``, passed in 10 min 19 s, with the slice now routed for the
top's early sign-off. The mutant check leaves its pending row open, and
every other item passes.

``.ci/run`` on a fresh clone of commit 6f4d3f1 (release 1.2 and its
records), with ``CI=true`` and an empty ``HOME``, passed in 9 min 40 s. A
run before it on the same commit failed when the disk filled with the
build folders of runs 24a to 24d; those folders were removed, and they can
be rebuilt by the commands of the record (runs, Crosstalk at both levels).

``.ci/run`` on a fresh clone of commit 9c6de3b (release 1.3's flow and
checks; the release commit adds only the recorded figures), with
``CI=true`` and an empty ``HOME``, passed in 13 min 6 s, beside run 27's
sign-off on the same machine.

``.ci/run`` on a fresh clone of commit 35c7657 (release 1.3 and its run
records), with ``CI=true`` and an empty ``HOME``, passed in 9 min 48 s.
