Release sign-off
================

Release 1.3 is commit b5bcbb6, and run 28 is its release run; run 27 is
the same settings' sign-off with ``--record``, which wrote the figures of
``runs/signoff.csv``. Release 1.2 is commit dd8fec4, and run 25 is its
release run. Release 1.1
is commit 6ebfa13, and run 23 is its release run. Release 1.0.1
is commit b8c5492, and run 21 is its release run. Release 1.0
is commit 40db91f. Run 19 is its release run, and run 18 the candidate's run
before it. Run 20 repeated run 19 on a slower host.

Run 28, release 1.3
-------------------

A clean clone of the release commit b5bcbb6 alone, with an empty build
folder, on eight threads, with one make: ``make -k -j 2 signoff
SIGNOFF_FLAGS=--release`` (started 16:20). ``make layouts`` rebuilt run 27's
layout byte for byte (both levels' final DEF, database and extracted
wires, and the timing views and abstracts; the GDS files differ only in
their time stamps), so the figures recorded from run 27 in
``runs/signoff.csv``, committed before the run, stand.

The make ran 2 h 0 min (7,203 s) and exited 2, on one error: the crosstalk check,
which fails on this layout after refusing its bad inputs (the slice with
the coupling factor at 4, and a slice without the top's wires over it as
its context). That miss is listed as open (runs, Crosstalk: both levels
rebuilt at the causes). Both sign-offs pass, and every other own check
passes after refusing its bad input. ``make handoff`` ran from the same
checkout afterwards.

Both levels SIGNOFF PASS with ``--release``::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        63 of 63 items passed, 1611 s
  PASS  ir           2 of 2 items passed, 3488 s
  PASS  clocks       42 of 42 items passed, 4989 s
  PASS  routing      6 of 6 items passed, 5271 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines after the first are the top's; the slice's record item also
passed (19 of 19).

Sign-off's figures: top setup +27.5 ps, hold +13.0 ps, power 240.3 mW
with the slices, IR 1.49% (VDD) and 1.54% (VSS), 65,851 cells; slice setup
+59.7 ps, hold +8.0 ps, power 25.7 mW.

Own checks: flat timing in every mode at SS and FF (setup +6.9 ps at SS in
func and mbist, +223.1 ps in shift; hold +26.5 ps at SS, +9.2 ps at FF), the
targets at both levels, scan shift (438 of 438 chains) and memory BIST with
and without routed delays, the four-state reset, the decode-latency limit,
the test shares, the slice's views against flat timing (largest optimism
1.9 ps for setup and 2.5 ps for hold at SS), the top's models against flat
timing (168 figures within 1.1 ps), the IR budget over both levels (VDD
2.52%, VSS 2.60% at 1.25 times peak), and crosstalk, which fails:

.. list-table::
   :header-rows: 1

   * - Crosstalk, func
     - Setup at SS, plain / coupled
     - Hold at FF, plain / coupled
   * - fbc_slice
     - +62.1 / +29.8 ps
     - +9.2 / -2.1 ps
   * - fbc_top
     - +22.7 / -270.3 ps
     - +9.6 / -85.1 ps
   * - flat, the top with its slices
     - +6.9 / -267.1 ps
     - +9.2 / -110.4 ps
   * - context, ``u_slice1`` and ``u_slice5`` (12 sessions, 3 pass)
     - +2.4 and +7.9 ps with the top's wires switching
     - -5.5 and -7.6 ps with the top's wires switching

Run 25, release 1.2
-------------------

A clean clone of the release commit dd8fec4 alone, with an empty build
folder, on eight threads, with one make: ``make -k -j 2 signoff
SIGNOFF_FLAGS=--release`` (started 10:36). ``make layouts`` rebuilt release
1.1's layout byte for byte (both levels' DEF, extracted wires, final
netlists, and the top's abstract and timing views equal run 23's), so the
figures recorded in ``runs/signoff.csv`` for release 1.1, committed before
the run, stand unchanged.

The make ran 1 h 59 min (7,161 s) and exited 2, on one error: the crosstalk
check, which fails on this layout in all twelve sessions and both context
extractions, after refusing its bad input (the slice with the coupling
factor at 4). That miss is listed as open (runs, Crosstalk at both levels).
Both sign-offs pass, and every other own check passes after refusing its
bad input. ``make handoff`` ran from the same checkout afterwards.

Both levels SIGNOFF PASS with ``--release``::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        63 of 63 items passed, 1721 s
  PASS  ir           2 of 2 items passed, 1961 s
  PASS  clocks       42 of 42 items passed, 5315 s
  PASS  routing      6 of 6 items passed, 5606 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines after the first are the top's. Sign-off's figures equal run 23's:
top setup +47.0 ps, hold +10.3 ps, power 240.7 mW with the slices, IR 1.50%
(VDD) and 1.54% (VSS), 67,610 cells; slice setup +39.8 ps, hold +7.8 ps,
power 25.7 mW.

Own checks: flat timing in every mode at SS and FF (setup +18.9 ps at SS in
func and mbist, +135.6 ps in shift; hold +26.5 ps at SS, +7.7 ps at FF), the
targets at both levels, scan shift (438 of 438 chains) and memory BIST with
and without routed delays, the four-state reset, the decode-latency limit,
the test shares, the slice's views against flat timing (largest optimism
2.8 ps for setup and 3.5 ps for hold at SS), the top's models against flat
timing (168 figures within 1.2 ps), the IR budget over both levels (VDD
2.56%, VSS 2.60% at 1.25 times peak), and crosstalk, which fails:

.. list-table::
   :header-rows: 1

   * - Crosstalk, func
     - Setup at SS, plain / coupled
     - Hold at FF, plain / coupled
   * - fbc_slice
     - +44.2 / -99.8 ps
     - +7.7 / -20.8 ps
   * - fbc_top
     - +24.6 / -554.4 ps
     - +13.2 / -93.1 ps
   * - context, ``u_slice1`` and ``u_slice5``
     - -107.8 ps with coupling; -125.5 and -132.5 ps with the top's wires
       switching against the slice
     - -37.8 ps (at SS)

Run 23, release 1.1
-------------------

A clean clone of commit 253efc3 with an empty build folder, on eight
threads, with one make: ``make -k -j 2 signoff SIGNOFF_FLAGS=--release``
(started 06:30). ``make layouts`` rebuilt run 22g's layout byte for byte
(the top's and the slice's DEF, final netlists, extracted wires, abstract and
timing views), and the slice's files are release 1.0.1's (run 21).

Commit 253efc3 recorded the top's figures of run 22g's ``--only
size,placement,power,slack --record`` run, whose power (35.0 mW) counted
the slices by Liberty alone, because no slice run had judged that GDS. Once
run 23's slice sign-off had passed, ``signoff run --only levels,power
--record`` in the same checkout gave 240.692 mW with each slice's own run,
and commit 6ebfa13, which changes only that figure in ``runs/signoff.csv``,
was checked out in the release checkout about 30 minutes into the top's
sign-off, ahead of its record item, which reads that file. Release 1.1 is
therefore commit 6ebfa13; its flow, constraints, RTL and bench are those of
253efc3.

The make ran 1 h 43 min (6,174 s) and exited 0: both sign-offs pass and
every own check passes after refusing its bad input, the comparison of the
top's timing models with flat timing included. ``make handoff`` ran from the
same checkout afterwards.

Both levels SIGNOFF PASS with ``--release``::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        63 of 63 items passed, 1443 s
  PASS  drc          3 of 3 items passed, 1524 s
  PASS  ir           2 of 2 items passed, 3342 s
  PASS  clocks       42 of 42 items passed, 4560 s
  PASS  routing      6 of 6 items passed, 4830 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines after the first are the top's. Top: setup +47.0 ps (func and
mbist at SS; the path from ``scan_in[83]`` into slice 1's scan input), hold
+10.3 ps (FF), port skew 25.2 ps, clock slew 40.8 ps, power 240.7 mW with
the slices (35.04 mW of its own, clock network 6.65 mW, hold buffers 0.68 mW
by ``flow/power_split.py``), IR 1.50% (VDD) and 1.54% (VSS), DRC on 517 of
the die's 2,584 windows, mutants 30 of 30 and 19 of 20 (one set aside).
Slice: the figures of run 21, mutants 28 of 30 (one more proved equivalent)
and 17 of 20.

Own checks: flat timing in every mode at SS and FF (setup +18.9 ps at SS in
func and mbist, +135.6 ps in shift; hold +26.5 ps at SS, +7.7 ps at FF;
clk_cfg window 147.0 ps late and 145.1 ps early at SS, 165.6 and 85.3 ps at
FF), the targets at both levels, scan shift (48 of 48, 438 of 438) and
memory BIST with and without routed delays, the four-state reset, the
decode-latency limit, the test shares, the slice's views against flat
timing (largest optimism 2.8 ps for setup and 3.5 ps for hold at SS), the
top's models against flat timing (168 figures within 1.2 ps) and the IR
budget over both levels (VDD 2.56%, VSS 2.60% at 1.25 times peak).

Run 21, release 1.0.1
---------------------

A clean clone of commit b8c5492 with an empty build folder, on eight
threads, with one make: ``make -k -j 2 signoff SIGNOFF_FLAGS=--release``
(started 22:41, 2 h 18 min in all). ``make layouts`` took about 9 minutes and rebuilt
release 1.0's layout byte for byte: the top's and the slice's DEF, final
netlists, extracted wires, abstract and timing views are the files of run 19.
The slice's sign-off took 19 minutes and the top's 110 minutes, and the own
checks ran beside them in the make's second job. The largest
resident set of any process in the make was 15.5 GB. ``make handoff`` ran from
the same checkout. The die picture (``runs/fbc_top_die.png``, drawn from run
18's GDS) shows this layout too.

Sign-off
~~~~~~~~

Both levels SIGNOFF PASS with ``--release``::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 1766 s
  PASS  ir           2 of 2 items passed, 4361 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last five lines are the top's. The figures are run 19's: setup +39.8 ps (slice) and +0.8 ps (top), hold
+7.8 and +11.4 ps, IR 0.55% (slice) and 1.55% (top, VSS), power 25.7 mW a
slice and 247.9 mW for the block with its slices, no DRC violation in the
windows that sign-off samples, and the bench's figures (8.000 pixels a cycle
each way, decode latency 72.8 and 185.1 cycles). The record item passes at
both levels against the committed figures.

Mutants
~~~~~~~

The release bench against sign-off's draws. The default draws are run 21's;
the slice's ``--seed 2`` draw ran with ``--only mutants`` on the same commit.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - ``fbc_slice``, default, run 19
     - 26 of 30, one more proved equivalent
     - 16 of 20
     - 2, 4, 20, 25; 91, 94, 105, 109
   * - ``fbc_slice``, default, run 21
     - 28 of 30, one more proved equivalent (12)
     - 17 of 20
     - 2, 25; 91, 105, 109
   * - ``fbc_slice``, ``--seed 2``, release 1.0
     - 24 of 30
     - 19 of 20
     - 1, 2, 11, 15, 25, 27; 92
   * - ``fbc_slice``, ``--seed 2``, release 1.0.1
     - 29 of 30
     - 19 of 20
     - 25; 92
   * - ``fbc_top``, default, run 19
     - 29 of 30
     - 17 of 20, one set aside
     - 14; 95, 101, 102
   * - ``fbc_top``, default, run 21
     - 30 of 30
     - 19 of 20, one set aside
     - 95

The slice's survivors 2 and 25, and mutant 12, change no port under any
input (design review, Mutant survivors). Where sign-off's proof of 12 stops
undecided, as in run 20, the slice's default draw gives 27 of 30, and no
test can raise it. Sign-off's bar is 26 of 30 over all modules and 14 of 20
in control logic (``signoff help function``, mutants), so that draw passes
it; release 1.0.1's own aim was 28 of 30, which run 21 met and that draw
misses by one. The bench's 12 runs took 25.9 s
together in the slice's sign-off (mbist 7.8 s, workload 5.6 s).

Own checks
~~~~~~~~~~

Every own check ran in the same make, after the files that it reads, and
gave run 19's figures: flat timing (func and mbist +1.2 ps at SS, +192.0 ps
at FF; shift +62.3 and +502.5 ps; hold +26.5 and +8.5 ps), the targets,
scan shift (48 of 48 slice chains, 438 of 438 at the top) and memory BIST
(eight of eight slices), both with and without routed delays, the four-state
reset run on the RTL and the final netlists, the decode-latency limit
(refuses 88.5 cycles), the test shares, the IR budget, and the slice's views
against flat timing. Each first refused its bad input. The comparison of
the top's timing models with flat timing fails again on ``m_axi_rvalid``
setup alone (model -309.4 ps, flat -304.2 ps at SS), so the make exits 2 on
that check alone.

Run 20, release 1.0 on a slower host
------------------------------------

``make -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
7eacfcf (the documents after release 1.0), with an empty build folder and
``THREADS=8``, on a host where the top's sign-off took 178 minutes against
run 19's 111. The serial make took 4 h 19 min. Only the figures and verdicts
that sign-off and the own checks printed are kept from this run, and they
are the ones quoted here.

The layouts and every figure agree with run 19: slice setup +39.8 ps, hold
+7.8 ps, IR 0.55%, 25.71 mW; top setup +0.8 ps, hold +11.4 ps, IR 1.55%,
247.9 mW, with DRC, LVS and record passing. Every own check gave run 19's
result, and the timing model check failed at ``m_axi_rvalid`` alone. The
verdicts differ:

.. list-table::
   :header-rows: 1

   * - Level
     - Run 19
     - Run 20
   * - ``fbc_slice``
     - SIGNOFF PASS, mutants 26 of 30 over all modules (one more proved
       equivalent), 16 of 20 in control logic
     - SIGNOFF FAIL on mutants alone: 25 of 30 over all modules (85%
       needed), 16 of 20 in control logic
   * - ``fbc_top``
     - SIGNOFF PASS
     - SIGNOFF FAIL on levels alone, because the slice's report says FAIL;
       its own mutants pass

The mutant that made the difference changes bit 26 of the encoder's beat
FIFO write data (``push_data | tail_data``). In run 19 its proof finished
and showed it equivalent, so it was replaced; in run 20 the proof stopped at
its CPU limit with no verdict, and it counted as a survivor. The survivors'
proofs are not decided within their limit on either host, so release 1.0's
slice verdict rested on one mutant and on the host's speed. Release 1.0.1
adds bench checks so that the score holds with margin whatever the proofs
decide (Run 21).

A first attempt at this repeat, ``make -k -j2 signoff`` from an empty build
folder, started the own checks' bad inputs before the layouts existed
(flat timing's bad input, scan shift's and memory BIST's), so the checks
behind them never ran. The Makefile of release 1.0.1 gives every own check
and bad input the prerequisites that it reads.

Run 19
------

A clean clone of commit 40db91f with an empty build folder, on eight
threads. ``make layouts`` took 10 minutes and rebuilt the layout of run 18
byte for byte: the top's and the slice's DEF, final netlists, extracted
wires, abstract and timing views are the same files (the GDS differ in their
time stamps only). The make targets of ``make -k signoff`` ran in three
makes, so that the sign-offs went first: ``make -k -o layouts
signoff-top-run SIGNOFF_FLAGS=--release`` (the slice's sign-off, then the
top's; 17 and 111 minutes), beside it ``make -k -o layouts THREADS=4`` with
every own check, and after the top's run ``make signoff-slice signoff-top
ir-budget`` with the two runs taken as made (exit 0). ``make handoff`` ran
from the same checkout, and the slice's and top's GDS were the same before
and after it.

Sign-off
~~~~~~~~

Both levels SIGNOFF PASS with ``--release``::

  SIGNOFF PASS fbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 1808 s
  PASS  slack        63 of 63 items passed, 2141 s
  PASS  power        6 of 6 items passed, 2270 s
          note: each fbc_slice counts with the 25.71 mW of its own run
  PASS  ir           2 of 2 items passed, 4644 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last five lines and the DRC line are the top's. Figures from the two
reports, the same as run 18's: setup +39.8 ps (slice) and +0.8 ps (top, func
and mbist at SS), hold +7.8 and +11.4 ps (FF), IR 0.55% (slice) and 1.55%
(top, VSS) at peak, power 25.7 mW a slice and 247.9 mW for the block with its
slices, no DRC violation in the windows that sign-off samples (517 of the
top's 2,584), mutants 86.7% (slice) and 96.7% (top).

The IR budget over both levels::

  PASS slice VDD 0.55% (at most 0.8%)
  PASS top VDD 1.50% (at most 1.6%)
  PASS both at 1.25x VDD 2.57% (at most 3.0%)
  PASS slice VSS 0.54% (at most 0.8%)
  PASS top VSS 1.55% (at most 1.6%)
  PASS both at 1.25x VSS 2.61% (at most 3.0%)

Own checks
~~~~~~~~~~

Every own check ran on run 19's final databases and netlists, each first on
its bad input, and gave the figures of run 18 below: flat timing (func and
mbist +1.2 ps at SS, +192.0 ps at FF; shift +62.3 and +502.5 ps; hold +26.5
and +8.5 ps), the targets (slice and top 8 of 8), scan shift (48 of 48 slice
chains, 438 of 438 at the top), memory BIST (eight of eight slices, no fail),
both with and without the slow corner's routed delays, the four-state reset
run on the RTL and the final netlists (19 of 19 outputs known), the
decode-latency limit (refuses 88.5 cycles), the test shares, and the slice's
views against flat timing (largest optimism 2.7 and 3.1 ps at SS). The
comparison of the top's timing models with flat timing fails again, on
``m_axi_rvalid`` setup alone (5.2 ps at SS, 3.9 ps at TT, 3.2 ps at FF): the
model writer leaves out the path through a full adder's ``CON`` to ``SN``
arc, which the integration notes give with the figure the SoC must use. The
own checks' make exits 2 on that check alone.

Clock trees
~~~~~~~~~~~

From ``flow/clock_report.tcl`` on run 19's extracted top, in ps (registers
include the slices' own insertion)::

  clock     corner view          min      max     skew
  clk_core  slow   registers    554.3    747.6    193.3
  clk_core  fast   registers    328.6    431.5    102.9
  clk_noc   slow   registers    639.3    766.7    127.4
  clk_noc   fast   registers    370.1    455.8     85.7
  clk_cfg   slow   registers    676.2    771.2     95.0
  clk_vdec  slow   registers    529.6    632.6    103.0

  HOLD BUFFERS BY CLASS
  slice          6299
  clocks         1629
  ports          6972
  registers     13607

The worst register-to-register hold paths share 91 to 93% of their clock
path; ports and the slice interface share none.

Run 18, the candidate
---------------------

Run 18 is the run of the release candidate, commit 9772158, on a clean
checkout with an empty build folder and eight threads. Its layout is the one of run 18a: the
M9 strap pairs (Top grid, M9 width) and the flow's 50 ps off the clk_core
output budgets (Flat timing and the port budgets' reference). The build of
both levels took 10.5 minutes, and its top DEF is byte for byte that of
run 18a, whose router's final report gave setup +1.7 ps and hold +11.8 ps
with no routing marker.

The make targets of ``make -k signoff`` ran in three makes, so that the
sign-offs went first: ``make -k signoff-top-run SIGNOFF_FLAGS=--release``
(the slice's sign-off, then the top's), beside it ``make -k -o layouts`` with
every own check, and after the top's run ``make signoff-slice signoff-top
ir-budget`` with the two runs taken as made. Both sign-offs ran with
``--release``. The build, the slice's sign-off and the own checks ran on a
checkout of commit f7aac78. Commit 9772158, which adds only run 18a's
figures in ``runs/signoff.csv``, was checked out 16 minutes into the top's
sign-off, ahead of its record item, which reads that file.

The own checks' make also ran the slice's final stage again (twice), because
the top's make exports its hold-unbuffer settings to the slice's make and the
target check calls the slice directly. The database, views and netlist came
out byte for byte the same and the GDS differs only in its time stamp, but
the slice's GDS was rewritten while its sign-off ran, and the top's GDS was
merged again by ``make handoff``. The commit after the release candidate
sets those settings empty in the slice.

Sign-off
~~~~~~~~

``fbc_slice``: SIGNOFF PASS with ``--release``, 29 checks pass and five
have nothing to judge (frozen, antenna, rebuilt, levels, faults). Setup
+39.8 ps, hold +7.8 ps, IR 0.55% and 0.54%, power 25.7 mW, 26 of 30 mutants
caught, record 19 of 19 within 2% of the committed figures.

``fbc_top``: SIGNOFF FAIL with ``--release``, on the record item alone. 29
checks pass and four have nothing to judge (frozen, antenna, rebuilt,
faults). From its report::

  PASS  drc          3 of 3 items passed, 1874 s
  PASS  slack        63 of 63 items passed, 1732 s
  PASS  ir           2 of 2 items passed, 4517 s
  PASS  power        6 of 6 items passed, 4252 s
          note: each fbc_slice counts with the 25.71 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 247.9, recorded as 42.25 (within 0.845)
  SIGNOFF FAIL fbc_top (not signed off): 29 passed; failed: record

Setup +0.8 ps, hold +11.4 ps, IR VDD 1.50% and VSS 1.55% at peak (limit
1.6%), 42,764 synthesized cells. The recorded power came from run 18a, whose
sign-off had no slice run on that GDS and counted the slices by Liberty
alone (42.25 mW). With the slice's own run in place, the top's power and IR
take in the eight slices' 25.71 mW each, which also raised the top's drop
from 1.06% and 1.07% (run 18a) to 1.50% and 1.55%. The figure was renewed
with ``signoff run --only power --record`` on run 18's layout (247.9 mW) and
committed it. The top's release run on that record was not made, so release
1.0 is not signed off at the top.

The IR budget over both levels passes::

  PASS top VDD 1.50% (at most 1.6%)
  PASS both at 1.25x VDD 2.57% (at most 3.0%)
  PASS top VSS 1.55% (at most 1.6%)
  PASS both at 1.25x VSS 2.61% (at most 3.0%)

At 1.25 times peak alone the slice drops 0.69% and 0.68% and the top 1.88%
and 1.94%, since a static drop scales with the current.

``make handoff`` ran from the same checkout and its abstract check passes
(``PASS abstract``, and the bad abstract fails on pins and obstructions).

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input refused
     - Run 18
   * - Targets on the final databases
     - (CI) a misplaced slice
     - slice 8 of 8 (56.7% routed, SLVT 4.3%, chains at most 354), top 8 of
       8 (SLVT 7.5%, 54 chains at most 377 flops, channels 10.8 um)
   * - Flat timing, SS and FF, every mode
     - clk_core 400 ps faster: -344.0 ps
     - passes: func and mbist +1.2 ps at SS and +192.0 ps at FF, shift
       +62.3 and +502.5 ps; worst hold +26.5 ps (SS), +8.5 ps (FF)
   * - Slice views against flat timing, 25 classes of slice pin
     - the FF view read at SS: 15 classes (setup) and 11 (hold) over
     - largest optimism 2.7 ps (SS setup), 3.1 ps (SS hold), 1.2 and 1.6 ps
       at FF (at most 5)
   * - Scan shift, final netlists
     - a cut link in chain 17
     - slice 48 of 48, top 438 of 438
   * - Scan shift and memory BIST with the slow corner's routed delays
     - a late setup on chain 17
     - all chains shift, eight of eight slices pass, no timing check fails
   * - Memory BIST, final netlists
     - a stuck bit in slice 0, and in slice 5 at the top
     - eight of eight done, no fail (8,168 core cycles at the top)
   * - Four-state reset, RTL and final netlists
     - resets released with no clock edge: 17 outputs X
     - 19 of 19 control outputs known from release
   * - Decode-latency limit
     - line-buffer writes seen 16 cycles late: 88.5 cycles
     - bench: 72.8 at most (limit 80)
   * - Scan and clock-gate shares
     - a slice with a plain flop and a flop clocked from logic
     - slice 100% scan, 91.3% gated; top 99.96% scan (8 reset synchronizer
       stages), 80.5% gated, 262 clock gates
   * - Top's timing models against flat timing, 28 ports
     - the FF model against SS flat timing: 56 figures
     - **fails**: ``m_axi_rvalid`` setup 5.2 ps optimistic in the model at
       SS (at most 5.0), 3.9 ps at TT and 3.2 ps at FF; the other 165
       figures within 1.4 ps
   * - IR budget over both levels
     - a slice VDD over its share
     - VDD 2.57%, VSS 2.61% at 1.25 times peak (at most 3%)

From the flat-timing summary::

  FLAT PASS func slow setup 1.2 ps tns 0.0 ps hold 26.5 ps
  FLAT PASS func fast setup 192.0 ps tns 0.0 ps hold 8.5 ps
  FLAT PASS shift slow setup 62.3 ps tns 0.0 ps hold 26.5 ps

The worst flat path at SS lies inside the top, on ``clk_vdec`` from
``vdec_in_wdata[266]`` into the through bus's input stage
(``u_through_bus.u_stage_in.g_slot[1].data[330]``), where flat timing and
sign-off share the reference, since ``clk_vdec`` clocks no slice register.
Every ``clk_core`` path has 21.0 ps or more, slice 5's scan outputs
included.

The timing model of the top reads the setup of ``m_axi_rvalid`` 5.2 ps
later than flat timing does at SS (model -309.4 ps, flat -304.2 ps; 3.9 ps at
TT, 3.2 ps at FF). The worst path runs from the pin through the R skid
counter's increment into ``u_noc_side.u_read_master.skid_count[0]``, behind
three hold buffers. Every other figure agrees within 1.4 ps. The model was
not corrected, so the SoC should take 5.2 ps off that pin's setup at SS
(Integration notes). The check stays failed.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
     - Routed
   * - Slice (each)
     - 38,231
     - 40,756
     - 50,131
   * - Top
     - 42,764
     - 57,936
     - 101,842 (28,488 hold buffers, 1,535 clock buffers)
   * - All levels
     - 348,612
     - 383,984
     - 502,890

The top's clock trees and repairs add 43,906 cells to its 57,936 placed
(76%), where a quarter was the aim.

What was not run
~~~~~~~~~~~~~~~~

* The clock-tree report (insertion and skew by clock) was not run again on
  run 18; Closing sign-off has run 17's.
* The deck checked 517 of the top's 2,584 windows, as sign-off draws them;
  465 of them hold M9, with 460,955 V8 cuts and no V9 (the block has no pad
  layer).
