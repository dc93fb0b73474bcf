Dijon-FBC integration notes
===========================

Dijon-FBC is delivered as one hardened block, ``fbc_top``, with its eight
``fbc_slice`` partitions inside. These notes say what the SoC must provide
around it and what it receives. The ports and registers are in the interface
note, and the design is in the specification.

Clocks
------

* ``clk_cfg`` must be ``clk_core`` divided by two, with its rising edges on
  rising edges of ``clk_core``. The block times the paths between the two as
  synchronous, so the SoC's clock tree must keep them balanced at the block's
  pins. The delivered SDC declares ``clk_cfg`` as a clock generated from
  ``clk_core``.
* ``clk_noc`` and ``clk_vdec`` have no phase relation to any other clock.
* In scan shift all four clocks run at 100 MHz.

Resets
------

* Each reset is asserted asynchronously and released inside the block. Hold
  every reset low for at least 64 ns with all four clocks running, because the
  block's resets are synchronous behind their synchronizers.
* ``rst_noc_n`` is the ARESETn of the AXI4 link and ``rst_vdec_n`` that of the
  video decoder's write channel. Reset the NoC port and the video decoder's
  channel with them.
* A reset of one clock alone has the effect given in the interface note. The
  block stops its own ports cleanly and comes back by itself; software sees
  the aborted frames in STATUS.

Software sequence
-----------------

1. Write the base, header and geometry registers of a direction, then COMMIT
   that direction.
2. Set CTRL.ENC_EN to encode every frame that arrives with ``wb_tuser``, or
   CTRL.DEC_EN to decode frames back to back on ``so_``.
3. To move to another buffer while frames run, write the new set and COMMIT
   it; the next frame start takes all of it.
4. For memory BIST, clear both enables, wait for ENC_BUSY and DEC_BUSY to
   fall, write MBIST_CTRL.START, and poll MBIST_STATUS until every DONE bit is
   set.

Floorplan and pins
------------------

* AXI4 (``m_axi_``) and AXI4-Lite (``s_axil_``, ``irq``) pins are on the west
  edge, facing the NoC bridge.
* The ``wb_`` and ``so_`` streams are on the east edge, facing the blender.
* ``vdec_in_`` enters on the south edge and ``vdec_out_`` leaves on the north
  edge, on M7, spread over the slice columns.
* Clocks, resets, test and scan pins are on the west and east edges outside
  the bus groups.
* The block routes signals on M1 to M7. M8 and M9 carry only its power mesh.

Power
-----

VDD and VSS bumps lie on a 50 um checkerboard over the whole outline, each a
pad of M9. They are the block's only supply connections. The grid is sized for
the peak workload, both directions at full rate on content that codes just
under raw size, with the through bus toggling every cycle.

Test
----

* ``test_mode`` = 1 bypasses the reset synchronizers and opens every clock
  gate. ``scan_en`` = 1 shifts.
* 432 chains of at most 400 flops, each on one clock, so no lockup latch is
  needed between chains of different clocks.
* Memory BIST is run through the registers, as above.

Hand-off views
--------------

The SoC team receives the GDS, the LEF abstract, Liberty files for the slow,
typical and fast corners, the final netlists, the SPEF, the SDC of each mode,
and the bump and grid definition. ``make handoff`` builds both levels and
collects them in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``fbc_top.gds``
     - the top with the eight slices' layouts merged
   * - ``fbc_top.lef``
     - abstract of the top
   * - ``fbc_top.SS.lib``, ``fbc_top.TT.lib``, ``fbc_top.FF.lib``
     - timing views, each written in a session of its own, from constraints
       without driving cells
   * - ``fbc_top.v``, ``fbc_slice.v``
     - final netlists without fill and taps; the top instantiates
       ``fbc_slice`` eight times
   * - ``fbc_top.spef``, ``fbc_slice.spef``
     - extracted wires; the slice's goes under each ``u_sliceN``
   * - ``fbc_top.*.sdc``, ``fbc_slice.*.sdc``, ``ocv.sdc``, ``test_controls.sdc``
     - constraints by mode (func, mbist, shift) and level
   * - ``fbc_top.bumps``
     - every supply bump: net, layer, pad box and middle in um
   * - ``fbc_top.grid``
     - the supply wires by net, layer and direction, with their widths

The run records in ``runs/`` say what has been built and signed off, and
which checks are still open.
