diff -ruN a/tb/cressida_rce_tb.sv b/tb/cressida_rce_tb.sv
--- a/tb/cressida_rce_tb.sv
+++ b/tb/cressida_rce_tb.sv
@@ -280,6 +280,7 @@
     foreach (east_bursts_done[k])
       east_bursts_done[k] = 0;
     model = new();
+    allocator = new();
 
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.0;
@@ -327,6 +328,20 @@
     core_rst_clocked <= !core_reset_asserted;
   end
 
+  // Follow the allocator's counts. The domain resets within three cycles of the pin.
+  always @(posedge core_clk) begin
+    int writes_pending;
+    if (core_rst_n !== 1'b1 || core_reset_asserted) begin
+      allocator.reset();
+    end else begin
+      writes_pending = 0;
+      foreach (model.pending[i])
+        if (model.pending[i].write)
+          writes_pending++;
+      allocator.tick(writes_pending, model.relocation_open());
+    end
+  end
+
   // Pull the pin low between core edges when a sequence asks, for a pulse exactly as short as allowed
   initial begin
     core_pulse_low = 1'b0;
diff -ruN a/tb/rce_fabric_model.sv b/tb/rce_fabric_model.sv
--- a/tb/rce_fabric_model.sv
+++ b/tb/rce_fabric_model.sv
@@ -535,8 +535,10 @@
             job_beat_cycle = cycle;
             model.job_delivered();
           end
-          if (burst.command.kind() == KIND_FREE_LIST)
+          if (burst.command.kind() == KIND_FREE_LIST) begin
             free_list_open--;
+            allocator.refill_returned();
+          end
           void'(returns.pop_front());
         end
       end
diff -ruN a/tb/rce_reference_pkg.sv b/tb/rce_reference_pkg.sv
--- a/tb/rce_reference_pkg.sv
+++ b/tb/rce_reference_pkg.sv
@@ -43,7 +43,12 @@
   localparam bit [7:0] REG_DROPS = 8'h15;
   localparam bit [7:0] REG_ERRORS = 8'h16;
 
-  localparam bit [31:0] ID_VALUE = 32'h52434501;
+  localparam bit [31:0] ID_VALUE = 32'h52434502;
+
+  // STATUS after a core reset: no_refill with clearing during the cache clear, no_refill alone after it
+  localparam bit [31:0] STATUS_CLEARING = 32'h14;
+  localparam bit [31:0] STATUS_AFTER_CLEAR = 32'h10;
+  localparam int STATUS_NO_REFILL = 4;
 
   // freed-space log reasons
   localparam int REASON_MOVED = 0;
@@ -484,6 +489,223 @@
     endfunction
   endclass
 
+  // Allocator counts, as seen at the ports, for STATUS.no_refill
+  // The bit reads 1 while the allocator holds no frame above its repack reserve of two, runs no refill and cannot
+  // start one. Frames enter with a refill's lanes and a job's source frame, and leave to the front end's spare
+  // register, to a drain as its destination and with a spill. The bench sees most of these moves a few cycles
+  // late, and a job's push or a refill's lanes only as a range, so the counts are kept as a range and the
+  // condition is unknown wherever the range spans both answers.
+  class allocator_view;
+    localparam int RESERVE = 2;
+    localparam int REFILL_SETTLE_CYCLES = 40;
+    localparam int PUSH_SETTLE_CYCLES = 600;
+    localparam int WRITE_SETTLE_CYCLES = 4;
+    localparam int RESET_SETTLE_CYCLES = 8;
+    localparam int JUDGE_MARGIN_CYCLES = 4;
+
+    int held;
+    int held_slack;
+    bit front_spare;
+    int free_count;
+    int low_mark;
+    int refills_open;
+    longint refills_landed[$];
+    int pushes_pending;
+    int pushes_unsure;
+    longint relocation_closed_cycle;
+    longint unknown_until;
+    bit write_lost;
+    bit count_write_open;
+    int count_moved;
+    int held_min;
+    int held_max;
+
+    // condition: 0, 1, or 2 while unknown
+    int condition;
+    longint condition_since;
+
+    // judged reads
+    int judged;
+    int judged_ones;
+    int judged_zeros;
+    int not_judged;
+
+    function new();
+      judged = 0;
+      judged_ones = 0;
+      judged_zeros = 0;
+      not_judged = 0;
+      condition = 2;
+      condition_since = 0;
+      reset();
+    endfunction
+
+    // Return to the reset state: nothing held, an empty free list, the low-water mark at 64
+    function void reset();
+      held = 0;
+      held_slack = 0;
+      front_spare = 0;
+      free_count = 0;
+      low_mark = 64;
+      refills_open = 0;
+      refills_landed.delete();
+      pushes_pending = 0;
+      pushes_unsure = 0;
+      relocation_closed_cycle = -1;
+      write_lost = 0;
+      count_write_open = 0;
+      count_moved = 0;
+      unknown_until = cycle + RESET_SETTLE_CYCLES;
+    endfunction
+
+    // Follow the free-list commands
+    function void refill_command();
+      refills_open++;
+      free_count -= 8;
+      count_moved -= 8;
+    endfunction
+
+    function void refill_returned();
+      refills_landed.push_back(cycle);
+    endfunction
+
+    function void spill_command();
+      held -= 8;
+      free_count += 8;
+      count_moved += 8;
+    endfunction
+
+    // Follow the frames that leave. A spare that the bench did not see taken came from frames not yet counted, such
+    // as a push.
+    function void spare_used();
+      if (front_spare)
+        front_spare = 0;
+      else
+        held--;
+    endfunction
+
+    function void destination_taken();
+      held--;
+    endfunction
+
+    // A fetched job pushes its source frame unless it is dropped whole.
+    function void job_fetched(bit pushes, bit sure);
+      if (!sure)
+        pushes_unsure++;
+      else if (pushes)
+        pushes_pending++;
+    endfunction
+
+    // Follow ring writes of FREE_COUNT and POOL_MARKS. The engine moves FREE_COUNT by the refills and spills that it
+    // starts once the write has landed, which the bench sees before the response. A write cut by a ring reset may
+    // have been carried out, so the condition stays unknown until the same register is written again.
+    function void register_sent(bit [7:0] address);
+      if (address != REG_FREE_COUNT)
+        return;
+      count_write_open = 1;
+      count_moved = 0;
+    endfunction
+
+    function void register_written(bit [7:0] address, bit [31:0] data, bit lost);
+      if (address != REG_FREE_COUNT && address != REG_POOL_MARKS)
+        return;
+      if (address == REG_FREE_COUNT)
+        count_write_open = 0;
+      if (lost) begin
+        write_lost = 1;
+        return;
+      end
+      if (address == REG_FREE_COUNT)
+        free_count = int'(data[23:0]) + count_moved;
+      else
+        low_mark = int'(data[9:0]);
+      write_lost = 0;
+      unknown_until = cycle + WRITE_SETTLE_CYCLES;
+    endfunction
+
+    // Advance one core cycle
+    function void tick(int writes_pending, bit relocation_open);
+      int pool_max;
+      bit certain_one;
+      bit certain_zero;
+      int value;
+
+      // lanes of a returned refill are pushed within a few tens of cycles
+      while (refills_landed.size() > 0 && cycle - refills_landed[0] >= REFILL_SETTLE_CYCLES) begin
+        void'(refills_landed.pop_front());
+        held += 8;
+        if (refills_open > 0)
+          refills_open--;
+      end
+
+      // pushes are done once relocation has been closed for a while
+      if (relocation_open) begin
+        relocation_closed_cycle = -1;
+      end else begin
+        if (relocation_closed_cycle < 0)
+          relocation_closed_cycle = cycle;
+        if (cycle - relocation_closed_cycle >= PUSH_SETTLE_CYCLES) begin
+          held += pushes_pending;
+          held_slack += pushes_unsure;
+          pushes_pending = 0;
+          pushes_unsure = 0;
+        end
+      end
+
+      // the front end takes the offered spare whenever its register is empty
+      if (!front_spare && held > RESERVE) begin
+        held--;
+        front_spare = 1;
+      end
+
+      // An unresolved host write may already have used the front end's spare, which then takes another frame
+      // while the count is above the reserve, and a drain may have taken its destination before its first piece.
+      held_max = held + held_slack + pushes_pending + pushes_unsure + 8 * refills_landed.size();
+      held_min = held;
+      if (writes_pending > 0 && held > RESERVE)
+        held_min = (held - writes_pending > RESERVE) ? held - writes_pending : RESERVE;
+      if (relocation_open)
+        held_min--;
+
+      // Below the reserve every frame sits in the two registers, so the pool holds the rest.
+      pool_max = (held_max > RESERVE) ? held_max - RESERVE : 0;
+      certain_one = held_max <= RESERVE && refills_open == 0 && (free_count < 8 || low_mark == 0);
+      certain_zero = held_min > RESERVE || refills_open > 0 || (free_count >= 8 && pool_max < low_mark);
+      if (cycle < unknown_until || write_lost || count_write_open || certain_one == certain_zero)
+        value = 2;
+      else
+        value = certain_one ? 1 : 0;
+      if (value != condition) begin
+        condition = value;
+        condition_since = cycle;
+      end
+    endfunction
+
+    // Judge a read of STATUS whose condition held from its first send to its response
+    function void judge(ring_access a);
+      if (condition == 2 || a.first_send_cycle < 0 || condition_since + JUDGE_MARGIN_CYCLES > a.first_send_cycle) begin
+        not_judged++;
+        return;
+      end
+      judged++;
+      if (condition == 1)
+        judged_ones++;
+      else
+        judged_zeros++;
+      if (a.read_data[STATUS_NO_REFILL] != condition[0])
+        fail($sformatf("STATUS %0h: no_refill reads %0d, expected %0d (frames held %0d to %0d, FREE_COUNT %0d, low mark %0d, %0d refills open)",
+                       a.read_data, a.read_data[STATUS_NO_REFILL], condition, held_min, held_max, free_count,
+                       low_mark, refills_open));
+    endfunction
+
+    function string summary();
+      return $sformatf("%0d reads of STATUS judged (%0d with no_refill 1, %0d with 0), %0d not judged", judged,
+                       judged_ones, judged_zeros, not_judged);
+    endfunction
+  endclass
+
+  allocator_view allocator;
+
   // Reference model
   class rce_reference_model;
     block_state blocks[bit [26:0]];
@@ -1163,6 +1385,7 @@
           if (append_known)
             expect_log(REASON_APPEND_REST, append_frame, append_pointer, 256 - append_pointer, 27'd0);
           void'(take_frame(frame, $sformatf("append of block %0h", r.block)));
+          allocator.spare_used();
           append_known = 1;
           append_frame = frame;
           append_pointer = 0;
@@ -1350,12 +1573,14 @@
           fail($sformatf("free-list refill addr %0h with %0d frames in the list, expected %0h", c.address,
                          free_count, expected));
         free_count -= 8;
+        allocator.refill_command();
       end else begin
         expected = unit_address(free_base, 0) + 33'(2 * (free_count / 8));
         if (c.address != expected)
           fail($sformatf("free-list spill addr %0h with %0d frames in the list, expected %0h", c.address,
                          free_count, expected));
         free_count += 8;
+        allocator.spill_command();
       end
     endfunction
 
@@ -1396,7 +1621,17 @@
     function void job_delivered();
       foreach (jobs[j])
         if (!jobs[j].fetched) begin
+          bit pushes;
+          bit sure;
           jobs[j].fetched = 1;
+
+          // A job is dropped whole for a block count out of range or a source frame in use, and pushes nothing.
+          // The bench knows the append frame and the drains, not the front end's spare.
+          pushes = jobs[j].blocks.size() >= 1 && jobs[j].blocks.size() <= 8;
+          sure = !drain_open.exists(jobs[j].source_frame);
+          if (append_known && append_frame == jobs[j].source_frame)
+            pushes = 0;
+          allocator.job_fetched(pushes, sure);
           return;
         end
       fail("job descriptor delivered with no job waiting for it");
@@ -1531,6 +1766,7 @@
         if (drain_open.exists(frame))
           fail($sformatf("drain of frame %0h starts again before its retire record", frame));
         void'(take_frame(frame, "repack drain"));
+        allocator.destination_taken();
         drained_units[frame] = '0;
         drain_open[frame] = 1;
         drain_next_unit[frame] = 0;
diff -ruN a/tb/rce_ring_master.sv b/tb/rce_ring_master.sv
--- a/tb/rce_ring_master.sv
+++ b/tb/rce_ring_master.sv
@@ -94,6 +94,14 @@
     a.read_data = flit[31:0];
     a.in_flight = 0;
     a.done = 1;
+
+    // follow the allocator's registers, and hold STATUS.no_refill to the counts
+    if (a.status == 2'd0 && !a.probe) begin
+      if (a.write)
+        allocator.register_written(a.address, a.data, 1'b0);
+      else if (a.address == REG_STATUS)
+        allocator.judge(a);
+    end
     foreach (ring_queue[i])
       if (ring_queue[i] == a) begin
         ring_queue.delete(i);
@@ -178,6 +186,8 @@
         taken[i].lost = 1;
         taken[i].done = 1;
         taken[i].in_flight = 0;
+        if (taken[i].write)
+          allocator.register_written(taken[i].address, taken[i].data, 1'b1);
       end
       taken.delete();
       foreach (ring_queue[i])
@@ -185,6 +195,8 @@
           ring_queue[i].lost = 1;
           ring_queue[i].done = 1;
           ring_queue[i].in_flight = 0;
+          if (ring_queue[i].write)
+            allocator.register_written(ring_queue[i].address, ring_queue[i].data, 1'b1);
         end
       for (int i = ring_queue.size() - 1; i >= 0; i--)
         if (ring_queue[i].done)
@@ -247,6 +259,8 @@
         sent_now.send_ring_cycle = ring_cycle;
         if (sent_now.first_send_cycle < 0)
           sent_now.first_send_cycle = cycle;
+        if (sent_now.write && !sent_now.probe)
+          allocator.register_sent(sent_now.address);
         if (core_reset_asserted)
           sent_now.core_reset_during = 1;
         ring_in_valid <= 1'b1;
diff -ruN a/tb/rce_test_runner.sv b/tb/rce_test_runner.sv
--- a/tb/rce_test_runner.sv
+++ b/tb/rce_test_runner.sv
@@ -41,6 +41,8 @@
     int small_sizes[$];
     string case_title;
     int case_errors;
+    bit status_polling;
+    bit judged_reads_required;
     longint access_first_send;
     longint access_done;
     bit traffic_flush;
@@ -75,6 +77,8 @@
       small_sizes = '{20, 4};
       case_title = "";
       case_errors = 0;
+      status_polling = 0;
+      judged_reads_required = 0;
       access_first_send = 0;
       access_done = 0;
       traffic_flush = $test$plusargs("traffic_flush");
@@ -164,12 +168,19 @@
     endtask
 
     // Release both resets
+    // The allocator holds nothing after a reset and the free list is empty, so no_refill is 1 through the clear and
+    // after it.
     task wait_clearing();
       bit [31:0] status;
       for (int i = 0; i < 60; i++) begin
         reg_read(REG_STATUS, status);
-        if (!status[2])
+        if (status[2] && status != STATUS_CLEARING)
+          fail($sformatf("STATUS %0h during the cache clear, expected %0h", status, STATUS_CLEARING));
+        if (!status[2]) begin
+          if (status != STATUS_AFTER_CLEAR)
+            fail($sformatf("STATUS %0h after the cache clear, expected %0h", status, STATUS_AFTER_CLEAR));
           return;
+        end
       end
       fail("STATUS.clearing did not fall after reset");
     endtask
@@ -2373,6 +2384,248 @@
       case_end();
     endtask
 
+    // Read STATUS every hundred cycles, for the count that the bench holds it to
+    task poll_status();
+      bit [31:0] status;
+      while (status_polling) begin
+        reg_read(REG_STATUS, status);
+        cycles(100);
+      end
+    endtask
+
+    // With POOL_MARKS.low at 0 no refill starts, so appends bring the pool to its reserve while the free list still
+    // holds frames, and no_refill must read 1. A refill that started before the mark fell to 0 and whose beat the
+    // fabric holds is running, so the bit must read 0 until its frames land.
+    task no_refill_low_mark_case();
+      host_request r;
+      host_request waiting;
+      bit [31:0] status;
+      bit [31:0] value;
+      bit done;
+      int ones;
+      int zeros;
+      int waited;
+      case_start("no_refill with the low-water mark at 0 and frames in the free list");
+      wait_idle(20000, "traffic before the low-mark case");
+      if (model.free_count < 64)
+        give_frames(64);
+      ones = allocator.judged_ones;
+      zeros = allocator.judged_zeros;
+
+      // spill down to a few frames, with no refill
+      set_marks({6'd0, 10'd8, 6'd0, 10'd0});
+      value = 512;
+      for (int i = 0; i < 40 && value > 8; i++) begin
+        cycles(200);
+        reg_read(REG_POOL_COUNT, value);
+      end
+      if (value > 8)
+        fail($sformatf("POOL_COUNT %0d above the high-water mark 8 after spills", value));
+
+      // Append until a write waits for a frame, reading STATUS at each count above the reserve.
+      waiting = null;
+      for (int i = 0; i < 48 && waiting == null; i++) begin
+        r = make_write(unmapped_block(), 128);
+        issue(r);
+        wait_completed(r, 600, done);
+        if (!done)
+          waiting = r;
+        else
+          reg_read(REG_STATUS, status);
+      end
+      if (waiting == null) begin
+        fail("every append was taken with the low-water mark at 0");
+        set_marks(MARKS_RESET);
+        return;
+      end
+      cycles(100);
+
+      // at the reserve with frames in the free list
+      reg_read(REG_FREE_COUNT, value);
+      if (value < 8 || value != 32'(model.free_count))
+        fail($sformatf("FREE_COUNT %0d with the pool at its reserve, expected %0d and at least 8", value,
+                       model.free_count));
+      reg_read(REG_POOL_COUNT, value);
+      if (value > 2)
+        fail($sformatf("an append waits for a frame while POOL_COUNT is %0d", value));
+      for (int i = 0; i < 4; i++) begin
+        reg_read(REG_STATUS, status);
+        if (!status[3] || !status[STATUS_NO_REFILL])
+          fail($sformatf("STATUS %0h with an append waiting, the pool at its reserve and the low-water mark at 0, expected bits 3 and 4",
+                         status));
+      end
+
+      // With the low-water mark at 64 a refill can start. The fabric first holds its command, then its beat, and the
+      // mark falls to 0 again while it runs.
+      fabric_cmd_stop = 1;
+      set_marks(MARKS_RESET);
+      for (int i = 0; i < 2; i++) begin
+        reg_read(REG_STATUS, status);
+        if (status[STATUS_NO_REFILL])
+          fail($sformatf("STATUS %0h shows no_refill while a refill can start", status));
+      end
+      fabric_rdata_valid_percent = 0;
+      fabric_cmd_stop = 0;
+      waited = 0;
+      while (allocator.refills_open == 0 && waited < 2000) begin
+        @(posedge pins.core_clk);
+        waited++;
+      end
+      if (allocator.refills_open == 0)
+        fail("no refill command after the low-water mark rose");
+      set_marks({6'd0, 10'd8, 6'd0, 10'd0});
+      for (int i = 0; i < 3; i++) begin
+        reg_read(REG_STATUS, status);
+        if (status[STATUS_NO_REFILL])
+          fail($sformatf("STATUS %0h shows no_refill while a refill runs", status));
+      end
+
+      // The refill's frames land, and the waiting append goes on.
+      fabric_rdata_valid_percent = 100;
+      wait_completed(waiting, 5000, done);
+      if (!done)
+        fail("the waiting append was not taken after the refill landed");
+      cycles(100);
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_NO_REFILL])
+        fail($sformatf("STATUS %0h shows no_refill after the refill landed", status));
+      set_marks(MARKS_RESET);
+      wait_idle(20000, "appends after the low-mark case");
+      cycles(800);
+      if (allocator.judged_ones == ones || allocator.judged_zeros == zeros)
+        fail($sformatf("no_refill judged %0d reads at 1 and %0d at 0 in the low-mark case",
+                       allocator.judged_ones - ones, allocator.judged_zeros - zeros));
+      note($sformatf("no_refill judged %0d reads at 1 and %0d at 0 in the low-mark case",
+                     allocator.judged_ones - ones, allocator.judged_zeros - zeros));
+      case_end();
+    endtask
+
+    // Lower FREE_COUNT to its first beat. The frames of the beats above leave the free list.
+    task trim_free_list();
+      bit [32:0] address;
+      bit [255:0] beat;
+      if (model.free_count < 8 || model.free_count % 8 != 0)
+        fail($sformatf("free list of %0d frames, expected whole beats", model.free_count));
+      for (int index = 1; index < model.free_count / 8; index++) begin
+        address = unit_address(model.free_base, 0) + 33'(2 * index);
+        beat = {dram_read(address + 1), dram_read(address)};
+        for (int l = 0; l < 8; l++)
+          model.free_frames.delete(beat[32 * l +: 25]);
+      end
+      model.free_count = 8;
+      reg_write(REG_FREE_COUNT, 32'd8);
+    endtask
+
+    // A spill whose beat waits behind a held write keeps any refill from starting. With POOL_MARKS.low at 64 above
+    // POOL_COUNT, appends then bring the allocator to its reserve, and no_refill follows FREE_COUNT alone: 1 below
+    // 8 frames, and 0 from 8 to 15, since a refill starts as soon as the spill is written.
+    task no_refill_spill_hold_case();
+      block_list_t candidates;
+      host_request held_write;
+      host_request r;
+      bit [31:0] status;
+      bit [31:0] value;
+      int counts[$];
+      int ones;
+      int zeros;
+      int waited;
+      bit refilled;
+      bit fresh_needed;
+      bit done;
+      case_start("no_refill in a capacity hold behind a held spill, FREE_COUNT from 1 to 15");
+      wait_idle(20000, "traffic before the spill hold case");
+      if (model.free_count < 8)
+        give_frames(8);
+      ones = allocator.judged_ones;
+      zeros = allocator.judged_zeros;
+
+      // spill down to a few frames, with no refill
+      set_marks({6'd0, 10'd8, 6'd0, 10'd0});
+      value = 512;
+      for (int i = 0; i < 40 && value > 8; i++) begin
+        cycles(200);
+        reg_read(REG_POOL_COUNT, value);
+      end
+
+      // Append until one frame is left in the pool and the next append of 128 units needs a fresh frame.
+      fresh_needed = 0;
+      for (int i = 0; i < 40 && value >= 1 && !(value == 1 && fresh_needed); i++) begin
+        if (value > 1)
+          append_and_wait(128);
+        else
+          append_and_wait(129 - model.append_pointer);
+        reg_read(REG_POOL_COUNT, value);
+        fresh_needed = !model.append_known || model.append_count >= 8 || model.append_pointer > 128;
+      end
+      if (value != 1 || !fresh_needed) begin
+        fail($sformatf("POOL_COUNT %0d and append unit %0d before the spill hold, expected 1 and above 128", value,
+                       model.append_pointer));
+        set_marks(MARKS_RESET);
+        return;
+      end
+      trim_free_list();
+
+      // Hold east_wdata behind an in-place write, then let a refill and a spill run. The spill's command is taken,
+      // so FREE_COUNT is 8 again, and its beat waits.
+      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
+      fabric_hold_wdata = 1;
+      held_write = make_write(candidates[0], same_units(candidates[0]));
+      issue(held_write);
+      cycles(100);
+      refilled = 0;
+      waited = 0;
+      fork
+        set_marks({6'd0, 10'd8, 6'd0, 10'd64});
+        while (!(refilled && model.free_count == 8) && waited < 3000) begin
+          @(posedge pins.core_clk);
+          waited++;
+          if (model.free_count == 0)
+            refilled = 1;
+        end
+      join
+      if (!(refilled && model.free_count == 8))
+        fail("no refill and spill after POOL_MARKS.low rose to 64");
+
+      // An append takes the front end's spare, which takes the allocator's last frame above its reserve.
+      r = make_write(unmapped_block(), 128);
+      issue(r);
+      cycles(200);
+      reg_read(REG_POOL_COUNT, value);
+      if (value != 0)
+        fail($sformatf("POOL_COUNT %0d with the spill held and the allocator at its reserve, expected 0", value));
+
+      // Write FREE_COUNT below 8 and from 8 to 15, ending at the one beat that the list holds.
+      counts = '{8, 5, 15, 1, 12, 7, 8};
+      foreach (counts[i]) begin
+        if (i > 0) begin
+          model.free_count = counts[i];
+          reg_write(REG_FREE_COUNT, 32'(counts[i]));
+        end
+        for (int k = 0; k < 3; k++) begin
+          reg_read(REG_STATUS, status);
+          if (status[STATUS_NO_REFILL] != (counts[i] < 8))
+            fail($sformatf("STATUS %0h with FREE_COUNT %0d, POOL_MARKS.low 64 and a spill held, expected no_refill %0d",
+                           status, counts[i], counts[i] < 8));
+        end
+      end
+
+      // The spill's beat goes, and a refill of that beat follows.
+      fabric_hold_wdata = 0;
+      wait_completed(r, 5000, done);
+      if (!done || !held_write.completed)
+        fail("the writes held behind the spill were not taken after it was written");
+      set_marks(MARKS_RESET);
+      give_frames(64);
+      wait_idle(20000, "appends after the spill hold case");
+      cycles(800);
+      if (allocator.judged_ones == ones || allocator.judged_zeros == zeros)
+        fail($sformatf("no_refill judged %0d reads at 1 and %0d at 0 in the spill hold case",
+                       allocator.judged_ones - ones, allocator.judged_zeros - zeros));
+      note($sformatf("no_refill judged %0d reads at 1 and %0d at 0 in the spill hold case",
+                     allocator.judged_ones - ones, allocator.judged_zeros - zeros));
+      case_end();
+    endtask
+
     // Pool run
     task test_pool();
       block_list_t fresh;
@@ -2384,6 +2637,8 @@
       bit [31:0] value;
       longint writes_before;
       int waited;
+      int judged_ones;
+      int judged_zeros;
 
       start_run();
       configure(24, MARKS_RESET);
@@ -2425,8 +2680,15 @@
       lookup_miss_in_hold_case(2);
       lookup_miss_in_hold_case(3);
 
-      // exhaust the pool
+      // exhaust the pool, with STATUS read throughout
       note("appending until the pool is at its reserve");
+      judged_reads_required = 1;
+      judged_ones = allocator.judged_ones;
+      judged_zeros = allocator.judged_zeros;
+      status_polling = 1;
+      fork
+        poll_status();
+      join_none
       mapped_blocks(hot_blocks, 1, 128, -1, candidates);
       for (int i = 0; i < 72; i++) begin
         issue(make_write(fresh[i], 128));
@@ -2454,6 +2716,9 @@
       reg_read(REG_STATUS, status);
       if (!status[3])
         fail($sformatf("STATUS %0h does not show a write waiting for a frame", status));
+      if (!status[STATUS_NO_REFILL])
+        fail($sformatf("STATUS %0h does not show no_refill with the pool at its reserve and the free list empty",
+                       status));
       reg_read(REG_POOL_COUNT, value);
       if (value > 2)
         fail($sformatf("writes wait for a frame while POOL_COUNT is %0d", value));
@@ -2480,6 +2745,16 @@
           give_frames(32);
       end
       wait_idle(20000, "appends after refill");
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_NO_REFILL])
+        fail($sformatf("STATUS %0h shows no_refill after the refills", status));
+      cycles(800);
+      status_polling = 0;
+      if (allocator.judged_ones == judged_ones || allocator.judged_zeros == judged_zeros)
+        fail($sformatf("no_refill judged %0d reads at 1 and %0d at 0 while the pool was emptied and refilled",
+                       allocator.judged_ones - judged_ones, allocator.judged_zeros - judged_zeros));
+      note($sformatf("no_refill judged %0d reads at 1 and %0d at 0 while the pool was emptied and refilled",
+                     allocator.judged_ones - judged_ones, allocator.judged_zeros - judged_zeros));
 
       // spill and refill
       note("spill above the high-water mark");
@@ -2497,6 +2772,8 @@
       full_pool_case();
       full_pool_return_case();
       full_pool_push_wait_case();
+      no_refill_low_mark_case();
+      no_refill_spill_hold_case();
 
       traffic_read_percent = 40;
       traffic_grow_percent = 40;
@@ -2858,7 +3135,7 @@
       // check reset values
       note("register reset values");
       reg_expect(REG_CONTROL, 32'h1, "CONTROL");
-      reg_expect(REG_STATUS, 32'h0, "STATUS");
+      reg_expect(REG_STATUS, STATUS_AFTER_CLEAR, "STATUS");
       reg_expect(REG_POOL_MARKS, MARKS_RESET, "POOL_MARKS");
       for (int a = 3; a <= 22; a++)
         if (8'(a) != REG_POOL_MARKS)
@@ -2871,7 +3148,8 @@
                     8'h80, 8'hFF};
       foreach (read_only[i]) begin
         reg_write(read_only[i], 32'hFFFFFFFF);
-        reg_expect(read_only[i], (read_only[i] == REG_ID) ? ID_VALUE : 32'h0, "after a write");
+        reg_expect(read_only[i], (read_only[i] == REG_ID) ? ID_VALUE : (read_only[i] == REG_STATUS) ?
+                   STATUS_AFTER_CLEAR : 32'h0, "after a write");
       end
 
       // check unused bits
@@ -2906,6 +3184,8 @@
       hot_blocks = added_blocks;
       full_rate();
       warm(hot_blocks);
+      reg_expect(REG_STATUS, 32'h0, "STATUS with the pool refilled");
+      judged_reads_required = 1;
 
       // write invalid lengths
       note("writes with invalid lengths");
@@ -4948,6 +5228,9 @@
       if (figure_longest.exists("host_stall_cycles") && figure_longest["host_stall_cycles"] > STALL_BOUND)
         note($sformatf("longest host stall under the conditions is %0d cycles, above the goal of %0d",
                        figure_longest["host_stall_cycles"], STALL_BOUND));
+      note($sformatf("no_refill: %s", allocator.summary()));
+      if (judged_reads_required && allocator.judged == 0)
+        fail("no read of STATUS was judged for no_refill");
       foreach (names[i])
         $display("FIGURE %s %0d", names[i], figure_longest.exists(names[i]) ? figure_longest[names[i]] : 0);
       $display("FIGURE cycles %0d", cycle);
