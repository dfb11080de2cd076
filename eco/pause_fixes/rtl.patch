diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 77ab3fe..42f6b50 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -2,8 +2,9 @@
 // The slave takes one transfer at a time. It raises its READY signals only after
 // seeing the VALID signals, which lets a write that is fully pending win over a read.
 // Memory window accesses are passed to the core units as a held request, and each
-// unit answers by flipping its done toggle. COMMAND actions are held request lines
-// that the core units acknowledge, and the write is answered once they are taken.
+// unit answers by flipping its done toggle. COMMAND actions and CTRL writes are held
+// request lines that the core units acknowledge, and the write is answered once they
+// are taken.
 module axi_regs
   import bert_rx_pkg::*;
 (
@@ -47,6 +48,8 @@ module axi_regs
   output logic                       clear_request,
   output logic                       log_clear_request,
   input  logic [1:0]                 command_seen,
+  output logic                       ctrl_request,
+  input  logic                       ctrl_seen,
 
   input  logic [LANES-1:0]           block_lock,
   input  logic                       deskew_lock,
@@ -165,7 +168,24 @@ module axi_regs
   logic [STICKY_EVENTS-1:0] events_clear;
   logic                     reg_write;
 
-  assign reg_write = state == WRITE_DO && in_regs;
+  // CTRL write decode
+  // A CTRL write is answered once the core domain has seen the new value, so every value
+  // written meets at least one core edge even across a core_clk pause. After either reset
+  // the core may not have seen what CTRL holds, so the first write shows it to the core
+  // before writing. While the core is in reset, a write that raises CAPTURE_ARM is
+  // refused, because the reset hides that edge from the capture, and so is a write whose
+  // first pass ended as the core went into reset.
+  logic is_ctrl;
+  logic arm_rise;
+  logic ctrl_unseen;
+  logic ctrl_flush;
+  logic ctrl_retry;
+  logic ctrl_held;
+
+  assign is_ctrl = in_regs && {addr_q, 2'b00} == REG_CTRL;
+  assign arm_rise = wstrb_q[0] && wdata_q[2] && !capture_arm;
+  assign ctrl_held = is_ctrl && (core_ready ? ctrl_unseen : (arm_rise || ctrl_retry));
+  assign reg_write = state == WRITE_DO && in_regs && !ctrl_held;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -251,26 +271,44 @@ module axi_regs
   // command request
   logic       command_write;
   logic       command_action;
-  logic [2:0] command_request;
-  logic       command_stage1;
-  logic       command_stage2;
+  logic [3:0] command_request;
+  logic [2:0] seen_stage1;
+  logic [2:0] seen_stage2;
+  logic [2:0] seen_wanted;
+  logic       command_idle;
+  logic       command_taken;
 
   assign command_write = reg_write && {addr_q, 2'b00} == REG_COMMAND && wstrb_q[0];
   assign command_action = command_write && wdata_q[2:0] != '0;
   assign snapshot_request = command_request[0];
   assign clear_request = command_request[1];
   assign log_clear_request = command_request[2];
+  assign ctrl_request = command_request[3];
 
   // The core units return each line as seen, and a new request waits until they have
   // seen the last one fall. A core_clk pause can then delay a request but never hide
   // its edge. The two stages match the core_ready synchronizer, as for the done toggles.
+  // The units return their lines at different core edges, so a write is answered only
+  // once every line it raised has come back.
+  assign seen_wanted = {command_request[3], command_request[2], |command_request[1:0]};
+  assign command_idle = seen_stage2 == '0;
+  assign command_taken = (seen_stage2 & seen_wanted) == seen_wanted;
+
   always_ff @(posedge clk) begin
     if (!core_ready) begin
-      command_stage1 <= 1'b0;
-      command_stage2 <= 1'b0;
+      seen_stage1 <= '0;
+      seen_stage2 <= '0;
     end else begin
-      command_stage1 <= |command_seen;
-      command_stage2 <= command_stage1;
+      seen_stage1 <= {ctrl_seen, command_seen};
+      seen_stage2 <= seen_stage1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !core_ready) begin
+      ctrl_unseen <= 1'b1;
+    end else if (state == COMMAND_WAIT && ctrl_flush && command_taken) begin
+      ctrl_unseen <= 1'b0;
     end
   end
 
@@ -515,6 +553,8 @@ module axi_regs
       mem_req <= 1'b0;
       toggle_start <= 1'b0;
       command_request <= '0;
+      ctrl_flush <= 1'b0;
+      ctrl_retry <= 1'b0;
     end else begin
       unique case (state)
         IDLE: begin
@@ -550,6 +590,14 @@ module axi_regs
               state <= COMMAND_START;
               bvalid_q <= 1'b0;
             end
+          end else if (is_ctrl) begin
+            resp_q <= !core_ready && (arm_rise || ctrl_retry) ? RESP_SLVERR : RESP_OKAY;
+            ctrl_retry <= 1'b0;
+            if (core_ready) begin
+              state <= COMMAND_START;
+              bvalid_q <= 1'b0;
+              ctrl_flush <= ctrl_unseen;
+            end
           end else if (in_regs) begin
             resp_q <= !reg_known ? RESP_DECERR : reg_writable ? RESP_OKAY : RESP_SLVERR;
           end else if (in_stat || in_cap || in_log) begin
@@ -618,18 +666,25 @@ module axi_regs
             state <= RESPOND;
             bvalid_q <= 1'b1;
             resp_q <= RESP_SLVERR;
-          end else if (!command_stage2) begin
+            ctrl_flush <= 1'b0;
+          end else if (command_idle) begin
             state <= COMMAND_WAIT;
-            command_request <= wdata_q[2:0];
+            command_request <= is_ctrl ? 4'b1000 : {1'b0, wdata_q[2:0]};
           end
         end
 
         COMMAND_WAIT: begin
-          if (!core_ready || command_stage2) begin
-            state <= RESPOND;
+          if (!core_ready || command_taken) begin
             command_request <= '0;
-            bvalid_q <= 1'b1;
-            resp_q <= core_ready ? RESP_OKAY : RESP_SLVERR;
+            ctrl_flush <= 1'b0;
+            if (ctrl_flush && core_ready) begin
+              state <= WRITE_DO;
+              ctrl_retry <= 1'b1;
+            end else begin
+              state <= RESPOND;
+              bvalid_q <= 1'b1;
+              resp_q <= core_ready ? RESP_OKAY : RESP_SLVERR;
+            end
           end
         end
 
diff --git a/rtl/bert_rx.sv b/rtl/bert_rx.sv
index 19c2ab4..2a6a891 100644
--- a/rtl/bert_rx.sv
+++ b/rtl/bert_rx.sv
@@ -103,6 +103,8 @@ module bert_rx
   logic        log_clear_request;
   logic        checker_command_seen;
   logic        log_clear_seen;
+  logic        ctrl_request;
+  logic        ctrl_seen;
 
   // software memory port
   logic        mem_req;
@@ -364,6 +366,8 @@ module bert_rx
     .trig_mask           (trig_mask),
     .capture_arm         (capture_arm),
     .capture_post        (capture_post),
+    .ctrl_request        (ctrl_request),
+    .ctrl_seen           (ctrl_seen),
     .ev_bit_error        (ev_bit_error),
     .ev_lane_error       (ev_lane_error),
     .ev_crc_error        (ev_crc_error),
@@ -431,6 +435,8 @@ module bert_rx
     .clear_request      (clear_request),
     .log_clear_request  (log_clear_request),
     .command_seen       ({log_clear_seen, checker_command_seen}),
+    .ctrl_request       (ctrl_request),
+    .ctrl_seen          (ctrl_seen),
     .block_lock         (block_lock),
     .deskew_lock        (deskew_lock),
     .flit_lock          (flit_lock),
diff --git a/rtl/flit_checker.sv b/rtl/flit_checker.sv
index d6e61b2..59ec69c 100644
--- a/rtl/flit_checker.sv
+++ b/rtl/flit_checker.sv
@@ -71,25 +71,27 @@ module flit_checker
   // drops it afterwards, so we act on its first core cycle only. The clear is registered
   // once more, because it fans out to every counter and bin. The snapshot is registered
   // with it, so that a snapshot and a clear written together meet at one edge and every
-  // flit lands in exactly one of the snapshot and the cleared counters.
+  // flit lands in exactly one of the snapshot and the cleared counters. command_seen
+  // rises at that edge and not before, because the write is answered on it and core_clk
+  // may stop between any two edges.
   logic snapshot_seen;
   logic clear_seen;
   logic snapshot_now;
   logic clear_now;
 
-  assign command_seen = snapshot_seen || clear_seen;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       snapshot_seen <= 1'b0;
       clear_seen <= 1'b0;
       snapshot_now <= 1'b0;
       clear_now <= 1'b0;
+      command_seen <= 1'b0;
     end else begin
       snapshot_seen <= snapshot_pulse;
       clear_seen <= clear_pulse;
       snapshot_now <= snapshot_pulse && !snapshot_seen;
       clear_now <= clear_pulse && !clear_seen;
+      command_seen <= snapshot_seen || clear_seen;
     end
   end
 
diff --git a/rtl/trigger_unit.sv b/rtl/trigger_unit.sv
index 1889107..499391b 100644
--- a/rtl/trigger_unit.sv
+++ b/rtl/trigger_unit.sv
@@ -15,6 +15,8 @@ module trigger_unit
   input  logic [15:0]              trig_mask,
   input  logic                     capture_arm,
   input  logic [7:0]               capture_post,
+  input  logic                     ctrl_request,
+  output logic                     ctrl_seen,
   input  logic                     ev_bit_error,
   input  logic [LANES-1:0]         ev_lane_error,
   input  logic                     ev_crc_error,
@@ -137,6 +139,19 @@ module trigger_unit
 
   end
 
+  // CTRL handshake
+  // The register side writes CTRL and then holds ctrl_request until ctrl_seen returns it.
+  // Every core flop that follows a CTRL bit has sampled the new value at the edge where
+  // ctrl_seen rises, so a value written during a core_clk pause is seen before the next
+  // write can change it, and a CAPTURE_ARM written 0 and then 1 starts a capture.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ctrl_seen <= 1'b0;
+    end else begin
+      ctrl_seen <= ctrl_request;
+    end
+  end
+
   // capture control
   logic       arm_before;
   logic       capture_start;
