--- a/model/bert_model.py
+++ b/model/bert_model.py
@@ -482,6 +482,14 @@
     def fec_error(self):
         return int(any(self.fec_errors))
 
+    @property
+    def errored_lanes(self):
+        lanes = 0
+        for position in range(FLIT_BYTES):
+            if (self.byte_map >> position) & 1:
+                lanes |= 1 << lane_of_byte(position)
+        return lanes
+
 
 def check_flit(received, reference):
     bit_errors = 0
@@ -510,6 +518,7 @@
     for codeword in range(3):
         status |= result.fec_errors[codeword] << (13 + codeword)
     status |= (reference_index & 0x1F) << 16
+    status |= result.errored_lanes << 21
     words.append(status)
     return words
 
@@ -796,6 +805,18 @@
     result = check_flit(decoded[2], sent[2])
     assert (result.bit_errors, result.symbol_errors, result.crc_error) == (1, 1, 1), "line error"
     assert result.lane_bit_errors == [0, 0, 1, 0] and result.fec_errors == [0, 1, 0], "line error"
+    assert result.errored_lanes == 0b0100, "line error"
+
+    # errored lanes in word 9 of a log record, above them only zeros
+    reference = make_flit(rng)
+    for positions, lanes in (((2, 130), 0b0100), ((0, 5, 255), 0b1011), ((127,), 0b1000), ((128,), 0b0001)):
+        received = bytearray(reference)
+        for position in positions:
+            received[position] ^= 0x10
+        if corrupt == "record" and lanes == 0b0100:
+            received[3] ^= 0x01
+        status = log_record(check_flit(bytes(received), reference), 0, 0)[9]
+        assert (status >> 21) & 0xF == lanes and status >> 25 == 0, f"errored lanes of bytes {positions}"
 
     # burst histogram at the smallest, an odd, the planned and the largest bin count
     reference = make_flit(rng)
@@ -821,7 +842,7 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--selftest", action="store_true", help="run the self-test")
-    parser.add_argument("--corrupt", choices=("crc", "lane"), help="self-test on a damaged input")
+    parser.add_argument("--corrupt", choices=("crc", "lane", "record"), help="self-test on a damaged input")
     arguments = parser.parse_args()
     if arguments.selftest:
         selftest(arguments.corrupt)
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -49,6 +49,9 @@
 # tail of the errors run, in groups of 18 flits (one round of its references)
 BIN_CARRY_FLITS = 18 * 612
 
+# clean groups that open the tail, so the lane step before the carry has room
+CARRY_LEAD_FLITS = 18 * 40
+
 # set by main() from the command line and the top level
 histogram_bins = None
 output = CASES
@@ -164,6 +167,12 @@
     counters: m.Counters = None
     histogram: m.BurstHistogram = None
     records: list = field(default_factory=list)
+    counter_clears: list = field(init=False)
+    log_clears: list = field(init=False)
+
+    def __post_init__(self):
+        self.counter_clears = [self.open_ns]
+        self.log_clears = [self.open_ns]
 
 
 @dataclass
@@ -663,10 +672,27 @@
         self.emit("trig_count 0")
         if histogram:
             self.check_histogram(window)
+        if records == "all":
+            records = range(len(window.records))
         for record in records:
             self.check_record(window, record, words=record_words)
         return window
 
+    def clear_inside(self, window, counters=False, log=False):
+        """COMMAND.CLEAR_COUNTERS or COMMAND.LOG_CLEAR alone in an open window, after the
+        errors placed so far. Returns the first flit that is surely counted after it."""
+        errored = [f for f in self._window_flits(window.open_ns, self.late + 1e9) if f in self.masks]
+        last = max((self.flit_last(f) for f in errored), default=0.0)
+        time_ns = self._clear_edge(max(last + BEFORE_MARGIN_NS + 1.0, self.late + GUARD_NS))
+        _, time_ns = self.wait_until(time_ns)
+        command = (m.COMMAND_CLEAR_COUNTERS if counters else 0) | (m.COMMAND_LOG_CLEAR if log else 0)
+        self.write(m.REG_COMMAND, command)
+        if counters:
+            window.counter_clears.append(time_ns)
+        if log:
+            window.log_clears.append(time_ns)
+        return self.flit_after(time_ns + self.open_margin)
+
     def _window_flits(self, start_ns, end_ns):
         f = self.flit_after(start_ns - 2 * BEFORE_MARGIN_NS)
         out = []
@@ -702,25 +728,33 @@
             last = self.flit_last(f)
             before = last <= window.open_ns - BEFORE_MARGIN_NS
             after = last >= close_ns + self.after_margin
-            inside = window.open_ns + self.open_margin <= last <= close_ns - CLOSE_MARGIN_NS
-            if before or after or (probe and not inside):
+            if before or after:
                 continue
-            if not inside:
-                if self.errored(f):
+            counter_edge = self._near_clear(window.counter_clears, last)
+            log_edge = self._near_clear(window.log_clears, last)
+            close_edge = last > close_ns - CLOSE_MARGIN_NS
+            if counter_edge or log_edge or close_edge:
+                if self.errored(f) and not probe:
                     raise ValueError(f"{self.name}: errored flit {f} at a window edge")
-                continue
+                # A clean flit near a LOG_CLEAR alone still counts.
+                if counter_edge or close_edge or probe:
+                    continue
+            counted = last > window.counter_clears[-1]
             if f in window.never_checked:
-                histogram.add_unchecked()
+                if counted:
+                    histogram.add_unchecked()
                 continue
             if not self._checked(window, f):
                 if self.errored(f):
                     raise ValueError(f"{self.name}: errored flit {f} where it may not be checked")
-                histogram.add_unchecked()
+                if counted:
+                    histogram.add_unchecked()
                 continue
             result = self.result_cached(f)
-            counters.add(result)
-            histogram.add_flit(result)
-            if result.errored:
+            if counted:
+                counters.add(result)
+                histogram.add_flit(result)
+            if result.errored and last > window.log_clears[-1]:
                 records.append((f, result))
         if probe:
             return records
@@ -729,14 +763,18 @@
         window.records = records
         return records
 
+    def _near_clear(self, clears, last):
+        return any(clear - BEFORE_MARGIN_NS < last < clear + self.open_margin for clear in clears)
+
     def _flit_range(self, window):
         low = 0
         high = 0
-        for f in self._window_flits(window.open_ns, window.close_ns + self.after_margin + 100.0):
+        start = window.counter_clears[-1]
+        for f in self._window_flits(start, window.close_ns + self.after_margin + 100.0):
             last = self.flit_last(f)
-            if window.open_ns - BEFORE_MARGIN_NS <= last <= window.close_ns + self.after_margin:
+            if start - BEFORE_MARGIN_NS <= last <= window.close_ns + self.after_margin:
                 high += 1
-            if window.open_ns + self.open_margin <= last <= window.close_ns - CLOSE_MARGIN_NS:
+            if start + self.open_margin <= last <= window.close_ns - CLOSE_MARGIN_NS:
                 if self._checked(window, f) and f not in window.never_checked:
                     low += 1
         return low, high
@@ -752,7 +790,8 @@
         f, result = (records or window.records)[number]
         low, high = self._sequence_range(window, f)
         expected = m.log_record(result, 0, self.reference_index(f))
-        self.comment(f"log record {number}: flit of reference {self.reference_index(f)}")
+        self.comment(f"log record {number}: flit of reference {self.reference_index(f)}, "
+                     f"errored lanes {result.errored_lanes:04b}")
         base = m.LOG_BASE + 0x40 * number
         for w in words:
             if w == 8:
@@ -764,13 +803,14 @@
     def _sequence_range(self, window, f):
         low = 0
         high = 0
-        for k in self._window_flits(window.open_ns, self.flit_last(f) - 0.1):
+        start = max(clear for clear in window.counter_clears if clear < self.flit_last(f))
+        for k in self._window_flits(start, self.flit_last(f) - 0.1):
             if k >= f:
                 break
             last = self.flit_last(k)
-            if last >= window.open_ns - BEFORE_MARGIN_NS:
+            if last >= start - BEFORE_MARGIN_NS:
                 high += 1
-            if last >= window.open_ns + self.open_margin and self._checked(window, k):
+            if last >= start + self.open_margin and self._checked(window, k):
                 low += 1
         return low, high
 
@@ -913,7 +953,8 @@
     override = {1: (8, 24, 12, 20), 2: (24, 8, 20, 12), 3: (12, 20, 8, 24), 4: (20, 12, 24, 8)}
     case = Case("nrz", m.ENCODING_128B130B, 202, references(22, 2),
                 offsets=(3, 61, 0, 22), phases_ps=(0, 400, 900, 1500), flits=2000, gap=(9, 11),
-                other_os=0.35, skp_override=override, false_ends=[(number, lane) for lane, number in FALSE_ENDS])
+                other_os=0.35, skp_override=override, false_ends=[(number, lane) for lane, number in FALSE_ENDS],
+                tail=(NRZ_TAIL_FLITS, 10, 16))
     case.comment("128b/130b with SKP ordered sets of 8 to 24 bytes and other ordered sets")
     case.setup()
     window = case.open_window(log=True)
@@ -954,7 +995,8 @@
     first = case.flit_after(case.late + 150.0)
     case.sparse_errors(first, first + 40, 0.3)
     window.events = m.EVENT_TRIGGER
-    case.close_window(window, records=(0,), final=True)
+    case.close_window(window, records=(0,))
+    lane_clear_window(case, final=True)
     case.finish()
 
 
@@ -1011,6 +1053,10 @@
     return header_ns + stop_ns
 
 
+# flits sent after the nrz run's first 2,000, in groups of 10 after a 16-byte SKP
+# ordered set, to make room for the lane step
+NRZ_TAIL_FLITS = 200
+
 # lane and SKP interval of each pair of false SKP ends in the nrz run, and the bit of
 # the ordered set at which the pattern starts (not a multiple of 32, so a foreign offset)
 FALSE_ENDS = ((2, 106), (0, 131))
@@ -1197,7 +1243,7 @@
     # the 16 clean flits between them, and the log is enabled only inside windows.
     refs = references(66, 18, crc_error=(3,), fec_error=(4,))
     case = Case("errors", m.ENCODING_1B1B, 606, refs, flits=2200, log_gate=True,
-                tail=(BIN_CARRY_FLITS + 18 * 6, 18, 16))
+                tail=(CARRY_LEAD_FLITS + BIN_CARRY_FLITS + 18 * 6, 18, 16))
     case.comment("reference 3 has a wrong CRC and reference 4 wrong FEC check bytes, sent the same way")
     case.setup()
 
@@ -1248,10 +1294,65 @@
     case.write(m.REG_COMMAND, m.COMMAND_LOG_CLEAR)
     case.poll(m.REG_STATUS, 0, m.STATUS_LOG_FULL, 100)
     case.read(m.REG_LOG_COUNT, 0)
+    lane_clear_window(case)
     bin_carry(case)
     case.finish()
 
 
+# lanes and part of the flit that each flit of a lane step errs on, in the order sent
+LANE_PATTERNS = (
+    ((0,), "both"), ((1,), "both"), ((2,), "both"), ((3,), "both"),
+    ((1, 2), "both"), ((0, 3), "both"), ((0, 1, 2, 3), "both"),
+    ((0, 1, 3), "first"), ((0, 2, 3), "last"),
+)
+HALF_SPANS = {
+    "both": (range(0, m.FLIT_BYTES // 2), range(m.FLIT_BYTES // 2, m.FLIT_BYTES)),
+    "first": (range(0, m.FLIT_BYTES // 2),) * 2,
+    "last": (range(m.FLIT_BYTES // 2, m.FLIT_BYTES),) * 2,
+}
+
+
+def lane_errors(case, f, lanes, half):
+    """One bit error in two bytes of each lane, one in each half of the flit or both in
+    one half. Within one half, a lane that owns the byte at the half's edge errs there."""
+    for lane in lanes:
+        chosen = []
+        for span in HALF_SPANS[half]:
+            own = [p for p in span if m.lane_of_byte(p) == lane and p not in chosen]
+            edges = [p for p in (span[0], span[-1]) if p in own]
+            chosen.append(edges[0] if half != "both" and edges else case.rng.choice(own))
+        for position in chosen:
+            case.flip(f, position, case.rng.randrange(8))
+    meant = sum(1 << lane for lane in lanes)
+    if case.result(f).errored_lanes != meant:
+        raise ValueError(f"{case.name}: flit {f} errs on lanes {case.result(f).errored_lanes:04b}, not {meant:04b}")
+
+
+def lane_flits(case, first, patterns):
+    f = first
+    for lanes, half in patterns:
+        while not case.can_error(f) or case.crc_bad(f) or case.result_cached(f).fec_error:
+            f += 1
+        lane_errors(case, f, lanes, half)
+        f += 2
+
+
+def lane_clear_window(case, final=False):
+    """Every lane pattern, with the first records after a LOG_CLEAR alone and after a
+    CLEAR_COUNTERS alone. The two flits before the LOG_CLEAR fill records that it frees,
+    so the records read are those logged from the LOG_CLEAR on."""
+    case.comment("errored lanes around a LOG_CLEAR alone and a CLEAR_COUNTERS alone")
+    window = case.open_window(log=True)
+    lane_flits(case, case.inside_first(window), LANE_PATTERNS[6:7] * 2)
+    case.comment("LOG_CLEAR alone")
+    first = case.clear_inside(window, log=True)
+    lane_flits(case, first, LANE_PATTERNS[:5])
+    case.comment("CLEAR_COUNTERS alone")
+    first = case.clear_inside(window, counters=True)
+    lane_flits(case, first, LANE_PATTERNS[5:])
+    case.close_window(window, records="all", final=final)
+
+
 def bin_carry(case):
     """Lane 1 carries six runs of nine errored bytes in every flit of the tail, enough
     for its bin of nine-byte runs to pass 65,535 and carry into the count's third byte.
@@ -1263,7 +1364,8 @@
     lane = 1
     starts = range(1, 60, 10)
     case.comment(f"{BIN_CARRY_FLITS} flits with runs of nine errored bytes on lane {lane} and good CRCs")
-    for f in range(case.tail_first, case.tail_first + BIN_CARRY_FLITS):
+    carry_first = case.tail_first + CARRY_LEAD_FLITS
+    for f in range(carry_first, carry_first + BIN_CARRY_FLITS):
         for start in starts:
             for k in range(start, start + 9):
                 case.flip(f, m.flit_position(lane, k), k % 8)
@@ -1273,8 +1375,8 @@
             case.flip_byte(f, m.CRC_START + k, crc[k] ^ received[m.CRC_START + k])
     case.write(m.REG_REF_THRESHOLD, 0xFFF)
     window = case.open_window()
-    if case.flit_last(case.tail_first) < window.open_ns + case.open_margin:
-        raise ValueError(f"{case.name}: the tail starts before its window")
+    if case.flit_last(carry_first) < window.open_ns + case.open_margin:
+        raise ValueError(f"{case.name}: the runs of nine bytes start before their window")
     case.close_window(window, histogram=True, final=True)
     counts = window.histogram.bins[lane]
     nine = min(9, histogram_bins) - 1
@@ -1525,27 +1627,52 @@
     case.read(m.REG_LOG_COUNT, 0)
     case.read(m.LOG_BASE, 0, 0)
     relock_held(case)
-    reset_window(case, "after the core reset with a log read", final=True)
+    reset_window(case, "after the core reset with a log read", records=(0,))
+    core_reset_records(case)
     case.finish()
 
 
+def core_reset_records(case):
+    """A core reset clears the counters and the log by itself, so the first checked flits
+    after the locks return are logged from record 0 with no command in between. A
+    CLEAR_COUNTERS alone follows, and the log goes on behind it."""
+    case.comment("core reset, then every lane pattern with no clear before the first records")
+    _, reset_ns = case.wait_until(case.late + 100.0)
+    window = Window(reset_ns, log=True)
+    case.windows.append(window)
+    case.reset("core", 40)
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    case.read(m.REG_LOG_COUNT, 0)
+    relocked = relock_held(case)
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    window.unchecked.append((reset_ns - 20.0, relocked + 20.0))
+    lane_flits(case, case.flit_after(relocked + 60.0), LANE_PATTERNS[:5])
+    case.comment("CLEAR_COUNTERS alone")
+    first = case.clear_inside(window, counters=True)
+    lane_flits(case, first, LANE_PATTERNS[5:])
+    case.close_window(window, records="all", final=True)
+
+
 def relock_held(case):
     """Clear the lock-loss events of the restart, wait for every lock and check that the
     locks then hold. A reference search that settled on a wrong index would lose
     reference lock within four flits. A reset alone never reports an overflow or a lost
     clock either."""
     case.write(m.REG_EVENTS, LOCK_LOSS_EVENTS)
-    case.poll_lock()
+    relocked = case.poll_lock()
     case.wait(LOCK_HOLD_CYCLES)
     case.read(m.REG_EVENTS, 0, LANE_EVENTS | LOCK_LOSS_EVENTS)
+    return relocked
 
 
-def reset_window(case, title, final=False):
+def reset_window(case, title, final=False, records=None):
     case.comment(title)
     window = case.open_window(log=True)
     first = case.inside_first(window)
     case.sparse_errors(first, first + 30, 0.3)
-    return case.close_window(window, records=(0,) if final else (), final=final)
+    if records is None:
+        records = (0,) if final else ()
+    return case.close_window(window, records=records, final=final)
 
 
 def run_clock_stop():
--- a/tb/bert_rx_tb.sv
+++ b/tb/bert_rx_tb.sv
@@ -213,6 +213,11 @@
   logic [47:0] cpf_flits = '0;
   bit          cpf_open = 1'b0;
 
+  // log holding register as read since its last word 0
+  logic [FLIT_BYTES-1:0] held_map = '0;
+  logic [7:0]            held_words = '0;
+  int                    whole_records = 0;
+
   function automatic void fail(input string message);
     failures++;
     if (failures <= MAX_REPORTS) begin
@@ -990,6 +995,9 @@
     if (!done || resp != 2'b00) begin
       return;
     end
+    if (addr >= 16'hC000) begin
+      log_word_read(addr, data);
+    end
     if (addr == REG_TRIG_MASK && data[15:0] != trig_mask_next) begin
       fail($sformatf("TRIG_MASK reads %h, the bench wrote %h", data[15:0], trig_mask_next));
     end
@@ -1001,6 +1009,41 @@
     end
   endtask
 
+  // Whatever the script expects, a record read whole from word 0 on must hold its bitmap
+  // folded by lane in bits 312:309 (word 9, bits 24:21), and every word 9 must read 0 in
+  // bits 319:313.
+  function automatic void log_word_read(input logic [15:0] addr, input logic [31:0] data);
+    int word;
+    logic [LANES-1:0] lanes;
+    word = int'(addr[5:2]);
+    if (word == 0) begin
+      held_map[31:0] = data;
+      held_words = 8'h01;
+    end else if (word < 8 && held_words[0]) begin
+      held_map[32*word +: 32] = data;
+      held_words[word] = 1'b1;
+    end else if (word == 9 && held_words[0]) begin
+      if (data[31:25] != '0) begin
+        fail($sformatf("log word 9 reads %h, bits 31:25 not 0", data));
+      end
+      if (held_words == 8'hFF) begin
+        lanes = '0;
+        for (int i = 0; i < FLIT_BYTES; i++) begin
+          lanes[i % LANES] = lanes[i % LANES] | held_map[i];
+        end
+        if (data[24:21] != lanes) begin
+          fail($sformatf("log record ERRORED_LANES %b, its bitmap gives %b", data[24:21], lanes));
+        end
+        whole_records++;
+      end
+    end
+  endfunction
+
+  // The holding register has no reset value, so a reset forgets what was read of it.
+  always @(negedge core_rst_n or negedge cfg_rst_n) begin
+    held_words = '0;
+  end
+
   // An EVENTS bit can only be cleared by a write or a cfg reset, so a read tells what
   // irq had to be since the last change and what it must be from now on.
   function automatic void check_events(input logic [STICKY_EVENTS-1:0] events, input longint ar_cycle);
@@ -1192,6 +1235,7 @@
       $display("FIGURE trigger_latency_cycles %0.2f", latency_max);
     end
     $display("%0d trig_out pulses, %0d trigger latencies measured", trig_pulses, listed_measured);
+    $display("%0d log records read whole, their ERRORED_LANES checked against the bitmap", whole_records);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
