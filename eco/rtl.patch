diff -ru a/rtl/renderer.v b/rtl/renderer.v
--- a/rtl/renderer.v
+++ b/rtl/renderer.v
@@ -389,11 +389,7 @@
     wire [31:0] margin_data;
     wire [1:0]  margin_tag;
 
-    // The clip nets have no load in A0. Respin B0 gathers them into its
-    // saturation flag beside the output buffer, which is why the lanes keep them.
-    /* verilator lint_off UNUSEDSIGNAL */
     wire [LANES-1:0] lane_clip;
-    /* verilator lint_on UNUSEDSIGNAL */
 
     lane_control u_lane_control (
         .clk            (clk),
@@ -422,6 +418,7 @@
         .margin_tag  (margin_tag),
         .status_push (status_push),
         .status_word (status_word),
+        .lane_clip   (lane_clip),
         .out_ready   (out_ready),
         .out_valid   (out_valid),
         .out_data    (out_data),
diff -ru a/rtl/stream_output.v b/rtl/stream_output.v
--- a/rtl/stream_output.v
+++ b/rtl/stream_output.v
@@ -15,6 +15,7 @@
     input  wire [1:0]  margin_tag,
     input  wire        status_push,
     input  wire [30:0] status_word,
+    input  wire [3:0]  lane_clip,
     input  wire        out_ready,
     output reg         out_valid,
     output reg  [31:0] out_data,
@@ -37,14 +38,21 @@
     wire [33:0] write_entry;
     wire [33:0] head_entry;
 
-    // Reserved status bit
-    // Respin B0 drives this net from its saturation flag, so the tie cell and
-    // the net must survive synthesis.
-    (* keep *) wire saturation_flag;
-
-    TIELOx1_ASAP7_75t_R u_saturation_tie (
-        .L (saturation_flag)
-    );
+    // Saturation flag
+    // A clip wins over the clear of the same cycle, so it is reported with the
+    // next packet. The flag is copied into the buffer with its status beat, so a
+    // later clip never changes a beat already queued.
+    reg saturation_flag;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            saturation_flag <= 1'b0;
+        end else if (|lane_clip) begin
+            saturation_flag <= 1'b1;
+        end else if (advance && status_push) begin
+            saturation_flag <= 1'b0;
+        end
+    end
 
     // Shared write port
     assign push = advance & (margin_push | status_push);
@@ -131,9 +139,9 @@
     end
 
     // Stall compare
-    // Respin B0 changes this one net to credits < 2, so it stays a single kept
-    // net straight from the credit register.
-    assign credit_low = credits[3] | (credits[2:0] == 3'd0);
+    // Fewer than two credits, so that a comparator with a registered ready
+    // still finds room for what it takes.
+    assign credit_low = credits[3] | (credits[2:1] == 2'd0);
 
     // Swath end
     always @(posedge clk) begin
