// Cressida-RCE bench reference model

package rce_reference_pkg;

  typedef bit [127:0] unit_t;
  typedef bit [26:0] block_list_t[$];

  // DRAM tag kinds, bits 15:13
  localparam bit [2:0] KIND_HOST = 3'd0;
  localparam bit [2:0] KIND_REPACK = 3'd1;
  localparam bit [2:0] KIND_METADATA = 3'd2;
  localparam bit [2:0] KIND_FREE_LIST = 3'd3;
  localparam bit [2:0] KIND_JOB_LOG = 3'd4;

  // host response status
  localparam bit [1:0] STATUS_IN_PLACE = 2'd0;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd1;
  localparam bit [1:0] STATUS_APPENDED = 2'd2;
  localparam bit [1:0] STATUS_ERROR = 2'd3;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_TABLE_BASE = 8'h03;
  localparam bit [7:0] REG_FREE_BASE = 8'h04;
  localparam bit [7:0] REG_FREE_COUNT = 8'h05;
  localparam bit [7:0] REG_POOL_COUNT = 8'h06;
  localparam bit [7:0] REG_POOL_MARKS = 8'h07;
  localparam bit [7:0] REG_JOB_BASE = 8'h08;
  localparam bit [7:0] REG_JOB_MASK = 8'h09;
  localparam bit [7:0] REG_JOB_HEAD = 8'h0A;
  localparam bit [7:0] REG_JOB_TAIL = 8'h0B;
  localparam bit [7:0] REG_LOG_BASE = 8'h0C;
  localparam bit [7:0] REG_LOG_MASK = 8'h0D;
  localparam bit [7:0] REG_LOG_HEAD = 8'h0E;
  localparam bit [7:0] REG_APPEND_FRAME = 8'h0F;
  localparam bit [7:0] REG_APPEND_UNIT = 8'h10;
  localparam bit [7:0] REG_HOST_READS = 8'h11;
  localparam bit [7:0] REG_HOST_WRITES = 8'h12;
  localparam bit [7:0] REG_MISSES = 8'h13;
  localparam bit [7:0] REG_COMMITS = 8'h14;
  localparam bit [7:0] REG_DROPS = 8'h15;
  localparam bit [7:0] REG_ERRORS = 8'h16;

  localparam bit [31:0] ID_VALUE = 32'h52434501;

  // freed-space log reasons
  localparam int REASON_MOVED = 0;
  localparam int REASON_TAIL = 1;
  localparam int REASON_COMMITTED = 2;
  localparam int REASON_DROPPED = 3;
  localparam int REASON_APPEND_REST = 4;
  localparam int REASON_STAGING_REST = 5;

  // relocation state of a block
  localparam int RELOCATION_NONE = 0;
  localparam int RELOCATION_LISTED = 1;
  localparam int RELOCATION_MOVED = 2;

  // shared run state
  longint cycle;
  longint ring_cycle;
  int error_count;
  int error_limit;
  bit core_reset_asserted;
  real core_reset_pulse_start_ns;
  real core_reset_pulse_ns;
  bit ring_reset_asserted;
  int core_reset_epoch;
  longint core_release_ring_cycle;
  unit_t dram[bit [32:0]];

  // fabric knobs
  int fabric_cmd_ready_percent;
  int fabric_wdata_ready_percent;
  int fabric_rdata_valid_percent;
  int fabric_read_latency_min;
  int fabric_read_latency_max;
  int fabric_queue_depth;
  bit fabric_reorder;
  bit fabric_hold_repack_reads;
  bit fabric_hold_job_reads;
  bit fabric_hold_wdata;
  bit fabric_cmd_stop;
  int fabric_hold_cmd_cycles;
  longint fabric_stall_from_cycle;
  int fabric_stall_cycles;
  longint job_beat_cycle;
  longint drain_accept_cycle;
  int fabric_queue_size;
  int fabric_returns_pending;

  // host knobs
  int host_req_gap_percent;
  int host_wdata_gap_percent;
  int host_wdata_delay_max;
  int host_rdata_ready_percent;
  int host_rsp_ready_percent;
  bit host_early_data;
  bit tag_busy[256];
  int next_tag;

  // ring knobs
  int ring_foreign_percent;
  bit ring_collisions;

  // background work and host stalls, as seen at the ports
  bit traffic_on;
  bit flush_open;
  int free_list_open;
  longint east_commands_taken[16];
  longint host_stall_longest;
  string host_stall_conditions;
  longint other_stall_longest;
  string other_stall_conditions;
  longint flush_longest;
  string flush_conditions;

  // figures
  longint max_hit_latency;
  longint max_write_latency;
  longint max_read_latency;
  longint east_write_bytes;
  longint east_host_first_cycle;
  longint east_host_last_cycle;
  longint east_bytes_before_host;
  longint east_bytes_through_host;
  longint west_read_bytes;
  longint west_read_first_cycle;
  longint west_read_last_cycle;

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", error_count);
      $finish;
    end
  endfunction

  function automatic string access_word(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string flit_word(bit response);
    if (response)
      return "response";
    return "request";
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic unit_t random_unit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [32:0] unit_address(bit [24:0] frame, int unit_index);
    return {frame, 8'd0} + 33'(unit_index);
  endfunction

  function automatic unit_t dram_read(bit [32:0] address);
    if (dram.exists(address))
      return dram[address];
    return '0;
  endfunction

  function automatic bit ranges_overlap(bit [32:0] a, int a_units, bit [32:0] b, int b_units);
    return (a < b + 33'(b_units)) && (b < a + 33'(a_units));
  endfunction

  // block state
  class block_state;
    bit [26:0] number;
    bit mapped;
    bit located;
    bit [24:0] frame;
    bit [7:0] offset;
    bit [7:0] length;
    bit [7:0] version;
    unit_t data[$];
    int relocation;
    bit [24:0] listed_frame;
    bit [7:0] listed_offset;
    bit [7:0] listed_length;
    int job_index;
    longint lock_seen_cycle;
    int repack_slot;
    bit appended_while_listed;
    bit skip_expected;
    bit was_listed;
    int outcome;
    bit [49:0] history[$];

    function new(bit [26:0] number_value);
      number = number_value;
      mapped = 0;
      located = 0;
      frame = '0;
      offset = '0;
      length = '0;
      version = '0;
      relocation = RELOCATION_NONE;
      job_index = -1;
      lock_seen_cycle = -1;
      repack_slot = -1;
      appended_while_listed = 0;
      skip_expected = 0;
      was_listed = 0;
      outcome = 0;
    endfunction

    function bit [49:0] fields();
      return {mapped, version, length, offset, frame};
    endfunction

    function void remember();
      history.push_back(fields());
    endfunction
  endclass

  // host request
  class host_request;
    int serial;
    bit write;
    bit [26:0] block;
    bit [7:0] units;
    bit [7:0] tag;
    unit_t data[$];
    unit_t filler;
    bit measure;
    longint accept_cycle;
    longint offer_cycle;
    longint offer_not_before;
    host_request follow;
    int follow_gap;
    longint present_cycle;
    bit resolved;
    bit has_response;
    bit [1:0] expected_status;
    bit response_seen;
    bit data_sent;
    bit command_seen;
    longint command_cycle;
    bit east_data_done;
    bit raw;
    bit [7:0] read_length;
    unit_t expected_data[$];
    int read_beats_seen;
    longint west_beat_cycles[$];
    longint east_beat_cycles[$];
    bit completed;

    function new();
      serial = 0;
      write = 0;
      block = '0;
      units = '0;
      tag = '0;
      filler = '0;
      measure = 0;
      accept_cycle = -1;
      offer_cycle = -1;
      offer_not_before = 0;
      follow = null;
      follow_gap = 0;
      present_cycle = -1;
      resolved = 0;
      has_response = 0;
      expected_status = '0;
      response_seen = 0;
      data_sent = 0;
      command_seen = 0;
      command_cycle = -1;
      east_data_done = 0;
      raw = 0;
      read_length = '0;
      read_beats_seen = 0;
      completed = 0;
    endfunction

    function int beats();
      return (int'(units) + 1) / 2;
    endfunction
  endclass

  // DRAM command
  class dram_command;
    longint serial;
    bit write;
    bit [32:0] address;
    bit [8:0] units;
    bit [15:0] tag;
    longint accept_cycle;
    longint first_valid_cycle;
    unit_t write_units[$];
    int beats_received;
    bit data_complete;
    host_request request;
    longint ready_cycle;

    function new();
      serial = 0;
      write = 0;
      address = '0;
      units = '0;
      tag = '0;
      accept_cycle = -1;
      first_valid_cycle = -1;
      beats_received = 0;
      data_complete = 0;
      request = null;
      ready_cycle = 0;
    endfunction

    function int beats();
      return (int'(units) + 1) / 2;
    endfunction

    function bit [2:0] kind();
      return tag[15:13];
    endfunction
  endclass

  // read burst in return
  class read_return;
    dram_command command;
    bit [255:0] beats[$];
    int next_beat;

    function new(dram_command command_value);
      command = command_value;
      next_beat = 0;
    endfunction
  endclass

  // block that a repack read placed in staging, in the order of the reads
  class staged_block;
    bit [26:0] number;
    int length;
    int job;
    bit resolved;
    bit committed;

    // place in the destination frame, from a drop record or a retire record
    bit [24:0] place_frame;
    int place_first;

    function new(bit [26:0] number_value, int length_value);
      number = number_value;
      length = length_value;
      job = -1;
      resolved = 0;
      committed = 0;
      place_frame = '0;
      place_first = 0;
    endfunction
  endclass

  // expected log record
  class log_expectation;
    int reason;
    bit any_location;
    bit [24:0] frame;
    bit [7:0] first;
    int units;
    bit [26:0] block;

    function new(int reason_value, bit [24:0] frame_value, int first_value, int units_value,
                 bit [26:0] block_value);
      reason = reason_value;
      any_location = 0;
      frame = frame_value;
      first = 8'(first_value);
      units = units_value;
      block = block_value;
    endfunction
  endclass

  // relocation job
  class job_record;
    int index;
    bit [24:0] source_frame;
    block_list_t blocks;
    bit fetched;

    function new();
      index = 0;
      source_frame = '0;
      fetched = 0;
    endfunction
  endclass

  // ring access
  class ring_access;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit done;
    bit lost;
    bit [1:0] status;
    bit [31:0] read_data;
    int core_reset_epoch_at_send;
    bit core_reset_during;
    bit in_flight;
    bit probe;
    longint send_ring_cycle;
    longint first_send_cycle;
    longint done_cycle;

    function new();
      write = 0;
      address = '0;
      data = '0;
      done = 0;
      lost = 0;
      status = '0;
      read_data = '0;
      core_reset_epoch_at_send = 0;
      core_reset_during = 0;
      in_flight = 0;
      probe = 0;
      send_ring_cycle = 0;
      first_send_cycle = -1;
      done_cycle = -1;
    endfunction
  endclass

  // Reference model
  class rce_reference_model;
    block_state blocks[bit [26:0]];
    bit [24:0] table_base;
    bit [24:0] free_base;
    bit [24:0] job_base;
    bit [24:0] log_base;
    bit [15:0] job_mask;
    bit [15:0] log_mask;
    int free_count;
    int job_head;
    int job_tail;
    longint log_head;
    bit append_known;
    bit [24:0] append_frame;
    int append_pointer;
    int append_count;
    bit free_frames[bit [24:0]];
    bit taken_frames[bit [24:0]];
    bit retired_frames[bit [24:0]];
    bit retired_drains[bit [24:0]];
    bit drain_open[bit [24:0]];
    int drain_next_unit[bit [24:0]];
    int placed_count[bit [24:0]];
    int retire_units[bit [24:0]];
    block_list_t drain_members[bit [24:0]];
    staged_block staged[$];
    staged_block late_staged[$];
    bit last_drain_known;
    int last_drain_used;
    int last_drain_count;
    bit last_drain_jobs[int];
    int source_frame_job[bit [24:0]];
    bit [255:0] drained_units[bit [24:0]];
    block_list_t frame_members[bit [24:0]];
    host_request pending[$];
    host_request response_order[$];
    bit [9:0] responses_seen[$];
    host_request reads_in_flight[bit [7:0]];
    log_expectation log_expected[$];
    job_record jobs[$];
    int serial;

    // register counts
    longint host_reads;
    longint host_writes;
    longint error_writes;
    longint fills;
    longint commits_logged;
    longint drops_logged;
    longint appends;
    longint in_place_writes;
    longint relocation_commands;
    longint writebacks;
    int pair_writebacks[bit [25:0]];
    bit [32:0] watched_fill_address;
    longint watched_fills;

    function new();
      clear_all();
    endfunction

    // Clear all state
    function void clear_all();
      blocks.delete();
      free_frames.delete();
      taken_frames.delete();
      retired_frames.delete();
      clear_frame_epochs();
      source_frame_job.delete();
      drained_units.delete();
      frame_members.delete();
      jobs.delete();
      clear_traffic();
      table_base = '0;
      free_base = '0;
      job_base = '0;
      log_base = '0;
      job_mask = '0;
      log_mask = '0;
      free_count = 0;
      job_head = 0;
      job_tail = 0;
      log_head = 0;
      append_known = 0;
      append_frame = '0;
      append_pointer = 0;
      append_count = 0;
      serial = 0;
      host_reads = 0;
      host_writes = 0;
      error_writes = 0;
      fills = 0;
      commits_logged = 0;
      drops_logged = 0;
      appends = 0;
      in_place_writes = 0;
      relocation_commands = 0;
      writebacks = 0;
      pair_writebacks.delete();
      watched_fill_address = '1;
      watched_fills = 0;
    endfunction

    // Forget drains, retire records and placement counts
    function void clear_frame_epochs();
      retired_drains.delete();
      drain_open.delete();
      drain_next_unit.delete();
      placed_count.delete();
      retire_units.delete();
      drain_members.delete();
      staged.delete();
      late_staged.delete();
      last_drain_known = 0;
      last_drain_used = 0;
      last_drain_count = 0;
      last_drain_jobs.delete();
    endfunction

    // Count a block that the engine placed in a frame
    function void count_placed(bit [24:0] frame, int count, string what);
      if (!placed_count.exists(frame))
        placed_count[frame] = 0;
      placed_count[frame] += count;
      if (placed_count[frame] > 8)
        fail($sformatf("%s makes frame %0h hold %0d blocks placed by the engine, at most 8 are allowed", what, frame,
                       placed_count[frame]));
    endfunction

    // Drop traffic in flight
    function void clear_traffic();
      pending.delete();
      response_order.delete();
      responses_seen.delete();
      reads_in_flight.delete();
      log_expected.delete();
      for (int t = 0; t < 256; t++)
        tag_busy[t] = 0;
    endfunction

    // Relocation is under way from the listing of a job until its descriptor has been read, every block that its
    // repack reads staged has reached a staging retire record, and every drain destination has its own.
    function bit relocation_open();
      if (job_head != job_tail || staged.size() != 0 || drain_open.size() != 0)
        return 1;
      foreach (jobs[j])
        if (!jobs[j].fetched)
          return 1;
      return 0;
    endfunction

    // Query blocks safely
    function bit is_mapped(bit [26:0] number);
      if (!blocks.exists(number))
        return 0;
      return blocks[number].mapped;
    endfunction

    function bit is_listed(bit [26:0] number);
      if (!blocks.exists(number))
        return 0;
      return blocks[number].was_listed;
    endfunction

    function bit has_history(bit [26:0] number);
      if (!blocks.exists(number))
        return 0;
      return blocks[number].history.size() != 0;
    endfunction

    function block_state get_block(bit [26:0] number);
      if (!blocks.exists(number))
        blocks[number] = new(number);
      return blocks[number];
    endfunction

    // Track frame members
    function void add_member(bit [24:0] frame, bit [26:0] number);
      block_list_t members;
      if (frame_members.exists(frame))
        members = frame_members[frame];
      members.push_back(number);
      frame_members[frame] = members;
    endfunction

    function void remove_member(bit [24:0] frame, bit [26:0] number);
      block_list_t members;
      if (!frame_members.exists(frame))
        return;
      members = frame_members[frame];
      for (int i = members.size() - 1; i >= 0; i--)
        if (members[i] == number)
          members.delete(i);
      frame_members[frame] = members;
    endfunction

    // List live blocks
    function block_list_t live_blocks(bit [24:0] frame);
      block_list_t members;
      block_list_t found;
      if (frame_members.exists(frame))
        members = frame_members[frame];
      foreach (members[i]) begin
        block_state b;
        b = blocks[members[i]];
        if (b.mapped && b.located && b.frame == frame)
          found.push_back(b.number);
      end
      return found;
    endfunction

    // Find an overlapping block
    function bit overlapping_block(bit [24:0] frame, int first, int units, bit [26:0] except,
                                   output bit [26:0] found);
      block_list_t members;
      found = '0;
      if (!frame_members.exists(frame))
        return 0;
      members = frame_members[frame];
      foreach (members[i]) begin
        block_state other;
        other = blocks[members[i]];
        if (other.number == except)
          continue;
        if (!other.mapped)
          continue;
        if (other.frame != frame)
          continue;
        if (first < int'(other.offset) + int'(other.length) && int'(other.offset) < first + units) begin
          found = other.number;
          return 1;
        end
      end
      return 0;
    endfunction

    function void set_location(block_state b, bit [24:0] frame, bit [7:0] offset);
      if (b.mapped && b.located)
        remove_member(b.frame, b.number);
      b.frame = frame;
      b.offset = offset;
      b.located = 1;
      add_member(frame, b.number);
    endfunction

    // Prepopulate a block
    function void prepopulate(bit [26:0] number, bit [24:0] frame, bit [7:0] offset, bit [7:0] length,
                              bit [7:0] version);
      block_state b;
      b = get_block(number);
      b.mapped = 1;
      b.length = length;
      b.version = version;
      set_location(b, frame, offset);
      b.data.delete();
      for (int i = 0; i < int'(length); i++) begin
        unit_t value;
        value = random_unit();
        b.data.push_back(value);
        dram[unit_address(frame, int'(offset) + i)] = value;
      end
      b.remember();
    endfunction

    // Build a table word
    function unit_t table_word(bit [25:0] pair);
      unit_t word;
      word = '0;
      word[16:0] = pair[25:9];
      word[17] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        bit [26:0] number;
        number = {pair, 1'(i)};
        if (is_mapped(number)) begin
          block_state b;
          b = blocks[number];
          word[19 + 50 * i +: 25] = b.frame;
          word[44 + 50 * i +: 8] = b.offset;
          word[52 + 50 * i +: 8] = b.length;
          word[60 + 50 * i +: 8] = b.version;
          word[68 + 50 * i] = 1'b1;
        end
      end
      return word;
    endfunction

    // Store a table word. The cache-only bits get junk, which a fill must ignore.
    function void store_table_word(bit [25:0] pair);
      unit_t word;
      word = table_word(pair);
      word[18:0] = 19'($urandom);
      dram[unit_address(table_base, 0) + 33'(pair)] = word;
    endfunction

    function bit [32:0] table_address(bit [25:0] pair);
      return unit_address(table_base, 0) + 33'(pair);
    endfunction

    // Push frames on the free list
    function void add_free_frames(bit [24:0] frames[$]);
      int lanes;
      lanes = 0;
      while (lanes + 8 <= frames.size()) begin
        bit [255:0] beat;
        bit [32:0] address;
        beat = '0;
        for (int l = 0; l < 8; l++) begin
          beat[32 * l +: 25] = frames[lanes + l];
          free_frames[frames[lanes + l]] = 1;
        end
        address = unit_address(free_base, 0) + 33'(2 * (free_count / 8));
        dram[address] = beat[127:0];
        dram[address + 1] = beat[255:128];
        free_count += 8;
        lanes += 8;
      end
    endfunction

    // Take a free frame
    function bit take_frame(bit [24:0] frame, string purpose);
      bit [26:0] found;
      if (source_frame_job.exists(frame)) begin
        release_source_frame(frame);
        source_frame_job.delete(frame);
        free_frames[frame] = 1;
      end
      if (!free_frames.exists(frame)) begin
        fail($sformatf("%s uses frame %0h, which is not free", purpose, frame));
        return 0;
      end
      free_frames.delete(frame);
      taken_frames[frame] = 1;
      retired_frames.delete(frame);
      retired_drains.delete(frame);
      drain_open.delete(frame);
      drain_members.delete(frame);
      retire_units.delete(frame);
      placed_count[frame] = 0;
      if (overlapping_block(frame, 0, 256, 27'h7ffffff, found))
        fail($sformatf("%s uses frame %0h while block %0h lives in it", purpose, frame, found));
      return 1;
    endfunction

    // Check that a write lands on no live block but the one it writes
    function void check_write_overlap(dram_command c);
      bit [26:0] own;
      bit [26:0] found;
      own = 27'h7ffffff;
      if (c.kind() == KIND_HOST && c.request != null)
        own = c.request.block;
      if (overlapping_block(c.address[32:8], int'(c.address[7:0]), int'(c.units), own, found))
        fail($sformatf("write command addr %0h units %0d tag %0h overlaps live block %0h at %0h+%0h length %0d",
                       c.address, c.units, c.tag, found, blocks[found].frame, blocks[found].offset,
                       blocks[found].length));
    endfunction

    // A reused source frame means that every block listed in it was committed.
    function void release_source_frame(bit [24:0] frame);
      job_record job;
      job = null;
      foreach (jobs[j])
        if (jobs[j].index == source_frame_job[frame])
          job = jobs[j];
      if (job == null)
        return;
      foreach (job.blocks[i]) begin
        block_state b;
        b = get_block(job.blocks[i]);
        if (b.relocation == RELOCATION_LISTED && b.located && b.frame == frame) begin
          remove_member(b.frame, b.number);
          b.located = 0;
          b.relocation = RELOCATION_MOVED;
        end
      end
    endfunction

    // Learn a committed location
    function bit accept_new_location(block_state b, bit [32:0] address, int units, string what);
      bit [24:0] frame;
      int first;
      bit [26:0] found;
      frame = address[32:8];
      first = int'(address[7:0]);
      if (!drained_units.exists(frame)) begin
        fail($sformatf("%s of block %0h at %0h: neither its location %0h+%0h nor a repack destination",
                       what, b.number, address, b.listed_frame, b.listed_offset));
        return 0;
      end
      if (first + int'(b.length) > 256) begin
        fail($sformatf("%s of block %0h at %0h runs past the frame", what, b.number, address));
        return 0;
      end
      for (int i = 0; i < int'(b.length); i++)
        if (!drained_units[frame][first + i]) begin
          fail($sformatf("%s of block %0h at %0h before the drain write that covers it", what,
                         b.number, address));
          return 0;
        end
      if (overlapping_block(frame, first, int'(b.length), b.number, found)) begin
        fail($sformatf("%s of block %0h at %0h overlaps block %0h", what, b.number, address, found));
        return 0;
      end
      if (retired_drains.exists(frame) && !(b.number inside {drain_members[frame]})) begin
        fail($sformatf("%s of block %0h at %0h, in a frame that its retire record closed without it", what,
                       b.number, address));
        return 0;
      end
      if (b.located && b.relocation == RELOCATION_LISTED)
        remove_member(b.frame, b.number);
      b.located = 0;
      set_location(b, frame, address[7:0]);
      b.relocation = RELOCATION_NONE;
      b.remember();
      return 1;
    endfunction

    // Accept a request
    function void request_accepted(host_request r);
      serial++;
      r.serial = serial;
      if (r.write)
        host_writes++;
      else
        host_reads++;
      pending.push_back(r);
      resolve_without_command();
    endfunction

    // Resolve requests without commands
    function void resolve_without_command();
      while (pending.size() > 0) begin
        host_request r;
        r = pending[0];
        if (r.write) begin
          if (r.units == 0 || r.units > 128) begin
            void'(pending.pop_front());
            r.resolved = 1;
            r.has_response = 1;
            r.expected_status = STATUS_ERROR;
            r.command_seen = 1;
            r.east_data_done = 1;
            error_writes++;
            response_order.push_back(r);
            continue;
          end
          break;
        end
        if (!is_mapped(r.block)) begin
          void'(pending.pop_front());
          r.resolved = 1;
          r.has_response = 1;
          r.expected_status = STATUS_UNMAPPED;
          r.command_seen = 1;
          response_order.push_back(r);
          continue;
        end
        break;
      end
      match_responses();
    endfunction

    // Match responses
    function void match_responses();
      while (responses_seen.size() > 0 && response_order.size() > 0) begin
        host_request r;
        bit [9:0] seen;
        r = response_order.pop_front();
        seen = responses_seen.pop_front();
        if (seen[9:2] != r.tag || seen[1:0] != r.expected_status)
          fail($sformatf("response tag %0h status %0d, expected tag %0h status %0d (%s of block %0h)",
                         seen[9:2], seen[1:0], r.tag, r.expected_status, access_word(r.write),
                         r.block));
        r.response_seen = 1;
        check_complete(r);
      end
    endfunction

    function void check_complete(host_request r);
      if (r.completed)
        return;
      if (r.write) begin
        if (r.response_seen && r.east_data_done && r.data_sent) begin
          r.completed = 1;
          tag_busy[r.tag] = 0;
        end
      end else begin
        if (r.expected_status == STATUS_UNMAPPED && r.response_seen) begin
          r.completed = 1;
          tag_busy[r.tag] = 0;
        end
      end
    endfunction

    // Take a response
    function void response_seen(bit [7:0] tag, bit [1:0] status);
      responses_seen.push_back({tag, status});
      resolve_without_command();
      if (response_order.size() == 0 && responses_seen.size() > 0 && pending.size() == 0)
        fail($sformatf("response tag %0h status %0d with no request waiting for one", tag, status));
      match_responses();
    endfunction

    // Resolve a host command
    function void host_command(dram_command c);
      host_request r;
      resolve_without_command();
      if (pending.size() == 0) begin
        fail($sformatf("host command addr %0h units %0d tag %0h with no request waiting", c.address,
                       c.units, c.tag));
        return;
      end
      r = pending.pop_front();
      if (c.tag[10:8] != 3'd0 || c.tag[7:0] != r.tag || (r.write && c.tag[12:11] != 2'd0))
        fail($sformatf("host command tag %0h for %s of block %0h with host tag %0h", c.tag,
                       access_word(r.write), r.block, r.tag));
      if (c.write != r.write) begin
        fail($sformatf("host command write=%0d for the %s of block %0h tag %0h", c.write,
                       access_word(r.write), r.block, r.tag));
        return;
      end
      r.resolved = 1;
      r.command_seen = 1;
      r.command_cycle = c.first_valid_cycle;
      c.request = r;
      if (r.measure && c.first_valid_cycle - r.accept_cycle > max_hit_latency)
        max_hit_latency = c.first_valid_cycle - r.accept_cycle;
      if (r.write)
        resolve_write(r, c);
      else
        resolve_read(r, c);
      resolve_without_command();
    endfunction

    function void resolve_read(host_request r, dram_command c);
      block_state b;
      bit [32:0] old_address;
      bit odd;
      b = blocks[r.block];
      old_address = {b.frame, b.offset};
      if (c.units != 9'(b.length))
        fail($sformatf("read of block %0h: command units %0d, expected %0d", r.block, c.units, b.length));
      if (b.relocation == RELOCATION_NONE) begin
        if (c.address != old_address)
          fail($sformatf("read of block %0h: command addr %0h, expected %0h", r.block, c.address,
                         old_address));
      end else if (b.relocation == RELOCATION_LISTED && b.located && c.address == old_address) begin
        // served from the old location
      end else begin
        void'(accept_new_location(b, c.address, int'(c.units), "read"));
      end
      odd = b.length[0];
      r.raw = (b.length == 8'd128);
      r.read_length = b.length;
      if (c.tag[12] != r.raw || c.tag[11] != odd)
        fail($sformatf("read of block %0h length %0d: tag %0h has raw %0d odd %0d", r.block, b.length,
                       c.tag, c.tag[12], c.tag[11]));
      r.expected_data = b.data;
      if (reads_in_flight.exists(r.tag))
        fail($sformatf("host tag %0h reused while its read is in flight", r.tag));
      reads_in_flight[r.tag] = r;
    endfunction

    // Predict an append place
    function void append_place(int units, output bit frame_known, output bit [24:0] frame,
                               output int first);
      if (append_known && append_pointer + units <= 256 && append_count < 8) begin
        frame_known = 1;
        frame = append_frame;
        first = append_pointer;
      end else begin
        frame_known = 0;
        frame = '0;
        first = 0;
      end
    endfunction

    function void expect_log(int reason, bit [24:0] frame, int first, int units, bit [26:0] number);
      log_expectation e;
      e = new(reason, frame, first, units, number);
      log_expected.push_back(e);
    endfunction

    function void resolve_write(host_request r, dram_command c);
      block_state b;
      int u;
      bit frame_known;
      bit [24:0] append_to;
      int append_first;
      bit is_append;
      bit in_place_new;
      bit [32:0] old_address;
      b = get_block(r.block);
      u = int'(r.units);
      old_address = {b.frame, b.offset};
      if (c.units != 9'(u))
        fail($sformatf("write of block %0h: command units %0d, expected %0d", r.block, c.units, u));
      append_place(u, frame_known, append_to, append_first);
      is_append = 0;
      in_place_new = 0;

      // decide the placement
      if (!b.mapped || u > int'(b.length)) begin
        is_append = 1;
        if (b.relocation == RELOCATION_LISTED) begin
          b.appended_while_listed = 1;
          if (!jobs_fetched_for(b))
            b.skip_expected = 1;
        end
      end else if (b.relocation == RELOCATION_NONE) begin
        is_append = 0;
      end else begin
        bit looks_appended;
        if (frame_known)
          looks_appended = (c.address == {append_to, 8'(append_first)});
        else
          looks_appended = (c.address[7:0] == 0 && (free_frames.exists(c.address[32:8]) ||
                            source_frame_job.exists(c.address[32:8])));
        if (b.relocation == RELOCATION_LISTED && b.located && c.address == old_address) begin
          if (b.lock_seen_cycle >= 0 && r.accept_cycle > b.lock_seen_cycle)
            fail($sformatf("write of block %0h accepted after its repack read was written in place",
                           r.block));
        end else if (looks_appended && b.relocation == RELOCATION_LISTED) begin
          is_append = 1;
          if (!jobs_fetched_for(b))
            fail($sformatf("write of block %0h appended before its job was fetched", r.block));
          b.appended_while_listed = 1;
        end else begin
          in_place_new = 1;
        end
      end

      if (is_append) begin
        bit [24:0] frame;
        int first;
        bit [26:0] found;
        if (frame_known) begin
          frame = append_to;
          first = append_first;
          if (c.address != {frame, 8'(first)})
            fail($sformatf("appended write of block %0h units %0d: addr %0h, expected %0h", r.block, u,
                           c.address, {frame, 8'(first)}));
        end else begin
          frame = c.address[32:8];
          first = 0;
          if (c.address[7:0] != 0)
            fail($sformatf("appended write of block %0h into a fresh frame at unit %0d", r.block,
                           c.address[7:0]));
          // Every replaced append frame gets its retire record, with 0 units when it is full.
          if (append_known)
            expect_log(REASON_APPEND_REST, append_frame, append_pointer, 256 - append_pointer, 27'd0);
          void'(take_frame(frame, $sformatf("append of block %0h", r.block)));
          append_known = 1;
          append_frame = frame;
          append_pointer = 0;
          append_count = 0;
        end
        append_count++;
        count_placed(frame, 1, $sformatf("append of block %0h", r.block));
        if (b.mapped) begin
          log_expectation moved;
          if (b.located && b.relocation == RELOCATION_NONE) begin
            moved = new(REASON_MOVED, b.frame, int'(b.offset), int'(b.length), b.number);
          end else begin
            moved = new(REASON_MOVED, b.listed_frame, int'(b.listed_offset), int'(b.length), b.number);
            moved.any_location = 1;
          end
          log_expected.push_back(moved);
        end
        if (b.mapped && b.located)
          remove_member(b.frame, b.number);
        b.located = 0;
        if (overlapping_block(frame, first, u, b.number, found))
          fail($sformatf("appended block %0h at %0h overlaps block %0h", r.block, {frame, 8'(first)}, found));
        b.mapped = 1;
        set_location(b, frame, 8'(first));
        b.relocation = RELOCATION_NONE;
        append_pointer = first + u;
        r.expected_status = STATUS_APPENDED;
        appends++;
      end else begin
        if (in_place_new)
          void'(accept_new_location(b, c.address, u, "in-place write"));
        else if (c.address != {b.frame, b.offset})
          fail($sformatf("in-place write of block %0h units %0d (length %0d): addr %0h, expected %0h",
                         r.block, u, b.length, c.address, {b.frame, b.offset}));
        if (u < int'(b.length))
          expect_log(REASON_TAIL, b.frame, int'(b.offset) + u, int'(b.length) - u, b.number);
        if (b.relocation == RELOCATION_LISTED)
          b.listed_length = 8'(u);
        r.expected_status = STATUS_IN_PLACE;
        in_place_writes++;
      end

      // update length, version and data
      b.length = 8'(u);
      b.version = b.version + 8'd1;
      b.data = r.data;
      b.remember();
      r.has_response = 1;
      response_order.push_back(r);
      match_responses();
    endfunction

    function bit jobs_fetched_for(block_state b);
      foreach (jobs[j])
        if (jobs[j].index == b.job_index)
          return jobs[j].fetched;
      return 0;
    endfunction

    // Check host write data
    function void host_write_data(dram_command c);
      host_request r;
      r = c.request;
      if (r == null)
        return;
      for (int i = 0; i < int'(r.units); i++)
        if (c.write_units[i] != r.data[i]) begin
          fail($sformatf("write of block %0h tag %0h: unit %0d on east_wdata is %0h, expected %0h",
                         r.block, r.tag, i, c.write_units[i], r.data[i]));
          break;
        end
      r.east_data_done = 1;
      check_complete(r);
    endfunction

    // Check a read beat
    function void read_beat(bit [7:0] tag, bit [255:0] data, bit [1:0] mask, bit last, bit raw);
      host_request r;
      int beat;
      int beats;
      bit [1:0] expected_mask;
      if (!reads_in_flight.exists(tag)) begin
        fail($sformatf("read beat with tag %0h, which has no read in flight", tag));
        return;
      end
      r = reads_in_flight[tag];
      beat = r.read_beats_seen;
      beats = (int'(r.read_length) + 1) / 2;
      expected_mask = (beat == beats - 1 && r.read_length[0]) ? 2'b01 : 2'b11;
      if (mask != expected_mask || last != (beat == beats - 1) || raw != r.raw)
        fail($sformatf("read of block %0h tag %0h beat %0d: mask %b last %0d raw %0d, expected %b %0d %0d",
                       r.block, tag, beat, mask, last, raw, expected_mask, beat == beats - 1, r.raw));
      if (data[127:0] != r.expected_data[2 * beat])
        fail($sformatf("read of block %0h tag %0h beat %0d low unit %0h, expected %0h", r.block, tag, beat,
                       data[127:0], r.expected_data[2 * beat]));
      if (expected_mask[1] && data[255:128] != r.expected_data[2 * beat + 1])
        fail($sformatf("read of block %0h tag %0h beat %0d high unit %0h, expected %0h", r.block, tag,
                       beat, data[255:128], r.expected_data[2 * beat + 1]));
      r.west_beat_cycles.push_back(cycle);
      if (r.measure && beat < r.east_beat_cycles.size() &&
          cycle - r.east_beat_cycles[beat] > max_read_latency)
        max_read_latency = cycle - r.east_beat_cycles[beat];
      r.read_beats_seen++;
      if (last || beat == beats - 1) begin
        reads_in_flight.delete(tag);
        r.completed = 1;
        tag_busy[tag] = 0;
      end
    endfunction

    // Check a write-back
    function void writeback_data(dram_command c);
      unit_t word;
      bit [32:0] offset;
      bit [25:0] pair;
      writebacks++;
      word = c.write_units[0];
      offset = c.address - unit_address(table_base, 0);
      pair = offset[25:0];
      if (c.units != 1 || c.address < unit_address(table_base, 0) || offset[32:26] != 0) begin
        fail($sformatf("metadata write-back addr %0h units %0d outside the table", c.address, c.units));
        return;
      end
      if (!pair_writebacks.exists(pair))
        pair_writebacks[pair] = 0;
      pair_writebacks[pair]++;
      if (word[16:0] != pair[25:9] || !word[17] || word[127:119] != 0)
        fail($sformatf("metadata write-back of pair %0h: tag %0h valid %0d top %0h", pair, word[16:0],
                       word[17], word[127:119]));
      for (int i = 0; i < 2; i++)
        check_word_fields({pair, 1'(i)}, word[19 + 50 * i +: 50], "write-back", 0);
    endfunction

    // Check table word fields
    function void check_word_fields(bit [26:0] number, bit [49:0] f, string what, bit exact);
      block_state b;
      bit [49:0] wanted;
      bit matched;
      if (!has_history(number)) begin
        if (f[49])
          fail($sformatf("%s maps block %0h, which was never mapped", what, number));
        return;
      end
      b = blocks[number];
      if (!f[49]) begin
        if (b.mapped && exact)
          fail($sformatf("%s leaves block %0h unmapped, expected %0h+%0h", what, number, b.frame, b.offset));
        return;
      end
      if (exact) begin
        wanted = b.fields();
        if (b.located && f == wanted)
          return;
        if (b.relocation != RELOCATION_NONE && f[48:41] == b.version && f[40:33] == b.length) begin
          void'(accept_new_location(b, {f[24:0], f[32:25]}, int'(b.length), what));
          return;
        end
        if (f != wanted)
          fail($sformatf("%s of block %0h: frame %0h offset %0h length %0d version %0d, expected %0h %0h %0d %0d",
                         what, number, f[24:0], f[32:25], f[40:33], f[48:41], wanted[24:0], wanted[32:25],
                         wanted[40:33], wanted[48:41]));
        return;
      end
      matched = 0;
      foreach (b.history[h])
        if (b.history[h] == f)
          matched = 1;
      if (!matched && b.relocation != RELOCATION_NONE && f[40:33] == b.length)
        matched = drained_units.exists(f[24:0]);
      if (!matched && b.was_listed && drained_units.exists(f[24:0]))
        matched = 1;
      if (!matched)
        fail($sformatf("%s of block %0h: frame %0h offset %0h length %0d version %0d was never its state",
                       what, number, f[24:0], f[32:25], f[40:33], f[48:41]));
    endfunction

    // Check free-list commands
    function void free_list_command(dram_command c);
      bit [32:0] expected;
      if (c.units != 2)
        fail($sformatf("free-list command units %0d", c.units));
      if (!c.write) begin
        expected = unit_address(free_base, 0) + 33'(2 * (free_count / 8 - 1));
        if (free_count < 8 || c.address != expected)
          fail($sformatf("free-list refill addr %0h with %0d frames in the list, expected %0h", c.address,
                         free_count, expected));
        free_count -= 8;
      end else begin
        expected = unit_address(free_base, 0) + 33'(2 * (free_count / 8));
        if (c.address != expected)
          fail($sformatf("free-list spill addr %0h with %0d frames in the list, expected %0h", c.address,
                         free_count, expected));
        free_count += 8;
      end
    endfunction

    function void spill_data(dram_command c);
      bit [255:0] beat;
      bit [26:0] found;
      beat = {c.write_units[1], c.write_units[0]};
      for (int l = 0; l < 8; l++) begin
        bit [24:0] frame;
        frame = beat[32 * l +: 25];
        if (beat[32 * l + 25 +: 7] != 0)
          fail($sformatf("spilled lane %0d has upper bits %0h", l, beat[32 * l + 25 +: 7]));
        if (source_frame_job.exists(frame)) begin
          release_source_frame(frame);
          source_frame_job.delete(frame);
          free_frames[frame] = 1;
        end
        if (!free_frames.exists(frame))
          fail($sformatf("spilled frame %0h was not free", frame));
        else if (overlapping_block(frame, 0, 256, 27'h7ffffff, found))
          fail($sformatf("spilled frame %0h holds live block %0h", frame, found));
      end
    endfunction

    // Check a descriptor read
    function void job_command(dram_command c);
      bit [32:0] expected;
      expected = unit_address(job_base, 0) + 33'(2 * int'(job_head & int'(job_mask)));
      if (c.units != 2 || c.address != expected || job_head == job_tail) begin
        fail($sformatf("job read addr %0h units %0d with head %0d tail %0d, expected addr %0h", c.address,
                       c.units, job_head, job_tail, expected));
        return;
      end
      job_head++;
    endfunction

    // Mark a descriptor delivered
    function void job_delivered();
      foreach (jobs[j])
        if (!jobs[j].fetched) begin
          jobs[j].fetched = 1;
          return;
        end
      fail("job descriptor delivered with no job waiting for it");
    endfunction

    // Put a descriptor at the tail
    function void put_descriptor(bit [24:0] source, block_list_t listed);
      bit [255:0] descriptor;
      bit [32:0] address;
      descriptor = '0;
      descriptor[24:0] = source;
      descriptor[28:25] = 4'(listed.size());
      foreach (listed[i])
        descriptor[32 + 27 * i +: 27] = listed[i];
      address = unit_address(job_base, 0) + 33'(2 * int'(job_tail & int'(job_mask)));
      dram[address] = descriptor[127:0];
      dram[address + 1] = descriptor[255:128];
    endfunction

    // A job whose source frame is the append frame, or whose block count is 0 or above 8, is dropped whole, so it
    // locks and frees nothing.
    function void write_dropped_job(bit [24:0] source, block_list_t listed);
      job_record job;
      job = new();
      job.index = job_tail;
      job.source_frame = source;
      put_descriptor(source, listed);
      jobs.push_back(job);
      job_tail++;
    endfunction

    // Write a job descriptor
    function void write_job(bit [24:0] source, block_list_t listed);
      job_record job;

      // expect a drop for a block count out of range
      if (listed.size() == 0 || listed.size() > 8) begin
        write_dropped_job(source, listed);
        return;
      end
      job = new();
      job.index = job_tail;
      job.source_frame = source;
      put_descriptor(source, listed);
      foreach (listed[i]) begin
        block_state b;
        job.blocks.push_back(listed[i]);
        b = get_block(listed[i]);
        if (b.mapped && b.located && b.frame == source && b.relocation == RELOCATION_NONE) begin
          b.relocation = RELOCATION_LISTED;
          b.was_listed = 1;
          b.listed_frame = b.frame;
          b.listed_offset = b.offset;
          b.listed_length = b.length;
          b.job_index = job.index;
          b.lock_seen_cycle = -1;
          b.repack_slot = -1;
          b.appended_while_listed = 0;
          b.skip_expected = 0;
          b.outcome = 0;
        end
      end
      jobs.push_back(job);
      source_frame_job[source] = job.index;
      job_tail++;
    endfunction

    // Check a repack read
    function void repack_read(dram_command c);
      bit found;
      bit [26:0] number;
      int job;
      staged_block place;
      block_state best;
      relocation_commands++;
      found = 0;
      if (c.tag[12:8] != 0)
        fail($sformatf("repack read tag %0h", c.tag));
      // A frame can be listed again once it has been reused, so the newest job that lists the address owns the read.
      best = null;
      foreach (blocks[n]) begin
        block_state b;
        b = blocks[n];
        if (!b.was_listed || b.job_index < 0)
          continue;
        if (c.address != {b.listed_frame, b.listed_offset})
          continue;
        if (!jobs_fetched_for(b))
          continue;
        if (best == null || b.job_index > best.job_index)
          best = b;
      end
      if (best != null) begin
        block_state b;
        b = best;
        found = 1;
        if (b.skip_expected)
          fail($sformatf("repack read of block %0h, which a host write moved before its job was fetched",
                         b.number));
        if (c.units != 9'(b.listed_length))
          fail($sformatf("repack read of block %0h: units %0d, expected %0d", b.number, c.units,
                         b.listed_length));
        if (b.lock_seen_cycle < 0)
          b.lock_seen_cycle = cycle;
        b.repack_slot = int'(c.tag[7:0]);
        number = b.number;
        job = b.job_index;
      end
      if (!found) begin
        fail($sformatf("repack read addr %0h units %0d holds no block of a fetched job", c.address, c.units));
        return;
      end

      // The read reserves the block's place in staging.
      place = new(number, int'(c.units));
      place.job = job;
      staged.push_back(place);
    endfunction

    // Check a drain piece
    function void drain_command(dram_command c);
      bit [24:0] frame;
      int first;
      relocation_commands++;
      frame = c.address[32:8];
      first = int'(c.address[7:0]);
      if (c.units > 32 || first + int'(c.units) > 256 || c.units == 0)
        fail($sformatf("drain write addr %0h units %0d", c.address, c.units));

      // A drain takes its frame when it starts, and its pieces follow one another from unit 0.
      if (first == 0) begin
        if (drain_open.exists(frame))
          fail($sformatf("drain of frame %0h starts again before its retire record", frame));
        void'(take_frame(frame, "repack drain"));
        drained_units[frame] = '0;
        drain_open[frame] = 1;
        drain_next_unit[frame] = 0;
      end else if (!drain_open.exists(frame) || drain_next_unit[frame] != first) begin
        fail($sformatf("drain write addr %0h units %0d does not follow the pieces before it", c.address, c.units));
        if (!drained_units.exists(frame))
          drained_units[frame] = '0;
      end
      drain_next_unit[frame] = first + int'(c.units);
      for (int i = 0; i < int'(c.units) && first + i < 256; i++)
        drained_units[frame][first + i] = 1'b1;
    endfunction

    // Check log records
    function void log_command(dram_command c);
      bit [32:0] expected;
      expected = unit_address(log_base, 0) + 33'(2 * (log_head & longint'(log_mask)));
      if (c.units != 2 || c.address != expected)
        fail($sformatf("log record %0d addr %0h units %0d, expected addr %0h", log_head, c.address, c.units,
                       expected));
      log_head++;
    endfunction

    // Find the staged place that waits for a block's commit
    function int staged_index(bit [26:0] number);
      foreach (staged[i])
        if (staged[i].number == number && !staged[i].resolved)
          return i;
      return -1;
    endfunction

    // Take a block whose frame retired ahead of its commit, which has been reported already. A late commit still
    // places the block where it was staged, so that one fault does not turn into many.
    function bit take_late(bit [26:0] number, bit committed);
      staged_block place;
      block_state b;
      block_list_t members;
      foreach (late_staged[i])
        if (late_staged[i].number == number) begin
          place = late_staged[i];
          late_staged.delete(i);
          b = get_block(number);
          if (committed && !b.located && b.relocation == RELOCATION_MOVED) begin
            set_location(b, place.place_frame, 8'(place.place_first));
            b.relocation = RELOCATION_NONE;
            b.remember();
            if (drain_members.exists(place.place_frame))
              members = drain_members[place.place_frame];
            members.push_back(number);
            drain_members[place.place_frame] = members;
          end
          return 1;
        end
      return 0;
    endfunction

    function void log_data(dram_command c);
      bit [255:0] record;
      int reason;
      bit [24:0] frame;
      int first;
      int units;
      bit [26:0] number;
      bit matched;
      int index;
      record = {c.write_units[1], c.write_units[0]};
      frame = record[24:0];
      first = int'(record[32:25]);
      units = int'(record[41:33]);
      reason = int'(record[44:42]);
      number = record[71:45];

      // Only a retire record of a full frame has 0 units.
      if (record[255:72] != 0 || reason > 5 || first + units > 256 ||
          (units == 0 && reason != REASON_APPEND_REST && reason != REASON_STAGING_REST)) begin
        fail($sformatf("log record frame %0h first %0d units %0d reason %0d block %0h is malformed", frame,
                       first, units, reason, number));
        return;
      end
      case (reason)
        REASON_MOVED, REASON_TAIL, REASON_APPEND_REST: begin
          matched = 0;
          foreach (log_expected[i]) begin
            log_expectation e;
            e = log_expected[i];
            if (e.reason != reason || e.block != number || e.units != units)
              continue;
            if (e.any_location) begin
              if (!((frame == e.frame && first == int'(e.first)) || drained_units.exists(frame)))
                continue;
            end else if (e.frame != frame || (units != 0 && int'(e.first) != first)) begin
              continue;
            end
            log_expected.delete(i);
            matched = 1;
            if (reason == REASON_APPEND_REST) begin
              retired_frames[frame] = 1;
              retire_units[frame] = units;
            end
            break;
          end
          if (!matched)
            fail($sformatf("log record reason %0d frame %0h first %0d units %0d block %0h was not expected",
                           reason, frame, first, units, number));
        end
        REASON_COMMITTED: begin
          block_state b;
          commits_logged++;
          if (!is_listed(number)) begin
            fail($sformatf("commit record for block %0h, which no job listed", number));
          end else begin
            b = blocks[number];
            if (frame != b.listed_frame || first != int'(b.listed_offset) || units != int'(b.listed_length))
              fail($sformatf("commit record of block %0h gives %0h+%0h length %0d, listed at %0h+%0h length %0d",
                             number, frame, first, units, b.listed_frame, b.listed_offset, b.listed_length));
            if (b.outcome != 0)
              fail($sformatf("block %0h has a commit record after its relocation ended", number));
            b.outcome = 1;
            if (b.relocation == RELOCATION_LISTED) begin
              if (b.located)
                remove_member(b.frame, b.number);
              b.located = 0;
              b.relocation = RELOCATION_MOVED;
            end
          end
          index = staged_index(number);
          if (index < 0) begin
            if (!take_late(number, 1))
              fail($sformatf("commit record of block %0h, which has no staged place waiting for its commit", number));
          end else begin
            staged[index].resolved = 1;
            staged[index].committed = 1;
          end
        end
        REASON_DROPPED: begin
          drops_logged++;
          if (!drained_units.exists(frame))
            fail($sformatf("drop record of block %0h at frame %0h, not a repack destination", number, frame));
          if (!is_listed(number))
            fail($sformatf("drop record for block %0h, which no job listed", number));
          else if (!blocks[number].appended_while_listed)
            fail($sformatf("drop record for block %0h, which no host write moved while locked", number));
          else if (blocks[number].outcome != 0)
            fail($sformatf("block %0h has a drop record after its relocation ended", number));
          else
            blocks[number].outcome = 2;
          index = staged_index(number);
          if (index < 0) begin
            if (!take_late(number, 0))
              fail($sformatf("drop record of block %0h, which has no staged place waiting for its commit", number));
          end else begin
            staged[index].resolved = 1;
            staged[index].place_frame = frame;
            staged[index].place_first = first;
            if (units != staged[index].length)
              fail($sformatf("drop record of block %0h gives %0d units, its repack read had %0d", number, units,
                             staged[index].length));
          end
        end
        REASON_STAGING_REST: begin
          if (number != 0 || (units != 0 && first + units != 256))
            fail($sformatf("staging retire record frame %0h first %0d units %0d block %0h is malformed", frame,
                           first, units, number));
          else if (!drain_open.exists(frame))
            fail($sformatf("staging retire record for frame %0h, which is not a drain destination waiting for one",
                           frame));
          else
            retire_drain(frame, (units == 0) ? 256 : first);
        end
        default: ;
      endcase
    endfunction

    // A staging retire record closes its frame. The blocks of the frame are the oldest staged ones, placed from
    // unit 0 in the order of their repack reads, and every commit among them has already resolved.
    function void retire_drain(bit [24:0] frame, int used);
      int total;
      int taken;
      block_list_t members;
      staged_block place;
      block_state b;
      retired_drains[frame] = 1;
      drain_open.delete(frame);
      retire_units[frame] = 256 - used;
      for (int u = 0; u < 256; u++)
        if (drained_units[frame][u] != (u < used)) begin
          fail($sformatf("staging retire record of frame %0h gives %0d used units, the drain wrote unit %0d %s", frame,
                         used, u, drained_units[frame][u] ? "beyond them" : "short of them"));
          break;
        end

      // take the oldest staged blocks up to the used units
      total = 0;
      taken = 0;
      while (total < used && taken < staged.size()) begin
        place = staged[taken];
        b = get_block(place.number);
        if (!place.resolved) begin
          fail($sformatf("staging retire record of frame %0h comes ahead of the commit of block %0h", frame,
                         place.number));
          place.place_frame = frame;
          place.place_first = total;
          late_staged.push_back(place);
        end else if (!place.committed) begin
          if (place.place_frame != frame || place.place_first != total)
            fail($sformatf("block %0h was staged at %0h+%0h, its drop record gives %0h+%0h", place.number, frame,
                           total, place.place_frame, place.place_first));
        end else begin
          members.push_back(place.number);
          if (b.located && b.frame == frame) begin
            if (int'(b.offset) != total)
              fail($sformatf("block %0h was staged at %0h+%0h, but was committed to %0h+%0h", place.number, frame,
                             total, b.frame, b.offset));
          end else if (!b.located && b.relocation == RELOCATION_MOVED) begin
            set_location(b, frame, 8'(total));
            b.relocation = RELOCATION_NONE;
            b.remember();
          end
        end
        total = total + place.length;
        taken = taken + 1;
      end
      // A job whose blocks went to the frame before this one was still locking when that frame closed, so the frame
      // closed only because this frame's first block did not fit or eight blocks were in it.
      if (taken > 0 && last_drain_known && last_drain_used + staged[0].length <= 256 && last_drain_count < 8)
        for (int i = 0; i < taken; i++)
          if (last_drain_jobs.exists(staged[i].job)) begin
            fail($sformatf("staging frame closed at %0d units with %0d blocks while block %0h of job %0d, which fits, was still to come",
                           last_drain_used, last_drain_count, staged[i].number, staged[i].job));
            break;
          end
      last_drain_known = 1;
      last_drain_used = used;
      last_drain_count = taken;
      last_drain_jobs.delete();
      for (int i = 0; i < taken; i++) begin
        last_drain_jobs[staged[0].job] = 1;
        void'(staged.pop_front());
      end
      count_placed(frame, taken, $sformatf("staging retire record of frame %0h", frame));
      drain_members[frame] = members;
      if (total != used) begin
        fail($sformatf("staging retire record of frame %0h gives %0d used units, the staged blocks fill %0d", frame,
                       used, total));
        staged.delete();
      end
    endfunction

    // Every staged block and every drain destination has reached its retire record.
    function void check_retired();
      if (staged.size() > 0)
        fail($sformatf("%0d staged blocks, the first block %0h, never reached a staging retire record",
                       staged.size(), staged[0].number));
      foreach (drain_open[f])
        fail($sformatf("drain destination frame %0h got no retire record", f));
    endfunction

    // Reload state from DRAM after a core reset
    function void resync_from_dram();
      block_list_t numbers;
      foreach (blocks[n])
        numbers.push_back(n);
      frame_members.delete();
      foreach (numbers[i]) begin
        block_state b;
        unit_t word;
        bit [49:0] f;
        b = blocks[numbers[i]];
        word = dram_read(table_address(b.number[26:1]));
        f = word[19 + 50 * b.number[0] +: 50];
        b.relocation = RELOCATION_NONE;
        b.was_listed = 0;
        b.job_index = -1;
        b.located = 0;
        b.mapped = f[49];
        b.history.delete();
        b.data.delete();
        if (f[49]) begin
          b.version = f[48:41];
          b.length = f[40:33];
          set_location(b, f[24:0], f[32:25]);
          for (int u = 0; u < int'(b.length); u++)
            b.data.push_back(dram_read(unit_address(b.frame, int'(b.offset) + u)));
        end else begin
          b.version = f[48:41];
        end
        b.remember();
      end
      jobs.delete();
      source_frame_job.delete();
      free_frames.delete();
      taken_frames.delete();
      retired_frames.delete();
      clear_frame_epochs();
      drained_units.delete();
      host_reads = 0;
      host_writes = 0;
      error_writes = 0;
      fills = 0;
      commits_logged = 0;
      drops_logged = 0;
      append_known = 0;
      append_pointer = 0;
      append_count = 0;
      free_count = 0;
      job_head = 0;
      job_tail = 0;
      log_head = 0;
    endfunction
  endclass

  rce_reference_model model;
  host_request host_queue[$];
  host_request fabric_hold_request;
  ring_access ring_queue[$];

endpackage
