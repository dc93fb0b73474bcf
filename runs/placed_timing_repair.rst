Timing repair on the legal placement
====================================

The misses left after run 4 (run records, Spine copies, test control budget
and scan loops) were long wires driven by chains of small buffers: the top
tree of ``test_mode``, the chain ends of slices 1 and 5, and the ready inputs
of the AXI master. The repair inside global placement buffers for slew, load
and fanout only, so nothing sized those wires for slack.

Cause and fix
-------------

On the path from ``u_slice1/scan_out[45]`` to its port, for example, an x2
buffer drove 39 fF with a 194 ps slew, and the wire after it took 120 ps.
Detailed placement now legalizes, repairs timing on the legal placement and
legalizes the new cells again. The repair sizes and buffers only, with pin
swaps and gate cloning off, so that the logic stays as synthesized. It runs
at both levels. The slice, which already met, changes little.

Results
-------

.. list-table::
   :header-rows: 1

   * - fbc_top
     - Run 4
     - Run 5
   * - Worst slack, clk_core (ps)
     - +34.4
     - +95.3
   * - Worst slack, clk_noc (ps)
     - -94.1
     - -34.3
   * - Worst slack, clk_vdec (ps)
     - +16.3
     - +98.4
   * - Worst slack, all groups (ps)
     - -100.2
     - -34.3
   * - Total negative slack, clk_noc (ps)
     - -989.6
     - -116.1
   * - SLVT cells
     - 2,207
     - 2,824
   * - Overflowing gcell edges
     - 458
     - 1,102

The only misses left are ``m_axi_arready`` into the read master's tag FIFO
count, queue count and free count, at most -34 ps, within the 5% that the
placement stage may leave. The repair removed 4,074 buffers, inserted
1,342 and resized 24,404 cells, and the larger cells took more tracks:
the overflow grew to 1,102 edges, mostly in the spine between x = 125 and
250 um. Run 6 takes that on.
