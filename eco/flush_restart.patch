--- a/rtl/rce_front.sv
+++ b/rtl/rce_front.sv
@@ -325,6 +325,7 @@
     logic                       flush_resolved;
     logic                       flush_window;
     logic                       flush_restart;
+    logic                       flush_begin;
     logic [1:0]                 beat_claims;
     logic                       log_waiting;
     logic                       sweep_open;
@@ -1228,14 +1229,17 @@
     assign flush_want = flush_busy & ~flush_restart & ~flush_issued[11] & (flush_in_flight < 2'd2);
     assign flush_resolved = p3_valid & p3_kind == KIND_FLUSH;
 
-    // A start while steps are in flight waits until they have resolved.
+    // A start while steps are in flight waits until they have resolved. A step admitted at the edge of the
+    // start belongs to the old sweep, so the start waits for it as well.
+    assign flush_begin = (flush_start | flush_restart) & (flush_in_flight == 2'd0) & ~go_flush;
+
     always_ff @(posedge control_clk) begin
         if (rst) begin
             flush_busy <= 1'b0;
             flush_restart <= 1'b0;
             flush_issued <= 12'd0;
             flush_done <= 12'd0;
-        end else if ((flush_start || flush_restart) && flush_in_flight == 2'd0) begin
+        end else if (flush_begin) begin
             flush_busy <= 1'b1;
             flush_restart <= 1'b0;
             flush_issued <= 12'd0;
@@ -1358,7 +1362,7 @@
     bit [2047:0] flush_visited;
 
     always_ff @(posedge control_clk) begin
-        if (rst || ((flush_start || flush_restart) && flush_in_flight == 2'd0)) begin
+        if (rst || flush_begin) begin
             flush_visited <= '0;
         end else if (flush_resolved) begin
             flush_visited[{p3_block[9:1], p3_frame[1:0]}] <= 1'b1;
