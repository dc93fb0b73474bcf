Dijon-FBC specification
=======================

Dijon-FBC is the lossless frame-buffer codec of the cockpit display SoC's
writeback compositor. Composed lines enter on the ``wb_`` stream at eight
ARGB8888 pixels a core cycle, are cut into 64-pixel blocks, compressed and
written to memory through a 256-bit AXI4 master. In the other direction the
block reads compressed frames, decodes them and sends them out on the ``so_``
stream at eight pixels a cycle. Both directions run at full rate at the same
time. Eight identical hardened slices (``fbc_slice``, instances ``u_slice0``
to ``u_slice7``) each encode and decode one pixel a cycle, and the top
(``fbc_top``) holds the bus masters, the register slave, the stream
distributor and collector, and a 512-bit write channel of the video decoder
that crosses the outline. The process is ASAP7 and ``clk_core`` runs at
850 MHz.

The ports and registers are in the interface note (Dijon-FBC interface).

Format
------

Frames and blocks
~~~~~~~~~~~~~~~~~

* A line is W blocks of 64 consecutive pixels, W from 1 to 120 (64 to 7,680
  pixels), and a frame is H lines. Block n of the frame (n = 0 to B-1,
  B = W x H, counted across lines) holds pixels 64(n mod W) to 64(n mod W)+63
  of line n div W.
* Block n is coded by slice n mod 8, so each slice gets one block in eight at
  any width and holds at most 15 blocks (960 pixels) of a line.
* A pixel is 32 bits. Channel c is byte c: 0 blue, 1 green, 2 red, 3 alpha.

Slots and header table
~~~~~~~~~~~~~~~~~~~~~~

* Block n owns the 256-byte slot at frame base + 256 n. Channel c owns bytes
  64c to 64c+63 of the slot.
* The header entry of block n is the little-endian 64-bit word at header base
  + 8 n. Its bits 16c+15 to 16c hold channel c:

  ======  =====================================
  bits    field
  ======  =====================================
  7:0     length in bytes (1 to 64)
  10:8    Rice parameter k (0 for raw)
  11      raw: 1 if the channel is stored raw
  15:12   zero
  ======  =====================================

* Frame and header bases are 256-byte aligned, so no slot, no aligned
  256-byte header burst and no beat crosses a 4 KB boundary.

Channel code
~~~~~~~~~~~~

For each channel of a block, with x(i) its byte in pixel i:

1. Residual r(i) = x(i) - x(i-1) modulo 256, with x(-1) = 0, read as a signed
   byte.
2. Mapped value m(i) = 2 r(i) for r(i) >= 0, and -2 r(i) - 1 otherwise
   (0 to 255).
3. For a parameter k, q = m div 2^k. If q < 8 the codeword is q one bits, a
   zero bit and the k low bits of m, least significant first: q + 1 + k bits.
   Otherwise it is the escape, eight one bits followed by the eight bits of m,
   least significant first: 16 bits. No codeword is longer than 16 bits.
4. The 64 codewords are concatenated in pixel order. Bit j of the substream is
   bit j mod 8 of its byte j div 8. The substream is padded with zero bits to
   a whole byte.
5. The encoder counts the bits for each k from 0 to 7 and takes the smallest k
   among those with the fewest bits. If that count is 512 or more the channel
   is stored raw: 64 bytes, byte i being x(i), length 64, k 0.

A Rice channel has 8 to 64 bytes. The encoder writes the channel's bytes and
zero bytes up to the end of its last 32-byte beat: one beat for a length up to
32 and two above. Beats that a channel doesn't use are not written.

Decoding
~~~~~~~~

A decoder reads the channel's length clamped to 1 to 64 bytes and treats the
substream as those bytes followed by zero bytes. It always produces 64 values
per channel, so a damaged header or slot gives wrong pixels and never a stall.
A raw channel gives its first clamped-length bytes and then zeros. The
conditions that set STATUS.HDR_ERROR are in the interface note.

A codeword whose m exceeds 255, which only a damaged slot gives, counts
modulo 256. Every block decodes on its own, with no state carried between
blocks.

Streams and frames
~~~~~~~~~~~~~~~~~~

The ``wb_`` and ``so_`` streams carry a frame as 8 B beats in raster order,
with pixel 0 of a beat in bits 31:0. Beat 8n+j holds pixels 8j to 8j+7 of
block n. How frames start, end and recover is given in the interface note.

Units
-----

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - Encoder
     - clk_core
     - input FIFO of eight beats (a whole block), block buffer in
       fakeregfile_64x64 (two blocks, two pixels a word), parameter pass on
       the buffer's write stream, four coders and four packers, a write FIFO
       of four beats into clk_noc, and a header FIFO of four entries into
       clk_noc
   * - Decoder
     - clk_noc, clk_core
     - read skid of two beats, staging in fakeregfile_128x64 (four block
       slots) written on clk_noc and read on clk_core, four channel decode
       loops in lock step, inverse prediction
   * - Line buffer
     - clk_core
     - two fakeram_256x128 in ping-pong by line, released block by block,
       a write queue of four words, output prefetch of ten words (40 pixels)
   * - Slice control
     - clk_noc
     - header cache of ``HDR_ENTRIES`` entries (32), fetch engine, staging
       slot accounting
   * - MBIST
     - clk_core
     - March C- over the four memories, with a clk_noc agent for the staging
       write port

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - Distributor
     - clk_core
     - ``wb_`` port buffer, frame and block counting, beats broadcast along
       the spine to the owner slice by credits, slot addresses
   * - Collector
     - clk_core
     - pulls blocks in frame order from the slices' merge chain, an output
       FIFO of eight beats and the ``so_`` port buffer, ``so_tuser`` and
       ``so_tlast``
   * - Read master
     - clk_noc
     - AR issue by round robin over the slices and the header unit, the AR
       port buffer, a tag FIFO in issue order, an R skid and per-slice skid
       credits
   * - Write master
     - clk_noc
     - pulls beats from the slices and the header unit, issues AW and W
       through their port buffers, counts write responses
   * - Header unit
     - clk_noc
     - reads the decode header table in aligned 256-byte bursts and deals
       entries with frame markers and line flags to the slices; gathers
       encode entries in block order and writes whole beats
   * - Register slave
     - clk_cfg
     - AXI4-Lite, registers, pending sets, STATUS and ``irq``
   * - Frame control
     - clk_core
     - shadow copies loaded at frame start, frame commands to clk_noc in
       asynchronous FIFOs, done and abort events
   * - Link control
     - clk_core, clk_noc
     - reset synchronizers and the handshake that resets both halves of every
       crossing together
   * - Through bus
     - clk_vdec
     - two register stages, each a port buffer

Port buffers
~~~~~~~~~~~~

Every port whose valid or ready would reach a wide register's enable meets a
port buffer of two entries instead. The buffer's data registers load on
every cycle that their entry is the free write entry, whether or not a word
comes, and its output is selected by copies of a registered read pointer, one for
every 16 output bits, which synthesis keeps. A port's valid or ready
therefore reaches only the buffer's control registers (pointers, full flags,
open-slot flags, pointer copies, the registered ready and ``out_valid``, and
the load enables of the few control bits) and, at the
collector, the owed-beat count and ``frame_done``. It never reaches a clock
gate's enable. The control bits (``wlast``, ``tlast``, ``tuser``, the W
channel's strobes, the read burst length) load only with a word and are
reset, so that no control output is unknown after reset. The through bus's
strobes travel as data. A buffer passes one word a cycle, and a word written
at one edge is at its output after that edge. Free entries load on every
idle cycle, which adds some idle power but not to the peak. ``in_ready`` is
the registered ready gated by the buffer's reset, so that no word is taken at
an edge at which the buffer is reset. The register slave's ready outputs and
``m_axi_rready`` are gated the same way, and ``m_axi_bready`` is the
clk_noc reset itself. In test mode the gates stay open, because the tester
holds every reset high while shifting.

.. list-table::
   :header-rows: 1

   * - Port
     - Buffer
     - Added latency
   * - ``vdec_in_``, ``vdec_out_``
     - the through bus's two stages
     - none, two cycles from ``vdec_in_`` to ``vdec_out_`` as before
   * - ``wb_``
     - replaces the distributor's input skid
     - none
   * - ``so_``
     - replaces the collector's output register
     - none
   * - ``m_axi_aw``, ``m_axi_w``, ``m_axi_ar``
     - after the master's own register
     - one NoC cycle before the request leaves

The R channel keeps its skid, whose entries now load whenever they are free,
so that RVALID reaches no clock gate. An AW counts as outstanding once it
enters its buffer. The added AR cycle lies before the read beats, so the
decode latency below is unchanged.

Data flow, encode
~~~~~~~~~~~~~~~~~

1. A frame starts in the cycle that the ``wb_`` port buffer accepts its
   ``wb_tuser`` beat. Each buffer entry holds, beside its beat, the pending
   set and ENC_EN of the cycle in which the beat was accepted, and the shadow
   copy and the frame's counters load from the entry when its beat reaches
   the buffer's head. The distributor counts beats from the frame start, so
   it knows block n and its slice, and sends each beat to slice n mod 8 with
   the block's slot address while that slice has credits. A slice returns a
   credit for each beat that leaves its input FIFO.
2. The input FIFO drains two pixels a cycle into the block buffer, 32 cycles a
   block. On that write stream the parameter pass forms each channel's
   residuals and adds up the code length for every k, so the choice of k and
   the lengths are known a few cycles after the block's last word is written.
3. The coders read the block back at one pixel a cycle, 64 cycles a block,
   while the next block is written into the other half. Each coder forms the
   codeword of its channel, and its packer collects codewords into a 256-bit
   beat.
4. A full beat, or the last beat of a channel, enters the write FIFO with its
   address. The write master pulls beats from the slices and issues a
   one-beat AW and W for each.
5. After its last beat, the block's header entry enters the header FIFO. The
   header unit pulls entries in block order from slice n mod 8, four to a
   beat, and writes each beat once it is full or the frame has ended.

Data flow, decode
~~~~~~~~~~~~~~~~~

1. The header unit reads the header table in aligned 256-byte bursts once
   every slice has room for four more entries, and deals entry n to slice
   n mod 8, flagged when it is the slice's last block in its line. A frame
   marker with the slot address of the slice's first block goes ahead of each
   slice's first entry.
2. The slice's fetch engine takes the next entry from the header cache once a
   staging slot is free, and requests each channel's first beat (channel 0 to
   3) and then each second beat. The last channel's two beats go out as one
   two-beat burst when no other second beat comes before them.
3. The read master grants requests round robin over the slices, one request a
   grant, so while all slices have requests, no slice gets more than two of
   any eight beats issued. Returned beats go to the slice's two-beat skid. The
   read master gives a slice a beat only while it holds a skid credit for it,
   and lowers ``m_axi_rready`` when the next beat's slice has none, so no beat
   is ever dropped at any NoC timing.
4. The skid writes one 64-bit word a NoC cycle into the staging slot. A new
   beat's first word is written ahead of the older beat's remaining words when
   the two beats belong to different channels. Words of one channel are
   always written in order. For each channel a Gray-coded count of written
   words crosses to clk_core, so the decoder reads only words that have been
   written, whatever the NoC's spacing.
5. The four channel decode loops run in lock step at one symbol a cycle. Each
   holds a three-word (192-bit) bit buffer refilled by need from the staging
   memory, across block boundaries, with the channel whose buffer is emptiest
   served first. A loop's cycle is the 16-bit window select, a leading-ones
   count, the length add and the pointer add. Each loop also holds the first
   word of the next block outside its three slots, read in cycles that no
   buffer asks for, because a damaged header can make the current block's
   words fill all three slots with bits that its 64 symbols never reach.
6. Inverse prediction rebuilds each channel byte and writes four pixels at a
   time into the line buffer of the current line. When the slice's last block
   of a line is complete, the decoder moves to the other buffer. The decoder
   may write block j of a new line into a buffer as soon as block j of the
   older line there has been read out, because a slice with four blocks in a
   line of 30 needs 256 cycles where the collector gives it 240. Reads win the
   single port, and writes wait in a queue of four words: a read run is at
   most 16 words, during which the decoder delivers at most four.
7. The output side reads a block at four pixels a cycle into the prefetch FIFO
   once the block's last word is in the buffer, whether or not the rest of
   its line is, and announces the block once the FIFO holds 40 of its pixels.
   A line's first block therefore never waits for the slice's later blocks of
   that line. The collector pulls the blocks in frame order at one beat a
   cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Size (um)
     - Ports and clocks
     - Peak power
   * - Block buffer
     - fakeregfile_64x64
     - 8.36 x 28.0
     - write and read on clk_core
     - 0.6 mW
   * - Staging
     - fakeregfile_128x64
     - 8.36 x 33.6
     - write on clk_noc, read on clk_core
     - 0.8 mW
   * - Line buffer (two)
     - fakeram_256x128
     - 16.72 x 84.0
     - single port on clk_core
     - 1.2 mW each

The platform's models of the two register files have the wrong ports, so the
project has its own models of all three macros. Read data is valid only in the
cycle after a read; a write changes only the addressed word, and the
register files write the bits whose ``wmask_in`` is set. Each macro sits in a
wrapper with its BIST multiplexer. The staging memory is the decoder's clock
crossing: its words are read only after the Gray count shows them written.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func and mbist
     - Period, shift
     - Uncertainty, setup and hold
     - Relation
   * - clk_core
     - 1.176 ns
     - 10 ns
     - 35 ps, 8 ps
     - master
   * - clk_cfg
     - 2.352 ns
     - 10 ns
     - 70 ps, 8 ps
     - half of clk_core, an input port
   * - clk_noc
     - 1.000 ns
     - 10 ns
     - 30 ps, 8 ps
     - asynchronous
   * - clk_vdec
     - 1.000 ns
     - 10 ns
     - 30 ps, 8 ps
     - asynchronous, through bus only

The requirements give no rate for the through-bus clock. We take the NoC's,
1.0 GHz, because the bus feeds the NoC. clk_cfg is constrained as a clock
generated from clk_core by a divider of two, so paths between the two are
timed as synchronous. Configuration lives in clk_cfg and is read in clk_core.
Nothing on clk_noc reads a register: the frame commands that the header unit
needs cross in asynchronous FIFOs. Every crossing between clk_core and clk_noc
is a synchronizer of two stages, a Gray count or data held until a
synchronized handshake, and is bounded by ``set_max_delay`` of 1.0 ns.

Clock trees
~~~~~~~~~~~

The four clock pins lie on M7 in the middle of the south edge (integration
notes, Pin map). The slice builds its clk_core and clk_noc trees with the
stock builder, buffers only, within 30 ps of skew and 60 ps of slew, on M4
and above. The top builds two trees for each clock from its pin: one for the
top's own registers, within the same skew, and one for the eight slices'
clock pins that ignores the slices' insertion delay. The earlier of the two
gets delay buffers at its root until the top's mean register arrival and
the slices' (pin arrival plus the slice's own mean, 262 ps for clk_core and
225 ps for clk_noc at SS, as ``make slice-means`` measures it) lie within
15 ps. clk_cfg's tree is delayed at its
pin in the same way until its mean register arrival lies within 15 ps of
clk_core's, so that their paths meet as if on one tree. The insertion delays
at the pins are given in the integration notes (Clocks).

Hold is repaired to 10 ps at both levels. Flat timing reads hold inside a
slice 4 to 6 ps worse than the slice alone, and the top's own paths 5 to
7 ps better, so the slice needs that margin and the top no more. Hold repair
before routing works on estimated clock wires and over-pads some clk_cfg to
clk_core paths, so the routed top takes out hold buffers in front of an
endpoint that misses setup while the endpoint keeps 15 ps of hold at FF.

Resets
------

Each clock has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in the top. ASAP7's scan flops have no
asynchronous reset, so all logic uses synchronous reset behind the
synchronizers, which test_mode bypasses. rst_noc_n and rst_vdec_n are the
ARESETn of their links, so the NoC and the video decoder's channel reset with
them.

The clk_core and clk_noc halves of every crossing are reset together by the
link control in the top. Each half publishes a ready flag, low in reset and
while it drains, and a half comes up only when its own flag and the other
half's synchronized flag are both high. A half that sees the other's flag
fall drops its own. The slices' ``rst_core_n`` and ``rst_noc_n`` are these
"up" states, pipelined. With every reset held for 64 ns, the other half has
dropped its flag and that drop has crossed back before the reset ends, so no
half can come up on a stale flag.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_core_n
     - Pixel ports stop (no ``wb_tready``, no ``so_tvalid``). The clk_noc side
       sees the flag fall, issues no new request, sends the data of every
       write whose AW is out, waits for all write responses, receives and
       discards every outstanding read, and only then resets the slices'
       clk_noc halves and raises its flag. STATUS records an abort only for a
       frame that was running. After release, ``wb_`` beats are discarded until
       one carries ``wb_tuser``.
   * - rst_noc_n
     - The NoC and the AXI master reset together. The clk_core side sees the
       flag fall, aborts both frames, resets the slices' clk_core halves and
       records the aborts. Traffic restarts only when both flags are high.
   * - rst_cfg_n
     - The register file resets. Shadow copies keep their values, so a
       running frame completes; no new frame starts until software enables
       one.
   * - rst_vdec_n
     - The through bus empties. Nothing else is touched.

All four together reset everything; STATUS then shows no abort, because no
frame was running.

Modes
-----

* ``func``: test_mode and scan_en 0. The BIST select of each memory is an
  ordinary timed register, set only while its slice is idle.
* ``mbist``: clocks at their functional rates, and case analysis holds every
  memory's BIST select at 1. The staging memory's write port stays on clk_noc:
  the BIST engine writes it through a clk_noc agent with held address and data
  and a synchronized strobe, and reads it at speed on clk_core. There is no
  clock multiplexer.
* ``shift``: test_mode and scan_en 1, all clocks at 100 MHz.

The flow's own SDC leaves test_mode and scan_en free, so that shift paths get
hold repair and clock-gated registers stay timed. The sign-off modes hold them
by case analysis.

Decode latency
--------------

From a block's last read beat at the ``m_axi_`` port to its last pixel written
into the line buffer is at most 80 core cycles, for a block that its slice's
decoder is waiting for, that is, a block whose slice has finished the block
before it when the block's first beat arrives. No port shows the line-buffer
write, so the bound is checked inside the slice: the testbench times each
block from its last read beat at the port to its last line-buffer write.

The limit is read this way because no design that fetches ahead can meet it
for every block at eight pixels a cycle over a NoC whose latency varies.
Blocks must be fetched ahead and wait in staging behind the block being
decoded, and a queued block starts when the one ahead ends, so its time from
last beat to last pixel is set by that block, not by the decoder. The latency
measurement reports both the bounded figure and the worst over all blocks.

The budget for the far column's slice:

=====================================================  =============
Step                                                   Core cycles
=====================================================  =============
Top read path, 2 NoC cycles                            1.7
Skid and the beat's first word written, 3 NoC cycles   2.6
Gray count synchronized                                3
Staging read on demand                                 2
64 symbols                                             64
Inverse prediction and line-buffer write               3
Total                                                  76.3
=====================================================  =============

Throughput
----------

* Pixels: 27.2 GB/s each way at 8 pixels a cycle. At the least compressible
  content that still codes, a block takes eight beats each way plus a quarter
  beat of header, 88% of a 256-bit data channel at 1.0 GHz.
* A slice has 56 core cycles between its blocks at full rate. The input FIFO
  holds a whole block because the block buffer takes two pixels a cycle and a
  credit needs several cycles to return; with the plan's six beats, the
  seventh beat of each block waited.
* The output prefetch holds 40 pixels because eight beats leave in eight
  cycles while the line buffer gives four pixels a cycle one cycle after the
  read: 40 + 4 x 7 >= 64.
* Up to three blocks a slice are in flight on the read side, which hides up to
  150 ns of NoC read latency at full rate.

RTL freeze
----------

The RTL is frozen at commit 5cf0035. Later RTL changes need a reason
from a report, a review finding or a failing test, and CI runs the line and
branch coverage of the bench from this commit on.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Port buffers at the through bus, ``wb_``, ``so_`` and the AW, W and
       AR channels, and the R skid's entries loaded when free
     - sign-off of run 13 missed setup at SS by 48.5 ps on paths from
       ``vdec_out_wready``, ``m_axi_awready`` and ``m_axi_arready`` to
       hundreds of register enables across the die. ``m_axi_wready``,
       ``m_axi_rvalid``, ``so_tready``, ``wb_tvalid`` and
       ``vdec_in_wvalid`` had the same structure (a port's handshake on the
       enables of 256 to 577 registers). Run 13 met them, but buffering alone
       had left the same structure failing at the other three ports in runs
       10 to 13, so they were changed in the same way.
   * - Reset of the stream outputs' control bits (``so_tlast``,
       ``so_tuser``, ``vdec_out_wlast`` and the others that a port buffer
       carries)
     - the four-state reset run failed on the RTL: ``so_tlast`` and
       ``so_tuser`` were unknown until the first scanout beat and
       ``vdec_out_wlast`` for 3.3 ns after the release
   * - ``scan_in`` and ``scan_out`` widened from 432 to 438 chains (chains
       384 to 437 at the top)
     - the targets check of run 17a found the top's clk_core chains at 416
       flops and clk_noc's at 422, over the limit of 400, once the port
       buffers had brought the top to 19,621 flops

The outline follows from the frozen RTL's slice:

======================================================  ===========
Item                                                    um2
======================================================  ===========
Cells at synthesis (38,231 cells, 15,791 flops)         6,928
Scan flops, 0.073 um2 more a flop                       1,153
Placement repair, about 4%                              323
Macros (4) and taps                                     3,389
Total at placement                                      11,793
Core at 53% utilization                                 22,251
Core drawn (154.224 x 144.99 um)                        22,361
======================================================  ===========

The slice therefore stays 156.384 x 147.15 um with its 1.08 um pin margin,
and the die 677.97 x 372.6 um. The placed slice of the frozen RTL fills 52.7%
of its core (check_targets at placement), and the routed slice 57.2%, after
the clock trees, hold buffers and repairs.

Floorplan
---------

The die is a rectangle of 677.97 x 372.6 um (1.82:1). The eight slices stand
in two rows of four, slices 0 to 3 in the south row (R0) and 4 to 7 in the
north row (MX), so that every slice's pins face the east-west spine between
the rows. A slice is 156.384 x 147.15 um, sized from its first synthesis at
53% utilization, and channels between slices are 10.8 um (12 um at most).
The plan's 130 x 122 um slice and 576 x 318 um die assumed 24,000 cells a
slice; the outline follows the RTL's area (Size, and the run record First
placement).

* The spine is 68.05 um high. The plan counted about 1,350 wires between the
  middle columns, which needs about 64 um of M4 and M6 with room for local
  nets; the placed top has about 2,200 crossing its west half, because the
  read and write sides of the AXI logic sit there, and the spine was raised
  by 15 rows (run record Spine height and the shared copies).
* AXI and register ports face west toward the NoC bridge; the pixel streams
  face east toward the blender.
* Inside a slice the two line-buffer macros stand side by side at the edge
  away from the spine, pins toward the logic. The two register files sit near
  the spine edge, where their data enters. Slice pins lie on M5 and M3 along
  the spine edge, grouped by interface.
* Read beats and writeback pixels are broadcast from their edge, with exactly
  one register stage between the port register and a slice's input flop. That
  stage is copied for groups of columns, so that each copy sits near the
  slices that it feeds. Scanout beats and write beats are pulled along merge
  chains with one register a column.
* The through bus crosses both slice rows on M7, with its two register stages
  and its ready path in the spine. Its pins spread over the slice columns on
  the south and north edges. Top power via stacks into the slices leave at
  least 75% of the M7 tracks above a slice free.
* Slices route on M1 to M6, the top on M1 to M7, and M8 and M9 carry only
  power.

Power grid
----------

* Slice: M1 rails, M5 and M6 straps, and M5 grids over the SRAMs' M4 pins. The
  M6 straps are the slice's supply pins. No cell sits on an M1 rail more than
  2.0 um past the last M5 stripe of the rail's net, which the SRAM grids' halo
  cuts beside each SRAM.
* Top: M8 and M9 meshes, and M7 only to reach the slices' M6 and the spine's
  cells. VDD and VSS bumps lie on a 50 um pitch in a checkerboard over the
  outline, each a pad of M9, and are the only sources named to sign-off.
* Static IR drop must stay within 3% per rail at 1.25 times peak-workload
  power. The drops of the levels add, so at peak the top may drop 1.6% and a
  slice 0.8%, 2.4% together and 3.0% at 1.25 times.
* Peak workload: both directions at eight pixels a cycle on content that codes
  just under raw size, with the through bus toggling every cycle. The SRAMs
  count at 1.2 mW for each 256x128, 0.8 mW for each 128x64 and 0.6 mW for each
  64x64, 30.4 mW in all.

Test
----

* Full scan: every flop but the reset synchronizers' is a scan flop. Chains
  hold at most 400 flops and never mix clocks, so no lockup latch is needed.
  Slice chains come out to top-level ``scan_in`` and ``scan_out`` ports.
* Every clock gate's test enable takes test_mode.
* Memory BIST runs March C- over each slice's four memories and is started and
  read through registers.

Size
----

The estimate was 24,000 placed cells a slice and 16,000 in the top, 208,000
in all, with about 2,300 through-bus flops in the top. The first placement
(run records, First placement) gave 39,837 cells a slice with 48 header-cache
entries and 60,796 in the top, 379,492 in all. The header cache size
``HDR_ENTRIES`` (32 to 64 accepted) is therefore set to 32, the value nearest
to the estimate. The count stays above the estimate, because the memory
widths and the crossings need more flops than were planned:

* the input FIFO holds a whole block (2,048 data flops), so that a credit can
  return before the block's last beat
* each packer holds one 256-bit beat and the write FIFO four more, with
  addresses
* the header cache holds 66 bits an entry (the marker and line flags with the
  entry)
* the top's read side keeps 192 tags and an eight-beat header burst buffer,
  and its write side a nine-beat buffer, which the NoC latency and the pull
  round trip set
* the port buffers add 1,143 flops at the top (19,621 in run 17 against
  18,478 in run 13), most of them in the AXI master's AW, W and AR buffers

In run 18 the slices hold 38,231 cells each after synthesis, 40,756 placed
and 50,131 routed, and the top 42,764, 57,936 and 101,842: 348,612 after
synthesis, 383,984 placed and 502,890 routed in all. Hold buffers are most
of what routing adds at the top (28,488 of 43,906), on its ports and its own
scan paths (runs, Top clock structure).
