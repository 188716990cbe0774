diff -ru a/rtl/cressida_rce.sv b/rtl/cressida_rce.sv
--- a/rtl/cressida_rce.sv
+++ b/rtl/cressida_rce.sv
@@ -120,6 +120,7 @@
     logic         frame_wait;
     logic [23:0]  free_count;
     logic [9:0]   pool_count;
+    logic         no_refill;
     logic [15:0]  job_head;
     logic [31:0]  log_head;
     logic [24:0]  append_frame;
@@ -389,6 +390,7 @@
         .cfg_high_mark   (cfg_high_mark),
         .free_count      (free_count),
         .pool_count      (pool_count),
+        .no_refill       (no_refill),
         .spare_valid     (spare_valid),
         .spare_ready     (spare_ready),
         .spare_frame     (spare_frame),
@@ -561,6 +563,7 @@
         .repack_busy           (repack_busy),
         .clearing              (clearing),
         .frame_wait            (frame_wait),
+        .no_refill             (no_refill),
         .free_count            (free_count),
         .pool_count            (pool_count),
         .job_head              (job_head),
diff -ru a/rtl/rce_frame_alloc.sv b/rtl/rce_frame_alloc.sv
--- a/rtl/rce_frame_alloc.sv
+++ b/rtl/rce_frame_alloc.sv
@@ -13,6 +13,7 @@
     input  logic [9:0]   cfg_high_mark,
     output logic [23:0]  free_count,
     output logic [9:0]   pool_count,
+    output logic         no_refill,
 
     // frames for host appends
     output logic         spare_valid,
@@ -360,6 +361,10 @@
         end
     end
 
+    // flag a hold that no refill can end
+    // The flag is formed from registers and the pool count, away from the count adder on the worst path.
+    assign no_refill = (held_count <= 10'd2) & ~refill_reserved & ((free_count[23:3] == 21'd0) | (stack_count >= cfg_low_mark));
+
     // update the control state
     always_ff @(posedge control_clock) begin
         if (rst) begin
diff -ru a/rtl/rce_regs.sv b/rtl/rce_regs.sv
--- a/rtl/rce_regs.sv
+++ b/rtl/rce_regs.sv
@@ -34,6 +34,7 @@
     input  logic        repack_busy,
     input  logic        clearing,
     input  logic        frame_wait,
+    input  logic        no_refill,
     input  logic [23:0] free_count,
     input  logic [9:0]  pool_count,
     input  logic [15:0] job_head,
@@ -75,7 +76,7 @@
     localparam logic [7:0] ADDRESS_DROPS        = 8'h15;
     localparam logic [7:0] ADDRESS_ERRORS       = 8'h16;
 
-    localparam logic [31:0] IDENTITY = 32'h52434501;
+    localparam logic [31:0] IDENTITY = 32'h52434502;
 
     localparam int EVENTS = 6;
 
@@ -361,7 +362,7 @@
                 read_value = {29'd0, cfg_repack_enable, flush_busy, cfg_enable};
             end
             ADDRESS_STATUS: begin
-                read_value = {28'd0, frame_wait, clearing, repack_busy, flush_busy};
+                read_value = {27'd0, no_refill, frame_wait, clearing, repack_busy, flush_busy};
             end
             ADDRESS_TABLE_BASE: begin
                 read_value = {7'd0, cfg_table_base};
