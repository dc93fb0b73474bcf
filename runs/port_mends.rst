Release 1.4: frame start, scanout rate, MBIST and resets at the ports
=====================================================================

Release 1.3 broke four rules at its ports, and two of its constraints or
waivers claimed more than they gave. We mended each at its cause in the
RTL, the constraints or the sign-off configuration, added a bench test for
each port rule that fails on release 1.3's RTL, had the changed units
reviewed, and rebuilt both levels in one new run. No ECO was made, so no
ECO script belongs to this release.

Causes and mends
----------------

Frame start at ``wb_``. The distributor decided a frame's start, and read
ENC_EN and the pending set, when the ``wb_tuser`` beat reached the head of
the two-entry ``wb_`` port buffer with a credit for slice 0. Under NoC
back-pressure that beat waited behind the previous frame's last beats for
hundreds of nanoseconds, while the shadow copy and the distributor's
counters followed the pending set. A COMMIT, a cleared ENC_EN or
``rst_cfg_n`` in that time gave the frame the next set, discarded it, or
lost it. Each buffer entry now holds, beside its beat, the pending set and
ENC_EN of the cycle in which ``wb_`` accepted it, and the counters, slot
copies and shadow load from the head entry. ENC_BUSY also covers a started
frame whose beats are still in the buffer, and a copy of that flag without
reset holds ENC_BUSY a cycle longer, so that a reset right after the
acceptance sets ENC_ABORT.

Scanout rate at 9 to 11 blocks a line. The line buffer announced a block
only once the whole line of its half was written, so a line's first block
waited for its slice's later blocks of that line. At these widths that
slice could not get far enough ahead, and ``so_`` fell to 7.4 pixels a
cycle. The output side now reads and announces each block once the block
is written. With the read and the decoder's writes then sharing the half
of the line being read out, a read that only fills the FIFO ahead gives
the half to a queued write, which keeps the decode-latency bound with
``so_`` stalled.

MBIST with frames in flight. Frame control pulsed ``bist_start`` to every
slice at START, and each slice began as soon as it held no block, though
blocks of a running frame were still to come. START now waits until no
frame that started before it can send a slice another block, and three
quiet cycles more. A START while MBIST_BUSY is set is ignored, and START's
own cycle starts no frame.

Ready outputs in reset. The synchronized reset asserts at once, but the
port buffer's registered ``in_ready`` reset only at the next edge, so
``wb_`` handed over a beat at the first ``clk_core`` edge of
``rst_core_n`` and the block dropped it. The same held for
``vdec_in_wready``, the register slave's readies and ``m_axi_rready``, and
``m_axi_bready`` was tied high. Each ready is now gated by its reset, and
``m_axi_bready`` follows the ``clk_noc`` reset. In test mode the gates stay
open, because the tester holds the resets high while shifting; without
that, the reset's 1 ns bound against the 4 ns output budget of scan shift
left -3.4 ns on the seven outputs (run 29).

Gray-coded crossings. The constraints bounded every crossing path to
1,000 ps with clock latency ignored and claimed that this kept a Gray
count's bits within a cycle, which it does not. Each Gray bus now has a
bound of 600 ps of path delay, which leaves 400 ps of clk_noc's period and
576 ps of clk_core's for the clock skew across the bus's launch and
synchronizer flops. ``make gray-skew`` measures the delay and the skew,
clock arrivals included, on the final layout (below).

MBIST crossing waiver. The slice's waiver for the BIST select, strobe and
acknowledge said that each toggles once. The strobe toggles for every
staging write and the acknowledge returns each, and the select shares one
synchronizer with the strobe. The reason now states the handshake and the
order that makes the shared synchronizer safe.

Tests
-----

Each test below fails on release 1.3's RTL with the release 1.4 bench and
passes on release 1.4's (the simulator; the same in Verilator for the
sign-off bench). Sign-off allows twelve bench runs, so a run now names
several tests, which follow each other after one reset.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Test (run)
     - What it checks
     - On release 1.3's RTL
   * - frame_start (registers,frame_start)
     - cases a to c: a frame taken under a slow NoC keeps its set through
       a COMMIT, a cleared ENC_EN and ``rst_cfg_n``
     - ``slot write to 0010400100: block 1, beat 0 of the opaque frame 3x1
       ... went to the slots of the escape frame 4x1``
   * - scanout_rate (widths,scanout_rate)
     - ``so_`` after the first line at 9, 10 and 11 blocks a line
     - ``so_ sustained 7.405, 7.423 and 7.489 pixels a cycle at 9, 10 and
       11 blocks a line, below 7.95``
   * - mbist_frames (mbist,mbist_frames)
     - START against running decode and encode frames, every pixel and
       write checked; START at -1 to +2 cycles from a ``wb_tuser``
       acceptance; a second START before DONE
     - ``so_tdata on the first beat of a frame: expected bd83...b937, got
       xxxx...``
   * - reset_ports (resets,reset_ports)
     - ``rst_core_n`` and ``rst_noc_n`` at random phases with ``wb_tvalid``
       high; ENC_ABORT for resets right after a ``wb_tuser`` acceptance
     - ``wb_tready high at clk_core edge 1 of rst_core_n, and wb_ took a
       beat``
