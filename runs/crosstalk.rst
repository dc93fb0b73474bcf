Crosstalk at both levels (release 1.2)
======================================

Release 1.1 (run 23) is signed off, and sign-off's timing counts each
extracted coupling as capacitance to ground. This record measures crosstalk
on that layout with the layout tool's coupling model, reads the causes, and
gives the attempts to cure them. Run 24 is the crosstalk check on run 23's
final databases; runs 24a to 24d are the attempts; run 24v rebuilt
release 1.1's layout from the flow with the new settings off; run 25 is
release 1.2's release run (Release sign-off, Run 25), whose check gives
the figures of the tables below (run 24 gave the same on the same layout).
Run 26 ran two parts of the check that came after the release commit on
run 25's databases: flat timing with coupling, and the top's register
class without the slices' pins.

The check
---------

Release 1.3 extends the check (runs, Crosstalk: both levels rebuilt at the
causes): each class's coupled budget and the register term at every data
input by clock, the isolation bounded off the worst paths, and the slice's
context timed in every mode at SS and FF with hold. The figures below are
release 1.2's.

``make crosstalk`` (in ``make signoff``) runs ``tools/crosstalk.tcl`` on
each level's final database in each mode (func, mbist, shift) at SS and
at FF, one session each. In one session it extracts the layout with the
kit's rules, couplings listed by pairs of nets, and times it twice under
the layout tool's sign-off aim with every other factor neutral (late and
early data at 1, no stacking term, port delays fixed, no fitted terms):
plain, and with the crosstalk terms on at the tool's coupling factor for
sign-off (2). Only the crosstalk terms differ between the two. A late edge
is then slowed by the switching neighbours whose timing windows meet it,
and an early one is hastened by its share of coupled wire. The verdict
needs setup and hold met with coupling, the glitch estimate under its
limit, and at the top the bound over the slices; it fails on any result
that can't stand (a missing figure, a net not found). The check first
runs on the slice at SS with the coupling factor at 4 and must fail there
on setup with coupling.

What the isolation shows (run 25):

* The plain figures under the aim equal the timer's without it, in every
  session (slice func at SS: setup +44.2 and hold +11.8 ps both ways; top
  +24.6 and +31.6 ps).
* No routed net at either level is free of couplings; 3 of the slice's
  51,035 driven nets and 1,160 of the top's 73,306 couple under 5% of
  their capacitance. At the slice, their wires into gates change by
  0.00 ps. At the top, 1,538 of the 3,420 delays of such wires change by
  over 0.5 ps, by up to 14.7 ps at SS and 17.8 ps at FF; the largest feed
  the output ports' buffers and the repeaters of long port paths. The
  model there counts more than these nets' own neighbours, so the top's
  coupled figures hold more than crosstalk between nets, on the safe side.
* The fitted terms are left out on both sides: with them on, switching the
  crosstalk terms also switches the fitted terms that go with them, and the
  slice's worst coupled figures at SS fall by a further 9.1 ps (setup,
  -108.9 against -99.8 ps) and 25.3 ps (hold, -62.9 against -37.6 ps) (run
  24, one session with both settings).
* The model leaves the clock network's delays as they are: the insertion
  at every register is the same in both models (slice clk_core 299.3 ps
  mean at SS, top clk_core 499.9 ps). It charges the clock path's coupling
  at the registers' data pins instead, as a late term. On the register that
  ends the worst coupled setup path into a register (run 26, func at SS),
  the term is +94.1 ps at the top (``u_through_bus.u_stage_out.g_slot[1].data[244]``,
  eight clock nets) and +27.5 ps in the slice; with those clock nets' wires
  set aside for 0.5 fF each it is +2.3 and +0.0 ps. (Run 25's order of the
  check gave +61.9 ps at the top, its clock trunk over a slice already
  lumped by the bound below; run 26 takes the term first.) On the wires
  of uncoupled nets into registers the term is 116.7 to 133.3 ps at the
  top at SS
  (81 wires) and 14.8 to 25.4 ps in the slice.

Release 1.1's layout
--------------------

.. image:: fbc_top_die_22g.png
   :width: 600
   :alt: the routed die of releases 1.1 and 1.2, the through bus on M7 in orange over the slices

The die of run 22g (releases 1.1 and 1.2), from its GDS: the through bus
runs on M7, in orange, over the slices of both rows.

An excerpt of run 25's log of the top in func at SS (lines shortened)::

  XTALK MODEL fbc_top func slow plain under the aim setup 24.6 hold 31.6 ps, without the aim 24.6 and 31.6 ps
  XTALK ISOLATION fbc_top func slow 1160 of 73306 driven nets couple under 5% of their capacitance; ... 1538 change by over 0.5 ps ...
  XTALK REGISTER TERM fbc_top func slow late wires of uncoupled nets into register, memory and slice inputs, 81: change 116.7 to 133.3 ps, median 122.0 ps
  XTALK CLOCK RULES fbc_top func slow CTS_NDR_0 483, none 1129, CTS_NDR_1 19
  XTALK CLOCK fbc_top func slow clk_core 6260 pins: mean 499.9 -> 499.9 ps, earliest 198.5 -> 198.5, latest 506.4 -> 506.4, ...
  XTALK VICTIM fbc_top func slow net34723 +195.5 ps, 22.19 fF, 65% coupled, neighbours net17542 2.3245 net25158 1.2443 net23500 0.8403
  XTALK GLITCH fbc_top func slow quiet nets 868 judged (0 with no switching neighbour), worst net26327 at 39% of the supply (limit 25%): ...
  XTALK OVER SLICE BOUND fbc_top func slow 'through bus in' setup -184.8 -> -238.1 ps hold -72.2 -> -114.2 ps
  XTALK RESULT FAIL fbc_top func slow setup 24.6 -> -554.4 ps hold 31.6 -> -106.8 ps glitches over 29 over-slice bound misses 2 failures 0

Verdicts, every mode and corner (generated by ``flow/crosstalk_table.py``
from run 25's ``build/crosstalk``):

.. include:: crosstalk_run25_verdicts.rst

The classes of path in func mode: setup at SS and hold at FF, plain and
coupled. A slice's port classes are timed against its port budgets; the
top's slice-pin classes against the slices' views.

.. include:: crosstalk_run25_classes.rst

The worst victims on the ten worst coupled setup paths (func, SS): at the
top, nets of 14.6 to 29.2 fF, 64 to 70% coupled, each +157 to +196 ps
(``net34723``: +195.5 ps, 22.19 fF, 65% coupled); in the slice, nets of
6.1 to 13.5 fF, 62 to 90% coupled, +43 to +69 ps. They are repeaters and
gates of x1 and x2 strength driving long wires among others of the same
bus; the slice-interface buses, the port paths and the through bus carry
the top's.

Glitches
~~~~~~~~

The timing model has no glitches, so the check estimates them on the
nets where a glitch does harm: the resets, ``test_mode`` and ``scan_en``
with the buffer trees behind the ports and the slices' pins, and every
clock net. A net's peak is VDD times Cc/C (tau/t)(1 - exp(-t/tau)), summed
over its signal neighbours, with C its wire and pin capacitance, Cc each
neighbour's coupling, tau its own slew over 2.2 and t that neighbour's
fastest edge; all neighbours switch at once, in one direction. The limit is
a quarter of the supply, well under the switching point of the cells that
these nets drive (about half the supply), since the estimate leaves out
the receivers' own filtering.

* Slice (func): 1,153 quiet nets and 1,220 clock nets judged; 5 quiet nets
  over the limit at SS (worst ``net3803``, 29%), and 4 quiet nets and
  ``clk_noc`` (27%) at FF.
* Top (func): 868 quiet nets and 1,631 clock nets judged; 29 over at SS
  (worst quiet ``net26327``, 39%; clock ``clknet_leaf_5_clk_vdec``, 31%) and
  33 at FF (21 quiet, 12 clock; worst ``net14671``, 45%).

Clock nets' rules
~~~~~~~~~~~~~~~~~

Read from the final databases by the check: the slice's clock nets carry
the tree builder's rule of double spacing on 29 of 1,220 nets (its upper
levels) and none on 1,191; the top's on 502 of 1,631 (483 and 19 under its
two rules, both double spacing) and none on 1,129 (the leaves).

Over the slices
~~~~~~~~~~~~~~~

``flow/over_slice.py`` reads the top's final DEF. Over each slice the top
runs 137 to 144 nets on M7 for the slice's whole height, 20,160 to
21,190 um of wire a slice; 1,134 nets in all (1,129 signal nets, nearly all
the through bus, and 5 clock nets of the top's trunks). Only 197 pairs of
these wires run within the rules' M7 reach of 0.288 um of each other (16 to
35 a slice, 2,354 to 5,150 um side by side), so the bus hardly couples to
itself. It couples to the slice's wires below it, which neither level's
extraction sees.

``tools/slice_context.tcl`` extracts a slice of each row (``u_slice1``,
south, and ``u_slice5``, north, mirrored) with the top's M7 wires over it
as nets of its own:

* ``u_slice1`` (run 25): the top's 144 nets have 2,168.6 fF, 840.8 fF of
  it coupled to the slice's nets; at most 0.0707 fF a micron; 7,506 of the
  slice's nets couple to them, among them ``net5298`` (3.41 of 19.74 fF)
  and the slice's clock net ``clknet_leaf_64_clk_noc`` (3.00 of 11.77 fF).
  Quiet, they put a load pin of the slice's up to 8.85 ps later; switching
  against it, at most 17.7 ps. Run 26 read the same DEF as 2,174.0 fF,
  824.4 fF, 0.0657 fF a micron and 7,216 nets: that extraction's list of
  couplings does not repeat exactly.
* ``u_slice5``: 2,160.2 fF, 824.1 fF coupled to the slice; at most
  0.0717 fF a micron; 7,400 slice nets; up to 12.32 ps later quiet, at
  most 24.6 ps switching.

The top's bound takes the larger of the two, 0.0717 fF a micron (the same
in runs 24 to 26), over each net's whole length over
the slices as switching against it: late edges up to 53.3 ps later at SS
(``net25754``, 147 um over a slice, 19.1 fF routed, 10.6 fF added) and
early edges up to 42.0 ps sooner; the top's clock trunks over the slices
14.7 and 15.8 ps. With it, the through bus in func at SS reads setup
-238.1 ps in and -269.4 ps out, hold -114.2 and +36.6 ps. The slice, which
the model times with the added wires quiet, reads setup -107.8 ps with
coupling from its DEF and -125.5 and -132.5 ps with the bound (its
session from the DEF reads 8 ps worse than the check's from the database).

Flat timing with coupling
~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/flat_crosstalk.tcl`` (``make crosstalk-flat``, run 26) extracts
each level with its couplings listed by pairs and times the top with its
eight slices' netlists and those files, plainly and with the model, one
mode and corner a session. Its plain figures are flat timing's own (func:
setup +18.9 ps at SS, hold +7.7 ps at FF). With coupling, func: setup
-624.5 ps at SS and -49.6 ps at FF, hold -155.5 ps at SS and -123.0 ps at
FF. Across the slices' pins at SS, setup with coupling runs from -74.2 ps
(``wr_beat``) to -624.5 ps (``hdr_in``); hold at FF from +27.2 ps (``cfg``)
to -123.0 ps (``wr_beat``). The files hold each level's own couplings; the
top's wires over a slice and the slice's wires under them couple in
neither, and the context extractions above bound that.

The class of the top's registers in the tables counts every path launched
at them, into the slices' pins as well, because the timer lists the slices
among the registers; between the top's own registers alone (run 26), setup
with coupling is -542.1 ps at SS and hold -74.0 ps at FF (func).

Causes
------

* The coupled share of the nets' capacitance is 62 to 90% on the
  worst victims at both levels, at the kit's minimum spacing. The model's
  late push goes by that share and by the neighbours' windows, which at
  these periods meet on almost every net.
* The model charges each clock path's coupling at the data pins, 15 to
  30 ps in the slice and about 95 to 130 ps at the top, whose trees run
  450 to 550 ps from the pins across the die; the leaves carry no rule.
* The top's long paths are chains of x1 to x4 repeaters on 15 to 30 fF
  nets, which the model slows by 100 to 200 ps each.
* Hold: the model hastens every early edge by its coupled share, so the
  short paths (scan links, ports' minimum paths) lose 20 to 120 ps.

Attempts
--------

Each attempt rebuilt both levels from the RTL on seven threads, with the
settings given on make's command line; figures are the check's in func
mode, setup at SS and hold at FF, plain / coupled. Cells are the final
netlists' instances, fill and taps aside; hold buffers are those that the
repair named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (its report)
     - Slice: setup, hold (ps)
     - Top: setup, hold (ps)
     - Cells slice / top (hold buffers)
   * - 23 (release 1.1, checked in run 25)
     - none
     - +44.2 / -99.8, +7.7 / -20.8
     - +24.6 / -554.4, +13.2 / -93.1
     - 50,131 / 67,610 (6,927 / 4,251)
   * - 24a
     - Every step times with the crosstalk model, and setup repair may
       spend 20% of area for 1% of the period (the victims and the
       register term above): ``TIMING_MODEL=coupled AREA_PER_PERIOD=20``
     - +51.6 / +10.7, +10.7 / +2.7
     - -73.3 / -224.4, +12.7 / -37.5
     - 60,250 / 97,997 (15,639 / 37,045)
   * - 24b
     - 24a with the wide rule for long late nets (``WIDE_LATE_NETS=1``):
       the victims' spacing
     - as 24a
     - as 24a
     - as 24a: the repair gave no net the rule, and the layouts are 24a's
   * - 24c
     - 24a, and the top's nets that span 20 um or more at twice the spacing
       (``SPACED_NET_LENGTH=20`` on the top only): the victims' coupled share
     - as 24a
     - stopped: 27,278 nets took the rule, and global routing left an
       overflow of 4,112 tracks after 25 minutes
     - not routed
   * - 24d
     - 24a, and every clock net without a rule at twice the spacing
       (``SPACED_CLOCK_NETS=1``): the register term
     - +57.5 / +6.2, +11.7 / +7.9
     - -53.4 / -191.8, -34.6 / -83.9
     - 60,265 / 89,148 (15,773 / 28,459)

Commands: 24a ``make THREADS=7 TIMING_MODEL=coupled AREA_PER_PERIOD=20
top``; 24b and 24d add their setting; 24c built the slice as 24a and the top
with ``make THREADS=7 TIMING_MODEL=coupled AREA_PER_PERIOD=20
SPACED_NET_LENGTH=20 LEVEL=fbc_top -o lower-level reports picture backend``.

What they show:

* In func mode the slice meets setup and hold with coupling when every
  step times with the model (24a, 24d), for 10,100 more cells, 8,700 to
  8,850 of them hold buffers; its glitch estimate stays over the limit on
  5 to 10 nets. The layout tool's power report of 24d's slice (vectorless,
  0.1 input activity) reads 50.8 mW against 47.4 mW for release 1.1's: 7%
  more, which on the eight slices' 205.6 mW of sign-off power is about
  14 mW, three times the 2% (4.8 mW) that release 1.2 may add.
* The top does not meet with coupling in any attempt: the register term
  stays at 65 to 96 ps with every clock leaf at twice the spacing (24d),
  so most of it comes from the trees' upper levels, which carry the tree
  builder's rule already. Its repairs add 24,000 to 33,000 hold
  buffers (89,148 and 97,997 cells against release 1.1's 67,610), far
  past the quarter of its placed cells that release 1.1 keeps; and its
  plain setup falls to -53.4 and -73.3 ps, which sign-off would refuse.
* Spacing every long net of the top does not route in the top's channels
  and spine (24c).

So release 1.2 keeps release 1.1's layout: no attempt meets the aim at the
top, and each breaks the cell budget there, the power budget at the slice
and, at the top, sign-off's plain setup. Run 24v rebuilt release 1.1's
layout from the committed flow with all settings off, both levels' final
DEF, database and extracted wires byte for byte equal to run 23's.

What is counted and what is not
-------------------------------

Counted: every path of both levels in every mode at SS and FF, with the
layout tool's crosstalk terms on the extracted couplings, each level alone
and the top flat with its slices; the register term; the top's M7 wires
over the slices as a bound from the slices' context extraction; a glitch
estimate for resets, test controls and clock nets.

Not counted:

* the model's effect on clock arrivals (it charges them at the data pins)
  and on slews, which it keeps;
* the SoC's wires beside the block's pins, which no file here describes;
* the couplings between the levels in flat timing (the top's wires over
  a slice and the slice's wires under them), which the context extractions
  bound instead;
* glitches by the receivers' own response, noise propagation through
  gates, and timing windows in the glitch estimate (every neighbour
  switches at once);
* crosstalk at TT, which sign-off times but this check does not.

Open
----

* The aim, setup and hold met with coupling at both levels, is missed at
  release 1.1's layout by -99.8 and -554.4 ps (setup at SS) and -20.8 and
  -110.2 ps (hold at FF), and by every attempt at the top. A cure needs the
  top's clock trees short and spaced from their upper levels down (the
  register term), stronger and spaced drivers on the slice-interface and
  port buses, and hold repair that the cell budget can carry; none of
  these was tried in full.
* The glitch estimate is over its limit on 4 to 5 of the slice's nets and
  29 to 33 of the top's, resets and test-control trees and clock leaves
  among them; spacing those nets alone was not tried.
* The context extraction of ``u_slice1`` does not repeat exactly from the
  same DEF (840.8 and 824.4 fF coupled in runs 25 and 26); the bound's
  figure, the largest over both slices, did not move.
