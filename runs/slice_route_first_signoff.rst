Slice route and first sign-off
==============================

This run took the slice, synthesized and placed in a work copy from the RTL
of run 3 (32 header-cache entries, 48 chains, 36,040 cells at synthesis),
through the clock tree, routing on M1 to M6, fill, extraction and the GDS merge, wrote
its abstract and one timing view a corner, and ran the slice's whole sign-off
once. The back-end scripts that made it are an earlier revision of
``flow/cts.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and ``flow/gds.py``
in a work copy; the committed revision adds a grid-via clearance step and a
cut-rule file for the V1 spacing markers below, and has not yet been run end
to end from the Makefile. The RTL of this run is older than the line-buffer
and decoder changes of the same day, which is why two bench runs fail here
and pass on the current RTL.

Results
-------

From the sign-off log:

::

  PASS  slack        54 of 54 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  crossings    6 of 10 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/V1.S.3: 57 of 'Min. corner-to-corner spacing between two
        V1 instances ... 30nm' ... stock blocks have none
  FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 143.6 ps (at most 60),
        u_encoder.g_channel[3].u_packer.tail_data[31]$_DFFE_PP_/CLK;
        25 of 14991 pins over
  FAIL  bench        14 of 16 items passed   (widths, damaged: older RTL)
  SIGNOFF FAIL fbc_slice (not signed off): 19 passed; failed: bench,
        coverage, mutants, gatesim, crossings, drc, clocks, record

  figures: setup_slack_ns=0.06651 hold_slack_ns=0.006074 power_mw=27.755
           cell_area_um2=8689.4 wire_length_um=3.8869e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 3)
     - Routed, sign-off
   * - Worst setup, every mode and corner
     - +61.9 ps (clk_core, slow corner, placement estimate)
     - +66.5 ps
   * - Worst hold
     - -6.7 ps (before the tree)
     - +6.1 ps
   * - Power at the workload
     - not run
     - 27.8 mW (SRAMs at Liberty and the locked figures: an estimate)
   * - Router DRC markers
     - not run
     - 0 (routing check); 57 V1.S.3 markers in the kit's deck

Causes and next steps
---------------------

* **V1.S.3.** The deck keeps V1 cuts without an M2 end cap 30 nm apart, and
  the technology LEF gives the router 18 nm. Scan flops and clock gates have
  V1 cuts 27 nm from the rail, so every such cell under a grid via on the rail
  breaks the rule. The committed route stage moves or mirrors those cells
  clear of the grid vias and gives the router the deck's cut spacing.
* **Clock slew.** 25 clock pins behind one clock gate in each packer got no
  tree of their own. The tree must cover the gated nets.
* **Crossings.** The held BIST write data (``u_mbist.bist_value``) into the
  staging memory's clk_noc write port needs its own qualified entry, the
  entry for ``u_mbist.addr_q`` names the wrong strobe, and one chain ended on
  a synchronizer's first stage (``u_decoder.u_block_info.u_sync_wr.stage1``),
  which the stitching must avoid.
* **Record.** ``runs/signoff.csv`` does not exist yet; it is written with
  ``--record`` once a run is clean.

Not run: the top's clock trees and routing, flat timing across the levels, IR
at 1.25 times the peak, the latency, scan-shift and MBIST scripts on the final
netlists.
