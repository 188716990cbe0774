diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,14 +64,14 @@
       "+test=workload +seed=20",
       "+test=directed",
       "+test=miss",
-      "+test=relocate +seed=10",
+      "+test=relocate +seed=10 +then=reuse_reads",
       "+test=pool +seed=14",
       "+test=ordering +seed=16",
       "+test=reset_core +seed=5",
       "+test=reset_ring +seed=3",
       "+test=errors",
       "+test=stalls +seed=20",
-      "+test=flush_writes +seed=9",
+      "+test=flush_writes +seed=9 +then=flush_restart +rounds=8",
       "+test=miss_reads +seed=6"
     ]
   },
diff -ruN a/tb/cressida_rce_tb.sv b/tb/cressida_rce_tb.sv
--- a/tb/cressida_rce_tb.sv
+++ b/tb/cressida_rce_tb.sv
@@ -254,7 +254,10 @@
     fabric_longest_first = 0;
     fabric_hold_repack_reads = 0;
     fabric_hold_job_reads = 0;
+    fabric_hold_host_reads = 0;
     fabric_hold_wdata = 0;
+    fabric_wdata_ready_period = 0;
+    fabric_wdata_ready_phase = 0;
     fabric_cmd_stop = 0;
     fabric_hold_request = null;
     fabric_hold_cmd_cycles = 0;
@@ -331,14 +334,18 @@
   // Follow the allocator's counts. The domain resets within three cycles of the pin.
   always @(posedge core_clk) begin
     int writes_pending;
+    int oldest_read;
     if (core_rst_n !== 1'b1 || core_reset_asserted) begin
       allocator.reset();
     end else begin
       writes_pending = 0;
+      oldest_read = -1;
       foreach (model.pending[i])
         if (model.pending[i].write)
           writes_pending++;
-      allocator.tick(writes_pending, model.relocation_open());
+        else if (oldest_read < 0)
+          oldest_read = model.pending[i].serial;
+      allocator.tick(writes_pending, model.relocation_open(), oldest_read, model.serial);
     end
   end
 
diff -ruN a/tb/rce_fabric_model.sv b/tb/rce_fabric_model.sv
--- a/tb/rce_fabric_model.sv
+++ b/tb/rce_fabric_model.sv
@@ -371,6 +371,8 @@
         return 0;
       if (fabric_hold_job_reads && c.kind() == KIND_JOB_LOG)
         return 0;
+      if (fabric_hold_host_reads && c.kind() == KIND_HOST)
+        return 0;
     end
     for (int i = 0; i < index; i++)
       if (ranges_overlap(queue[i].address, int'(queue[i].units), c.address, int'(c.units)))
@@ -566,6 +568,11 @@
       cmd_ready_next = (queue.size() < ((queue_depth_override > 0) ? queue_depth_override : fabric_queue_depth)) &&
                        ($urandom_range(99, 0) < ((cmd_ready_override >= 0) ? cmd_ready_override : fabric_cmd_ready_percent));
       wdata_ready_next = !fabric_hold_wdata && ($urandom_range(99, 0) < fabric_wdata_ready_percent);
+
+      // Take write beats only once every given number of cycles, when a sequence asks.
+      if (fabric_wdata_ready_period > 0 &&
+          (cycle + 1 + longint'(fabric_wdata_ready_phase)) % longint'(fabric_wdata_ready_period) != 0)
+        wdata_ready_next = 1'b0;
       if (fabric_cmd_stop)
         cmd_ready_next = 1'b0;
 
diff -ruN a/tb/rce_reference_pkg.sv b/tb/rce_reference_pkg.sv
--- a/tb/rce_reference_pkg.sv
+++ b/tb/rce_reference_pkg.sv
@@ -87,7 +87,10 @@
   bit fabric_longest_first;
   bit fabric_hold_repack_reads;
   bit fabric_hold_job_reads;
+  bit fabric_hold_host_reads;
   bit fabric_hold_wdata;
+  int fabric_wdata_ready_period;
+  int fabric_wdata_ready_phase;
   bit fabric_cmd_stop;
   int fabric_hold_cmd_cycles;
   longint fabric_stall_from_cycle;
@@ -255,6 +258,10 @@
     int outcome;
     bit [49:0] history[$];
 
+    // location before the last commit, and the first cycle of its commit record on east_cmd
+    bit [32:0] left_address;
+    longint left_cycle;
+
     function new(bit [26:0] number_value);
       number = number_value;
       mapped = 0;
@@ -271,6 +278,8 @@
       skip_expected = 0;
       was_listed = 0;
       outcome = 0;
+      left_address = '0;
+      left_cycle = -1;
     endfunction
 
     function bit [49:0] fields();
@@ -309,6 +318,7 @@
     bit raw;
     bit [7:0] read_length;
     unit_t expected_data[$];
+    bit old_location;
     int read_beats_seen;
     longint west_beat_cycles[$];
     longint east_beat_cycles[$];
@@ -338,6 +348,7 @@
       east_data_done = 0;
       raw = 0;
       read_length = '0;
+      old_location = 0;
       read_beats_seen = 0;
       completed = 0;
     endfunction
@@ -513,6 +524,7 @@
     int pushes_pending;
     int pushes_unsure;
     longint relocation_closed_cycle;
+    int closed_serial;
     longint unknown_until;
     bit write_lost;
     bit count_write_open;
@@ -552,6 +564,7 @@
       pushes_pending = 0;
       pushes_unsure = 0;
       relocation_closed_cycle = -1;
+      closed_serial = 0;
       write_lost = 0;
       count_write_open = 0;
       count_moved = 0;
@@ -623,8 +636,9 @@
       unknown_until = cycle + WRITE_SETTLE_CYCLES;
     endfunction
 
-    // Advance one core cycle
-    function void tick(int writes_pending, bit relocation_open);
+    // Advance one core cycle. The serials are those of the oldest host read taken and not yet on east_cmd (-1 for
+    // none) and of the last request taken.
+    function void tick(int writes_pending, bit relocation_open, int oldest_read, int last_serial);
       int pool_max;
       bit certain_one;
       bit certain_zero;
@@ -638,11 +652,16 @@
           refills_open--;
       end
 
-      // pushes are done once relocation has been closed for a while
+      // Pushes are done once relocation has been closed for a while. A source frame can also wait for the host reads
+      // taken before its job finished to reach east_cmd, since one of them may still read the frame.
       if (relocation_open) begin
         relocation_closed_cycle = -1;
       end else begin
-        if (relocation_closed_cycle < 0)
+        if (relocation_closed_cycle < 0) begin
+          relocation_closed_cycle = cycle;
+          closed_serial = last_serial;
+        end
+        if (oldest_read >= 0 && oldest_read <= closed_serial)
           relocation_closed_cycle = cycle;
         if (cycle - relocation_closed_cycle >= PUSH_SETTLE_CYCLES) begin
           held += pushes_pending;
@@ -725,6 +744,7 @@
     int append_count;
     bit free_frames[bit [24:0]];
     bit taken_frames[bit [24:0]];
+    longint taken_cycles[bit [24:0]];
     bit retired_frames[bit [24:0]];
     bit retired_drains[bit [24:0]];
     bit drain_open[bit [24:0]];
@@ -765,6 +785,9 @@
     longint relocation_commands;
     longint writebacks;
     int pair_writebacks[bit [25:0]];
+    // pair and first cycle on east_cmd of every metadata write-back, in the order of their beats
+    bit [25:0] writeback_pairs[$];
+    longint writeback_cycles[$];
     bit [32:0] watched_fill_address;
     longint watched_fills;
 
@@ -777,6 +800,7 @@
       blocks.delete();
       free_frames.delete();
       taken_frames.delete();
+      taken_cycles.delete();
       retired_frames.delete();
       clear_frame_epochs();
       source_frame_job.delete();
@@ -811,6 +835,8 @@
       relocation_commands = 0;
       writebacks = 0;
       pair_writebacks.delete();
+      writeback_pairs.delete();
+      writeback_cycles.delete();
       watched_fill_address = '1;
       watched_fills = 0;
     endfunction
@@ -1044,6 +1070,7 @@
       end
       free_frames.delete(frame);
       taken_frames[frame] = 1;
+      taken_cycles[frame] = cycle;
       retired_frames.delete(frame);
       retired_drains.delete(frame);
       drain_open.delete(frame);
@@ -1275,7 +1302,15 @@
       old_address = {b.frame, b.offset};
       if (c.units != 9'(b.length))
         fail($sformatf("read of block %0h: command units %0d, expected %0d", r.block, c.units, b.length));
-      if (b.relocation == RELOCATION_NONE) begin
+
+      // A read taken before the commit resolves ahead of it, so its command may address the old location even
+      // when it reaches east_cmd after the commit record.
+      if (b.left_cycle >= 0 && r.accept_cycle < b.left_cycle && c.address == b.left_address) begin
+        r.old_location = 1;
+        if (taken_cycles.exists(c.address[32:8]) && taken_cycles[c.address[32:8]] > r.accept_cycle)
+          note($sformatf("read of block %0h, taken at cycle %0d, addresses its old location %0h, and frame %0h was taken again at cycle %0d",
+                         r.block, r.accept_cycle, c.address, c.address[32:8], taken_cycles[c.address[32:8]]));
+      end else if (b.relocation == RELOCATION_NONE) begin
         if (c.address != old_address)
           fail($sformatf("read of block %0h: command addr %0h, expected %0h", r.block, c.address,
                          old_address));
@@ -1512,6 +1547,8 @@
       if (!pair_writebacks.exists(pair))
         pair_writebacks[pair] = 0;
       pair_writebacks[pair]++;
+      writeback_pairs.push_back(pair);
+      writeback_cycles.push_back(c.first_valid_cycle);
       if (word[16:0] != pair[25:9] || !word[17] || word[127:119] != 0)
         fail($sformatf("metadata write-back of pair %0h: tag %0h valid %0d top %0h", pair, word[16:0],
                        word[17], word[127:119]));
@@ -1885,6 +1922,8 @@
             if (b.outcome != 0)
               fail($sformatf("block %0h has a commit record after its relocation ended", number));
             b.outcome = 1;
+            b.left_address = {b.listed_frame, b.listed_offset};
+            b.left_cycle = c.first_valid_cycle;
             if (b.relocation == RELOCATION_LISTED) begin
               if (b.located)
                 remove_member(b.frame, b.number);
@@ -2059,6 +2098,7 @@
       source_frame_job.delete();
       free_frames.delete();
       taken_frames.delete();
+      taken_cycles.delete();
       retired_frames.delete();
       clear_frame_epochs();
       drained_units.delete();
diff -ruN a/tb/rce_test_runner.sv b/tb/rce_test_runner.sv
--- a/tb/rce_test_runner.sv
+++ b/tb/rce_test_runner.sv
@@ -46,6 +46,12 @@
     longint access_first_send;
     longint access_done;
     bit traffic_flush;
+    int reads_waited;
+    int reads_after_commit;
+    int reads_after_reuse;
+    int restart_starts;
+    int restart_dirty;
+    host_request cold_writes[$];
 
     // background traffic
     int traffic_depth;
@@ -82,6 +88,11 @@
       access_first_send = 0;
       access_done = 0;
       traffic_flush = $test$plusargs("traffic_flush");
+      reads_waited = 0;
+      reads_after_commit = 0;
+      reads_after_reuse = 0;
+      restart_starts = 0;
+      restart_dirty = 0;
       for (int s = 0; s < 512; s++)
         set_pairs[s] = 0;
       lookup_rate = 0.0;
@@ -5212,6 +5223,471 @@
       case_end();
     endtask
 
+    // Frame reuse run
+    task test_reuse_reads();
+      block_list_t raw_blocks;
+      int lengths[$];
+      int blocks_per_frame[$];
+      int read_indices[$];
+
+      start_run();
+      configure(8, MARKS_RESET);
+      full_rate();
+
+      // let the refill land
+      cycles(300);
+
+      // raw blocks whose reads fill the read room
+      for (int i = 0; i < 8; i++)
+        raw_blocks.push_back(cached_block(128));
+      warm(raw_blocks);
+
+      // X alone in the first source frame, Y and Z in the second, so that X and Y share a staging frame and Z,
+      // which does not fit beside them, drains into the next destination frame
+      case_start("host read of a relocated block queued while its source frame is reused");
+      lengths = '{101, 102, 98};
+      blocks_per_frame = '{1, 2};
+      read_indices = '{0};
+      for (int round = 0; round < 2; round++) begin
+        reads_waited = 0;
+        reuse_round(raw_blocks, lengths, blocks_per_frame, read_indices, 5, 1, 0, 0, 400);
+        if (reads_waited != 1)
+          fail("the read of X did not wait in the engine from before its commit record, so the case did not run");
+      end
+      case_end();
+
+      // lengths, jobs, reads and the moment of the reads drawn at random
+      case_start("host reads queued behind a full read room while frames are reused");
+      reads_waited = 0;
+      for (int round = 0; round < 24; round++) begin
+        random_reuse_shape(lengths, blocks_per_frame, read_indices);
+        reuse_round(raw_blocks, lengths, blocks_per_frame, read_indices, $urandom_range(7, 4), chance(85),
+                    $urandom_range(2, 0), $urandom_range(600, 0), $urandom_range(600, 200));
+      end
+      note($sformatf("%0d reads of listed blocks waited in the engine from before their commit record, %0d addressed the old location after it, %0d of them after their old frame was taken again",
+                     reads_waited, reads_after_commit, reads_after_reuse));
+      if (reads_waited == 0)
+        fail("no read of a listed block waited in the engine from before its commit record, so the case did not run");
+      case_end();
+
+      final_checks();
+    endtask
+
+    // Place a mapped block at unit 0 of a frame of its own
+    function bit [26:0] cached_block(int length);
+      bit [25:0] pair;
+      pair = pair_with_room();
+      start_pack_frame();
+      place_block({pair, 1'b0}, length);
+      void'(model.get_block({pair, 1'b1}));
+      model.store_table_word(pair);
+      return {pair, 1'b0};
+    endfunction
+
+    // New pair in a set that holds fewer than three pairs of the run, so that its word stays cached
+    function bit [25:0] pair_with_room();
+      int set_index;
+      do
+        set_index = $urandom_range(511, 0);
+      while (set_pairs[set_index] >= 3);
+      return new_pair(set_index);
+    endfunction
+
+    // Draw the source frames of one to three jobs, with one to four blocks each, and one to three blocks to read
+    function void random_reuse_shape(output int lengths[$], output int blocks_per_frame[$], output int read_indices[$]);
+      int total;
+      int count;
+      int length;
+      lengths.delete();
+      blocks_per_frame.delete();
+      read_indices.delete();
+      count = 0;
+      for (int f = $urandom_range(3, 1); f > 0; f--) begin
+        int blocks;
+        blocks = 0;
+        total = 0;
+        for (int i = $urandom_range(4, 1); i > 0; i--) begin
+          length = chance(15) ? 128 : chance(60) ? $urandom_range(102, 40) : $urandom_range(39, 1);
+          if (total + length > 256)
+            break;
+          lengths.push_back(length);
+          total += length;
+          blocks++;
+        end
+        blocks_per_frame.push_back(blocks);
+        count += blocks;
+      end
+      for (int i = $urandom_range(3, 1); i > 0; i--)
+        read_indices.push_back($urandom_range(count - 1, 0));
+    endfunction
+
+    // Append raw blocks until the pool macros are empty. The allocator then holds only the two frames of its repack
+    // reserve, and the front end keeps one spare frame.
+    task pool_to_reserve();
+      bit [31:0] pool;
+      bit [24:0] frame;
+      bit known;
+      for (int i = 0; i < 400; i++) begin
+        cycles(40);
+        reg_read(REG_POOL_COUNT, pool);
+        if (pool == 0)
+          return;
+        known = model.append_known;
+        frame = model.append_frame;
+        for (int j = 0; j < 3 && known && model.append_frame == frame; j++)
+          append_and_wait(128);
+        if (!known)
+          append_and_wait(128);
+      end
+      fail($sformatf("POOL_COUNT still %0d after appends", pool));
+    endtask
+
+    // Hold the data of host reads in the fabric until the east port has been quiet for the given cycles
+    task hold_host_reads(int quiet, int limit);
+      longint activity;
+      longint last;
+      int still;
+      int waited;
+      fabric_hold_host_reads = 1;
+      still = 0;
+      waited = 0;
+      last = -1;
+      while (still < quiet && waited < limit) begin
+        @(posedge pins.core_clk);
+        waited++;
+        activity = east_write_bytes + read_beats_outstanding;
+        foreach (east_commands_taken[k])
+          activity += east_commands_taken[k];
+        still = (activity == last) ? still + 1 : 0;
+        last = activity;
+      end
+      fabric_hold_host_reads = 0;
+    endtask
+
+    // One round of reads queued over a relocation. Source frame f holds the next blocks_per_frame[f] blocks of the
+    // given lengths, one job lists each frame, and the host reads the listed blocks that read_indices name. Raw reads
+    // go first, and the fabric holds the data of every host read, so once the read room is full the reads of the
+    // listed blocks wait in the engine after they have resolved. The jobs run on meanwhile, and a source frame can
+    // return to the pool and be taken by a drain or an append. The reads are sent once every live block read is on
+    // east_cmd (trigger 0), a delay after the JOB_TAIL write (trigger 1), or after the first drain write (trigger 2).
+    // Every read must return its block as written.
+    task reuse_round(block_list_t raw_blocks, int lengths[$], int blocks_per_frame[$], int read_indices[$],
+                     int raw_reads, bit reserve, int trigger, int delay, int quiet);
+      bit [24:0] sources[$];
+      block_list_t listed;
+      host_request reads[$];
+      host_request queued[$];
+      longint taken[$];
+      longint commanded[$];
+      longint drains;
+      int next;
+      int waited;
+      bit ready;
+
+      // source frames and their blocks
+      next = 0;
+      foreach (blocks_per_frame[f]) begin
+        start_pack_frame();
+        sources.push_back(pack_frame);
+        job_source_used[pack_frame] = 1;
+        for (int i = 0; i < blocks_per_frame[f]; i++) begin
+          bit [25:0] pair;
+          pair = pair_with_room();
+          place_block({pair, 1'b0}, lengths[next]);
+          void'(model.get_block({pair, 1'b1}));
+          model.store_table_word(pair);
+          listed.push_back({pair, 1'b0});
+          next++;
+        end
+      end
+      warm(listed);
+      if (reserve)
+        pool_to_reserve();
+
+      // post the jobs and wait for the trigger
+      next = 0;
+      foreach (sources[f]) begin
+        block_list_t members;
+        for (int i = 0; i < blocks_per_frame[f]; i++)
+          members.push_back(listed[next + i]);
+        next += blocks_per_frame[f];
+        model.write_job(sources[f], members);
+      end
+      drains = east_commands_taken[{KIND_REPACK, 1'b1}];
+      post_tail();
+      waited = 0;
+      ready = 0;
+      while (!ready && waited < 5000) begin
+        @(posedge pins.core_clk);
+        waited++;
+        case (trigger)
+          0: begin
+            ready = 1;
+            foreach (listed[i])
+              if (model.get_block(listed[i]).lock_seen_cycle < 0)
+                ready = 0;
+          end
+          1: ready = waited >= delay;
+          default: ready = east_commands_taken[{KIND_REPACK, 1'b1}] != drains;
+        endcase
+      end
+      if (trigger == 2)
+        cycles(delay % 40);
+
+      // raw reads, with the reads of listed blocks among the last of them
+      fabric_hold_host_reads = 1;
+      for (int i = 0; i < raw_reads; i++)
+        queued.push_back(make_read(raw_blocks[$urandom_range(raw_blocks.size() - 1, 0)]));
+      foreach (read_indices[i]) begin
+        host_request r;
+        r = make_read(listed[read_indices[i]]);
+        reads.push_back(r);
+        queued.insert(queued.size() - ((i == 0) ? 0 : $urandom_range(1, 0)), r);
+      end
+      foreach (queued[i])
+        issue(queued[i]);
+      hold_host_reads(quiet, 6000);
+      wait_jobs_done(200);
+      wait_idle(20000, "reads queued over a relocation");
+
+      // count the reads that waited from before their commit record, and those that read the old location after it
+      foreach (reads[i]) begin
+        block_state b;
+        bit [24:0] old_frame;
+        b = model.get_block(reads[i].block);
+        old_frame = b.left_address[32:8];
+        taken.push_back(reads[i].accept_cycle);
+        commanded.push_back(reads[i].command_cycle);
+        if ((b.left_cycle < 0 || reads[i].accept_cycle < b.left_cycle) &&
+            reads[i].command_cycle - reads[i].accept_cycle >= 100)
+          reads_waited++;
+        if (reads[i].old_location) begin
+          reads_after_commit++;
+          if (model.taken_cycles.exists(old_frame) && model.taken_cycles[old_frame] > reads[i].accept_cycle &&
+              model.taken_cycles[old_frame] < reads[i].command_cycle)
+            reads_after_reuse++;
+        end
+      end
+      note($sformatf("%0d jobs, %0d raw reads, reads of listed blocks%s taken at%s, on east_cmd at%s",
+                     sources.size(), raw_reads, list_text(read_indices), cycle_list(taken), cycle_list(commanded)));
+      read_blocks(listed);
+    endtask
+
+    function string cycle_list(longint values[$]);
+      string text;
+      text = "";
+      foreach (values[i])
+        text = {text, $sformatf(" %0d", values[i])};
+      return text;
+    endfunction
+
+    // Flush restart run
+    // Every cache location holds a dirty word. A flush is started and started again while its sweep runs, and a
+    // read then misses, whose squash makes the sweep go on from its last resolved step. Around the second start the
+    // fabric takes a beat on east_wdata only once every six cycles, a little longer than a step takes from P0 to
+    // resolve, so that each flush step waits for a place for its write-back beat and enters P0 with no step in
+    // flight. The cycle of the six is drawn in each round, so that the second start reaches the sweep in a cycle in
+    // which a step enters in about one round of six. In every fourth round the host also reads cached blocks at
+    // full rate, so that the sweep stops and resumes around every host turn as well.
+    task test_flush_restart();
+      bit [25:0] resident[$];
+      bit [25:0] miss_pairs[$];
+      int rounds;
+
+      start_run();
+      configure(64, MARKS_RESET);
+      full_rate();
+
+      // four pairs in every set and one more to miss on, block 0 of one unit
+      for (int s = 0; s < 512; s++)
+        for (int p = 0; p < 5; p++) begin
+          bit [25:0] pair;
+          pair = new_pair(s);
+          place_block({pair, 1'b0}, 1);
+          void'(model.get_block({pair, 1'b1}));
+          model.store_table_word(pair);
+          if (p < 4)
+            resident.push_back(pair);
+          else
+            miss_pairs.push_back(pair);
+        end
+      miss_pairs.shuffle();
+
+      // fill the cold cache quickly
+      fabric_read_latency_min = 1;
+      fabric_read_latency_max = 2;
+      model.writeback_pairs.delete();
+      model.writeback_cycles.delete();
+      foreach (resident[i]) begin
+        host_request w;
+        w = make_write({resident[i], 1'b0}, 1);
+        cold_writes.push_back(w);
+        issue(w);
+      end
+      wait_idle(100000, "writes into the cold cache");
+
+      if (!$value$plusargs("rounds=%d", rounds))
+        rounds = 20;
+      case_start("flush started again while its sweep runs");
+      for (int round = 0; round < rounds && round < miss_pairs.size(); round++) begin
+        flush_restart_round(round, resident, miss_pairs[round]);
+        resident.push_back(miss_pairs[round]);
+      end
+      note($sformatf("%0d starts in %0d rounds, %0d words dirty at the second start of a round", restart_starts, rounds,
+                     restart_dirty));
+      case_end();
+
+      // the translation table holds every write after the last sweep
+      wait_idle(20000, "last flush");
+      check_table();
+      check_counters();
+    endtask
+
+    // One round: dirty every location, start a flush, start it again 50 to 400 cycles later, and let a read miss 600
+    // to 3,000 cycles after the second start. Every word that is dirty when a start reaches the engine
+    // must be written back before STATUS.flush_busy falls, so before the response of the first STATUS read that
+    // shows it at 0.
+    task flush_restart_round(int round, bit [25:0] resident[$], bit [25:0] miss_pair);
+      host_request writes[$];
+      longint sent[$];
+      longint landed[$];
+      longint done;
+      int latest[bit [25:0]];
+      int previous[$];
+      bit [31:0] status;
+      bit sweeping;
+      bit reading;
+      string traffic;
+      int starts;
+      int late;
+      int missing;
+      int dirty;
+
+      // write every pair once, so that every location holds a dirty word, unless the writes into the cold cache have
+      // just done so
+      full_rate();
+      if (round == 0) begin
+        writes = cold_writes;
+      end else begin
+        model.writeback_pairs.delete();
+        model.writeback_cycles.delete();
+        foreach (resident[i]) begin
+          host_request w;
+          w = make_write({resident[i], 1'b0}, 1);
+          writes.push_back(w);
+          issue(w);
+        end
+        wait_idle(40000, "writes to every cache location");
+      end
+
+      // start the flush twice, then miss
+      reading = round % 4 == 3;
+      starts = 2;
+      sweeping = 1;
+      flush_open = 1;
+      fork
+        begin
+          for (int k = 0; k < starts; k++) begin
+            if (k > 0)
+              cycles($urandom_range(400, 50));
+            if (k == starts - 1) begin
+              fabric_wdata_ready_period = 6;
+              fabric_wdata_ready_phase = $urandom_range(5, 0);
+              cycles(40);
+            end
+            reg_write(REG_CONTROL, control_value | 32'h2);
+            sent.push_back(access_first_send);
+            landed.push_back(access_done);
+          end
+          cycles(20);
+          fabric_wdata_ready_period = 0;
+          cycles($urandom_range(3000, 600));
+          issue(make_read({miss_pair, 1'b0}));
+          do
+            reg_read(REG_STATUS, status);
+          while (status[0] && cycle - landed[0] < 200000);
+          done = access_done;
+          sweeping = 0;
+        end
+        begin
+          while (sweeping && reading) begin
+            @(negedge pins.core_clk);
+            while (sweeping && host_queue.size() < 4)
+              issue(make_read({resident[$urandom_range(resident.size() - 1, 0)], 1'b0}));
+          end
+        end
+      join
+      flush_open = 0;
+      wait_idle(20000, "reads after the flush");
+      restart_starts += starts;
+      if (status[0]) begin
+        fail($sformatf("round %0d: STATUS.flush_busy still 1 after %0d cycles", round, cycle - landed[0]));
+        return;
+      end
+
+      // chain the write-backs of each pair, newest first
+      foreach (model.writeback_pairs[i]) begin
+        bit [25:0] pair;
+        pair = model.writeback_pairs[i];
+        previous.push_back(latest.exists(pair) ? latest[pair] : -1);
+        latest[pair] = i;
+      end
+
+      // A pair is dirty at a start when its write was on east_cmd before the start was sent and no write-back of it
+      // followed until the start had landed. It must then have a write-back after the start and no later than the
+      // response that showed flush_busy at 0.
+      missing = 0;
+      late = 0;
+      dirty = 0;
+      foreach (writes[i]) begin
+        bit [25:0] pair;
+        longint written;
+        bit reported;
+        pair = writes[i].block[26:1];
+        written = writes[i].command_cycle;
+        reported = 0;
+        for (int k = 0; k < starts && !reported; k++) begin
+          longint first_after;
+          bit cleaned;
+          if (written < 0 || written > sent[k])
+            continue;
+          cleaned = 0;
+          first_after = -1;
+          for (int j = latest.exists(pair) ? latest[pair] : -1; j >= 0; j = previous[j]) begin
+            longint at;
+            at = model.writeback_cycles[j];
+            if (at > written && at <= landed[k])
+              cleaned = 1;
+            if (at > landed[k] && (first_after < 0 || at < first_after))
+              first_after = at;
+          end
+          if (cleaned)
+            continue;
+          if (k == starts - 1)
+            dirty++;
+          if (first_after < 0) begin
+            missing++;
+            reported = 1;
+            if (missing <= 4)
+              fail($sformatf("round %0d: pair %0h, dirty at the start sent at cycle %0d, never written back (STATUS showed flush_busy 0 at cycle %0d)",
+                             round, pair, sent[k], done));
+          end else if (first_after > done) begin
+            late++;
+            reported = 1;
+            if (late <= 4)
+              fail($sformatf("round %0d: pair %0h, dirty at the start sent at cycle %0d, written back at cycle %0d, after STATUS showed flush_busy 0 at cycle %0d",
+                             round, pair, sent[k], first_after, done));
+          end
+        end
+      end
+      restart_dirty += dirty;
+      traffic = "no host reads";
+      if (reading)
+        traffic = "host reads at full rate";
+      note($sformatf("round %0d: starts sent at%s, %s, flush_busy 0 seen at %0d; %0d words dirty at the second start, %0d never written back, %0d written back late",
+                     round, cycle_list(sent), traffic, done, dirty, missing, late));
+    endtask
+
     // Print the longest stall and flush of each kind. Those under the conditions of the bounds keep the names
     // host_stall_cycles and flush_cycles, and the rest are named after what put them outside.
     task finish_run();
@@ -5252,10 +5728,36 @@
       end
     endtask
 
-    // Run the selected test
+    // Reset the core between two tests of one run, as a planned reset after a flush
+    task restart_core();
+      traffic_on = 0;
+      wait_jobs_done(200);
+      wait_idle(20000, "end of the first test");
+      flush();
+      wait_idle(20000, "flush before the reset");
+      @(negedge pins.core_clk);
+      core_reset_asserted = 1;
+      core_reset_epoch++;
+      cycles(8);
+      model.clear_traffic();
+      model.resync_from_dram();
+    endtask
+
+    // Run the selected test, and a second one after a core reset where +then names it
     task run();
-      $display("bench: test %s", test_name);
-      case (test_name)
+      string then_name;
+      run_test(test_name);
+      if ($value$plusargs("then=%s", then_name)) begin
+        note($sformatf("core reset before test %s", then_name));
+        restart_core();
+        run_test(then_name);
+      end
+      finish_run();
+    endtask
+
+    task run_test(string name);
+      $display("bench: test %s", name);
+      case (name)
         "workload": test_workload();
         "directed": test_directed();
         "miss": test_miss();
@@ -5268,9 +5770,10 @@
         "stalls": test_stalls();
         "flush_writes": test_flush_writes();
         "miss_reads": test_miss_reads();
-        default: fail($sformatf("unknown test %s", test_name));
+        "reuse_reads": test_reuse_reads();
+        "flush_restart": test_flush_restart();
+        default: fail($sformatf("unknown test %s", name));
       endcase
-      finish_run();
     endtask
   endclass
 
