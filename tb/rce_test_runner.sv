// Cressida-RCE bench test sequences

module rce_test_runner
  import rce_reference_pkg::*;
(
  input logic        core_clk,
  input logic        ring_clk,
  input logic        west_req_ready,
  input logic        east_cmd_valid,
  input logic        east_cmd_ready,
  input logic        east_cmd_write,
  input logic [15:0] east_cmd_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  // Sequences live in a class because Verilator inlines every task of a module into its caller, which
  // made the main initial block one function of about 100,000 lines of C++.
  class test_sequences;

    localparam bit [24:0] FREE_LIST_FRAME = 25'h100000;
    localparam bit [24:0] JOB_FRAME = 25'h100100;
    localparam bit [24:0] LOG_FRAME = 25'h100200;
    localparam bit [31:0] MARKS_RESET = 32'h01C00040;

    string test_name;
    bit [24:0] next_fresh_frame;
    bit [31:0] control_value;
    bit [31:0] pool_marks_value;
    block_list_t hot_blocks;
    block_list_t cold_blocks;
    block_list_t added_blocks;
    bit [24:0] data_frames[$];
    bit job_source_used[bit [24:0]];
    int set_pairs[512];
    bit [24:0] pack_frame;
    int pack_unit;
    int pack_count;
    bit [24:0] small_append_frames[$];
    int small_sizes[$];
    string case_title;
    int case_errors;
    longint access_first_send;
    longint access_done;
    bit traffic_flush;

    // background traffic
    int traffic_depth;
    int traffic_read_percent;
    int traffic_cold_percent;
    int traffic_grow_percent;
    int traffic_shrink_percent;
    int traffic_error_percent;
    bit traffic_same_only;
    block_list_t traffic_blocks;

    // figures
    real lookup_rate;
    real write_bytes_per_cycle;
    real read_bytes_per_cycle;
    real mix_start_ns;
    real mix_end_ns;

    virtual rce_bench_pins pins;

    function new(virtual rce_bench_pins pins_value);
      pins = pins_value;
      next_fresh_frame = 25'h200000;
      control_value = 32'h1;
      pool_marks_value = MARKS_RESET;
      pack_frame = '0;
      pack_unit = 256;
      pack_count = 0;
      small_sizes = '{20, 4};
      case_title = "";
      case_errors = 0;
      access_first_send = 0;
      access_done = 0;
      traffic_flush = $test$plusargs("traffic_flush");
      for (int s = 0; s < 512; s++)
        set_pairs[s] = 0;
      lookup_rate = 0.0;
      write_bytes_per_cycle = 0.0;
      read_bytes_per_cycle = 0.0;
      mix_start_ns = 0.0;
      mix_end_ns = 0.0;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      traffic_on = 0;
      traffic_depth = 4;
      traffic_read_percent = 55;
      traffic_cold_percent = 0;
      traffic_grow_percent = 30;
      traffic_shrink_percent = 20;
      traffic_error_percent = 0;
      traffic_same_only = 0;
    endfunction

    function bit chance(int percent);
      return $urandom_range(99, 0) < percent;
    endfunction

    task cycles(int count);
      repeat (count) @(posedge pins.core_clk);
    endtask

    function bit [24:0] fresh_frame();
      next_fresh_frame = next_fresh_frame + 25'd1;
      return next_fresh_frame - 25'd1;
    endfunction

    // Access registers
    task ring_wait(ring_access a);
      longint start;
      start = ring_cycle;
      ring_queue.push_back(a);
      while (!a.done) begin
        @(posedge pins.ring_clk);
        if (ring_cycle - start > 1000) begin
          fail($sformatf("ring %s of register %0h did not complete", access_word(a.write), a.address));
          return;
        end
      end
    endtask

    // An access answered with status 1 just after a core reset, or cut by a ring reset, is repeated.
    task reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
      ring_access a;
      result = '0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        a = new();
        a.write = write;
        a.address = address;
        a.data = data;
        ring_wait(a);
        if (!a.done)
          return;
        if (!a.lost && a.status == 2'd0) begin
          result = a.read_data;
          access_first_send = a.first_send_cycle;
          access_done = a.done_cycle;
          return;
        end
        repeat (3) @(posedge pins.ring_clk);
      end
      fail($sformatf("ring %s of register %0h kept failing", access_word(write), address));
    endtask

    task reg_write(bit [7:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_access(1'b1, address, data, ignored);
    endtask

    task reg_read(bit [7:0] address, output bit [31:0] data);
      reg_access(1'b0, address, '0, data);
    endtask

    task reg_expect(bit [7:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value != expected)
        fail($sformatf("register %0h (%s) reads %0h, expected %0h", address, what, value, expected));
    endtask

    // Release both resets
    task wait_clearing();
      bit [31:0] status;
      for (int i = 0; i < 60; i++) begin
        reg_read(REG_STATUS, status);
        if (!status[2])
          return;
      end
      fail("STATUS.clearing did not fall after reset");
    endtask

    task start_run();
      cycles(120);
      @(negedge pins.ring_clk);
      ring_reset_asserted = 0;
      @(negedge pins.core_clk);
      core_reset_asserted = 0;
      core_release_ring_cycle = ring_cycle;
      repeat (6) @(posedge pins.ring_clk);
      wait_clearing();
      reg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    // Configure the engine
    task configure(int free_frame_count, bit [31:0] marks);
      bit [24:0] frames[$];
      model.table_base = '0;
      model.free_base = FREE_LIST_FRAME;
      model.job_base = JOB_FRAME;
      model.log_base = LOG_FRAME;
      model.job_mask = 16'd15;
      model.log_mask = 16'd255;
      for (int i = 0; i < free_frame_count; i++)
        frames.push_back(fresh_frame());
      model.add_free_frames(frames);
      pool_marks_value = marks;
      reg_write(REG_TABLE_BASE, 32'h0);
      reg_write(REG_FREE_BASE, 32'(FREE_LIST_FRAME));
      reg_write(REG_POOL_MARKS, marks);
      reg_write(REG_JOB_BASE, 32'(JOB_FRAME));
      reg_write(REG_JOB_MASK, 32'd15);
      reg_write(REG_LOG_BASE, 32'(LOG_FRAME));
      reg_write(REG_LOG_MASK, 32'd255);
      reg_write(REG_FREE_COUNT, 32'(model.free_count));
      control_value = 32'h5;
      reg_write(REG_CONTROL, control_value);
    endtask

    // Give frames while the list is idle
    // The engine changes FREE_COUNT when it issues a refill or a spill, so the marks are opened first and FREE_COUNT
    // is written only once any refill or spill under way has ended.
    task give_frames(int count);
      bit [24:0] frames[$];
      bit [31:0] marks;
      marks = pool_marks_value;
      set_marks({6'd0, 10'd1023, 6'd0, 10'd0});
      cycles(200);
      for (int i = 0; i < count; i++)
        frames.push_back(fresh_frame());
      model.add_free_frames(frames);
      reg_write(REG_FREE_COUNT, 32'(model.free_count));
      set_marks(marks);
    endtask

    task set_marks(bit [31:0] marks);
      pool_marks_value = marks;
      reg_write(REG_POOL_MARKS, marks);
    endtask

    // Pack blocks into frames
    function void start_pack_frame();
      pack_frame = fresh_frame();
      pack_unit = 0;
      pack_count = 0;
      data_frames.push_back(pack_frame);
    endfunction

    function void place_block(bit [26:0] number, int length);
      if (pack_unit + length > 256 || pack_count >= 8)
        start_pack_frame();
      model.prepopulate(number, pack_frame, 8'(pack_unit), 8'(length), 8'($urandom));
      pack_unit += length;
      pack_count++;
    endfunction

    function int random_length(int max_units);
      if (max_units >= 128 && chance(10))
        return 128;
      return $urandom_range((max_units < 102) ? max_units : 102, 1);
    endfunction

    function bit [25:0] new_pair(int set_index);
      bit [25:0] pair;
      do
        pair = {17'($urandom), 9'(set_index)};
      while (model.blocks.exists({pair, 1'b0}) || model.blocks.exists({pair, 1'b1}));
      set_pairs[set_index]++;
      return pair;
    endfunction

    // Add pairs to random sets
    function void add_pairs(int pair_count, int per_set, int mapped_percent, int max_units, int bank);
      added_blocks.delete();
      for (int p = 0; p < pair_count; p++) begin
        int set_index;
        bit [25:0] pair;
        do
          set_index = $urandom_range(511, 0);
        while (set_pairs[set_index] >= per_set || (bank >= 0 && set_index % 2 != bank));
        pair = new_pair(set_index);
        for (int b = 0; b < 2; b++) begin
          bit [26:0] number;
          number = {pair, 1'(b)};
          if (chance(mapped_percent))
            place_block(number, random_length(max_units));
          else
            void'(model.get_block(number));
          added_blocks.push_back(number);
        end
        model.store_table_word(pair);
      end
    endfunction

    // Make requests
    function host_request make_read(bit [26:0] number);
      host_request r;
      r = new();
      r.write = 0;
      r.block = number;
      return r;
    endfunction

    function host_request make_write(bit [26:0] number, int units);
      host_request r;
      int count;
      r = new();
      r.write = 1;
      r.block = number;
      r.units = 8'(units);
      count = (units >= 1 && units <= 128) ? units : 2 * ((units + 1) / 2);
      for (int i = 0; i < count; i++)
        r.data.push_back(random_unit());
      r.filler = random_unit();
      return r;
    endfunction

    function void issue(host_request r);
      host_queue.push_back(r);
    endfunction

    function int same_units(bit [26:0] number);
      block_state b;
      b = model.get_block(number);
      return b.mapped ? int'(b.length) : random_length(128);
    endfunction

    function int grow_units(bit [26:0] number);
      block_state b;
      b = model.get_block(number);
      if (!b.mapped)
        return random_length(128);
      if (b.length >= 8'd102)
        return 128;
      if (chance(15))
        return 128;
      return $urandom_range(int'(b.length) + 12 > 102 ? 102 : int'(b.length) + 12, int'(b.length) + 1);
    endfunction

    function int shrink_units(bit [26:0] number);
      block_state b;
      b = model.get_block(number);
      if (!b.mapped || b.length <= 8'd1)
        return same_units(number);
      return $urandom_range(int'(b.length) - 1, 1);
    endfunction

    function int error_units();
      case ($urandom_range(3, 0))
        0: return 0;
        1: return 129;
        2: return $urandom_range(254, 130);
        default: return 255;
      endcase
    endfunction

    function host_request random_request();
      bit [26:0] number;
      int roll;
      if (traffic_blocks.size() > 0)
        number = traffic_blocks[$urandom_range(traffic_blocks.size() - 1, 0)];
      else if (cold_blocks.size() > 0 && chance(traffic_cold_percent))
        number = cold_blocks[$urandom_range(cold_blocks.size() - 1, 0)];
      else
        number = hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)];
      if (chance(traffic_read_percent))
        return make_read(number);
      if (chance(traffic_error_percent))
        return make_write(number, error_units());
      if (traffic_same_only)
        return make_write(number, same_units(number));
      roll = $urandom_range(99, 0);
      if (roll < traffic_grow_percent)
        return make_write(number, grow_units(number));
      if (roll < traffic_grow_percent + traffic_shrink_percent)
        return make_write(number, shrink_units(number));
      return make_write(number, same_units(number));
    endfunction


    // Wait for traffic
    function int busy_tags();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++)
        if (tag_busy[t])
          count++;
      return count;
    endfunction

    function bit traffic_idle();
      if (host_queue.size() != 0 || busy_tags() != 0)
        return 0;
      if (model.pending.size() != 0 || model.response_order.size() != 0 || model.responses_seen.size() != 0)
        return 0;
      if (fabric_queue_size != 0 || fabric_returns_pending != 0)
        return 0;
      return 1;
    endfunction

    function string traffic_state();
      return $sformatf("queued %0d, tags busy %0d, unresolved %0d, responses owed %0d, responses unmatched %0d, fabric commands %0d, read bursts %0d",
                       host_queue.size(), busy_tags(), model.pending.size(), model.response_order.size(),
                       model.responses_seen.size(), fabric_queue_size, fabric_returns_pending);
    endfunction

    task wait_idle(int limit, string what);
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < 32) begin
        @(posedge pins.core_clk);
        waited++;
        quiet = traffic_idle() ? quiet + 1 : 0;
        if (waited > limit) begin
          fail($sformatf("%s did not finish in %0d cycles: %s", what, limit, traffic_state()));
          return;
        end
      end
    endtask

    // Wait for host requests alone
    task wait_hosts_done(int limit, string what);
      int waited;
      waited = 0;
      while (host_queue.size() != 0 || busy_tags() != 0) begin
        @(posedge pins.core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s did not finish in %0d cycles: %s", what, limit, traffic_state()));
          return;
        end
      end
    endtask

    task wait_accepted(host_request r, int limit);
      int waited;
      waited = 0;
      while (r.accept_cycle < 0) begin
        @(posedge pins.core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s of block %0h was not accepted in %0d cycles", access_word(r.write), r.block, limit));
          return;
        end
      end
    endtask

    // Measure a burst's rate
    task burst_rate(host_request requests[$], output real rate);
      foreach (requests[i])
        issue(requests[i]);
      foreach (requests[i])
        wait_accepted(requests[i], 4000);
      rate = real'(requests.size()) /
             real'(requests[requests.size() - 1].accept_cycle - requests[0].offer_cycle + 1);
    endtask

    // Flush the cache
    // Each miss of the traffic stops the sweep for its fill and drops its steps in flight, so a flush under
    // traffic and back-pressure has been seen to take over 60,000 cycles.
    // The flush time runs from the first ring slot of the CONTROL write to the response of the first STATUS read
    // that shows flush_busy at 0. The reads follow one another, so it is late by at most one read.
    task flush();
      bit [31:0] status;
      longint start;
      longint writebacks_before;
      longint fills_before;
      longint requests_before;
      longint limit;
      longint took;
      longint poll_start;
      string conditions;
      writebacks_before = model.writebacks;
      fills_before = east_commands_taken[4];
      requests_before = model.host_reads + model.host_writes;
      limit = traffic_on ? 200000 : 60000;
      flush_open = 1;
      reg_write(REG_CONTROL, control_value | 32'h2);
      start = access_first_send;
      while (cycle - start < limit) begin
        reg_read(REG_STATUS, status);
        if (!status[0]) begin
          flush_open = 0;
          took = access_done - start;
          conditions = $sformatf("%0d write-backs, %0d metadata fills, %0d host requests taken, read of STATUS %0d cycles",
                                 model.writebacks - writebacks_before, east_commands_taken[4] - fills_before,
                                 model.host_reads + model.host_writes - requests_before,
                                 access_done - access_first_send);
          if (model.relocation_open())
            conditions = {"relocation under way, ", conditions};
          if (traffic_on)
            conditions = {"random traffic, ", conditions};
          note($sformatf("flush done in %0d cycles: %s", took, conditions));
          if (took > flush_longest) begin
            flush_longest = took;
            flush_conditions = $sformatf("cycles %0d to %0d, %s", start, access_done, conditions);
          end
          return;
        end
      end
      flush_open = 0;
      fail($sformatf("STATUS.flush_busy still 1 after %0d cycles, %0d write-backs seen, traffic %s", cycle - start,
                     model.writebacks - writebacks_before, traffic_on ? "on" : "off"));
    endtask

    // Pick and start jobs
    // A frame that the engine placed blocks in, as an append frame or as a drain's destination, is listed only once
    // its retire record has been written. Every block in it is then known from the records.
    function bit pick_job_frame(output bit [24:0] frame);
      bit [24:0] candidates[$];
      bit [24:0] sources[$];
      sources = data_frames;
      foreach (model.retired_frames[f])
        sources.push_back(f);
      foreach (model.retired_drains[f])
        sources.push_back(f);
      foreach (sources[i]) begin
        bit [24:0] f;
        int live;
        bit usable;
        block_list_t members;
        f = sources[i];
        if (job_source_used.exists(f) || !model.frame_members.exists(f))
          continue;
        if (model.append_known && model.append_frame == f)
          continue;
        live = 0;
        usable = 1;
        members = model.live_blocks(f);
        foreach (members[m]) begin
          live++;
          if (model.blocks[members[m]].relocation != RELOCATION_NONE)
            usable = 0;
        end
        if (usable && live >= 1 && live <= 8)
          candidates.push_back(f);
      end
      if (candidates.size() == 0)
        return 0;
      frame = candidates[$urandom_range(candidates.size() - 1, 0)];
      return 1;
    endfunction

    function void list_job(bit [24:0] frame);
      block_list_t live;
      live = model.live_blocks(frame);
      live.shuffle();
      model.write_job(frame, live);
      job_source_used[frame] = 1;
    endfunction

    // The JOB_TAIL write is sent and not waited for, so that the bench can act on east_cmd meanwhile.
    function ring_access post_job(bit [24:0] frame);
      ring_access a;
      list_job(frame);
      a = new();
      a.write = 1;
      a.address = REG_JOB_TAIL;
      a.data = 32'(model.job_tail);
      ring_queue.push_back(a);
      return a;
    endfunction

    task wait_access(ring_access a);
      int waited;
      waited = 0;
      while (!a.done && waited < 1000) begin
        @(posedge pins.ring_clk);
        waited++;
      end
      if (!a.done || a.lost || a.status != 2'd0)
        fail($sformatf("ring %s of register %0h did not complete", access_word(a.write), a.address));
    endtask

    task start_job(bit [24:0] frame);
      list_job(frame);
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
    endtask

    task start_random_jobs(int count);
      bit [24:0] frame;
      int listed;
      listed = 0;
      for (int j = 0; j < count; j++)
        if (model.job_tail - model.job_head < 12 && pick_job_frame(frame)) begin
          list_job(frame);
          listed++;
        end
      if (listed > 0)
        reg_write(REG_JOB_TAIL, 32'(model.job_tail));
    endtask

    task wait_jobs_done(int polls);
      bit [31:0] head;
      bit [31:0] status;
      int quiet;
      quiet = 0;
      for (int i = 0; i < polls; i++) begin
        reg_read(REG_JOB_HEAD, head);
        reg_read(REG_STATUS, status);
        if (head[15:0] == 16'(model.job_tail) && !status[1])
          quiet++;
        else
          quiet = 0;
        if (quiet >= 2)
          return;
      end
      fail($sformatf("relocation did not finish: JOB_HEAD %0d, JOB_TAIL %0d, STATUS %0h", head, model.job_tail, status));
    endtask

    // Check the end state
    task read_back();
      foreach (model.blocks[n]) begin
        block_state b;
        b = model.blocks[n];
        if (b.was_listed || b.relocation != RELOCATION_NONE || b.history.size() > 1 || chance(20))
          issue(make_read(n));
      end
      wait_idle(200000, "read-back of every block");
    endtask

    task check_table();
      int checked;
      int frame_blocks[bit [24:0]];
      checked = 0;
      foreach (model.blocks[n]) begin
        unit_t word;
        bit [49:0] fields;
        word = dram_read(model.table_address(n[26:1]));
        fields = word[19 + 50 * n[0] +: 50];
        model.check_word_fields(n, fields, "translation table after flush", 1);
        if (fields[49]) begin
          if (!frame_blocks.exists(fields[24:0]))
            frame_blocks[fields[24:0]] = 0;
          frame_blocks[fields[24:0]]++;
        end
        checked++;
      end
      note($sformatf("translation table matches the model for %0d blocks", checked));

      // no frame holds more than one descriptor can list
      foreach (frame_blocks[f])
        if (frame_blocks[f] > 8)
          fail($sformatf("the translation table maps %0d blocks into frame %0h, at most 8 are allowed", frame_blocks[f],
                         f));
    endtask

    task check_counters();
      reg_expect(REG_HOST_READS, 32'(model.host_reads), "HOST_READS");
      reg_expect(REG_HOST_WRITES, 32'(model.host_writes), "HOST_WRITES");
      reg_expect(REG_ERRORS, 32'(model.error_writes), "ERRORS");
      reg_expect(REG_MISSES, 32'(model.fills), "MISSES");
      reg_expect(REG_LOG_HEAD, 32'(model.log_head), "LOG_HEAD");
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT");
      reg_expect(REG_JOB_HEAD, 32'(model.job_head), "JOB_HEAD");
      reg_expect(REG_COMMITS, 32'(model.commits_logged), "COMMITS");
      reg_expect(REG_DROPS, 32'(model.drops_logged), "DROPS");
      if (model.append_known) begin
        reg_expect(REG_APPEND_FRAME, {1'b1, 6'd0, model.append_frame}, "APPEND_FRAME");
        reg_expect(REG_APPEND_UNIT, 32'(model.append_pointer), "APPEND_UNIT");
      end
    endtask

    // Count free frames. Every frame that the bench gave and no block uses is in the pool, in the free list, or
    // waiting outside POOL_COUNT, which leaves out the spare and a frame offered to each of appends and drains.
    task check_frame_count();
      bit [31:0] pool;
      bit [31:0] listed;
      int expected;
      int held;
      expected = model.free_frames.size() + model.source_frame_job.size();
      reg_read(REG_POOL_COUNT, pool);
      reg_read(REG_FREE_COUNT, listed);
      held = int'(pool) + int'(listed);
      if (expected < held || expected > held + 3)
        fail($sformatf("%0d frames should be free, but POOL_COUNT is %0d and FREE_COUNT %0d", expected, pool,
                       listed));
      else
        note($sformatf("%0d free frames: %0d in the pool, %0d in the free list", expected, pool, listed));
    endtask

    task final_checks();
      note("final checks");
      traffic_on = 0;
      wait_idle(100000, "traffic");
      wait_jobs_done(200);
      wait_idle(100000, "relocation traffic");
      read_back();
      flush();
      wait_idle(20000, "flush");
      check_table();
      model.check_retired();
      foreach (model.log_expected[i])
        if (i < 4)
          fail($sformatf("log record reason %0d frame %0h first %0d units %0d block %0h never written",
                         model.log_expected[i].reason, model.log_expected[i].frame, model.log_expected[i].first,
                         model.log_expected[i].units, model.log_expected[i].block));
      check_counters();
      check_frame_count();
      note($sformatf("host reads %0d, writes %0d (appended %0d, in place %0d, error %0d), misses %0d, commits %0d, drops %0d, log records %0d",
                     model.host_reads, model.host_writes, model.appends, model.in_place_writes, model.error_writes,
                     model.fills, model.commits_logged, model.drops_logged, model.log_head));
    endtask

    // Warm the cache
    task warm(block_list_t blocks);
      bit seen_pair[bit [25:0]];
      foreach (blocks[i]) begin
        if (seen_pair.exists(blocks[i][26:1]))
          continue;
        seen_pair[blocks[i][26:1]] = 1;
        issue(make_read(blocks[i]));
      end
      wait_idle(100000, "warm-up");
    endtask

    // Select mapped blocks
    function void mapped_blocks(block_list_t from, int min_length, int max_length, int offset_parity,
                                           output block_list_t found);
      found.delete();
      foreach (from[i]) begin
        block_state b;
        b = model.get_block(from[i]);
        if (!b.mapped || !b.located || b.relocation != RELOCATION_NONE)
          continue;
        if (int'(b.length) < min_length || int'(b.length) > max_length)
          continue;
        if (offset_parity >= 0 && int'(b.offset[0]) != offset_parity)
          continue;
        found.push_back(from[i]);
      end
    endfunction

    // Measure uncontended latency
    task measure_latencies(int count);
      block_list_t odd_blocks;
      block_list_t even_blocks;
      mapped_blocks(hot_blocks, 1, 128, 1, odd_blocks);
      mapped_blocks(hot_blocks, 1, 128, 0, even_blocks);
      if (odd_blocks.size() == 0 || even_blocks.size() == 0) begin
        fail("working set has no blocks at odd or even offsets");
        return;
      end
      for (int i = 0; i < count; i++) begin
        bit [26:0] number;
        host_request r;
        number = (i % 2 == 1) ? odd_blocks[$urandom_range(odd_blocks.size() - 1, 0)]
                              : even_blocks[$urandom_range(even_blocks.size() - 1, 0)];
        if (i % 3 == 0)
          r = make_write(number, same_units(number));
        else
          r = make_read(number);
        r.measure = 1;
        host_wdata_delay_max = i % 3;
        issue(r);
        wait_idle(5000, "latency request");
      end
      host_wdata_delay_max = 0;
      note($sformatf("uncontended latency: hit %0d, write beat %0d, read beat %0d cycles", max_hit_latency,
                     max_write_latency, max_read_latency));
    endtask

    // Run at full rate
    function void full_rate();
      fabric_cmd_ready_percent = 100;
      fabric_wdata_ready_percent = 100;
      fabric_rdata_valid_percent = 100;
      fabric_read_latency_min = 4;
      fabric_read_latency_max = 8;
      host_req_gap_percent = 0;
      host_wdata_gap_percent = 0;
      host_wdata_delay_max = 0;
      host_rdata_ready_percent = 100;
      host_rsp_ready_percent = 100;
      host_early_data = 0;
    endfunction

    // Workload run
    task test_workload();
      host_request requests[$];
      block_list_t candidates;
      block_list_t unmapped;
      real rate;

      start_run();
      configure(320, MARKS_RESET);
      add_pairs(320, 2, 90, 128, -1);
      hot_blocks = added_blocks;
      add_pairs(200, 6, 90, 64, -1);
      cold_blocks = added_blocks;
      full_rate();
      warm(hot_blocks);
      note("working set warm");

      // measure latency
      measure_latencies(48);
      $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
      $display("FIGURE write_latency_cycles %0d", max_write_latency);
      $display("FIGURE read_latency_cycles %0d", max_read_latency);

      // measure the lookup rate
      mapped_blocks(hot_blocks, 1, 24, -1, candidates);
      requests.delete();
      for (int i = 0; i < 64; i++) begin
        bit [26:0] number;
        number = candidates[$urandom_range(candidates.size() - 1, 0)];
        if (i % 4 == 3)
          requests.push_back(make_write(number, same_units(number)));
        else
          requests.push_back(make_read(number));
      end
      burst_rate(requests, lookup_rate);
      wait_idle(20000, "lookup burst");
      $display("FIGURE lookup_rate %.3f", lookup_rate);

      // stream host writes
      mapped_blocks(hot_blocks, 48, 128, -1, candidates);
      unmapped.delete();
      foreach (cold_blocks[i])
        if (!model.get_block(cold_blocks[i]).mapped)
          unmapped.push_back(cold_blocks[i]);
      requests.delete();
      for (int i = 0; i < 64; i++) begin
        bit [26:0] number;
        if (i % 2 == 0 && unmapped.size() > 0) begin
          number = unmapped.pop_front();
          requests.push_back(make_write(number, $urandom_range(128, 64)));
        end else begin
          number = candidates[$urandom_range(candidates.size() - 1, 0)];
          requests.push_back(make_write(number, same_units(number)));
        end
      end
      east_host_first_cycle = -1;
      foreach (requests[i])
        issue(requests[i]);
      wait_idle(40000, "write stream");
      write_bytes_per_cycle = real'(east_bytes_through_host - east_bytes_before_host) /
                              real'(east_host_last_cycle - east_host_first_cycle + 1);
      $display("FIGURE write_bytes_per_cycle %.2f", write_bytes_per_cycle);

      // stream host reads
      mapped_blocks(hot_blocks, 64, 128, -1, candidates);
      requests.delete();
      for (int i = 0; i < 64; i++)
        requests.push_back(make_read(candidates[$urandom_range(candidates.size() - 1, 0)]));
      west_read_bytes = 0;
      west_read_first_cycle = -1;
      foreach (requests[i])
        issue(requests[i]);
      wait_idle(40000, "read stream");
      read_bytes_per_cycle = real'(west_read_bytes) / real'(west_read_last_cycle - west_read_first_cycle + 1);
      $display("FIGURE read_bytes_per_cycle %.2f", read_bytes_per_cycle);

      // run the sustained mix
      fabric_read_latency_min = 8;
      fabric_read_latency_max = 40;
      fabric_cmd_ready_percent = 95;
      host_req_gap_percent = 25;
      traffic_read_percent = 60;
      traffic_cold_percent = 15;
      traffic_grow_percent = 25;
      traffic_shrink_percent = 20;
      traffic_depth = 6;
      mix_start_ns = $realtime;
      traffic_on = 1;
      start_random_jobs(3);
      cycles(3000);
      flush();
      start_random_jobs(2);
      cycles(3000);
      traffic_on = 0;
      mix_end_ns = $realtime;
      $display("FIGURE mix_start_ns %.0f", mix_start_ns);
      $display("FIGURE mix_end_ns %.0f", mix_end_ns);

      final_checks();
    endtask

    // Directed run
    task test_directed();
      host_request requests[$];
      block_list_t bank_blocks;
      block_list_t spread_blocks;
      block_list_t candidates;
      bit used_pair[bit [25:0]];
      real rate;

      start_run();
      configure(320, MARKS_RESET);
      add_pairs(256, 2, 88, 128, -1);
      hot_blocks = added_blocks;
      add_pairs(80, 3, 100, 2, 0);
      bank_blocks = added_blocks;
      add_pairs(80, 3, 100, 2, -1);
      spread_blocks = added_blocks;
      full_rate();
      warm(hot_blocks);
      warm(bank_blocks);
      warm(spread_blocks);

      // stream writes to one bank
      note("one-bank write stream");
      requests.delete();
      used_pair.delete();
      foreach (bank_blocks[i])
        if (requests.size() < 64 && !used_pair.exists(bank_blocks[i][26:1])) begin
          used_pair[bank_blocks[i][26:1]] = 1;
          requests.push_back(make_write(bank_blocks[i], same_units(bank_blocks[i])));
        end
      burst_rate(requests, rate);
      wait_idle(20000, "one-bank write stream");
      note($sformatf("one-bank write stream taken at %.3f requests per cycle", rate));
      if (rate < 0.45 || rate > 0.62)
        fail($sformatf("one-bank write stream taken at %.3f requests per cycle, expected 0.5", rate));

      // stream writes to both banks
      requests.delete();
      used_pair.delete();
      foreach (spread_blocks[i])
        if (requests.size() < 64 && !used_pair.exists(spread_blocks[i][26:1])) begin
          used_pair[spread_blocks[i][26:1]] = 1;
          requests.push_back(make_write(spread_blocks[i], same_units(spread_blocks[i])));
        end
      burst_rate(requests, rate);
      wait_idle(20000, "two-bank write stream");
      note($sformatf("write stream over both banks taken at %.3f requests per cycle", rate));

      // write a pair around a busy bank
      note("writes of one pair around a busy bank");
      for (int i = 0; i < 4; i++)
        posted_word_case(i >= 2);
      full_buffer_case();
      direct_write_case();

      // grow blocks back to back
      note("growing writes back to back");
      for (int i = 0; i < 32; i++) begin
        bit [26:0] number;
        number = hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)];
        issue(make_write(number, grow_units(number)));
      end
      for (int i = 0; i < 12; i++)
        issue(make_write(hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)], 128));
      wait_idle(40000, "growing writes");

      // write then read
      note("write then read of one block");
      for (int i = 0; i < 30; i++) begin
        bit [26:0] number;
        number = hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)];
        case (i % 5)
          0: issue(make_write(number, grow_units(number)));
          1: issue(make_write(number, shrink_units(number)));
          2: issue(make_write(number, same_units(number)));
          3: issue(make_write(number ^ 27'd1, grow_units(number ^ 27'd1)));
          default: issue(make_write(number, grow_units(number)));
        endcase
        issue(make_read(number));
        if (i % 3 == 0)
          issue(make_read(number ^ 27'd1));
        if (i % 4 == 0)
          issue(make_write(number, grow_units(number)));
        wait_idle(5000, "write then read");
      end

      // write beside commits
      note("writes to the partners of blocks under relocation");
      for (int j = 0; j < 4; j++)
        adjacent_commit_case(j);

      // check latency limits
      note("latency over odd and even offsets");
      full_rate();
      max_hit_latency = 0;
      max_write_latency = 0;
      max_read_latency = 0;
      measure_latencies(36);
      if (max_hit_latency > 5)
        fail($sformatf("hit latency %0d cycles, the specification allows 5", max_hit_latency));
      if (max_write_latency > 4)
        fail($sformatf("write beat latency %0d cycles, the specification allows 4", max_write_latency));
      if (max_read_latency > 4)
        fail($sformatf("read beat latency %0d cycles, the specification allows 4", max_read_latency));

      final_checks();
    endtask

    // Write partners of relocated blocks
    task adjacent_commit_case(int round);
      bit [24:0] source;
      bit [24:0] other;
      block_list_t partners;
      int unit;
      int other_unit;
      source = fresh_frame();
      other = fresh_frame();
      unit = 0;
      other_unit = 0;
      for (int i = 0; i < 6; i++) begin
        bit [25:0] pair;
        int set_index;
        int length;
        do
          set_index = $urandom_range(511, 0);
        while (set_pairs[set_index] >= 3);
        pair = new_pair(set_index);
        length = $urandom_range(20, 1);
        model.prepopulate({pair, 1'b1}, source, 8'(unit), 8'(length), 8'($urandom));
        unit += length;
        length = $urandom_range(4, 1);
        model.prepopulate({pair, 1'b0}, other, 8'(other_unit), 8'(length), 8'($urandom));
        other_unit += length;
        model.store_table_word(pair);
        partners.push_back({pair, 1'b0});
      end
      warm(partners);
      fabric_read_latency_min = 2 + 6 * round;
      fabric_read_latency_max = 6 + 10 * round;
      traffic_blocks = partners;
      traffic_read_percent = 0;
      traffic_same_only = 1;
      traffic_depth = 3;
      traffic_on = 1;
      start_job(source);
      wait_jobs_done(200);
      traffic_on = 0;
      traffic_same_only = 0;
      traffic_blocks.delete();
      wait_idle(20000, "partner writes");
      foreach (partners[i]) begin
        issue(make_read(partners[i]));
        issue(make_read(partners[i] | 27'd1));
      end
      wait_idle(20000, "read-back of relocated pairs");
    endtask

    // Miss run
    task test_miss();
      bit [25:0] set_members[$];
      int sets[$];

      start_run();
      configure(256, MARKS_RESET);
      full_rate();
      fabric_read_latency_min = 6;
      fabric_read_latency_max = 30;

      // fill eight sets
      for (int s = 0; s < 8; s++) begin
        int set_index;
        do
          set_index = $urandom_range(511, 0);
        while (set_pairs[set_index] != 0);
        sets.push_back(set_index);
        for (int p = 0; p < 7; p++) begin
          bit [25:0] pair;
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, random_length(24));
          place_block({pair, 1'b1}, random_length(24));
          model.store_table_word(pair);
          hot_blocks.push_back({pair, 1'b0});
          hot_blocks.push_back({pair, 1'b1});
        end
      end

      foreach (sets[s]) begin
        block_list_t blocks;
        blocks.delete();
        foreach (hot_blocks[i])
          if (int'(hot_blocks[i][9:1]) == sets[s])
            blocks.push_back(hot_blocks[i]);

        // dirty four pairs
        note($sformatf("set %0d: four dirty pairs", sets[s]));
        for (int p = 0; p < 4; p++)
          issue(make_write(blocks[2 * p], same_units(blocks[2 * p])));
        wait_idle(5000, "dirty pairs");

        // miss with younger hits
        issue(make_read(blocks[8]));
        issue(make_read(blocks[0]));
        issue(make_write(blocks[2], same_units(blocks[2])));
        issue(make_read(blocks[5]));
        issue(make_write(blocks[6], grow_units(blocks[6])));
        issue(make_read(blocks[6]));
        issue(make_read(blocks[9]));
        wait_idle(5000, "miss with younger hits");

        // miss back to back
        issue(make_write(blocks[10], grow_units(blocks[10])));
        issue(make_read(blocks[12]));
        issue(make_read(blocks[10]));
        issue(make_write(blocks[1], shrink_units(blocks[1])));
        issue(make_write(blocks[12], same_units(blocks[12])));
        issue(make_read(blocks[3]));
        wait_idle(5000, "misses back to back");

        // miss on a write
        issue(make_write(blocks[4], grow_units(blocks[4])));
        issue(make_read(blocks[4]));
        issue(make_write(blocks[4], same_units(blocks[4])));
        issue(make_read(blocks[5]));
        wait_idle(5000, "missing write then read");
      end

      // miss behind writes to its set
      note("miss right behind four writes to its set");
      for (int i = 0; i < 6; i++)
        victim_case();

      // run conflicting traffic
      note("random traffic on conflicting sets");
      traffic_read_percent = 50;
      traffic_depth = 6;
      host_req_gap_percent = 10;
      traffic_on = 1;
      cycles(2000);
      flush();
      cycles(1500);
      traffic_on = 0;
      final_checks();
    endtask

    // Relocation run
    task test_relocate();
      bit [24:0] frames[$];
      host_request r;
      block_state b;
      bit [24:0] frame;
      block_list_t members;
      int waited;
      longint drains;

      start_run();
      configure(256, MARKS_RESET);
      full_rate();
      for (int f = 0; f < 14; f++) begin
        start_pack_frame();
        frames.push_back(pack_frame);
        for (int i = 0; i < 6; i++) begin
          int set_index;
          bit [25:0] pair;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(40, 3));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          hot_blocks.push_back({pair, 1'b0});
        end
      end
      warm(hot_blocks);

      // write before the fetch
      note("relocation step 1: job not fetched");
      fabric_hold_job_reads = 1;
      members = frame_blocks(frames[0]);
      start_job(frames[0]);
      cycles(200);
      r = make_write(members[0], same_units(members[0]));
      issue(r);
      issue(make_write(members[1], grow_units(members[1])));
      issue(make_read(members[2]));
      wait_hosts_done(5000, "step 1 requests");
      if (r.expected_status != STATUS_IN_PLACE)
        fail("in-place write before the job was fetched was not written in place");
      fabric_hold_job_reads = 0;
      wait_jobs_done(200);
      wait_idle(20000, "step 1 job");
      read_blocks(members);

      // write while locked
      note("relocation step 2: block locked, read pending");
      fabric_hold_repack_reads = 1;
      members = frame_blocks(frames[1]);
      start_job(frames[1]);
      foreach (members[i]) begin
        b = model.get_block(members[i]);
        waited = 0;
        while (b.lock_seen_cycle < 0 && waited < 5000) begin
          @(posedge pins.core_clk);
          waited++;
        end
        if (b.lock_seen_cycle < 0)
          fail($sformatf("no repack read of block %0h after its job was written", members[i]));
      end
      r = make_write(members[0], same_units(members[0]));
      issue(r);
      issue(make_read(members[1]));
      issue(make_write(members[2], shrink_units(members[2])));
      cycles(300);
      fabric_hold_repack_reads = 0;
      wait_idle(5000, "step 2 writes");
      if (r.expected_status != STATUS_APPENDED)
        fail("write to a locked block was not appended");
      wait_jobs_done(200);
      wait_idle(20000, "step 2 job");
      read_blocks(members);
      reg_expect(REG_DROPS, 32'(model.drops_logged), "DROPS");
      if (model.drops_logged < 2)
        fail($sformatf("%0d relocations dropped after writes to two locked blocks", model.drops_logged));

      // write while staged
      note("relocation step 3: block staged");
      members = frame_blocks(frames[2]);
      fabric_hold_repack_reads = 1;
      start_job(frames[2]);
      b = model.get_block(members[members.size() - 1]);
      waited = 0;
      while (b.lock_seen_cycle < 0 && waited < 5000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      fabric_hold_repack_reads = 0;
      waited = 0;
      while (fabric_queue_size != 0 && waited < 2000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      issue(make_write(members[0], same_units(members[0])));
      issue(make_write(members[1], same_units(members[1])));
      wait_jobs_done(200);
      wait_idle(20000, "step 3 job");
      read_blocks(members);

      // write while draining
      note("relocation step 4: drain on east_cmd");
      members = frame_blocks(frames[3]);
      fabric_hold_wdata = 1;
      drains = model.relocation_commands;
      start_job(frames[3]);
      waited = 0;
      while (model.relocation_commands < drains + longint'(members.size()) + 1 && waited < 5000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      issue(make_write(members[0], same_units(members[0])));
      issue(make_write(members[members.size() - 1], shrink_units(members[members.size() - 1])));
      cycles(100);
      fabric_hold_wdata = 0;
      wait_jobs_done(200);
      wait_idle(20000, "step 4 job");
      read_blocks(members);

      // write after the commit
      note("relocation step 5: committed");
      members = frame_blocks(frames[4]);
      start_job(frames[4]);
      b = model.get_block(members[0]);
      waited = 0;
      while (b.outcome == 0 && waited < 8000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (b.outcome != 1)
        fail($sformatf("no commit record for block %0h", members[0]));
      r = make_write(members[0], same_units(members[0]));
      issue(r);
      issue(make_read(members[0]));
      wait_idle(5000, "step 5 write");
      if (r.expected_status != STATUS_IN_PLACE)
        fail("write after the commit was not written in place at the new location");
      wait_jobs_done(200);
      wait_idle(20000, "step 5 job");
      read_blocks(members);
      check_packed(members);

      // Run the cases of the protocol models with a small pool, so that pushed frames are taken again soon. The
      // marks are eight apart, or a spill and a refill of the same beat would follow each other for ever.
      set_marks({6'd0, 10'd16, 6'd0, 10'd4});
      case_start("job whose source is the open append frame");
      append_frame_job_case();
      case_end();
      lock_sweep_case();
      commit_sweep_case(0);
      commit_sweep_case(1);
      set_marks(MARKS_RESET);
      full_slots_case();
      locked_write_slots_case();

      // eight blocks per frame, locks of small blocks, retire records
      append_limit_case();
      staging_limit_case();
      shared_staging_case();
      small_blocks_case(4, 4, 8, 7);
      small_blocks_case(8, 22, 8, 7);
      small_blocks_case(4, 4, 1, 8);
      append_exact_case();
      replayed_commit_case();
      staging_exact_case();
      queued_write_sweep_case();
      log_pressure_case();

      // run jobs under traffic
      note("jobs under random traffic");
      fabric_read_latency_min = 2;
      fabric_read_latency_max = 50;
      fabric_cmd_ready_percent = 85;
      traffic_read_percent = 50;
      traffic_grow_percent = 20;
      traffic_shrink_percent = 20;
      traffic_on = 1;
      for (int j = 5; j < frames.size(); j++) begin
        start_job(frames[j]);
        cycles(150);
      end
      if (traffic_flush)
        flush();
      cycles(1500);
      final_checks();
      if (model.commits_logged < 20)
        fail($sformatf("only %0d relocations committed", model.commits_logged));
    endtask

    // A lone job that fits in a frame fills one staging frame from unit 0, since staging closes only when no
    // lookup of a job is left.
    function void check_packed(block_list_t blocks);
      bit [255:0] used;
      bit [24:0] frame;
      int total;
      used = '0;
      total = 0;
      frame = model.get_block(blocks[0]).frame;
      foreach (blocks[i]) begin
        block_state b;
        b = model.get_block(blocks[i]);
        if (!b.located || b.frame != frame)
          fail($sformatf("block %0h of a lone job went to frame %0h, block %0h to frame %0h", blocks[i], b.frame,
                         blocks[0], frame));
        for (int u = int'(b.offset); u < int'(b.offset) + int'(b.length) && u < 256; u++)
          used[u] = 1'b1;
        total += int'(b.length);
      end
      for (int u = 0; u < total && u < 256; u++)
        if (!used[u]) begin
          fail($sformatf("blocks of a lone job leave unit %0d of frame %0h unused", u, frame));
          break;
        end
    endfunction

    function block_list_t frame_blocks(bit [24:0] frame);
      return model.live_blocks(frame);
    endfunction

    task read_blocks(block_list_t blocks);
      foreach (blocks[i])
        issue(make_read(blocks[i]));
      wait_idle(20000, "read-back");
    endtask

    // Wait for a falling edge of the core clock
    task falling_edge();
      @(negedge pins.core_clk);
    endtask

    // Make a frame that holds one block
    function bit [26:0] single_block_frame(int length, output bit [24:0] frame);
      int set_index;
      bit [25:0] pair;
      do
        set_index = $urandom_range(511, 0);
      while (set_pairs[set_index] >= 3);
      pair = new_pair(set_index);
      frame = fresh_frame();
      job_source_used[frame] = 1;
      model.prepopulate({pair, 1'b0}, frame, 8'd0, 8'(length), 8'($urandom));
      void'(model.get_block({pair, 1'b1}));
      model.store_table_word(pair);
      return {pair, 1'b0};
    endfunction

    // Make an unmapped block whose pair is in the table
    function bit [26:0] unmapped_block();
      int set_index;
      bit [25:0] pair;
      do
        set_index = $urandom_range(511, 0);
      while (set_pairs[set_index] >= 3);
      pair = new_pair(set_index);
      void'(model.get_block({pair, 1'b0}));
      void'(model.get_block({pair, 1'b1}));
      model.store_table_word(pair);
      return {pair, 1'b0};
    endfunction

    // Read a block and wait
    task warm_block(bit [26:0] number);
      issue(make_read(number));
      wait_idle(5000, "read of one block");
    endtask

    // Wait until the job queue has been read up to its tail
    task wait_job_fetched(int limit);
      int waited;
      waited = 0;
      while (model.job_head != model.job_tail && waited < limit) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (model.job_head != model.job_tail)
        fail($sformatf("job %0d was not read in %0d cycles", model.job_tail - 1, limit));
    endtask

    // List numbers in a line
    function string list_text(int values[$]);
      string text;
      text = "";
      foreach (values[i])
        text = {text, $sformatf(" %0d", values[i])};
      if (values.size() == 0)
        text = " none";
      return text;
    endfunction

    // Check the outcome of a write that met a relocation
    function string check_relocation_outcome(string name, bit [26:0] number, host_request r, int offset);
      block_state b;
      b = model.get_block(number);
      if (r.expected_status == STATUS_IN_PLACE && b.outcome != 1)
        fail($sformatf("%s at offset %0d: block %0h written in place, but its relocation %s", name, offset, number,
                       (b.outcome == 2) ? "was dropped" : "left no record"));
      if (r.expected_status == STATUS_APPENDED && b.outcome != 2)
        fail($sformatf("%s at offset %0d: block %0h appended while locked, but its relocation %s", name, offset,
                       number, (b.outcome == 1) ? "was committed" : "left no record"));
      if (r.expected_status == STATUS_IN_PLACE)
        return $sformatf(" %0d commit", offset);
      return $sformatf(" %0d drop", offset);
    endfunction

    // Append full blocks until the listed frames have been taken again. A frame can stay near the bottom of the
    // pool's emptier stack for long, so the rounds are limited and the frames left are only reported.
    task reuse_frames(bit [24:0] frames[$], int rounds);
      int missing;
      for (int round = 0; round < rounds; round++) begin
        missing = 0;
        foreach (frames[i])
          if (!model.taken_frames.exists(frames[i]))
            missing++;
        if (missing == 0)
          break;
        if (model.free_count < 64)
          give_frames(64);
        for (int i = 0; i < 8; i++)
          issue(make_write(unmapped_block(), 128));
        wait_idle(20000, "appends that reuse frames");
      end
      missing = 0;
      foreach (frames[i])
        if (!model.taken_frames.exists(frames[i]))
          missing++;
      note($sformatf("%0d of %0d freed source frames taken again", frames.size() - missing, frames.size()));
    endtask

    // A job listing the append frame is dropped whole.
    task append_frame_job_case();
      bit [26:0] number;
      bit [24:0] frame;
      host_request r;
      longint commits;
      longint drops;
      note("relocation: job for the append frame");
      number = unmapped_block();
      warm_block(number);
      r = make_write(number, 1);
      issue(r);
      wait_hosts_done(5000, "write into the append frame");
      if (r.expected_status != STATUS_APPENDED || !model.append_known) begin
        fail("write of an unmapped block was not appended");
        return;
      end
      frame = model.append_frame;
      commits = model.commits_logged;
      drops = model.drops_logged;
      model.write_dropped_job(frame, model.live_blocks(frame));
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
      wait_jobs_done(200);
      wait_idle(20000, "job for the append frame");
      if (!model.append_known || model.append_frame != frame)
        fail($sformatf("append frame %0h was replaced before its job was read, so the case did not run", frame));
      if (model.commits_logged != commits || model.drops_logged != drops)
        fail($sformatf("job for append frame %0h gave commit or drop records", frame));
      warm_block(number);
    endtask

    // Sweep an in-place write over the lock of its block, from the descriptor's last beat to two cycles after
    // the repack read.
    task lock_sweep_case();
      bit [24:0] sources[$];
      block_list_t moved;
      int window;
      int covered[$];
      int refused[$];
      string outcomes;
      window = 12;
      outcomes = "";
      note("relocation: in-place write swept over the lock");
      for (int k = 0; k <= window && k < 40; k++) begin
        bit [24:0] frame;
        bit [26:0] number;
        block_state b;
        host_request r;
        longint release_cycle;
        number = single_block_frame($urandom_range(24, 2), frame);
        sources.push_back(frame);
        moved.push_back(number);
        warm_block(number);
        fabric_hold_job_reads = 1;
        start_job(frame);
        wait_job_fetched(5000);
        cycles(2);

        // release the descriptor and place the write behind its beat
        falling_edge();
        fabric_hold_job_reads = 0;
        release_cycle = cycle;
        r = make_write(number, same_units(number));
        r.offer_not_before = release_cycle + 1 + k;
        issue(r);
        wait_hosts_done(5000, "write swept over the lock");
        wait_jobs_done(200);
        wait_idle(20000, "job of the lock sweep");
        b = model.get_block(number);
        if (b.lock_seen_cycle >= 0 && b.lock_seen_cycle - job_beat_cycle + 2 > window)
          window = int'(b.lock_seen_cycle - job_beat_cycle) + 2;
        covered.push_back(int'(r.accept_cycle - job_beat_cycle));
        if (r.accept_cycle > release_cycle + 1 + k)
          refused.push_back(int'(release_cycle + 1 + k - job_beat_cycle));
        outcomes = {outcomes, check_relocation_outcome("write over the lock", number, r,
                                                       int'(r.accept_cycle - job_beat_cycle))};
      end
      note($sformatf("writes accepted%s cycles after the descriptor's last beat, refused at%s, window %0d",
                     outcomes, list_text(refused), window));
      for (int k = 0; k <= window; k++)
        if (!(k inside {covered}) && !(k inside {refused}))
          fail($sformatf("no write of the lock sweep was offered %0d cycles after the descriptor", k));
      reuse_frames(sources, 6);
      read_blocks(moved);
    endtask

    // Sweep an in-place write over the lookup of its block while east_cmd is held, with a read of another block
    // ahead of it, so that the write's command waits in the front end's queue when the repack read of the block is
    // issued. The fabric keeps the two in east_cmd order, so the new location holds the written data only when the
    // write's command goes out first.
    task queued_write_sweep_case();
      block_list_t fillers;
      int latency_min;
      int latency_max;
      int stale[$];
      int in_place;
      case_start("in-place write queued on a held east_cmd, swept over the lookup");
      in_place = 0;
      latency_min = fabric_read_latency_min;
      latency_max = fabric_read_latency_max;
      fabric_read_latency_min = 4;
      fabric_read_latency_max = 4;
      for (int k = 0; k <= 10; k++) begin
        bit [24:0] frame;
        bit [26:0] number;
        block_state b;
        host_request ahead;
        host_request r;
        longint release_cycle;
        int errors_before;
        string outcome;

        // One unit per block keeps a stale read-back to one mismatch.
        number = single_block_frame(1, frame);
        mapped_blocks(hot_blocks, 1, 128, -1, fillers);
        fillers.shuffle();
        warm_block(fillers[0]);
        warm_block(number);
        fabric_hold_job_reads = 1;
        start_job(frame);
        wait_job_fetched(5000);
        cycles(2);

        // release the descriptor, hold east_cmd, and queue the write behind a read
        falling_edge();
        fabric_hold_job_reads = 0;
        release_cycle = cycle;
        fabric_stall_from_cycle = release_cycle + 1;
        fabric_stall_cycles = 60;
        ahead = make_read(fillers[0]);
        ahead.offer_not_before = release_cycle + 1 + k;
        r = make_write(number, same_units(number));
        r.follow = ahead;
        r.follow_gap = 1;
        issue(ahead);
        issue(r);
        wait_hosts_done(5000, "write queued on a held east_cmd");
        wait_jobs_done(200);
        wait_idle(20000, "job of the queued write sweep");
        fabric_stall_from_cycle = -1;

        // read the block back from its new location
        errors_before = error_count;
        warm_block(number);
        if (error_count != errors_before)
          stale.push_back(k);
        if (r.expected_status == STATUS_IN_PLACE)
          in_place++;
        b = model.get_block(number);
        void'(check_relocation_outcome("queued write over the lookup", number, r, int'(r.accept_cycle - job_beat_cycle)));
        outcome = (b.outcome == 1) ? "committed" : (b.outcome == 2) ? "dropped" : "no record";
        note($sformatf("k %0d: write accepted %0d cycles after the descriptor's last beat, its command first valid on east_cmd at %0d, the repack read taken at %0d, relocation %s, read-back %s",
                       k, r.accept_cycle - job_beat_cycle, r.command_cycle - job_beat_cycle,
                       b.lock_seen_cycle - job_beat_cycle, outcome, (error_count != errors_before) ? "old data" : "new data"));
      end
      note($sformatf("old data read back after the writes at k:%s", list_text(stale)));
      if (in_place == 0)
        fail("no write of the queued write sweep went in place ahead of the lookup, so the case did not run");
      fabric_read_latency_min = latency_min;
      fabric_read_latency_max = latency_max;
      case_end();
    endtask

    // Sweep an in-place write over the commit of its block, from the accept of the drain write that covers it
    task commit_sweep_case(bit with_miss);
      bit [24:0] sources[$];
      block_list_t moved;
      int covered[$];
      int refused[$];
      string outcomes;
      outcomes = "";
      note($sformatf("relocation: in-place write swept over the commit%s", with_miss ? ", behind a miss" : ""));
      for (int k = 0; k <= 8; k++) begin
        bit [24:0] frame;
        bit [26:0] number;
        block_state b;
        host_request r;
        host_request miss_read;
        ring_access tail_write;
        longint base;
        int waited;
        number = single_block_frame($urandom_range(32, 2), frame);
        sources.push_back(frame);
        moved.push_back(number);
        warm_block(number);
        falling_edge();
        fabric_cmd_stop = 1;
        tail_write = post_job(frame);

        // pass every command but the drain
        waited = 0;
        while (waited < 5000) begin
          falling_edge();
          waited++;
          if (pins.east_cmd_valid === 1'b1 && pins.east_cmd_ready === 1'b0 && pins.east_cmd_write === 1'b1 &&
              pins.east_cmd_tag[15:13] == KIND_REPACK)
            break;
          fabric_cmd_stop = !(pins.east_cmd_valid === 1'b1 && pins.east_cmd_ready === 1'b0);
        end
        if (waited >= 5000)
          fail($sformatf("no drain write of block %0h came to east_cmd", number));

        // take the drain at base + 2 and place the write k cycles behind it
        base = cycle;
        if (with_miss) begin
          miss_read = make_read(unmapped_block());
          miss_read.offer_not_before = base + 1 + k;
          issue(miss_read);
        end
        r = make_write(number, same_units(number));
        r.offer_not_before = base + 2 + k;
        issue(r);
        falling_edge();
        fabric_cmd_stop = 0;
        wait_access(tail_write);
        wait_hosts_done(5000, "write swept over the commit");
        wait_jobs_done(200);
        wait_idle(20000, "job of the commit sweep");
        covered.push_back(int'(r.accept_cycle - drain_accept_cycle));
        if (r.accept_cycle > base + 2 + k)
          refused.push_back(int'(base + 2 + k - drain_accept_cycle));
        outcomes = {outcomes, check_relocation_outcome("write over the commit", number, r,
                                                       int'(r.accept_cycle - drain_accept_cycle))};
      end
      note($sformatf("writes accepted%s cycles after the drain write, refused at%s", outcomes, list_text(refused)));
      for (int k = 0; k <= 8; k++)
        if (!(k inside {covered}) && !(k inside {refused}))
          fail($sformatf("no write of the commit sweep was offered %0d cycles after the drain write", k));
      reuse_frames(sources, 6);
      read_blocks(moved);
    endtask

    // Hold east_cmd behind a growing write, with a read of the block behind it
    task held_command_case();
      block_list_t candidates;
      note("growing write held on east_cmd, read behind it");
      for (int hold = 1; hold <= 4; hold++)
        for (int distance = 1; distance <= 3; distance++) begin
          bit [26:0] number;
          host_request w;
          host_request r;
          mapped_blocks(hot_blocks, 1, 100, -1, candidates);
          number = candidates[$urandom_range(candidates.size() - 1, 0)];
          w = make_write(number, grow_units(number));
          r = make_read(number);
          r.follow = w;
          r.follow_gap = distance;
          fabric_hold_cmd_cycles = hold;
          fabric_hold_request = w;
          issue(w);
          issue(r);
          wait_idle(5000, "held growing write");
          if (r.accept_cycle - w.accept_cycle != distance)
            fail($sformatf("read accepted %0d cycles behind the held write, planned %0d", r.accept_cycle - w.accept_cycle,
                           distance));
        end
    endtask

    // Check pairs in the table after a flush
    function void check_pairs(bit [25:0] pairs[$], string what);
      foreach (pairs[p])
        for (int i = 0; i < 2; i++) begin
          unit_t word;
          word = dram_read(model.table_address(pairs[p]));
          model.check_word_fields({pairs[p], 1'(i)}, word[19 + 50 * i +: 50], what, 1);
        end
    endfunction

    // Write block 1 of a pair, then block 0 three cycles later while the bank is busy
    task posted_word_case(bit fill_buffer);
      block_list_t bank_mapped;
      bit [25:0] pairs[$];
      bit [25:0] pair;
      bit [26:0] others[$];
      host_request stream[$];
      host_request w1;
      host_request w0;
      host_request first;
      host_request second;
      host_request back;
      bit bank;
      mapped_blocks(hot_blocks, 1, 128, -1, bank_mapped);
      do
        pair = bank_mapped[$urandom_range(bank_mapped.size() - 1, 0)][26:1];
      while (!model.get_block({pair, 1'b0}).mapped || !model.get_block({pair, 1'b1}).mapped ||
             model.get_block({pair, 1'b0}).relocation != RELOCATION_NONE ||
             model.get_block({pair, 1'b1}).relocation != RELOCATION_NONE);
      bank = pair[0];
      foreach (bank_mapped[i])
        if (bank_mapped[i][1] == bank && bank_mapped[i][26:1] != pair && others.size() < 6)
          others.push_back(bank_mapped[i]);
      pairs.push_back(pair);

      // fill the buffer with a one-bank stream
      if (fill_buffer)
        for (int i = 2; i < others.size(); i++) begin
          host_request s;
          s = make_write(others[i], same_units(others[i]));
          if (stream.size() > 0) begin
            s.follow = stream[stream.size() - 1];
            s.follow_gap = 1;
          end
          stream.push_back(s);
          issue(s);
          pairs.push_back(others[i][26:1]);
        end
      w1 = make_write({pair, 1'b1}, same_units({pair, 1'b1}));
      if (stream.size() > 0) begin
        w1.follow = stream[stream.size() - 1];
        w1.follow_gap = 1;
      end
      w0 = make_write({pair, 1'b0}, same_units({pair, 1'b0}));
      w0.follow = w1;
      w0.follow_gap = 3;
      first = make_read(others[0]);
      first.follow = w1;
      first.follow_gap = 4;
      second = make_read(others[1]);
      second.follow = w1;
      second.follow_gap = 5;
      back = make_read({pair, 1'b0});
      back.follow = w1;
      back.follow_gap = 10;
      issue(w1);
      issue(w0);
      issue(first);
      issue(second);
      issue(back);
      issue(make_read({pair, 1'b1}));
      wait_idle(5000, "writes around a busy bank");
      if (w0.accept_cycle - w1.accept_cycle != 3 || first.accept_cycle - w1.accept_cycle != 4 ||
          second.accept_cycle - w1.accept_cycle != 5)
        fail($sformatf("writes around a busy bank accepted at %0d, %0d, %0d behind the first, planned 3, 4, 5",
                       w0.accept_cycle - w1.accept_cycle, first.accept_cycle - w1.accept_cycle,
                       second.accept_cycle - w1.accept_cycle));
      flush();
      wait_idle(20000, "flush after writes around a busy bank");
      check_pairs(pairs, "table word after writes around a busy bank");
    endtask

    // Write four pairs of a set back to back, then miss in that set right behind
    task victim_case();
      bit [25:0] pairs[$];
      block_list_t blocks;
      host_request writes[$];
      host_request miss_read;
      int set_index;
      int latency_min;
      int latency_max;
      do
        set_index = $urandom_range(511, 0);
      while (set_pairs[set_index] != 0);
      for (int p = 0; p < 5; p++) begin
        bit [25:0] pair;
        pair = new_pair(set_index);
        place_block({pair, 1'b0}, random_length(24));
        place_block({pair, 1'b1}, random_length(24));
        model.store_table_word(pair);
        pairs.push_back(pair);
      end
      for (int p = 0; p < 4; p++)
        blocks.push_back({pairs[p], 1'($urandom_range(1, 0))});
      warm(blocks);

      // return the fill at the fabric's least latency
      latency_min = fabric_read_latency_min;
      latency_max = fabric_read_latency_max;
      fabric_read_latency_min = 0;
      fabric_read_latency_max = 0;
      foreach (blocks[p]) begin
        host_request w;
        w = make_write(blocks[p], (p % 2 == 0) ? same_units(blocks[p]) : shrink_units(blocks[p]));
        if (writes.size() > 0) begin
          w.follow = writes[writes.size() - 1];
          w.follow_gap = 1;
        end
        writes.push_back(w);
        issue(w);
      end
      miss_read = make_read({pairs[4], 1'b0});
      miss_read.follow = writes[3];
      miss_read.follow_gap = 1;
      issue(miss_read);
      wait_idle(5000, "miss behind four writes");
      fabric_read_latency_min = latency_min;
      fabric_read_latency_max = latency_max;
      if (miss_read.accept_cycle - writes[0].accept_cycle != 4)
        fail($sformatf("miss accepted %0d cycles behind the first write, planned 4",
                       miss_read.accept_cycle - writes[0].accept_cycle));
      flush();
      wait_idle(20000, "flush after the miss behind four writes");
      check_pairs(pairs, "table word after a miss behind four writes");
      read_blocks(blocks);
    endtask

    // Fill every job slot with eight locked blocks. The repack reads are held until the last slot is in use, and
    // a few blocks are written meanwhile, so their relocations are dropped and the others commit.
    task full_slots_case();
      bit [24:0] frames[$];
      block_list_t listed[$];
      host_request writes[$];
      block_list_t written;
      int waited;
      note("relocation: every job slot in use with eight blocks");
      for (int f = 0; f < 7; f++) begin
        block_list_t members;
        start_pack_frame();
        frames.push_back(pack_frame);
        job_source_used[pack_frame] = 1;
        for (int i = 0; i < 8; i++) begin
          int set_index;
          bit [25:0] pair;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(30, 3));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          members.push_back({pair, 1'b0});
        end
        warm(members);
        listed.push_back(members);
      end
      fabric_hold_repack_reads = 1;
      foreach (frames[f])
        list_job(frames[f]);
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));

      // wait for six jobs to hold their slots
      waited = 0;
      while (model.job_head < model.job_tail - 1 && waited < 20000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (model.job_head != model.job_tail - 1)
        fail($sformatf("%0d jobs read while every slot should be in use, expected %0d", model.job_head,
                       model.job_tail - 1));
      cycles(200);
      for (int f = 1; f < 6; f += 2) begin
        host_request r;
        r = make_write(listed[f][f], same_units(listed[f][f]));
        writes.push_back(r);
        written.push_back(listed[f][f]);
        issue(r);
      end
      wait_hosts_done(5000, "writes to locked blocks");
      fabric_hold_repack_reads = 0;
      wait_jobs_done(300);
      wait_idle(20000, "jobs in every slot");

      // check every outcome
      foreach (writes[i])
        void'(check_relocation_outcome("write to a locked block", written[i], writes[i], 0));
      foreach (listed[f])
        foreach (listed[f][i]) begin
          block_state b;
          b = model.get_block(listed[f][i]);
          if (!(listed[f][i] inside {written}) && b.outcome != 1)
            fail($sformatf("block %0h, number %0d of job %0d, was not committed", listed[f][i], i, f));
        end
      foreach (listed[f])
        read_blocks(listed[f]);
    endtask

    // Lock every entry in turn. In round r, r one-block jobs take the lower job slots, so that an eight-block job
    // lands in slot r. Repack reads are held, so every lock stays held while its block is written with a length no
    // larger than its present one.
    task locked_write_slots_case();
      bit written_slot[int];
      int missing[$];
      note("relocation: write to a locked block in every lock entry");
      for (int round = 0; round < 6; round++) begin
        bit [24:0] frames[$];
        block_list_t listed;
        host_request writes[$];
        int slots[$];
        int waited;
        bit [24:0] frame;
        longint drops;

        // list one-block jobs, then the eight-block job
        if (model.free_count < 64)
          give_frames(64);
        for (int j = 0; j < round; j++) begin
          listed.push_back(single_block_frame($urandom_range(12, 2), frame));
          frames.push_back(frame);
        end
        frames.push_back(eight_block_frame(listed));
        warm(listed);
        fabric_hold_repack_reads = 1;
        foreach (frames[f])
          list_job(frames[f]);
        reg_write(REG_JOB_TAIL, 32'(model.job_tail));

        // wait for every repack read on east_cmd
        waited = 0;
        while (!all_locked(listed) && waited < 10000) begin
          @(posedge pins.core_clk);
          waited++;
        end
        if (!all_locked(listed)) begin
          fail($sformatf("round %0d: not every repack read of %0d blocks was issued while the reads were held",
                         round, listed.size()));
          fabric_hold_repack_reads = 0;
          return;
        end

        // write every locked block
        drops = model.drops_logged;
        foreach (listed[i]) begin
          host_request r;
          r = make_write(listed[i], (i % 2 == 0) ? same_units(listed[i]) : shrink_units(listed[i]));
          writes.push_back(r);
          slots.push_back(model.get_block(listed[i]).repack_slot);
          issue(r);
        end
        wait_hosts_done(5000, "writes to locked blocks");
        fabric_hold_repack_reads = 0;
        wait_jobs_done(300);
        wait_idle(20000, "jobs with locked writes");

        // check appends and drops
        foreach (writes[i]) begin
          block_state b;
          b = model.get_block(listed[i]);
          if (writes[i].expected_status != STATUS_APPENDED || b.outcome != 2)
            fail($sformatf("round %0d: write to block %0h in lock entry %0d was %s and its relocation %s", round,
                           listed[i], slots[i], (writes[i].expected_status == STATUS_APPENDED) ? "appended" :
                           "not appended", (b.outcome == 2) ? "dropped" : "not dropped"));
          written_slot[slots[i]] = 1;
        end
        if (model.drops_logged != drops + longint'(writes.size()))
          fail($sformatf("round %0d: %0d relocations dropped after %0d locked writes", round,
                         model.drops_logged - drops, writes.size()));
        reg_expect(REG_DROPS, 32'(model.drops_logged), "DROPS after locked writes");
        note($sformatf("round %0d: locked writes appended in lock entries%s", round, list_text(slots)));
        read_blocks(listed);
      end
      for (int slot = 0; slot < 48; slot++)
        if (!written_slot.exists(slot))
          missing.push_back(slot);
      if (missing.size() != 0)
        fail($sformatf("no locked write reached lock entries%s", list_text(missing)));
      entries_free_case();
    endtask

    // Six jobs of eight blocks after the locked writes. They take all 48 lock entries and commit every block.
    task entries_free_case();
      bit [24:0] frames[$];
      block_list_t listed;
      bit slot_seen[int];
      int missing[$];
      int waited;
      longint commits;
      note("relocation: every lock entry free after the locked writes");
      if (model.free_count < 64)
        give_frames(64);
      for (int j = 0; j < 6; j++)
        frames.push_back(eight_block_frame(listed));
      warm(listed);
      fabric_hold_repack_reads = 1;
      foreach (frames[f])
        list_job(frames[f]);
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
      waited = 0;
      while (model.job_head != model.job_tail && waited < 20000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      cycles(200);
      commits = model.commits_logged;
      fabric_hold_repack_reads = 0;
      wait_jobs_done(300);
      wait_idle(20000, "six jobs of eight blocks");
      foreach (listed[i]) begin
        block_state b;
        b = model.get_block(listed[i]);
        if (b.outcome != 1)
          fail($sformatf("block %0h of the six jobs was not committed", listed[i]));
        slot_seen[b.repack_slot] = 1;
      end
      if (model.commits_logged != commits + 48)
        fail($sformatf("%0d of 48 relocations committed", model.commits_logged - commits));
      for (int slot = 0; slot < 48; slot++)
        if (!slot_seen.exists(slot))
          missing.push_back(slot);
      if (missing.size() != 0)
        fail($sformatf("six jobs of eight blocks left lock entries%s unused", list_text(missing)));
      read_blocks(listed);
    endtask

    // Make a fresh frame that holds eight small blocks
    function bit [24:0] eight_block_frame(ref block_list_t blocks);
      start_pack_frame();
      job_source_used[pack_frame] = 1;
      for (int i = 0; i < 8; i++) begin
        int set_index;
        bit [25:0] pair;
        do
          set_index = $urandom_range(511, 0);
        while (set_pairs[set_index] >= 3);
        pair = new_pair(set_index);
        place_block({pair, 1'b0}, $urandom_range(16, 2));
        void'(model.get_block({pair, 1'b1}));
        model.store_table_word(pair);
        blocks.push_back({pair, 1'b0});
      end
      return pack_frame;
    endfunction

    function bit all_locked(block_list_t blocks);
      foreach (blocks[i])
        if (model.get_block(blocks[i]).lock_seen_cycle < 0)
          return 0;
      return 1;
    endfunction

    // Stream reads and writes into one bank, so that the bank is read in every cycle and posted words pile up
    task full_buffer_case();
      block_list_t bank_mapped;
      bit [25:0] pairs[$];
      bit used_pair[bit [25:0]];
      note("reads and writes streamed into one bank");
      mapped_blocks(hot_blocks, 1, 128, -1, bank_mapped);
      foreach (bank_mapped[i]) begin
        bit [26:0] number;
        number = bank_mapped[i];
        if (number[1] != 1'b0 || used_pair.exists(number[26:1]) || pairs.size() >= 48)
          continue;
        used_pair[number[26:1]] = 1;
        pairs.push_back(number[26:1]);
        if (pairs.size() % 3 == 1)
          issue(make_write(number, same_units(number)));
        else
          issue(make_read(number));
      end
      wait_idle(20000, "one-bank stream of reads and writes");
      flush();
      wait_idle(20000, "flush after the one-bank stream");
      check_pairs(pairs, "table word after the one-bank stream");
    endtask

    // Fill the pool to its top, then push and pop frames there
    task full_pool_case();
      bit [31:0] value;
      int waited;
      note("pool filled to its top");
      give_frames(600);
      set_marks({6'd0, 10'd1023, 6'd0, 10'd511});
      waited = 0;
      value = 0;
      while (value < 504 && waited < 100) begin
        cycles(100);
        reg_read(REG_POOL_COUNT, value);
        waited++;
      end
      if (value < 504 || value > 512)
        fail($sformatf("POOL_COUNT %0d with the low-water mark at 511", value));
      check_frame_count();

      // push and pop at the top
      traffic_read_percent = 30;
      traffic_grow_percent = 60;
      traffic_on = 1;
      start_random_jobs(6);
      wait_jobs_done(300);
      traffic_on = 0;
      wait_idle(20000, "traffic at the top of the pool");
      check_frame_count();
      set_marks(MARKS_RESET);
      cycles(1500);
      reg_read(REG_POOL_COUNT, value);
      if (value > 448)
        fail($sformatf("POOL_COUNT %0d above the high-water mark 448 after spills", value));
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT after spills from the top");
    endtask

    // Return a source frame while the pool is full. The pool is brought to 505 frames with the low-water mark at
    // 505, so the drain's destination pop starts a refill that fills the pool to 512 before the job's frame comes
    // back. That frame must wait until a spill makes room, and no frame may be lost.
    task full_pool_return_case();
      bit [31:0] pool;
      bit [31:0] listed;
      bit [31:0] previous;
      bit [24:0] frame;
      bit [24:0] append_before;
      bit [26:0] number;
      int outside_before;
      int outside_after;
      int waited;
      case_start("source frame returned to a full pool");
      wait_idle(20000, "traffic before the full pool");
      if (model.free_count < 600)
        give_frames(600);

      // refill to 505 or more
      set_marks({6'd0, 10'd1023, 6'd0, 10'd505});
      previous = 0;
      for (int i = 0; i < 100; i++) begin
        cycles(200);
        reg_read(REG_POOL_COUNT, pool);
        if (pool >= 505 && pool == previous)
          break;
        previous = pool;
      end
      if (pool < 505 || pool > 512) begin
        fail($sformatf("POOL_COUNT %0d after refills up to the low-water mark 505", pool));
        set_marks(MARKS_RESET);
        return;
      end

      // Take single frames by appends until 505 are left. Every new append frame takes one spare.
      set_marks({6'd0, 10'd1023, 6'd0, 10'd0});
      for (int i = 0; i < 40 && pool > 505; i++) begin
        append_before = model.append_frame;
        append_and_wait(128);
        if (model.append_frame != append_before) begin
          cycles(20);
          reg_read(REG_POOL_COUNT, pool);
        end
      end
      if (pool != 505) begin
        fail($sformatf("POOL_COUNT %0d, not 505, after appends took single frames", pool));
        set_marks(MARKS_RESET);
        return;
      end
      reg_read(REG_FREE_COUNT, listed);
      outside_before = model.free_frames.size() + model.source_frame_job.size() - int'(pool) - int'(listed);

      // run a one-block job
      number = single_block_frame($urandom_range(20, 2), frame);
      warm_block(number);
      set_marks({6'd0, 10'd1023, 6'd0, 10'd505});
      start_job(frame);
      waited = 0;
      while (model.get_block(number).outcome == 0 && waited < 5000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (model.get_block(number).outcome != 1)
        fail($sformatf("block %0h of the job was not committed", number));
      cycles(300);
      reg_read(REG_POOL_COUNT, pool);
      if (pool != 512)
        fail($sformatf("POOL_COUNT %0d after the destination pop and its refill, expected 512", pool));

      // spill one beat, which lets the waiting frame in
      set_marks({6'd0, 10'd508, 6'd0, 10'd0});
      wait_jobs_done(200);
      wait_idle(20000, "spill from the full pool");
      cycles(200);
      reg_read(REG_POOL_COUNT, pool);
      reg_read(REG_FREE_COUNT, listed);
      outside_after = model.free_frames.size() + model.source_frame_job.size() - int'(pool) - int'(listed);
      if (pool != 505)
        fail($sformatf("POOL_COUNT %0d after one spill from 512 and the returned frame, expected 505", pool));
      if (outside_after != outside_before)
        fail($sformatf("%0d free frames outside the pool and the free list before the job, %0d after it",
                       outside_before, outside_after));
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT after the spill");
      set_marks(MARKS_RESET);
      cycles(1500);
      case_end();
    endtask

    // Pool run
    task test_pool();
      block_list_t fresh;
      block_list_t spare_fresh;
      bit [24:0] pair_frames[$];
      block_list_t candidates;
      bit [24:0] frame;
      bit [31:0] status;
      bit [31:0] value;
      longint writes_before;
      int waited;

      start_run();
      configure(24, MARKS_RESET);
      full_rate();
      add_pairs(40, 2, 100, 6, -1);
      hot_blocks = added_blocks;
      add_pairs(60, 2, 0, 1, -1);
      fresh = added_blocks;
      warm(hot_blocks);
      warm(fresh);

      // frames of two small blocks
      for (int f = 0; f < 4; f++) begin
        block_list_t members;
        members.delete();
        start_pack_frame();
        job_source_used[pack_frame] = 1;
        pair_frames.push_back(pack_frame);
        for (int i = 0; i < 2; i++) begin
          bit [25:0] pair;
          int set_index;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 2);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(6, 1));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          members.push_back({pair, 1'b0});
        end
        warm(members);
      end

      // The appends below use the first 72 unmapped blocks.
      spare_fresh.delete();
      for (int i = 72; i < fresh.size(); i++)
        spare_fresh.push_back(fresh[i]);
      squashed_write_case(spare_fresh);
      lookup_miss_in_hold_case(2);
      lookup_miss_in_hold_case(3);

      // exhaust the pool
      note("appending until the pool is at its reserve");
      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
      for (int i = 0; i < 72; i++) begin
        issue(make_write(fresh[i], 128));

        // in-place writes right behind, which are held with a held append and must keep their order
        for (int j = 0; j < 3; j++) begin
          bit [26:0] number;
          number = candidates[$urandom_range(candidates.size() - 1, 0)];
          issue(make_write(number, same_units(number)));
        end
      end
      waited = 0;
      writes_before = -1;
      while (waited < 400) begin
        cycles(1);
        if (model.host_writes != writes_before) begin
          writes_before = model.host_writes;
          waited = 0;
        end else begin
          waited++;
        end
      end
      if (host_queue.size() == 0)
        fail("every append was taken although the pool held 24 frames");
      reg_read(REG_STATUS, status);
      if (!status[3])
        fail($sformatf("STATUS %0h does not show a write waiting for a frame", status));
      reg_read(REG_POOL_COUNT, value);
      if (value > 2)
        fail($sformatf("writes wait for a frame while POOL_COUNT is %0d", value));
      note($sformatf("appends held after %0d writes, POOL_COUNT %0d", model.host_writes, value));

      // Free frames by relocation. Four jobs of two small blocks share one staging frame, so their drain frees three
      // frames. Jobs of more blocks would each fill a staging frame of eight blocks and free none on balance.
      note("relocation while appends wait");
      writes_before = model.host_writes;
      foreach (pair_frames[f])
        list_job(pair_frames[f]);
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
      wait_jobs_done(300);
      cycles(200);
      if (model.host_writes == writes_before)
        fail("appends did not resume after relocation freed frames");

      // refill from the free list
      note("refill from the free list");
      for (int round = 0; round < 60 && (host_queue.size() > 0 || busy_tags() > 0); round++) begin
        writes_before = model.host_writes;
        cycles(300);
        if (model.host_writes == writes_before && busy_tags() > 0)
          give_frames(32);
      end
      wait_idle(20000, "appends after refill");

      // spill and refill
      note("spill above the high-water mark");
      give_frames(40);
      cycles(600);
      set_marks({6'd0, 10'd8, 6'd0, 10'd4});
      cycles(600);
      reg_read(REG_POOL_COUNT, value);
      if (value > 8)
        fail($sformatf("POOL_COUNT %0d above the high-water mark 8 after spills", value));
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT after spills");
      set_marks(MARKS_RESET);
      cycles(600);
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT after refills");
      full_pool_case();
      full_pool_return_case();
      full_pool_push_wait_case();

      traffic_read_percent = 40;
      traffic_grow_percent = 40;
      traffic_on = 1;
      if (traffic_flush) begin
        start_random_jobs(3);
        cycles(500);
        flush();
        cycles(1000);
      end else begin
        cycles(1500);
      end
      final_checks();
    endtask

    // Ordering run
    task test_ordering();
      block_list_t hot_few;

      start_run();
      configure(256, MARKS_RESET);
      add_pairs(200, 3, 85, 96, -1);
      hot_blocks = added_blocks;
      full_rate();
      warm(hot_blocks);
      fabric_read_latency_min = 1;
      fabric_read_latency_max = 70;
      fabric_cmd_ready_percent = 90;

      // read after write
      note("read after write at short distances");
      for (int d = 0; d <= 8; d++)
        for (int k = 0; k < 4; k++) begin
          bit [26:0] number;
          number = hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)];
          issue(make_write(number, (k % 2 == 1) ? grow_units(number) : shrink_units(number)));
          for (int i = 0; i < d; i++)
            issue(make_read(hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)]));
          issue(make_read(number));
          issue(make_write(number, grow_units(number)));
          issue(make_read(number));
        end
      wait_idle(40000, "read after write");
      held_command_case();
      forward_under_stall_case();
      response_credit_case();

      // hammer a few blocks
      note("overlapping traffic on a few blocks");
      for (int i = 0; i < 16; i++)
        hot_few.push_back(hot_blocks[i]);
      traffic_blocks = hot_few;
      traffic_read_percent = 50;
      traffic_depth = 8;
      traffic_on = 1;
      cycles(2000);
      traffic_on = 0;
      traffic_blocks.delete();
      wait_idle(20000, "hot set");

      // read during relocation
      note("reads during relocation");
      traffic_read_percent = 85;
      traffic_on = 1;
      start_random_jobs(6);
      cycles(2500);
      final_checks();
    endtask

    // Core reset run
    task release_core_reset(host_request first);
      @(negedge pins.core_clk);
      core_reset_asserted = 0;
      core_release_ring_cycle = ring_cycle;
      repeat (3) @(posedge pins.core_clk);
      @(negedge pins.core_clk);
      if (first != null)
        issue(first);
    endtask

    task test_reset_core();
      bit [49:0] fields_before[bit [26:0]];
      ring_access during;
      ring_access crossing;
      ring_access first_ring;
      host_request first;
      block_list_t candidates;
      int waited;

      start_run();
      configure(192, MARKS_RESET);
      add_pairs(200, 2, 90, 64, -1);
      hot_blocks = added_blocks;
      full_rate();
      warm(hot_blocks);
      traffic_read_percent = 50;
      traffic_on = 1;
      start_random_jobs(2);
      cycles(1500);
      traffic_on = 0;
      wait_jobs_done(200);
      wait_idle(20000, "traffic");

      // reset after a flush
      note("planned core reset");
      read_back();
      flush();
      wait_idle(20000, "flush");
      foreach (model.blocks[n])
        fields_before[n] = model.blocks[n].fields();
      @(negedge pins.core_clk);
      core_reset_asserted = 1;
      core_reset_epoch++;
      cycles(8);
      during = new();
      during.address = REG_ID;
      ring_wait(during);
      if (during.status != 2'd1 || during.read_data != 0)
        fail($sformatf("ring read during core reset gave status %0d data %0h", during.status, during.read_data));
      model.clear_traffic();
      model.resync_from_dram();
      foreach (fields_before[n])
        if (model.blocks[n].fields() != fields_before[n])
          fail($sformatf("block %0h after the flush: table gives %0h, the engine had %0h", n,
                         model.blocks[n].fields(), fields_before[n]));
      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
      first = make_read(candidates[0]);
      release_core_reset(first);
      first_ring = new();
      first_ring.address = REG_STATUS;
      ring_wait(first_ring);
      wait_clearing();
      reg_expect(REG_CONTROL, 32'h1, "CONTROL after reset");
      reg_expect(REG_FREE_COUNT, 32'h0, "FREE_COUNT after reset");
      reg_expect(REG_POOL_MARKS, MARKS_RESET, "POOL_MARKS after reset");
      wait_idle(5000, "first read after reset");
      reset_during_access_case();
      configure(128, MARKS_RESET);

      // reset in mid-traffic
      note("core reset in mid-traffic");
      traffic_read_percent = 45;
      traffic_on = 1;
      cycles(300);
      waited = 0;
      while ((fabric_returns_pending == 0 || host_queue.size() == 0) && waited < 2000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      crossing = new();
      crossing.address = REG_FREE_BASE;
      ring_queue.push_back(crossing);
      cycles($urandom_range(40, 0));
      traffic_on = 0;
      @(negedge pins.core_clk);
      core_reset_asserted = 1;
      core_reset_epoch++;
      host_queue.delete();
      cycles(30);
      during = new();
      during.write = 1;
      during.address = REG_TABLE_BASE;
      during.data = 32'h00000123;
      ring_wait(during);
      if (during.status != 2'd1 || during.read_data != 0)
        fail($sformatf("ring write during core reset gave status %0d data %0h", during.status, during.read_data));
      waited = 0;
      while (!crossing.done && waited < 3000) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (!crossing.done)
        fail("ring read cut by a core reset never completed");
      else if (!(crossing.status == 2'd0 && crossing.read_data == 32'(FREE_LIST_FRAME)) &&
               !(crossing.status == 2'd1 && crossing.read_data == 0))
        fail($sformatf("ring read of FREE_BASE across a core reset gave status %0d data %0h", crossing.status,
                       crossing.read_data));
      model.clear_traffic();
      model.resync_from_dram();
      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
      first = make_write(candidates[0], same_units(candidates[0]));
      release_core_reset(first);
      first_ring = new();
      first_ring.write = 1;
      first_ring.address = REG_LOG_MASK;
      first_ring.data = 32'd255;
      ring_queue.push_back(first_ring);
      wait_clearing();
      reg_expect(REG_TABLE_BASE, 32'h0, "TABLE_BASE after reset");
      configure(128, MARKS_RESET);
      wait_idle(5000, "first write after reset");

      traffic_read_percent = 55;
      traffic_on = 1;
      start_random_jobs(2);
      cycles(1500);
      final_checks();
    endtask

    // Pulse the core reset while a ring read of ID is open. The pin is low for just over two ring periods, so the
    // synchronized core reset lasts 20 core cycles. Placed to start a few picoseconds more than one ring period
    // before a ring edge, it is sampled by the node at that edge alone, k ring cycles after the node took the read.
    task reset_during_access_case();
      real core_period;
      real ring_period;
      real core_edge;
      int ratio;
      case_start("core reset pulse during a ring read");
      @(posedge pins.core_clk);
      core_edge = $realtime;
      @(posedge pins.core_clk);
      core_period = $realtime - core_edge;
      core_edge = $realtime;
      @(posedge pins.ring_clk);
      ring_period = $realtime;
      @(posedge pins.ring_clk);
      ring_period = $realtime - ring_period;
      ratio = int'(ring_period / core_period - 0.5);
      for (int k = 1; k <= 6; k++) begin
        ring_access a;
        ring_access after;
        real sample_time;
        real offset;
        real fall_time;
        longint slot_cycle;
        longint sample_cycle;
        longint formed_cycle;
        bit found;

        // find a ring edge within 12 ps of a core edge, two edges for the read to reach the node and k more
        found = 0;
        for (int edge_count = 0; edge_count < 400 && !found; edge_count++) begin
          @(posedge pins.ring_clk);
          sample_time = $realtime + real'(2 + k) * ring_period;
          offset = sample_time - core_edge;
          offset = offset - core_period * $floor(offset / core_period + 0.5);
          found = (offset > 0.002 && offset < 0.012) || (offset < -0.002 && offset > -0.012);
        end
        if (!found) begin
          fail("no ring edge close enough to a core edge for a one-sample reset");
          return;
        end

        // send the read, pulse the pin
        @(negedge pins.ring_clk);
        slot_cycle = ring_cycle;
        a = new();
        a.address = REG_ID;
        ring_queue.push_back(a);
        fall_time = sample_time - offset - real'(ratio + 2) * core_period + 0.01;
        core_reset_pulse_start_ns = fall_time;
        core_reset_pulse_ns = 2.0 * ring_period + 0.002;
        #(fall_time - $realtime);
        core_reset_epoch++;
        #(sample_time - $realtime + 0.1);
        sample_cycle = cycle;
        #(fall_time + core_reset_pulse_ns + 0.1 - $realtime);
        core_release_ring_cycle = ring_cycle;
        if (a.send_ring_cycle != slot_cycle) begin
          fail($sformatf("k %0d: the read left in ring cycle %0d, planned %0d", k, a.send_ring_cycle, slot_cycle));
          return;
        end
        ring_wait(a);
        note($sformatf("k %0d: read of ID answered with status %0d data %0h, %0d cycles after the reset's ring sample",
                       k, a.status, a.read_data, a.done_cycle - sample_cycle));
        // A response that leaves the node at the edge where the node first acts on the reset was formed before it.
        formed_cycle = sample_cycle + longint'(3.0 * ring_period / core_period) + 1;
        if (!(a.status == 2'd1 && a.read_data == 0) &&
            !(a.status == 2'd0 && a.read_data == ID_VALUE && a.done_cycle <= formed_cycle))
          fail($sformatf("k %0d: ring read of ID with a core reset after its request gave status %0d data %0h", k,
                         a.status, a.read_data));

        // the ring works once the core has left reset
        model.clear_traffic();
        model.resync_from_dram();
        repeat (6) @(posedge pins.ring_clk);
        after = new();
        after.address = REG_ID;
        ring_wait(after);
        if (after.status != 2'd0 || after.read_data != ID_VALUE)
          fail($sformatf("k %0d: ring read of ID after the reset gave status %0d data %0h", k, after.status,
                         after.read_data));
        wait_clearing();
      end
      case_end();
    endtask

    // Ring reset run
    task test_reset_ring();
      ring_access cut;
      ring_access first;
      bit [31:0] value;
      bit [31:0] marks_new;

      start_run();
      configure(192, MARKS_RESET);
      full_rate();
      flush_squash_case();
      add_pairs(200, 2, 90, 64, -1);
      hot_blocks = added_blocks;
      warm(hot_blocks);
      traffic_read_percent = 50;
      traffic_on = 1;
      start_random_jobs(2);

      for (int round = 0; round < 4; round++) begin
        note($sformatf("ring reset %0d", round));
        marks_new = (round % 2 == 0) ? 32'h01B00038 : MARKS_RESET;
        cut = new();
        cut.write = 1;
        cut.address = REG_POOL_MARKS;
        cut.data = marks_new;
        ring_queue.push_back(cut);
        repeat ($urandom_range(6, 0)) @(posedge pins.ring_clk);
        @(negedge pins.ring_clk);
        ring_reset_asserted = 1;
        repeat (8) @(posedge pins.ring_clk);
        @(negedge pins.ring_clk);
        ring_reset_asserted = 0;
        repeat (3) @(posedge pins.ring_clk);
        @(negedge pins.ring_clk);
        first = new();
        first.address = REG_ID;
        ring_queue.push_back(first);
        ring_wait(first);
        if (first.lost || first.status != 0 || first.read_data != ID_VALUE)
          fail($sformatf("first ring read after the ring reset gave status %0d data %0h", first.status,
                         first.read_data));
        reg_read(REG_POOL_MARKS, value);
        if (value != marks_new && value != pool_marks_value)
          fail($sformatf("POOL_MARKS reads %0h after a cut write of %0h over %0h", value, marks_new, pool_marks_value));
        if (!cut.lost && cut.done && cut.status == 0 && value != marks_new)
          fail("a completed ring write did not reach POOL_MARKS");
        pool_marks_value = value;
        reg_expect(REG_TABLE_BASE, 32'h0, "TABLE_BASE after ring reset");
        reg_expect(REG_FREE_BASE, 32'(FREE_LIST_FRAME), "FREE_BASE after ring reset");
        reg_expect(REG_JOB_BASE, 32'(JOB_FRAME), "JOB_BASE after ring reset");
        reg_expect(REG_LOG_BASE, 32'(LOG_FRAME), "LOG_BASE after ring reset");
        reg_expect(REG_LOG_MASK, 32'd255, "LOG_MASK after ring reset");
        reg_expect(REG_JOB_MASK, 32'd15, "JOB_MASK after ring reset");
        reg_expect(REG_CONTROL, control_value, "CONTROL after ring reset");
        cycles(400);
      end
      final_checks();
    endtask

    // Error run
    task test_errors();
      bit [7:0] read_only[$];
      bit [31:0] value;
      block_list_t candidates;
      host_request r;
      longint accepted;

      start_run();
      ring_foreign_percent = 30;
      ring_collisions = 1;

      // check reset values
      note("register reset values");
      reg_expect(REG_CONTROL, 32'h1, "CONTROL");
      reg_expect(REG_STATUS, 32'h0, "STATUS");
      reg_expect(REG_POOL_MARKS, MARKS_RESET, "POOL_MARKS");
      for (int a = 3; a <= 22; a++)
        if (8'(a) != REG_POOL_MARKS)
          reg_expect(8'(a), 32'h0, "reset value");

      // write read-only registers
      note("read-only and unlisted registers");
      read_only = '{REG_ID, REG_STATUS, REG_POOL_COUNT, REG_JOB_HEAD, REG_LOG_HEAD, REG_APPEND_FRAME, REG_APPEND_UNIT,
                    REG_HOST_READS, REG_HOST_WRITES, REG_MISSES, REG_COMMITS, REG_DROPS, REG_ERRORS, 8'h17, 8'h3C,
                    8'h80, 8'hFF};
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFFFFFF);
        reg_expect(read_only[i], (read_only[i] == REG_ID) ? ID_VALUE : 32'h0, "after a write");
      end

      // check unused bits
      note("unused register bits");
      reg_write(REG_TABLE_BASE, 32'hFFFFFFFF);
      reg_expect(REG_TABLE_BASE, 32'h01FFFFFF, "TABLE_BASE");
      reg_write(REG_FREE_BASE, 32'hFFFFFFFF);
      reg_expect(REG_FREE_BASE, 32'h01FFFFFF, "FREE_BASE");
      reg_write(REG_FREE_COUNT, 32'hFF000000);
      reg_expect(REG_FREE_COUNT, 32'h0, "FREE_COUNT");
      reg_write(REG_POOL_MARKS, 32'hFFFFFFFF);
      reg_expect(REG_POOL_MARKS, 32'h03FF03FF, "POOL_MARKS");
      reg_write(REG_JOB_BASE, 32'hFFFFFFFF);
      reg_expect(REG_JOB_BASE, 32'h01FFFFFF, "JOB_BASE");
      reg_write(REG_JOB_MASK, 32'hFFFFFFFF);
      reg_expect(REG_JOB_MASK, 32'h0000FFFF, "JOB_MASK");
      reg_write(REG_JOB_TAIL, 32'hFFFFFFFF);
      reg_expect(REG_JOB_TAIL, 32'h0000FFFF, "JOB_TAIL");
      reg_write(REG_LOG_BASE, 32'hFFFFFFFF);
      reg_expect(REG_LOG_BASE, 32'h01FFFFFF, "LOG_BASE");
      reg_write(REG_LOG_MASK, 32'hFFFFFFFF);
      reg_expect(REG_LOG_MASK, 32'h0000FFFF, "LOG_MASK");
      reg_write(REG_CONTROL, 32'hFFFFFFF9);
      reg_expect(REG_CONTROL, 32'h1, "CONTROL");
      reg_write(REG_JOB_TAIL, 32'h0);
      reg_write(REG_JOB_MASK, 32'h0);
      reg_write(REG_JOB_BASE, 32'h0);
      reg_write(REG_POOL_MARKS, MARKS_RESET);

      configure(192, MARKS_RESET);
      add_pairs(160, 2, 80, 96, -1);
      hot_blocks = added_blocks;
      full_rate();
      warm(hot_blocks);

      // write invalid lengths
      note("writes with invalid lengths");
      for (int i = 0; i < 24; i++) begin
        bit [26:0] number;
        number = hot_blocks[$urandom_range(hot_blocks.size() - 1, 0)];
        issue(make_write(number, (i % 6 == 5) ? 0 : error_units() | 129));
        issue(make_read(number));
        if (i % 3 == 0)
          issue(make_write(number, grow_units(number)));
        issue(make_write(number, (i % 4 == 0) ? 0 : 255));
        issue(make_read(number));
      end
      wait_idle(20000, "error writes");

      // disable host requests
      note("CONTROL.enable");
      control_value = 32'h4;
      reg_write(REG_CONTROL, control_value);
      accepted = model.host_reads + model.host_writes;
      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
      r = make_read(candidates[0]);
      issue(r);
      issue(make_write(candidates[1], same_units(candidates[1])));
      for (int i = 0; i < 300; i++) begin
        @(negedge pins.core_clk);
        if (pins.west_req_ready !== 1'b0) begin
          fail("pins.west_req_ready is 1 while CONTROL.enable is 0");
          break;
        end
      end
      if (model.host_reads + model.host_writes != accepted)
        fail("a host request was taken while CONTROL.enable was 0");
      control_value = 32'h5;
      reg_write(REG_CONTROL, control_value);
      wait_idle(5000, "requests after enable");

      // run mixed traffic
      note("mixed traffic with error writes");
      traffic_error_percent = 10;
      traffic_read_percent = 45;
      traffic_on = 1;
      start_random_jobs(2);
      for (int i = 0; i < 20; i++)
        reg_expect(REG_ID, ID_VALUE, "ID under traffic");
      cycles(1000);
      final_checks();
    endtask

    // Stall run
    task test_stalls();
      start_run();
      ring_foreign_percent = 20;
      ring_collisions = 1;
      configure(256, MARKS_RESET);
      add_pairs(160, 3, 85, 128, -1);
      hot_blocks = added_blocks;
      add_pairs(120, 7, 85, 48, -1);
      cold_blocks = added_blocks;
      fabric_cmd_ready_percent = 60;
      fabric_wdata_ready_percent = 60;
      fabric_rdata_valid_percent = 70;
      fabric_read_latency_min = 1;
      fabric_read_latency_max = 40;
      fabric_queue_depth = 12;
      host_req_gap_percent = 30;
      host_wdata_gap_percent = 30;
      host_wdata_delay_max = 3;
      host_rdata_ready_percent = 60;
      host_rsp_ready_percent = 50;
      host_early_data = 1;
      warm(hot_blocks);
      traffic_read_percent = 50;
      traffic_cold_percent = 20;
      traffic_error_percent = 3;
      traffic_depth = 6;
      traffic_on = 1;
      start_random_jobs(3);
      cycles(3000);
      flush();
      start_random_jobs(3);
      cycles(3000);
      final_checks();
    endtask

    // Mark the start and the outcome of a case
    function void case_start(string title);
      case_title = title;
      case_errors = error_count;
      note($sformatf("case %s: start", title));
    endfunction

    function void case_end();
      if (error_count == case_errors)
        note($sformatf("case %s: pass", case_title));
      else
        note($sformatf("case %s: fail, %0d mismatches", case_title, error_count - case_errors));
    endfunction

    // Wait for a request to complete, without failing
    task wait_completed(host_request r, int limit, output bit done);
      int waited;
      waited = 0;
      while (!r.completed && waited < limit) begin
        @(posedge pins.core_clk);
        waited++;
      end
      done = r.completed;
    endtask

    // Append one block of an unmapped pair and wait for it
    task append_and_wait(int units);
      host_request r;
      r = make_write(unmapped_block(), units);
      issue(r);
      wait_idle(5000, "append");
    endtask

    // Let every command pass east_cmd one at a time until a drain write waits there
    task stop_at_drain(output bit found);
      int waited;
      found = 0;
      waited = 0;
      while (waited < 5000) begin
        falling_edge();
        waited++;
        if (pins.east_cmd_valid === 1'b1 && pins.east_cmd_ready === 1'b0 && pins.east_cmd_write === 1'b1 &&
            pins.east_cmd_tag[15:13] == KIND_REPACK) begin
          found = 1;
          return;
        end
        fabric_cmd_stop = !(pins.east_cmd_valid === 1'b1 && pins.east_cmd_ready === 1'b0);
      end
    endtask

    // Fill the append frame until an append of 128 units no longer fits
    task top_up_append_frame();
      for (int i = 0; i < 4 && model.append_known && model.append_pointer + 128 <= 256 && model.append_count < 8; i++)
        append_and_wait((256 - model.append_pointer - 1 > 127) ? 127 : 256 - model.append_pointer - 1);
      if (!model.append_known || model.append_pointer + 128 <= 256)
        fail($sformatf("append frame still has room for 128 units at unit %0d", model.append_pointer));
    endtask

    // Growing write G waits for a frame while the pool is at its reserve, and write W to block B, one cycle
    // younger, is squashed with it. B holds the last lock of its job. Two one-block jobs drain into one frame, so
    // their commits free a frame and G resumes. W has not resolved when it is squashed, so it must leave B's lock
    // alone. B's commit then succeeds, and W replays to B's new location.
    task squashed_write_case(block_list_t fillers_warm);
      block_list_t candidates;
      host_request r;
      bit done;
      bit found;
      int fillers;
      int release_after;
      int held;
      string outcomes;
      case_start("write squashed behind a held growing write, on the last lock of its job");

      // Spill the pool down to eight frames, and refill nothing, so that few appends reach the reserve.
      set_marks({6'd0, 10'd8, 6'd0, 10'd0});
      cycles(300);

      // append until a write waits for a frame
      fillers = 0;
      done = 1;
      while (done && fillers < 80) begin
        r = make_write((fillers < fillers_warm.size()) ? fillers_warm[fillers] : unmapped_block(), 127);
        issue(r);
        wait_completed(r, 300, done);
        fillers++;
      end
      if (done) begin
        fail("no append waited for a frame after 80 appends");
        case_end();
        return;
      end
      note($sformatf("append %0d waits for a frame", fillers));

      // two one-block jobs drained into one frame free one frame
      begin
        bit [24:0] first_frame;
        bit [24:0] second_frame;
        ring_access tail_write;
        void'(single_block_frame(16, first_frame));
        void'(single_block_frame(16, second_frame));
        list_job(first_frame);
        tail_write = post_job(second_frame);
        wait_access(tail_write);
        wait_completed(r, 8000, done);
        if (!done) begin
          fail("the append waiting for a frame did not resume after two jobs freed one");
          give_frames(8);
        end
        wait_idle(20000, "append that waited for a frame");
      end
      top_up_append_frame();

      // sweep G from five cycles before the drain is taken to five after
      release_after = 5;
      held = 0;
      outcomes = "";
      for (int k = 0; k <= release_after + 5; k++) begin
        bit [24:0] frame;
        bit [24:0] other_frame;
        bit [26:0] number;
        bit [26:0] grown;
        host_request g;
        host_request w;
        ring_access tail_write;
        longint base;
        number = single_block_frame(20, frame);
        void'(single_block_frame(12, other_frame));
        mapped_blocks(hot_blocks, 1, 100, -1, candidates);
        grown = candidates[$urandom_range(candidates.size() - 1, 0)];
        warm_block(number);
        warm_block(grown);
        g = make_write(grown, 128);
        w = make_write(number, same_units(number));
        w.follow = g;
        w.follow_gap = 1;

        // hold the drain of both jobs on east_cmd, and place G k cycles behind
        falling_edge();
        fabric_cmd_stop = 1;
        list_job(other_frame);
        tail_write = post_job(frame);
        stop_at_drain(found);
        if (!found) begin
          fail($sformatf("no drain write of block %0h came to east_cmd", number));
          fabric_cmd_stop = 0;
          break;
        end
        base = cycle;
        g.offer_not_before = base + k;
        issue(g);
        issue(w);
        while (cycle < base + release_after)
          falling_edge();
        fabric_cmd_stop = 0;
        wait_access(tail_write);
        wait_completed(g, 6000, done);
        if (!done) begin
          fail($sformatf("growing write %0d cycles after the drain did not resume after its jobs freed a frame", k));
          give_frames(8);
        end
        wait_idle(20000, "write squashed behind a held append");

        // W replays to the new location, and the commit stands
        if (w.expected_status != STATUS_IN_PLACE)
          fail($sformatf("write to block %0h behind a held append at offset %0d was not written in place", number,
                         int'(w.accept_cycle - drain_accept_cycle)));
        outcomes = {outcomes, check_relocation_outcome("write behind a held append", number, w,
                                                       int'(w.accept_cycle - drain_accept_cycle))};
        if (g.command_cycle - g.accept_cycle > 8) begin
          held++;
          outcomes = {outcomes, " held,"};
        end else begin
          outcomes = {outcomes, " taken,"};
        end
        top_up_append_frame();
      end
      note($sformatf("writes accepted%s cycles after the drain write", outcomes));
      if (held == 0)
        fail("no growing write of the sweep waited for a frame, so the case did not run");
      set_marks(MARKS_RESET);
      case_end();
    endtask

    // Growing write G waits for a frame with two or three reads right behind it, so three or four host operations
    // wait and no request follows them. The jobs that free a frame start with a lookup that misses, which takes
    // the lowest free replay slot, 3 or 4. That lookup must replay during the hold, because a held host operation
    // never replays before the hold ends.
    task lookup_miss_in_hold_case(int read_count);
      bit [26:0] read_blocks[$];
      host_request g;
      host_request reads[$];
      block_list_t candidates;
      bit [31:0] status;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      bit done;
      bit planned;
      bit read_completed;
      int appends;
      longint posted_cycle;
      string count_word;
      string taken;
      count_word = read_count == 2 ? "two" : "three";
      case_start($sformatf("lookup that misses while a growing write and %s reads wait for a frame", count_word));

      // warm reads
      mapped_blocks(hot_blocks, 1, 128, -1, candidates);
      if (candidates.size() < read_count) begin
        fail($sformatf("only %0d mapped blocks to read", candidates.size()));
        case_end();
        return;
      end
      read_blocks.delete();
      for (int i = 0; i < read_count; i++) begin
        read_blocks.push_back(candidates[i]);
        warm_block(candidates[i]);
      end

      // Spill the pool down to eight frames, and refill nothing
      set_marks({6'd0, 10'd8, 6'd0, 10'd0});
      cycles(300);

      // append with reads behind until an append waits for a frame
      appends = 0;
      done = 1;
      while (done && appends < 40) begin
        falling_edge();
        g = make_write(unmapped_block(), 127);
        reads.delete();
        foreach (read_blocks[i])
          reads.push_back(make_read(read_blocks[i]));
        issue(g);
        foreach (reads[i])
          issue(reads[i]);
        wait_completed(g, 300, done);
        if (done)
          wait_hosts_done(300, "reads behind an append");
        appends++;
      end
      if (done) begin
        fail("no append waited for a frame after 40 appends");
        case_end();
        return;
      end

      // reads taken in the cycles right after the append
      planned = 1;
      read_completed = 0;
      taken = "";
      foreach (reads[i]) begin
        if (reads[i].accept_cycle - g.accept_cycle != i + 1)
          planned = 0;
        if (reads[i].completed)
          read_completed = 1;
        if (i > 0)
          taken = {taken, i == reads.size() - 1 ? string'(" and ") : string'(", ")};
        taken = {taken, $sformatf("%0d", int'(reads[i].accept_cycle - g.accept_cycle))};
      end
      note($sformatf("append %0d waits for a frame, reads taken %s cycles after it", appends, taken));
      if (!planned)
        fail($sformatf("the reads were not taken in the %s cycles after the append, so the case did not run as planned",
                       count_word));
      reg_read(REG_STATUS, status);
      if (!status[3])
        fail($sformatf("STATUS %0h does not show the append waiting for a frame", status));
      if (read_completed)
        fail("a read behind the append that waits for a frame completed before it");

      // Two one-block jobs of blocks that no request has read, so their lookups miss. Drained into one frame,
      // they free one frame.
      reg_read(REG_MISSES, misses_before);
      begin
        bit [24:0] first_frame;
        bit [24:0] second_frame;
        ring_access tail_write;
        void'(single_block_frame(16, first_frame));
        void'(single_block_frame(16, second_frame));
        list_job(first_frame);
        posted_cycle = cycle;
        tail_write = post_job(second_frame);
        wait_access(tail_write);
      end

      // the held append resumes once the commits free a frame
      wait_completed(g, 4000, done);
      if (!done) begin
        fail("the append waiting for a frame did not resume in 4000 cycles after two jobs with missing lookups");
        set_marks(MARKS_RESET);
        give_frames(8);
      end else begin
        note($sformatf("append resumed %0d cycles after the jobs were posted", int'(g.command_cycle - posted_cycle)));
      end
      wait_idle(8000, "append and reads that waited for a frame");

      // the jobs' lookups missed
      reg_read(REG_MISSES, misses_after);
      if (misses_after == misses_before)
        fail("no lookup missed after the jobs were posted, so the case did not run");
      note($sformatf("%0d misses after the jobs were posted", misses_after - misses_before));
      set_marks(MARKS_RESET);
      case_end();
    endtask

    // Growing writes A and B of one block at edges 0 and 1. The operation at edge 3 reads their bank, so A's
    // word is posted. Those at edges 4 and 5 read the other bank, so B could go straight into the macro. B's word
    // must replace A's posted word, or A's would retire over it later.
    task grow_twice_around_bank(int edge_two, bit bank);
      block_list_t found;
      block_list_t same_bank;
      block_list_t other_bank;
      bit used_pair[bit [25:0]];
      bit [26:0] number;
      bit [26:0] neighbor;
      host_request a;
      host_request b;
      host_request second;
      host_request third;
      host_request fourth;
      host_request fifth;
      host_request back;
      bit second_late;
      int units_a;
      int units_b;
      same_bank.delete();
      other_bank.delete();
      used_pair.delete();
      mapped_blocks(hot_blocks, 1, 100, -1, found);
      found.shuffle();
      foreach (found[i]) begin
        if (used_pair.exists(found[i][26:1]))
          continue;
        if (model.get_block(found[i] ^ 27'd1).relocation != RELOCATION_NONE)
          continue;
        used_pair[found[i][26:1]] = 1;
        if (found[i][1] == bank && same_bank.size() < 2)
          same_bank.push_back(found[i]);
        else if (found[i][1] != bank && other_bank.size() < 3)
          other_bank.push_back(found[i]);
      end
      if (same_bank.size() < 2 || other_bank.size() < 3) begin
        fail("too few mapped blocks for growing writes around a busy bank");
        return;
      end
      number = same_bank[0];
      neighbor = same_bank[1];
      units_a = int'(model.get_block(number).length) + $urandom_range(8, 1);
      units_b = units_a + $urandom_range(8, 1);
      if (units_b > 128)
        units_b = 128;
      a = make_write(number, units_a);
      b = make_write(number, units_b);
      b.follow = a;
      b.follow_gap = 1;
      second = null;
      if (edge_two == 1)
        second = make_read(other_bank[2]);
      else if (edge_two == 2)
        second = make_write(other_bank[2], same_units(other_bank[2]));
      if (second != null) begin
        second.follow = a;
        second.follow_gap = 2;
      end
      third = make_read(neighbor);
      third.follow = a;
      third.follow_gap = 3;
      fourth = make_read(other_bank[0]);
      fourth.follow = a;
      fourth.follow_gap = 4;
      fifth = make_read(other_bank[1]);
      fifth.follow = a;
      fifth.follow_gap = 5;
      back = make_read(number);
      back.follow = a;
      back.follow_gap = 10;
      issue(a);
      issue(b);
      if (second != null)
        issue(second);
      issue(third);
      issue(fourth);
      issue(fifth);
      issue(back);
      issue(make_read(number ^ 27'd1));
      wait_idle(5000, "growing writes around a busy bank");
      second_late = 0;
      if (second != null)
        second_late = second.accept_cycle - a.accept_cycle != 2;
      if (b.accept_cycle - a.accept_cycle != 1 || third.accept_cycle - a.accept_cycle != 3 ||
          fourth.accept_cycle - a.accept_cycle != 4 || fifth.accept_cycle - a.accept_cycle != 5 || second_late)
        fail($sformatf("growing writes around a busy bank accepted at %0d, %0d, %0d, %0d behind the first, planned 1, 3, 4, 5",
                       b.accept_cycle - a.accept_cycle, third.accept_cycle - a.accept_cycle,
                       fourth.accept_cycle - a.accept_cycle, fifth.accept_cycle - a.accept_cycle));
      if (a.expected_status != STATUS_APPENDED || b.expected_status != STATUS_APPENDED)
        fail($sformatf("writes of block %0h growing to %0d and %0d units were not both appended", number, units_a,
                       units_b));
    endtask

    // The read behind each pair of writes checks B's location at once, and the table check after the run's final
    // flush checks B's version.
    task direct_write_case();
      case_start("growing writes of one block around a read of its bank");
      for (int variant = 0; variant < 6; variant++)
        grow_twice_around_bank(variant % 3, variant >= 3);
      case_end();
    endtask

    // A frame takes eight appended blocks at most, however small they are.
    task append_limit_case();
      case_start("at most eight appended blocks in a frame");
      small_append_frames.delete();
      foreach (small_sizes[s]) begin
        block_list_t appended;
        bit [24:0] frames[$];
        int counts[$];
        string text;
        appended.delete();
        frames.delete();
        counts.delete();
        for (int i = 0; i < 24; i++) begin
          bit [26:0] number;
          number = unmapped_block();
          appended.push_back(number);
          issue(make_write(number, small_sizes[s]));
        end
        wait_idle(20000, "small appends");

        // group the blocks by frame, in the order of the appends
        foreach (appended[i]) begin
          block_state b;
          b = model.get_block(appended[i]);
          if (frames.size() == 0 || frames[frames.size() - 1] != b.frame) begin
            frames.push_back(b.frame);
            counts.push_back(0);
          end
          counts[counts.size() - 1]++;
        end
        text = "";
        foreach (counts[i])
          text = {text, $sformatf(" %0d", counts[i])};
        note($sformatf("appends of %0d units took frames with%s blocks", small_sizes[s], text));

        // Every frame between the first and the last takes eight and retires with the rest.
        for (int i = 1; i + 1 < frames.size(); i++) begin
          if (counts[i] != 8)
            fail($sformatf("append frame %0h took %0d blocks of %0d units, expected 8", frames[i], counts[i],
                           small_sizes[s]));
          if (!model.retire_units.exists(frames[i]))
            fail($sformatf("append frame %0h got no retire record", frames[i]));
          else if (model.retire_units[frames[i]] != 256 - 8 * small_sizes[s])
            fail($sformatf("retire record of append frame %0h gives %0d units, expected %0d", frames[i],
                           model.retire_units[frames[i]], 256 - 8 * small_sizes[s]));
          else
            small_append_frames.push_back(frames[i]);
        end
      end
      case_end();
    endtask

    // Small blocks from several jobs fill staging frames of eight blocks at most. The model checks
    // each staging place against the order of the repack reads when the frame's retire record comes.
    task staging_limit_case();
      block_list_t listed;
      bit [24:0] sources[$];
      int counts[bit [24:0]];
      string text;
      case_start("at most eight blocks in a staging frame");
      listed.delete();
      counts.delete();
      sources = small_append_frames;
      for (int f = 0; f < 4; f++) begin
        start_pack_frame();
        job_source_used[pack_frame] = 1;
        for (int i = 0; i < 3; i++) begin
          int set_index;
          bit [25:0] pair;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(20, 4));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
        end
        sources.push_back(pack_frame);
      end
      foreach (sources[f]) begin
        block_list_t live;
        live = model.live_blocks(sources[f]);
        foreach (live[i])
          listed.push_back(live[i]);
        list_job(sources[f]);
      end
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
      wait_jobs_done(300);
      wait_idle(20000, "jobs of small blocks");

      // count the blocks in each destination
      foreach (listed[i]) begin
        block_state b;
        b = model.get_block(listed[i]);
        if (b.outcome != 1 || !b.located) begin
          fail($sformatf("block %0h of a small-block job was not committed to a known place", listed[i]));
          continue;
        end
        if (!counts.exists(b.frame))
          counts[b.frame] = 0;
        counts[b.frame]++;
      end
      text = "";
      foreach (counts[f]) begin
        text = {text, $sformatf(" %0d", counts[f])};
        if (counts[f] > 8)
          fail($sformatf("destination frame %0h holds %0d blocks of small-block jobs", f, counts[f]));
      end
      note($sformatf("%0d jobs with %0d blocks went to frames of%s blocks", sources.size(), listed.size(), text));
      case_end();
    endtask

    // Jobs posted together, whose blocks fit in one frame, share one staging frame. Slow descriptor reads let the
    // first job's lookups finish before the next descriptor arrives, and the frame must stay open meanwhile.
    task shared_staging_case();
      int latency_min;
      int latency_max;
      int layouts[4][$];
      case_start("jobs posted together share a staging frame");
      latency_min = fabric_read_latency_min;
      latency_max = fabric_read_latency_max;
      fabric_read_latency_min = 24;
      fabric_read_latency_max = 32;
      layouts[0] = '{1, 1};
      layouts[1] = '{1, 2};
      layouts[2] = '{2, 1};
      layouts[3] = '{3, 3};
      foreach (layouts[l]) begin
        block_list_t members;
        bit [24:0] destination;
        members.delete();
        foreach (layouts[l][j]) begin
          start_pack_frame();
          job_source_used[pack_frame] = 1;
          for (int i = 0; i < layouts[l][j]; i++) begin
            int set_index;
            bit [25:0] pair;
            do
              set_index = $urandom_range(511, 0);
            while (set_pairs[set_index] >= 3);
            pair = new_pair(set_index);
            place_block({pair, 1'b0}, $urandom_range(12, 4));
            void'(model.get_block({pair, 1'b1}));
            model.store_table_word(pair);
            members.push_back({pair, 1'b0});
          end
          list_job(pack_frame);
        end
        warm(members);
        reg_write(REG_JOB_TAIL, 32'(model.job_tail));
        wait_jobs_done(200);
        wait_idle(20000, "jobs posted together");
        destination = model.get_block(members[0]).frame;
        foreach (members[i])
          if (!model.get_block(members[i]).located || model.get_block(members[i]).frame != destination)
            fail($sformatf("blocks %0h and %0h of jobs posted together went to frames %0h and %0h", members[0],
                           members[i], destination, model.get_block(members[i]).frame));
      end
      fabric_read_latency_min = latency_min;
      fabric_read_latency_max = latency_max;
      case_end();
    endtask

    // Check that every block of some jobs has had its commit or drop record
    function bit all_resolved(block_list_t blocks);
      foreach (blocks[i])
        if (model.get_block(blocks[i]).outcome == 0)
          return 0;
      return 1;
    endfunction

    // More jobs than job slots, each with small blocks. The lock table fills, and a staging frame must still
    // close, so that the repack ends, its frames are freed and host requests keep flowing.
    task small_blocks_case(int min_units, int max_units, int blocks_per_job, int jobs);
      block_list_t listed;
      block_list_t busy;
      longint accepted;
      int waited;
      int low;
      int longest;
      string noun;
      string sizes;
      noun = "blocks";
      if (blocks_per_job == 1)
        noun = "block";
      sizes = $sformatf("%0d to %0d", min_units, max_units);
      if (min_units == max_units)
        sizes = $sformatf("%0d", min_units);
      case_start($sformatf("more jobs than job slots, %0d jobs of %0d %s of %s units", jobs, blocks_per_job, noun,
                           sizes));
      listed.delete();
      for (int j = 0; j < jobs; j++) begin
        start_pack_frame();
        job_source_used[pack_frame] = 1;
        for (int i = 0; i < blocks_per_job; i++) begin
          int set_index;
          bit [25:0] pair;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(max_units, min_units));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          listed.push_back({pair, 1'b0});
        end
        list_job(pack_frame);
      end
      warm(listed);

      // host traffic on other blocks while the jobs run
      mapped_blocks(hot_blocks, 1, 128, -1, busy);
      while (busy.size() > 16)
        void'(busy.pop_back());
      traffic_blocks = busy;
      traffic_read_percent = 50;
      traffic_same_only = 1;
      traffic_depth = 2;
      traffic_on = 1;
      accepted = model.host_reads + model.host_writes;
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));

      // watch west_req_ready while requests wait
      waited = 0;
      low = 0;
      longest = 0;
      while (!all_resolved(listed) && waited < 30000) begin
        @(posedge pins.core_clk);
        waited++;
        if (host_queue.size() > 0 && pins.west_req_ready !== 1'b1)
          low++;
        else
          low = 0;
        if (low > longest)
          longest = low;
      end
      traffic_on = 0;
      traffic_same_only = 0;
      traffic_blocks.delete();
      if (!all_resolved(listed))
        fail($sformatf("jobs of small blocks still had locks after %0d cycles", waited));
      wait_jobs_done(200);
      wait_idle(20000, "jobs of small blocks");
      note($sformatf("%0d jobs done in %0d cycles, %0d host requests taken meanwhile, west_req_ready low for %0d cycles at most",
                     jobs, waited, model.host_reads + model.host_writes - accepted, longest));
      // A request may wait while freed-space records queue behind drain data on east_wdata, but not for long.
      if (longest > 2000)
        fail($sformatf("west_req_ready stayed 0 for %0d cycles while host requests waited", longest));
      if (model.host_reads + model.host_writes == accepted)
        fail("no host request was taken while the jobs of small blocks ran");
      foreach (listed[i])
        if (model.get_block(listed[i]).outcome != 1)
          fail($sformatf("block %0h of a small-block job was not committed", listed[i]));
      check_frame_count();
      case_end();
    endtask

    // An append frame filled exactly to unit 256 retires with a record of 0 units.
    task append_exact_case();
      bit [24:0] frame;
      case_start("append frame filled to unit 256");

      // two blocks of 128 units
      for (int i = 0; i < 3 && !(model.append_pointer == 128 && model.append_count == 1); i++)
        append_and_wait(128);
      frame = model.append_frame;
      append_and_wait(128);
      append_and_wait(9);
      if (!model.retire_units.exists(frame) || model.retire_units[frame] != 0)
        fail($sformatf("append frame %0h filled by two blocks of 128 units got no retire record of 0 units", frame));

      // eight blocks of 32 units, which reach both limits at once
      for (int i = 0; i < 10 && !(model.append_pointer == 32 && model.append_count == 1); i++)
        append_and_wait(32);
      frame = model.append_frame;
      repeat (7)
        append_and_wait(32);
      append_and_wait(5);
      if (!model.retire_units.exists(frame) || model.retire_units[frame] != 0)
        fail($sformatf("append frame %0h filled by eight blocks of 32 units got no retire record of 0 units", frame));
      case_end();
    endtask

    // A lone job that fills a staging frame exactly retires it with a record of 0 units.
    task staging_exact_case();
      int layouts[3][$];
      case_start("staging frame filled to unit 256");
      layouts[0] = '{128, 128};
      layouts[1] = '{64, 64, 64, 64};
      layouts[2] = '{32, 32, 32, 32, 32, 32, 32, 32};
      foreach (layouts[l]) begin
        block_list_t members;
        bit [24:0] destination;
        members.delete();
        start_pack_frame();
        job_source_used[pack_frame] = 1;
        foreach (layouts[l][i]) begin
          int set_index;
          bit [25:0] pair;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, layouts[l][i]);
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          members.push_back({pair, 1'b0});
        end
        start_job(pack_frame);
        wait_jobs_done(200);
        wait_idle(20000, "job that fills a staging frame");
        destination = model.get_block(members[0]).frame;
        if (!model.get_block(members[0]).located || !model.retired_drains.exists(destination) ||
            model.retire_units[destination] != 0)
          fail($sformatf("staging frame of %0d blocks filled to unit 256 got no retire record of 0 units",
                         members.size()));
        else
          check_packed(members);
      end
      case_end();
    endtask

    // The pair of one block of a job is pushed out of the cache
    // while the job's repack reads wait, so that its commit misses. The staging retire record must follow the
    // replayed commit.
    task replayed_commit_case();
      int latency_min;
      int latency_max;
      bit ran;
      case_start("staging retire record behind a commit replayed after a miss");
      latency_min = fabric_read_latency_min;
      latency_max = fabric_read_latency_max;
      ran = 0;
      for (int attempt = 0; attempt < 4 && !ran; attempt++) begin
        block_list_t members;
        int set_index;
        bit [25:0] pair;
        longint fills_before;
        int waited;
        members.delete();
        fabric_read_latency_min = 4;
        fabric_read_latency_max = 8;
        do
          set_index = $urandom_range(511, 0);
        while (set_pairs[set_index] != 0);
        start_pack_frame();
        job_source_used[pack_frame] = 1;
        for (int i = 0; i < 3; i++) begin
          int other_set;
          if (i == 1) begin
            pair = new_pair(set_index);
          end else begin
            do
              other_set = $urandom_range(511, 0);
            while (set_pairs[other_set] >= 3);
            pair = new_pair(other_set);
          end
          place_block({pair, 1'b0}, $urandom_range(24, 6));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          members.push_back({pair, 1'b0});
        end
        warm(members);

        // lock the blocks and hold their reads
        fabric_hold_repack_reads = 1;
        start_job(pack_frame);
        waited = 0;
        while (!(model.get_block(members[0]).lock_seen_cycle >= 0 && model.get_block(members[1]).lock_seen_cycle >= 0 &&
                 model.get_block(members[2]).lock_seen_cycle >= 0) && waited < 5000) begin
          @(posedge pins.core_clk);
          waited++;
        end

        // push the pair out of its set
        for (int i = 0; i < 16; i++) begin
          bit [25:0] other;
          other = new_pair(set_index);
          void'(model.get_block({other, 1'b0}));
          void'(model.get_block({other, 1'b1}));
          model.store_table_word(other);
          issue(make_read({other, 1'b0}));
        end
        wait_hosts_done(5000, "reads that push a pair out of its set");

        // slow fills, so that the replay comes late
        model.watched_fill_address = model.table_address(members[1][26:1]);
        fills_before = model.watched_fills;
        fabric_read_latency_min = 30;
        fabric_read_latency_max = 40;
        fabric_hold_repack_reads = 0;
        wait_jobs_done(200);
        wait_idle(20000, "job with a commit behind a miss");
        ran = model.watched_fills > fills_before;
        note($sformatf("attempt %0d: the commit of block %0h %s", attempt, members[1], ran ? "missed" : "hit"));
        model.watched_fill_address = '1;
        foreach (members[i])
          if (model.get_block(members[i]).outcome != 1)
            fail($sformatf("block %0h of the job with a missing commit was not committed", members[i]));
      end
      fabric_read_latency_min = latency_min;
      fabric_read_latency_max = latency_max;
      if (!ran)
        fail("no commit missed in four attempts, so the case did not run");
      case_end();
    endtask

    // Growing write A, a growing write C of another pair one cycle later and a read B of A's block behind
    // them. east_cmd_ready is held low for ten cycles from about when C reaches the command register. B must read A's
    // new location.
    task forward_under_stall_case();
      block_list_t found;
      int ready_percent;
      string placed;
      case_start("read behind a growing write while east_cmd is held");
      placed = "";
      ready_percent = fabric_cmd_ready_percent;
      fabric_cmd_ready_percent = 100;
      for (int gap = 2; gap <= 3; gap++)
        for (int shift = -1; shift <= 2; shift++) begin
          bit [26:0] number;
          bit [26:0] other;
          host_request a;
          host_request c;
          host_request b;
          longint start;
          bit same_bank;

          // C's pair is in A's bank on every other round
          mapped_blocks(hot_blocks, 1, 100, -1, found);
          found.shuffle();
          number = found[0];
          other = number;
          same_bank = (shift + gap) % 2 == 0;
          foreach (found[i])
            if (found[i][26:1] != number[26:1] && (found[i][1] == number[1]) == same_bank) begin
              other = found[i];
              break;
            end
          if (other == number) begin
            fail("no second mapped block for the read behind a held growing write");
            break;
          end
          warm_block(number);
          warm_block(other);
          a = make_write(number, grow_units(number));
          c = make_write(other, grow_units(other));
          c.follow = a;
          c.follow_gap = 1;
          b = make_read(number);
          b.follow = a;
          b.follow_gap = gap;
          falling_edge();
          start = cycle + 3;
          a.offer_not_before = start;
          fabric_stall_from_cycle = start + 6 + shift;
          fabric_stall_cycles = 10;
          issue(a);
          issue(c);
          issue(b);
          wait_idle(5000, "read behind a held growing write");
          fabric_stall_from_cycle = -1;
          if (a.accept_cycle != start || c.accept_cycle != start + 1 || b.accept_cycle != start + gap)
            fail($sformatf("requests accepted at %0d, %0d, %0d cycles from the planned start, planned 0, 1, %0d",
                           a.accept_cycle - start, c.accept_cycle - start, b.accept_cycle - start, gap));
          placed = {placed, $sformatf(" %0d/%0d/%0d", shift, a.command_cycle - start, c.command_cycle - start)};
        end
      note($sformatf("stall from cycle 6 plus shift, and the first cycles of A and C on east_cmd, as shift/A/C:%s",
                     placed));
      fabric_cmd_ready_percent = ready_percent;
      case_end();
    endtask

    // Dirty all 2,048 cache locations, then flush while host reads miss. Each miss squashes the flush steps in
    // flight at whatever step the sweep has reached, and the sweep must go on from its last resolved step. Every
    // dirty word is then written back, by its flush step or as the victim of a miss.
    task flush_squash_case();
      bit [25:0] dirty_pairs[$];
      bit [25:0] miss_pairs[$];
      bit [31:0] status;
      longint start;
      int missing;
      int repeated;
      int reads;
      bit flushing;
      case_start("flush under squashes");

      // map four pairs in every set, and one more to miss on
      for (int s = 0; s < 512; s++)
        for (int p = 0; p < 5; p++) begin
          bit [25:0] pair;
          do
            pair = {17'($urandom), 9'(s)};
          while (model.blocks.exists({pair, 1'b0}) || model.blocks.exists({pair, 1'b1}));
          place_block({pair, 1'b0}, 1);
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          if (p < 4)
            dirty_pairs.push_back(pair);
          else
            miss_pairs.push_back(pair);
        end
      miss_pairs.shuffle();

      // write every pair once, which fills every way of the cold cache with a dirty word
      fabric_read_latency_min = 1;
      fabric_read_latency_max = 2;
      foreach (dirty_pairs[i])
        issue(make_write({dirty_pairs[i], 1'b0}, 1));
      wait_idle(200000, "writes to every cache location");
      fabric_read_latency_min = 4;
      fabric_read_latency_max = 8;

      // flush with a missing read every 20 to 50 cycles
      model.pair_writebacks.delete();
      reads = 0;
      flushing = 1;
      fork
        begin
          reg_write(REG_CONTROL, control_value | 32'h2);
          start = access_first_send;
          do
            reg_read(REG_STATUS, status);
          while (status[0] && cycle - start < 100000);
          if (status[0])
            fail($sformatf("STATUS.flush_busy still 1 after %0d cycles of flush under misses", cycle - start));
          flushing = 0;
        end
        while (flushing) begin
          cycles($urandom_range(50, 20));
          if (flushing && reads < miss_pairs.size()) begin
            issue(make_read({miss_pairs[reads], 1'b0}));
            reads++;
          end
        end
      join
      wait_idle(20000, "reads during the flush");
      note($sformatf("flush under %0d missing reads done in %0d cycles", reads, cycle - start));

      // a write-back for every dirty word, none for the words that the misses filled
      // A victim that a flush step reaches between the victim read and the fill is written back twice, which the
      // specification allows, so only a missing write-back counts.
      missing = 0;
      repeated = 0;
      foreach (dirty_pairs[i]) begin
        int count;
        count = model.pair_writebacks.exists(dirty_pairs[i]) ? model.pair_writebacks[dirty_pairs[i]] : 0;
        if (count > 1)
          repeated++;
        if (count == 0) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("dirty pair %0h not written back by the flush", dirty_pairs[i]));
        end
      end
      foreach (miss_pairs[i])
        if (model.pair_writebacks.exists(miss_pairs[i]))
          fail($sformatf("clean pair %0h written back by the flush", miss_pairs[i]));
      if (missing > 0)
        fail($sformatf("%0d of 2048 dirty pairs not written back by the flush", missing));
      note($sformatf("every dirty pair written back, %0d of them twice", repeated));
      check_table();
      case_end();
    endtask

    // Hold east_cmd_ready low for 100 cycles while appending host writes and the commits of a drain fill the
    // freed-space log queue. The stall starts a few cycles after the drain write in each round, so that the queue
    // fills at different points of the commits. The model checks every record as it arrives, and the records of
    // the host writes must reach the log ring in the order of the writes.
    task log_pressure_case();
      case_start("freed-space log under east back-pressure");
      for (int round = 0; round < 8; round++) begin
        block_list_t members;
        block_list_t movers;
        log_expectation wanted[$];
        log_expectation found[$];
        bit [24:0] source;
        longint head_before;
        int waited;
        bit seen;

        // one job of two small blocks, and ten small blocks to move
        start_pack_frame();
        source = pack_frame;
        job_source_used[source] = 1;
        for (int i = 0; i < 2; i++) begin
          bit [25:0] pair;
          int set_index;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(6, 2));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          members.push_back({pair, 1'b0});
        end
        start_pack_frame();
        for (int i = 0; i < 10; i++) begin
          bit [25:0] pair;
          int set_index;
          do
            set_index = $urandom_range(511, 0);
          while (set_pairs[set_index] >= 3);
          pair = new_pair(set_index);
          place_block({pair, 1'b0}, $urandom_range(6, 2));
          void'(model.get_block({pair, 1'b1}));
          model.store_table_word(pair);
          movers.push_back({pair, 1'b0});
        end
        warm(members);
        warm(movers);
        head_before = model.log_head;

        // wait for the drain write
        void'(post_job(source));
        waited = 0;
        seen = 0;
        while (!seen && waited < 5000) begin
          falling_edge();
          waited++;
          seen = pins.east_cmd_valid === 1'b1 && pins.east_cmd_ready === 1'b1 && pins.east_cmd_write === 1'b1 &&
                 pins.east_cmd_tag[15:13] == KIND_REPACK;
        end
        if (!seen)
          fail($sformatf("round %0d: no drain write on east_cmd", round));

        // stall east_cmd while the writes move their blocks
        foreach (movers[i]) begin
          block_state b;
          log_expectation e;
          b = model.get_block(movers[i]);
          e = new(REASON_MOVED, b.frame, int'(b.offset), int'(b.length), movers[i]);
          wanted.push_back(e);
          issue(make_write(movers[i], int'(b.length) + 1));
        end
        cycles(round % 6);
        fabric_stall_from_cycle = cycle + 1;
        fabric_stall_cycles = 100;
        cycles(101);
        fabric_stall_from_cycle = -1;
        wait_jobs_done(100);
        wait_idle(20000, "writes and drain under east back-pressure");

        // read the host records back from the log ring
        if (model.log_head - head_before > 256)
          fail($sformatf("round %0d: %0d log records, more than the ring holds", round, model.log_head - head_before));
        for (longint i = head_before; i < model.log_head; i++) begin
          bit [32:0] address;
          bit [255:0] record;
          bit [24:0] frame;
          bit [7:0] first;
          bit [8:0] units;
          bit [26:0] number;
          log_expectation e;
          address = unit_address(LOG_FRAME, 2 * int'(i & 255));
          record = {dram_read(address + 1), dram_read(address)};
          frame = record[24:0];
          first = record[32:25];
          units = record[41:33];
          number = record[71:45];
          if (int'(record[44:42]) == REASON_MOVED) begin
            e = new(REASON_MOVED, frame, int'(first), int'(units), number);
            found.push_back(e);
          end
        end
        if (found.size() != wanted.size())
          fail($sformatf("round %0d: %0d records of moved blocks in the log ring, expected %0d", round, found.size(),
                         wanted.size()));
        foreach (wanted[i])
          if (i < found.size() && (found[i].frame != wanted[i].frame || found[i].first != wanted[i].first ||
                                   found[i].units != wanted[i].units || found[i].block != wanted[i].block))
            fail($sformatf("round %0d: log record %0d of a moved block gives block %0h at %0h+%0d length %0d, expected block %0h at %0h+%0d length %0d",
                           round, i, found[i].block, found[i].frame, found[i].first, found[i].units,
                           wanted[i].block, wanted[i].frame, wanted[i].first, wanted[i].units));
      end
      case_end();
    endtask

    // Hold west_rsp_ready low while the host keeps requesting. Eight requests wait for their responses, one for
    // each response credit, and west_req_ready then stays low. After the release every request gets its response.
    task response_credit_case();
      block_list_t found;
      host_request requests[$];
      int low_cycles;
      int waited;
      int open;
      int most;
      case_start("response credits with west_rsp_ready held low");
      mapped_blocks(hot_blocks, 1, 16, -1, found);
      if (found.size() < 16) begin
        fail($sformatf("only %0d short mapped blocks for the response credit case", found.size()));
        return;
      end
      for (int i = 2; i < 16; i += 3)
        found[i] = unmapped_block();
      warm(found);
      host_rsp_ready_percent = 0;
      cycles(2);
      for (int i = 0; i < 16; i++) begin
        host_request r;
        r = (i % 3 == 2) ? make_read(found[i]) : make_write(found[i], same_units(found[i]));
        requests.push_back(r);
        issue(r);
      end

      // count requests without a response until west_req_ready has been low for 50 cycles
      low_cycles = 0;
      waited = 0;
      most = 0;
      while (low_cycles < 50 && waited < 5000) begin
        falling_edge();
        waited++;
        low_cycles = (pins.west_req_ready === 1'b0) ? low_cycles + 1 : 0;
        open = 0;
        foreach (requests[i])
          if (requests[i].accept_cycle >= 0 && !requests[i].response_seen)
            open++;
        if (open > most)
          most = open;
      end
      if (low_cycles < 50)
        fail($sformatf("west_req_ready did not stay low with %0d responses waiting", open));
      if (most != 8)
        fail($sformatf("%0d requests taken without a response while west_rsp_ready was low, expected 8", most));
      note($sformatf("%0d requests wait for their responses, west_req_ready low for %0d cycles", most, low_cycles));

      // release the responses
      host_rsp_ready_percent = 100;
      wait_idle(20000, "requests after west_rsp_ready rose");
      foreach (requests[i])
        if (!requests[i].response_seen || !requests[i].completed)
          fail($sformatf("%s of block %0h with tag %0h has no response", access_word(requests[i].write),
                         requests[i].block, requests[i].tag));
      case_end();
    endtask

    // Fill the pool to 512 frames, then return a frame through a job whose listed block does not live in its source
    // frame. The block is skipped and the source frame is pushed at once, but the pool is full, so the push waits
    // until an append takes the spare frame and its pop makes room. POOL_COUNT never passes 512.
    task full_pool_push_wait_case();
      bit [31:0] value;
      bit [24:0] source;
      block_list_t listed;
      int polls;
      case_start("frame returned to a full pool");
      set_marks({6'd0, 10'd1023, 6'd0, 10'd512});
      give_frames(528);

      // A count from 505 to 511 gets no refill, so appends take spare frames until one is due.
      polls = 0;
      value = 0;
      while (value != 512 && polls < 80) begin
        cycles(100);
        reg_read(REG_POOL_COUNT, value);
        if (value > 512)
          fail($sformatf("POOL_COUNT %0d, above the 512 frames that the pool holds", value));
        if (value > 504 && value < 512)
          append_and_wait(128);
        polls++;
      end
      if (value != 512) begin
        fail($sformatf("POOL_COUNT %0d, the pool did not fill to 512 with 528 frames in the free list", value));
        return;
      end
      note($sformatf("pool full after %0d polls", polls));

      // return a frame to the full pool
      source = fresh_frame();
      listed.push_back(unmapped_block());
      model.write_job(source, listed);
      job_source_used[source] = 1;
      reg_write(REG_JOB_TAIL, 32'(model.job_tail));
      wait_job_fetched(2000);
      cycles(300);
      reg_read(REG_POOL_COUNT, value);
      if (value != 512)
        fail($sformatf("POOL_COUNT %0d after a frame was returned to a full pool, expected 512", value));

      // take the spare, which makes room for the returned frame
      top_up_append_frame();
      append_and_wait(128);
      cycles(300);
      reg_read(REG_POOL_COUNT, value);
      if (value != 512)
        fail($sformatf("POOL_COUNT %0d after an append took the spare from a full pool, expected 512", value));
      wait_jobs_done(100);
      check_frame_count();

      // spill back to the usual marks
      set_marks(MARKS_RESET);
      cycles(1500);
      reg_expect(REG_FREE_COUNT, 32'(model.free_count), "FREE_COUNT after spills from a full pool");
      case_end();
    endtask

    task finish_run();
      note($sformatf("longest host stall in background work: %0d cycles, %s", host_stall_longest,
                     host_stall_conditions));
      note($sformatf("longest other host stall in random traffic: %0d cycles, %s", other_stall_longest,
                     other_stall_conditions));
      note($sformatf("longest flush: %0d cycles, %s", flush_longest, flush_conditions));
      $display("FIGURE host_stall_cycles %0d", host_stall_longest);
      $display("FIGURE flush_cycles %0d", flush_longest);
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d mismatches", error_count);
      end
      $finish;
    endtask

    // Run background traffic
    task traffic_loop();
      forever begin
        @(posedge pins.core_clk);
        if (traffic_on && !core_reset_asserted && host_queue.size() < traffic_depth)
          issue(random_request());
      end
    endtask

    // Run the selected test
    task run();
      $display("bench: test %s", test_name);
      case (test_name)
        "workload": test_workload();
        "directed": test_directed();
        "miss": test_miss();
        "relocate": test_relocate();
        "pool": test_pool();
        "ordering": test_ordering();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "errors": test_errors();
        "stalls": test_stalls();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  rce_bench_pins pins (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .west_req_ready (west_req_ready),
    .east_cmd_valid (east_cmd_valid),
    .east_cmd_ready (east_cmd_ready),
    .east_cmd_write (east_cmd_write),
    .east_cmd_tag   (east_cmd_tag)
  );

  test_sequences sequences;

  initial begin
    sequences = new(pins);
    fork
      sequences.traffic_loop();
    join_none
    #1;
    sequences.run();
  end

endmodule
