// Cressida-RCE bench memory fabric

module rce_fabric_model
  import rce_reference_pkg::*;
(
  input  logic         core_clk,
  input  logic         east_cmd_valid,
  output logic         east_cmd_ready,
  input  logic         east_cmd_write,
  input  logic [32:0]  east_cmd_addr,
  input  logic [8:0]   east_cmd_units,
  input  logic [15:0]  east_cmd_tag,
  input  logic         east_wdata_valid,
  output logic         east_wdata_ready,
  input  logic [255:0] east_wdata,
  input  logic [1:0]   east_wdata_mask,
  input  logic         east_wdata_last,
  output logic         east_rdata_valid,
  input  logic         east_rdata_ready,
  output logic [255:0] east_rdata,
  output logic         east_rdata_last,
  output logic [15:0]  east_rdata_tag
);

  dram_command queue[$];
  dram_command write_order[$];
  read_return returns[$];
  longint serial;
  longint command_valid_since;
  int hold_cycles_left;
  bit checks_armed;

  // mid-cycle samples
  logic         seen_cmd_valid;
  logic         seen_cmd_ready;
  logic         seen_cmd_write;
  logic [32:0]  seen_cmd_addr;
  logic [8:0]   seen_cmd_units;
  logic [15:0]  seen_cmd_tag;
  logic         seen_wdata_valid;
  logic         seen_wdata_ready;
  logic [255:0] seen_wdata;
  logic [1:0]   seen_wdata_mask;
  logic         seen_wdata_last;
  logic         seen_rdata_valid;
  logic         seen_rdata_ready;

  // previous cycle, for hold checks
  logic         held_cmd_valid;
  logic [58:0]  held_cmd_payload;
  logic         held_wdata_valid;
  logic [258:0] held_wdata_payload;

  // Pinning east_cmd_ready separates one fault from another while debugging.
  int cmd_ready_override;
  int queue_depth_override;

  initial begin
    if (!$value$plusargs("cmd_ready_percent=%d", cmd_ready_override))
      cmd_ready_override = -1;
    if (!$value$plusargs("queue_depth=%d", queue_depth_override))
      queue_depth_override = 0;
    east_cmd_ready = 1'b0;
    east_wdata_ready = 1'b0;
    east_rdata_valid = 1'b0;
    east_rdata = '0;
    east_rdata_last = 1'b0;
    east_rdata_tag = '0;
    serial = 0;
    command_valid_since = -1;
    hold_cycles_left = -1;
    checks_armed = 0;
    held_cmd_valid = 1'b0;
    held_cmd_payload = '0;
    held_wdata_valid = 1'b0;
    held_wdata_payload = '0;
    seen_cmd_valid = 1'b0;
    seen_cmd_ready = 1'b0;
    seen_wdata_valid = 1'b0;
    seen_wdata_ready = 1'b0;
    seen_rdata_valid = 1'b0;
    seen_rdata_ready = 1'b0;
    seen_cmd_write = 1'b0;
    seen_cmd_addr = '0;
    seen_cmd_units = '0;
    seen_cmd_tag = '0;
    seen_wdata = '0;
    seen_wdata_mask = '0;
    seen_wdata_last = 1'b0;
  end

  // Sample mid-cycle
  always @(negedge core_clk) begin
    seen_cmd_valid = east_cmd_valid;
    seen_cmd_ready = east_cmd_ready;
    seen_cmd_write = east_cmd_write;
    seen_cmd_addr = east_cmd_addr;
    seen_cmd_units = east_cmd_units;
    seen_cmd_tag = east_cmd_tag;
    seen_wdata_valid = east_wdata_valid;
    seen_wdata_ready = east_wdata_ready;
    seen_wdata = east_wdata;
    seen_wdata_mask = east_wdata_mask;
    seen_wdata_last = east_wdata_last;
    seen_rdata_valid = east_rdata_valid;
    seen_rdata_ready = east_rdata_ready;
    if (checks_armed && seen_cmd_valid === 1'b1 && command_valid_since < 0)
      command_valid_since = cycle;
  end

  // Take a command
  function automatic void take_command();
    dram_command c;
    c = new();
    serial++;
    c.serial = serial;
    c.write = seen_cmd_write;
    c.address = seen_cmd_addr;
    c.units = seen_cmd_units;
    c.tag = seen_cmd_tag;
    c.accept_cycle = cycle;
    c.first_valid_cycle = (command_valid_since >= 0) ? command_valid_since : cycle;
    c.ready_cycle = cycle + longint'($urandom_range(fabric_read_latency_max, fabric_read_latency_min));
    command_valid_since = -1;
    if (c.units == 0 || int'(c.units) > 256)
      fail($sformatf("command addr %0h with %0d units", c.address, c.units));
    if (int'(c.address[7:0]) + int'(c.units) > 256)
      fail($sformatf("command addr %0h units %0d crosses a frame", c.address, c.units));

    east_commands_taken[{c.kind(), c.write}]++;
    if (c.kind() == KIND_FREE_LIST)
      free_list_open++;

    // check by kind
    case (c.kind())
      KIND_HOST: model.host_command(c);
      KIND_REPACK: begin
        if (c.write) begin
          drain_accept_cycle = cycle;
          model.drain_command(c);
        end else begin
          model.repack_read(c);
        end
      end
      KIND_METADATA: begin
        if (c.tag[12:0] != 0 || c.units != 1)
          fail($sformatf("metadata command tag %0h units %0d", c.tag, c.units));
        if (c.address < unit_address(model.table_base, 0) ||
            c.address >= unit_address(model.table_base, 0) + 33'h4000000)
          fail($sformatf("metadata command addr %0h outside the table", c.address));
        if (!c.write)
          model.fills++;
        if (!c.write && c.address == model.watched_fill_address)
          model.watched_fills++;
      end
      KIND_FREE_LIST: begin
        if (c.tag[12:0] != 0)
          fail($sformatf("free-list command tag %0h", c.tag));
        model.free_list_command(c);
      end
      KIND_JOB_LOG: begin
        if (c.tag[12:0] != 0)
          fail($sformatf("job or log command tag %0h", c.tag));
        if (c.write)
          model.log_command(c);
        else
          model.job_command(c);
      end
      default: fail($sformatf("command addr %0h with unknown tag %0h", c.address, c.tag));
    endcase
    if (c.write)
      model.check_write_overlap(c);
    queue.push_back(c);
    if (c.write)
      write_order.push_back(c);
  endfunction

  // Take a write beat
  function automatic void take_write_beat();
    dram_command c;
    int beat;
    int beats;
    bit [1:0] expected_mask;
    c = null;
    foreach (write_order[i])
      if (!write_order[i].data_complete) begin
        c = write_order[i];
        break;
      end
    if (c == null) begin
      fail("write beat on east_wdata taken with no write command taken at or before it");
      return;
    end
    beat = c.beats_received;
    beats = c.beats();
    expected_mask = (beat == beats - 1 && c.units[0]) ? 2'b01 : 2'b11;
    if (seen_wdata_mask != expected_mask || seen_wdata_last != (beat == beats - 1))
      fail($sformatf("write beat %0d of command addr %0h units %0d tag %0h: mask %b last %0d, expected %b %0d",
                     beat, c.address, c.units, c.tag, seen_wdata_mask, seen_wdata_last, expected_mask,
                     beat == beats - 1));
    c.write_units.push_back(seen_wdata[127:0]);
    if (expected_mask[1])
      c.write_units.push_back(seen_wdata[255:128]);
    if (c.kind() == KIND_HOST && c.write) begin
      if (east_host_first_cycle < 0) begin
        east_host_first_cycle = cycle;
        east_bytes_before_host = east_write_bytes;
      end
      east_host_last_cycle = cycle;
    end
    east_write_bytes += seen_wdata_mask[1] ? 32 : 16;
    if (c.kind() == KIND_HOST)
      east_bytes_through_host = east_write_bytes;
    if (c.request != null) begin
      if (c.request.measure && beat < c.request.west_beat_cycles.size() &&
          cycle - c.request.west_beat_cycles[beat] > max_write_latency)
        max_write_latency = cycle - c.request.west_beat_cycles[beat];
    end
    c.beats_received++;
    if (c.beats_received == beats) begin
      c.data_complete = 1;
      case (c.kind())
        KIND_HOST: model.host_write_data(c);
        KIND_METADATA: model.writeback_data(c);
        KIND_FREE_LIST: begin
          model.spill_data(c);
          free_list_open--;
        end
        KIND_JOB_LOG: model.log_data(c);
        default: ;
      endcase
    end
  endfunction

  // Perform one command
  function automatic void perform(int index);
    dram_command c;
    c = queue[index];
    queue.delete(index);
    if (c.write) begin
      for (int i = 0; i < int'(c.units); i++)
        dram[c.address + 33'(i)] = c.write_units[i];
      foreach (write_order[i])
        if (write_order[i] == c) begin
          write_order.delete(i);
          break;
        end
    end else begin
      read_return burst;
      burst = new(c);
      for (int b = 0; b < c.beats(); b++) begin
        bit [255:0] beat;
        beat[127:0] = dram_read(c.address + 33'(2 * b));
        if (2 * b + 1 < int'(c.units))
          beat[255:128] = dram_read(c.address + 33'(2 * b + 1));
        else
          beat[255:128] = random_unit();
        burst.beats.push_back(beat);
      end
      returns.push_back(burst);
    end
  endfunction

  function automatic bit eligible(int index);
    dram_command c;
    c = queue[index];
    if (c.write && !c.data_complete)
      return 0;
    if (!c.write) begin
      if (cycle < c.ready_cycle)
        return 0;
      if (returns.size() >= 6)
        return 0;
      if (fabric_hold_repack_reads && c.kind() == KIND_REPACK)
        return 0;
      if (fabric_hold_job_reads && c.kind() == KIND_JOB_LOG)
        return 0;
    end
    for (int i = 0; i < index; i++)
      if (ranges_overlap(queue[i].address, int'(queue[i].units), c.address, int'(c.units)))
        return 0;
    return 1;
  endfunction

  // Schedule commands out of order
  function automatic void schedule();
    int candidates[$];
    int limit;
    for (int round = 0; round < 2; round++) begin
      candidates.delete();
      limit = (queue.size() < 24) ? queue.size() : 24;
      for (int i = 0; i < limit; i++) begin
        if (eligible(i))
          candidates.push_back(i);
        if (!fabric_reorder)
          break;
      end
      if (candidates.size() == 0)
        return;
      perform(candidates[$urandom_range(candidates.size() - 1, 0)]);
    end
  endfunction

  // Count commands owed data
  function automatic int bursts_owed();
    int count;
    count = 0;
    foreach (write_order[i])
      if (!write_order[i].data_complete)
        count++;
    return count;
  endfunction

  // Check held outputs
  function automatic void check_holds();
    logic [58:0] cmd_payload;
    logic [258:0] wdata_payload;
    cmd_payload = {seen_cmd_write, seen_cmd_addr, seen_cmd_units, seen_cmd_tag};
    wdata_payload = {seen_wdata, seen_wdata_mask, seen_wdata_last};
    if (held_cmd_valid && (seen_cmd_valid !== 1'b1 || cmd_payload !== held_cmd_payload))
      fail($sformatf("east_cmd dropped or changed a command before it was taken (was addr %0h tag %0h)",
                     held_cmd_payload[49:17], held_cmd_payload[15:0]));
    if (held_wdata_valid && (seen_wdata_valid !== 1'b1 || wdata_payload !== held_wdata_payload))
      fail("east_wdata dropped or changed a beat before it was taken");
    held_cmd_valid = (seen_cmd_valid === 1'b1) && !seen_cmd_ready;
    held_cmd_payload = cmd_payload;
    held_wdata_valid = (seen_wdata_valid === 1'b1) && !seen_wdata_ready;
    held_wdata_payload = wdata_payload;
  endfunction

  always @(posedge core_clk) begin
    bit cmd_ready_next;
    bit wdata_ready_next;
    if (core_reset_asserted) begin
      // Bursts already delivered reach the memory, and everything else is abandoned.
      foreach (queue[i])
        if (queue[i].write && queue[i].data_complete)
          for (int u = 0; u < int'(queue[i].units); u++)
            dram[queue[i].address + 33'(u)] = queue[i].write_units[u];
      queue.delete();
      write_order.delete();
      returns.delete();
      free_list_open = 0;
      command_valid_since = -1;
      hold_cycles_left = -1;
      checks_armed = 0;
      held_cmd_valid = 1'b0;
      held_wdata_valid = 1'b0;
      east_cmd_ready <= 1'b0;
      east_wdata_ready <= 1'b0;
      east_rdata_valid <= 1'b0;
      east_rdata_last <= 1'b0;
    end else begin
      if (checks_armed)
        check_holds();

      // A burst may start in the cycle in which its command is first valid, never before.
      if (seen_wdata_valid === 1'b1 && bursts_owed() == 0 && !(seen_cmd_valid === 1'b1 && seen_cmd_write))
        fail("write beat on east_wdata before its command on east_cmd");

      // transfers at this edge
      if (seen_cmd_valid === 1'b1 && seen_cmd_ready)
        take_command();
      if (seen_wdata_valid === 1'b1 && seen_wdata_ready)
        take_write_beat();
      if (seen_rdata_valid && seen_rdata_ready === 1'b1) begin
        read_return burst;
        burst = returns[0];
        if (burst.command.request != null)
          burst.command.request.east_beat_cycles.push_back(cycle);
        burst.next_beat++;
        if (burst.next_beat == burst.beats.size()) begin
          if (burst.command.kind() == KIND_JOB_LOG) begin
            job_beat_cycle = cycle;
            model.job_delivered();
          end
          if (burst.command.kind() == KIND_FREE_LIST)
            free_list_open--;
          void'(returns.pop_front());
        end
      end
      schedule();

      // drive the next read beat
      if (!(seen_rdata_valid && seen_rdata_ready !== 1'b1)) begin
        if (returns.size() > 0 && $urandom_range(99, 0) < fabric_rdata_valid_percent) begin
          read_return burst;
          burst = returns[0];
          east_rdata_valid <= 1'b1;
          east_rdata <= burst.beats[burst.next_beat];
          east_rdata_last <= (burst.next_beat == burst.beats.size() - 1);
          east_rdata_tag <= burst.command.tag;
        end else begin
          east_rdata_valid <= 1'b0;
          east_rdata_last <= 1'b0;
        end
      end

      // Drive ready with back-pressure. A beat is taken only with its command or after it, so east_wdata_ready
      // needs a taken command that is owed data, or east_cmd_ready in the same cycle.
      cmd_ready_next = (queue.size() < ((queue_depth_override > 0) ? queue_depth_override : fabric_queue_depth)) &&
                       ($urandom_range(99, 0) < ((cmd_ready_override >= 0) ? cmd_ready_override : fabric_cmd_ready_percent));
      wdata_ready_next = !fabric_hold_wdata && ($urandom_range(99, 0) < fabric_wdata_ready_percent);
      if (fabric_cmd_stop)
        cmd_ready_next = 1'b0;

      // Hold east_cmd_ready low in a window of cycles set by a sequence.
      if (fabric_stall_from_cycle >= 0 && cycle + 1 >= fabric_stall_from_cycle &&
          cycle + 1 < fabric_stall_from_cycle + longint'(fabric_stall_cycles))
        cmd_ready_next = 1'b0;

      // Hold east_cmd_ready low until a chosen host write is on east_cmd, and for a set number of cycles from then.
      if (fabric_hold_request != null) begin
        if (hold_cycles_left < 0 && fabric_hold_request.offer_cycle >= 0 && seen_cmd_valid === 1'b1 &&
            seen_cmd_write && seen_cmd_tag == {8'd0, fabric_hold_request.tag})
          hold_cycles_left = fabric_hold_cmd_cycles - 1;
        if (hold_cycles_left != 0)
          cmd_ready_next = 1'b0;
        if (hold_cycles_left > 0)
          hold_cycles_left--;
        if (hold_cycles_left == 0) begin
          fabric_hold_request = null;
          hold_cycles_left = -1;
        end
      end
      east_cmd_ready <= cmd_ready_next;
      east_wdata_ready <= wdata_ready_next && (bursts_owed() > 0 || cmd_ready_next);
      checks_armed = 1;
    end
    fabric_queue_size = queue.size();
    fabric_returns_pending = returns.size();
  end

endmodule
