bert_rx interface
=================

bert_rx checks the four PHY lanes of one x4 link against golden reference flits and
reports what it finds through AXI4-Lite registers, an interrupt and the trigger
outputs. This document gives what can be seen at the ports and in the registers,
exactly enough to verify the block from. The framing that the lanes must carry is
in the plan (doc/plan.rst, section "Line framing").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - 1,125 MHz core clock (period 888.7 ps in the SDC)
   * - ``cfg_clk``
     - in
     -
     - 562.5 MHz register clock, rising edges aligned with every other ``core_clk`` edge
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - forwarded lane clocks, 1,000 MHz at 64 GT/s and 500 MHz at 32 GT/s
   * - ``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - async
     - active-low resets, one per domain, asserted asynchronously
   * - ``rx_data0`` to ``rx_data3`` [63:0]
     - in
     - ``rx_clkN``
     - one raw 64-bit word per rising edge; bit 0 is the first bit in time
   * - ``s_axi_*``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no PROT
   * - ``irq``
     - out
     - ``cfg_clk``
     - level interrupt, high one ``cfg_clk`` cycle after ``EVENTS & IRQ_EN`` becomes
       non-zero, until it is zero again
   * - ``trig_out``
     - out
     - ``core_clk``
     - one-cycle pulse for each cycle in which ``trig_event & TRIG_MASK`` is not zero
   * - ``trig_event`` [15:0]
     - out
     - ``core_clk``
     - one-cycle event pulses, listed under "Trigger events"
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both are 0 in functional operation
   * - ``scan_in``, ``scan_out`` [20:0]
     - in/out
     - per chain
     - scan chains (one per rx lane, then ``cfg_clk`` and ``core_clk`` chains)

``trig_out`` and ``trig_event`` come straight from flip-flops clocked by
``core_clk``. ``trig_out`` rises in the same cycle as the event bits that cause it.

``core_clk`` may pause. Each lane FIFO holds 64 words, so a pause during which no FIFO
fills (fewer than 64 words, less the lane skew that the FIFO already holds) loses no
word, and the lanes' flits are checked as if the clock had run. A longer pause
overflows the FIFOs, which then recover as described under "Resets". Register writes
made during a pause take effect when the clock restarts. CTRL writes, COMMAND actions
and memory window accesses made during a pause are answered only after the clock
restarts (see "AXI4-Lite"), so the core domain sees every value written to CTRL, in the
order written, whether or not the clock pauses.

Registers
---------

Every register is 32 bits wide at a word-aligned byte address. Address bits 1:0 are
ignored. Bits not listed read as 0 and ignore writes. A write changes only the bytes
that WSTRB selects, in registers as in the staging register. Reset values apply after
``cfg_rst_n`` for the ``cfg_clk`` registers (CTRL, IRQ_EN, TRIG_MASK, CAPTURE_POST,
REF_THRESHOLD, SCRATCH, EVENTS) and after ``core_rst_n`` for all that STATUS, LOG_COUNT,
CAPTURE_STOP and the counters show.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x42455231
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] CHECK_EN, [1] ENCODING (0: 1b/1b at 64 GT/s, 1: 128b/130b at 32 GT/s),
       [2] CAPTURE_ARM, [3] LOG_EN, [12:8] REF_LAST
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [3:0] BLOCK_LOCK per lane, [4] DESKEW_LOCK, [5] FLIT_LOCK, [6] REF_LOCK,
       [7] CAPTURE_RUN, [8] CAPTURE_DONE, [9] LOG_FULL, [10] CORE_READY,
       [15:12] LANE_HELD per lane, [20:16] REF_INDEX
   * - 0x000C
     - EVENTS
     - W1C
     - 0
     - sticky events, listed below
   * - 0x0010
     - IRQ_EN
     - RW
     - 0
     - [14:0] one enable for each EVENTS bit
   * - 0x0014
     - TRIG_MASK
     - RW
     - 0x0001
     - [15:0] one enable for each trigger event
   * - 0x0018
     - CAPTURE_POST
     - RW
     - 128
     - [7:0] capture cycles written after the trigger
   * - 0x001C
     - REF_THRESHOLD
     - RW
     - 64
     - [11:0] most bit errors in a flit that still match its reference
   * - 0x0020
     - COMMAND
     - WO
     - 0
     - [0] SNAPSHOT, [1] CLEAR_COUNTERS, [2] LOG_CLEAR; each bit written as 1 starts
       its action once and reads back 0
   * - 0x0024
     - LOG_COUNT
     - RO
     - 0
     - [8:0] records in the error log, 0 to 256
   * - 0x0028
     - CAPTURE_STOP
     - RO
     - 0
     - [7:0] capture entry written last
   * - 0x002C
     - SCRATCH
     - RW
     - 0
     - [31:0] free for software
   * - 0x0100 to 0x017F
     - counters
     - RO
     - 0
     - snapshot copies of the 48-bit counters, listed below
   * - 0x0400 to 0x05FF
     - HISTOGRAM
     - RO
     - 0
     - burst histograms, 32-bit live counts
   * - 0x4000 to 0x5FFF
     - REFERENCE
     - RW
     -
     - reference flits, 32 of 256 bytes
   * - 0x8000 to 0x9FFF
     - CAPTURE
     - RO
     -
     - capture window, 256 entries for each lane
   * - 0xC000 to 0xFFFF
     - LOG
     - RO
     -
     - error log, 256 records of 320 bits

An address outside these ranges is answered with DECERR (reads return 0, writes
change nothing). Addresses in the counter and histogram ranges that hold no counter or
bin read as 0. A write to a read-only register or window is answered with SLVERR and
changes nothing.

REF_LAST selects how many reference flits are in use: the transmitter repeats flits 0
to REF_LAST in order. REF_LAST and ENCODING must be changed only while CHECK_EN is 0.

Sticky events
~~~~~~~~~~~~~

An EVENTS bit is set by its event and cleared by writing 1 to it. When an event and a
clearing write meet in one ``cfg_clk`` cycle, the event wins and the bit stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 3:0
     - OVERFLOW: a lane FIFO was full when a word arrived (one bit per lane), set when
       the lane's recovery is acknowledged, about 15 core cycles later
   * - 7:4
     - CLOCK_LOSS: a lane clock gave no rising edge for 64 core cycles less three of its
       own periods, within one core cycle (about 57 core cycles at 32 GT/s and 61 at
       64 GT/s); one bit per lane
   * - 8
     - DESKEW_ERROR: the lanes could not be aligned within 32 lane words
   * - 9
     - MARKER_MISMATCH: ordered-set markers disagreed across lanes at the join
   * - 10
     - FLIT_LOCK_LOSS
   * - 11
     - REF_LOCK_LOSS
   * - 12
     - LOG_DROP: an errored flit found the error log full
   * - 13
     - TRIGGER: ``trig_out`` pulsed
   * - 14
     - CAPTURE_DONE: the capture window stopped after a trigger

Counters
~~~~~~~~

Counters run on ``core_clk``. Writing COMMAND.SNAPSHOT copies every counter into its
snapshot register at one core clock edge before the write's response is sent, so any
read issued after BVALID returns the new snapshot. Each counter occupies two words: the
low 32 bits at the offset and bits [47:32] at offset + 4. COMMAND.CLEAR_COUNTERS zeroes
the counters and the histograms (not the snapshots), and so does a core reset, which
also zeroes the snapshots. A flit in progress at the clear is counted whole after it,
and the sequence number restarts at 0. A burst run still open at the clear is counted
after it. Written together, SNAPSHOT takes the counts before the clear, and every flit is in
exactly one of the snapshot and the counters after the clear.

.. list-table::
   :header-rows: 1

   * - Offset
     - Counter
     - Counts
   * - 0x0100
     - FLITS_CHECKED
     - flits compared with the reference
   * - 0x0108
     - BIT_ERRORS
     - bits of checked flits that differ from the reference
   * - 0x0110
     - SYMBOL_ERRORS
     - bytes of checked flits with at least one bit error
   * - 0x0118
     - ERRORED_FLITS
     - checked flits with a bit error, a CRC error or an FEC error
   * - 0x0120
     - CRC_ERRORS
     - checked flits whose CRC does not match
   * - 0x0128
     - FEC_ERRORS
     - checked flits with a non-zero syndrome in any FEC codeword
   * - 0x0130
     - JOIN_CYCLES
     - core cycles of checked flits in which all four lanes presented a word at the join
   * - 0x0140 + 8 * lane
     - LANE_BIT_ERRORS
     - bit errors on one lane (lanes 0 to 3)

JOIN_CYCLES divided by FLITS_CHECKED over the same window gives the cycles spent on
each flit. A checker that never stalls gives exactly 8.

Burst histograms
~~~~~~~~~~~~~~~~

A burst is a run of consecutive errored bytes on one lane, in the order in which the
lane carried them, counting only bytes of checked flits. Bytes of flits that are not
checked count as error-free, so they end a run. When a run ends, bin ``min(L,
HISTOGRAM_BINS) - 1`` of that lane is incremented, where L is the run length in bytes
(a run goes on across the boundary between two checked flits),
so the last bin holds every run of HISTOGRAM_BINS bytes or more. Bin ``b`` of lane
``l`` is at ``0x0400 + 0x80 * l + 4 * b``. Bins wrap at 2\ :sup:`32`.

Reference window
~~~~~~~~~~~~~~~~

Byte ``k`` of reference flit ``f`` is at ``0x4000 + 256 * f + k``. A 32-bit word holds
four consecutive flit bytes, the lowest address in bits [7:0]. The SRAMs hold 64-bit
words, so writes go through a 64-bit staging register. A write to the low word of a
64-bit pair (address bit 2 = 0) updates the bytes of the staging register's low half
that WSTRB selects. A write to the high word updates the high half in the same way and
then writes the whole staging register into the SRAM word. Bytes that WSTRB leaves out
keep the staging register's value, not the SRAM's. The staging register is 0 after a
cfg reset. Reads return the SRAM word.

The window can be reached only while CTRL.CHECK_EN is 0 (an access waits for a checked
flit that is still finishing). With CHECK_EN set, reads and
writes are answered with SLVERR, reads return 0, and neither the SRAM nor the staging
register changes.

Capture window
~~~~~~~~~~~~~~

Entry ``e`` of lane ``l`` is the 64-bit word at ``0x8000 + 0x800 * l + 8 * e``, low half
first. Setting CTRL.CAPTURE_ARM (a rising edge of the bit) clears CAPTURE_DONE and
starts capture. Every core cycle, the capture writes entry ``a`` of all four lanes with
each lane FIFO's output word of that cycle (the last word read, when none was read in
the cycle), and ``a`` counts up modulo 256. When ``trig_out`` pulses, the capture writes
CAPTURE_POST more cycles, stops, sets CAPTURE_DONE and the CAPTURE_DONE event, and shows
the entry written last in CAPTURE_STOP. The oldest entry is then CAPTURE_STOP + 1 modulo
256. The entry written in the cycle in which ``trig_out`` is high is the trigger entry,
and CAPTURE_POST entries follow it. Each arm starts at entry 0. Clearing CAPTURE_ARM
stops the capture without setting CAPTURE_DONE and leaves CAPTURE_STOP unchanged, and a
capture stopped by a core reset stays stopped until software arms it again. A further
``trig_out`` pulse before the capture stops changes nothing. CAPTURE_POST is taken when
``trig_out`` pulses, and a later write applies to the next capture. Reads while
CAPTURE_RUN is set are answered with SLVERR and return 0.

Error log
~~~~~~~~~

The checker writes one 320-bit record for each errored flit while CTRL.LOG_EN is set, at
record LOG_COUNT, and increments LOG_COUNT. When LOG_COUNT is 256 the log is full
(STATUS.LOG_FULL), and each further errored flit sets the LOG_DROP event and is not
logged, while LOG_EN is set. With LOG_EN at 0 nothing is written or dropped.
COMMAND.LOG_CLEAR sets LOG_COUNT to 0. A record that meets the clear is written as
record 0, and LOG_COUNT is then 1. The holding register has no reset, so words 1 to 9
are undefined until word 0 of some record has been read.

Word ``w`` (0 to 9) of record ``r`` is at ``0xC000 + 0x40 * r + 4 * w``. Reading word 0
copies the whole record into a holding register and returns its word 0. Reading words
1 to 9 returns the holding register's words, whichever record it holds. Words 10 to 15
read as 0. So a record read word 0 first is never torn, even while the checker writes
the log. A record at or above LOG_COUNT reads as whatever the SRAM holds.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 255:0
     - byte-error bitmap: bit ``i`` is set when flit byte ``i`` differs from the reference
   * - 287:256
     - sequence number: FLITS_CHECKED (low 32 bits) before this flit was counted
   * - 299:288
     - bit errors in the flit, 0 to 2,048
   * - 300
     - CRC error
   * - 303:301
     - non-zero syndrome in FEC codeword 0, 1 and 2
   * - 308:304
     - reference flit index
   * - 312:309
     - ERRORED_LANES, from release 1.1: bit ``309 + l`` is set when any bitmap bit ``i``
       with ``i mod 4 = l`` is set, that is, when lane ``l`` carried at least one errored
       byte of the flit. Release 1.0 writes 0 here.
   * - 319:313
     - 0

ERRORED_LANES is the byte-error bitmap folded by lane, in both encodings, because byte
``i`` of a flit is always carried on lane ``i mod 4``. For example, a flit whose only
errored bytes are 2 and 130 has bitmap bits 2 and 130 set and ERRORED_LANES 0b0100, and
one with errored bytes 0, 5 and 255 has ERRORED_LANES 0b1011. A read of word 0 and then
word 9 gives the bit-error count, CRC and FEC status, reference index and errored lanes
of one record. Nothing else at the ports or in the registers differs between releases
1.0 and 1.1.

Trigger events
--------------

Each ``trig_event`` bit is a one-cycle pulse.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - BIT_ERROR: a beat of a checked flit differs from the reference
   * - 4:1
     - LANE_ERROR: as BIT_ERROR, for lanes 0 to 3
   * - 5
     - CRC_ERROR: a checked flit failed its CRC
   * - 6
     - FEC_ERROR: a checked flit had a non-zero FEC syndrome
   * - 7
     - FLIT_LOCK_LOSS
   * - 8
     - REF_LOCK_LOSS
   * - 9
     - DESKEW_ERROR
   * - 10
     - MARKER_MISMATCH
   * - 11
     - LANE_RECOVERY: a lane became held (in reset, recovering its FIFO, or without
       clock); lanes already held when a core reset ends raise no event
   * - 12
     - LOG_WRITE: an error-log record was written
   * - 13
     - LOG_DROP
   * - 14
     - CAPTURE_DONE
   * - 15
     - FLIT_CHECKED: a checked flit ended

BIT_ERROR and LANE_ERROR pulse at most 17 core cycles after the ``rx_clk`` edge that
captured the errored word, not counting the lane skew held in the FIFOs.

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. AWVALID and WVALID may come in either order.
A write is performed once both its address and its data have been accepted. When the
slave is idle and a write (both AWVALID and WVALID) and a read (ARVALID) are pending in
the same cycle, the write is performed first and the read then returns the value after
the write. Responses are OKAY (0), SLVERR (2) and DECERR (3).

Register accesses complete in a few ``cfg_clk`` cycles, except CTRL writes and a COMMAND
write that sets an action bit with WSTRB[0] set. A CTRL write is passed to ``core_clk``
and answered once the core domain has seen the new value. A capture that the write arms
has therefore started when BVALID rises, so a CAPTURE_DONE read after it belongs to that
capture, and CHECK_EN written 0 and then 1 always restarts the reference search. The
first CTRL write after a cfg or core reset first lets the core domain see the value that
CTRL holds, which takes a few more cycles. A COMMAND write with an action bit is passed
to ``core_clk`` and answered once the core domain has taken every action that it sets,
so the snapshot has been taken, the counters cleared and LOG_COUNT set to 0 when BVALID
rises. A COMMAND write that sets no action bit, or has WSTRB[0] at 0, is answered OKAY
at once and does nothing. Memory window accesses are passed to ``core_clk`` and wait for
the SRAM.

A memory window access, a CTRL write or a COMMAND action starts only once the core unit
behind it has seen the end of the previous one, so each of them made while ``core_clk``
is paused is answered after the clock restarts. The checker's own accesses win every
collision on an SRAM: a log read waits while a record is written, and a reference read
cannot meet the checker because it needs CHECK_EN at 0.

Resets
------

Each domain can be reset alone. Resets are asserted asynchronously and released
through a synchronizer. The logic of the domain sees the assertion two cycles and the
release four cycles later on its own clock. A reset pulse must cover at least four
cycles of the domain's clock, and a core reset at least 8 ns.

``cfg_rst_n`` sets the cfg registers to their reset values. CHECK_EN therefore falls,
and the checker stops counting. While the cfg domain is in reset, AWREADY, WREADY,
ARREADY, BVALID and RVALID are held low, and a transfer in progress is dropped without a
response. A CTRL or COMMAND write that is waiting for the core domain is dropped in the
same way, CTRL takes its reset value, and a COMMAND action may or may not take place.
The core domain, its counters and the log keep their state.

``core_rst_n`` clears the datapath, the locks, the counters, their snapshots, the
histograms, LOG_COUNT and the capture state, and STATUS.CORE_READY is 0 until the reset
has ended. While CORE_READY is 0, the other STATUS fields, LOG_COUNT, CAPTURE_STOP, the
counters and the histograms read 0, and the core domain sets no EVENTS bit, whether or
not ``core_clk`` runs. An event in the first core cycle after the reset ends is kept.
Each lane FIFO's read pointer follows the lane's synchronized write pointer, so the
FIFOs are empty when the reset ends, whether or not the lane clocks run. Register
accesses go on as usual, and a CTRL write is performed and answered at once, except a
write that sets CAPTURE_ARM while the bit is 0: the reset hides that edge from the
capture, so the write is answered with SLVERR and changes nothing. A CTRL write whose
new value the core domain has not yet seen when its reset is asserted is answered with
SLVERR, and CTRL may hold the old or the new value. A memory window access or a COMMAND
write with an action bit that arrives while the core domain is in reset, or that is
waiting for the core domain when its reset is asserted, is answered with SLVERR (reads
return 0), and so is every access to the memory windows while the core domain is in
reset, log words 1 to 9 included. A COMMAND write answered with SLVERR may or may not
have taken its action, and the reset leaves the counters, their snapshots and LOG_COUNT
at 0 in either case. A late answer from the core domain to such an access is ignored. An
access answered with SLVERR leaves the staging register unchanged. STATUS.CORE_READY,
memory access and COMMAND actions return a few cycles after the core reset is released:
a memory access or COMMAND write accepted within 2 ``cfg_clk`` cycles of the release is
answered with SLVERR, and one accepted 8 or more cycles after it is served. A CTRL write
accepted within 2 cycles of the release is handled as during the reset, and one accepted
8 or more cycles after it is passed to the core domain.

``rx_rst_nN`` stops lane N's FIFO writes. The lane is held (STATUS.LANE_HELD) until its
reset has ended and the core domain has emptied its FIFO through a handshake. While any
lane is held, all four lanes are read and discarded, the deskew, flit and reference
locks drop, and the block locks again on the next SKP ordered set after every lane is
back. A lane whose FIFO overflows, or whose clock gives no rising edge for 64 core
cycles less three lane clock periods (about 57 core cycles at 32 GT/s and 61 at 64
GT/s), is held in the same way, and its OVERFLOW or CLOCK_LOSS event is set. An
overflowed lane recovers by itself through the same handshake; its sticky OVERFLOW bit
stays set until software clears it. A lane whose clock has not run since its reset stays
held, with no event, until its clock starts. A reset alone never sets OVERFLOW or
CLOCK_LOSS, for a FIFO that did not fill or a clock that did not stop.

A lane that stops delivering words while the block is aligned stalls the join, whatever
the cause: a stopped lane clock, a lane that loses block lock after a bad sync header or a
misplaced SKP_END, or a line whose framing does not match ENCODING. The join waits for the
silent lane, so the other lanes' FIFOs fill and OVERFLOW can be set on healthy lanes before
the silent lane is held or locks again. Every lane then recovers. A line that does not match
ENCODING never locks, and it may set DESKEW_ERROR, MARKER_MISMATCH and OVERFLOW.

The first transfer after any reset ends is handled normally: the AXI slave raises its
READY signals only once its reset has ended, and a lane's first words after its reset
ends are discarded until the FIFO handshake is complete.
