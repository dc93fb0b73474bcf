Header burst buffer padding
===========================

After run 6 (run records, Spine height and the shared copies) 345 gcell
edges still overflowed, all between x = 175 and 300 um in the spine.

Cause
-----

We counted the cells that stand in the overflowing gcells. The header
unit's eight-beat burst buffer (2,048 flops and 8 clock gates) made up 596
of them, and the AND-OR cells that read it another 375.
The buffer and its multiplexer are a dense block of short wires, and the
placer packed them to the target density, where the spine's buses already
pass. The overflowing edges were at most 5% over the derated tracks.

Fix
---

The flops and clock gates of the burst buffer are placed with two free
sites on each side, which spreads the block by about a fifth. Placement
takes the padding from a hook of the top's settings, so the slice is not
affected.

Results
-------

.. list-table::
   :header-rows: 1

   * - fbc_top
     - Run 6
     - Run 7
   * - Overflowing gcell edges
     - 345
     - 102
   * - Overflow (tracks)
     - 455
     - 113
   * - Densest gcell, of what detailed routing can fill
     - 103%
     - 98%
   * - Worst slack, clk_core (ps)
     - +50.0
     - +109.2
   * - Worst slack, clk_noc (ps)
     - -42.9
     - -32.8
   * - Worst slack, clk_vdec (ps)
     - +82.6
     - +71.0
   * - Routed wire (mm)
     - 1,990
     - 1,983

From the summary::

  fbc_top  wns_clk_core 109.2  wns_clk_noc -32.8  tns_clk_noc -56.1
           wns_clk_cfg 544.6   wns_clk_vdec 71.0  wns_hold_all -6.1
           overflow_edges 102  overflow_tracks 113

Open
----

* 102 edges still overflow the derated tracks by one track each, at
  x = 175 to 260 um and at the west end. Every one has free tracks before
  the reserve, and no gcell is over what detailed routing can fill, but the
  aim of no overflow is not met.
* ``m_axi_arready`` into the tag FIFO's count misses by 33 ps. The ready
  arrives at half the NoC period and then passes the push decision and an
  8-bit adder, so a register between the ready and the count is the lasting
  cure. The RTL of the read master may change here only for pipelining of
  the spine buses, so this is left to its owner.
* Hold, the clock trees and routing are not judged at this stage.
