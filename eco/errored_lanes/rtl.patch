--- a/rtl/flit_checker.sv
+++ b/rtl/flit_checker.sv
@@ -771,8 +771,28 @@
     end
   end
 
+  // errored lanes
+  // Byte i of the flit came on lane i mod 4. The two halves of the map are folded apart
+  // and kept as nets, because their registers sit beside different log SRAMs and each
+  // half's gates are placed beside its registers.
+  (* keep *) logic [LANES-1:0] lanes_saved;
+  (* keep *) logic [LANES-1:0] lanes_live;
+  logic [LANES-1:0] errored_lanes;
+
+  always_comb begin
+    lanes_saved = '0;
+    lanes_live = '0;
+    for (int i = 0; i < MAP_SAVED_BITS; i++) begin
+      lanes_saved[i % LANES] = lanes_saved[i % LANES] | map_saved[i];
+      lanes_live[i % LANES] = lanes_live[i % LANES] | map_live[MAP_SAVED_BITS + i];
+    end
+  end
+
+  assign errored_lanes = lanes_saved | lanes_live;
+
   assign record_data = {
-    11'd0,
+    7'd0,
+    errored_lanes,
     record_index,
     record_fec,
     record_crc,
