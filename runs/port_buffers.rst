Port buffers and their placement
================================

Runs 14 and 15 took the top from run 13's port-driven setup misses to a
routed layout that meets timing in the router's final report. Both ran on
eight threads in one build folder, each stage redone from the first whose
inputs changed. The slice was unchanged throughout (run 13's stages, rebuilt
byte for byte).

Cause
-----

Run 13's sign-off missed setup at SS by 48.5 ps (451 endpoints), where
``vdec_out_wready``, ``m_axi_awready`` and ``m_axi_arready`` reached the
enables of hundreds of registers spread over the die with half the period
left. Buffering had left the same paths failing in runs 10 to 13.

Fix
---

* Every wide port meets a two-entry port buffer whose data registers load
  whenever their entry is free and whose output is selected by a registered
  read pointer (specification, Port buffers). A port's handshake reaches only
  the buffer's control registers.
* Each group of 16 output bits has its own copy of the read pointer.
* The through bus's handshake pins stand in the middle channel.
* Placement regions hold the AXI master's AW, W and AR buffers and the gates
  that drive their pins at the west end of the spine, and the through bus's
  stages in bands at the bottom and top of the spine. The regions are sized
  to their cells at a quarter density and dropped before the routing stage.
* The routed top takes out hold buffers in front of endpoints that miss
  setup, while they keep 15 ps of hold at FF (``flow/hold_unbuffer.tcl``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 14
     - port buffers, one read pointer (7420b16)
     - clock tree: -257.6 ps, ``u_w_port.read_slot`` to ``m_axi_wdata``
       through eight buffers (390 ps) from the multiplexer to the pin;
       ``vdec_out_wdata`` -101 ps; stopped
   * - 15a
     - pointer copies, AXI region, through bus's output stage in the 2 um
       north strip (d8a400f, e08e3e7)
     - AXI met; the north strip's clock leaves spread over 100 um (358 ps
       of clock slew) and ``vdec_out_wdata`` missed by 252 ps; stopped
   * - 15b
     - output stage in a 16 um band at the top of the spine (97ebd45)
     - clock tree -218 ps; the placer kept every other cell out of the
       bands, repair added 18,800 buffers and global routing overflowed by
       51,000 tracks; stopped
   * - 15c
     - regions sized to half density (ed529f3)
     - detailed placement 14,803 sites short
   * - 15d
     - whole rows at a third (5c584a1)
     - clock tree -4.8 ps; 13 routing markers at pins beside the regions
   * - 15e
     - a quarter density, a free site beside each cell (2982218)
     - the grid-via clearance moved 16 cells out of the AXI region and the
       placement check stopped the run
   * - 15f
     - regions dropped before routing (12e690d), new top grid (d1abf3a)
     - one V1 marker at the AXI region's east edge
   * - 15g
     - pin drivers in the AXI region (046efd0)
     - routed clean; final -139.0 ps, all on clk_cfg to clk_core
       paths behind up to 15 hold buffers; sign-off's slack check -124 ps,
       134 endpoints
   * - 15h
     - hold buffers taken out on the routed database (a3ca62b)
     - 761 buffers in front of 120 endpoints; final setup +1.2 ps, hold
       +14.7 ps, no violations

The clk_cfg to clk_core endpoints of run 15g held 216 ps of hold at FF on
extracted wires, where the repair on estimated clock wires had asked for
seven buffers at the clock tree and eight more at global route. From the
router's report of run 15g::

  u_regs.dec_en$_SDFFE_PP0P_/QN -> ... hold26436 ... hold26442 hold49354 ... hold49361
    -> u_frame.dec_base[17]$_DFFE_PP_/D     -94.92 slack (VIOLATED)

and at FF, the same endpoint::

  u_regs.dec_pend_base[17]$_SDFF_PP0_ -> u_frame.dec_base[17]$_DFFE_PP_/D   216.04 slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15h
   * - Worst setup at SS, router's final report
     - -39.6 ps
     - +1.2 ps
   * - Worst hold, router's final report
     - +8.5 ps (flat)
     - +14.7 ps
   * - Hold buffers added at the clock tree
     - 12,366
     - 8,337
   * - Port paths at the clock tree (worst)
     - -181.5 ps
     - met

Not checked here
----------------

The regions were judged at the clock tree and in the router's final
report. Sign-off of the closing layout is recorded in Closing sign-off.
