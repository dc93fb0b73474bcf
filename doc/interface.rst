Dijon-FBC interface
===================

Dijon-FBC has one AXI4 master pair towards the NoC, one AXI4-Lite register
slave, a writeback-in pixel stream from the compositor, a scanout-out pixel
stream towards the blender, and a 512-bit write channel of the video decoder
that only passes through. This note gives every top-level port, the register
map and the behaviour that a testbench can check at the ports. The internal
ports of the hardened slice are listed at the end, because the top is timed
against them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 850 MHz core clock (1.176 ns). Pixel streams, codec and line buffers.
   * - ``clk_cfg``
     - in
     - 425 MHz, exactly half of ``clk_core`` and rising with it. Register slave.
   * - ``clk_noc``
     - in
     - 1.0 GHz, asynchronous to the others. AXI4 master.
   * - ``clk_vdec``
     - in
     - 1.0 GHz, asynchronous to the others. Through bus only.
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_noc_n``, ``rst_vdec_n``
     - in
     - Active-low resets, one for each clock, asserted asynchronously and
       released inside the block through synchronizers.

The four clocks run continuously at their rated rates while the block works,
and at the scan rate in scan shift. Every reset must stay low for at least
64 ns while all four clocks run. That
covers two synchronizer stages and the handshake between the ``clk_core`` and
``clk_noc`` halves described in the specification (Resets). A reset of one
clock alone has the effect given there; the ports that it touches behave as
follows.

* ``rst_core_n``: ``wb_tready`` and ``so_tvalid`` are low from the first
  ``clk_core`` edge of the reset until the block is ready again. In-flight AXI
  writes whose address was issued are completed, outstanding reads are
  received and discarded, and no new AXI request is issued until the
  ``clk_core`` side is back. After that, ``wb_`` beats are accepted and
  discarded until one carries ``wb_tuser``.
* ``rst_noc_n``: the NoC is reset with it (it is the AXI4 ARESETn), so every
  outstanding transaction is gone. Both frames are aborted, and traffic
  restarts only after both halves have come back. The ``clk_core`` half goes
  down when it sees the ``clk_noc`` half's flag fall, and the pixel ports
  then stop as for ``rst_core_n``, from the sixth ``clk_core`` edge of the
  reset at the latest.
* ``rst_cfg_n``: it is the ARESETn of the AXI4-Lite link, so the register
  master must be reset with it. The slave drops ``bvalid`` and ``rvalid`` in
  reset. The register file and both pending sets return to their reset
  values at the first ``clk_cfg`` edge of the reset, so a frame enabled after
  ``rst_cfg_n`` without a COMMIT runs at base 0 with 1 x 1 blocks. A frame
  that has started, including one whose ``wb_tuser`` beat was accepted
  before that edge, completes on its shadow copy. No new frame starts until
  software sets an enable again.
* ``rst_vdec_n``: the through bus is emptied. It is the ARESETn of the video
  decoder's write channel, so both its ends are reset with it.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in operation. 1 in scan shift and capture: reset synchronizers are
       bypassed and clock gates are open.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[437:0]``, ``scan_out[437:0]``
     - in, out
     - Scan chains. Chains 48s to 48s+47 belong to slice s, chains 384 to 437
       to the top. Each chain holds at most 400 flops of one clock.

AXI4 master (``m_axi_``, ``clk_noc``)
-------------------------------------

The master has a 40-bit address, a 4-bit ID and 256-bit data. All reads use
ID 0 and all writes use ID 1, so the NoC returns read data and write responses
in issue order. Every burst is INCR with a size of 32 bytes (``AxSIZE`` = 5),
and ``AxLOCK``, ``AxCACHE``, ``AxPROT`` and ``AxQOS`` are 0.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AW
     - ``m_axi_awid[3:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
       ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``, ``awprot[2:0]``,
       ``awqos[3:0]``, ``awvalid``, ``awready``
   * - W
     - ``m_axi_wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, ``wvalid``, ``wready``
   * - B
     - ``m_axi_bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - AR
     - ``m_axi_arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
       ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``, ``arprot[2:0]``,
       ``arqos[3:0]``, ``arvalid``, ``arready``
   * - R
     - ``m_axi_rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``,
       ``rvalid``, ``rready``

Requests that the master issues:

.. list-table::
   :header-rows: 1

   * - Request
     - Address
     - Length
   * - Slot write
     - frame base + 256 n + 64 c + 32 b, beat b of channel c of block n
     - one beat, ``wstrb`` all ones
   * - Header write
     - header base + 32 m, entries 4m to 4m+3
     - one beat, ``wstrb`` covers the frame's entries only
   * - Slot read
     - frame base + 256 n + 64 c + 32 b
     - one beat, or two beats for the last channel's two beats
   * - Header read
     - header base + 256 g, entries 32g to 32g+31
     - eight beats

No burst crosses a 4 KB boundary, because bases are 256-byte aligned. An AW
is issued only with its data beat ready, and ``wvalid`` follows ``awvalid``
within a few cycles without waiting for ``awready``. ``bready`` is 1 except
while ``rst_noc_n`` holds the master in reset.
``rready`` can fall when a slice's two-beat read skid is full, but stays high
at the full-rate workload. An error response (``SLVERR`` or ``DECERR``) sets
STATUS.BUS_ERROR; read data is used as it arrives, and a write is not retried.

The read master grants a slice at most once in eight NoC cycles, and once in
twelve after the slice's two-beat read, so that the slice's skid has returned
a credit before its next beat even when few slices have requests. While
``arready`` stays high and every read's last R handshake comes within 150 ns
of its AR handshake, a slot read leaves the port a fixed number of cycles after
its grant, and two slot reads of one slice are seen at least that far apart.

The master issues no AW while 512 writes lack a response in its own count, so
at most 513 writes await a response at the port. A NoC that tracks writes
must hold that many.

Reads and writes to one address are not ordered against each other. A frame
that is decoded while it is being encoded gives pixels from whichever data
the memory holds, and still gives exactly 64 pixels for every block.

AXI4-Lite slave (``s_axil_``, ``clk_cfg``)
------------------------------------------

``s_axil_awaddr[11:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``,
``bvalid``, ``bready``, ``araddr[11:0]``, ``arprot[2:0]``, ``arvalid``,
``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``, and
``irq`` beside them.

The slave handles one write and one read at a time, and always answers OKAY.
A write takes effect at the ``clk_cfg`` edge that raises its ``bvalid``, one
cycle after both its address and its data have been accepted.
Only whole-word writes are meant; a write with ``wstrb`` not all ones updates
only the bytes that it enables. When a read and a write are accepted in the
same cycle, the write takes effect first and the read returns the new value.
Address bits 1:0 are ignored. An address not in the map reads 0 and ignores
writes.

``irq`` is a registered level: 1 while any STATUS bit 6:0 is set whose
IRQ_EN bit is set.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46424301
     - Block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENC_EN, [1] DEC_EN
   * - 0x008
     - COMMIT
     - WO, reads 0
     - 0
     - [0] ENC, [1] DEC: copy that direction's base, header and geometry
       registers to its pending set
   * - 0x00C
     - STATUS
     - W1C, RO
     - 0
     - [0] ENC_DONE, [1] DEC_DONE, [2] ENC_ABORT, [3] DEC_ABORT,
       [4] HDR_ERROR, [5] WB_FRAMING, [6] BUS_ERROR (all W1C);
       [8] ENC_BUSY, [9] DEC_BUSY, [10] LINK_UP, [11] MBIST_BUSY (RO)
   * - 0x010
     - IRQ_EN
     - RW
     - 0
     - [6:0] enable for STATUS[6:0]
   * - 0x020
     - ENC_BASE_LO
     - RW
     - 0
     - [31:8] frame base bits 31:8; [7:0] read 0
   * - 0x024
     - ENC_BASE_HI
     - RW
     - 0
     - [7:0] frame base bits 39:32
   * - 0x028
     - ENC_HDR_LO
     - RW
     - 0
     - [31:8] header table base bits 31:8
   * - 0x02C
     - ENC_HDR_HI
     - RW
     - 0
     - [7:0] header table base bits 39:32
   * - 0x030
     - ENC_GEOM
     - RW
     - 0
     - [6:0] line width in blocks, [27:16] lines
   * - 0x040 to 0x050
     - DEC_BASE_LO, DEC_BASE_HI, DEC_HDR_LO, DEC_HDR_HI, DEC_GEOM
     - RW
     - 0
     - as the ENC registers, for scanout
   * - 0x060
     - MBIST_CTRL
     - WO, reads 0
     - 0
     - [0] START: run memory BIST in every slice
   * - 0x064
     - MBIST_STATUS
     - RO
     - 0
     - [7:0] DONE for slice 0 to 7, [15:8] FAIL for slice 0 to 7

Bits outside the listed fields read 0 and ignore writes.

Register behaviour:

* A frame uses the shadow copy of its direction's registers, loaded from the
  pending set when the frame starts. Writes to the base, header and geometry
  registers change nothing until COMMIT copies them, all together, to the
  pending set. A COMMIT in the same ``clk_cfg`` cycle as a frame start gives
  that frame the old set.
* The geometry gives the line width W in blocks of 64 pixels and the height H
  in lines. A width of 0 is taken as 1 and one above 120 as 120; a height of 0
  is taken as 1. A frame has B = W x H blocks.
* A hardware event that sets a STATUS bit in the same cycle as a W1C write of
  that bit leaves the bit set.
* ENC_DONE is set when every slot and header write of a frame has its write
  response. DEC_DONE is set when the last ``so_`` beat of a frame is accepted.
* ENC_ABORT or DEC_ABORT is set when ``rst_core_n`` or ``rst_noc_n`` stops a
  frame of that direction that had started. A reset with no frame running
  sets neither. A reset within 12 core cycles of a frame's last write
  response, or within 4 core cycles of its last ``so_`` beat, can set
  ENC_ABORT or DEC_ABORT with or instead of ENC_DONE or DEC_DONE.
* ENC_BUSY is set while an encode frame has started and has neither ended
  nor been aborted, and DEC_BUSY likewise for decode. LINK_UP is set while
  both the ``clk_core`` and ``clk_noc`` halves are up. MBIST_BUSY is set from
  START until every DONE bit is set.
* HDR_ERROR is set when a decoded header entry has a channel length outside
  1 to 64 bytes, a raw channel whose length is not 64, or a Rice channel whose
  64 codewords need more bits than its length holds.
* MBIST_CTRL.START clears MBIST_STATUS. A frame that is already running
  when START arrives runs to its end. The test waits until an encode frame's
  last ``wb_`` beat and a decode frame's last ``so_`` beat have been
  accepted, so an encode frame still short of beats holds it back. Each
  slice then waits until it is idle, tests its four memories and sets its
  DONE bit, with FAIL if any read mismatched. No frame starts from START
  until every DONE bit is set.
* A START while MBIST_BUSY is set is ignored, and a reset during the test
  leaves MBIST_STATUS undefined. A START with MBIST_BUSY clear runs the whole
  test.

Writeback-in stream (``wb_``, ``clk_core``)
-------------------------------------------

``wb_tdata[255:0]``, ``wb_tvalid``, ``wb_tready`` (out), ``wb_tlast``,
``wb_tuser``. A beat holds eight ARGB8888 pixels, pixel 0 in bits 31:0, with
B in bits 7:0 and A in bits 31:24. ``wb_tuser`` marks the first beat of a
frame and ``wb_tlast`` the last beat of each line.

* With CTRL.ENC_EN set and no frame running, a beat with ``wb_tuser`` starts a
  frame. Beats before it are accepted and discarded.
* A frame starts in the cycle that ``wb_`` accepts its ``wb_tuser`` beat, and
  ENC_EN and the pending set are read in that cycle.
* A frame takes exactly 8 B beats, counted from the geometry. ``wb_tuser`` on a
  later beat, or ``wb_tlast`` where a line does not end or missing where it
  does, sets STATUS.WB_FRAMING, and the beat is used as pixel data.
* Beats after the frame's last are discarded until the next ``wb_tuser``.
* Clearing ENC_EN lets the running frame finish.
* The stream sustains one beat a cycle within a frame. Block n of every frame
  goes to slice n mod 8, so when the previous frame's B is not a multiple of
  eight, up to 64 cycles are lost at the start of the next. ``wb_tready`` is
  low during reset.

Scanout-out stream (``so_``, ``clk_core``)
------------------------------------------

``so_tdata[255:0]``, ``so_tvalid``, ``so_tready`` (in), ``so_tlast``,
``so_tuser``, with the pixel layout of ``wb_``.

* While CTRL.DEC_EN is set, frames are decoded back to back, each on the
  pending set as it stands at its start. Clearing DEC_EN lets the running
  frame finish.
* ``so_tuser`` is set on the first beat of each frame and ``so_tlast`` on the
  last beat of each line. Pixels are the decoded blocks in frame order.
* The stream sustains one beat a cycle after the first line of a frame has
  been decoded.

Through bus (``vdec_in_``, ``vdec_out_``, ``clk_vdec``)
-------------------------------------------------------

``vdec_in_wdata[511:0]``, ``vdec_in_wstrb[63:0]``, ``vdec_in_wlast``,
``vdec_in_wvalid`` and the output ``vdec_in_wready``; ``vdec_out_wdata``,
``vdec_out_wstrb``, ``vdec_out_wlast``, ``vdec_out_wvalid`` and the input
``vdec_out_wready``. The bus passes through exactly two register stages, each
a two-entry buffer with a registered ready, so every beat appears at the
output in order, unchanged, two or more cycles after it was accepted, and a
beat is never lost or repeated.

Slice ports (``fbc_slice``)
---------------------------

Every slice input and output is a flop inside the slice. Streams from the top
into a slice use credits: the top sends a beat only while it holds a credit
for that slice, and the slice returns one credit pulse for each entry that it
frees. Credits start at zero, and the slice returns its whole capacity, one
pulse a cycle, once it is out of reset. Streams from a slice to the top are
pulled: the slice pulses ``_avail`` for each item it can deliver, the top
pulses ``_credit`` to take the next item. The slice samples ``_credit`` at
one edge and drives the item and ``_valid`` from the next, so the top samples
them at the second edge after the one that sampled the credit. The top never
takes more items than were announced, so a pulled stream never stalls inside
the slice and beats from different slices never meet on a merge chain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rst_core_n``, ``rst_noc_n``
     - in
     - own
     - synchronous resets from the top's link control
   * - ``px_in_valid``, ``px_in_data[255:0]``, ``px_in_slot[31:0]``
     - in
     - core
     - a writeback beat for this slice; ``px_in_slot`` is bits 39:8 of the
       block's slot address, the same on its eight beats
   * - ``px_in_credit``
     - out
     - core
     - one beat entry freed (capacity 8 beats)
   * - ``px_out_avail``
     - out
     - core
     - the next block can be sent at one beat a cycle
   * - ``px_out_credit``
     - in
     - core
     - send the next beat (eight for each announced block)
   * - ``px_out_valid``, ``px_out_data[255:0]``
     - out
     - core
     - a scanout beat, two cycles after its credit
   * - ``rd_req_avail``, ``rd_req_credit``
     - out, in
     - noc
     - pulled read requests
   * - ``rd_req_valid``, ``rd_req_addr[39:5]``, ``rd_req_len``
     - out
     - noc
     - a read of one (``len`` 0) or two beats
   * - ``rd_beat_valid``, ``rd_beat_data[255:0]``
     - in
     - noc
     - a read beat for this slice, in the order of its requests
   * - ``rd_beat_credit``
     - out
     - noc
     - one skid entry freed (capacity 2 beats)
   * - ``wr_req_avail``, ``wr_req_credit``
     - out, in
     - noc
     - pulled write beats
   * - ``wr_req_valid``, ``wr_req_addr[39:5]``, ``wr_beat_data[255:0]``
     - out
     - noc
     - a write beat and its address
   * - ``hdr_in_valid``, ``hdr_in_data[63:0]``, ``hdr_in_mark``, ``hdr_in_line_last``
     - in
     - noc
     - a header entry for the slice's next block to decode, or, with
       ``hdr_in_mark``, a frame marker whose ``data[39:8]`` is the slot
       address of the slice's first block in the frame
   * - ``hdr_in_credit``
     - out
     - noc
     - one header-cache entry freed (capacity ``HDR_ENTRIES``)
   * - ``hdr_out_avail``, ``hdr_out_credit``
     - out, in
     - noc
     - pulled header entries of encoded blocks, in the slice's block order
   * - ``hdr_out_valid``, ``hdr_out_data[63:0]``
     - out
     - noc
     - a header entry
   * - ``cfg_enc_idle``, ``cfg_dec_idle``
     - out
     - core
     - the encoder, or the decoder and line buffer, hold no block
   * - ``cfg_hdr_error``
     - out
     - core
     - one-cycle pulse for each block that sets STATUS.HDR_ERROR
   * - ``bist_start``
     - in
     - core
     - one-cycle pulse: run March C- once the slice is idle
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - core
     - BIST state; ``done`` and ``fail`` hold until the next start
   * - ``test_mode``, ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     -
     - chains 0 to 33 on ``clk_core``, 34 to 47 on ``clk_noc``
