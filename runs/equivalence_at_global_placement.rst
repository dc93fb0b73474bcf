Equivalence at global placement
===============================

CI proves the slice's netlist at global placement equal to the RTL, after
the scan swap, the stitching and the repair buffers. The scan enable is held
at 0, and the scan outputs are taken off both sides, since the RTL ties them
low and the chains drive them in the layout.

Cause
-----

The first proofs gave no answer. The first register that the checker named
on the reference's side was ``u_control.head_q``, which the header cache
loads. The cache has 47 entries and its read index can pass the last one,
and the line buffer's prefetch has a read of the same kind. Synthesis warns
of both. The reference holds x for such a read, and the proof treated that x
as a fixed but unknown value, which no netlist can match for every value.
Naming the resets did not help.

Fix
---

An x of the reference may now take any value that serves, which is what the
RTL allows. The netlist at global placement then proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Netlist
     - x of the reference
     - Resets named
     - Threads
     - Result
     - Time
   * - synthesis
     - fixed value
     - no
     - 8
     - no answer
     - 11 min
   * - global placement
     - fixed value
     - no
     - 8
     - no answer
     - 7 min
   * - global placement
     - fixed value
     - yes
     - 8
     - no answer, budget used up
     - 18 min
   * - synthesis
     - any value
     - no
     - 4
     - equal
     - 23 s
   * - global placement
     - any value
     - no
     - 4
     - equal
     - 21 s

The checker's lines are in the Log excerpts document (section Equivalence of
the slice at global placement).

Not checked
-----------

* The proof does not look at glitches on clocks and resets, because the
  slice has two clocks.
* The top has not been proved. Its netlist and reference are built the same
  way, with the slices as black boxes.
* A netlist after the clock tree or routing has not been proved.
