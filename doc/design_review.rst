Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: full-rate operation, limits, errors and
mode changes, and the budgets. Each fault below was shown with a failing case
and the plan was fixed. A second reading of the plan added the cases S1 to S6.
The bench runs named in the last column are those of the top-level testbench
(tb/fbc_tb.sv).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The staging memory takes one 64-bit word a NoC cycle. With one read ID
       per slice, a slice's eight beats can return back to back, the two-beat
       skid fills, and RREADY falls three cycles in four: decode drops to
       about 2.9 pixels a cycle.
     - serious
     - One read ID, so data returns in issue order. Per-channel requests of
       one or two beats granted round robin over the slices, so no slice gets
       more than two of any eight beats while all have requests. Per-slice
       skid credits in the read master.
     - run workload (7.95 pixels a cycle and an assertion that RREADY never
       falls while data is offered); run axi (frame end with one slice left)
   * - R2
     - Round robin per line loses rate at common widths: a 1,920-pixel line
       gives slices 0 to 5 four blocks and 6 and 7 three, 7.5 pixels a
       cycle; 1,280 pixels give 6.7.
     - serious
     - Block n of the frame, counted across lines, goes to slice n mod 8.
     - run widths (1,920 and 1,344 pixels, at least 7.95 each way)
   * - R3
     - A register stage at each slice column and a fixed four-way rotation of
       staging reads make the far column's latency 81.8 cycles; writing
       words in arrival order makes it about 92.
     - serious
     - At most one spine stage to a slice; a new beat's first word goes ahead
       of an older beat of another channel; the emptiest channel gets the
       next staging read; first beats of all channels before second beats.
       Budget 76 cycles (Decode latency in the specification).
     - run workload, decode latency. Each block is timed in core cycles
       from its last beat on the R channel to the last of the 16 four-pixel
       words that its slice writes into the line buffer, which the memory
       model counts. The run fails above 80 cycles for a block whose slice
       had finished the block before it when the block's first beat came.
       A second frame, of one-beat channels behind a 400-cycle NoC latency,
       makes a quarter of its blocks wait, the far column's included.
   * - R4
     - With a two-word bit buffer the decode loop idles one to four cycles at
       block ends and after runs of short codes (opaque alpha, k = 0):
       7.5 to 7.88 pixels a cycle.
     - serious
     - Three-word (192-bit) bit buffer per channel, refilled by need across
       block boundaries.
     - run content (flat, opaque, one-bit codes, escapes, at least 7.95)
   * - R5
     - The plan first measured the 80-cycle limit only for blocks that did
       not queue; a queued block lands about 110 cycles after its last beat.
     - serious
     - No design change: no design that fetches ahead meets the literal
       reading at eight pixels a cycle over a NoC of varying latency. The
       specification states the reading and the reason, and the measurement
       reports both the bounded figure and the worst block.
     - run workload prints both figures of that measurement,
       decode_latency_bounded_max for the blocks that the decoder waited for
       and decode_latency_worst over every block of the two frames
   * - R6
     - A reset of one domain alone cuts AXI bursts: rst_vdec_n clears beats
       that the NoC waits for, rst_noc_n leaves stale read beats in the NoC,
       rst_core_n flushes part of a burst whose AW is out.
     - serious
     - rst_noc_n and rst_vdec_n are the links' ARESETn. Every write is one
       beat whose AW goes out with its data ready. The link control drains
       the clk_noc side before resetting it and resets both halves of every
       crossing together.
     - reset runs (each alone at 64 ns, all together); the bench's AXI
       checker counts every burst's beats
   * - R7
     - A configuration reset or a base write changes a running frame: a block
       written just after rst_cfg_n lands at address 0 + 256 n.
     - serious
     - Shadow copies in clk_core, loaded at frame start from a pending set
       that only COMMIT changes.
     - reset run for rst_cfg_n; run registers (writes outside the frame
       buffer and header table fail)
   * - R8
     - Header bursts of one line cross 4 KB (line 4 of a 7,680-pixel frame
       spans bytes 3,840 to 4,799), and a slot at base 0x...F80 crosses too.
     - serious
     - The header table is read in aligned 256-byte bursts that ignore line
       boundaries, and bases are 256-byte aligned.
     - run axi (bases just below a 4 KB boundary; the checker fails a burst
       across 4 KB)
   * - R9
     - A spine of 48 um gives about 1,312 east-west tracks after derating,
       below the 1,350 wires that pass between the middle columns.
     - serious
     - Spine of about 64 um, slices of about 130 x 122 um, die about
       576 x 318 um.
     - first top placement and global route (congestion map and overflow in
       the run record)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The BIST select held by case analysis in func was never timed.
     - minor
     - An ordinary timed register in func, set only while the slice is idle;
       held at 1 only in mbist.
     - func timing; run mbist after traffic
   * - M2
     - Full credits at reset release let a beat reach a slice still in reset.
     - minor
     - Credits start at zero and each slice returns them once out of reset.
     - reset runs (an access in the first cycle after each reset)
   * - M3
     - Releasing all resets together could set STATUS abort at power-on.
     - minor
     - Abort only while a frame is active.
     - reset run with all resets together checks STATUS
   * - M4
     - In shift mode the flow's timer leaves clock-gated registers untimed,
       because ASAP7's ICG held open by test_mode passes no edge in the
       timer.
     - minor
     - The flow's SDC leaves test_mode and scan_en free; sign-off's modes
       hold them.
     - sign-off timing in shift mode
   * - M5
     - The slice's flop estimate was below what the memory widths force, and
       placed cells were not counted.
     - minor
     - About 9,000 flops a slice, 208,000 counted on placed cells, and
       ``HDR_ENTRIES`` set from the first placement.
     - cell counts at first synthesis and placement in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a frame's end only slice 7 has reads left. The two-in-eight spacing
       either hangs it, or spaces its reads so that a stalled NoC returns
       them back to back and the third beat finds the skid full.
     - serious
     - The spacing is a property of round-robin grants, never a blocking
       rule. The read master keeps each slice's skid credits and lowers
       RREADY when the next beat's slice has none.
     - run axi (frame end with one slice left, NoC stalls then back-to-back
       returns)
   * - S2
     - One Gray write pointer for the staging memory cannot tell which words
       are valid when a newer beat's first word overtakes an older beat.
     - serious
     - A Gray-coded word count per channel crosses to clk_core, and a word
       overtakes only words of other channels.
     - run axi (irregular read-data spacing, every pixel checked)
   * - S3
     - rst_noc_n alone clears the clk_noc half of a write FIFO while the
       clk_core half keeps its pointer, so stale beats are written after
       release and scanout waits for reads that are gone.
     - serious
     - The link control resets both halves of every crossing together and
       aborts both frames; traffic restarts when both halves are ready.
     - reset run for rst_noc_n (no write after release that the model does
       not expect, scanout recovers)
   * - S4
     - A frame start between two register writes loads a mixed set of
       addresses, so pixels go to one buffer and headers over another.
     - serious
     - COMMIT copies all of a direction's registers to a pending set at
       once; a frame start loads its shadow copy from that set.
     - run registers (second set programmed while frames run)
   * - S5
     - A header that does not match its slot (a frame read while it is
       encoded, or after an abort) leaves the decoder waiting for a beat that
       was never requested, and scanout hangs.
     - serious
     - Lengths are clamped to 1 to 64 bytes, data past the length reads as
       zero, every block gives 64 pixels, and STATUS.HDR_ERROR is set.
     - run damaged
   * - S6
     - After rst_core_n alone the compositor still offers a mid-frame beat;
       waiting for a frame start hangs, taking the beat as pixel 0 shifts
       the frame.
     - serious
     - After rst_core_n, beats are accepted and discarded until one carries
       wb_tuser.
     - reset run for rst_core_n with a source that is not reset

Changes after the RTL freeze
----------------------------

Each change to a unit's structure after the freeze was checked against the
requirements, the specification and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Change and finding
     - Severity
     - Resolution
     - Check
   * - R1
     - Port buffers at the through bus, ``wb_``, ``so_`` and the AW, W and
       AR channels (specification, Port buffers). No functional fault was
       found: no word lost, repeated or reordered from any state, full rate,
       registered valid and ready, two cycles through the through bus, and
       the outstanding, barrier, owed and quiet counts hold. The finding was
       the output multiplexers' select, one register on up to 576 loads,
       which the placed run 14 showed missing by 263 ps.
     - risk
     - A copy of the read pointer for every 16 output bits, and placement
       regions beside the pins (run 15).
     - placed and routed timing of the output ports; bench runs for the
       through bus's latency and stalls
   * - R2
     - The same change adds about 980 flops at the top, most of them at the
       west end of the spine.
     - risk
     - Kept: the spine's congestion is judged at global route in run 15.
     - global route overflow
   * - R3
     - Wording: which registers a handshake reaches, the through bus's
       strobes (data, not reset), the collector's places, the AW buffer's
       control bit, and the reasons for the ports that had not failed.
     - note
     - Specification and comments corrected.
     - none

Findings on the plan of release 1.1
-----------------------------------

Five findings on the plan to rebuild the top's clock structure and hold
repair (release 1.1), each with the run or check that answers it. The runs
are in the record of the rebuild (runs, Clock trees and hold repair at the
top).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Finding
     - Severity
     - Resolution
     - Check
   * - R1
     - The ports' minimum delays are the specification's limits (0), so the
       port class of hold buffers falls only with less latency and less
       spread at the port registers.
     - risk
     - No budget or minimum delay eased. The top's registers arrive 374 to
       527 ps after the clk_core pin at SS (run 22e) against 554 to 748 ps
       (run 21), and hold repair may use delay cells.
     - port class: 3,421 hold buffers in run 22e against 6,972 in run 21
   * - R2
     - Hold repair on estimates of global routes overstates the top's clocks
       (run 16: 667 to 981 ps on estimates against 614 to 841 ps at the tree
       stage), and an idea judged there is judged wrongly.
     - serious
     - The top's estimates follow the kit's extraction rules. On run 21's
       global routes they read clk_core 356 to 740 ps at SS, against 440 to
       909 ps from the table alone and 363 to 748 ps extracted.
     - the calibration on run 21's routes; hold buffers at the tree, global
       route and routed stages of runs 21 and 22a to 22e
   * - R3
     - Two means: sign-off at the top counts the port budgets from the top's
       own registers, flat timing and the SoC from all registers, most of
       them the slices'.
     - serious
     - The slices' clock pins get a tree of their own, balanced so that both
       means meet at SS; the flow's port margins come from the measured gap
       by clock and corner (``constraints/fbc_top.flow.sdc``).
     - flat timing prints both means by clock, mode and corner, and passes
       in every mode at SS and FF
   * - R4
     - The clk_cfg window was given in one direction only (21.6 ps late,
       run 18).
     - serious
     - The constraints time the paths both ways with clk_cfg up to 100 ps
       late and 50 ps early, at every corner and mode.
     - flat timing's window line at SS and FF; sign-off slack
   * - R5
     - A balanced SoC presents clk_cfg early by the difference of the
       means, and a moved insertion delay changes its port budgets.
     - risk
     - clk_cfg's mean is kept at clk_core's at SS; the new insertion delays
       by clock and corner are published as a change of the interface.
     - integration notes, Clocks; flat timing's means

Findings on the plan of release 1.2
-----------------------------------

Five findings on the plan to measure crosstalk at both levels and cure
what it shows (release 1.2), each with the run or check that answers it.
The runs are in the record of the measurement (runs, Crosstalk at both
levels).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Finding
     - Severity
     - Resolution
     - Check
   * - R1
     - The through bus couples to the slices' M6 below, not to itself, and
       neither level's extraction sees it.
     - serious
     - Counted and bounded. Over each slice the top runs 137 to 144 M7
       nets for the slice's height, with only 16 to 35 pairs of wires
       within the rules' reach of each other (197 in all). A slice of each
       row extracted with those wires over it: they couple 824 to 841 fF
       to 7,400 to 7,506 of the slice's nets, at most 0.0717 fF a micron,
       and put a load pin of the slice's up to 12.3 ps later quiet (24.6 ps
       switching). The top's bound with that coupling: late edges up to
       53.3 ps later, early ones up to 42.0 ps sooner (run 25).
     - ``make crosstalk``: the pair count, the two context extractions and
       the top's bound over the slices
   * - R2
     - The noise cures are one switch whose cost breaks the cell budget.
     - serious
     - They stay off. The victims are named by the check (the ten worst on
       the worst paths of each session, the glitch estimate's nets over the
       limit); the cures tried were the steps' timing with crosstalk, the
       wide rule for long late nets, twice the spacing on long nets and on
       clock nets (runs 24a to 24d). None met the aim at the top, and each
       added 24,000 to 33,000 hold buffers there (89,148 to 97,997 cells
       against 67,610), so release 1.2 keeps release 1.1's layout.
     - the victims and glitch lines of ``make crosstalk``; the attempts'
       cell counts (runs, Crosstalk at both levels)
   * - R3
     - Turning the coupling factor off changes more than crosstalk.
     - risk
     - The check times both models in one session under the tool's aim,
       with the coupling factor, the data factors and the fitted terms
       equal, and toggles the crosstalk terms alone; the plain figures
       equal the timer's without the aim in every session. On the slice's
       uncoupled nets the wires into gates change by 0.00 ps; at the top
       by up to 17.8 ps (the model counts more than their neighbours there),
       and with the fitted terms on by up to 25.4 ps (slice), so those stay
       off. The model's term at register inputs is the clock path's
       coupling: +94.1 ps at the top's worst register, +2.3 ps with its
       clock nets set aside (run 26).
     - the model, isolation and register-term lines of ``make crosstalk``
   * - R4
     - The clock nets may already carry a rule, and a change moves the
       interface.
     - risk
     - Read: the slice's clock nets carry the tree builder's double spacing
       on 29 of 1,220 nets, the top's on 502 of 1,631; the leaves none.
       Spacing every clock net without a rule (run 24d) left the register
       term at 65 to 96 ps, so no rule was changed, and the clock tables of
       the integration notes stand as release 1.1's.
     - the check's clock-rules and insertion lines; run 24d
   * - R5
     - The layout tool's own commands belong in tools/.
     - risk
     - The mending pass, the extraction rules of the estimates, the noise
       cures, the steps' timing model and the crosstalk measurement are
       hooks in ``tools/``. A search of ``flow/``, ``constraints/`` and
       ``doc/`` for the tool's own commands and message numbers finds
       none.
     - the search (release 1.2's commits)

Findings on the plan of release 1.3
-----------------------------------

Five findings on the plan to rebuild both levels at the causes of the
crosstalk misses (release 1.3), each with the run or check that answers
it. The runs are in the record of the rebuild (runs, Crosstalk: both
levels rebuilt at the causes).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Finding
     - Severity
     - Resolution
     - Check
   * - R1
     - The register term was aimed at one register, and the classes'
       margins are too small for it.
     - serious
     - The check measures the term at every data input and prints its
       maximum by clock, and each class's budget: plain slack less that
       maximum, the bound over the slices and the victims' push. On run
       25 the top's classes were short by 250 to 580 ps at SS, and by 150
       to 500 ps with the term at its aim; the victims' push was the larger
       part, so drive on the long nets came first (run 27b). The term's
       maximum by clock in run 27: 96.0 to 133.7 ps at the top, 25.7 and
       42.4 ps in the slice, over its aim.
     - the budget and term-by-clock lines of ``make crosstalk``; the
       budget table of run 25
   * - R2
     - Coupling was judged before the wires that cause it exist.
     - serious
     - Each attempt (27a to 27c) was detail-routed and extracted, and
       judged by the check on its final databases; run 27 repeated 27b on
       eight threads in a clean checkout with the same figures.
     - the attempts' table of the record
   * - R3
     - The slice was judged without the through bus over it.
     - serious
     - The context check times a slice of each row under the top's M7 wires
       in every mode at SS and FF, hold included, and counts the slice's
       clock nets' coupling to the bus in the term (0.2 to 0.6 ps at the
       worst register). Run 27 passes 3 of its 12 sessions: setup meets
       everywhere (at least +2.4 ps switching), hold misses by up to 7.6 ps
       at FF.
     - the CONTEXT lines of ``make crosstalk``
   * - R4
     - A 5% power allowance breaks the top's locked IR limit.
     - serious
     - The budget is release 1.1's power plus 3.5% (249.1 mW), the
       headroom that the top's VSS drop leaves under its locked 1.6%. No
       grid change was made. Run 28's power and IR are in the release
       table of the README.
     - sign-off's power and IR items; the release table
   * - R5
     - Hold was aimed at one corner and blamed on the register term.
     - risk
     - The term is late only (0.0 ps early at every input), and hold with
       coupling is read at SS and FF: run 27 gives +6.4 / -2.1 ps in the
       slice and -96.3 / -85.1 ps at the top. The hold cells are counted by
       class against caps set before the attempts (7,575 and 7,212 against
       8,900 and 9,500).
     - ``make hold-classes``; the hold lines of ``make crosstalk``

Findings on the changes of release 1.4
--------------------------------------

Release 1.4 changes three units' structure: the distributor starts an
encode frame where ``wb_`` accepts its ``wb_tuser`` beat and carries the
pending set with each buffered beat, frame control holds MBIST START until
running frames are done, and the line buffer reads and announces each
block once it is written rather than once its line is. Each change was
reviewed against the requirements and the interface note by working
concrete cases through it in simulation. The runs are in the record of the
release (runs, Release 1.4: frame start, scanout rate, MBIST and resets at
the ports).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Finding
     - Severity
     - Resolution
     - Check
   * - S1
     - A reset right after ``wb_`` took a frame's ``wb_tuser`` beat, at a
       ``clk_core`` edge that is also a ``clk_cfg`` edge, lost the frame
       and set neither ENC_DONE nor ENC_ABORT, because ENC_BUSY was high
       for one core cycle only.
     - serious
     - A copy of the held-frame flag without reset keeps ENC_BUSY high one
       core cycle longer, so the ``clk_cfg`` sample always sees it.
     - the reset_ports run, resets just after the accepting edge at both
       ``clk_cfg`` phases
   * - S2
     - A second START while MBIST_BUSY, a few cycles before the first
       test's DONE bits, cleared DONE while slices that had just finished
       took the new pulse. MBIST_BUSY fell with slices still testing, and
       an encode frame started then was written with zeros.
     - serious
     - A START while MBIST_BUSY is set is ignored (interface note,
       Register behaviour).
     - the mbist_frames run, a second START before DONE and a checked
       frame after it
   * - S3
     - A ``wb_tuser`` beat taken in the core cycle after START, before
       MBIST_BUSY rose, still started a frame.
     - minor
     - START's own pulse also stops encode and decode starts.
     - the mbist_frames run, START at offsets -1 to +2 cycles from the
       acceptance
   * - S4
     - A frame whose ``wb_tuser`` beat is taken before the first
       ``clk_cfg`` edge of ``rst_cfg_n`` runs on the set and enable from
       before the reset.
     - minor
     - None in the RTL. The interface note says that the registers reset
       at that edge and that such a frame completes.
     - none needed
   * - S5
     - With ``so_tready`` ready 50 to 70% of cycles and reads answered
       after 300 ns, blocks that their decoder waited for took up to 88.6
       core cycles from the last read beat to the last line-buffer write,
       over the bound of 80 (release 1.3 reached 82.8 once in the same
       runs). The read and the decoder's writes now share the half of the
       line being read out, and the read held queued writes back for up
       to 16 cycles.
     - serious
     - A read that only fills the FIFO ahead, once the announced block's
       last six words are read, gives the half to a queued write. The same
       runs then give at most 78.6 cycles, and ``so_`` still gives 8.000
       pixels a cycle after the first line at every width.
     - the latency_backpressure test
   * - S6
     - No bench run reached the line buffer's next-block case: a mutant
       that compares the read's own block there passed every run, while it
       reads unwritten words.
     - risk
     - None in the RTL.
     - the starved_decode test (9 blocks a line, reads after 400 ns)
   * - S7
     - The 15 encode frames in flight that frame control allows are never
       reached, because the header unit takes a frame command only when
       the frame before it is done, so the four-entry command FIFO limits
       frames in flight to five.
     - minor
     - None. The limit acts before the done count can wrap.
     - none

The review found no read of a line-buffer block before it was whole and
no overwrite of an older line's word before it was read, at every width
from 1 to 120, with ``so_`` stalled, frames back to back of mixed widths
and content, and resets mid-frame. It found no frame written with the wrong
set when COMMIT, ENC_EN or MBIST START met the ``wb_tuser`` acceptance
within two cycles, or with 40 frames of one block back to back.

Mutant survivors
----------------

Sign-off's mutant draws were read against the bench of release 1.0.1, and
the default draws again against release 1.4's bench, whose RTL changes
renumbered two of the slice's survivors and drew a new one (93). Release
1.4's default draws catch 28 of 30 mutants over all modules, with mutant 12
proved equivalent, and 16 of 20 in control logic in the slice, and 30 of 30
and 19 of 20 at the top (``make ci`` on commit 8d24095). The top's draw
also took a mutant of slice 0's line-buffer beat count (106), which the
release 1.4 bench without the starved_decode and latency_backpressure tests
missed and the release bench catches. Each survivor below was traced in
the bench runs or argued from the RTL, and none of them changes a port of
``fbc_top``. Where the argument covers every input, the
last column says so. The slice's mutants sit in slice 0, the top's where
they are drawn.

.. list-table::
   :header-rows: 1
   :widths: 12 28 45 15

   * - Draw and number
     - Change
     - Why no port shows it
     - Status
   * - slice, default, 12
     - ``fbc_enc_output``: bit 26 of ``push_data | tail_data`` stuck at 0
       in the beat FIFO's write data
     - The grants keep only the lowest request bit, so at most one
       ``beat_grant`` or ``tail_grant`` bit is set. The input that the
       mutant changes is used only when ``tail_grant[1]`` is set, and then
       channel 0's terms are zero in every bit. No input changes a port.
     - proved equivalent by sign-off on this machine; a survivor where the
       proof does not finish
   * - slice, default, 25
     - ``fbc_dec_loop`` (channel 2): ``ready`` resets to 001
     - After reset the pointer and the next free slot are both slot 0, so
       the first fill goes to slot 0, and from then on the flag is the
       design's. Before it, the flag is read only when all four channels
       have bits, and channel 2's first word always arrives no later than
       channel 3's (first beats in channel order, equal levels at a tie,
       and the tie goes to channel 2). No input changes a port.
     - survivor
   * - slice, default, 2
     - ``fbc_dec_fetch``: ``skipped[c] != 2'd3`` inverted
     - It changes only which channel's staging read goes first. The words
       read and each channel's order stay the same, and the changed order
       still serves the emptiest buffer first, as the specification says.
       Slice 0's staging pins and line-buffer writes were identical in all
       11 runs that were traced (all but mbist).
     - survivor
   * - slice, default, 108 (109 before release 1.4)
     - ``fbc_dec_fetch``: bit 1 of ``rotate`` stuck at 0
     - Only the tie-break order of staging reads changes. The line-buffer
       writes were identical, cycle for cycle, in the traced runs.
     - survivor
   * - slice, default, 91
     - ``fbc_linebuf``: bit 1 of ``beat_q + 1`` inverted
     - The count still repeats every eight beats, so a block's announcement
       clears on its sixth beat instead of its eighth, and the slice may
       announce its next block up to two beats early. The collector takes
       that block only after the other seven slices' blocks (56 cycles or
       more), or after the running frame ends, so only the slice's own
       ``px_out_avail`` timing differs.
     - survivor
   * - slice, default, 93 (from release 1.4)
     - ``fbc_slice``: ``cfg_dec_idle`` resets to 1
     - The flag feeds only the slice's own BIST, whose state machine is held
       in reset with it. At the first edge after the release the flag takes
       ``dec_idle && lb_empty``, which is 1 after reset, so the two differ
       only in reset and in the first cycle after it, when no START can have
       reached the slice. The top leaves the output unread. No input changes
       a port.
     - survivor
   * - slice, default, 104 (105 before release 1.4)
     - ``fbc_mbist``: bit 6 of ``addr_q`` stuck at 0 after the last staging
       element
     - ``addr_q`` holds 63 instead of 127 through the drain and idle states,
       where it reaches only address pins with no enable. The next BIST
       clears it before the select rises.
     - survivor
   * - slice, seed 2, 25
     - ``fbc_dec_fetch``: ``move[2]`` stuck at 0
     - It shows when a stalled decoder must read a block's second word
       ahead (a flat frame at block offset 8). The reset_core run's
       read-ahead frame is the near-raw frame that shows an early line-buffer
       write instead, so the release bench does not catch it.
     - survivor; a test exists but is not in the bench
   * - slice, seed 2, 92
     - ``fbc_dec_fetch``: ``!unread`` of channel 2's cursor stuck at 0
     - Its trigger (channel 2 on its last symbol, a free slot behind the
       pointer and words left) occurs in no run. A case that makes it needs
       its own frame.
     - survivor, not proved unobservable
   * - top, default, 95
     - ``fbc_write_master``: ``merge_stage[1]`` loads during link reset
     - ``merge_stage[1]`` is read only while the link is up. At the last
       reset edge it loads the write requests of slices 1 and 5, which are
       held in reset for the whole link reset (64 ns or more), so they are
       zero as without the mutant. A reset much shorter than the interface's
       minimum could show it.
     - survivor

On a machine where the proof of mutant 12 does not finish within its limit,
the slice's default draw counts 2, 12 and 25 as survivors, none of which
any input can show. The draw then gives 27 of 30 over all modules, and no
test can raise it. That passes sign-off's bar, which is 26 of 30 over all
modules and 14 of 20 in control logic (``signoff help function``, mutants),
and misses by one the project's aim for release 1.0.1, 28 of 30. Run 21's
default draw gave 28 of 30 and 17 of 20, with mutant 12 proved equivalent.

The bench of release 1.0.1 also showed one weakness of the design. MBIST
START is taken when each slice is idle, and the RTL does not hold the BIST
back from a block whose beats start to arrive a few cycles after that. A
block that reaches the slice three or more core cycles after the START write
is overwritten. The RTL is not changed for release 1.0.1. The interface
note now says that software must present no new ``wb_`` data from the START
write until MBIST is done. The mbist run keeps to that, except for one
block's first beat one core cycle after the START write, which the slice
still takes ahead of the test. From release 1.4 the RTL holds the test until
running frames are done, and the interface note's rule is gone.
