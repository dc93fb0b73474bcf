First placement
===============

This run took the first complete RTL of both levels through synthesis,
floorplan, macros, pins, power grid, scan swap and stitching, global and
detailed placement. It fixed the slice's outline and showed that both levels
hold far more cells than planned, 1.8 times the plan over all levels.

Slice outline
-------------

The first synthesis of the slice gave 38,246 cells and 6,983 um2, of which
16,102 are flops, against the planned 24,000 cells and about 9,000 flops. We
sized the core from that area:

* scan flops add 0.073 um2 each, about 1,170 um2 in all
* placement repair adds about 4%
* taps and the four memories add 3,389 um2
* 11,872 um2 at 53% needs a core of about 22,400 um2

At the planned aspect of 130:122 that is a core of 154.2 x 145.0 um, in a die
of 156.384 x 147.15 um. The die width is a multiple of 0.432 um so that the
slice's M3 and M5 pins land on the top's tracks in both rows. The RTL of this
run is a little later and synthesizes to 37,527 cells (6,905 um2, 15,922
flops), so the outline holds.

With the planned 122 um height, a register file under a pin group in the
middle of the north edge could not clear the line buffers: 84 um of RAM, a
2 um halo, 33.6 um of register file and a 5.4 um pin gap make 125 um. We
therefore put the staging memory against the west edge under the read beats
and the block buffer against the east edge under the writeback pixels, and
ordered the pin groups so that those two interfaces take the ends.

Top outline
-----------

Four slices of 156.384 um, three channels of 10.8 um and 10 um at each side
make 677.97 um. Two rows of 147.15 um, the 64 um spine and 5 um at each of
the north and south edges make 368.55 um, an aspect of 1.84:1. This is 36%
more area than the specification's 576 x 318 um, because of the slice's size.

Results
-------

From the reports' summaries:

::

  fbc_slice  cells 39837  flops 15922  slvt_cells 583  utilization 0.524
             wns_clk_core 32.7  wns_clk_noc 100.5  wns_hold_all -6.7
             overflow_edges 0  scan_chains 40  longest_chain 468
  fbc_top    cells 60796  flops 17390  slvt_cells 3798
             wns_clk_core -147.9  tns_clk_core -1161.1
             wns_clk_noc -230.2  tns_clk_noc -5217.2
             wns_clk_cfg 334.5  wns_clk_vdec -184.6
             overflow_edges 225  overflow_tracks 269  longest_chain 463

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - fbc_slice
     - fbc_top
   * - Utilization
     - 53%
     - 52.4%
     - 24.5% of the rows
   * - SLVT share
     - at most 28%
     - 1.5%
     - 6.2%
   * - Longest scan chain
     - 400
     - 468
     - 463
   * - Worst setup, functional paths
     - 0
     - +32.7 ps
     - -159 ps (clk_noc)

The slice meets both clocks at placement with no overflow in the congestion
estimate. Its placement leaves the south corners beside the line buffers
sparse and packs the logic under the north pins, as the picture shows.

.. image:: fbc_slice_placed.png

At the top, the worst paths are the scan ports of the top's own chains
(-230 ps on clk_noc, -148 ps on clk_core). The chains are stitched by
location in the spine while their ports sit at the west and east edges, up
to 600 um away, and the flow SDC times those ports at the functional
periods. The worst functional path is the read-beat broadcast from the read
master to the far column, -159 ps into ``u_slice3/rd_beat_data``. The paths
from ``scan_en`` into the slices miss their 1 ns bound by up to 194 ps. The
spine is packed at its west end, where the AXI master, the header unit and
the register slave sit, and 214 of the 225 overflowing gcell edges lie in its
west 300 um.

.. image:: fbc_top_spine_placed.png

Open points
-----------

* The slice holds 11,218 clk_core flops for 24 chains and 4,704 clk_noc flops
  for 16, so the clk_core chains hold 468 flops against the limit of 400.
  The top's own 17,382 scan flops need 46 chains of 400 against its 40. Both
  are stitched anyway, and both stand in the sign-off pending list.
* The slice places 1.7 times and the top 3.8 times its planned cells, and the
  die is larger than the specification's. The header cache (2,726 flops) and
  the encoder's input and output FIFOs (4,396 flops) hold most of the slice's
  extra flops. At the top, the repair in timing-driven placement and the
  repair after it added about 19,000 buffers.
* At the top, the global placement put 15 cells inside a slice's outline,
  and legalization moved them up to 76 um. Placement blockages over the
  channels did not change that.
* In this run the bump pads were placed 3 um beside each lattice point by
  arithmetic, and the grid put the VSS strap where the VDD strap was meant,
  so each pad lay on the other net's strap. The top's grid check after
  placement showed the VSS pads unconnected. The grid script now puts each
  pad on the nearest strap of its own net, found in the database, and both
  nets check whole. Placement does not depend on the bumps.
* Hold, clock tree, routing, DRC and IR drop were not run.
