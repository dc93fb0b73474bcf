Rebuild with the integration changes
====================================

This run took both levels through detailed placement again, with the RTL as
it stood after the integration: a header cache of 32 entries, 48 scan chains
in every slice (0 to 33 on clk_core, 34 to 47 on clk_noc) and 432 scan ports
at the top, of which the top's own chains are 384 to 431. Nothing in the flow
changed, so this is the starting point for the closure runs that follow.

Cells and chains
----------------

The smaller header cache takes about 930 flops out of each slice, and the
48 chains bring every chain under the limit of 400 flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Longest chain
     - Utilization
   * - fbc_slice
     - 38,273
     - 14,991
     - 330
     - 50.4%
   * - fbc_top
     - 58,231
     - 17,390
     - 386 (clk_vdec)
     - 78.5% of the core with the slices
   * - All levels
     - 364,415
     - 137,318
     -
     -

The top's own chains hold up to 357 flops on clk_core, 371 on clk_noc, 226
on clk_cfg and 386 on clk_vdec. Both scan rows of the sign-off pending list
therefore pass, and they were removed.

Timing and congestion
---------------------

The slice meets both clocks (+61.9 ps on clk_core, +132.1 ps on clk_noc)
with no overflow. The top misses, by cause:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - Read beats from the read master to the far column (``u_slice3``, ``u_slice7``)
     - -107.8
   * - ``scan_en`` into the slices, against the 1 ns bound
     - -101.9
   * - Top scan port to the through bus's first stage (``in_ready``)
     - -65.1
   * - Writeback pixels from the distributor to the far column (``u_slice0``)
     - -32.9
   * - ``m_axi_arready`` into the read tag FIFO's count
     - -28.6
   * - Top scan port to the link control's slice resets
     - -22.7

The congestion estimate leaves 292 gcell edges over the derated tracks, all
of them horizontal and most in the spine between x = 75 and 250 um, where
the clk_noc side is packed.

From the summary::

  fbc_top  wns_clk_core -32.9  tns_clk_core -44.1
           wns_clk_noc -107.8  tns_clk_noc -650.6
           wns_clk_cfg 570.3   wns_clk_vdec -65.1
           overflow_edges 292  overflow_tracks 393
