diff --git a/tb/bert_rx_tb.sv b/tb/bert_rx_tb.sv
index 03cc2bf..9bc62dc 100644
--- a/tb/bert_rx_tb.sv
+++ b/tb/bert_rx_tb.sv
@@ -121,12 +121,16 @@ module bert_rx_tb;
 
   // clock control and edge counts
   bit     core_enable = 1'b1;
+  bit     core_reset_held_at_start = 1'b0;
   longint core_rises = 0;
+  longint core_slots = 0;
   longint cfg_cycle = 0;
   real    last_core_rise = 0.0;
   bit     lanes_started = 1'b0;
   bit     lane_clock_on [LANES] = '{default: 1'b1};
   real    lane_phase [LANES] = '{default: 0.0};
+  int     slow_from_word = MAX_WORDS;
+  real    slow_period = 0.0;
   int     lane_words [LANES] = '{default: 0};
   int     lane_driven [LANES] = '{default: -1};
   longint lane_edges [LANES] = '{default: 0};
@@ -154,6 +158,10 @@ module bert_rx_tb;
   int     pending_entry [$];
   real    latency_max = 0.0;
 
+  // core_clk stopped by a trigger, and the core reset that follows
+  bit          trigger_stop_armed = 1'b0;
+  bit          trigger_stop_done = 1'b0;
+
   // trigger tracking
   logic [15:0] trig_mask_now = 16'h0001;
   logic [15:0] trig_mask_next = 16'h0001;
@@ -423,6 +431,9 @@ module bert_rx_tb;
       if (words[0] == "core_clock" && words.size() == 2 && words[1] == "off" && !started) begin
         core_enable = 1'b0;
       end
+      if (words[0] == "power_up_hold" && words.size() == 2 && words[1] == "core" && !started) begin
+        core_reset_held_at_start = 1'b1;
+      end
       if ((words[0] == "wait" && words.size() == 2) || (words[0] == "poll" && words.size() == 5) ||
           (words[0] == "reset" && words.size() == 3)) begin
         if (parse_decimal(words[words.size() - 1], number) && number > 0) begin
@@ -448,6 +459,7 @@ module bert_rx_tb;
       if (!cfg_clk) begin
         cfg_cycle++;
       end
+      core_slots++;
       if (core_enable) begin
         core_rises++;
         last_core_rise = $realtime;
@@ -526,6 +538,7 @@ module bert_rx_tb;
       int count;
       int index;
       real first_edge;
+      real period;
       for (int i = 0; i < MAX_WORDS; i++) begin
         words[i] = '0;
       end
@@ -555,15 +568,16 @@ module bert_rx_tb;
           wait (lane_clock_on[l]);
           #(RESTART_OFFSET * 1ps);
         end
+        period = (index >= slow_from_word) ? slow_period : rx_period;
         rx_clk[l] = 1'b1;
         lane_capture(l);
         #(DATA_DELAY * 1ps);
         rx_data[l] = (index < count) ? words[index] : '0;
         lane_drive(l, index);
         index++;
-        #((rx_period / 2.0 - DATA_DELAY) * 1ps);
+        #((period / 2.0 - DATA_DELAY) * 1ps);
         rx_clk[l] = 1'b0;
-        #((rx_period / 2.0) * 1ps);
+        #((period / 2.0) * 1ps);
       end
     end
   end
@@ -1223,6 +1237,60 @@ module bert_rx_tb;
     end
   endtask
 
+  // A write issued while core_clk stands still. Its response may come inside the pause
+  // or once the clock runs again, within the usual bound.
+  task automatic pause_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
+                             input logic [1:0] expected, input longint cycles);
+    logic [1:0] resp;
+    bit done;
+    string when;
+    longint first_slot;
+    longint issue_slot;
+    longint answer_slot;
+    if (!core_enable) begin
+      fail("pause_write with core_clk already stopped");
+      return;
+    end
+    first_slot = core_slots;
+    issue_slot = 0;
+    answer_slot = 0;
+    core_enable = 1'b0;
+    fork
+      begin
+        wait (core_slots >= first_slot + cycles);
+        core_enable = 1'b1;
+      end
+      begin
+        repeat (2) @(posedge cfg_clk);
+        issue_slot = core_slots;
+        if (issue_slot >= first_slot + cycles) begin
+          fail("pause_write: the write would start after the pause");
+        end
+        axi_write(addr, data, strb, 1'b1, resp, done);
+        answer_slot = core_slots;
+      end
+    join
+    when = (answer_slot < first_slot + cycles) ? "inside the pause" : "after it";
+    $display("core_clk paused for %0d cycles, write %h of %h issued in its cycle %0d, answered %0d in cycle %0d, %s",
+             cycles, addr, data, issue_slot - first_slot, resp, answer_slot - first_slot, when);
+    if (done && resp != expected) begin
+      fail($sformatf("write %h in a core_clk pause: BRESP %0d, expected %0d", addr, resp, expected));
+    end
+  endtask
+
+  // K core cycles after a trig_out pulse, core_clk stops, and two cfg cycles later
+  // core_rst_n is asserted while it stands still.
+  task automatic stop_on_trigger(input longint later);
+    @(negedge core_clk iff trig_out === 1'b1);
+    repeat (later) @(negedge core_clk);
+    core_enable = 1'b0;
+    $display("core_clk stopped %0d cycles after trig_out, trig_event %h", later, trig_event);
+    repeat (2) @(posedge cfg_clk);
+    #(RESET_ASSERT_OFFSET * 1ps);
+    core_rst_n = 1'b0;
+    trigger_stop_done = 1'b1;
+  endtask
+
   // script commands
   task automatic finish_run();
     if (latency_on) begin
@@ -1359,7 +1427,7 @@ module bert_rx_tb;
             if (done && resp != d[1:0]) begin
               fail($sformatf("read %h: RRESP %0d, expected %0d", a[15:0], resp, d[1:0]));
             end
-            if (done && (data & c[31:0]) != b[31:0]) begin
+            if (done && (data & c[31:0]) !== b[31:0]) begin
               fail($sformatf("read %h: %h under mask %h, expected %h", a[15:0], data & c[31:0], c[31:0], b[31:0]));
             end
           end
@@ -1600,6 +1668,90 @@ module bert_rx_tb;
         end
       end
 
+      "rxperiod": begin
+        if (arguments_ok(words, 3, line)) begin
+          if (!parse_decimal(words[1], k) || k < 0 || !parse_decimal(words[2], n) || n < 1000) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else if (lanes_started) begin
+            fail("rxperiod after start");
+          end else begin
+            slow_from_word = int'(k);
+            slow_period = real'(n) / 10.0;
+          end
+        end
+      end
+
+      "power_up_hold": begin
+        if (arguments_ok(words, 2, line) && (words[1] != "core" || lanes_started)) begin
+          fail($sformatf("power_up_hold takes core, before start: %s", line));
+        end
+      end
+
+      "pause_write": begin
+        if (arguments_ok(words, 6, line)) begin
+          if (!parse_hex(words[1], a) || !parse_hex(words[2], b) || !parse_hex(words[3], c) || !parse_hex(words[4], d) ||
+              !parse_decimal(words[5], n) || n < 8) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            pause_write(a[15:0], b[31:0], c[3:0], d[1:0], n);
+          end
+        end
+      end
+
+      "write_resp": begin
+        if (arguments_ok(words, 5, line)) begin
+          if (!parse_hex(words[1], a) || !parse_hex(words[2], b) || !parse_hex(words[3], c) || !parse_hex(words[4], d)) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else if (a[15:0] == REG_TRIG_MASK || a[15:0] == REG_IRQ_EN || a[15:0] == REG_EVENTS) begin
+            fail($sformatf("write_resp on a register that the bench tracks: %s", line));
+          end else begin
+            axi_write(a[15:0], b[31:0], c[3:0], 1'b1, resp, done);
+            if (done) begin
+              $display("write %h of %h answered %0d", a[15:0], b[31:0], resp);
+            end
+            if (done && !d[resp]) begin
+              fail($sformatf("write %h: BRESP %0d, expected one of the set %b", a[15:0], resp, d[3:0]));
+            end
+          end
+        end
+      end
+
+      "stop_on_trigger": begin
+        if (arguments_ok(words, 2, line)) begin
+          if (!parse_decimal(words[1], k) || k < 0) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else if (trigger_stop_armed) begin
+            fail("stop_on_trigger while one is armed");
+          end else begin
+            trigger_stop_armed = 1'b1;
+            trigger_stop_done = 1'b0;
+            fork
+              begin
+                automatic longint later = k;
+                stop_on_trigger(later);
+              end
+            join_none
+          end
+        end
+      end
+
+      "wait_stop": begin
+        if (arguments_ok(words, 2, line)) begin
+          if (!parse_decimal(words[1], n) || n < 1) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            started = cfg_cycle;
+            while (!trigger_stop_done && cfg_cycle - started < n) begin
+              @(posedge cfg_clk);
+            end
+            if (!trigger_stop_done) begin
+              fail($sformatf("no trig_out pulse stopped core_clk within %0d cfg cycles", n));
+            end
+            trigger_stop_armed = 1'b0;
+          end
+        end
+      end
+
       "print": begin
         index = 0;
         while (index < line.len() && is_space(line.getc(index))) begin
@@ -1657,7 +1809,7 @@ module bert_rx_tb;
     end
     repeat (20) @(posedge cfg_clk);
     #(RESET_RELEASE_OFFSET * 1ps);
-    core_rst_n = 1'b1;
+    core_rst_n = !core_reset_held_at_start;
     cfg_rst_n = 1'b1;
     for (int l = 0; l < LANES; l++) begin
       rx_rst_n[l] = 1'b1;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 4e614d4..92e595e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -76,6 +76,8 @@ class LaneFile:
         self.period = period_ns
         self.pieces = [Piece(0, "raw", 0, 0)]
         self.stops = []
+        self.slow_from = None
+        self.slow_period = period_ns
 
     def piece_at(self, index):
         starts = [piece.file for piece in self.pieces]
@@ -100,10 +102,13 @@ class LaneFile:
 
     def time(self, index):
         extra = sum(delay for start, delay in self.stops if index >= start)
+        if self.slow_from is not None and index > self.slow_from:
+            extra += (index - self.slow_from) * (self.slow_period - self.period)
         return self.phase + index * self.period + extra
 
     def word_at(self, time_ns):
-        index = max(0, int((time_ns - self.phase) / self.period) - 2)
+        stopped = sum(delay for _, delay in self.stops)
+        index = max(0, int((time_ns - self.phase - stopped) / max(self.period, self.slow_period)) - 2)
         while self.time(index) < time_ns:
             index += 1
         return index
@@ -155,6 +160,12 @@ class LaneFile:
         return out
 
 
+def clear_span(clear):
+    """A clear lands at a known time, or somewhere in a span (first, last) when its
+    COMMAND write meets a core_clk pause."""
+    return clear if isinstance(clear, tuple) else (clear, clear)
+
+
 @dataclass
 class Window:
     open_ns: float
@@ -739,7 +750,7 @@ class Case:
                 # A clean flit near a LOG_CLEAR alone still counts.
                 if counter_edge or close_edge or probe:
                     continue
-            counted = last > window.counter_clears[-1]
+            counted = last > clear_span(window.counter_clears[-1])[1]
             if f in window.never_checked:
                 if counted:
                     histogram.add_unchecked()
@@ -754,7 +765,7 @@ class Case:
             if counted:
                 counters.add(result)
                 histogram.add_flit(result)
-            if result.errored and last > window.log_clears[-1]:
+            if result.errored and last > clear_span(window.log_clears[-1])[1]:
                 records.append((f, result))
         if probe:
             return records
@@ -764,17 +775,20 @@ class Case:
         return records
 
     def _near_clear(self, clears, last):
-        return any(clear - BEFORE_MARGIN_NS < last < clear + self.open_margin for clear in clears)
+        return any(first - BEFORE_MARGIN_NS < last < end + self.open_margin for first, end in map(clear_span, clears))
 
-    def _flit_range(self, window):
+    def _flit_range(self, window, close=None):
+        """Bounds of FLITS_CHECKED at the window's close, or at a snapshot that lands
+        somewhere in the span close."""
+        close_first, close_end = clear_span(window.close_ns if close is None else close)
         low = 0
         high = 0
-        start = window.counter_clears[-1]
-        for f in self._window_flits(start, window.close_ns + self.after_margin + 100.0):
+        start, start_end = clear_span(window.counter_clears[-1])
+        for f in self._window_flits(start, close_end + self.after_margin + 100.0):
             last = self.flit_last(f)
-            if start - BEFORE_MARGIN_NS <= last <= window.close_ns + self.after_margin:
+            if start - BEFORE_MARGIN_NS <= last <= close_end + self.after_margin:
                 high += 1
-            if start + self.open_margin <= last <= window.close_ns - CLOSE_MARGIN_NS:
+            if start_end + self.open_margin <= last <= close_first - CLOSE_MARGIN_NS:
                 if self._checked(window, f) and f not in window.never_checked:
                     low += 1
         return low, high
@@ -803,14 +817,15 @@ class Case:
     def _sequence_range(self, window, f):
         low = 0
         high = 0
-        start = max(clear for clear in window.counter_clears if clear < self.flit_last(f))
+        start, start_end = max(clear_span(clear) for clear in window.counter_clears
+                               if clear_span(clear)[0] < self.flit_last(f))
         for k in self._window_flits(start, self.flit_last(f) - 0.1):
             if k >= f:
                 break
             last = self.flit_last(k)
             if last >= start - BEFORE_MARGIN_NS:
                 high += 1
-            if last >= start + self.open_margin and self._checked(window, k):
+            if last >= start_end + self.open_margin and self._checked(window, k):
                 low += 1
         return low, high
 
@@ -981,6 +996,30 @@ def run_nrz():
     for lane, number in FALSE_ENDS:
         false_end_phase(case, lane, number)
 
+    # Lanes 0 and 1 sit at odd bit offsets, which move by two bits a block, so only lanes
+    # 2 and 3 ever hold a lane word within one raw word. Three more raw words of delay make
+    # lane 3 the latest lane of most beats.
+    case.comment("lane 3 late by three more raw words")
+    _, time_ns = case.wait_until(case.late + 200.0, lane=3)
+    index = case.files[3].word_at(time_ns)
+    case.reset("rx3", 40)
+    case.cut_delay(3, index + 12, 3)
+    case.read(m.REG_ID, m.ID_VALUE)
+    case.poll_lock(case.lock_cycles(2))
+
+    case.comment("beats whose latest lane holds its word within one raw word, at 500 MHz")
+    window = case.open_window(log=True)
+    aligned_latency(case, window, ALIGNED_LISTED)
+    window.events = m.EVENT_TRIGGER
+    case.close_window(window, records=(0,))
+
+    case.comment("the same at the slowest lane clock, from here on")
+    slow_lane_clocks(case, case.late + 200.0)
+    window = case.open_window(log=True)
+    aligned_latency(case, window, ALIGNED_LISTED)
+    window.events = m.EVENT_TRIGGER
+    case.close_window(window, records=(0,))
+
     # The lanes' own SKP lengths already move them by up to two words, so 28 more keeps
     # the deskew inside its 32-word range.
     case.comment("lane 2 late by 28 more raw words")
@@ -1055,7 +1094,7 @@ def backlog_header(case, window, lane, stop_ns=40.0):
 
 # flits sent after the nrz run's first 2,000, in groups of 10 after a 16-byte SKP
 # ordered set, to make room for the lane step
-NRZ_TAIL_FLITS = 200
+NRZ_TAIL_FLITS = 1000
 
 # lane and SKP interval of each pair of false SKP ends in the nrz run, and the bit of
 # the ordered set at which the pattern starts (not a multiple of 32, so a foreign offset)
@@ -1098,6 +1137,67 @@ def nrz_latency(case, window):
     case.latency_off(latency)
 
 
+# listed errors in each of the nrz run's phases with a lane word at bit 0 of a raw word
+ALIGNED_LISTED = 16
+
+# 500 MHz less 0.5% down-spread and 300 ppm gives 2,010.65 ps; the bench's 100 fs step
+# takes 2,010.6 ps
+SLOWEST_RX_PERIOD_NS = 2.0106
+
+
+def slow_lane_clocks(case, not_before):
+    """Every lane clock runs at its slowest period from one lane word on, the same word
+    index on every lane, after not_before."""
+    index = max(case.files[lane].word_at(not_before) for lane in range(m.LANES))
+    for lane_file in case.files:
+        lane_file.slow_from = index
+        lane_file.slow_period = SLOWEST_RX_PERIOD_NS
+    case.lines.insert(case.lines.index("start"), f"rxperiod {index} {round(SLOWEST_RX_PERIOD_NS * 1e4)}")
+
+
+def aligned_latency(case, window, count):
+    """Listed errors on bit 0 of a lane word that straddles two raw words, in beats whose
+    latest lane holds its word within one raw word (gearbox offset 0). That lane has its
+    whole word one raw word before the next raw word arrives, and the trigger may not wait
+    for the next one. The core clock phase at the capture edges moves from beat to beat."""
+    case.emit(f"print latency of beats with a lane word within one raw word, lane clock period "
+              f"{case.files[0].slow_period if case.files[0].slow_from is not None else case.period:.4f} ns")
+    latency = case.latency_on(window.open_ns + 60.0)
+    f = case.inside_first(window, latency.on_ns + 80.0)
+    listed = 0
+    while listed < count:
+        choice = aligned_latest(case, f)
+        if choice is None:
+            f += 1
+            continue
+        word, lane = choice
+        case.listed_error(latency, f, lane, word, 0)
+        listed += 1
+        f += 3
+    case.latency_off(latency)
+
+
+def aligned_latest(case, f):
+    """A word of flit f whose latest lane holds it within one raw word, and another lane
+    whose word of that beat straddles two raw words, or None."""
+    for word in range(m.WORDS_PER_FLIT):
+        spans = []
+        for lane in range(m.LANES):
+            start = case.lanes[lane].word_position[f][word]
+            first = case.files[lane].file_of(start)
+            last = case.files[lane].file_of(start + 63)
+            if first is None or last is None:
+                break
+            spans.append((case.word_time(lane, last), lane, first == last))
+        else:
+            spans.sort()
+            latest_ns, _, whole = spans[-1]
+            straddling = [lane for time_ns, lane, held in spans[:-1] if not held and time_ns < latest_ns]
+            if whole and straddling:
+                return word, case.rng.choice(straddling)
+    return None
+
+
 def straddle_bit(case, f, lane, before):
     """A data bit of flit f next to a sync header, in the raw word that holds the header.
 
@@ -1215,6 +1315,27 @@ def run_offset():
     case.read(m.REG_ID, m.ID_VALUE)
     case.poll_lock(case.lock_cycles(2))
     offset_phase(case)
+
+    # Lane 3 has the latest clock phase, so one raw word of delay makes it the latest
+    # lane of every beat.
+    moved = (21, 42, 7, 0)
+    case.comment(f"every lane moves to a new bit offset ({', '.join(map(str, moved))}), lane 3 one raw word late")
+    _, time_ns = case.wait_until(case.late + 200.0)
+    index = case.files[0].word_at(time_ns)
+    for lane in range(m.LANES):
+        case.emit(f"reset_hold rx{lane}")
+    case.wait(30)
+    for lane in range(m.LANES):
+        case.emit(f"reset_release rx{lane}")
+    for lane in range(m.LANES):
+        case.files[lane].reoffset(case.files[lane].word_at(case.word_time(0, index + 20)), moved[lane])
+    case.cut_delay(3, case.files[3].word_at(case.word_time(0, index + 24)), 1)
+    case.read(m.REG_ID, m.ID_VALUE)
+    case.poll_lock(case.lock_cycles(2))
+    window = case.open_window()
+    aligned_latency(case, window, 16)
+    window.events = m.EVENT_TRIGGER
+    case.close_window(window)
     case.finish()
 
 
@@ -1452,6 +1573,12 @@ def run_axi():
     for address in (0x0030, 0x0200, 0x6000, 0xA004):
         case.write(address, 0xFFFFFFFF, response=3)
 
+    case.comment("staging register after power-up: a commit with no byte strobed writes 0")
+    base = m.REFERENCE_BASE + 256 * 31
+    staging = StagingModel()
+    staging.reset()
+    run_staging(case, base, staging, [("write", 132, 0xFFFFFFFF, 0x0), ("read", 128), ("read", 132)])
+
     case.comment("reference load and read-back")
     case.load_references()
     flit = case.references[0]
@@ -1461,7 +1588,6 @@ def run_axi():
     case.read(m.REFERENCE_BASE, int.from_bytes(flit[0:4], "little"))
 
     case.comment("staging register: partial strobes, shared by every SRAM word")
-    base = m.REFERENCE_BASE + 256 * 31
     staging = StagingModel()
     steps = [
         ("write", 0, 0x11223344, 0xF), ("write", 4, 0x55667788, 0xF), ("read", 0), ("read", 4),
@@ -1484,6 +1610,17 @@ def run_axi():
     run_staging(case, base, staging, [("read", 48), ("read", 52), ("write", 60, 0x5E5E5E5E, 0x0),
                                       ("read", 56), ("read", 60)])
 
+    case.comment("staging register after a cfg reset alone: partial writes, the reset, a commit with no byte strobed")
+    run_staging(case, base, staging, [("write", 0, 0x11223344, 0xF), ("write", 4, 0x55667788, 0xF),
+                                      ("write", 0, 0x000000AA, 0x1), ("write", 4, 0x0000BB00, 0x2),
+                                      ("read", 0), ("read", 4)])
+    case.reset("cfg", 8)
+    staging.reset()
+    case.wait(4)
+    run_staging(case, base, staging, [("write", 4, 0x00000000, 0x0), ("read", 0), ("read", 4)])
+    case.write(m.REG_TRIG_MASK, 0)
+    case.write(m.REG_CTRL, case.control())
+
     case.comment("capture window reads while the capture runs")
     case.write(m.REG_CTRL, case.control(capture=True))
     case.poll(m.REG_STATUS, m.STATUS_CAPTURE_RUN, m.STATUS_CAPTURE_RUN, 100)
@@ -1551,6 +1688,9 @@ class StagingModel:
         self.staging = [None] * 8
         self.sram = {}
 
+    def reset(self):
+        self.staging = [0] * 8
+
     def write(self, address, data, strobe):
         half = (address >> 2) & 1
         for k in range(4):
@@ -1578,8 +1718,13 @@ def run_staging(case, base, staging, steps):
 
 
 def run_resets():
-    case = Case("resets", m.ENCODING_1B1B, 808, references(88, 2), phases_ps=(0, 200, 400, 600), flits=3200)
-    case.setup()
+    case = Case("resets", m.ENCODING_1B1B, 808, references(88, 2), phases_ps=(0, 200, 400, 600), flits=6500)
+    core_starts_late(case)
+    case.write(m.REG_TRIG_MASK, 0)
+    case.write(m.REG_CTRL, case.control())
+    case.load_references()
+    case.write(m.REG_CTRL, case.control(check=True))
+    case.poll_lock()
     reset_window(case, "traffic before any reset")
 
     case.comment("core reset: counters, snapshots and the log clear, the locks come back")
@@ -1628,10 +1773,126 @@ def run_resets():
     case.read(m.LOG_BASE, 0, 0)
     relock_held(case)
     reset_window(case, "after the core reset with a log read", records=(0,))
+    command_core_reset_phase(case)
+    for later in (0, 1, 2):
+        trigger_stop_phase(case, later)
     core_reset_records(case)
     case.finish()
 
 
+# core periods from the release of the other resets to the first core_clk edge, and
+# from there to the release of core_rst_n
+CORE_START_CYCLES = 1200
+CORE_RESET_AFTER_START = 24
+
+
+def core_starts_late(case):
+    """Power-up with core_clk stopped and core_rst_n held low, while cfg_clk runs and the
+    lanes carry traffic. core_clk starts long after the other domains, and core_rst_n is
+    released 24 core cycles later. No event has happened, so EVENTS reads 0 once the
+    lanes are back, and irq stays low with every enable set."""
+    case.lines.append(f"encoding {case.encoding}")
+    for lane in range(1, m.LANES):
+        if case.phases_ps[lane]:
+            case.lines.append(f"rxphase {lane} {case.phases_ps[lane]}")
+    case.comment("core_clk stopped and core_rst_n low from power-up while the lanes run")
+    case.emit("core_clock off")
+    case.emit("power_up_hold core")
+    case.start()
+    case.wait(CORE_START_CYCLES // 2)
+    case.emit("core_clock on")
+    case.wait(CORE_RESET_AFTER_START // 2)
+    case.emit("reset_release core")
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    case.poll(m.REG_STATUS, 0, 0xF << m.STATUS_LANE_HELD_SHIFT, 200)
+    case.wait(100)
+    case.write(m.REG_IRQ_EN, m.EVENTS_ALL)
+    case.read(m.REG_EVENTS, 0, m.EVENTS_ALL)
+    case.wait(4)
+    case.emit("irq 0")
+    case.write(m.REG_IRQ_EN, 0)
+
+
+# A COMMAND write that meets a core reset, while the core domain is in reset or in the
+# first cfg_clk cycle after core_rst_n rises. The specification states no response or
+# effect for it, so the bench takes OKAY or SLVERR, requires an answer, and checks only
+# that the core domain leaves its reset with zero snapshots and LOG_COUNT 0. The rule
+# for such a write is checked here and nowhere else.
+CORE_RESET_COMMAND_RESPONSES = (0, 2)
+
+
+def core_reset_command(case):
+    accepted = sum(1 << response for response in CORE_RESET_COMMAND_RESPONSES)
+    command = m.COMMAND_SNAPSHOT | m.COMMAND_CLEAR_COUNTERS | m.COMMAND_LOG_CLEAR
+    case.emit(f"write_resp {m.REG_COMMAND:04x} {command:08x} f {accepted:x}", REGISTER_ACCESS_NS)
+
+
+def core_reset_command_effect(case):
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    for address in (m.COUNTER_FLITS_CHECKED, m.COUNTER_BIT_ERRORS, m.COUNTER_JOIN_CYCLES):
+        case.counter(address, 0, 0)
+    case.read(m.REG_LOG_COUNT, 0)
+
+
+def command_core_reset_phase(case):
+    case.comment("COMMAND written while the core domain is in reset")
+    case.wait_until(case.late + 100.0)
+    case.emit("reset_after 2 core 40", 40 * m.CORE_PERIOD_NS + 20.0)
+    case.wait(6)
+    core_reset_command(case)
+    core_reset_command_effect(case)
+    relock_held(case)
+
+    case.comment("COMMAND written in the first cfg_clk cycle after a core reset ends")
+    case.wait_until(case.late + 100.0)
+    case.reset("core", 40)
+    core_reset_command(case)
+    core_reset_command_effect(case)
+    relock_held(case)
+    reset_window(case, "after COMMAND writes at core resets", records=(0,))
+
+
+def trigger_stop_phase(case, later):
+    """core_clk stops while a trigger event is on its way to EVENTS, and the core domain
+    is reset while the clock stands still. Software then clears EVENTS, which must stay
+    0 while the core domain is in reset and after it leaves it, with irq low and every
+    enable set."""
+    case.comment(f"core_clk stops {later} cycles after a trigger, and a core reset comes while it is stopped")
+    case.wait_until(case.late + 100.0)
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    case.write(m.REG_IRQ_EN, m.EVENTS_ALL)
+    case.write(m.REG_TRIG_MASK, m.TRIGGER_BIT_ERROR)
+    case.emit(f"stop_on_trigger {later}")
+    f = case.flit_after(case.late + 80.0)
+    while not case.can_error(f):
+        f += 1
+    case.flip(f, case.rng.randrange(4, 236), case.rng.randrange(8))
+    case.wait_until(case.flit_last(f) + TRIGGER_MAX_NS + 20.0, strict=False)
+    case.emit("wait_stop 100", 100 * m.CFG_PERIOD_NS)
+    case.wait(8)
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    case.read(m.REG_EVENTS, 0, m.EVENTS_ALL)
+    case.wait(4)
+    case.emit("irq 0")
+    case.wait(40)
+    case.read(m.REG_EVENTS, 0, m.EVENTS_ALL)
+    case.emit("irq 0")
+
+    case.comment("core_clk runs again, and the core reset ends 24 cycles later")
+    case.emit("core_clock on")
+    case.wait(CORE_RESET_AFTER_START // 2)
+    case.emit("reset_release core")
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    case.poll(m.REG_STATUS, 0, 0xF << m.STATUS_LANE_HELD_SHIFT, 200)
+    case.wait(100)
+    case.read(m.REG_EVENTS, 0, m.EVENTS_ALL)
+    case.emit("irq 0")
+    case.write(m.REG_IRQ_EN, 0)
+    case.write(m.REG_TRIG_MASK, 0)
+    case.emit("trig_count 1")
+    relock_held(case)
+
+
 def core_reset_records(case):
     """A core reset clears the counters and the log by itself, so the first checked flits
     after the locks return are logged from record 0 with no command in between. A
@@ -1716,6 +1977,7 @@ def run_clock_stop():
     case.files[2].stops.append((index + 3, stopped * case.period))
     case.poll_lock(case.lock_cycles(2))
     reset_window(case, "lane 2 restarted after the core reset")
+    pause_phase(case)
 
     case.comment("core_clk stops in mid-traffic: every FIFO overflows and recovers")
     case.wait_until(case.late + 100.0)
@@ -1728,6 +1990,82 @@ def run_clock_stop():
     case.finish()
 
 
+def pause_command(case, command, cycles, after):
+    """Write COMMAND while core_clk stands still for cycles core cycles, from the first
+    lane word after after. The action may land anywhere in the span returned, from the
+    start of the pause to the restart of the clock."""
+    _, start = case.wait_until(after)
+    pause_ns = cycles * m.CORE_PERIOD_NS
+    case.emit(f"pause_write {m.REG_COMMAND:04x} {command:08x} f 0 {cycles}", pause_ns + REGISTER_ACCESS_NS)
+    return start, start + pause_ns + 2 * m.CFG_PERIOD_NS + COMMAND_NS
+
+
+def errored_flits(case, first, count):
+    """Random bit errors in count flits from first on, two flits apart."""
+    f = first
+    for _ in range(count):
+        while not case.can_error(f):
+            f += 1
+        case.random_errors(f, case.rng.randint(1, 16), positions=range(4, 248))
+        f += 2
+    return f
+
+
+def pause_phase(case):
+    """COMMAND written while core_clk stands still for 26 to 39 cycles, with cfg_clk
+    running. Each action must happen once, and a snapshot before the write's response,
+    however late the response comes."""
+    case.comment("errored flits, then clean flits and a SNAPSHOT with core_clk running")
+    window = case.open_window(log=True)
+    errored_flits(case, case.inside_first(window), 15)
+    case.close_window(window)
+    _, earlier_high = case._flit_range(window)
+
+    case.comment("SNAPSHOT written while core_clk stops for 26 cycles, read right after its response")
+    after = window.close_ns + 12 * case.flit_ns() + CLOSE_MARGIN_NS + case.after_margin
+    span = pause_command(case, m.COMMAND_SNAPSHOT, 26, max(after, case.late + GUARD_NS))
+    low, high = case._flit_range(window, close=span)
+    if low <= earlier_high:
+        raise ValueError(f"{case.name}: the paused snapshot cannot be told from the one before it")
+    case.counter(m.COUNTER_FLITS_CHECKED, low, high)
+    for address, value in window.counters.exact():
+        case.counter(address, value, value)
+    case.comment("no further snapshot follows")
+    case.wait(300)
+    case.counter(m.COUNTER_FLITS_CHECKED, low, high)
+
+    case.comment("LOG_CLEAR written while core_clk stops for 33 cycles, then errored flits")
+    span = pause_command(case, m.COMMAND_LOG_CLEAR, 33, case.late + GUARD_NS)
+    window.log_clears.append(span)
+    case.wait(40)
+    case.read(m.REG_LOG_COUNT, 0)
+    errored_flits(case, case.flit_after(case.late + GUARD_NS), 3)
+    case.close_window(window, records="all")
+
+    case.comment("CLEAR_COUNTERS written while core_clk stops for 39 cycles, then errored flits")
+    span = pause_command(case, m.COMMAND_CLEAR_COUNTERS, 39, case.late + GUARD_NS)
+    window.counter_clears.append(span)
+    case.wait(40)
+    case.snapshot_reads([(m.COUNTER_BIT_ERRORS, 0, 0), (m.COUNTER_ERRORED_FLITS, 0, 0)])
+    errored_flits(case, case.flit_after(case.late + GUARD_NS), 3)
+    case.close_window(window)
+
+    # Written together, SNAPSHOT takes the counts before the clear.
+    case.comment("SNAPSHOT, CLEAR_COUNTERS and LOG_CLEAR in one write while core_clk stops for 30 cycles")
+    span = pause_command(case, m.COMMAND_SNAPSHOT | m.COMMAND_CLEAR_COUNTERS | m.COMMAND_LOG_CLEAR, 30,
+                         case.late + GUARD_NS)
+    low, high = case._flit_range(window, close=span)
+    case.counter(m.COUNTER_FLITS_CHECKED, low, high)
+    for address, value in window.counters.exact():
+        case.counter(address, value, value)
+    window.counter_clears.append(span)
+    window.log_clears.append(span)
+    case.wait(40)
+    case.read(m.REG_LOG_COUNT, 0)
+    errored_flits(case, case.flit_after(case.late + GUARD_NS), 2)
+    case.close_window(window, records="all")
+
+
 def run_ref_search():
     case = Case("ref_search", m.ENCODING_1B1B, 1010, references(1010, 32), flits=2600, reference_start=0)
     case.comment("32 references, the checker enabled while the transmitter is at reference 13")
diff --git a/tests/unit/checker_tb.sv b/tests/unit/checker_tb.sv
index afa439c..8fda07f 100644
--- a/tests/unit/checker_tb.sv
+++ b/tests/unit/checker_tb.sv
@@ -288,6 +288,7 @@ module checker_tb;
     flit_t flit;
     flit_t difference;
     logic [255:0] byte_map;
+    logic [LANES-1:0] errored_lanes;
     int bits;
     int symbols;
     int lane_bits [LANES];
@@ -314,9 +315,15 @@ module checker_tb;
         lane_bits[n % 4] += int'(difference[8*n+i]);
       end
     end
+    errored_lanes = '0;
+    for (int n = 0; n < 256; n++) begin
+      if (byte_map[n]) begin
+        errored_lanes[n % 4] = 1'b1;
+      end
+    end
     errored = bits != 0 || crc_error || fec != 0;
     if (errored) begin
-      expected_records.push_back({11'd0, 5'(sent_index[id]), fec, crc_error, 12'(bits),
+      expected_records.push_back({7'd0, errored_lanes, 5'(sent_index[id]), fec, crc_error, 12'(bits),
                                   32'(model_counter[0]), byte_map});
     end
     expected_flit_events.push_back({crc_error, fec != 0});
diff --git a/tests/unit/lane_decoder_gen.py b/tests/unit/lane_decoder_gen.py
index 3f0b0ba..49e647c 100644
--- a/tests/unit/lane_decoder_gen.py
+++ b/tests/unit/lane_decoder_gen.py
@@ -243,14 +243,14 @@ def raw_words(bits):
 
 
 def add_expected(schedule, received, word_cycles, restart=None):
-    """Turn received words into expected entries. A word is due LATENCY cycles after the
-    raw word that completes it, or after the next raw word at the latest. A word that
-    only the missing word after the stream would push out is optional."""
+    """Turn received words into expected entries. A word is due exactly LATENCY cycles
+    after the raw word that completes it, at every offset. A word at the end of the
+    stream is optional."""
     for data, marker, last in received:
         index = last // 64
         earliest = word_cycles[index] + LATENCY
         optional = index + 1 >= len(word_cycles)
-        latest = (1 << 20) - 1 if optional else word_cycles[index + 1] + LATENCY
+        latest = (1 << 20) - 1 if optional else earliest
         if restart is not None:
             if earliest > restart:
                 continue
@@ -330,6 +330,19 @@ def run_case(schedule, rng, bits, encoding, receiver, restart_word, duty, sent=N
     return len(received)
 
 
+def first_pattern_case(schedule, rng, encoding):
+    """A stream whose first SKP end pattern starts at bit 0 of the first raw word after a
+    restart, so the decoder must lock on it with no earlier word in its window."""
+    tx = BlockTransmitter(rng) if encoding else LineTransmitter(rng)
+    tx.bits = byte_bits(PATTERN + state_bytes(tx.state))
+    tx.data(20)
+    tx.skp(12 if encoding else 24)
+    tx.data(10)
+    if encoding:
+        return run_case(schedule, rng, tx.bits, 1, receive_blocks, None, 0.6, tx.sent)
+    return run_case(schedule, rng, tx.bits, 0, receive_line, None, 0.7, tx.sent)
+
+
 def build(seed):
     rng = random.Random(seed)
     schedule = Schedule(rng)
@@ -365,6 +378,11 @@ def build(seed):
     # restart in mid-stream, words flowing on
     line_case(schedule, rng, 5, lengths, restart_word=40)
     block_case(schedule, rng, 9, plan, restart_word=33)
+
+    # first SKP end pattern at bit 0 of the first raw word, in both encodings
+    for _ in range(3):
+        first_pattern_case(schedule, rng, 0)
+        first_pattern_case(schedule, rng, 1)
     return schedule
 
 
diff --git a/tests/unit/regs_tb.sv b/tests/unit/regs_tb.sv
index cab46bd..091aef2 100644
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -96,11 +96,16 @@ module regs_tb;
   logic        snapshot_pulse;
   logic        clear_pulse;
   logic        log_clear_pulse;
+  logic        checker_command_seen;
+  logic        log_clear_seen;
   logic        mem_req;
   logic        mem_write;
   logic [1:0]  mem_sel;
   logic [9:0]  mem_addr;
   logic [63:0] mem_wdata;
+  logic        ref_busy;
+  logic        cap_busy;
+  logic        log_busy;
   logic        ref_done_toggle;
   logic [63:0] ref_rdata;
   logic        ref_error;
@@ -177,9 +182,10 @@ module regs_tb;
     .trig_mask          (trig_mask),
     .capture_post       (capture_post),
     .ref_threshold      (ref_threshold),
-    .snapshot_pulse     (snapshot_pulse),
-    .clear_pulse        (clear_pulse),
-    .log_clear_pulse    (log_clear_pulse),
+    .snapshot_request   (snapshot_pulse),
+    .clear_request      (clear_pulse),
+    .log_clear_request  (log_clear_pulse),
+    .command_seen       ({log_clear_seen, checker_command_seen}),
     .block_lock         (block_lock),
     .deskew_lock        (deskew_lock),
     .flit_lock          (flit_lock),
@@ -199,6 +205,7 @@ module regs_tb;
     .mem_sel            (mem_sel),
     .mem_addr           (mem_addr),
     .mem_wdata          (mem_wdata),
+    .unit_busy          ({log_busy, cap_busy, ref_busy}),
     .ref_done_toggle    (ref_done_toggle),
     .ref_rdata          (ref_rdata),
     .ref_error          (ref_error),
@@ -216,11 +223,13 @@ module regs_tb;
     .scan_en         (1'b0),
     .log_en          (log_en),
     .log_clear_pulse (log_clear_pulse),
+    .clear_seen      (log_clear_seen),
     .record_valid    (record_valid),
     .record_data     (record_data),
     .sw_req          (mem_req && mem_sel == MEM_LOG),
     .sw_addr         (mem_addr[7:0]),
     .sw_done_toggle  (log_done_toggle),
+    .sw_busy         (log_busy),
     .hold_record     (log_hold),
     .log_count       (log_count),
     .log_full        (log_full),
@@ -256,6 +265,7 @@ module regs_tb;
     .sw_addr            (mem_addr),
     .sw_rdata           (cap_rdata),
     .sw_done_toggle     (cap_done_toggle),
+    .sw_busy            (cap_busy),
     .sw_error           (cap_error),
     .trig_out           (trig_out),
     .trig_event         (trig_event),
@@ -265,6 +275,22 @@ module regs_tb;
     .sticky_pulse       (sticky_pulse)
   );
 
+  // checker command lines, seen one core cycle after they rise
+  logic checker_snapshot_seen;
+  logic checker_clear_seen;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      checker_snapshot_seen <= 1'b0;
+      checker_clear_seen <= 1'b0;
+    end else begin
+      checker_snapshot_seen <= snapshot_pulse;
+      checker_clear_seen <= clear_pulse;
+    end
+  end
+
+  assign checker_command_seen = checker_snapshot_seen || checker_clear_seen;
+
   // checker statistics port: a fixed pattern of the address
   function automatic logic [31:0] stat_value(input logic [8:0] address);
     return {7'h2B, address, 7'h31, ~address};
@@ -280,6 +306,7 @@ module regs_tb;
   logic        ref_req;
 
   assign ref_req = mem_req && mem_sel == MEM_REFERENCE;
+  assign ref_busy = ref_state != 0;
 
   always @(posedge core_clk) begin
     if (!core_reset_n) begin
@@ -727,8 +754,8 @@ module regs_tb;
       if (snapshot_pulse || clear_pulse || log_clear_pulse) begin
         command_width++;
       end else if (command_width != 0) begin
-        check(command_width == 2,
-              $sformatf("command pulse lasted %0d core cycles", command_width));
+        check(command_width >= 2,
+              $sformatf("command line lasted %0d core cycles", command_width));
         command_width = 0;
       end
 
@@ -1005,9 +1032,12 @@ module regs_tb;
     int clears = clear_count;
     int log_clears = log_clear_count;
     expect_write(REG_COMMAND, 32'h1, 4'hF, OKAY);
+    check(snapshot_count == snapshots + 1, "SNAPSHOT answered before its line was raised");
     expect_write(REG_COMMAND, 32'h2, 4'hF, OKAY);
+    check(clear_count == clears + 1, "CLEAR_COUNTERS answered before its line was raised");
     expect_write(REG_COMMAND, 32'h7, 4'b0000, OKAY);
     expect_write(REG_COMMAND, 32'h4, 4'hF, OKAY);
+    check(log_clear_count == log_clears + 1, "LOG_CLEAR answered before its line was raised");
     repeat (4) @(negedge cfg_clk);
     check(snapshot_count == snapshots + 1, "SNAPSHOT did not pulse exactly once");
     check(clear_count == clears + 1, "CLEAR_COUNTERS did not pulse exactly once");
@@ -1187,7 +1217,9 @@ module regs_tb;
       fork
         expect_write(REG_COMMAND, 32'h4, 4'hF, OKAY);
         begin
-          do @(negedge core_clk); while (!(u_regs.command_write && u_regs.wdata_q[2]));
+          do @(negedge core_clk);
+          while (!(u_regs.state == u_regs.COMMAND_START && !u_regs.command_stage2
+                   && u_regs.wdata_q[2]));
           repeat (late + 1) @(negedge core_clk);
           record_now <= 1'b1;
           @(negedge core_clk);
