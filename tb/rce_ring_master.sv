// Cressida-RCE bench register ring master

module rce_ring_master
  import rce_reference_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data,
  input  logic [3:0]  ring_node_id
);

  ring_access taken[$];
  ring_access sent_previous;
  ring_access sent_now;
  ring_access resend_wait[$];
  int reset_cycles;
  int cycles_since_release;
  longint taken_ring_cycle;

  // mid-cycle samples
  logic        seen_in_valid;
  logic [63:0] seen_in_data;
  logic        seen_out_valid;
  logic [63:0] seen_out_data;
  logic        previous_in_valid;
  logic [63:0] previous_in_data;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    sent_previous = null;
    sent_now = null;
    reset_cycles = 0;
    cycles_since_release = 0;
    taken_ring_cycle = 0;
    seen_in_valid = 1'b0;
    seen_in_data = '0;
    seen_out_valid = 1'b0;
    seen_out_data = '0;
    previous_in_valid = 1'b0;
    previous_in_data = '0;
  end

  always @(negedge ring_clk) begin
    seen_in_valid = ring_in_valid;
    seen_in_data = ring_in_data;
    seen_out_valid = ring_out_valid;
    seen_out_data = ring_out_data;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit is_request_for_node(logic valid, logic [63:0] flit);
    return valid === 1'b1 && flit[63:60] == ring_node_id && !flit[59];
  endfunction

  function automatic string describe(logic valid, logic [63:0] flit);
    if (valid !== 1'b1)
      return "idle";
    return $sformatf("node %0h %s %s status %0d addr %0h data %0h", flit[63:60], flit_word(flit[59]),
                     access_word(flit[58]), flit[57:56], flit[55:48], flit[31:0]);
  endfunction

  // Complete the oldest access
  function automatic void take_response(logic [63:0] flit);
    ring_access a;
    if (taken.size() == 0) begin
      fail($sformatf("ring node sent %s with no access open", describe(1'b1, flit)));
      return;
    end
    a = taken.pop_front();
    if (flit[58] != a.write || flit[55:48] != a.address || flit[47:32] != 0 || flit[57]) begin
      fail($sformatf("ring response %s does not answer the %s of register %0h", describe(1'b1, flit),
                     access_word(a.write), a.address));
    end
    if (flit[57:56] == 2'd1) begin
      if (flit[31:0] != 0)
        fail($sformatf("ring error response for register %0h carries data %0h", a.address, flit[31:0]));
      if (!a.core_reset_during && core_reset_epoch == a.core_reset_epoch_at_send && !core_reset_asserted &&
          a.send_ring_cycle > core_release_ring_cycle + 8)
        fail($sformatf("ring error response for register %0h while the core was not in reset", a.address));
    end else if (a.write && flit[31:0] != a.data) begin
      fail($sformatf("ring write response for register %0h echoes %0h, written %0h", a.address, flit[31:0],
                     a.data));
    end
    a.status = flit[57:56];
    a.done_cycle = cycle;
    a.read_data = flit[31:0];
    a.in_flight = 0;
    a.done = 1;
    foreach (ring_queue[i])
      if (ring_queue[i] == a) begin
        ring_queue.delete(i);
        break;
      end
  endfunction

  // Check one output slot
  function automatic void check_slot();
    bit passed;
    bit previous_is_access;
    if (is_request_for_node(previous_in_valid, previous_in_data)) begin
      passed = (seen_out_valid === 1'b1) && (seen_out_data === previous_in_data);
      if (passed) begin
        if (taken.size() == 0)
          fail($sformatf("ring node passed on %s with no access open", describe(1'b1, previous_in_data)));
        if (sent_previous != null)
          sent_previous.in_flight = 0;
        previous_is_access = 0;
        if (sent_previous != null)
          previous_is_access = !sent_previous.probe;
        if (previous_is_access)
          resend_wait.push_back(sent_previous);
      end else begin
        if (seen_out_valid === 1'b1) begin
          if (seen_out_data[63:60] == ring_node_id && seen_out_data[59])
            take_response(seen_out_data);
          else
            fail($sformatf("ring node took %s and sent %s", describe(1'b1, previous_in_data),
                           describe(seen_out_valid, seen_out_data)));
        end
        if (taken.size() != 0)
          fail($sformatf("ring node took %s while an access was open", describe(1'b1, previous_in_data)));
        if (sent_previous != null)
          taken.push_back(sent_previous);
        else
          fail("ring node took a request that the bench did not send");
        taken_ring_cycle = ring_cycle;
      end
    end else if (previous_in_valid === 1'b1) begin
      if (seen_out_valid !== 1'b1 || seen_out_data !== previous_in_data)
        fail($sformatf("ring node turned %s into %s", describe(1'b1, previous_in_data),
                       describe(seen_out_valid, seen_out_data)));
    end else if (seen_out_valid === 1'b1) begin
      if (seen_out_data[63:60] == ring_node_id && seen_out_data[59])
        take_response(seen_out_data);
      else
        fail($sformatf("ring node sent %s in an idle slot", describe(1'b1, seen_out_data)));
    end else if (seen_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end
  endfunction

  // Pick the next access
  function automatic ring_access next_access();
    foreach (ring_queue[i])
      if (ring_queue[i].in_flight)
        return null;
    if (taken.size() > 0)
      return null;
    foreach (ring_queue[i]) begin
      ring_access a;
      a = ring_queue[i];
      if (a.done)
        continue;
      foreach (resend_wait[j])
        if (resend_wait[j] == a)
          return null;
      return a;
    end
    return null;
  endfunction

  always @(posedge ring_clk) begin
    bit previous_is_access;
    ring_cycle <= ring_cycle + 1;
    ring_rst_n <= !ring_reset_asserted;

    if (ring_reset_asserted) begin
      // cut every open access
      foreach (taken[i]) begin
        taken[i].lost = 1;
        taken[i].done = 1;
        taken[i].in_flight = 0;
      end
      taken.delete();
      foreach (ring_queue[i])
        if (ring_queue[i].in_flight) begin
          ring_queue[i].lost = 1;
          ring_queue[i].done = 1;
          ring_queue[i].in_flight = 0;
        end
      for (int i = ring_queue.size() - 1; i >= 0; i--)
        if (ring_queue[i].done)
          ring_queue.delete(i);
      resend_wait.delete();
      reset_cycles++;
      cycles_since_release = 0;
      if (reset_cycles > 4 && seen_out_valid !== 1'b0)
        fail($sformatf("ring node sent %s during its reset", describe(seen_out_valid, seen_out_data)));

      // drive junk the node must ignore
      sent_previous = null;
      ring_in_valid <= chance(50);
      ring_in_data <= {ring_node_id, 60'($urandom) ^ {$urandom, 28'd0}};
      previous_in_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      cycles_since_release++;
      if (cycles_since_release > 1)
        check_slot();
      foreach (taken[i])
        if (core_reset_asserted)
          taken[i].core_reset_during = 1;
      foreach (ring_queue[i])
        if (ring_queue[i].in_flight && core_reset_asserted)
          ring_queue[i].core_reset_during = 1;
      if (taken.size() > 0 && ring_cycle - taken_ring_cycle > 400) begin
        fail($sformatf("ring node gave no response to the %s of register %0h", access_word(taken[0].write),
                       taken[0].address));
        foreach (taken[i]) begin
          taken[i].lost = 1;
          taken[i].done = 1;
        end
        taken.delete();
      end

      // drive the next slot
      previous_in_valid = (cycles_since_release == 1) ? 1'b0 : seen_in_valid;
      previous_in_data = seen_in_data;
      sent_previous = sent_now;
      sent_now = null;
      if (resend_wait.size() > 0 && chance(30))
        void'(resend_wait.pop_front());
      sent_now = next_access();

      // Read the field apart, because Verilator evaluated it in a nested condition before the null test.
      previous_is_access = 0;
      if (sent_previous != null)
        previous_is_access = !sent_previous.probe;
      if (sent_now == null && ring_collisions &&
          ((previous_is_access && chance(50)) || (taken.size() > 0 && chance(20)))) begin
        // A second requester right behind the access, or while it is open, must be passed on.
        sent_now = new();
        sent_now.probe = 1;
        sent_now.address = REG_ID;
      end
      if (sent_now != null) begin
        sent_now.in_flight = 1;
        sent_now.core_reset_epoch_at_send = core_reset_epoch;
        sent_now.send_ring_cycle = ring_cycle;
        if (sent_now.first_send_cycle < 0)
          sent_now.first_send_cycle = cycle;
        if (core_reset_asserted)
          sent_now.core_reset_during = 1;
        ring_in_valid <= 1'b1;
        ring_in_data <= {ring_node_id, 1'b0, sent_now.write, 2'b00, sent_now.address, 16'h0000, sent_now.data};
      end else if (cycles_since_release > 4 && chance(ring_foreign_percent)) begin
        logic [3:0] other;
        other = 4'($urandom_range(15, 0));
        if (other == ring_node_id)
          other = other + 4'd1;
        ring_in_valid <= 1'b1;
        ring_in_data <= {other, 28'($urandom), $urandom};
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom};
      end
    end
  end

endmodule
