// Cressida-RCE bench host stall monitor

module rce_stall_monitor
  import rce_reference_pkg::*;
(
  input logic core_clk,
  input logic west_req_valid,
  input logic west_req_ready,
  input logic west_rdata_valid,
  input logic west_rdata_ready,
  input logic west_rsp_valid,
  input logic west_rsp_ready,
  input logic east_cmd_valid,
  input logic east_cmd_ready,
  input logic east_wdata_valid,
  input logic east_wdata_ready
);

  longint stall_start;
  longint stall_length;
  bit stall_in_traffic;
  bit saw_flush;
  bit saw_relocation;
  bit saw_free_list;
  int cmd_held;
  int wdata_held;
  int rsp_held;
  int rdata_held;
  longint commands_before[16];

  initial begin
    stall_start = -1;
    stall_length = 0;
    host_stall_longest = 0;
    host_stall_conditions = "none";
    other_stall_longest = 0;
    other_stall_conditions = "none";
  end

  function automatic string work_text();
    string text;
    text = "";
    if (saw_flush)
      text = "flush";
    if (saw_relocation)
      text = (text == "") ? "relocation" : {text, ", relocation"};
    if (saw_free_list)
      text = (text == "") ? "free-list refill or spill" : {text, ", free-list refill or spill"};
    return (text == "") ? "no background work" : text;
  endfunction

  // Name the east commands taken during the stall
  function automatic string commands_text();
    string names[16];
    string text;
    names[0] = "host reads";
    names[1] = "host writes";
    names[2] = "repack reads";
    names[3] = "drain writes";
    names[4] = "metadata fills";
    names[5] = "metadata write-backs";
    names[6] = "free-list refills";
    names[7] = "free-list spills";
    names[8] = "job reads";
    names[9] = "log records";
    text = "";
    for (int k = 0; k < 10; k++)
      if (east_commands_taken[k] != commands_before[k])
        text = {text, (text == "") ? "" : ", ", $sformatf("%0d %s", east_commands_taken[k] - commands_before[k],
                                                         names[k])};
    return (text == "") ? "no east commands" : text;
  endfunction

  function automatic string conditions();
    return $sformatf("cycles %0d to %0d, during %s; %s; east_cmd held by the fabric %0d cycles, east_wdata %0d; west_rsp held by the host %0d cycles, west_rdata %0d",
                     stall_start, stall_start + stall_length - 1, work_text(), commands_text(), cmd_held, wdata_held,
                     rsp_held, rdata_held);
  endfunction

  // A stall counts against background work when any of its cycles falls in random traffic and in background work.
  function automatic void close_stall();
    if (stall_in_traffic && (saw_flush || saw_relocation || saw_free_list)) begin
      if (stall_length > host_stall_longest) begin
        host_stall_longest = stall_length;
        host_stall_conditions = conditions();
      end
    end else if (stall_in_traffic && stall_length > other_stall_longest) begin
      other_stall_longest = stall_length;
      other_stall_conditions = conditions();
    end
    stall_start = -1;
    stall_length = 0;
  endfunction

  // Follow each stall mid-cycle
  always @(negedge core_clk) begin
    if (core_reset_asserted) begin
      stall_start = -1;
      stall_length = 0;
    end else if (west_req_valid === 1'b1 && west_req_ready !== 1'b1) begin
      if (stall_start < 0) begin
        stall_start = cycle;
        stall_in_traffic = 0;
        saw_flush = 0;
        saw_relocation = 0;
        saw_free_list = 0;
        cmd_held = 0;
        wdata_held = 0;
        rsp_held = 0;
        rdata_held = 0;
        commands_before = east_commands_taken;
      end
      stall_length++;
      if (traffic_on) begin
        stall_in_traffic = 1;
        saw_flush |= flush_open;
        saw_relocation |= model.relocation_open();
        saw_free_list |= (free_list_open > 0);
      end
      cmd_held += int'(east_cmd_valid === 1'b1 && east_cmd_ready !== 1'b1);
      wdata_held += int'(east_wdata_valid === 1'b1 && east_wdata_ready !== 1'b1);
      rsp_held += int'(west_rsp_valid === 1'b1 && west_rsp_ready !== 1'b1);
      rdata_held += int'(west_rdata_valid === 1'b1 && west_rdata_ready !== 1'b1);
    end else if (stall_start >= 0) begin
      close_stall();
    end
  end

endmodule
