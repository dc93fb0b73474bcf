Dijon-FBC integration notes
===========================

Dijon-FBC is delivered to the SoC as one hardened block, ``fbc_top``, of
677.97 x 372.6 um in ASAP7, with its eight ``fbc_slice`` partitions inside.
The SoC provides four clocks, four resets, the test controls and the supply
through bumps over the block, and it receives the views listed at the end.
The ports and registers are in the interface note, and the design is in the
specification.

Every figure below names the run that gave it. The signed-off release is
1.4, whose release run is run 38 (README, Release 1.4). Release 1.4 mends
the frame start at ``wb_``, the scanout rate at 9 to 11 blocks a line,
MBIST START with frames in flight and the ready outputs at reset entry,
and rebuilds both levels. Its pins and bumps are release 1.3's, and its
behaviour at the ports (interface note), views, clock insertion delays,
``clk_cfg`` window, flat timing, power and M9 mesh are new; Clocks, Port
timing, Power and Bumps and keep-out give them for run 38's layout, next
to release 1.3's. Run 36 is the same layout but for two input buffers at
the top. Figures in the other sections are release 1.3's (run 27)
or older where they name those runs. Release 1.3 rebuilt
both levels with
timing repair that counts crosstalk (Crosstalk, below); its pins, RTL and
testbench are release 1.2's, and its views, clock insertion delays, the
``clk_cfg`` window and port timing are new (Clocks, Port timing). Run 27 is
release 1.3's layout built from the same flow in a clean checkout, and its
figures are quoted there. Release 1.2 (run 25) kept release 1.1's layout
byte for byte. Release 1.1 (release run: run 23) rebuilt the top's clock pins,
clock trees, scan order and hold repair (runs, Clock trees and hold repair
at the top); its slice, RTL and testbench are release 1.0.1's. Run 22g is
release 1.1's layout, built from the same flow as the release commit, and
its figures are quoted in Clocks and Port timing. The interface changes
since release 1.0.1 are the clock pins' place (Pin map), the clock
insertion delays and the ``clk_cfg`` window (Clocks). Release 1.0.1 is
commit b8c5492 (run 21), which rebuilt release 1.0's layout (runs 18 and 19)
byte for byte. The sections
Through bus, Test and Bumps and keep-out give run 18's figures (the
release 1.0 layout) except where a figure names run 22g or run 23; the
slice's figures there are unchanged. The memories have typical views only,
and the top times its slices through their timing views, so a figure that
passes through either is marked as an estimate.

Pin map
-------

Signal pins sit on the die edge, on the layers below. The counts are from the
abstract of run 18, which holds 3,383 signal pins, one for every port of the
final netlist.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - West
     - M4, M6
     - ``m_axi_`` (706), ``s_axil_`` (112), ``irq``, the four resets,
       ``test_mode``, ``scan_en``, and 222 ``scan_in`` and 222 ``scan_out``
   * - East
     - M4, M6
     - ``wb_`` (260), ``so_`` (260), and 216 ``scan_in`` and 216 ``scan_out``
   * - South
     - M7
     - ``vdec_in_`` (579), spread over the slice columns, and from release
       1.1 the four clocks, in the middle channel beside the through bus's
       handshake: ``clk_cfg`` and ``clk_noc`` 6.48 and 4.32 um west of its
       middle, ``clk_core`` and ``clk_vdec`` 4.32 and 6.48 um east
   * - North
     - M7
     - ``vdec_out_`` (579), spread over the slice columns

The AXI ports face the NoC bridge and the pixel streams face the blender.
The through bus enters from the video decoder on the south edge and leaves
toward the NoC on the north edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate in operation
     - Rate in scan shift
     - Relation
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - master of ``clk_cfg``
   * - ``clk_cfg``
     - 425 MHz (2.352 ns)
     - 100 MHz
     - ``clk_core`` divided by two
   * - ``clk_noc``
     - 1.0 GHz
     - 100 MHz
     - asynchronous
   * - ``clk_vdec``
     - 1.0 GHz
     - 100 MHz
     - asynchronous, through bus only

``clk_cfg`` must come from the SoC's divider on ``clk_core``, with each of
its rising edges on a rising edge of ``clk_core``. The block times the paths
between the two as synchronous. From release 1.1 its constraints give them
a window: ``clk_cfg`` may reach its pin up to 100 ps after ``clk_core`` and
up to 50 ps before it, at every corner, and sign-off and flat timing check
every path between the two clocks against it, both ways (``clk_cfg`` to
``clk_core``, and ``clk_core`` to ``clk_cfg``: the status, event, link and
MBIST DONE and FAIL bits into the register file). The Liberty models cannot
check those paths, because they lie inside the block, so the SoC's clock
tree must keep the two pins within the window. With the pins together,
flat timing of run 38 leaves these windows, which hold the 100 and 50 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_cfg`` late by at most (ps)
     - ``clk_cfg`` early by at most (ps)
     - Release 1.3, late and early (ps)
   * - SS, func and mbist
     - 171.3
     - 245.9
     - 122.7, 201.5
   * - SS, shift
     - 302.8
     - 245.9
     - 324.5, 201.5
   * - FF, every mode
     - 148.9
     - 94.7
     - 145.7, 94.2

In flat timing of run 38, ``clk_cfg``'s mean register arrival lies 4.8 ps
before ``clk_core``'s over all of its registers at SS (494.8 against
499.6 ps) and 25.5 ps before it at FF (290.6 against 316.1 ps). Release
1.3 had ``clk_cfg`` 24.4 ps late at SS and 2.7 ps late at FF (run 27).
The windows above are read with both pins together, so they already take
in these offsets.

Paths between ``clk_core`` and ``clk_noc`` end in synchronizers or on held
words and are bounded to 1.0 ns, and the bits of each Gray-coded count to
600 ps, so that a count's bits reach their synchronizer less than one
source period apart with the clock skew (runs, Release 1.4: frame start,
scanout rate, MBIST and resets at the ports). ``clk_vdec`` reaches the
through bus and its reset synchronizer only.

The SoC's tree must balance each clock pin against the insertion delay that
the Liberty models give as their clock tree paths, so that the SoC's
registers clock together with the block's. Release 1.4 rebuilt both levels
and moved every clock's insertion delay, ``clk_vdec``'s by the least: this
is a change of the interface since release 1.3, and an SoC balanced to it must
be balanced again. The figures are the models' minimum and maximum at the
pin with an ideal input slew (run 38, estimate), with release 1.3's (run
27) beside them.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps), 1.4
     - TT (ps), 1.4
     - FF (ps), 1.4
     - SS (ps), 1.3
     - TT (ps), 1.3
     - FF (ps), 1.3
   * - ``clk_core``
     - 428 to 561
     - 327 to 428
     - 270 to 353
     - 458 to 544
     - 346 to 408
     - 281 to 332
   * - ``clk_cfg``
     - 450 to 540
     - 332 to 380
     - 265 to 296
     - 507 to 534
     - 376 to 397
     - 302 to 321
   * - ``clk_noc``
     - 407 to 488
     - 312 to 372
     - 257 to 312
     - 391 to 449
     - 303 to 344
     - 251 to 289
   * - ``clk_vdec``
     - 253 to 298
     - 198 to 241
     - 168 to 212
     - 261 to 297
     - 203 to 245
     - 168 to 219

Resets
------

Each clock has an active-low reset (``rst_core_n``, ``rst_cfg_n``,
``rst_noc_n``, ``rst_vdec_n``). The SoC may assert a reset at any time. The
block releases it through a two-stage synchronizer of its own clock, and all
logic behind the synchronizers resets synchronously. ``rst_noc_n`` is the
ARESETn of the AXI link, ``rst_cfg_n`` that of the AXI4-Lite link and
``rst_vdec_n`` that of the video decoder's write channel, so the NoC port,
the register master and the decoder's channel must be reset with them.
``rst_cfg_n`` also clears both pending sets with the registers, so software
must write and COMMIT each set again before it enables a frame.

Every reset must be held low for at least 64 ns with all four clocks running.
The longest chain that a reset must outlast is the handshake that brings the
``clk_core`` and ``clk_noc`` halves up together. When ``rst_noc_n`` alone is
asserted, the ``clk_core`` half must see the ``clk_noc`` half's ready flag
fall before the ``clk_noc`` half can come back:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - At operating rates (ns)
     - At 100 MHz (ns)
   * - ``ready_noc`` cleared by the synchronous reset
     - 1 ``clk_noc``
     - 1.0
     - 10
   * - Fall seen through the ``clk_core`` synchronizer, with one edge for
       the phase
     - 3 ``clk_core``
     - 3.5
     - 30
   * - ``core_link_up`` and ``core_up`` fall
     - 1 ``clk_core``
     - 1.2
     - 10
   * - Total
     - 5
     - 5.7
     - 50

The chain for ``rst_core_n`` alone is one edge shorter, because the
``clk_core`` half's flag is its synchronized reset itself. The slices' resets
follow two pipeline stages after ``core_up`` and ``noc_up``, and every
synchronous reset inside the block stays asserted for at least two edges
after the release, so a short pulse still resets each register. The 64 ns
minimum therefore covers the chain more than ten times over at operating
rates, and also at the 100 MHz scan rate. The four-state reset run holds each
reset for 64 ns.

The effect of a reset of one clock alone is given in the interface note. The
block stops its ports cleanly and comes back by itself, and software sees the
aborted frames in STATUS.

Port timing
-----------

The delivered SDC gives the SoC a budget of each period at the block's
ports, counted from the mean clock arrival at the block's registers. An
input may arrive that long after that edge, and an output is required that
long before the next one. The minimum delay on both sides is zero from the
same edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports
     - Input budget (ps)
     - Output budget (ps)
   * - ``clk_core``
     - ``wb_``, ``so_``, scan chains of ``clk_core``
     - 470
     - 470
   * - ``clk_cfg``
     - ``s_axil_``, ``irq``, scan chains of ``clk_cfg``
     - 1,100
     - 1,100
   * - ``clk_noc``
     - ``m_axi_``, scan chains of ``clk_noc``
     - 500
     - 500
   * - ``clk_vdec``
     - ``vdec_in_``, ``vdec_out_``, scan chains of ``clk_vdec``
     - 500
     - 450

The budgets count from the register at the mean clock arrival, and they
belong to all of the block's registers, the slices' included. The top's
repair and sign-off see only the top's own registers, because the slices
are timing views there; flat timing sees the slices' registers too. Release
1.1 balances the slices' clock pins so that the two means meet at SS. In
flat timing of run 38 the top's mean less that of all registers is -1.3
ps (``clk_core``) and +0.5 ps (``clk_noc``) at SS, and -1.8 and -0.1 ps at
FF (run 27: +7.7, +10.0, +1.0 and +3.8 ps); ``clk_cfg`` and ``clk_vdec``
clock no slice. The top's own reference
register also shares the top's tree with the port registers, so the top
alone credits that common path, where flat timing's reference, a slice's
register, shares none. The flow therefore repairs the ports against the
harder of the two references (``constraints/fbc_top.flow.sdc``), and the
delivered SDC keeps the budgets of the table. Flat timing of run 38 meets
them in every mode at SS and FF: worst setup slack +37.5 ps at SS and
+199.5 ps at FF in the func and mbist modes, +266.7 and +485.2 ps in the
shift mode; worst hold slack +30.3 ps at SS and +11.4 ps at FF. Release
1.3's flat timing gave +6.9 ps of setup at SS and +9.2 ps of hold at FF
(run 27).

In the Liberty models the same budgets appear relative to the clock at the
pin, and the insertion delay moves them. At SS, for example, ``m_axi_awready``
has a setup figure of -101.5 ps and a hold figure of 292.8 ps (the larger of
rise and fall), and ``m_axi_awvalid`` leaves 596.2 to 629.2 ps after the
``clk_noc`` edge at the pin, at the smallest slew and load of the tables
(run 38, estimate; release 1.3: -73.5, 313.8 and 628.0 ps). An SoC
whose tree is balanced against the models' clock tree paths, as above, can
time its ports against these figures directly.

The models' checks already hold the block's 5% OCV, and their delay arcs do
not, so the SoC's timer must derate the delay arcs as it derates its own
cells. The models are compared with flat timing of the top with its eight
slices (``make view-timing``) on 28 ports of all the interfaces, against a
limit of 5 ps. In run 38 all 168 figures (the setup and hold figures of the
inputs and the clock-to-output times of the outputs, at SS, TT and FF) agree
within 4.4 ps, the largest on ``m_axi_awready``'s hold at SS (run 27:
within 1.1 ps; run 22g: within 1.2 ps). In
release 1.0.1 the model was 5.2 ps optimistic there, on a path through a
full adder's output-to-output arc (``FAx1``, ``CON`` to ``SN``), which the
model writer leaves out. From release 1.1 the top uses no full adder, so no
path of the top passes such an arc, and that pin needs no figure of its own.
The slices' views come from the same writer; flat timing, which passes in
every mode, times the paths that they may leave out.

Through bus
-----------

The through bus carries the video decoder's 512-bit write channel from
``vdec_in_`` to ``vdec_out_`` on ``clk_vdec``. Each of its two stages is a
port buffer of two entries with a registered ready, so that the port's valid
and ready move only the buffer's pointers and flags. A beat accepted at
``vdec_in_`` leaves at ``vdec_out_`` two ``clk_vdec`` cycles later when
``vdec_out_wready`` is high, as it did before the port buffers, later when it
is low, and is never lost or repeated. The AXI AW, W and AR channels,
``wb_`` and ``so_`` have port buffers too (specification, Port buffers).
Only the AW, W and AR buffers add latency, so every AW, W and AR request
leaves one ``clk_noc`` cycle later than in the frozen RTL of run 13.

``vdec_in_wready`` and ``vdec_out_wvalid`` come straight from registers, and
``vdec_in_wvalid`` and ``vdec_out_wready`` reach only the buffers' pointers
and flags. The figures at the ports, relative to ``clk_vdec`` at the pin, are
from the models of run 18 (estimate). In flat timing of run 18 the through
bus meets setup at SS by 1.2 ps, which is the block's worst setup slack at
SS. The path runs from ``vdec_in_wdata[266]`` into the input stage's buffer
(``u_through_bus.u_stage_in.g_slot[1].data[330]``).

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``vdec_in_wvalid``
     - setup, hold
     - -195.2, 427.4
     - -163.9, 327.8
     - -138.1, 266.1
   * - ``vdec_in_wdata[0]``
     - setup, hold
     - -211.0, 362.4
     - -190.9, 298.5
     - -171.1, 257.3
   * - ``vdec_out_wready``
     - setup, hold
     - -174.8, 437.9
     - -125.5, 329.9
     - -88.4, 262.6
   * - ``vdec_in_wready``
     - clock to output, max and min
     - 831.5, 721.2
     - 612.9, 531.3
     - 484.7, 419.3
   * - ``vdec_out_wvalid``
     - clock to output, max and min
     - 832.2, 714.9
     - 613.9, 530.4
     - 485.9, 421.1
   * - ``vdec_out_wdata[511]``
     - clock to output, max and min
     - 968.3, 710.7
     - 710.8, 533.4
     - 563.1, 426.4

Test
----

``test_mode`` must be 0 in operation. At 1 it bypasses the reset
synchronizers and opens every clock gate, for scan shift and capture.
``scan_en`` at 1 shifts. Both are static during capture and are bounded to
1 ns from their pins.

There are 438 chains of at most 400 flops, each on one clock, so no lockup
latch is needed between chains. Chains 48s to 48s+47 belong to slice s, and
384 to 437 to the top.

.. list-table::
   :header-rows: 1

   * - Clock
     - Chains
     - Longest in run 18 (flops)
   * - ``clk_core``
     - 34 a slice (48s to 48s+33) and 384 to 400, 289 in all
     - 354 in a slice, 367 in the top
   * - ``clk_noc``
     - 14 a slice (48s+34 to 48s+47) and 401 to 428, 140 in all
     - 270 in a slice, 377 in the top
   * - ``clk_cfg``
     - 429 and 430
     - 226
   * - ``clk_vdec``
     - 431 to 437
     - 343

A load of the longest chain takes 377 cycles, 3.77 us at 100 MHz (run 18).
All 438 chains shift with their expected lengths on the final netlists of
run 18 without delays (``make scan-shift-top``). Every flop is a scan flop
but the eight reset synchronizer stages of the top, which must clear
asynchronously and which ``test_mode`` bypasses. The final netlists of run 18
hold 145,949 flops, 145,941 of them scan flops. A clock gate drives 91.3% of
a slice's flops and 80.5% of the top's (``make test-shares``, run 18).

Memory BIST runs March C- over the four memories of each slice, through the
registers:

1. Clear CTRL.ENC_EN and CTRL.DEC_EN.
2. Wait until STATUS.ENC_BUSY and STATUS.DEC_BUSY are 0.
3. Write 1 to MBIST_CTRL.START.
4. Poll MBIST_STATUS until all eight DONE bits are set, and read the eight
   FAIL bits.

All eight slices finish with no fail in 8,032 core cycles, 9.4 us at
850 MHz, on the final netlists of run 18 without delays (``make mbist-top``).
The staging memory is written on ``clk_noc`` during the test, so ``clk_noc``
must run.

Scan shift and memory BIST also pass on the final netlists of run 18 with
the slow corner's late routed delays (``make gatesim-sdf``). All 438 chains
shift, all eight slices finish BIST with no fail in 8,168 core cycles, and no
timing check fails. Run 18 was not simulated with the fast corner's early
delays, and those last passed on run 17. In these runs the functional inputs
of the top arrive later than the clock edge at the pin by the mean clock
arrival at the block's registers (623 ps for ``clk_core`` and 708 ps for
``clk_cfg`` at SS in run 18), as from an SoC balanced as above. When they
were driven at the pin's edge instead (run 13), the register port missed its
first read, because its inputs then changed before the block's registers
sampled them. The first stages of the synchronizers and the staging memory's
write port carry no timing checks in these runs, as the constraints leave
them untimed.

Power
-----

The peak workload is both directions at eight pixels a cycle on content that
codes just under raw size, with the through bus toggling every cycle. The
power below is from sign-off at TT on that workload: run 38 for release 1.4,
run 27 for release 1.3, run 23 for release 1.1 (and 1.2), split by
``flow/power_split.py``. The figures rest on the memories' typical views, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 38, power at peak (mW)
     - Run 27 (mW)
     - Run 23 (mW)
   * - One slice, with its four memories at their Liberty figures
     - 27.3
     - 25.7
     - 25.7
   * - The top without its slices
     - 38.9
     - 34.7
     - 35.0
   * - of it, the clock network; the hold buffers
     - 6.17; 2.07
     - 5.82; 0.98
     - 6.65; 0.68
   * - Whole block (eight slices and the top)
     - 257.2
     - 240.3
     - 240.7

Static IR drop must stay within 3% of the supply on each rail at 1.25 times
peak power. The drops of the two levels add, so each level has its own part
of the budget. The top's figures take in the eight slices' power, fed
through the top's grid:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - Run 38, VDD
     - Run 38, VSS
     - Run 27, VDD
     - Run 27, VSS
   * - Slice
     - 0.8%
     - 0.61%
     - 0.58%
     - 0.53%
     - 0.54%
   * - Top
     - 1.6%
     - 1.49%
     - 1.55%
     - 1.49%
     - 1.54%
   * - Both at 1.25 times peak
     - 3.0%
     - 2.62%
     - 2.67%
     - 2.52%
     - 2.60%

Sign-off draws each slice's whole current at one node at the slice's
centre, so the top's figure is that node's drop through the top's M7, M8
and M9 straps; the worst lies at ``u_slice1`` (VSS) and ``u_slice5``
(VDD) in run 38.

The drop assumes ideal supplies at the bump pads, so the SoC's package and
bump resistance come on top of it.

Bumps and keep-out
------------------

The block's only supply connections are 91 bump pads on M9: 46 VDD and 45
VSS, each 4 x 16 um. They form a checkerboard of 13 x 7 bumps on a 50 um
pitch, centred on the outline, so the outer bump centres lie 38.985 um from
the west and east edges and 36.3 um from the south and north edges. Each pad
sits on an M9 strap of its own net, 3 um to one side of its bump centre. In
run 18 the pad middles lie at x = 35.985 + 50 i um for VDD and
x = 41.985 + 50 i um for VSS, and at y = 36.3 + 50 j um, with VDD where
i + j is even. The bump file of the hand-off lists every pad with its net,
layer, box and middle, and the SoC's bumps must land on these pads.

The abstract blocks M1 to M9 over the whole outline. The SoC must route no
signal and place no supply over the block on any of these layers, and it
must not cut the block's M8 and M9 mesh. The grid of run 38, as the
flow's grid stages draw it:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
   * - Slice
     - M1
     - horizontal
     - 0.018
     - 0.54 (rails)
   * - Slice
     - M5
     - vertical
     - 0.120
     - 5.4
   * - Slice
     - M6
     - horizontal
     - 0.288
     - 5.4
   * - Top
     - M5
     - vertical
     - 0.120
     - 5.4, and 2.7 in the edge rows
   * - Top
     - M6
     - horizontal
     - 0.288
     - 5.4
   * - Top
     - M7
     - vertical
     - 0.544
     - 10.8
   * - Top
     - M8
     - horizontal
     - 1.600
     - 5.2
   * - Top
     - M9
     - vertical
     - 4.000
     - 12.5

The edge rows are the top's rows within about 2 um of the south and north
edges. The strap files also list short M3 pieces of 0.034 um on the rail
pitch, each 0.09 um long in the final databases of run 18. The top's M1, M5
and M6 serve its own rows.

Hand-off views
--------------

``make handoff`` builds both levels and collects the views in
``build/handoff``. It also writes the strap files and checks the abstract.
The check wants each signal pin on one edge and on that edge's layers, a pin
for each netlist port, the supplies on M9 pads only, and M1 to M9 blocked
over the outline.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fbc_top.gds``
     - the top with the eight slices' layouts merged, and the memories as
       empty cells, since the kit has no layout for them
   * - ``fbc_top.lef``
     - abstract with the signal pins, the VDD and VSS pads on M9, and
       obstructions over the outline on M1 to M9 and the implant layers
   * - ``fbc_top.SS.lib``, ``fbc_top.TT.lib``, ``fbc_top.FF.lib``
     - timing models, each written in a session of its own from constraints
       without driving cells
   * - ``fbc_top.v``, ``fbc_slice.v``
     - final netlists without fill and taps, with eight instances of
       ``fbc_slice`` in the top
   * - ``fbc_top.spef``, ``fbc_slice.spef``
     - extracted wires, the slice's for each ``u_sliceN``
   * - ``fbc_top.*.sdc``, ``fbc_slice.*.sdc``, ``ocv.sdc``, ``test_controls.sdc``
     - constraints by mode (func, mbist, shift) and level
   * - ``fbc_top.bumps``
     - every bump pad with its net, layer, box and middle in um
   * - ``fbc_top.grid``
     - the top's supply wires by net, layer and direction, with their
       widths and segment counts
   * - ``fbc_slice.straps``, ``fbc_top.straps``
     - the supply straps of each level by net, layer and direction, with
       width, pitch, count and span

The constraints source each other from ``constraints/`` and the port
budgets use sign-off's procedure for the mean clock arrival (``sdc.tcl``),
which must be on the SoC's path too.

Crosstalk
---------

Sign-off times each extracted coupling as capacitance to ground, and the
specification sets no crosstalk limit. We measure crosstalk on the delivered
layout with the layout tool's coupling model, every mode at SS and FF, and
release 1.3's layout is repaired with that model for setup (runs,
Crosstalk: both levels rebuilt at the causes; run 27). With coupling, the
slice meets setup and the block as a whole does not meet its timing:

* Setup at SS with coupling: slice +29.8 ps, top -270.3 ps (func and
  mbist); hold at FF: slice -2.1 ps, top -85.1 ps (func), -107.5 ps
  (shift). Without coupling the same sessions give the sign-off figures'
  margins (slice +62.1 ps, top +22.7 ps at SS). Flat, the top with its
  slices reads -267.1 ps (setup at SS) and -128.7 ps (hold at SS) with
  coupling, against flat timing's +6.9 and +26.5 ps. Release 1.2 read
  -554.4 ps at the top and -624.5 ps flat (runs 25 and 26).
* The model charges each clock path's coupling at the registers' data
  pins, 96 to 134 ps at most by clock at the top's registers; the clock
  insertion delays that the SoC balances against are not moved by it.
* The through bus runs on M7 over each slice and couples to the slice's
  wires below it: at most 0.0717 fF a micron. With that coupling the
  through bus reads -36.9 ps (in) and -92.2 ps (out) at SS, and a slice
  under it meets setup with the bus switching and misses hold at FF by up
  to 7.6 ps. The SoC's own wires beside the block's pins are not modelled.
* A glitch estimate puts 20 to 31 of the top's reset, test-control and
  clock nets over a quarter of the supply, and 6 to 7 of each slice's.

The SoC team should read the block's timing with crosstalk as not signed
off: the margins quoted in Port timing are without it.

Assumptions to confirm
----------------------

The SoC team must confirm these, or tell us what to change:

* ``clk_vdec`` runs at 1.0 GHz. The requirements give no rate, and we took
  the NoC's.
* ``clk_cfg`` is ``clk_core`` divided by two, rising with it and balanced
  against it at the pins.
* The SoC's tree is balanced against the block's insertion delay, and its
  logic keeps to the port budgets above.
* Resets are held for 64 ns with all clocks running, and the NoC, the
  register master and the video decoder's channel reset with ``rst_noc_n``,
  ``rst_cfg_n`` and ``rst_vdec_n``.
* The SoC's bumps land on the 91 pads, and nothing is routed over the block.
* ``clk_noc`` runs during memory BIST.

Open
----

* ``clk_cfg``'s registers come 24.4 ps after ``clk_core``'s mean at SS
  (Clocks, run 27); the window holds it.
* Timing with crosstalk is not met at the top, in flat timing, or for hold
  in the slice (Crosstalk, run 27); three rebuilds of both levels (runs 27a
  to 27c) left the top at -270.3 ps at best.
* The gate-level runs with delays take the top's inputs as balanced. A run
  with the SoC's own clock tree and drivers has not been made.
