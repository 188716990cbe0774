--- a/rtl/cressida_rce.sv
+++ b/rtl/cressida_rce.sv
@@ -157,6 +157,8 @@
     logic [8:0]   front_cmd_units;
     logic [15:0]  front_cmd_tag;
     logic         front_cmd_room;
+    logic [4:0]   host_reads_queued;
+    logic         host_read_left;
     logic         front_wdata_valid;
     logic         front_wdata_ready;
     logic [255:0] front_wdata;
@@ -358,6 +360,8 @@
         .free_valid            (free_valid),
         .free_ready            (free_ready),
         .free_frame            (free_frame),
+        .host_reads_queued     (host_reads_queued),
+        .host_read_left        (host_read_left),
         .repack_cmd_valid      (repack_cmd_valid),
         .repack_cmd_ready      (repack_cmd_ready),
         .repack_cmd_write      (repack_cmd_write),
@@ -428,6 +432,8 @@
         .front_cmd_units (front_cmd_units),
         .front_cmd_tag   (front_cmd_tag),
         .front_cmd_room  (front_cmd_room),
+        .host_reads_queued(host_reads_queued),
+        .host_read_left  (host_read_left),
         .repack_cmd_valid(repack_cmd_valid),
         .repack_cmd_ready(repack_cmd_ready),
         .repack_cmd_write(repack_cmd_write),
--- a/rtl/rce_cmd_arbiter.sv
+++ b/rtl/rce_cmd_arbiter.sv
@@ -18,6 +18,8 @@
     input  logic [8:0]  front_cmd_units,
     input  logic [15:0] front_cmd_tag,
     output logic        front_cmd_room,
+    output logic [4:0]  host_reads_queued,
+    output logic        host_read_left,
 
     // repack commands
     input  logic        repack_cmd_valid,
@@ -93,6 +95,8 @@
     logic       host_hold;
     logic       fill_outstanding;
     logic       fill_load;
+    logic       host_read_push;
+    logic       host_read_pop;
 
     // read beats outstanding
     logic [8:0] reads_out;
@@ -255,6 +259,8 @@
     assign front_count_next = front_count + {4'd0, front_push} - {4'd0, front_pop};
     assign front_write_pop = front_pop & front_head.write;
     assign front_writes_next = front_writes + {4'd0, front_push & front_cmd_write} - {4'd0, front_write_pop};
+    assign host_read_push = front_push & ~front_cmd_write & (front_cmd_tag[15:13] == 3'd0);
+    assign host_read_pop = front_pop & head_is_host & ~front_head.write;
 
     // load the command register
     assign front_selected = use_direct ? front_command : front_head;
@@ -318,6 +324,8 @@
             reads_out <= '0;
             rdata_seen <= 1'b0;
             own_queued <= '0;
+            host_reads_queued <= '0;
+            host_read_left <= 1'b0;
             fill_outstanding <= 1'b0;
             drain_owed <= 1'b0;
         end else begin
@@ -331,6 +339,10 @@
             end
             own_queued <= own_queued + {4'd0, front_push & front_cmd_own} - {4'd0, front_pop & ~head_is_host};
 
+            // count queued host reads for the repack path's frame pushes
+            host_reads_queued <= host_reads_queued + {4'd0, host_read_push} - {4'd0, host_read_pop};
+            host_read_left <= host_read_pop;
+
             // mark the fill outstanding
             if (fill_load) begin
                 fill_outstanding <= 1'b1;
@@ -453,6 +465,8 @@
 
     front_below_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
         reset_seen |-> (front_count < 5'(FRONT_DEPTH)));
+    host_reads_within: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen |-> (host_reads_queued <= front_count));
     repack_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
         reset_seen & repack_cmd_valid & ~repack_cmd_ready
         |=> repack_cmd_valid & $stable({repack_cmd_write, repack_cmd_addr, repack_cmd_units, repack_cmd_tag}));
--- a/rtl/rce_repack.sv
+++ b/rtl/rce_repack.sv
@@ -51,6 +51,8 @@
     output logic                            free_valid,
     input  logic                            free_ready,
     output logic [24:0]                     free_frame,
+    input  logic [4:0]                      host_reads_queued,
+    input  logic                            host_read_left,
 
     // DRAM commands and drain data
     output logic                            repack_cmd_valid,
@@ -114,6 +116,8 @@
     logic [26:0]          job_block [JOBS][8];
     logic [3:0]           job_live [JOBS];
     logic [JOBS-1:0]      job_finished;
+    logic [4:0]           job_reads_ahead [JOBS];
+    logic [JOBS-1:0]      job_pushable;
     logic [JOB_BITS-1:0]  finished_pick;
     logic [JOB_BITS-1:0]  locking_pick;
 
@@ -306,13 +310,14 @@
         for (int job = JOBS - 1; job >= 0; job--) begin
             job_open[job] = ~job_used[job] & ~(fetch_outstanding & (fetch_job == JOB_BITS'(job)));
             job_finished[job] = job_used[job] & ~job_locking[job] & (job_live[job] == 4'd0);
+            job_pushable[job] = job_finished[job] & (job_reads_ahead[job] == 5'd0);
             if (job_open[job]) begin
                 open_pick = JOB_BITS'(job);
             end
             if (job_locking[job]) begin
                 locking_pick = JOB_BITS'(job);
             end
-            if (job_finished[job]) begin
+            if (job_pushable[job]) begin
                 finished_pick = JOB_BITS'(job);
             end
         end
@@ -646,7 +651,10 @@
     end
 
     // push finished source frames
-    assign free_load = ~free_valid & (|job_finished);
+    // A host read that resolved before the job's last commit may still wait in the command queue with the
+    // frame's old location, and the frame could be drained into once it is pushed. The frame is held until
+    // every host read queued at the job's last release has loaded on east_cmd, where the fabric keeps order.
+    assign free_load = ~free_valid & (|job_pushable);
 
     always_ff @(posedge free_clock) begin
         free_frame <= job_frame[finished_pick];
@@ -673,6 +681,7 @@
             job_locking <= '0;
             for (int job = 0; job < JOBS; job++) begin
                 job_live[job] <= '0;
+                job_reads_ahead[job] <= '0;
             end
             lock_active <= 1'b0;
             lock_job <= '0;
@@ -737,6 +746,13 @@
                 end
                 job_live[job] <= job_live[job] + {3'd0, lock_go & (lock_job == JOB_BITS'(job))}
                                - {3'd0, release_slot & (release_job == JOB_BITS'(job))};
+
+                // count the host reads queued ahead of the release
+                if (release_slot & (release_job == JOB_BITS'(job))) begin
+                    job_reads_ahead[job] <= host_reads_queued;
+                end else if (host_read_left & (job_reads_ahead[job] != 5'd0)) begin
+                    job_reads_ahead[job] <= job_reads_ahead[job] - 5'd1;
+                end
             end
 
             // step the lookup cursor
