Spine height and the shared copies
==================================

After run 5 (run records, Timing repair on the legal placement) the top met
its timing within the stage's margin, but 1,102 gcell edges of the spine
overflowed the derated horizontal tracks, most of them between x = 125 and
250 um.

Cause
-----

We counted the nets that cross vertical cuts of the spine. About 2,200
cross its west half, against the 1,350 that the specification plans
(Floorplan). The spine's horizontal layers hold about 2,930 tracks over
64 um once a quarter is kept back for detailed routing, so the crossing
nets alone took three quarters of them before any local wiring.

The shared copies made this worse. Between the two columns that a shared
copy feeds, its output wire runs beside the wire that goes on to the
farther copies. The read beats' copy for columns 0 and 1 thus doubled the
256 wires between x = 40 and 177 um, inside the hot area.

Fix
---

* The spine is 15 rows (4.05 um) higher, 68.05 um, and the die 372.6 um.
  This is about 6% more horizontal tracks. A row count keeps the core on
  whole rows, and the bumps keep their 7 rows, so the sign-off sources do
  not change.
* The shared copies moved to where the spine has room: the read beats now
  share one copy between columns 2 and 3, the pixels one between columns 1
  and 2. Their doubled wires now lie in the sparse middle of the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - fbc_top
     - Run 5
     - Run 6
   * - Overflowing gcell edges
     - 1,102
     - 345
   * - Overflow (tracks)
     - 1,445
     - 455
   * - Worst slack, clk_core (ps)
     - +95.3
     - +50.0
   * - Worst slack, clk_noc (ps)
     - -34.3
     - -42.9
   * - Worst slack, clk_vdec (ps)
     - +98.4
     - +82.6
   * - Routed wire (mm)
     - 2,043
     - 1,990

The overflow that is left lies between x = 175 and 300 um, and every
overflowing edge still has free tracks before the reserve.

Tried and dropped
-----------------

* Placement regions that held each copy over its own slices' pins cost 8%
  more wire and gave 585 overflowing edges.
* Another 8 rows of spine (70.21 um) gave 318 edges, within the spread that
  small changes cause, so the spine stays at 68.05 um.
* 30 rounds for the global router against overflow ended at the same place
  as its default early end.
