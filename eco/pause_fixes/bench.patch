diff --git a/tb/bert_rx_tb.sv b/tb/bert_rx_tb.sv
index 2bc3442..2763ff2 100644
--- a/tb/bert_rx_tb.sv
+++ b/tb/bert_rx_tb.sv
@@ -166,6 +166,13 @@ module bert_rx_tb;
   real         write_accepted_at = 0.0;
   longint      timed_accept_slot = -1;
 
+  // core_clk pause that runs out by itself while the script goes on
+  bit          pause_running = 1'b0;
+  longint      pause_first_slot = -1;
+  longint      pause_restart_slot = -1;
+  bit          command_pause_over = 1'b0;
+  bit          command_pause_early = 1'b0;
+
   // trigger tracking
   logic [15:0] trig_mask_now = 16'h0001;
   logic [15:0] trig_mask_next = 16'h0001;
@@ -453,6 +460,9 @@ module bert_rx_tb;
       if (words[0] == "pause_cfg_reset") begin
         budget_ns += 500.0;
       end
+      if (words[0] == "capture_start") begin
+        budget_ns += 2.0 * 256.0 * 40.0;
+      end
       if (words[0] == "split_sweep" && words.size() == 3) begin
         if (parse_decimal(words[2], number) && number > 0) begin
           budget_ns += real'(number) * 1000.0;
@@ -1198,7 +1208,7 @@ module bert_rx_tb;
   // Entries repeat the last word read when the FIFO was not read, so we follow every
   // index that the entries allow rather than one guess.
   task automatic capture_match(input int lane, input longint back, input longint count, input longint first,
-                               input longint last);
+                               input longint last, input bit oldest_bound);
     logic [31:0] low;
     logic [31:0] high;
     logic [1:0] resp;
@@ -1254,6 +1264,25 @@ module bert_rx_tb;
         return;
       end
     end
+    if (oldest_bound && candidates[candidates.size() - 1] < first) begin
+      fail($sformatf("capture of lane %0d: entry %0d holds word %0d at the latest, older than word %0d", lane,
+                     stop - 8'(back) - 8'(count - 1), candidates[candidates.size() - 1], first));
+    end
+  endtask
+
+  // Entries 0 to CAPTURE_STOP of one lane, written since the last arm, must follow the
+  // lane's words without a break, from word FIRST or later.
+  task automatic capture_start(input int lane, input longint first, input longint last);
+    logic [31:0] stop;
+    logic [1:0] resp;
+    bit done;
+    bus_read(REG_CAPTURE_STOP, stop, resp, done);
+    if (!done || resp != 2'b00) begin
+      fail($sformatf("CAPTURE_STOP read answered %0d", resp));
+      return;
+    end
+    $display("capture of lane %0d stopped at entry %0d, entries 0 on checked", lane, stop[7:0]);
+    capture_match(lane, 0, longint'(stop[7:0]) + 1, first, last, 1'b1);
   endtask
 
   // A write issued while core_clk stands still. Its response may come inside the pause
@@ -1297,6 +1326,110 @@ module bert_rx_tb;
     end
   endtask
 
+  // core_clk has no edge in slots FIRST to FIRST + CYCLES - 1, while the script goes on
+  task automatic background_pause(input longint first, input longint cycles);
+    pause_running = 1'b1;
+    pause_first_slot = first;
+    pause_restart_slot = first + cycles;
+    fork
+      begin
+        wait (core_slots >= pause_first_slot - 1);
+        core_enable = 1'b0;
+        wait (core_slots >= pause_restart_slot - 1);
+        core_enable = 1'b1;
+        pause_running = 1'b0;
+      end
+    join_none
+  endtask
+
+  // A COMMAND write with address and data together, and a core_clk pause of CYCLES periods
+  // that starts EDGES core edges after the cfg_clk edge completing the handshake. The task
+  // returns with the response and the pause runs out by itself, so the script's next reads
+  // go out inside the pause whenever the response comes inside it.
+  task automatic command_pause(input logic [31:0] data, input longint edges, input longint cycles);
+    logic [31:0] rdata;
+    logic [1:0] resp;
+    bit done;
+    longint accept_slot;
+    longint answer_slot;
+    string when;
+    if (!core_enable || pause_running) begin
+      fail("command_pause with core_clk already stopped");
+      return;
+    end
+    timed_accept_slot = -1;
+    command_pause_over = 1'b0;
+    fork
+      begin
+        wait (timed_accept_slot >= 0 || command_pause_over);
+        if (timed_accept_slot >= 0) begin
+          background_pause(timed_accept_slot + edges + 1, cycles);
+        end
+      end
+      begin
+        timed_access(1'b1, REG_COMMAND, data, rdata, resp, done, accept_slot, answer_slot);
+        command_pause_over = 1'b1;
+      end
+    join
+    command_pause_early = 1'b0;
+    if (!done) begin
+      return;
+    end
+    if (answer_slot <= pause_first_slot) begin
+      command_pause_early = 1'b1;
+      when = "before the pause";
+    end else if (answer_slot <= pause_restart_slot) begin
+      when = "inside the pause";
+    end else begin
+      when = $sformatf("%0d cycles after the restart", answer_slot - pause_restart_slot);
+    end
+    $display("COMMAND %h, core_clk stopped %0d edges after its handshake for %0d cycles: answered %0d %s", data, edges,
+             cycles, resp, when);
+    if (resp != 2'b00) begin
+      fail($sformatf("COMMAND %h with core_clk stopping %0d edges after its handshake: BRESP %0d", data, edges, resp));
+    end
+  endtask
+
+  // A register write made while core_clk stands still, with address and data together.
+  // With AFTER_RESTART the response must wait until core_clk runs again, and without it
+  // the response must come before the next core_clk edge. A response sampled at the
+  // restart edge was raised before it.
+  task automatic stopped_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected,
+                               input bit after_restart);
+    logic [31:0] rdata;
+    logic [1:0] resp;
+    bit done;
+    longint accept_slot;
+    longint answer_slot;
+    longint restart;
+    if (core_enable) begin
+      fail($sformatf("stopped_write %h with core_clk running", addr));
+      return;
+    end
+    restart = pause_running ? pause_restart_slot : 64'h7FFF_FFFF_FFFF_FFFF;
+    timed_access(1'b1, addr, data, rdata, resp, done, accept_slot, answer_slot);
+    if (!done) begin
+      return;
+    end
+    $display("write %h of %h with core_clk stopped: answered %0d %s", addr, data, resp,
+             answer_slot <= restart ? "while it stands still" : $sformatf("%0d cycles after the restart",
+                                                                          answer_slot - restart));
+    if (accept_slot >= restart) begin
+      fail($sformatf("stopped_write %h: accepted after core_clk ran again, so the script is late", addr));
+      return;
+    end
+    if (resp != expected) begin
+      fail($sformatf("write %h of %h with core_clk stopped: BRESP %0d, expected %0d", addr, data, resp, expected));
+    end
+    if (after_restart && answer_slot <= restart) begin
+      fail($sformatf("write %h of %h made while core_clk stands still answered before the clock runs again", addr, data));
+    end
+    if (!after_restart && answer_slot > restart) begin
+      fail($sformatf("write %h of %h made while core_clk stands still answered only after the clock ran again", addr,
+                     data));
+    end
+  endtask
+
   // K core cycles after a trig_out pulse, core_clk stops, and two cfg cycles later
   // core_rst_n is asserted while it stands still.
   task automatic stop_on_trigger(input longint later);
@@ -1311,11 +1444,12 @@ module bert_rx_tb;
   endtask
 
   // The core reset, held low by the script, is released at a cfg_clk edge, and a COMMAND
-  // write goes out CYCLES cfg cycles later (before it, when CYCLES is negative) with
+  // or CTRL write goes out CYCLES cfg cycles later (before it, when CYCLES is negative) with
   // address and data together. Its acceptance is measured from the release, and the
   // case must put it where the expected response is the rule: SLVERR within 2 cfg
   // cycles, OKAY from 8 on.
-  task automatic release_command(input longint cycles, input logic [31:0] data, input logic [1:0] expected);
+  task automatic release_command(input logic [15:0] addr, input longint cycles, input logic [31:0] data,
+                                 input logic [1:0] expected);
     logic [1:0] resp;
     bit done;
     real released;
@@ -1335,14 +1469,15 @@ module bert_rx_tb;
       end
       begin
         repeat (cycles > 0 ? cycles : 0) @(posedge cfg_clk);
-        axi_write(REG_COMMAND, data, 4'hF, 1'b1, resp, done);
+        axi_write(addr, data, 4'hF, 1'b1, resp, done);
       end
     join
     if (write_accepted_at < 0.0) begin
       return;
     end
     accepted = (write_accepted_at - released) / (2.0 * core_period);
-    $display("COMMAND %h accepted %0.2f cfg cycles after the core reset's release, answered %0d", data, accepted, resp);
+    $display("write %h of %h accepted %0.2f cfg cycles after the core reset's release, answered %0d", addr, data, accepted,
+             resp);
     if (expected == 2'b10 && accepted > 2.0) begin
       fail($sformatf("release_command: accepted %0.2f cfg cycles after the release, so SLVERR is not the rule", accepted));
     end else if (expected == 2'b00 && accepted < 8.0) begin
@@ -1351,8 +1486,8 @@ module bert_rx_tb;
       fail("release_command expects OKAY or SLVERR");
     end
     if (done && resp != expected) begin
-      fail($sformatf("COMMAND %h accepted %0.2f cfg cycles after the core reset's release: BRESP %0d, expected %0d", data,
-                     accepted, resp, expected));
+      fail($sformatf("write %h of %h accepted %0.2f cfg cycles after the core reset's release: BRESP %0d, expected %0d",
+                     addr, data, accepted, resp, expected));
     end
   endtask
 
@@ -2069,7 +2204,7 @@ module bert_rx_tb;
           end else if (n + started > 256) begin
             fail($sformatf("capture_match asks for entries older than the window holds: %s", line));
           end else begin
-            capture_match(int'(k), n, started, first, last);
+            capture_match(int'(k), n, started, first, last, 1'b0);
           end
         end
       end
@@ -2099,6 +2234,8 @@ module bert_rx_tb;
         if (arguments_ok(words, 2, line)) begin
           if (words[1] != "on" && words[1] != "off") begin
             fail($sformatf("unparsed command: %s", line));
+          end else if (pause_running) begin
+            fail("core_clock while a core_clk pause runs");
           end else begin
             core_enable = words[1] == "on";
           end
@@ -2223,7 +2360,17 @@ module bert_rx_tb;
           if (!parse_decimal(words[1], n) || n < -4 || !parse_hex(words[2], b) || !parse_hex(words[3], d)) begin
             fail($sformatf("unparsed command: %s", line));
           end else begin
-            release_command(n, b[31:0], d[1:0]);
+            release_command(REG_COMMAND, n, b[31:0], d[1:0]);
+          end
+        end
+      end
+
+      "release_ctrl": begin
+        if (arguments_ok(words, 4, line)) begin
+          if (!parse_decimal(words[1], n) || n < -4 || !parse_hex(words[2], b) || !parse_hex(words[3], d)) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            release_command(REG_CTRL, n, b[31:0], d[1:0]);
           end
         end
       end
@@ -2255,6 +2402,74 @@ module bert_rx_tb;
         end
       end
 
+      "pause_start": begin
+        if (arguments_ok(words, 2, line)) begin
+          if (!parse_decimal(words[1], n) || n < 8) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else if (!core_enable || pause_running) begin
+            fail("pause_start with core_clk already stopped");
+          end else begin
+            background_pause(core_slots + 1, n);
+          end
+        end
+      end
+
+      "command_pause": begin
+        if (arguments_ok(words, 4, line)) begin
+          if (!parse_hex(words[1], b) || !parse_decimal(words[2], k) || k < 0 || !parse_decimal(words[3], n) || n < 8) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            command_pause(b[31:0], k, n);
+          end
+        end
+      end
+
+      "command_pause_covered": begin
+        if (arguments_ok(words, 1, line) && !command_pause_early) begin
+          fail("the last COMMAND of the sweep was answered in or after its pause, so later pause starts are not covered");
+        end
+      end
+
+      "stopped_write": begin
+        if (arguments_ok(words, 5, line)) begin
+          if (!parse_hex(words[1], a) || !parse_hex(words[2], b) || !parse_hex(words[3], d) ||
+              (words[4] != "stopped" && words[4] != "restart")) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else if (a[15:0] == REG_TRIG_MASK || a[15:0] == REG_IRQ_EN || a[15:0] == REG_EVENTS) begin
+            fail($sformatf("stopped_write on a register that the bench tracks: %s", line));
+          end else begin
+            stopped_write(a[15:0], b[31:0], d[1:0], words[4] == "restart");
+          end
+        end
+      end
+
+      "read_between": begin
+        if (arguments_ok(words, 5, line)) begin
+          if (!parse_hex(words[1], a) || !parse_hex(words[2], c) || !parse_hex(words[3], b) || !parse_hex(words[4], d) ||
+              b > d) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            bus_read(a[15:0], data, resp, done);
+            if (done && resp != 2'b00) begin
+              fail($sformatf("read %h: RRESP %0d", a[15:0], resp));
+            end else if (done && (64'(data & c[31:0]) < b || 64'(data & c[31:0]) > d)) begin
+              fail($sformatf("read %h: %0d under mask %h, expected %0d to %0d", a[15:0], data & c[31:0], c[31:0], b, d));
+            end
+          end
+        end
+      end
+
+      "capture_start": begin
+        if (arguments_ok(words, 4, line)) begin
+          if (!parse_decimal(words[1], k) || k < 0 || k >= LANES || !parse_decimal(words[2], first) ||
+              !parse_decimal(words[3], last) || first > last) begin
+            fail($sformatf("unparsed command: %s", line));
+          end else begin
+            capture_start(int'(k), first, last);
+          end
+        end
+      end
+
       "split_start": begin
         if (arguments_ok(words, 1, line)) begin
           split_pulses = 0;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index a219a94..c781f28 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1778,6 +1778,9 @@ def run_resets():
     reset_window(case, "after the core reset with a log read", records=(0,))
     command_core_reset_phase(case)
     command_stopped_core_reset_phase(case)
+    ctrl_core_reset_phase(case)
+    ctrl_stopped_core_reset_phase(case)
+    ctrl_waiting_core_reset_phase(case)
     for later in (0, 1, 2):
         trigger_stop_phase(case, later)
     core_reset_records(case)
@@ -1891,6 +1894,87 @@ def command_stopped_core_reset_phase(case):
     reset_window(case, "after COMMAND in a core reset with core_clk stopped", records=(0,))
 
 
+# A CTRL write that raises CAPTURE_ARM is refused within 2 cfg_clk cycles of the core
+# reset's release and served from 8 on, as COMMAND is.
+CORE_RESET_ARM_RESPONSES = ((-1, SLVERR), (0, SLVERR), (8, 0))
+
+
+def ctrl_core_reset_phase(case):
+    """CTRL writes while the core domain is in reset are answered OKAY at once, except one
+    that raises CAPTURE_ARM, which is answered SLVERR and leaves CTRL as it was. The same
+    holds for a write accepted within 2 cfg_clk cycles of the release, and one accepted 8
+    cycles after it arms the capture."""
+    checking = case.control(check=True)
+    armed = case.control(check=True, capture=True)
+    case.comment("CTRL written while the core domain is in reset")
+    case.wait_until(case.late + 100.0)
+    case.emit("reset_hold core")
+    case.wait(6)
+    case.write(m.REG_CTRL, armed, response=SLVERR)
+    case.read(m.REG_CTRL, checking)
+    case.write(m.REG_CTRL, case.control())
+    case.read(m.REG_CTRL, case.control())
+    case.write(m.REG_CTRL, checking)
+    case.read(m.REG_CTRL, checking)
+    for number, (delay, response) in enumerate(CORE_RESET_ARM_RESPONSES):
+        case.comment(f"CTRL raising CAPTURE_ARM written {delay} cfg cycles from the core reset's release")
+        if number:
+            case.emit("reset_hold core")
+            case.wait(8)
+        case.emit(f"release_ctrl {delay} {armed:08x} {response}", max(delay + 1, 0) * m.CFG_PERIOD_NS + REGISTER_ACCESS_NS)
+        case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+        if response:
+            case.read(m.REG_CTRL, checking)
+            case.read(m.REG_STATUS, 0, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE)
+        else:
+            case.read(m.REG_CTRL, armed)
+            case.poll(m.REG_STATUS, m.STATUS_CAPTURE_RUN, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE, 100)
+
+
+def ctrl_stopped_core_reset_phase(case):
+    """The same with core_clk stopped, so a write that waited for the core domain would
+    not be answered. CAPTURE_ARM is set when the phase starts, so writes that keep it set
+    or clear it are answered OKAY, and only the write that sets it again is refused. The
+    capture that the reset stopped stays stopped."""
+    checking = case.control(check=True)
+    armed = case.control(check=True, capture=True)
+    case.comment("CTRL written while core_clk is stopped and the core domain is in reset")
+    case.wait_until(case.late + 100.0)
+    case.emit("core_clock off")
+    case.wait(2)
+    case.emit("reset_hold core")
+    case.wait(6)
+    stopped_write(case, m.REG_CTRL, armed & ~m.CTRL_CHECK_EN)
+    case.read(m.REG_CTRL, armed & ~m.CTRL_CHECK_EN)
+    stopped_write(case, m.REG_CTRL, checking)
+    case.read(m.REG_CTRL, checking)
+    stopped_write(case, m.REG_CTRL, armed, response=SLVERR)
+    case.read(m.REG_CTRL, checking)
+    case.wait(20)
+    case.emit("core_clock on")
+    case.wait(CORE_RESET_AFTER_START // 2)
+    case.emit("reset_release core")
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    case.wait(50)
+    case.read(m.REG_STATUS, 0, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE)
+    case.read(m.REG_CTRL, checking)
+    relock_held(case)
+
+
+def ctrl_waiting_core_reset_phase(case):
+    """A CTRL write made in a core_clk pause waits for the core domain, and a core reset
+    asserted while it waits makes its answer SLVERR. CTRL may then hold either value, so
+    it is written again."""
+    case.comment("core reset while a CTRL write waits in a core_clk pause")
+    pause_start(case, CTRL_PAUSE_CYCLES)
+    case.emit("reset_after 8 core 40", 8 * m.CFG_PERIOD_NS)
+    case.write(m.REG_CTRL, case.control(), response=SLVERR)
+    case.poll(m.REG_STATUS, m.STATUS_CORE_READY, m.STATUS_CORE_READY, 100)
+    case.write(m.REG_CTRL, case.control(check=True))
+    case.read(m.REG_CTRL, case.control(check=True))
+    relock_held(case)
+
+
 def trigger_stop_phase(case, later):
     """core_clk stops while a trigger event is on its way to EVENTS, and the core domain
     is reset while the clock stands still. Software then clears EVENTS, which must stay
@@ -1977,7 +2061,7 @@ def reset_window(case, title, final=False, records=None):
 
 def run_clock_stop():
     case = Case("clock_stop", m.ENCODING_1B1B, 909, references(99, 1), phases_ps=(0, 350, 700, 100),
-                flits=5200)
+                flits=12000)
     case.lines.append("encoding 0")
     for lane in range(1, m.LANES):
         case.lines.append(f"rxphase {lane} {case.phases_ps[lane]}")
@@ -2019,6 +2103,11 @@ def run_clock_stop():
     window_pause_phase(case)
     cfg_reset_pause_phase(case)
     pause_phase(case)
+    snapshot_edge_phase(case)
+    clear_edge_phase(case)
+    capture_rearm_phase(case)
+    cfg_reset_rearm_phase(case)
+    check_restart_phase(case)
 
     case.comment("core_clk stops in mid-traffic: every FIFO overflows and recovers")
     case.wait_until(case.late + 100.0)
@@ -2210,6 +2299,229 @@ def cfg_reset_pause_phase(case):
     relock_held(case)
 
 
+# A COMMAND write and a core_clk pause of EDGE_PAUSE_CYCLES that starts each of these
+# numbers of core edges after the write's handshake. The pause leaves a backlog in the
+# lane FIFOs, which drains in EDGE_PAUSE_DRAIN cfg cycles.
+EDGE_PAUSE_CYCLES = 40
+EDGE_PAUSE_EDGES = range(16)
+EDGE_PAUSE_DRAIN = 200
+
+# flits that a new snapshot must hold beyond the one before it
+SNAPSHOT_STEP_FLITS = 10
+
+# lane bytes in each burst of the CLEAR_COUNTERS sweep
+CLEAR_BURST_BYTES = 3
+
+
+def command_pause(case, command, edges):
+    """COMMAND with core_clk stopping edges core edges after its handshake. The action
+    lands between the handshake and the response, which may wait for the restart."""
+    _, start = case.wait_until(case.late + GUARD_NS)
+    pause_ns = (edges + 1 + EDGE_PAUSE_CYCLES) * m.CORE_PERIOD_NS
+    end = start + 3 * m.CFG_PERIOD_NS + pause_ns + 8 * m.CFG_PERIOD_NS
+    case.emit(f"command_pause {command:08x} {edges} {EDGE_PAUSE_CYCLES}", end - start)
+    return start, end
+
+
+def snapshot_edge_phase(case):
+    """SNAPSHOT with core_clk stopping at each of the first core edges after the write's
+    handshake. The reads right after the response, inside the pause whenever the response
+    comes inside it, must give the new snapshot, which holds the flits checked since the
+    one before."""
+    case.comment("errored flits, then clean flits and a SNAPSHOT with core_clk running")
+    window = case.open_window(log=True)
+    errored_flits(case, case.inside_first(window), 8)
+    case.close_window(window)
+    _, earlier_high = case._flit_range(window)
+    for edges in EDGE_PAUSE_EDGES:
+        case.comment(f"SNAPSHOT with core_clk stopping {edges} edges after its handshake for {EDGE_PAUSE_CYCLES} cycles")
+        span = command_pause(case, m.COMMAND_SNAPSHOT, edges)
+        low, high = case._flit_range(window, close=span)
+        if low < earlier_high + SNAPSHOT_STEP_FLITS:
+            raise ValueError(f"{case.name}: the snapshot {edges} edges into the sweep is too close to the one before")
+        case.counter(m.COUNTER_FLITS_CHECKED, low, high)
+        case.counter(m.COUNTER_JOIN_CYCLES, m.WORDS_PER_FLIT * low, m.WORDS_PER_FLIT * high)
+        earlier_high = high
+        case.wait(EDGE_PAUSE_DRAIN)
+    case.emit("command_pause_covered")
+
+
+def clear_edge_phase(case):
+    """Bursts on one lane fill a histogram bin, then CLEAR_COUNTERS goes out with core_clk
+    stopping at each of the first core edges after its handshake. Only clean flits follow,
+    so the bins that held counts must read 0 right after the response."""
+    for edges in EDGE_PAUSE_EDGES:
+        case.comment(f"bursts, then CLEAR_COUNTERS with core_clk stopping {edges} edges after its handshake")
+        window = case.open_window()
+        lane = edges % m.LANES
+        f = case.inside_first(window)
+        for _ in range(2):
+            while not case.can_error(f):
+                f += 1
+            case.burst(f, lane, case.rng.randrange(2, 48), CLEAR_BURST_BYTES)
+            f += 2
+        _, window.close_ns = case.wait_until(max(case.flit_last(f - 2) + CLOSE_MARGIN_NS + 1.0, case.late + GUARD_NS))
+        case._expect(window)
+        bins = [(lane_number, number, value) for lane_number, row in enumerate(window.histogram.bins)
+                for number, value in enumerate(row) if value]
+        if not bins:
+            raise ValueError(f"{case.name}: bursts before the clear {edges} edges into the sweep fill no bin")
+        for lane_number, number, value in bins:
+            case.read(m.HISTOGRAM_BASE + 0x80 * lane_number + 4 * number, value)
+        command_pause(case, m.COMMAND_CLEAR_COUNTERS, edges)
+        for lane_number, number, _ in bins:
+            case.read(m.HISTOGRAM_BASE + 0x80 * lane_number + 4 * number, 0)
+        case.wait(EDGE_PAUSE_DRAIN)
+    case.emit("command_pause_covered")
+
+
+# core_clk pauses around CTRL writes
+CTRL_PAUSE_CYCLES = 40
+CFG_RESET_REARM_PAUSE_CYCLES = 48
+REARM_POST = 8
+
+
+def stopped_write(case, address, data, response=0, restart_ns=None):
+    """A write made while core_clk stands still. With restart_ns its response must wait
+    for the clock to run again, which it does at restart_ns; without it the response must
+    come while the clock still stands."""
+    when = "stopped" if restart_ns is None else "restart"
+    case.emit(f"stopped_write {address:04x} {data & 0xFFFFFFFF:08x} {response} {when}", REGISTER_ACCESS_NS)
+    if restart_ns is not None:
+        case.late = max(case.late, restart_ns + REGISTER_ACCESS_NS)
+
+
+def pause_start(case, cycles, not_before=0.0):
+    """core_clk stops for cycles periods from the first lane word after the script's time,
+    while the script goes on. Returns the start and the restart."""
+    _, start = case.wait_until(max(not_before, case.late + GUARD_NS))
+    case.emit(f"pause_start {cycles}")
+    return start, start + (cycles + 1) * m.CORE_PERIOD_NS + m.CFG_PERIOD_NS
+
+
+def trigger_error(case, lead):
+    """One bit error in a flit that starts lead ns after the script's time, to raise
+    BIT_ERROR. Returns the lane, its file word and the time at which it is captured."""
+    f = case.flit_after(case.late + lead)
+    while not case.can_error(f) or case._edge_run(f):
+        f += 1
+    lane, position = case.flip(f, case.rng.randrange(4, 236), case.rng.randrange(8))
+    index = case.files[lane].file_of(position)
+    case.wait_until(case.flit_first(f) - 5.0)
+    return lane, index, case.word_time(lane, index)
+
+
+def capture_done(case, post, armed_ns, lead=80.0):
+    """Trigger the capture armed at armed_ns at the latest, wait for CAPTURE_DONE and
+    check the entries up to the trigger entry. Returns the lane and error time."""
+    lane, _, error_ns = trigger_error(case, lead)
+    case.poll(m.REG_STATUS, m.STATUS_CAPTURE_DONE, m.STATUS_CAPTURE_DONE | m.STATUS_CAPTURE_RUN, 400)
+    case.emit("trig_count 1")
+    case.read(m.REG_EVENTS, m.EVENT_TRIGGER | m.EVENT_CAPTURE_DONE, m.EVENTS_ALL)
+    held = capture_held(post, armed_ns, error_ns)
+    capture_match(case, lane, post, held, post, min(12, held - post), error_ns)
+    return lane, error_ns
+
+
+def capture_rearm_phase(case):
+    """A capture ended by a trigger, then CTRL written with CAPTURE_ARM at 0 and again at
+    1 from inside a core_clk pause. The first write is answered only once the clock runs
+    again, the core domain sees both values, and the rising edge starts a new capture at
+    entry 0 that the next trigger ends."""
+    case.comment("capture ended by a trigger")
+    case.write(m.REG_TRIG_MASK, m.TRIGGER_BIT_ERROR)
+    case.write(m.REG_CAPTURE_POST, REARM_POST)
+    case.write(m.REG_CTRL, case.control(check=True))
+    case.write(m.REG_CTRL, case.control(check=True, capture=True))
+    armed_ns = case.late + COMMAND_EFFECT_MAX_NS
+    case.poll(m.REG_STATUS, m.STATUS_CAPTURE_RUN, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE, 100)
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    capture_done(case, REARM_POST, armed_ns)
+
+    case.comment(f"CAPTURE_ARM written 0 and then 1 in a core_clk pause of {CTRL_PAUSE_CYCLES} cycles")
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    start, restart = pause_start(case, CTRL_PAUSE_CYCLES)
+    stopped_write(case, m.REG_CTRL, case.control(check=True), restart_ns=restart)
+    case.write(m.REG_CTRL, case.control(check=True, capture=True))
+    armed_ns = case.late + COMMAND_EFFECT_MAX_NS
+    case.wait(40)
+    case.read(m.REG_STATUS, m.STATUS_CAPTURE_RUN, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE)
+    lane, error_ns = capture_done(case, REARM_POST, armed_ns, lead=GUARD_NS)
+
+    # With no wrap, entry 0 holds the FIFO output when the arm is seen, after the restart,
+    # and the entries run on from there to the last one.
+    last_ns = error_ns + 22.0 + REARM_POST * m.CORE_PERIOD_NS
+    if last_ns - restart > (m.CAPTURE_ENTRIES - 8) * m.CORE_PERIOD_NS:
+        raise ValueError(f"{case.name}: the re-armed capture may wrap before its trigger")
+    first = case.files[lane].word_at(start - 40.0)
+    last = case.files[lane].word_at(last_ns) + 3
+    entries = int((last_ns - restart) / m.CORE_PERIOD_NS) + 2
+    case.emit(f"capture_start {lane} {first} {last}", 2 * entries * MEMORY_ACCESS_NS)
+
+
+def cfg_reset_rearm_phase(case):
+    """With the capture done and CAPTURE_ARM set, a cfg reset inside a core_clk pause
+    takes CTRL to 0, and a CTRL write in the same pause sets CHECK_EN and CAPTURE_ARM
+    again. Once the clock runs, the core domain sees the 0 and then the 1, so a new capture
+    starts and the reference search runs again."""
+    case.comment("capture done with CAPTURE_ARM set")
+    case.read(m.REG_STATUS, m.STATUS_CAPTURE_DONE, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE)
+    case.read(m.REG_CTRL, case.control(check=True, capture=True))
+
+    case.comment(f"cfg reset and CAPTURE_ARM written in a core_clk pause of {CFG_RESET_REARM_PAUSE_CYCLES} cycles")
+    _, restart = pause_start(case, CFG_RESET_REARM_PAUSE_CYCLES)
+    case.reset("cfg", CFG_RESET_CYCLES)
+    stopped_write(case, m.REG_CTRL, case.control(check=True, capture=True), restart_ns=restart)
+    armed_ns = case.late + COMMAND_EFFECT_MAX_NS
+    case.wait(50)
+    case.read(m.REG_STATUS, m.STATUS_CAPTURE_RUN, m.STATUS_CAPTURE_RUN | m.STATUS_CAPTURE_DONE)
+    case.read(m.REG_CAPTURE_POST, 128)
+    case.poll_lock()
+    capture_done(case, 128, armed_ns)
+    case.write(m.REG_TRIG_MASK, 0)
+    case.write(m.REG_CTRL, case.control(check=True))
+    relock_held(case)
+
+
+def check_restart_phase(case):
+    """CHECK_EN written 0 and then 1 from inside a core_clk pause, while every flit around
+    the pause carries bit errors that keep its CRC and stay under REF_THRESHOLD. The core
+    domain sees both values, so REF_LOCK drops without REF_LOCK_LOSS and the search starts
+    again. The first flit after the drop is not checked, so the log misses at least one of
+    these flits, and every flit after the search is logged again. A SCRATCH write in the
+    same pause is answered at once."""
+    case.comment(f"CHECK_EN written 0 and then 1 in a core_clk pause of {CTRL_PAUSE_CYCLES} cycles, "
+                 "every flit around it errored")
+    _, clear_ns = case.wait_until(case.late + GUARD_NS)
+    case.write(m.REG_COMMAND, m.COMMAND_LOG_CLEAR)
+    case.write(m.REG_EVENTS, m.EVENTS_ALL)
+    first = case.flit_after(clear_ns + case.open_margin)
+    start, restart = pause_start(case, CTRL_PAUSE_CYCLES, case.flit_last(first + 3) + PIPELINE_MAX_NS + 1.0)
+    stopped_write(case, m.REG_SCRATCH, 0x5CA70001)
+    stopped_write(case, m.REG_CTRL, case.control(), restart_ns=restart)
+    case.write(m.REG_CTRL, case.control(check=True))
+
+    # Flits from the end of the search on are checked. The search ends within
+    # 2 * (REF_LAST + 1) + 4 flits, the next flit may still miss the lock, and the FIFOs
+    # delay every flit by up to the pause until their backlog drains.
+    search_ns = (2 * case.reference_count + 4 + 1) * case.flit_ns()
+    checked_ns = case.late + search_ns + CTRL_PAUSE_CYCLES * m.CORE_PERIOD_NS + PIPELINE_MAX_NS
+    last = case.flit_after(checked_ns + 8 * case.flit_ns())
+    flits = range(first, last + 1)
+    for f in flits:
+        crc_kept_errors(case, f, case.rng.randint(1, 3))
+    before = sum(1 for f in flits if case.flit_last(f) < start - PIPELINE_MAX_NS)
+    after = sum(1 for f in flits if case.flit_first(f) > checked_ns)
+    if before < 2 or after < 4 or before + after >= len(flits):
+        raise ValueError(f"{case.name}: the errored flits do not cover the CHECK_EN restart")
+    case.wait_until(case.flit_last(last) + CLOSE_MARGIN_NS)
+    case.poll_lock()
+    case.emit(f"read_between {m.REG_LOG_COUNT:04x} 000001ff {before + after:x} {len(flits) - 1:x}", REGISTER_ACCESS_NS)
+    case.read(m.REG_SCRATCH, 0x5CA70001)
+    case.wait(LOCK_HOLD_CYCLES)
+    case.read(m.REG_EVENTS, 0, LANE_EVENTS | LOCK_LOSS_EVENTS)
+
+
 def run_ref_search():
     case = Case("ref_search", m.ENCODING_1B1B, 1010, references(1010, 32), flits=2600, reference_start=0)
     case.comment("32 references, the checker enabled while the transmitter is at reference 13")
diff --git a/tests/unit/regs_tb.sv b/tests/unit/regs_tb.sv
index 091aef2..0e818c2 100644
--- a/tests/unit/regs_tb.sv
+++ b/tests/unit/regs_tb.sv
@@ -98,6 +98,8 @@ module regs_tb;
   logic        log_clear_pulse;
   logic        checker_command_seen;
   logic        log_clear_seen;
+  logic        ctrl_request;
+  logic        ctrl_seen;
   logic        mem_req;
   logic        mem_write;
   logic [1:0]  mem_sel;
@@ -186,6 +188,8 @@ module regs_tb;
     .clear_request      (clear_pulse),
     .log_clear_request  (log_clear_pulse),
     .command_seen       ({log_clear_seen, checker_command_seen}),
+    .ctrl_request       (ctrl_request),
+    .ctrl_seen          (ctrl_seen),
     .block_lock         (block_lock),
     .deskew_lock        (deskew_lock),
     .flit_lock          (flit_lock),
@@ -245,6 +249,8 @@ module regs_tb;
     .trig_mask          (trig_mask),
     .capture_arm        (capture_arm),
     .capture_post       (capture_post),
+    .ctrl_request       (ctrl_request),
+    .ctrl_seen          (ctrl_seen),
     .ev_bit_error       (ev_bit_error),
     .ev_lane_error      (ev_lane_error),
     .ev_crc_error       (ev_crc_error),
@@ -275,7 +281,8 @@ module regs_tb;
     .sticky_pulse       (sticky_pulse)
   );
 
-  // checker command lines, seen one core cycle after they rise
+  // checker command lines, returned two core cycles after they rise, at the edge of the
+  // action, while the log unit returns its line after one
   logic checker_snapshot_seen;
   logic checker_clear_seen;
 
@@ -283,14 +290,14 @@ module regs_tb;
     if (!core_reset_n) begin
       checker_snapshot_seen <= 1'b0;
       checker_clear_seen <= 1'b0;
+      checker_command_seen <= 1'b0;
     end else begin
       checker_snapshot_seen <= snapshot_pulse;
       checker_clear_seen <= clear_pulse;
+      checker_command_seen <= checker_snapshot_seen || checker_clear_seen;
     end
   end
 
-  assign checker_command_seen = checker_snapshot_seen || checker_clear_seen;
-
   // checker statistics port: a fixed pattern of the address
   function automatic logic [31:0] stat_value(input logic [8:0] address);
     return {7'h2B, address, 7'h31, ~address};
@@ -1218,7 +1225,7 @@ module regs_tb;
         expect_write(REG_COMMAND, 32'h4, 4'hF, OKAY);
         begin
           do @(negedge core_clk);
-          while (!(u_regs.state == u_regs.COMMAND_START && !u_regs.command_stage2
+          while (!(u_regs.state == u_regs.COMMAND_START && u_regs.command_idle
                    && u_regs.wdata_q[2]));
           repeat (late + 1) @(negedge core_clk);
           record_now <= 1'b1;
