Spine copies, test control budget and scan loops
================================================

This run took on the top's four groups of misses from the rebuild (run
records, Rebuild with the integration changes): the far column's read beats
and pixels, ``scan_en`` and ``test_mode`` into the slices, and the paths to
and from the top's own scan ports.

Causes
------

* **Broadcast to the far column.** One ``rd_beat_data`` register beside the
  R skid drove the read beats of all eight slices. The far column's path was
  that flop's clock-to-output and some 500 um of wire, into a slice pin that
  keeps 63 ps for itself. The pixels had the same shape from the
  distributor, at the east end, to column 0.
* **Test controls.** The slice's flow SDC gave its own ``scan_en`` and
  ``test_mode`` trees the whole 1 ns bound. The slice's view then asked
  636 ps of it at the ``scan_en`` pin, and the top had 364 ps left to cross
  the die.
* **Top scan ports.** The chains were stitched in slabs across the spine,
  so a chain's first and last flops could lie in the middle of the die,
  while its ports sat below the spine at the west or east edge.

Fixes
-----

* The read-beat and pixel registers now have a copy for each column, each
  loaded only when its column gets a beat, which the specification allows
  (Floorplan). This keeps exactly one register stage between the port
  register and the slice's input flop, so no latency changes. Two columns
  share one copy in each direction: 2 and 3 for the read beats, 1 and 2 for
  the pixels. A copy for every column added 1,632 flops, and the top's chains
  then needed 415 flops on clk_core and 402 on clk_noc, over the limit, with
  their number fixed by the interface note (Test ports).
* The slice's flow and view SDCs bound ``test_mode`` and ``scan_en`` to
  400 ps, the share that every other slice pin leaves inside the slice.
* Each chain now runs away from its port edge over one half of a band of
  flops and back over the other half, so both of its ends lie near its
  ports. The top's own chain ports take the 10 um of edge just south of the
  spine. The slice's chains loop the same way from its north edge.
* ``check_targets`` holds supply ports to the supply layers, so the top's
  M9 bumps no longer fail ``routing_layers``.

Results
-------

.. list-table::
   :header-rows: 1

   * - fbc_top
     - Run 3
     - Run 4
   * - Worst slack, clk_core (ps)
     - -32.9
     - +34.4
   * - Worst slack, clk_noc (ps)
     - -107.8
     - -94.1
   * - Worst slack, clk_vdec (ps)
     - -65.1
     - +16.3
   * - ``scan_en`` into the slices (ps)
     - -101.9
     - +37.9
   * - ``test_mode`` into the slices (ps)
     - met
     - -100.2
   * - Overflowing gcell edges
     - 292
     - 458
   * - Cells
     - 58,231
     - 62,583
   * - Longest chain
     - 386
     - 396

The far-column paths and the top's scan ports now meet. What is left:

* ``m_axi_arready`` into the read tag FIFO's count, -94 ps: the ready comes
  in at half the period and then passes the push decision and an 8-bit
  adder.
* The chain ends of slices 1 and 5 to their top ports, -64 ps: the slice's
  scan pins lie in the middle of its spine edge, about 250 um from the die
  edge.
* ``test_mode`` now misses into the slices, because its slice budget
  shrank with ``scan_en``'s while the top's tree was built only for load and
  slew.

Tried and dropped
-----------------

* Giving the placer the same 25% reserve of tracks that the congestion
  report uses made it spread the top further. Its wire estimate rose by 6%,
  and 1,952 gcell edges overflowed, against 458 without the reserve.
* With that reserve, a top placement density of 0.40 instead of 0.55 gave
  2,106 overflowing edges against 1,468, and 9% more wire.
