// Cressida-RCE bench pins for the sequences

interface rce_bench_pins (
  input logic        core_clk,
  input logic        ring_clk,
  input logic        west_req_ready,
  input logic        east_cmd_valid,
  input logic        east_cmd_ready,
  input logic        east_cmd_write,
  input logic [15:0] east_cmd_tag
);
endinterface
