diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index c81ea5e..77ab3fe 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -2,7 +2,8 @@
 // The slave takes one transfer at a time. It raises its READY signals only after
 // seeing the VALID signals, which lets a write that is fully pending win over a read.
 // Memory window accesses are passed to the core units as a held request, and each
-// unit answers by flipping its done toggle.
+// unit answers by flipping its done toggle. COMMAND actions are held request lines
+// that the core units acknowledge, and the write is answered once they are taken.
 module axi_regs
   import bert_rx_pkg::*;
 (
@@ -42,9 +43,10 @@ module axi_regs
   output logic [15:0]                trig_mask,
   output logic [7:0]                 capture_post,
   output logic [11:0]                ref_threshold,
-  output logic                       snapshot_pulse,
-  output logic                       clear_pulse,
-  output logic                       log_clear_pulse,
+  output logic                       snapshot_request,
+  output logic                       clear_request,
+  output logic                       log_clear_request,
+  input  logic [1:0]                 command_seen,
 
   input  logic [LANES-1:0]           block_lock,
   input  logic                       deskew_lock,
@@ -67,6 +69,7 @@ module axi_regs
   output logic [1:0]                 mem_sel,
   output logic [9:0]                 mem_addr,
   output logic [63:0]                mem_wdata,
+  input  logic [2:0]                 unit_busy,
   input  logic                       ref_done_toggle,
   input  logic [63:0]                ref_rdata,
   input  logic                       ref_error,
@@ -93,7 +96,7 @@ module axi_regs
     return merged;
   endfunction
 
-  typedef enum logic [2:0] {
+  typedef enum logic [3:0] {
     IDLE,
     WRITE_ACCEPT,
     READ_ACCEPT,
@@ -101,6 +104,8 @@ module axi_regs
     READ_DO,
     MEM_START,
     MEM_WAIT,
+    COMMAND_START,
+    COMMAND_WAIT,
     RESPOND
   } state_t;
 
@@ -220,6 +225,12 @@ module axi_regs
   end
 
   // sticky events, where a new event beats a clearing write
+  // The core flops behind sticky_pulse have a synchronous reset only, so they are
+  // ignored until core_ready shows that the core domain has been reset.
+  logic [STICKY_EVENTS-1:0] events_new;
+
+  assign events_new = core_ready ? sticky_pulse : '0;
+
   always_comb begin
     events_clear = '0;
     if (reg_write && {addr_q, 2'b00} == REG_EVENTS) begin
@@ -232,29 +243,40 @@ module axi_regs
       events <= '0;
       irq <= 1'b0;
     end else begin
-      events <= sticky_pulse | (events & ~events_clear);
+      events <= events_new | (events & ~events_clear);
       irq <= |(events & irq_en);
     end
   end
 
-  // command pulses
-  logic command_write;
+  // command request
+  logic       command_write;
+  logic       command_action;
+  logic [2:0] command_request;
+  logic       command_stage1;
+  logic       command_stage2;
 
   assign command_write = reg_write && {addr_q, 2'b00} == REG_COMMAND && wstrb_q[0];
-
+  assign command_action = command_write && wdata_q[2:0] != '0;
+  assign snapshot_request = command_request[0];
+  assign clear_request = command_request[1];
+  assign log_clear_request = command_request[2];
+
+  // The core units return each line as seen, and a new request waits until they have
+  // seen the last one fall. A core_clk pause can then delay a request but never hide
+  // its edge. The two stages match the core_ready synchronizer, as for the done toggles.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      snapshot_pulse <= 1'b0;
-      clear_pulse <= 1'b0;
-      log_clear_pulse <= 1'b0;
+    if (!core_ready) begin
+      command_stage1 <= 1'b0;
+      command_stage2 <= 1'b0;
     end else begin
-      snapshot_pulse <= command_write && wdata_q[0];
-      clear_pulse <= command_write && wdata_q[1];
-      log_clear_pulse <= command_write && wdata_q[2];
+      command_stage1 <= |command_seen;
+      command_stage2 <= command_stage1;
     end
   end
 
   // register read data
+  // Fields from the core domain read as 0 while core_ready is low, because their flops
+  // may not have seen a clock since power-up.
   logic [31:0] reg_rdata;
   logic        reg_known;
 
@@ -270,11 +292,13 @@ module axi_regs
         reg_rdata[12:8] = ref_last;
       end
       REG_STATUS: begin
-        reg_rdata[3:0] = block_lock;
-        reg_rdata[10:4] = {core_ready, log_full, capture_done, capture_run, ref_lock, flit_lock,
-                           deskew_lock};
-        reg_rdata[15:12] = lane_held;
-        reg_rdata[20:16] = ref_index;
+        reg_rdata[10] = core_ready;
+        if (core_ready) begin
+          reg_rdata[3:0] = block_lock;
+          reg_rdata[9:4] = {log_full, capture_done, capture_run, ref_lock, flit_lock, deskew_lock};
+          reg_rdata[15:12] = lane_held;
+          reg_rdata[20:16] = ref_index;
+        end
       end
       REG_EVENTS: begin
         reg_rdata[STICKY_EVENTS-1:0] = events;
@@ -294,10 +318,14 @@ module axi_regs
       REG_COMMAND: begin
       end
       REG_LOG_COUNT: begin
-        reg_rdata[8:0] = log_count;
+        if (core_ready) begin
+          reg_rdata[8:0] = log_count;
+        end
       end
       REG_CAPTURE_STOP: begin
-        reg_rdata[7:0] = capture_stop;
+        if (core_ready) begin
+          reg_rdata[7:0] = capture_stop;
+        end
       end
       REG_SCRATCH: begin
         reg_rdata = scratch;
@@ -335,6 +363,8 @@ module axi_regs
   end
 
   // reference staging register
+  // Both halves load 0 during the cfg reset, so bytes that a later write leaves out
+  // are 0 and not the power-up or pre-reset value.
   logic        staging_low_load;
   logic        staging_high_load;
   logic        staging_low_clk;
@@ -347,24 +377,24 @@ module axi_regs
 
   clock_gate u_staging_low_gate (
     .clk         (clk),
-    .enable      (staging_low_load),
+    .enable      (!rst_n || staging_low_load),
     .test_enable (scan_en),
     .gated_clk   (staging_low_clk)
   );
 
   clock_gate u_staging_high_gate (
     .clk         (clk),
-    .enable      (staging_high_load),
+    .enable      (!rst_n || staging_high_load),
     .test_enable (scan_en),
     .gated_clk   (staging_high_clk)
   );
 
   always_ff @(posedge staging_low_clk) begin
-    staging_low <= merge_bytes(staging_low, wdata_q, wstrb_q);
+    staging_low <= rst_n ? merge_bytes(staging_low, wdata_q, wstrb_q) : '0;
   end
 
   always_ff @(posedge staging_high_clk) begin
-    staging_high <= staging_high_next;
+    staging_high <= rst_n ? staging_high_next : '0;
   end
 
   // memory request
@@ -373,6 +403,9 @@ module axi_regs
   logic [2:0]  toggle_stage2;
   logic        toggle_start;
   logic        toggle_now;
+  logic [2:0]  busy_stage1;
+  logic [2:0]  busy_stage2;
+  logic        busy_now;
   logic        mem_done;
   logic        mem_abort;
   logic        mem_error;
@@ -400,7 +433,21 @@ module axi_regs
     end
   end
 
+  // A unit leaves its busy state only once it has seen the last request fall, and a new
+  // request waits for that. Otherwise a core_clk pause over the short low phase of
+  // mem_req would leave the unit waiting for a fall that never comes.
+  always_ff @(posedge clk) begin
+    if (!core_ready) begin
+      busy_stage1 <= '0;
+      busy_stage2 <= '0;
+    end else begin
+      busy_stage1 <= unit_busy;
+      busy_stage2 <= busy_stage1;
+    end
+  end
+
   assign toggle_now = toggle_stage2[mem_sel];
+  assign busy_now = busy_stage2[mem_sel];
   assign mem_done = state == MEM_WAIT && core_ready && toggle_now != toggle_start;
   assign mem_abort = (state == MEM_START || state == MEM_WAIT) && !core_ready;
 
@@ -433,7 +480,7 @@ module axi_regs
     if (state == READ_DO) begin
       if (in_regs) begin
         rdata_next = reg_rdata;
-      end else if (in_stat) begin
+      end else if (in_stat && core_ready) begin
         rdata_next = stat_rdata;
       end else if (in_log && core_ready) begin
         rdata_next = log_word;
@@ -467,6 +514,7 @@ module axi_regs
       resp_q <= RESP_OKAY;
       mem_req <= 1'b0;
       toggle_start <= 1'b0;
+      command_request <= '0;
     end else begin
       unique case (state)
         IDLE: begin
@@ -496,7 +544,13 @@ module axi_regs
         WRITE_DO: begin
           state <= RESPOND;
           bvalid_q <= 1'b1;
-          if (in_regs) begin
+          if (command_action) begin
+            resp_q <= core_ready ? RESP_OKAY : RESP_SLVERR;
+            if (core_ready) begin
+              state <= COMMAND_START;
+              bvalid_q <= 1'b0;
+            end
+          end else if (in_regs) begin
             resp_q <= !reg_known ? RESP_DECERR : reg_writable ? RESP_OKAY : RESP_SLVERR;
           end else if (in_stat || in_cap || in_log) begin
             resp_q <= RESP_SLVERR;
@@ -536,7 +590,7 @@ module axi_regs
             bvalid_q <= is_write;
             rvalid_q <= !is_write;
             resp_q <= RESP_SLVERR;
-          end else begin
+          end else if (!busy_now) begin
             state <= MEM_WAIT;
             mem_req <= 1'b1;
             toggle_start <= toggle_now;
@@ -559,6 +613,26 @@ module axi_regs
           end
         end
 
+        COMMAND_START: begin
+          if (!core_ready) begin
+            state <= RESPOND;
+            bvalid_q <= 1'b1;
+            resp_q <= RESP_SLVERR;
+          end else if (!command_stage2) begin
+            state <= COMMAND_WAIT;
+            command_request <= wdata_q[2:0];
+          end
+        end
+
+        COMMAND_WAIT: begin
+          if (!core_ready || command_stage2) begin
+            state <= RESPOND;
+            command_request <= '0;
+            bvalid_q <= 1'b1;
+            resp_q <= core_ready ? RESP_OKAY : RESP_SLVERR;
+          end
+        end
+
         RESPOND: begin
           if (bvalid_q && s_axi_bready) begin
             state <= IDLE;
diff --git a/rtl/bert_rx.sv b/rtl/bert_rx.sv
index c510abf..19c2ab4 100644
--- a/rtl/bert_rx.sv
+++ b/rtl/bert_rx.sv
@@ -98,9 +98,11 @@ module bert_rx
   logic [15:0] trig_mask;
   logic [7:0]  capture_post;
   logic [11:0] ref_threshold;
-  logic        snapshot_pulse;
-  logic        clear_pulse;
-  logic        log_clear_pulse;
+  logic        snapshot_request;
+  logic        clear_request;
+  logic        log_clear_request;
+  logic        checker_command_seen;
+  logic        log_clear_seen;
 
   // software memory port
   logic        mem_req;
@@ -108,6 +110,9 @@ module bert_rx
   logic [1:0]  mem_sel;
   logic [9:0]  mem_addr;
   logic [63:0] mem_wdata;
+  logic        ref_busy;
+  logic        cap_busy;
+  logic        log_busy;
   logic        ref_done_toggle;
   logic [63:0] ref_rdata;
   logic        ref_error;
@@ -286,8 +291,9 @@ module bert_rx
     .check_en         (check_en),
     .ref_last         (ref_last),
     .ref_threshold    (ref_threshold),
-    .snapshot_pulse   (snapshot_pulse),
-    .clear_pulse      (clear_pulse),
+    .snapshot_pulse   (snapshot_request),
+    .clear_pulse      (clear_request),
+    .command_seen     (checker_command_seen),
     .fbeat_valid      (fbeat_valid),
     .fbeat_data       (fbeat_data),
     .fbeat_index      (fbeat_index),
@@ -301,6 +307,7 @@ module bert_rx
     .sw_wdata         (mem_wdata),
     .sw_rdata         (ref_rdata),
     .sw_done_toggle   (ref_done_toggle),
+    .sw_busy          (ref_busy),
     .sw_error         (ref_error),
     .stat_addr        (stat_addr),
     .stat_rdata       (stat_rdata),
@@ -328,12 +335,14 @@ module bert_rx
     .test_mode       (test_mode),
     .scan_en         (scan_en),
     .log_en          (log_en),
-    .log_clear_pulse (log_clear_pulse),
+    .log_clear_pulse (log_clear_request),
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
@@ -375,6 +384,7 @@ module bert_rx
     .sw_addr             (mem_addr),
     .sw_rdata            (cap_rdata),
     .sw_done_toggle      (cap_done_toggle),
+    .sw_busy             (cap_busy),
     .sw_error            (cap_error),
     .trig_out            (trig_out),
     .trig_event          (trig_event),
@@ -417,9 +427,10 @@ module bert_rx
     .trig_mask          (trig_mask),
     .capture_post       (capture_post),
     .ref_threshold      (ref_threshold),
-    .snapshot_pulse     (snapshot_pulse),
-    .clear_pulse        (clear_pulse),
-    .log_clear_pulse    (log_clear_pulse),
+    .snapshot_request   (snapshot_request),
+    .clear_request      (clear_request),
+    .log_clear_request  (log_clear_request),
+    .command_seen       ({log_clear_seen, checker_command_seen}),
     .block_lock         (block_lock),
     .deskew_lock        (deskew_lock),
     .flit_lock          (flit_lock),
@@ -439,6 +450,7 @@ module bert_rx
     .mem_sel            (mem_sel),
     .mem_addr           (mem_addr),
     .mem_wdata          (mem_wdata),
+    .unit_busy          ({log_busy, cap_busy, ref_busy}),
     .ref_done_toggle    (ref_done_toggle),
     .ref_rdata          (ref_rdata),
     .ref_error          (ref_error),
diff --git a/rtl/error_log.sv b/rtl/error_log.sv
index ad081dd..80c79e9 100644
--- a/rtl/error_log.sv
+++ b/rtl/error_log.sv
@@ -13,11 +13,13 @@ module error_log
   input  logic                       scan_en,
   input  logic                       log_en,
   input  logic                       log_clear_pulse,
+  output logic                       clear_seen,
   input  logic                       record_valid,
   input  logic [LOG_RECORD_BITS-1:0] record_data,
   input  logic                       sw_req,
   input  logic [7:0]                 sw_addr,
   output logic                       sw_done_toggle,
+  output logic                       sw_busy,
   output logic [LOG_RECORD_BITS-1:0] hold_record,
   output logic [8:0]                 log_count,
   output logic                       log_full,
@@ -26,13 +28,12 @@ module error_log
 );
 
   // record count
-  logic       clear_seen;
   logic       log_clear;
   logic [8:0] write_index;
   logic       record_logged;
 
-  // The clear pulse comes from the register clock and lasts two core cycles, so we
-  // act on its first cycle only.
+  // The register side holds the clear line until clear_seen shows it taken, so we act
+  // on its first cycle only.
   assign log_clear = log_clear_pulse && !clear_seen;
   assign write_index = log_clear ? 9'd0 : log_count;
   assign record_logged = record_valid && log_en;
@@ -61,6 +62,7 @@ module error_log
   logic   sw_read;
 
   assign sw_read = state == IDLE && sw_req && !ev_log_write;
+  assign sw_busy = state != IDLE;
 
   // After a reset we wait for the request to fall, because a request still high
   // from before the reset has already been given up by the register side.
diff --git a/rtl/flit_checker.sv b/rtl/flit_checker.sv
index 2ef5083..d6e61b2 100644
--- a/rtl/flit_checker.sv
+++ b/rtl/flit_checker.sv
@@ -19,6 +19,7 @@ module flit_checker
   input  logic [11:0]                ref_threshold,
   input  logic                       snapshot_pulse,
   input  logic                       clear_pulse,
+  output logic                       command_seen,
   input  logic                       fbeat_valid,
   input  logic [BEAT_BITS-1:0]       fbeat_data,
   input  logic [2:0]                 fbeat_index,
@@ -32,6 +33,7 @@ module flit_checker
   input  logic [63:0]                sw_wdata,
   output logic [63:0]                sw_rdata,
   output logic                       sw_done_toggle,
+  output logic                       sw_busy,
   output logic                       sw_error,
   input  logic [8:0]                 stat_addr,
   output logic [31:0]                stat_rdata,
@@ -65,24 +67,28 @@ module flit_checker
   localparam int LANE_BIT_ERRORS = 7;
 
   // command edges
-  // Each command pulse lasts one register clock cycle, two core cycles, so we act on
-  // its first core cycle only. The clear is registered once more, because it fans out
-  // to every counter and bin.
+  // The register side holds each command line until command_seen shows it taken, and
+  // drops it afterwards, so we act on its first core cycle only. The clear is registered
+  // once more, because it fans out to every counter and bin. The snapshot is registered
+  // with it, so that a snapshot and a clear written together meet at one edge and every
+  // flit lands in exactly one of the snapshot and the cleared counters.
   logic snapshot_seen;
   logic clear_seen;
   logic snapshot_now;
   logic clear_now;
 
-  assign snapshot_now = snapshot_pulse && !snapshot_seen;
+  assign command_seen = snapshot_seen || clear_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       snapshot_seen <= 1'b0;
       clear_seen <= 1'b0;
+      snapshot_now <= 1'b0;
       clear_now <= 1'b0;
     end else begin
       snapshot_seen <= snapshot_pulse;
       clear_seen <= clear_pulse;
+      snapshot_now <= snapshot_pulse && !snapshot_seen;
       clear_now <= clear_pulse && !clear_seen;
     end
   end
@@ -315,6 +321,7 @@ module flit_checker
   logic [1:0] sw_macro_q;
 
   assign sw_access = sw_state == SW_IDLE && sw_req && !checker_read;
+  assign sw_busy = sw_state != SW_IDLE;
 
   // After a reset we wait for the request to fall, because a request still high from
   // before the reset has already been given up by the register side.
diff --git a/rtl/lane_decoder.sv b/rtl/lane_decoder.sv
index 7576af4..688f08f 100644
--- a/rtl/lane_decoder.sv
+++ b/rtl/lane_decoder.sv
@@ -112,7 +112,7 @@ module lane_decoder
 
   // raw word history
   logic [WORD_BITS-1:0] recent_word;
-  logic [WORD_BITS-1:0] older_word;
+  logic [WORD_BITS-1:1] older_word;
 
   // align stage state, declared here because the search stage looks ahead with it
   logic       stage_valid;
@@ -123,10 +123,13 @@ module lane_decoder
   logic       near_start;
   phase_t     phase;
 
-  // search window, bit i holds stream position i - 2
-  logic [2*WORD_BITS+1:0] window;
+  // Offsets count from bit 1 of recent_word here and of older_word in the align stage, so
+  // offset 63 is bit 0 of the newer word. A lane word then always lies in the align
+  // stage's window in the cycle after the raw word holding its last bit arrives, also
+  // when it fills one raw word exactly. Window bit i holds offset i - 2.
+  logic [2*WORD_BITS:0] window;
 
-  assign window = {in_data, recent_word, older_word[WORD_BITS-1 -: 2]};
+  assign window = {in_data, recent_word, older_word[WORD_BITS-1]};
 
   // SKP and SKP_END bytes at each position
   logic [87:0] skp_byte;
@@ -193,17 +196,26 @@ module lane_decoder
   logic       hit_found;
   logic [5:0] hit_offset;
 
+  // Until a raw word has arrived after a clear, only a pattern at offset 63 lies wholly in
+  // in_data, so only that one counts and its offset is forced. The lower positions see
+  // stale bits then.
+  logic       search_found;
+  logic [5:0] search_position;
+
+  assign search_found = (|group_found) && (primed || end_pattern[63]);
+  assign search_position = primed ? first_position : 6'd63;
+
   always_ff @(posedge clk) begin
     if (in_valid) begin
       recent_word <= in_data;
-      older_word <= recent_word;
+      older_word <= recent_word[WORD_BITS-1:1];
       pattern_history <= end_pattern[63:32];
       type_header <= ahead_header;
       type_skp <= ahead_skp;
       end_here <= ahead_end_here;
       end_before <= ahead_end_before;
       end_next <= ahead_end_next;
-      hit_offset <= first_position;
+      hit_offset <= search_position;
     end
   end
 
@@ -214,7 +226,7 @@ module lane_decoder
       primed <= 1'b0;
     end else begin
       stage_valid <= in_valid;
-      hit_found <= in_valid && primed && (|group_found);
+      hit_found <= in_valid && search_found;
       primed <= primed || in_valid;
     end
   end
@@ -421,7 +433,7 @@ module lane_decoder
     if (locked_next) begin
       extract_base <= offset_next;
     end else begin
-      extract_base <= first_position;
+      extract_base <= search_position;
     end
   end
 
diff --git a/rtl/trigger_unit.sv b/rtl/trigger_unit.sv
index 60e5288..1889107 100644
--- a/rtl/trigger_unit.sv
+++ b/rtl/trigger_unit.sv
@@ -35,6 +35,7 @@ module trigger_unit
   input  logic [9:0]               sw_addr,
   output logic [63:0]              sw_rdata,
   output logic                     sw_done_toggle,
+  output logic                     sw_busy,
   output logic                     sw_error,
   output logic                     trig_out,
   output logic [15:0]              trig_event,
@@ -201,6 +202,7 @@ module trigger_unit
 
   assign sw_lane = sw_addr[9:8];
   assign sw_read = state == IDLE && sw_req && !capture_run;
+  assign sw_busy = state != IDLE;
 
   // After a reset we wait for the request to fall, because a request still high
   // from before the reset has already been given up by the register side.
