bert_rx plan
============

bert_rx is the receive-side error detector of one slice of a four-lane PCIe 6.0
bit-error-rate tester. It takes four forwarded-clock PHY lanes, crosses them into the
core clock, finds the block and flit boundaries, and compares every bit of every flit
with a golden reference flit loaded by software. It counts bit, symbol and per-lane
burst errors, checks each flit's CRC and FEC, logs errored flits, captures raw words
around a trigger, and is programmed over AXI4-Lite. It is one flat block in ASAP7 with
15 SRAM macros, closed at 1,125 MHz.

Each slice checks whole flits on its own four lanes. A x16 link is tested as four x4
links, one for each slice, because only a slice that carries whole flits can check one
flit every 8 core cycles on 4 x 64 bits. Syndromes are never combined across slices.

Line framing
------------

This section states the stream that the block expects on each lane. It follows the
PCI Express Base Specification, Revision 6.0, chapter 4 (Physical Layer Logical
Block), in the flit layout, the scrambler polynomial and the SKP ordered set, and
fixes the details that a tester's own transmitter and receiver must share.

Bits and bytes
~~~~~~~~~~~~~~

``rx_dataN[0]`` is the first bit in time of each raw word. The PHY does not align its
words to symbols or blocks, so the stream can start at any bit of a raw word. A byte
is sent least significant bit first. A 64-bit lane word holds eight bytes, byte 0 in
bits [7:0] and sent first.

Flits and striping
~~~~~~~~~~~~~~~~~~

A flit is 256 bytes: bytes 0 to 235 carry TLP bytes, 236 to 241 DLP bytes, 242 to 249
the CRC and 250 to 255 the FEC check bytes (base specification, section "Flit Mode").
Byte ``n`` of a flit is sent on lane ``n mod 4``, so each lane carries 64 bytes, eight
lane words, of every flit. Lane word ``i`` of lane ``l`` holds flit bytes ``32 * i +
4 * k + l`` for k = 0 to 7. The four lane words with the same ``i`` form beat ``i`` of
the flit, which holds flit bytes ``32 * i`` to ``32 * i + 31``, byte ``32 * i + j`` in
beat bits ``[8 * j + 7 : 8 * j]``.

Ordered sets are sent only between flits, so a flit always starts on the first lane
word after an ordered set, or eight lane words after the previous flit's start.

CRC
~~~

The CRC covers flit bytes 0 to 241 and is sent in bytes 242 to 249, least significant
byte first. The block computes it bit-serially as follows, bytes in order and each byte
least significant bit first: for each bit ``b``, ``f = r[0] ^ b``, ``r = r >> 1``, and
if ``f`` is 1, ``r = r ^ 0xC96C5795D7870F42``, starting from ``r = 0`` with no final
inversion. This is the ECMA-182 generator in bit-reflected form. The base specification
defines the flit CRC in its section "Flit Mode"; the tester's transmitter and this
receiver both use the generator above.

FEC
~~~

Flit byte ``n`` belongs to FEC codeword ``n mod 3``. Codeword 0 has 86 bytes and
codewords 1 and 2 have 85, and the last two bytes of each are its check bytes (bytes
252 and 255, 250 and 253, 251 and 254). Over GF(2\ :sup:`8`) with the polynomial
x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1 and α = 0x02, a codeword
``m_0 .. m_(n-1)`` in flit order has the syndromes ``S0 = m_0 + m_1 + ... + m_(n-1)``
and ``S1 = m_0 α^(n-1) + m_1 α^(n-2) + ... + m_(n-1)``. The transmitter sets the check
bytes so that both syndromes are 0. The block computes the six syndromes of every
checked flit and reports each codeword whose syndromes are not both zero. It corrects
nothing.

Scrambling
~~~~~~~~~~

Each lane has a 23-bit scrambler with the polynomial x\ :sup:`23` + x\ :sup:`21` +
x\ :sup:`16` + x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`2` + 1, in Galois form: for each
data bit, the key bit is ``s[22]``, the data bit is XORed with it, then ``s = (s << 1)
& 0x7FFFFF`` and, if the key bit was 1, ``s = s ^ 0x210125``. Only data bits advance
the scrambler: ordered sets and 128b/130b sync headers do not. Every SKP ordered set
carries the scrambler state that applies to the first data bit after it, and the
receiver loads it.

SKP ordered set
~~~~~~~~~~~~~~~

A SKP ordered set is a run of SKP bytes (0xAA) followed by SKP_END (0xE1) and three
bytes L0, L1 and L2 that hold the scrambler state ``s[7:0]``, ``s[15:8]`` and
``s[22:16]`` (bit 7 of L2 is 0). It is never scrambled. Retimers change its length by
adding or removing SKP bytes, so the receiver accepts every length below.

.. list-table::
   :header-rows: 1

   * - Encoding
     - SKP ordered set length
     - SKP bytes
   * - 1b/1b (64 GT/s)
     - 16 to 48 bytes, in steps of 8
     - 12 to 44
   * - 128b/130b (32 GT/s)
     - 8 to 24 bytes, in steps of 4
     - 4 to 20

Every SKP ordered set therefore ends with the 40-bit pattern of four SKP bytes and
SKP_END, followed by the three state bytes. The block aligns on that pattern in both
encodings: the next lane word (1b/1b) or the next block (128b/130b) starts 32 bits
after the start of SKP_END.

1b/1b encoding
~~~~~~~~~~~~~~

The lane is a sequence of 64-bit lane words at a fixed bit offset from the raw words.
A lane word whose eight bytes are all 0xAA is a SKP word. A lane word that holds four
SKP bytes, SKP_END and the state bytes, and follows a SKP word, is a SKP_END word.
Every other lane word is a scrambled data word. A SKP ordered set is therefore one to
five SKP words and one SKP_END word.

128b/130b encoding
~~~~~~~~~~~~~~~~~~

The lane is a sequence of blocks. Each block starts with a two-bit sync header: first
bit 0 then 1 for a data block of 128 bits, first bit 1 then 0 for an ordered-set block.
A data block's 16 bytes form two lane words, bytes 0 to 7 and 8 to 15. An ordered-set
block whose first byte is 0xAA is a SKP ordered set of 8 to 24 bytes, and its length
follows from the position of SKP_END (byte 4, 8, 12, 16 or 20). Any other ordered-set
block is 16 bytes long and is removed from the data. The block-lock search still reads
its bits, so a SKP end pattern inside it counts as a candidate offset (see "Block lock").
A flit of 64 bytes on each lane takes four data blocks.

Lock and alignment
------------------

Block lock
~~~~~~~~~~

Each lane decoder searches every bit position of the raw stream for the 40-bit SKP end
pattern and locks to the first one it finds (STATUS.BLOCK_LOCK). The pattern gives the
bit offset (0 to 63) of lane words or blocks in the raw words. While locked, the
decoder keeps its offset. A pattern found at another offset is a candidate, and the
decoder moves to the candidate when the next pattern it finds is at the candidate's
offset too. After such a move the decoder passes no data until the next SKP ordered
set has loaded the scrambler, which keeps a late compare off the shifter select. In
128b/130b a candidate is compared with the current block offset modulo 32 bits,
because a SKP end can sit at the start or in the middle of a lane word. A change of
ENCODING restarts the search. In 128b/130b an invalid sync header (00 or 11) or a SKP ordered set whose
SKP_END is not at byte 4, 8, 12, 16 or 20 drops block lock, and the search starts
again at once. A lane can then relock on the ordered set whose header was broken, when
its SKP end pattern lies beyond the broken header (the bench shows this for 12- and
16-byte sets), and relocks at the latest on the next one. A restart (any lane held)
also drops block lock.

In 128b/130b the block offset moves by 2 bits with every 130-bit block, and by 34 bits
after a SKP ordered set of 12 or 20 bytes. The gearbox adds this to the bit offset
every block and skips one raw word each time the offset passes 64, so 65 raw words
carry 64 lane words of data blocks. The align stage takes each lane word in the cycle
after the raw word that holds its last bit, at every offset. A word at offset 0 fills
one raw word and does not wait for the next one.

The decoder strips SKP and other ordered sets, loads the scrambler from each SKP
ordered set, descrambles the data words, and marks the first data word after each SKP
ordered set. Its output is the lane's data words in order, with the marker. Words
before the first scrambler load after block lock are not passed on.

Deskew
~~~~~~

Each lane's data words enter a skid buffer of 8 words at the join. A lane FIFO is read
only while its skid buffer has room for every word already read and still in flight,
so lane skew is held in the FIFOs and the decoders never stall.

To align, the join drops words from the head of each skid buffer until the head is a
marked word, and holds a lane whose head is marked. When all four heads are marked the
lanes are aligned (STATUS.DESKEW_LOCK), and from then on one word of every lane is
taken together whenever all four skid buffers hold a word.

Skew is measured in time, because after a restart the decoders pass nothing before
their first SKP ordered set, so a count of words at the join would see none. While one
lane holds a marker, the join counts the FIFO reads of each lane that is still waiting,
each taken when its word would reach the join. When the count passes 32, the join sets
DESKEW_ERROR and drops the held words. It then drops every word until each FIFO has
been seen empty, so leftover words cannot hide part of the skew, and waits until 33
words have passed on every lane with no marker, so that holding never starts halfway
through one ordered set's markers. Re-arming therefore takes a few SKP intervals, about 300 core
cycles after a 33-word hold at 64 GT/s. The FIFO crossing gives about one word of
jitter at the boundary of the range. The first ordered set within about 33 words of a
restart is skipped.

While aligned, a beat whose words are marked on some lanes but not all is a marker
mismatch (MARKER_MISMATCH). The join then goes straight back to aligning, keeping the
marked heads, so a lane that passed a damaged SKP word as data is realigned on the same
ordered set when its marked word follows within the range. Flit lock drops on the
mismatch; the flit after the damaged ordered set arrives whole and regains lock, but is
not counted, because flit lock was not set at its first beat. A SKP_END word is
recognized only right after a SKP word, so when the damaged word is the last SKP word
before SKP_END, the SKP_END word is passed on as data too. That lane then shows no
marker for this ordered set, the join raises DESKEW_ERROR after 32 words, and the lanes
align on the next ordered set. Words dropped while aligning
are never checked. The deskew range is 32 lane words of skew between the earliest and
the latest lane, counted in data words at the join (stripped ordered-set words do not
count). The join pairs the first marked words it finds, so SKP ordered sets must be
more than 64 data words apart on a lane, or markers of different ordered sets could be
paired. The base specification's SKP interval is far longer than that.

Flit lock
~~~~~~~~~

Each marked beat starts a flit. The aligner counts beats 0 to 7 from there, and a
marked beat at any other count drops the partial flit and sets FLIT_LOCK_LOSS when the
aligner was locked. Flit lock (STATUS.FLIT_LOCK) is gained when a flit that started on
a marked beat has a good CRC, and is lost after four consecutive flits with a bad CRC,
on a marker mismatch, and whenever deskew lock is lost. FLIT_LOCK_LOSS is set at every
loss of flit lock, whatever its cause. A core reset clears the locks without
FLIT_LOCK_LOSS or REF_LOCK_LOSS.

Reference lock
~~~~~~~~~~~~~~

The transmitter repeats reference flits 0 to REF_LAST. Flit lock gives the flit
boundary but not the index of the flit, so after flit lock the checker searches for
it. It compares flits with candidate indices, and one whose bit errors are at most
REF_THRESHOLD sets REF_LOCK and fixes the index, which then advances by one modulo
REF_LAST + 1 with every flit. Reference lock is lost after four consecutive flits with
more than REF_THRESHOLD bit errors and whenever flit lock is lost, and REF_LOCK_LOSS is
set at every loss. The search ends within 2 * (REF_LAST + 1) + 4 flits. It runs only
while CTRL.CHECK_EN is set, because the reference SRAMs belong to software otherwise.
Clearing CHECK_EN drops REF_LOCK without a REF_LOCK_LOSS event. STATUS.REF_INDEX shows
the index of the current flit, which is the candidate during the search.

The search advances the candidate index with every flit and adds one more for each
failed evaluation. One evaluation is outstanding at a time, so a flit that starts
before the previous verdict is not evaluated.

Checked flits
~~~~~~~~~~~~~

A flit is checked when FLIT_LOCK, REF_LOCK and CTRL.CHECK_EN are all set at its first
beat. Only checked flits are counted, logged, enter the histograms and raise
BIT_ERROR, LANE_ERROR, CRC_ERROR and FEC_ERROR. The flit right after the flit that loses
a lock may still be checked; the flits after it are not counted until lock returns.

The counters change only at the end of a checked flit, all together, so a snapshot is
always consistent. A checked flit that is cut short (by a marker at a wrong beat or a
loss of deskew lock) adds nothing to the counters, although its beats have already
raised BIT_ERROR and LANE_ERROR and entered the histograms. A burst run ends at a beat
that is not checked and when flit lock falls. While lock holds and no beat arrives, a
run stays open.

Data rates and throughput
-------------------------

At 64 GT/s each lane delivers 64 bits per cycle of its 1 GHz forwarded clock, so the
four lanes bring 256 bits per rx cycle and a 2,048-bit flit every 8 rx cycles. The SDC
times the rx clocks at 999.6 ps (1 GHz plus 300 ppm), so a flit arrives every 7,997 ps,
which is 8.997 core cycles at 888.7 ps. The core moves one 256-bit beat per core cycle
and finishes a flit in 8 beats, which leaves 12.5% of capacity for SKP removal, spread
and ppm. At 32 GT/s the rx clock is 500 MHz and the load halves. The FIFOs are
therefore drained faster than they fill, and in steady state they hold only the
crossing latency and the lane skew.

The throughput figure is a capacity, because at line rate the input brings a flit only
every 9 core cycles. The bench reads JOIN_CYCLES and FLITS_CHECKED at both ends of a
window and prints their ratio as ``cycles_per_flit``. The join never stalls the beats
it has taken, so the ratio is exactly 8 unless the checker loses beats.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Clock
     - Job
   * - ``lane_front`` x4
     - rx_clkN
     - 64 capture flops at the pins, FIFO write side, Gray write pointer, full flag,
       recovery handshake, heartbeat
   * - ``lane_fifo`` x4
     - rx_clkN / core_clk
     - ``fakeregfile_64x64`` through ``rf_64x64``, Gray pointers through ``sync_cell``,
       credit-based reads, read-and-discard, clock-loss detection
   * - ``lane_decoder`` x4
     - core_clk
     - bit-offset block alignment, 130/128 gearbox, ordered-set stripping, descrambler,
       SKP marker
   * - ``deskew``
     - core_clk
     - skid buffers, credits, alignment on the SKP markers, marker compare
   * - ``flit_aligner``
     - core_clk
     - byte order of the beat, beat index, flit lock
   * - ``flit_checker``
     - core_clk
     - reference compare, CRC, FEC syndromes, reference search, counters, histograms,
       log records
   * - ``error_log``
     - core_clk
     - three log SRAMs, record count, holding register
   * - ``trigger_unit``
     - core_clk
     - trig_out and trig_event flops, capture SRAMs, sticky event pulses
   * - ``axi_regs``
     - cfg_clk
     - AXI4-Lite slave, registers, staging register, memory windows, interrupt

``checker`` is a SystemVerilog keyword, so the checker's module is ``flit_checker``.
The wrappers ``sram_256x64``, ``sram_256x128``, ``rf_64x64``, ``clock_gate``,
``sync_cell`` and ``reset_sync`` hold every macro, clock gate and synchronizer. Every
unit boundary on the 256-bit path is a register.

Two loops must close in one core cycle. In the lane decoder, the next strip offset and
the shifter select come from one small adder whose increment depends only on
registered block-type information. In the checker, the CRC state update is one 64x64
matrix and one XOR, because the data term of each beat is computed a stage earlier.

Trigger latency
---------------

The trigger compares each lane-aligned beat with a reference beat whose address
(reference index and beat number) is known ahead, so the reference SRAMs add no
latency. The descrambler's keystream depends only on its state, so it is computed
ahead and the descramble is one XOR. CRC, FEC, popcounts, counters and the log run
behind the compare. One rx cycle is 1.125 core cycles at 64 GT/s and 2.25 at 32 GT/s.

.. list-table::
   :header-rows: 1

   * - Step (core cycles)
     - 64 GT/s
     - 32 GT/s
   * - capture flop, FIFO write on the next rx edge
     - 1.1
     - 2.25
   * - wait for the raw word that completes a lane word (none for a word at offset 0)
     - up to 1.1
     - up to 2.25
   * - write pointer through the two-flop synchronizer
     - up to 3
     - up to 3
   * - read, SRAM, FIFO output register
     - 2
     - 2
   * - lane decoder
     - 3
     - 3
   * - skid buffer and join register
     - 1
     - 1
   * - aligner register
     - 1
     - 1
   * - reference compare register
     - 1
     - 1
   * - trigger output flop
     - 1
     - 1
   * - total
     - 14.2
     - 16.5

Both totals stay within the 17 cycles that the specification allows, plus the lane
skew held in the FIFOs. The bench measures the latency in both encodings, with errors
in words that straddle a 130-bit block.

Lane FIFO and deskew sizes
--------------------------

A lane FIFO must hold the lane skew (up to 32 lane words), the words in flight to the
skid buffer (the credit window of FIFO read latency plus decoder latency plus one, 6
words), the skid buffer itself (8) and the synchronizer delay of the read pointer seen
by the write side (about 3 words). That is 49 words, so 64 entries leave 15 words of
margin, and the full flag, which sees a read pointer 2 to 3 rx cycles old, never trips
in normal operation while every lane delivers words. A lane that stops delivering
words while aligned stalls the join, and the other lanes' FIFOs can then fill (see the
interface specification, section "Resets"). The deskew range of 32 words is 256 bytes
of a lane, four flits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Port use
   * - lane FIFO
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 4
     - write on rx_clkN, read on core_clk
   * - reference flits (32 flits of 8 beats)
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 4
     - macro m holds beat bits [64m+63:64m], read by the checker, written by software
   * - capture window (256 cycles)
     - ``fakeram_256x64``
     - 4
     - one lane each, written every core cycle while capture runs
   * - error log (256 records)
     - ``fakeram_256x128`` (16.72 x 84.0 um) x2, ``fakeram_256x64`` x1
     - 3
     - 320-bit record, checker writes, software reads

The kit's Verilog model of ``fakeregfile_64x64`` has the wrong ports, and the fakeram
models OR their writes, so simulation uses models of our own written from the macros'
LEF and Liberty. Every SRAM has a typical-only view, so every timing figure through a
macro is an estimate, and sign-off derates the macros by 10%. The fakerams have one
port and no write mask, which the interface's staging register, holding register and
access rules account for.

Resets and modes
----------------

Each domain has its own reset port. ``reset_sync`` asserts asynchronously and releases
after two flops, and two plain flops follow it, so every synchronous reset in the
domain asserts two cycles after the pin and releases four cycles after it, on clock
edges, and is timed. The asynchronous flag of a
domain's synchronizer is what other domains synchronize to see its reset state, so the
rx side sees a core reset even while core_clk is stopped. Datapath flops use
synchronous reset or none, because ASAP7's scan flops have no asynchronous reset.

Each lane's write side stops writing while its own reset, an overflow or a core reset
is seen, and raises a recovery request. The core side sets the lane's read pointer to
the synchronized write pointer, waits until that pointer has been steady for eight
cycles and acknowledges, and the write side resumes once the acknowledge has come and
gone. Eight cycles cover a 500 MHz lane whose write pointer returns to zero almost four
core cycles after its reset flag falls. A fresh request accepts an acknowledge only
after seeing it low, and the core side withdraws an acknowledge that goes unanswered
for 32 cycles, so an rx reset while core_clk is stopped cannot deadlock the handshake.
This empties the FIFO after any rx reset, however short, and a lane that overflowed
before core_clk started recovers by itself. A recovery takes up to about 140 core
cycles.

A lane clock may start only after every reset has ended, and the lane's logic then
takes its reset values only at its first clock edges, about when its reset flag rises.
The core side therefore treats a lane as in reset until it has seen the flag high for
six core cycles, counted again after a core reset, and takes no request, flag or
pointer from the lane before then. Six cycles cover the first reset edge of a 500 MHz
lane and the two synchronizer stages. The write side marks an overflow with a level
flag that it holds with its recovery request and clears when it sees the acknowledge
or its own reset. The core side samples the flag as it acknowledges and reports
OVERFLOW once per request, so neither a reset nor an undefined start raises a false
OVERFLOW. The sticky OVERFLOW bit is status for software only.

The read pointer that the write side sees moves one Gray step per cycle while the write
side may use it, even after a flush or a core reset has moved the read pointer far
ahead, so that no synchronized pointer it uses ever changes by more than one bit. It
jumps only while the write side ignores it, which is from the rise of the lane's reset
flag to the next acknowledge, and after a core reset from a request that still stands
to the acknowledge. A lane is held while its rx reset is seen and for six cycles after
it, while its recovery request or acknowledge is up, during a core reset and for six
cycles after it, after an rx reset until the next acknowledge, and while its clock is
lost. No read is issued on a held lane. A core reset should last at least 8 ns, four
cycles of a 500 MHz lane clock, so that every lane sees it.

In mode ``func`` scan_en and test_mode are 0. In mode ``shift`` test_mode is 1 and
scan_en stays free with its input delay, so its buffer tree and the paths through the
scan and clock-gate enables are timed, and every clock runs at 100 MHz. The flow's own
repair uses one SDC that leaves both free, because OpenSTA passes no clock edge through
an ICG whose enable is held at 1. Full scan covers every flop except the reset
synchronizers' asynchronous-reset cells, which test_mode bypasses. Chains never mix
clock domains, so no lockup latches are needed: one chain for each rx lane, cfg_clk
chains and core_clk chains of at most about 700 flops each, 21 in all, sixteen of
them on core_clk, whose domain has about 10,500 flops. Clock gates are
``clock_gate`` wrappers around the kit's ICG with SE on scan_en.

The chains are stitched by location after global placement. Once the clock trees are
built, each chain takes its flops leaf by leaf, because a bare link from one flop's
output to the next flop's scan input has only 13 to 15 ps of hold slack at FF and a
link between two leaves sees their skew on top. That left 619 links between leaves and
cut the hold buffers on scan links from 4,371 to 236.

Clocks and capture timing
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the SDC
     - Setup uncertainty
     - Contents
   * - core_clk
     - 888.7 ps
     - 27 ps
     - FIFO read side, decoders, join, aligner, checker, log, trigger, eleven SRAMs
   * - cfg_clk
     - 1,777.4 ps, edge-aligned with core_clk
     - 54 ps
     - AXI4-Lite slave, registers, interrupt
   * - rx_clk0 to rx_clk3
     - 999.6 ps
     - 30 ps
     - capture flops, FIFO write side
   * - every clock in ``shift``
     - 10 ns
     - 300 ps
     - scan shift

Hold uncertainty is 10 ps everywhere. The rx clocks are asynchronous to all others.
core_clk and cfg_clk are timed together as synchronous clocks, and their trees are
balanced to each other, so their crossings need no synchronizer.

At the pins, rx data changes 150 to 450 ps after the rx_clk rising edge. The data is
therefore stable from 450 ps after one edge to 150 ps after the next. The forwarded
tree's insertion delay to the capture flops comes straight off the hold margin: with
insertion kept below 110 ps at SS, the 10 ps hold uncertainty and a flop hold time of
about 10 ps, about 20 ps remain before the input wire adds its own delay. Setup has
about 999.6 - 450 - 30 = 520 ps less the flop's setup time, plus the insertion. So hold
is fixed with delay cells on the data inputs where needed, and setup can pay for them.
The capture skew within one lane stays below 50 ps against the 80 ps limit.

Clock trees
-----------

The core_clk and cfg_clk roots are at the middle of the east edge, and the farthest
sinks are about 240 um away. An RVT tree over that distance is estimated at about
380 ps (BUFx12 at SS, 47 ps in RVT against 37 ps in LVT), so flops and clock buffers
are LVT. We target 300 ps insertion and 60 ps skew at SS across both clocks, against
the limits of 350 ps and 80 ps. Clock cells count in the SLVT share like any other
cell. SRAM clock pins hang on the register tree, not on a separate macro tree, each
through a buffer of its own two levels above its nearest leaf (on the clock port for
the lane FIFOs), because every macro input needs 50 ps of hold and a macro clock later
than its flops' would need hold buffers on every data bit. Each
rx_clkN gets a small local tree in its strip, with insertion to the capture flops
below about 110 ps at SS.

Floorplan
---------

The core is sized at 48% utilization, counting standard cells with scan flops and the
macros. The estimate of 8,000 um2 of cells and 10,065 um2 of macros gives 18,065 um2
and a core of 37,600 um2. With the outline at 1.6:1 and the long edge west, that is
about 153 um wide and 245 um tall.

For the frozen RTL (HISTOGRAM_BINS 13), synthesized with the flow's constraints of run
004 (50,700 cells), the cells with scan flops take 8,017 um2 and the macros 10,065 um2,
so 48% gives the outline below. The die keeps a 2.16 um margin around the core. Chip
integration places four slices in one column on this outline, so the floorplan script
takes it as fixed figures, and the floorplan check fails when the synthesized netlist
fills the core to more than half a percent away from 48%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core
     - 152.66
     - 246.78
     - 37,673
   * - die
     - 156.98
     - 251.10
     - 39,417

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins (layers)
   * - west
     - lane 0 at the south to lane 3 at the north, each rx_clkN in the middle of its 64
       data pins with rx_rst_nN beside it (M4, M6)
   * - east
     - AXI4-Lite, irq, core_clk, cfg_clk, core_rst_n and cfg_rst_n around the middle
       (M4, M6)
   * - north
     - trig_out, trig_event (M5, M7)
   * - south
     - scan and test ports (M5, M7)

The west band is four lane strips of about 61 um. Each strip holds the lane's capture
flops next to its pins, its FIFO macro 8 to 17 um in from the edge with pins facing
the lane logic, its decoder and its capture SRAM. The join, the aligner and the checker
stand in the centre, centred in y, so the longest lane route (lanes 0 and 3) is about
90 um and is registered at both ends. A column of the four reference SRAMs and the
64-bit log SRAM stands east of the checker with pins facing west. The two 256x128 log
SRAMs stand in the north-east and south-east corners, pins facing west. The middle of
the east edge stays free of macros for the AXI, clock and reset pins, and the register
file sits there. A wire can cross a macro only on M5 to M7. Every macro pin edge gets a
channel of at least 8 um for hold buffers, and narrow channels get soft placement
blockages.

.. image:: bert_rx_floorplan.png
   :alt: placed cells of bert_rx coloured by unit, with the 15 SRAM macros named

The picture shows the placement of the signed-off layout (run 009), with each
unit's cells in a colour of their own and the clock tree and repair buffers in grey.
The data flows from the lane strips on the west edge through the deskew join and the
checker in the centre to the reference and log SRAMs in the east, and the AXI
registers sit in the middle of the east edge.

Power
-----

There is one supply pair, VDD and VSS. Rails are on M1 and M2, straps on M5 and M6,
and a mesh on M8 and M9 carries the block pins. M6 and M8 both run east to west, so M7
straps join them. The static drop limit is 2% per rail at SS, 12.6 mV at 0.63 V. The
macros alone are stated at 60 mW (nine 256x64 at 4 mW, two 256x128 at 6 mW, four 64x64
at 3 mW), about 95 mA at 0.63 V, and the grid is planned for that current plus the
cells' at the workload. Signal routing uses M1 to M7.

The macros draw their current through their M4 pins, so each macro gets a grid of its
own: M5 straps every 1.08 um over its supply pins and M7 straps every 4.32 um. M8 runs
every 5.4 um, and the M9 pairs start 7.2 um into the core so that a VDD and a VSS strap
stand over every macro column. A lane FIFO draws about 12.9 mA at SS; with one core M5
strap across its 8.36 um width the drop there read 4.6%, and with its own grid 1.0%.

RTL freeze
----------

The RTL was frozen at commit 3cf4e25, after the first whole sign-off run on the routed
layout, whose bench, gate-level simulation, equivalence and RTL checks passed. From
then on an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Release 1.1: errored lanes
--------------------------

Release 1.1 adds one field to the error-log record. Bits 312:309 hold ERRORED_LANES, in
which bit ``309 + l`` is set when lane ``l`` carried at least one errored byte of the
flit (doc/interface.rst, section "Error log"). Software can then tell the failing lanes
of a logged flit from words 0 and 9 of its record, without reading and folding the
256-bit bitmap. Nothing else at the ports or in the registers changes.

The field is the bitmap folded by lane. It is taken from the registers that already
drive the bitmap's SRAM data pins (``map_saved`` for bytes 0 to 127, and the top half of
``map_live`` for bytes 128 to 255), so no register is added and the field always
matches the bitmap stored beside it. The two halves of the bitmap sit far apart: the
``map_saved`` registers are near the low log SRAM in the south-east corner and the
``map_live`` registers near the middle one in the north-east. Each lane's fold is
therefore built as two 32-input ORs, one beside each half's registers, and the RTL
keeps the eight half results as nets so that synthesis cannot mix the halves. Only
these eight nets cross the block, into four OR2 gates beside the 64-bit log SRAM,
whose data pins 53 to 56 were tied low in release 1.0. Synthesis builds the change as
84 gates: 80 in the eight halves and the four OR2 gates.

Release 1.0 is frozen, so the change is made as an ECO on its routed database, and
``make`` still rebuilds and signs off release 1.0 unchanged. The RTL change and the
testbench, model and case-generator change are patches in eco/errored_lanes/, which
the build applies to a copy of the sources. The patched RTL is synthesized with the
same script, and the ECO then works on release 1.0's routed database in four saved
steps:

1. The gates that drive data pins 53 to 56 in the patched netlist, back to the bitmap
   registers, are copied in under new names. Registers keep their names, so their
   output nets are found by name. Each gate goes to the middle of what it reads, so
   each half sits among its registers, and each OR2 goes 2 um west of its data pin.
   The four tie cells go, and only the new cells are legalized.
2. Slew, capacitance and hold are repaired with the 8 ps hold margin of release 1.0,
   with every cell and net of release 1.0 held, so repair can only add cells on the
   new and touched nets and size the new gates.
3. The touched nets lose their wires and are routed again; every other wire stays.
4. Each fill cell of release 1.0 that no new cell covers goes back under its own name
   and place, the gaps are filled, and the design is extracted and written, followed
   by the GDS and the hand-off views.

Release 1.1 is commit fc93014. The change has a sign-off configuration of its own,
signoff/bert_rx_1_1.toml, with the same locked limits. Its frozen table holds ports,
pins, pin order, outline, clock trees and the place of every release 1.0 cell to the
1.0 database, except the four tie cells, and its goals allow no moved cell and at most
196 added cells (twice the 84 gates, plus a buffer on each of the eight crossing nets
and five hold buffers at each of the four data pins).

Release 2.0: the same block on a smaller outline
------------------------------------------------

The tester die carries four slices, so every square micron of the block counts four
times, and release 1.0's outline at 48% leaves about half of its core to fill. Release
2.0 puts release 1.1's function, its patched sources and synthesized netlist unchanged,
on a core sized at 60% starting utilization, and adds spare cells for later metal-only
changes. The ports, clocks, modes, constraints, locked limits and own targets stay as
they are, as do the 1.6:1 outline with the long edge west and each interface on its
edge. Releases 1.0 and 1.1 keep their outline and are still built and signed off.

The 1.1 netlist takes 8,042 um2 with scan flops and the macros 10,065 um2, so 60% gives
a core of about 30,180 um2. At 1.6:1 for the die with the 2.16 um margin, the core is
2528 sites by 818 rows:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
     - Four slices (um2)
   * - core, release 2.0
     - 136.512
     - 220.86
     - 30,150
     -
   * - die, release 2.0
     - 140.832
     - 225.18
     - 31,713
     - 126,850
   * - die, releases 1.0 and 1.1
     - 156.978
     - 251.10
     - 39,417
     - 157,668

That is 60.06% utilization and a die of 1.599:1, and four slices take 30,818 um2 less.

The macros are a third of the core, and the core is only 221 um tall, so release 1.0's
column of four reference SRAMs and the 64-bit log SRAM (210 um of macro height) would
leave the checker no way east. The 2.0 floorplan therefore builds two macro columns
that share one channel:

- The west band keeps four lane strips, now 55.2 um each. Each FIFO stands 14.5 um into
  the core with its pins facing east, and each capture SRAM at 36 um with its pins facing
  west, so the lane's decoder sits in the 13 um between them and around the FIFO.
- The four reference SRAMs stand in one column at core x 93.0, turned so that their pins
  face east, two at each end with a gap of 52 um between them, through which the checker
  reaches the registers and the log.
- The three error-log SRAMs stand along the east edge with their pins facing west, the
  two 256x128 at the ends and the 64-bit one in the middle. The shared channel between
  the two columns is 10 um wide and carries the hold buffers of both; a soft blockage
  keeps logic out of it, and the register file sits where it widens beside the gap.
- The AXI4-Lite, interrupt, clock and reset pins stay in the middle of the east edge, on
  M6 over the 64-bit log SRAM, whose obstructions stop at M4. Each pin stands on an M6
  track clear of the core's M6 strap pairs.
- The checker keeps a strip of 40.3 um between the capture SRAMs and the reference
  column. Release 1.0's checker strip was 40% full; this one is about half full, so the
  floorplan was judged by trial placement and global routing, with the congestion map
  and the worst paths read, before any detailed route (runs/012).

The supply grid is release 1.0's, except that the M9 pairs, and the M7 straps under
them, start 17 um into the core instead of 7.2 um. Release 1.0's offset leaves the log
column without a pair, and the new one puts a VDD and a VSS strap over every macro of
the 2.0 columns.

.. image:: bert_rx_2_0_floorplan.png
   :alt: placed cells of bert_rx release 2.0 coloured by unit, with the 15 SRAM macros named

Spare cells
~~~~~~~~~~~

A block that is taped out is changed afterwards by metal-only ECOs, so release 2.0
carries spare cells. After global placement, 50 groups are placed on an even grid of
17.7 um over the standard-cell area, one for every 402 um2 of it. A group is two NAND2,
two NOR2, two inverters, a buffer, an AOI22 and a scan flop, abutted in one row, with a
tie-low cell that holds every spare input, 500 cells in all. The spare gates have their
outputs open and are fixed and kept (dont_touch) by every later step. The spare flop is
an ordinary scan flop of core_clk: the chain stitching takes it into the core_clk chain
of its strip, the tree builder hangs it on its nearest leaf, and only D is tied. It is
fixed in place but not kept, because a kept flop stops the tree builder. The core_clk
chains then hold 636 or 637 flops each. doc/spare_cells_2_0.csv lists every spare with
its cell and place.

Release 2.0.1: four mends at the ports
--------------------------------------

Release 2.0.1 is release 2.0 with four faults at its ports mended, and laid out again on
the 2.0 outline. The mends are a patch to release 1.1's patched sources
(eco/port_fixes), which the build applies to a copy, and the layout runs release 2.0's
scripts unchanged on the synthesized copy, into a flow folder of its own. Releases 1.0,
1.1 and 2.0 keep their sources.

.. list-table::
   :header-rows: 1

   * - Rule
     - Mend
   * - the reference staging register is 0 after a cfg reset
     - both halves load 0 through their clock gates during the cfg reset
   * - trigger latency at most 17 core cycles
     - offsets count from bit 1 of the raw word, so a lane word at offset 0 lies in the
       align stage's window one raw word earlier (see "Block lock" and "Trigger latency")
   * - each COMMAND action happens once, and a pause of core_clk loses nothing
     - the cfg side holds each COMMAND line until the core unit returns it as seen, and
       answers the write then; a window access or COMMAND waits until the unit has seen
       the previous one end; the snapshot waits one cycle for the clear's edge
   * - EVENTS is 0 after cfg_rst_n, and a bit is set only by its event
     - the register side masks every field that it takes from the core domain with
       CORE_READY

The change adds 212 cells to synthesis (51,178 against release 2.0's 50,966 in the
synthesis script's count) and keeps the 60% starting utilization within its half point
(60.12%). The 2.0 floorplan, grid, spare cells and flow settings hold it with no
overflow at global routing. The change has its own sign-off configuration,
signoff/bert_rx_2_0_1.toml, with the same locked limits, the 2.0 die-area goal and a
planted fault for each mend and for the errored-lanes logic.

Release 2.0.2: register writes across a core_clk pause
------------------------------------------------------

Release 2.0.2 is release 2.0.1 with two more faults mended, both seen only when core_clk
stops at an unlucky moment, and laid out again on the 2.0 outline. The mends are a patch
to release 2.0.1's patched sources (eco/pause_fixes), which the build applies to a copy,
and the layout runs release 2.0's scripts unchanged on it, into a flow folder of its own.

.. list-table::
   :header-rows: 1

   * - Rule
     - Mend
   * - a read issued after BVALID of a SNAPSHOT or CLEAR_COUNTERS write returns the new
       snapshot and the cleared counters and bins
     - the checker returns its command line as seen at the edge that takes the snapshot and
       clears the counters, one core edge after it first samples the line, and the
       register side answers once every line that the write raised has come back
   * - a rising edge of CTRL.CAPTURE_ARM starts a capture at entry 0
     - every CTRL write raises a held line that the trigger unit returns as seen, and is
       answered then. The first CTRL write after a cfg or core reset first shows the core
       what CTRL holds. While the core is in reset, a write that raises CAPTURE_ARM is
       answered with SLVERR.

The second mend covers every CTRL bit and not CAPTURE_ARM alone. The core domain acts on
changes of CTRL that it sees at its own edges: the capture starts on a rising CAPTURE_ARM,
the reference search starts again when CHECK_EN has been 0, and the lane decoders restart
when ENCODING changes. A value that no core edge samples, because core_clk stops while it
stands, is lost to all three. Since each CTRL write now waits for the core domain, every
value written meets at least one core edge. The core-side flop that returns the line
samples it at the same edge as every flop that follows CTRL, so the answer never comes
before the core has seen the value. A cfg reset or a core reset can change what the core
domain has seen without a write, so the next write shows the current value to the core
first. The other registers that the core domain reads (TRIG_MASK, CAPTURE_POST and
REF_THRESHOLD) are levels whose changes start nothing, so their writes are still answered
at once.

A CTRL write now takes a few more ``cfg_clk`` cycles, and one made during a pause is
answered after the clock restarts, as COMMAND writes already were. The change adds 10
flops, and synthesis gives 51,613 cells by its own count (51,178 for release 2.0.1). The
starting utilization is 60.21%, within the half point of the 2.0 target, and the 2.0
floorplan, grid, spare cells and flow settings hold it with no gcell edge short of
tracks at global routing. The change has its own sign-off configuration,
signoff/bert_rx_2_0_2.toml, with the same locked limits, the 2.0 die-area goal and a
planted fault for each mend, the earlier mends and the errored-lanes logic.
