// Cressida-RCE bench host

module rce_host_model
  import rce_reference_pkg::*;
(
  input  logic         core_clk,
  output logic         west_req_valid,
  input  logic         west_req_ready,
  output logic         west_req_write,
  output logic [26:0]  west_req_block,
  output logic [7:0]   west_req_units,
  output logic [7:0]   west_req_tag,
  output logic         west_wdata_valid,
  input  logic         west_wdata_ready,
  output logic [255:0] west_wdata,
  output logic         west_wdata_last,
  input  logic         west_rdata_valid,
  output logic         west_rdata_ready,
  input  logic [255:0] west_rdata,
  input  logic [1:0]   west_rdata_mask,
  input  logic         west_rdata_last,
  input  logic [7:0]   west_rdata_tag,
  input  logic         west_rdata_raw,
  input  logic         west_rsp_valid,
  output logic         west_rsp_ready,
  input  logic [7:0]   west_rsp_tag,
  input  logic [1:0]   west_rsp_status
);

  host_request presented;
  bit offer_head;
  host_request data_queue[$];
  int beat_index;
  longint burst_start;
  bit checks_armed;
  bit read_burst_open;
  logic [7:0] read_burst_tag;

  // mid-cycle samples
  logic         seen_req_valid;
  logic         seen_req_ready;
  logic         seen_wdata_valid;
  logic         seen_wdata_ready;
  logic         seen_rdata_valid;
  logic         seen_rdata_ready;
  logic [255:0] seen_rdata;
  logic [1:0]   seen_rdata_mask;
  logic         seen_rdata_last;
  logic [7:0]   seen_rdata_tag;
  logic         seen_rdata_raw;
  logic         seen_rsp_valid;
  logic         seen_rsp_ready;
  logic [7:0]   seen_rsp_tag;
  logic [1:0]   seen_rsp_status;

  // previous cycle, for hold checks
  logic         held_rdata_valid;
  logic [267:0] held_rdata_payload;
  logic         held_rsp_valid;
  logic [9:0]   held_rsp_payload;

  initial begin
    west_req_valid = 1'b0;
    west_req_write = 1'b0;
    west_req_block = '0;
    west_req_units = '0;
    west_req_tag = '0;
    west_wdata_valid = 1'b0;
    west_wdata = '0;
    west_wdata_last = 1'b0;
    west_rdata_ready = 1'b0;
    west_rsp_ready = 1'b0;
    presented = null;
    beat_index = 0;
    burst_start = 0;
    checks_armed = 0;
    read_burst_open = 0;
    read_burst_tag = '0;
    held_rdata_valid = 1'b0;
    held_rdata_payload = '0;
    held_rsp_valid = 1'b0;
    held_rsp_payload = '0;
    seen_req_valid = 1'b0;
    seen_req_ready = 1'b0;
    seen_wdata_valid = 1'b0;
    seen_wdata_ready = 1'b0;
    seen_rdata_valid = 1'b0;
    seen_rdata_ready = 1'b0;
    seen_rdata = '0;
    seen_rdata_mask = '0;
    seen_rdata_last = 1'b0;
    seen_rdata_tag = '0;
    seen_rdata_raw = 1'b0;
    seen_rsp_valid = 1'b0;
    seen_rsp_ready = 1'b0;
    seen_rsp_tag = '0;
    seen_rsp_status = '0;
  end

  // Sample mid-cycle
  always @(negedge core_clk) begin
    seen_req_valid = west_req_valid;
    seen_req_ready = west_req_ready;
    seen_wdata_valid = west_wdata_valid;
    seen_wdata_ready = west_wdata_ready;
    seen_rdata_valid = west_rdata_valid;
    seen_rdata_ready = west_rdata_ready;
    seen_rdata = west_rdata;
    seen_rdata_mask = west_rdata_mask;
    seen_rdata_last = west_rdata_last;
    seen_rdata_tag = west_rdata_tag;
    seen_rdata_raw = west_rdata_raw;
    seen_rsp_valid = west_rsp_valid;
    seen_rsp_ready = west_rsp_ready;
    seen_rsp_tag = west_rsp_tag;
    seen_rsp_status = west_rsp_status;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // Find a free tag
  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag + i) % 256;
      if (!tag_busy[t]) begin
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  // A request may wait for a cycle, or for a gap behind an earlier request
  function automatic bit may_offer(host_request r);
    if (r.offer_not_before > cycle + 1)
      return 0;
    if (r.follow == null)
      return 1;
    return r.follow.accept_cycle >= 0 && r.follow.accept_cycle + longint'(r.follow_gap) <= cycle + 1;
  endfunction

  // Build a write beat
  function automatic bit [255:0] write_beat(host_request r, int i);
    bit [255:0] beat;
    beat[127:0] = (2 * i < r.data.size()) ? r.data[2 * i] : r.filler;
    beat[255:128] = (2 * i + 1 < r.data.size() && 2 * i + 1 < int'(r.units)) ? r.data[2 * i + 1] : r.filler;
    return beat;
  endfunction

  // Check held outputs
  function automatic void check_holds();
    logic [267:0] rdata_payload;
    logic [9:0] rsp_payload;
    rdata_payload = {seen_rdata, seen_rdata_mask, seen_rdata_last, seen_rdata_tag, seen_rdata_raw};
    rsp_payload = {seen_rsp_tag, seen_rsp_status};
    if (held_rdata_valid && (seen_rdata_valid !== 1'b1 || rdata_payload !== held_rdata_payload))
      fail($sformatf("west_rdata dropped or changed a beat of tag %0h before it was taken",
                     held_rdata_payload[8:1]));
    if (held_rsp_valid && (seen_rsp_valid !== 1'b1 || rsp_payload !== held_rsp_payload))
      fail($sformatf("west_rsp dropped or changed the response of tag %0h before it was taken",
                     held_rsp_payload[9:2]));
    held_rdata_valid = (seen_rdata_valid === 1'b1) && !seen_rdata_ready;
    held_rdata_payload = rdata_payload;
    held_rsp_valid = (seen_rsp_valid === 1'b1) && !seen_rsp_ready;
    held_rsp_payload = rsp_payload;
  endfunction

  always @(posedge core_clk) begin
    if (core_reset_asserted) begin
      presented = null;
      data_queue.delete();
      beat_index = 0;
      checks_armed = 0;
      read_burst_open = 0;
      held_rdata_valid = 1'b0;
      held_rsp_valid = 1'b0;
      west_req_valid <= 1'b0;
      west_wdata_valid <= 1'b0;
      west_wdata_last <= 1'b0;
      west_rdata_ready <= 1'b0;
      west_rsp_ready <= 1'b0;
    end else begin
      if (checks_armed)
        check_holds();

      // request taken
      if (seen_req_valid && seen_req_ready === 1'b1) begin
        presented.accept_cycle = cycle;
        model.request_accepted(presented);
        burst_start = cycle + 1 + longint'($urandom_range(host_wdata_delay_max, 0));
        if (presented.write && data_queue.size() == 1 && beat_index == 0)
          data_queue[0].present_cycle = burst_start;
        presented = null;
      end

      // write beat taken
      if (seen_wdata_valid && seen_wdata_ready === 1'b1) begin
        host_request r;
        r = data_queue[0];
        if (r.accept_cycle < 0 || r.accept_cycle >= cycle)
          fail($sformatf("west_wdata took a beat of the write of block %0h before the cycle after its request",
                         r.block));
        r.west_beat_cycles.push_back(cycle);
        beat_index++;
        if (beat_index == r.beats()) begin
          r.data_sent = 1;
          model.check_complete(r);
          void'(data_queue.pop_front());
          beat_index = 0;
          // Nested, since one simulator build evaluated the && here without its short circuit.
          if (data_queue.size() > 0) begin
            if (data_queue[0].accept_cycle >= 0)
              data_queue[0].present_cycle = cycle + 1 + longint'($urandom_range(host_wdata_delay_max, 0));
          end
        end
      end

      // read beat and response
      if (seen_rdata_valid === 1'b1 && seen_rdata_ready) begin
        if (read_burst_open && seen_rdata_tag != read_burst_tag)
          fail($sformatf("read burst of tag %0h interleaved with tag %0h", read_burst_tag, seen_rdata_tag));
        read_burst_open = !seen_rdata_last;
        read_burst_tag = seen_rdata_tag;
        west_read_bytes += seen_rdata_mask[1] ? 32 : 16;
        if (west_read_first_cycle < 0)
          west_read_first_cycle = cycle;
        west_read_last_cycle = cycle;
        model.read_beat(seen_rdata_tag, seen_rdata, seen_rdata_mask, seen_rdata_last, seen_rdata_raw);
      end
      if (seen_rsp_valid === 1'b1 && seen_rsp_ready)
        model.response_seen(seen_rsp_tag, seen_rsp_status);

      // present the next request
      if (presented == null) begin
        west_req_valid <= 1'b0;
        offer_head = 0;
        if (host_queue.size() > 0)
          offer_head = may_offer(host_queue[0]);
        if (offer_head && !chance(host_req_gap_percent)) begin
          int t;
          t = free_tag();
          if (t >= 0) begin
            presented = host_queue.pop_front();
            presented.tag = 8'(t);
            presented.offer_cycle = cycle + 1;
            tag_busy[t] = 1;
            west_req_valid <= 1'b1;
            west_req_write <= presented.write;
            west_req_block <= presented.block;
            west_req_units <= presented.units;
            west_req_tag <= 8'(t);
            if (presented.write && presented.beats() > 0)
              data_queue.push_back(presented);
            else if (presented.write)
              presented.data_sent = 1;
          end
        end
      end

      // present the next write beat
      if (!(seen_wdata_valid && seen_wdata_ready !== 1'b1)) begin
        west_wdata_valid <= 1'b0;
        west_wdata_last <= 1'b0;
        if (data_queue.size() > 0) begin
          host_request r;
          bit allowed;
          r = data_queue[0];
          if (beat_index == 0 && r.accept_cycle >= 0 && r.present_cycle < r.accept_cycle + 1)
            r.present_cycle = r.accept_cycle + 1;
          allowed = (r.accept_cycle >= 0 && cycle + 1 >= r.present_cycle) || (host_early_data && chance(50));
          if (allowed && !chance(host_wdata_gap_percent)) begin
            west_wdata_valid <= 1'b1;
            west_wdata <= write_beat(r, beat_index);
            west_wdata_last <= (beat_index == r.beats() - 1);
          end
        end
      end

      west_rdata_ready <= chance(host_rdata_ready_percent);
      west_rsp_ready <= chance(host_rsp_ready_percent);
      checks_armed = 1;
    end
  end

endmodule
