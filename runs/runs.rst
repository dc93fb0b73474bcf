Runs
====

Every run below starts from the RTL in ``rtl/`` and the flow SDCs, with
``make top ci-flow`` on four threads. Figures are at the slow corner with
ideal clocks and placement estimates of the wires. The memories have a
typical view only, and the top times the slices by a view of the placed
slice, so every top figure is an estimate. No run has reached the clock tree,
so hold and DRC are not judged yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS clk_core, clk_noc (ps)
     - TNS clk_core, clk_noc (ps)
     - Worst hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - fbc_slice
     - detailed placement
     - 32.7, 100.5
     - 0, 0
     - -6.7
     - 0
     - not run
     - 8,304
     - First placement
   * - 1
     - fbc_top
     - detailed placement
     - -147.9, -230.2
     - -1,161.1, -5,217.2
     - -5.5
     - 225
     - not run
     - 10,379
     - First placement
   * - 2
     - fbc_slice
     - global placement, equivalence
     - as run 1
     - as run 1
     - as run 1
     - as run 1
     - not run
     - as run 1
     - Equivalence at global placement

Cell counts
-----------

Cells are standard cells without taps and endcaps. The top counts its own
cells, the slices being macros there.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesis
     - Placement
     - Flops
     - Taps
   * - fbc_slice
     - 24,000
     - 37,527
     - 39,837
     - 15,922
     - 2,951
   * - fbc_top
     - 16,000
     - 41,862
     - 60,796
     - 17,390
     - 3,722
   * - All levels (8 slices and the top)
     - 208,000
     - 342,078
     - 379,492
     - 144,766
     - 27,330
