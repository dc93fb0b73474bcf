Release 1.4: frame start, scanout rate, MBIST and resets at the ports
=====================================================================

Release 1.3 broke four rules at its ports, and two of its constraints or
waivers claimed more than they gave. We mended each at its cause in the
RTL, the constraints or the sign-off configuration, added a bench test for
each port rule that fails on release 1.3's RTL, had the changed units
reviewed, and rebuilt both levels in one new run. No ECO was made, so no
ECO script belongs to this release.

Causes and mends
----------------

Frame start at ``wb_``. The distributor decided a frame's start, and read
ENC_EN and the pending set, when the ``wb_tuser`` beat reached the head of
the two-entry ``wb_`` port buffer with a credit for slice 0. Under NoC
back-pressure that beat waited behind the previous frame's last beats for
hundreds of nanoseconds, while the shadow copy and the distributor's
counters followed the pending set. A COMMIT, a cleared ENC_EN or
``rst_cfg_n`` in that time gave the frame the next set, discarded it, or
lost it. Each buffer entry now holds, beside its beat, the pending set and
ENC_EN of the cycle in which ``wb_`` accepted it, and the counters, slot
copies and shadow load from the head entry. ENC_BUSY also covers a started
frame whose beats are still in the buffer, and a copy of that flag without
reset holds ENC_BUSY a cycle longer, so that a reset right after the
acceptance sets ENC_ABORT.

Scanout rate at 9 to 11 blocks a line. The line buffer announced a block
only once the whole line of its half was written, so a line's first block
waited for its slice's later blocks of that line. At these widths that
slice could not get far enough ahead, and ``so_`` fell to 7.4 pixels a
cycle. The output side now reads and announces each block once the block
is written. With the read and the decoder's writes then sharing the half
of the line being read out, a read that only fills the FIFO ahead gives
the half to a queued write, which keeps the decode-latency bound with
``so_`` stalled.

MBIST with frames in flight. Frame control pulsed ``bist_start`` to every
slice at START, and each slice began as soon as it held no block, though
blocks of a running frame were still to come. START now waits until no
frame that started before it can send a slice another block, and three
quiet cycles more. A START while MBIST_BUSY is set is ignored, and START's
own cycle starts no frame.

Ready outputs in reset. The synchronized reset asserts at once, but the
port buffer's registered ``in_ready`` reset only at the next edge, so
``wb_`` handed over a beat at the first ``clk_core`` edge of
``rst_core_n`` and the block dropped it. The same held for
``vdec_in_wready``, the register slave's readies and ``m_axi_rready``, and
``m_axi_bready`` was tied high. Each ready is now gated by its reset, and
``m_axi_bready`` follows the ``clk_noc`` reset. In test mode the gates stay
open, because the tester holds the resets high while shifting; without
that, the reset's 1 ns bound against the 4 ns output budget of scan shift
left -3.4 ns on the seven outputs (run 29).

Gray-coded crossings. The constraints bounded every crossing path to
1,000 ps with clock latency ignored and claimed that this kept a Gray
count's bits within a cycle, which it does not. Each Gray bus now has a
bound of 600 ps of path delay, which leaves 400 ps of clk_noc's period and
576 ps of clk_core's for the clock skew across the bus's launch and
synchronizer flops. ``make gray-skew`` measures the delay and the skew,
clock arrivals included, on the final layout (below).

MBIST crossing waiver. The slice's waiver for the BIST select, strobe and
acknowledge said that each toggles once. The strobe toggles for every
staging write and the acknowledge returns each, and the select shares one
synchronizer with the strobe. The reason now states the handshake and the
order that makes the shared synchronizer safe.

Tests
-----

Each test below fails on release 1.3's RTL with the release 1.4 bench and
passes on release 1.4's (the simulator; the same in Verilator for the
sign-off bench). Sign-off allows twelve bench runs, so a run now names
several tests, which follow each other after one reset.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Test (run)
     - What it checks
     - On release 1.3's RTL
   * - frame_start (registers,frame_start)
     - cases a to c: a frame taken under a slow NoC keeps its set through
       a COMMIT, a cleared ENC_EN and ``rst_cfg_n``
     - ``slot write to 0010400100: block 1, beat 0 of the opaque frame 3x1
       ... went to the slots of the escape frame 4x1``
   * - scanout_rate (widths,scanout_rate)
     - ``so_`` after the first line at 9, 10 and 11 blocks a line
     - ``so_ sustained 7.405, 7.423 and 7.489 pixels a cycle at 9, 10 and
       11 blocks a line, below 7.95``
   * - mbist_frames (mbist,mbist_frames)
     - START against running decode and encode frames, every pixel and
       write checked; START at -1 to +2 cycles from a ``wb_tuser``
       acceptance; a second START before DONE
     - ``so_tdata on the first beat of a frame: expected bd83...b937, got
       xxxx...``
   * - reset_ports (resets,reset_ports)
     - ``rst_core_n`` and ``rst_noc_n`` at random phases with ``wb_tvalid``
       high; ENC_ABORT for resets right after a ``wb_tuser`` acceptance
     - ``wb_tready high at clk_core edge 1 of rst_core_n, and wb_ took a
       beat``
   * - latency_backpressure, starved_decode (widths,scanout_rate, ...)
     - decode latency of a waiting block with ``so_`` stalled at random;
       a 9 x 4 frame with reads after 400 ns, which reaches the line
       buffer's next-block case
     - not run on release 1.3's RTL; the first fails on the RTL before the
       write priority (88.8 cycles, commit 19d72b0) and the second on a
       mutant of the next-block compare

The review's added checks (ENC_ABORT right after an acceptance, a START
while MBIST_BUSY, START in the acceptance's cycle) sit in the reset_ports
and mbist_frames tests and fail on commit 19d72b0's frame control.

Runs
----

Runs 29 to 32 built the layout on the way to the final RTL and constraints,
each on eight threads; each found something that the next commit mends.

* Run 29 (commit 7869ccc, layouts and sign-off's slack group): seven ready
  outputs missed setup in shift mode by up to 3,439.6 ps, from the reset
  ports through the synchronizers' bypass. The gates now stay open in test
  mode.
* Run 30 (commit 19d72b0, ``make -k -j 2 signoff``, stopped): the
  four-state fault run failed on ``m_axi_bready`` as well, which now
  follows the reset synchronizer; the Makefile lists it.
* Run 31 (commit 34c4fa0, stopped after the slice's sign-off): the review's
  line-buffer finding came in while it ran, and the write priority changed
  the slice.
* Run 32 (commit 39f9d01, stopped after flat timing): flat timing missed
  setup by 4.4 ps at SS, from ``m_axi_wready`` into the W buffer. The top's
  registers came 20.8 ps after all registers' mean on clk_core and 28.6 ps
  before it on clk_noc, because the top's trees still aimed at release
  1.3's slice means (308 and 232 ps). The rebuilt slice's means, measured
  on run 32's slice, are 263 and 271 ps.

Run 33 (commit 8d24095) is release 1.4's layout: ``make layouts``, flat
timing, and sign-off with ``--record`` on the groups that give the
recorded figures (bench, size, placement, routing, slack, sdc, constrained,
exceptions, power) at both levels. The slice's record was committed
(8e74312); the top's had not finished. Run 34 ran ``make -k -j 2 signoff
SIGNOFF_FLAGS=--release`` in run 33's checkout and build at commit
8e74312::

  FAIL  ir           0 of 2 items passed, 1028 s
  SIGNOFF FAIL fbc_slice (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL views: vdec_out_wready hold at SS: model 208.7 ps, flat 203.5 ps, +5.2 ps
  FLAT PASS func slow setup 14.4 ps tns 0.0 ps hold 31.1 ps
  FLAT PASS func fast setup 180.2 ps tns 0.0 ps hold 11.1 ps
  GRAY PASS func slow 94 buses: 0 at or over the period, 0 over the 600 ps bound
  GRAY PASS func fast 94 buses: 0 at or over the period, 0 over the 600 ps bound

The slice's drop is local: of its 371,060 supply terminals only eleven
lie below 0.8% of VDD, all at the ends of rows 264 and 265 beside the
line-buffer memory ``u_line0`` (x 59.2 um, y 72.6 um), two of them hold
buffers (``hold21505``, ``hold21530``). Release 1.3's slice had 0.54%. The
voltage falls along the M1 rails from x 55.4 um to the row end at 59.4 um:
the core grid's M5 stripes there stand at x 55.38 um (VDD) and 55.57 um
(VSS), and the next pair, at 60.78 and 60.97 um, starts only above the
memory (y 87.5 um), so the rails' last 4 um beside ``u_line0`` hang from a
single via. In release 1.4 line-buffer queue flops and hold buffers sit on
that stretch and draw 8.3 mV over it. The rebuild must cut those rows back
to the last stripe or add a stripe pair in the channel beside the memory,
and then run sign-off again at both levels.

Sign-off's figures of run 33 at SS and FF: slice setup +49.9 ps and hold
+10.6 ps, top +26.1 ps and +12.6 ps (release 1.3: +59.7 / +8.0 and +27.5 /
+13.0 ps). Flat timing passes in every mode at SS and FF (+14.4 ps of setup
at SS, +11.1 ps of hold at FF). The slice's power at peak is 26.7 mW
(25.7 mW). Run 33's die is ``runs/fbc_top_die_33.png``, and run 34's table of
the Gray-coded buses, on run 33's layout, is ``runs/gray_buses_run34.rst``.

Rebuild: rail ends, clock means, port credit and M9 (runs 35 to 36)
-------------------------------------------------------------------

Each of these runs built both levels from a clean build folder on eight
threads, from the commit named.

* Run 35a (commit e3ae482): the slice's grid stage puts a placement
  blockage on every stretch of a row more than 2.0 um past the last M5
  stripe of its rail's net (``RAIL_END_REACH``), between the end caps and
  taps. The rows left of ``u_line0`` had 3.9 to 4.1 um of rail there, those
  left of ``u_blockbuf`` 3.2 um; the core's edges leave 2.7 um. The slice's
  static IR fell to 0.61% (VDD) and 0.58% (VSS), at a clock buffer of the
  memories' tree, and its power rose to 27.3 mW (26.7 mW). Flat timing
  missed setup at SS by 44.3 ps at ``scan_out[428]``: the rebuilt slice's
  clk_noc registers sit 224.6 ps behind its clock pin, not 271 ps, so the
  top's clk_noc registers came 20.4 ps after the mean of all registers.
* Run 35b (commit 35c4c32): the top aims at the measured means (``make
  slice-means``: clk_core 261.6 ps, clk_noc 224.6 ps). The gaps fell to
  -6.5 and -6.4 ps, and flat timing missed by 16.3 ps at ``scan_out[428]``,
  whose path crosses the die from the chain's last flop. The flow kept the
  common-path credit of the top's own reference (65 ps) for the functional
  outputs only.
* Run 35c: the top's own scan outputs get the credit too. Flat timing missed
  by 9.3 ps at ``scan_in[428]`` and 5.7 ps at ``scan_out[427]``.
* Run 35 (commit e8301b3): every top input and output but the slices' scan
  ports keeps the credit in the flow's constraints, and each top chain runs
  in the direction that puts its first flop nearer its start and its last
  nearer its end (7 of 54 chains turned). Flat timing passed in every mode
  (+26.6 ps of setup at SS, +12.3 ps of hold at FF). ``make -k -j 2
  signoff`` with ``--record`` gave SIGNOFF PASS at the slice (28 checks;
  setup +43.1 ps, hold +11.3 ps), whose record is committed, and the top's
  IR failed on VSS (``fail drop/VSS: 1.6336 % (at most 1.6), 11.4 mV at
  u_slice1 (255.312, 76.918)``; VDD 1.5894%). The run was stopped there.
  The drop is at the node that stands for the slice's whole current, at its
  centre, not at the rail ends: each slice draws 27.3 mW there.
* Run 36 (commit ae69fbf): the top's M9 mesh gets a VDD and VSS pair of
  4 um straps every 12.5 um in place of every 25 um (the deck allows no M9
  over 4 um wide). On the grid with the slices' power alone the worst VSS
  drop fell from 1.58% to 1.50% and VDD from 1.54% to 1.44%; halving the M7
  strap pitch instead gave 1.24% and 1.25%, but M7 carries the through bus
  over the slices, so it was not built. The new grid moved the top's
  placement and repair, so run 36 is a new layout: flat timing passes with
  +36.3 ps of setup at SS and +11.1 ps of hold at FF.

Run 36 is release 1.4's layout. Its DEF files came out equal in the
workspace's checkout and in a clean one (eight threads). The slice's
sign-off ran whole with ``--record``; the top's ran with ``--only`` on the
recorded groups and, after the slice's run, on power and IR, both with
``--record``::

  SIGNOFF PASS fbc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  power        6 of 6 items passed, 467 s
          note: each fbc_slice counts with the 27.29 mW of its own run
  PASS  ir           2 of 2 items passed, 918 s
  ir drop/VDD 1.4881 % (at most 1.6), 10.4 mV at u_slice5 (255.312, 295.298)
  ir drop/VSS 1.552 % (at most 1.6), 10.9 mV at u_slice1 (255.312, 76.918)
  PASS  slack        63 of 63 items passed, 1325 s
  PASS  routing      6 of 6 items passed, 5231 s
  SIGNOFF PARTIAL fbc_top (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, rebuilt, levels, goals, faults
  slack setup/func/SS 0.037366 ns (at least 0), scan_in[83] to u_slice1/scan_in[35]

``flow/ir_budget.py`` on the two runs' node voltages::

  PASS slice VDD 0.61% (at most 0.8%)
  PASS top VDD 1.49% (at most 1.6%)
  PASS both at 1.25x VDD 2.62% (at most 3.0%)
  PASS slice VSS 0.58% (at most 0.8%)
  PASS top VSS 1.55% (at most 1.6%)
  PASS both at 1.25x VSS 2.67% (at most 3.0%)

The own checks on run 36's layout, from a clean checkout::

  PASS views: 168 figures, largest difference 3.3 ps (at most 5.0 ps)
  GRAY PASS func slow 94 buses: 0 at or over the period, 0 over the 600 ps bound
  GRAY PASS func fast 94 buses: 0 at or over the period, 0 over the 600 ps bound
  FLAT PASS func slow setup 36.3 ps tns 0.0 ps hold 30.2 ps
  FLAT PASS func fast setup 197.3 ps tns 0.0 ps hold 11.1 ps
  FOURSTATE PASS: 19 control outputs known from reset release for 600 ns
  PASS test shares, report in build/test_shares/report.txt
  VIEWPINS PASS SS setup: 25 classes, 10792 pins compared, 264 unconstrained, largest optimism 3.9 ps at u_slice5/rd_beat_data[30] (at most 5 ps)
  VIEWPINS PASS SS hold: 25 classes, 10792 pins compared, 264 unconstrained, largest optimism 4.9 ps at u_slice5/hdr_out_valid (at most 5 ps)
  scan_slice: no timing check failed
  scan_top: no timing check failed
  mbist_slice: no timing check failed
  MBIST slice 0 done 1 fail 0 cycles 8168   (and slices 1 to 7 alike)
  mbist_top: timing checks failed: 3509   (before commit dbfe217, below)
  XTALK RESULT FAIL fbc_slice func slow setup 36.7 -> -345.0 ps hold 34.2 -> -50.0 ps glitches over 9 over-slice bound misses 0 failures 0
  FLATX RESULT FAIL func slow setup 36.3 -> -191.7 ps hold 30.2 -> -107.6 ps

Each of these first refused its bad input. The top's memory BIST with the
slow corner's routed delays completed in every slice with no fail, but on
runs 35 and 36 3,509 timing checks fired between 548 and 747 ps of simulated
time, 3,499 in ``u_slice6`` and 10 in the through bus's output stage, nearly
all setup checks, under reset and before any test step: the bench's clocks
started at time zero, and the routed delays bring the inputs' start values
to the registers up to a clock's mean arrival later, so the first
``clk_noc`` edges met them settling. With the bench's clocks starting 2 ns
after time zero (commit dbfe217), on run 36's layout::

  mbist_top: no timing check failed
  mbist_slice: no timing check failed
  build/gatesim/mbist_fault/check.log: fails on exactly slice 5
  build/gatesim/mbist_slice_fault/check.log: fails on exactly slice 0
  build/gatesim_slow/scan_fault/check.log: fails on exactly chain 17
  scan_fault: timing checks failed: 848

Release runs 37 and 38, below, follow from this record.

.. image:: fbc_top_die_36.png
   :width: 600
   :alt: run 36's routed die: slices in two rows, the spine, the through bus on M7 and the M9 strap pairs every 12.5 um

Release runs (runs 37 and 38)
-----------------------------

Each release run is a clone of the named commit in the workspace that holds
the lock, with an empty build folder, running ``make -k -j 2 signoff
SIGNOFF_FLAGS=--release`` on eight threads.

Run 37, commit 2db38c8 (run 36's flow, with the record and the gate-level
MBIST bench's clock start). Its DEF files equal run 36's. The slice gave
SIGNOFF PASS; the top failed one check::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  electrical   18 of 19 items passed, 1950 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: vdec_out_wready
  SIGNOFF FAIL fbc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Run 36's top sign-off had left electrical out (``--only``). In the top's
stage DEF files, ``vdec_out_wready`` drives a repair buffer from global
placement on, and the routing stage's setup repair on global routes took
that buffer out, so the port drove ``AND2x4`` ``_065589_`` directly. Of the
3,379 signal ports, it was the only one whose net reached a cell other
than a buffer, a delay cell or an inverter. Every own check passed after
refusing its bad input but the crosstalk check, as on run 36.

Commit 1e20b63 runs ``buffer_ports -inputs`` after the routing stage's
repairs, which puts a buffer at each input that has none and leaves the
others (with ``-outputs`` it buffered all 1,685 outputs a second time, so
outputs are left out). It added two buffers at the top, at
``vdec_out_wready`` and ``scan_in[436]`` (which drove an inverter), and
none in the slice, whose final DEF stays equal to run 36's. The top's route
stage ended with one cut-spacing marker after its first detailed route and
none after its second pass; beside the two buffers, only hold buffers moved
or took new names, and no clock-tree cell moved.

Run 38, commit 1e20b63, is release 1.4's release run (2 h 24 min)::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  electrical   19 of 19 items passed, 1821 s
  PASS  slack        63 of 63 items passed, 1827 s
  slack setup/func/SS 0.033729 ns (at least 0), vdec_in_wstrb[2] to u_through_bus.u_stage_in.g_slot[0].data[2]$_DFF_P_/D
  slack hold/func/FF 0.010966 ns (at least 0), u_through_bus.u_stage_out.read_copy[1]$_DFF_P_/QN to u_through_bus.u_stage_out.read_slot$_DFF_P_/SI
  PASS  power        6 of 6 items passed, 1997 s
          note: each fbc_slice counts with the 27.29 mW of its own run
  PASS  ir           2 of 2 items passed, 4181 s
  ir drop/VDD 1.4883 % (at most 1.6), 10.4 mV at u_slice5 (255.312, 295.298)
  ir drop/VSS 1.5521 % (at most 1.6), 10.9 mV at u_slice1 (255.312, 76.918)
  PASS  routing      6 of 6 items passed, 6200 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=12326 wire_length_um=1.9319e+06 power_mw=257.19 period_ns=1.176 setup_slack_ns=0.033729 hold_slack_ns=0.010966 ...
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares with ``runs/signoff.csv`` from run 36 and passes
within its 2%. The own checks on run 38's layout::

  FOURSTATE PASS: 19 control outputs known from reset release for 600 ns
  FLAT PASS func slow setup 37.5 ps tns 0.0 ps hold 30.3 ps
  FLAT PASS func fast setup 199.5 ps tns 0.0 ps hold 11.4 ps
  FLAT PASS shift slow setup 266.7 ps tns 0.0 ps hold 30.3 ps
  FLAT PASS shift fast setup 485.2 ps tns 0.0 ps hold 11.4 ps
  GRAY PASS func slow 94 buses: 0 at or over the period, 0 over the 600 ps bound
  GRAY PASS func fast 94 buses: 0 at or over the period, 0 over the 600 ps bound
  PASS views: 168 figures, largest difference 4.4 ps (at most 5.0 ps)
  VIEWPINS PASS SS setup: 25 classes, 10792 pins compared, 264 unconstrained, largest optimism 3.9 ps at u_slice5/rd_beat_data[192] (at most 5 ps)
  VIEWPINS PASS SS hold: 25 classes, 10792 pins compared, 264 unconstrained, largest optimism 4.9 ps at u_slice5/hdr_out_valid (at most 5 ps)
  PASS test shares, report in build/test_shares/report.txt
  scan_slice: no timing check failed
  scan_top: no timing check failed
  mbist_slice: no timing check failed
  mbist_top: no timing check failed
  PASS top VSS 1.55% (at most 1.6%)
  PASS both at 1.25x VSS 2.67% (at most 3.0%)
  XTALK RESULT FAIL fbc_top func slow setup 32.4 -> -188.2 ps hold 30.3 -> -42.2 ps glitches over 25 over-slice bound misses 2 failures 0
  FLATX RESULT FAIL func slow setup 37.5 -> -198.4 ps hold 30.3 -> -107.6 ps
  CONTEXT RESULT FAIL u_slice5 mbist slow setup -20.1 quiet, -35.2 switching; hold 8.4 quiet, 4.7 switching (ps)

Each of these first refused its bad input; the crosstalk check then fails
on the layout, as in release 1.3, and the make exits 2 on that error alone.

.. image:: fbc_top_die_38.png
   :width: 600
   :alt: run 38's routed die: slices in two rows, the spine, the through bus on M7 and the M9 strap pairs every 12.5 um

Gray-coded buses
----------------

The worst of each bus, for a slice bus the worst of the eight slices, from
``make gray-skew`` on run 38's layout. Skew is the largest late
arrival less clock latency at the synchronizer less the smallest early one,
so each bit's own late-to-early spread counts in full and the figure is
pessimistic.

.. include:: gray_buses_run38.rst

Not checked or open
-------------------

* The crosstalk check fails as in release 1.3 (listed in the README's
  Status), and the slice's context check under the top's wires passes 2 of
  12 sessions (README, Release 1.4).
* The routing stage's ``buffer_ports -inputs`` mends inputs only: an output
  whose buffer a repair takes out would stay so, and only sign-off's
  electrical check would show it. No output lost its buffer in run 38.
* The bench's twelve runs took 43 s in the top's sign-off of run 36, 48 s
  in run 37's and 47 s in run 38's, where sign-off notes that over 40 s
  slows its gate-level and mutant checks; on a quiet machine they take
  about 33 s.
* The bench's NoC model checks the slot-read spacing at any number of
  outstanding reads, where the interface note promises it only below 192,
  so near-raw frames with 300 ns reads fail it on release 1.3's RTL and
  this one alike; the latency test uses opaque frames.
* The top's IR model draws each slice's whole current at one node at the
  slice's centre, so the top's figure depends on where that node falls
  against the M7 and M9 straps (on the grid alone, 7.5 mV at ``u_slice0``
  against 11.1 mV at ``u_slice1`` in run 35). Halving the M7 strap pitch
  took 0.3 points off the drop there but was not built, since M7 carries
  the through bus over the slices.
* GDS files carry the time they were written, so two builds of one layout
  give equal DEF, netlists, SPEF and views but not equal GDS; a level's
  sign-off counts for the top only on the GDS that it read.
