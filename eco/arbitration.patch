diff --git a/rtl/cressida_rce.sv b/rtl/cressida_rce.sv
index 4c21ade..c1de16f 100644
--- a/rtl/cressida_rce.sv
+++ b/rtl/cressida_rce.sv
@@ -146,6 +146,8 @@ module cressida_rce #(
     logic         write_accept_valid;
     logic [7:0]   write_accept_units;
     logic         write_accept_full;
+    logic         chain_hold;
+    logic         share_hold;
 
     // front end commands and one-beat write data
     logic         front_cmd_valid;
@@ -294,6 +296,8 @@ module cressida_rce #(
         .append_unit           (append_unit),
         .spare_frame_held      (spare_frame_held),
         .spare_frame_held_valid(spare_frame_held_valid),
+        .chain_hold            (chain_hold),
+        .share_hold            (share_hold),
         .cfg_enable            (cfg_enable),
         .cfg_table_base        (cfg_table_base),
         .cfg_log_base          (cfg_log_base),
@@ -412,6 +416,10 @@ module cressida_rce #(
         .clk             (core_clk),
         .rst             (core_rst),
         .scan_en         (scan_en),
+        .chain_hold      (chain_hold),
+        .share_hold      (share_hold),
+        .rdata_taken     (east_rdata_valid & east_rdata_ready),
+        .fill_taken      (east_rdata_valid & east_rdata_ready & (east_rdata_tag[15:13] == 3'd2)),
         .front_cmd_valid (front_cmd_valid),
         .front_cmd_write (front_cmd_write),
         .front_cmd_addr  (front_cmd_addr),
diff --git a/rtl/rce_cmd_arbiter.sv b/rtl/rce_cmd_arbiter.sv
index 5549b7d..bb784c8 100644
--- a/rtl/rce_cmd_arbiter.sv
+++ b/rtl/rce_cmd_arbiter.sv
@@ -5,6 +5,12 @@ module rce_cmd_arbiter (
     input  logic        rst,
     input  logic        scan_en,
 
+    // holds set by the front end
+    input  logic        chain_hold,
+    input  logic        share_hold,
+    input  logic        rdata_taken,
+    input  logic        fill_taken,
+
     // front end commands
     input  logic        front_cmd_valid,
     input  logic        front_cmd_write,
@@ -44,7 +50,8 @@ module rce_cmd_arbiter (
 );
 
     localparam int FRONT_DEPTH = 16;
-    localparam int FRONT_ROOM = 8;
+    localparam int FRONT_ROOM = 12;
+    localparam int READ_ROOM = 256;
     localparam int ORDER_DEPTH = 32;
     localparam int WAIT_LIMIT = 16;
 
@@ -76,6 +83,27 @@ module rce_cmd_arbiter (
     logic       front_empty;
     logic       front_push;
     logic       front_pop;
+    logic       front_cmd_own;
+    logic       head_is_host;
+    logic       own_pass;
+    logic       use_direct;
+    logic       own_first;
+    logic [4:0] own_queued;
+    logic       own_queued_any;
+    logic       host_hold;
+    logic       fill_outstanding;
+    logic       fill_load;
+
+    // read beats outstanding
+    logic [8:0] reads_out;
+    logic [8:0] reads_base;
+    logic [8:0] front_read_beats;
+    logic [8:0] internal_read_beats;
+    logic       rdata_seen;
+    logic       read_room;
+
+    // drain piece owed its data
+    logic       drain_owed;
 
     // write order queue
     logic [1:0] order_queue [ORDER_DEPTH];
@@ -173,12 +201,32 @@ module rce_cmd_arbiter (
     // write's version.
     assign east_free = ~east_cmd_valid | east_cmd_ready;
     assign order_room = order_count != 6'(ORDER_DEPTH);
-    assign head_eligible = ~front_empty & (~front_head.write | order_room);
-    assign direct_eligible = front_empty & front_cmd_valid & (~front_cmd_write | order_room);
+    assign read_room = reads_out <= 9'(READ_ROOM);
+
+    // The front end's own commands (fills, write-backs, log records) go straight to the register past
+    // queued host commands, since their addresses never overlap host data. A write-back or log record
+    // passes only host reads, because its word or record may describe a queued host write. Own commands
+    // stay in order among themselves, so one that had to queue stops the passing and lifts the hold
+    // until it has left.
+    assign front_cmd_own = front_cmd_valid & (front_cmd_tag[15:13] != 3'd0);
+    assign head_is_host = front_head.tag[15:13] == 3'd0;
+    assign own_queued_any = own_queued != 5'd0;
+    assign own_pass = ~front_empty & front_cmd_own & ~own_queued_any & (~front_cmd_write | ~|front_writes);
+    assign use_direct = front_empty | own_pass;
+    assign host_hold = chain_hold & (~own_queued_any | fill_outstanding);
+
+    // A read other than a fill loads only with read room, and nothing but the front end's own commands
+    // loads while a miss chain runs.
+    assign head_eligible = ~use_direct & (front_head.write ? order_room : (~head_is_host | read_room)) &
+                           ~(host_hold & head_is_host & ~front_head.write);
+    assign direct_eligible = use_direct & front_cmd_valid &
+                             (front_cmd_write ? order_room : (front_cmd_own | (read_room & ~host_hold)));
     assign front_eligible = head_eligible | direct_eligible;
     assign writes_ahead_any = writes_ahead != 5'd0;
-    assign repack_eligible = repack_cmd_valid & (repack_cmd_write ? order_room : ~writes_ahead_any);
-    assign alloc_eligible = alloc_cmd_valid & (~alloc_cmd_write | order_room);
+    assign repack_eligible = repack_cmd_valid & ~chain_hold &
+                             (repack_cmd_write ? order_room & ~drain_owed & ~share_hold
+                                               : ~writes_ahead_any & read_room);
+    assign alloc_eligible = alloc_cmd_valid & ~chain_hold & (alloc_cmd_write ? order_room : read_room);
     assign internal_eligible = repack_eligible | alloc_eligible;
     assign repack_overtakes = repack_eligible & repack_overtake;
     assign alloc_overtakes = alloc_eligible & alloc_overtake;
@@ -195,20 +243,21 @@ module rce_cmd_arbiter (
     end
 
     // grant the command register
-    assign grant_internal = east_free & internal_eligible & (any_overtakes | ~front_eligible);
+    assign own_first = use_direct ? direct_eligible & front_cmd_own : head_eligible & ~head_is_host;
+    assign grant_internal = east_free & internal_eligible & ~own_first & (any_overtakes | ~front_eligible);
     assign grant_front = east_free & front_eligible & ~grant_internal;
     assign east_load = grant_internal | grant_front;
     assign repack_cmd_ready = grant_internal & ~pick_alloc;
     assign alloc_cmd_ready = grant_internal & pick_alloc;
 
-    assign front_pop = grant_front & ~front_empty;
-    assign front_push = front_cmd_valid & ~(grant_front & front_empty);
+    assign front_pop = grant_front & ~use_direct;
+    assign front_push = front_cmd_valid & ~(grant_front & use_direct);
     assign front_count_next = front_count + {4'd0, front_push} - {4'd0, front_pop};
     assign front_write_pop = front_pop & front_head.write;
     assign front_writes_next = front_writes + {4'd0, front_push & front_cmd_write} - {4'd0, front_write_pop};
 
     // load the command register
-    assign front_selected = front_empty ? front_command : front_head;
+    assign front_selected = use_direct ? front_command : front_head;
     assign internal_selected = pick_alloc
         ? '{write: alloc_cmd_write, addr: alloc_cmd_addr, units: alloc_cmd_units, tag: alloc_cmd_tag}
         : '{write: repack_cmd_write, addr: repack_cmd_addr, units: repack_cmd_units, tag: repack_cmd_tag};
@@ -255,6 +304,49 @@ module rce_cmd_arbiter (
         order_queue[order_write_index] <= order_push_source;
     end
 
+    // count read beats outstanding
+    // Both sums are formed before the grant, which only selects. A beat taken on east_rdata is
+    // subtracted one cycle late, so the count never falls below the beats owed.
+    assign reads_base = reads_out - {8'd0, rdata_seen};
+    assign fill_load = grant_front & ~front_selected.write & (front_selected.tag[15:13] == 3'd2);
+    assign front_read_beats = front_selected.write ? 9'd0 : 9'(({1'b0, front_selected.units} + 10'd1) >> 1);
+    assign internal_read_beats = internal_selected.write ? 9'd0
+                                                         : 9'(({1'b0, internal_selected.units} + 10'd1) >> 1);
+
+    always_ff @(posedge control_clock) begin
+        if (rst) begin
+            reads_out <= '0;
+            rdata_seen <= 1'b0;
+            own_queued <= '0;
+            fill_outstanding <= 1'b0;
+            drain_owed <= 1'b0;
+        end else begin
+            rdata_seen <= rdata_taken;
+            if (grant_internal) begin
+                reads_out <= reads_base + internal_read_beats;
+            end else if (grant_front) begin
+                reads_out <= reads_base + front_read_beats;
+            end else begin
+                reads_out <= reads_base;
+            end
+            own_queued <= own_queued + {4'd0, front_push & front_cmd_own} - {4'd0, front_pop & ~head_is_host};
+
+            // mark the fill outstanding
+            if (fill_load) begin
+                fill_outstanding <= 1'b1;
+            end else if (fill_taken) begin
+                fill_outstanding <= 1'b0;
+            end
+
+            // one drain piece owed its data at a time
+            if (grant_internal & ~pick_alloc & repack_cmd_write) begin
+                drain_owed <= 1'b1;
+            end else if (order_done & order_valid & (order_source == SOURCE_DRAIN)) begin
+                drain_owed <= 1'b0;
+            end
+        end
+    end
+
     // update the control state
     always_ff @(posedge control_clock) begin
         if (rst) begin
@@ -338,6 +430,27 @@ module rce_cmd_arbiter (
 
     // The front end stops sending while the queue holds more than FRONT_DEPTH - FRONT_ROOM commands, so the
     // queue never fills and the top bit of its count stays 0.
+    // Reads other than fills load only at or below READ_ROOM, one beat of a fill at most is added, and
+    // a returned beat is counted one cycle late.
+    read_cap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen |-> (reads_out <= 9'(READ_ROOM + 64 + 2)));
+    drain_single: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen |-> !(grant_internal & ~pick_alloc & repack_cmd_write & drain_owed));
+    chain_no_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen & host_hold |-> !(grant_internal |
+          (grant_front & ~front_selected.write & (use_direct ? ~front_cmd_own : head_is_host))));
+    fill_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen & fill_outstanding |-> !(grant_internal | (grant_front & ~front_selected.write &
+          (front_selected.tag[15:13] == 3'd0))));
+
+    // An own command that can load, queued or arriving, goes before the repack path and the allocator, also
+    // when one of them has waited WAIT_LIMIT cycles. Own commands load in the order in which they arrived, so
+    // none goes straight to the register while an older one waits in the queue.
+    own_before_internal: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen & ((head_eligible & ~head_is_host) | (direct_eligible & front_cmd_own)) |-> !grant_internal);
+    own_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen & (own_queued != 5'd0) |-> !(grant_front & use_direct & front_cmd_own));
+
     front_below_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
         reset_seen |-> (front_count < 5'(FRONT_DEPTH)));
     repack_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
diff --git a/rtl/rce_commit.sv b/rtl/rce_commit.sv
index d819ab9..18ae784 100644
--- a/rtl/rce_commit.sv
+++ b/rtl/rce_commit.sv
@@ -66,6 +66,7 @@ module rce_commit #(
     output logic                 beat_empty,
     output logic [2:0]           log_count,
     input  logic [2:0]           log_reserved,
+    output logic                 log_waiting,
 
     // commands and one-beat write data
     output logic                 front_cmd_valid,
@@ -570,6 +571,7 @@ module rce_commit #(
 
     // log writer: the rest of an append frame first, then the queue in order
     assign log_source_ready = rest_valid | (queue_count != 3'd0);
+    assign log_waiting = log_source_ready;
     assign beat_room = beat_free > beat_reserved;
     assign log_issue = ~resolve_command_possible & ~fill_request & front_cmd_room & log_source_ready & beat_room;
     assign log_pop = log_issue & ~rest_valid;
@@ -602,7 +604,8 @@ module rce_commit #(
     end
 
     // command out: resolve first, then the fill read, then the log
-    assign fill_issued = ~resolve_command_possible & fill_request & front_cmd_room;
+    // The fill does not wait for command room, since it passes held host commands in the arbiter.
+    assign fill_issued = ~resolve_command_possible & fill_request;
 
     always_comb begin
         if (resolve_command_possible) begin
diff --git a/rtl/rce_front.sv b/rtl/rce_front.sv
index 6a695fe..03cb087 100644
--- a/rtl/rce_front.sv
+++ b/rtl/rce_front.sv
@@ -74,6 +74,10 @@ module rce_front #(
     output logic [24:0]          spare_frame_held,
     output logic                 spare_frame_held_valid,
 
+    // holds for the command arbiter
+    output logic                 chain_hold,
+    output logic                 share_hold,
+
     // configuration and status
     input  logic                 cfg_enable,
     input  logic [24:0]          cfg_table_base,
@@ -112,6 +116,9 @@ module rce_front #(
     localparam int RESPONSE_DEPTH = 8;
     localparam int BUFFER_ENTRIES = 8;
     localparam int LOG_DEPTH = 6;
+    localparam int SHARE_OPERATION = 64;
+    localparam int SHARE_RELOCATION = 96;
+    localparam int SHARE_STEP = 8;
 
     // A stage holds one operation. Host requests keep their tag in the frame field and their
     // units in the offset field; flush and victim reads keep their way in frame bits 1:0.
@@ -195,6 +202,7 @@ module rce_front #(
     logic [2:0]                 log_reserved;
     logic [3:0]                 log_load;
     logic                       log_room;
+    logic                       log_blocked;
     logic                       p2_will_miss;
     logic [2:0]                 release_history;
     logic                       lock_reuse_ok;
@@ -318,6 +326,13 @@ module rce_front #(
     logic                       flush_window;
     logic                       flush_restart;
     logic [1:0]                 beat_claims;
+    logic                       log_waiting;
+    logic                       sweep_open;
+    logic [7:0]                 flush_share;
+    logic                       share_block;
+    logic                       host_turn;
+    logic                       op_wait;
+    logic [7:0]                 host_write_beats;
 
     // cache clear
     logic [7:0]                 clear_address;
@@ -492,6 +507,7 @@ module rce_front #(
     assign log_room_after = incoming_valid ? ({1'b0, log_load} + {4'd0, repack_log_valid} <= 5'(LOG_DEPTH - 3))
                                            : ({1'b0, log_load} + {4'd0, repack_log_valid} <= 5'(LOG_DEPTH - 2));
     assign admit_next = ~clearing & ~p2_will_miss & buffer_room_after & log_room_after;
+    assign log_blocked = {1'b0, log_load} + {4'd0, repack_log_valid} > 5'(LOG_DEPTH - 2);
 
     always_ff @(posedge control_clk) begin
         if (rst) begin
@@ -516,25 +532,27 @@ module rce_front #(
     end
 
     // victim read of the miss engine
-    assign go_victim = miss_state == MISS_VICTIM & pipeline_empty & front_cmd_room & beat_free != 2'd0 &
-                       ~clearing;
+    // The victim read and the replays of a miss chain do not wait for command room, because host
+    // commands are held in the queue while the chain runs. The queue has room for them all.
+    assign go_victim = miss_state == MISS_VICTIM & pipeline_empty & beat_free != 2'd0 & ~clearing;
 
     // replays
-    assign store_issue_enable = admit_ok & ~miss_active;
+    assign store_issue_enable = admit_register & (front_cmd_room | ~frame_wait_flag) & ~miss_active;
     assign go_replay = store_issue_valid;
     assign store_issue_take = go_replay & ~(squash_frame & store_issue_host);
 
     // relocation operations, which take P0 whenever the host does not hold it
     assign op_ready = admit_ok & ~miss_active & ~host_slot & ~store_issue_valid & (op_commit | lock_reuse_ok) &
-                      (store_empty | (frame_wait_flag & store_allocate_ready));
+                      (store_empty | (frame_wait_flag & store_allocate_ready)) & ~op_wait;
     assign go_internal = op_valid & op_ready;
     assign store_allocate_take = go_internal & ~store_empty;
 
     // Flush steps, up to two in flight, each with a place for its write-back beat. They may also
     // use the pipeline while a miss waits for its fill beat, and stop once it has arrived.
     assign flush_window = ~miss_active | (miss_state == MISS_FILL_WAIT & ~fill_have);
-    assign go_flush = flush_want & admit_ok & flush_window & ~store_issue_valid & ~host_slot & ~op_valid &
-                      (beat_free > flush_in_flight);
+    // A step leaves one place free for a waiting freed-space record.
+    assign go_flush = flush_want & admit_ok & flush_window & ~store_issue_valid & ~host_slot & ~(op_valid & ~op_wait) &
+                      ({1'b0, beat_free} > {1'b0, flush_in_flight} + {2'd0, log_waiting});
 
     // host requests
     assign west_req_ready = host_slot & ~write_accept_full;
@@ -559,7 +577,7 @@ module rce_front #(
     // The data of the operation is chosen from early conditions, each implied by its source's
     // handshake; only the valid bit waits for the handshakes.
     assign pick_flush = flush_want & ~host_slot;
-    assign pick_internal = op_valid & ~host_slot;
+    assign pick_internal = op_valid & ~host_slot & ~op_wait;
     assign pick_replay = store_issue_candidate & ~miss_active;
     assign pick_victim = miss_state == MISS_VICTIM;
 
@@ -610,9 +628,54 @@ module rce_front #(
     assign credit_ok = response_credit > 4'd1 || (response_credit == 4'd1 && !go_host);
 
     // The command queue room seen one cycle early is safe: from that cycle to the resolve of
-    // the request at most six commands can be added, against eight places.
+    // the request at most six commands can be added, against twelve places.
     assign host_slot_next = admit_next & cfg_enable & store_empty & ~squash & miss_state_next == MISS_IDLE &
-                            credit_ok & front_cmd_room & ~(op_valid & host_slot) & ~(flush_want & host_slot);
+                            credit_ok & front_cmd_room & ~(op_valid & host_slot) & ~(flush_want & host_slot) &
+                            ~share_block & ~write_accept_full &
+                            ~(sweep_open & (go_host | go_internal));
+
+    // beats of an accepted host write
+    assign host_write_beats = (go_host && west_req_write && host_units_valid) ?
+                              8'(({1'b0, west_req_units} + 9'd1) >> 1) : 8'd0;
+
+    // Flush share. While a sweep has steps to issue, every host request and relocation operation adds
+    // to the share, a host write its beats as well, and every step that resolves takes SHARE_STEP off.
+    // A relocation operation adds more, because its live block reads hold east_rdata two cycles a beat.
+    // Steps dropped by a squash pay nothing, because they are issued again. Host requests, relocation
+    // operations and drain pieces wait while the share is above zero.
+    assign sweep_open = flush_busy & ~flush_restart & ~flush_issued[11];
+    assign share_block = sweep_open & (flush_share != 8'd0);
+    assign share_hold = share_block;
+
+    // After a relocation operation's turn the host slot is offered first, so that a stream of
+    // operations cannot keep the host out for the whole sweep.
+    assign op_wait = share_block | host_turn;
+
+    always_ff @(posedge control_clk) begin
+        if (rst) begin
+            flush_share <= '0;
+        end else if (!sweep_open) begin
+            flush_share <= '0;
+        end else if (go_host || go_internal) begin
+            flush_share <= flush_share + (go_internal ? 8'(SHARE_RELOCATION) : 8'(SHARE_OPERATION)) + host_write_beats;
+        end else if (flush_resolved) begin
+            flush_share <= (flush_share > 8'(SHARE_STEP)) ? flush_share - 8'(SHARE_STEP) : 8'd0;
+        end
+    end
+
+    always_ff @(posedge control_clk) begin
+        if (rst) begin
+            host_turn <= 1'b0;
+        end else begin
+            host_turn <= sweep_open & (go_internal | (host_turn & share_block));
+        end
+    end
+
+    // Host commands, repack and allocator commands wait while a miss chain runs, from the miss until
+    // the last replay has left the store. Nothing holds them during a hold for a free frame.
+    // Between fills the hold is lifted while the log queue is too full to admit a replay and the
+    // command queue has no room, because only the queued host reads can make room for the records.
+    assign chain_hold = miss_active | (~store_empty & ~frame_wait_flag & ~(log_blocked & ~front_cmd_room));
 
     always_ff @(posedge control_clk) begin
         if (rst) begin
@@ -973,6 +1036,7 @@ module rce_front #(
         .beat_empty            (beat_empty),
         .log_count             (log_count),
         .log_reserved          (log_reserved),
+        .log_waiting           (log_waiting),
         .front_cmd_valid       (front_cmd_valid),
         .front_cmd_write       (front_cmd_write),
         .front_cmd_addr        (front_cmd_addr),
@@ -1321,6 +1385,12 @@ module rce_front #(
             assert (!(clearing && (fill_write || commit_write_possible)));
             assert (!(store_push && response_stored >= 4'(RESPONSE_DEPTH)));
             assert (!(host_slot && !(store_empty && !miss_active && !squash_miss && log_room && buffer_room)));
+            // The miss engine holds only its five named states, so its default item is never taken.
+            assert (miss_state <= MISS_FILL_WAIT);
+            // The share stays within one operation with its burst.
+            assert (flush_share <= 8'(SHARE_OPERATION + 64));
+            // A chain never holds the reads that the log records wait for.
+            assert (!(chain_hold && !miss_active && !front_cmd_room && log_blocked));
             // The lock table has fewer entries than its slot index can name, and a read past its end gives an
             // unknown value.
             assert (!(p2_valid && p2_slot >= LOCK_ENTRIES));
diff --git a/rtl/rce_write_path.sv b/rtl/rce_write_path.sv
index 64085ea..b93982b 100644
--- a/rtl/rce_write_path.sv
+++ b/rtl/rce_write_path.sv
@@ -44,6 +44,8 @@ module rce_write_path (
 );
 
     localparam int ACCEPT_DEPTH = 16;
+    localparam int BACKLOG_SLOT = 192;
+    localparam int BACKLOG_LIMIT = 256;
 
     localparam logic [1:0] SOURCE_HOST = 2'd0;
     localparam logic [1:0] SOURCE_FRONT = 2'd1;
@@ -62,6 +64,11 @@ module rce_write_path (
     logic                    head_drop;
     logic                    head_odd;
 
+    // host write beats accepted and not yet loaded east
+    logic [8:0]              host_backlog;
+    logic [7:0]              backlog_push;
+    logic                    backlog_over;
+
     // west input register and its skid register
     logic         west_take;
     logic         west_keep;
@@ -185,6 +192,13 @@ module rce_write_path (
     assign accept_pop = west_take & west_wdata_last;
     assign accept_count_next = accept_count + {4'd0, accept_push} - {4'd0, accept_pop};
 
+    // count the host write backlog
+    // The flag leaves out the beat that loads east in the same cycle, so that it does not wait for
+    // east_wdata_ready.
+    assign backlog_push = (accept_push && write_accept_units <= 8'd128) ?
+                          8'(({1'b0, write_accept_units} + 9'd1) >> 1) : 8'd0;
+    assign backlog_over = host_backlog + {1'b0, backlog_push} > 9'(BACKLOG_SLOT);
+
     always_ff @(posedge accept_clock) begin
         accept_drop[accept_write_index] <= write_accept_units > 8'd128;
         accept_odd[accept_write_index] <= write_accept_units[0];
@@ -307,6 +321,7 @@ module rce_write_path (
             accept_write_index <= '0;
             accept_read_index <= '0;
             accept_count <= '0;
+            host_backlog <= '0;
             write_accept_full <= 1'b0;
             west_wdata_ready <= 1'b0;
             first_valid <= 1'b0;
@@ -319,7 +334,10 @@ module rce_write_path (
             accept_write_index <= accept_write_index + {3'd0, accept_push};
             accept_read_index <= accept_read_index + {3'd0, accept_pop};
             accept_count <= accept_count_next;
-            write_accept_full <= accept_count_next == 5'(ACCEPT_DEPTH);
+            host_backlog <= host_backlog + {1'b0, backlog_push} - {8'd0, third_pop};
+
+            // A request is taken only with room for the beats of one more write within the backlog limit.
+            write_accept_full <= (accept_count_next == 5'(ACCEPT_DEPTH)) | backlog_over;
 
             // ready only for beats of accepted requests, with room in the skid register
             west_wdata_ready <= ~first_skid_valid_next & (accept_count_next != 5'd0);
@@ -348,5 +366,7 @@ module rce_write_path (
     // check the front end's contract
     accept_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
         reset_seen |-> !(write_accept_valid & write_accept_full));
+    backlog_cap: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+        reset_seen |-> (host_backlog <= 9'(BACKLOG_LIMIT)));
 
 endmodule
