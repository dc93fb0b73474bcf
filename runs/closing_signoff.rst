Closing sign-off
================

Run 17 is ``make -k signoff`` on a clean checkout of commit 6516315 with an
empty build folder, on eight threads. The build of both levels took 9
minutes. Its layout is byte for byte that of run 17b (the same commit built
from the working tree), whose router's final report gave setup +0.9 ps and
hold +13.0 ps at the top, with no routing marker.

The two sign-offs were first started side by side with the project's own
checks and a CI run: the machine ran out of memory and killed both, so they
were started again one after the other, top first. The own checks ran once.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input refused
     - Run 17
   * - Targets on the final databases
     - (CI) a misplaced slice
     - slice 8 of 8 (56.7% routed, SLVT 4.3%, chains at most 354), top 8 of
       8 (SLVT 8.2%, 54 chains at most 377 flops, channels 10.8 um)
   * - Flat timing, SS and FF, every mode
     - clk_core 400 ps faster: -403.0 ps
     - **fails**: func and mbist at SS -38.0 ps (TNS -83.8 ps); FF and
       shift met; worst hold +0.2 ps (SS), +3.0 ps (FF)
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
       stages), 262 clock gates
   * - Timing models against flat timing, 28 ports
     - the FF model against SS flat timing: 56 figures
     - 168 figures, largest difference 3.4 ps (at most 5.0)

The flat-timing miss lies on two paths from slice 5's last scan flops
(``u_encoder.u_input.in_data[145]``, ``g_entry[5].entry_beat[181]``)
through its ``scan_out`` pins to the top's ``scan_out[269]`` and
``scan_out[272]`` in func mode, where the ports carry the clk_core budget.
The top alone, timed by the slice's view, meets them. We first read the
difference as the slice's inner path, about 40 ps longer in flat timing than
in the view. Run 18a found otherwise (runs, Flat timing and the port
budgets' reference): the launch agrees within 4 ps, and the port budgets
count from a register 43 ps earlier in flat timing. The paths were not
repaired in this run.

From the flat-timing summary::

  FLAT FAIL func slow setup -38.0 ps tns -83.8 ps hold 0.2 ps
  FLAT PASS func fast setup 205.8 ps tns 0.0 ps hold 3.0 ps
  FLAT PASS shift slow setup 61.7 ps tns 0.0 ps hold 0.2 ps

Clock trees and repairs
-----------------------

From ``flow/clock_report.tcl`` on the extracted run-17 layout of the top,
at the clock pins (registers include the slices' own insertion):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion, registers
     - Skew
   * - clk_core, SS / FF
     - 541 to 728 / 336 to 438 ps
     - 187 / 103 ps
   * - clk_noc, SS / FF
     - 672 to 802 / 377 to 463 ps
     - 130 / 86 ps
   * - clk_cfg, SS / FF
     - 658 to 752 / 346 to 405 ps
     - 94 / 59 ps
   * - clk_vdec, SS / FF
     - 466 to 557 / 269 to 349 ps
     - 91 / 79 ps

Hold buffers by class at the top (run 17a, the same tree): register to
register 15,008, ports 6,463, slice interface 4,769, clk_cfg to clk_core
1,673, memory pins none. The worst register-to-register hold paths share 87
to 91% of their clock path; ports and the slice interface share none,
because a port's budget counts from the mean arrival. The clock trees and
repairs add 43,679 cells to the top's 57,899 placed (75%) and 9,375 to each
slice's 40,756 (23%), where a quarter was the aim: the top misses it.

Sign-off
--------

``fbc_slice``: SIGNOFF PASS, 28 checks (setup +39.8 ps, hold +7.8 ps, IR
0.55% and 0.54%, power 25.7 mW, 26 of 30 mutants caught).

``fbc_top``: SIGNOFF FAIL, 27 checks pass. From its report::

  FAIL  drc          3 of 4 items passed
        fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (293.99, 185.08) ...
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  FAIL  levels       0 of 1 items passed
        fail fbc_slice: no run of its own has judged this GDS

The deck's M9.W.5 shrinks M9 by 2 um from each side, so it flags M9 over
4 um wide: the new grid's 8 um straps and pads (top grid record). Two 4 um
straps a net for each bump column keep the metal; that change was not built
in this run. The levels item ran before the slice's own sign-off, which then
passed on the same GDS. The IR budget over both levels passes: VDD 2.00%,
VSS 2.12% at 1.25 times peak (top 1.05% and 1.16% at peak).
