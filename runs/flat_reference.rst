Flat timing and the port budgets' reference
===========================================

Run 17 met setup at the top's sign-off (+6.6 ps) but missed it in flat
timing by 38.0 ps at SS in func and mbist, on two paths from slice 5's last
scan flops through its ``scan_out[29]`` and ``scan_out[32]`` pins to the
top's ``scan_out[269]`` and ``scan_out[272]``. We traced the 40 ps on run 17's
layout (rebuilt from commit d29f255, with the same flat figure) and rebuilt
the top with the fix as run 18a.

Cause
-----

The launch side agrees. The two models put the arrival at
``u_slice5/scan_out[29]`` at 976.7 ps (the slice's view) and 972.0 ps (flat),
and at the port at 1392.8 and 1388.9 ps. The view is pessimistic by 4 ps
there.

The capture side differs. The port budgets count from the register at the
mean clock arrival of each clock, which the constraints pick on the built
trees. With the slices as views, the timer sees only the top's registers and
picks ``u_collector.g_entry[7].entry[164]``, clocked at 1867.9 ps. Flat
timing sees the slices' registers too and picks
``u_slice3/u_encoder.u_output.g_context[1].fields[21]``, clocked at
1824.7 ps. Every ``clk_core`` output budget is therefore 43.2 ps shorter in
flat timing. On ``clk_noc`` the flat reference is 52 ps later, so its
outputs gain and its inputs lose that much.

.. code-block:: text

   view:  1867.91 ^ u_collector.g_entry[7].entry[164]$_DFF_P_/CLK
          -470.40 output external delay     1394.10 required   slack   +1.31
   flat:  1824.74 ^ u_slice3/u_encoder.u_output.g_context[1].fields[21]$_DFF_P_/CLK
          -470.40 output external delay     1350.93 required   slack  -37.99

The slack at slice pins that end at ports follows the reference. It differs
by +41 ps (``clk_core``) and -52 ps (``clk_noc``) for every slice alike,
while pins that end at top registers differ by 4 ps or less. The view is
therefore not the cause, and sign-off's figure is not corrected.

Fix
---

The block's budgets belong to all its registers, the slices' included, so
flat timing's reference is the one that the SoC meets. Sign-off can't see
it, because the slices are views there. The top's flow SDC therefore takes
50 ps off every ``clk_core`` output budget (43.2 ps and some margin), and
the flow repairs those paths against it. Sign-off and flat timing keep the
specification's budgets. The other clocks' outputs and every input already
meet in flat timing, so they keep their budgets in the flow too.

We also added ``make slice-view-pins``, which compares the slice's views
with flat timing at every class of slice pin by arrival and required times,
which the port reference does not move.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18a
   * - Router's final report, setup and hold (ps)
     - +0.9, +13.0
     - +1.7, +11.8 (with the 50 ps taken off)
   * - Flat timing, func and mbist at SS, setup (ps)
     - -38.0 (TNS -83.8)
     - +1.2
   * - Flat timing, func and mbist at FF, setup (ps)
     - met
     - +192.0
   * - Flat timing, shift at SS and FF, setup (ps)
     - met
     - +62.3, +502.5
   * - Flat timing, worst hold at SS and FF (ps)
     - +0.2, +3.0
     - +26.5, +8.5

Views against flat timing by class of slice pin, run 18a, largest optimism
of the view in ps (at most 5 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - 2.7 (``px_in`` inputs)
     - 3.1 (``bist`` outputs)
   * - FF
     - 1.2 (``px_in`` inputs)
     - 1.6 (``px_out`` outputs)

Every one of the 25 classes passes at both corners. Outputs arrive 1 to 4 ps
later in the view than in flat timing, for every pin of a class alike, so the
view is slightly optimistic for input setup and output hold and slightly
pessimistic for the other two. 264 pins are untimed in func mode and listed
by the check (``scan_en``, ``test_mode``, the 20 constant ``hdr_out_data``
bits, the 8 unread ``hdr_in_data`` bits, and ``bist_busy``, ``cfg_dec_idle``
and ``cfg_enc_idle``, which drive nothing in the top).

The flat figure at SS has only 1.2 ps to spare. It is the figure of the
release run that counts, in Closing sign-off.
