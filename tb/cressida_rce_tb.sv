// Cressida-RCE testbench

module cressida_rce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rce_reference_pkg::*;

  real core_period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_us;
  int seed;
  int core_reset_cycles;
  bit [3:0] node_id;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic core_rst_clocked;
  logic core_pulse_low;
  logic ring_rst_n;

  logic         west_req_valid;
  logic         west_req_ready;
  logic         west_req_write;
  logic [26:0]  west_req_block;
  logic [7:0]   west_req_units;
  logic [7:0]   west_req_tag;
  logic         west_wdata_valid;
  logic         west_wdata_ready;
  logic [255:0] west_wdata;
  logic         west_wdata_last;
  logic         west_rdata_valid;
  logic         west_rdata_ready;
  logic [255:0] west_rdata;
  logic [1:0]   west_rdata_mask;
  logic         west_rdata_last;
  logic [7:0]   west_rdata_tag;
  logic         west_rdata_raw;
  logic         west_rsp_valid;
  logic         west_rsp_ready;
  logic [7:0]   west_rsp_tag;
  logic [1:0]   west_rsp_status;
  logic         east_cmd_valid;
  logic         east_cmd_ready;
  logic         east_cmd_write;
  logic [32:0]  east_cmd_addr;
  logic [8:0]   east_cmd_units;
  logic [15:0]  east_cmd_tag;
  logic         east_wdata_valid;
  logic         east_wdata_ready;
  logic [255:0] east_wdata;
  logic [1:0]   east_wdata_mask;
  logic         east_wdata_last;
  logic         east_rdata_valid;
  logic         east_rdata_ready;
  logic [255:0] east_rdata;
  logic         east_rdata_last;
  logic [15:0]  east_rdata_tag;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [3:0]   ring_node_id;
  logic         test_mode;
  logic         scan_en;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  cressida_rce dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .west_req_valid   (west_req_valid),
    .west_req_ready   (west_req_ready),
    .west_req_write   (west_req_write),
    .west_req_block   (west_req_block),
    .west_req_units   (west_req_units),
    .west_req_tag     (west_req_tag),
    .west_wdata_valid (west_wdata_valid),
    .west_wdata_ready (west_wdata_ready),
    .west_wdata       (west_wdata),
    .west_wdata_last  (west_wdata_last),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_ready (west_rdata_ready),
    .west_rdata       (west_rdata),
    .west_rdata_mask  (west_rdata_mask),
    .west_rdata_last  (west_rdata_last),
    .west_rdata_tag   (west_rdata_tag),
    .west_rdata_raw   (west_rdata_raw),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_ready   (west_rsp_ready),
    .west_rsp_tag     (west_rsp_tag),
    .west_rsp_status  (west_rsp_status),
    .east_cmd_valid   (east_cmd_valid),
    .east_cmd_ready   (east_cmd_ready),
    .east_cmd_write   (east_cmd_write),
    .east_cmd_addr    (east_cmd_addr),
    .east_cmd_units   (east_cmd_units),
    .east_cmd_tag     (east_cmd_tag),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_ready (east_wdata_ready),
    .east_wdata       (east_wdata),
    .east_wdata_mask  (east_wdata_mask),
    .east_wdata_last  (east_wdata_last),
    .east_rdata_valid (east_rdata_valid),
    .east_rdata_ready (east_rdata_ready),
    .east_rdata       (east_rdata),
    .east_rdata_last  (east_rdata_last),
    .east_rdata_tag   (east_rdata_tag),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (ring_node_id),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  rce_host_model host (
    .core_clk         (core_clk),
    .west_req_valid   (west_req_valid),
    .west_req_ready   (west_req_ready),
    .west_req_write   (west_req_write),
    .west_req_block   (west_req_block),
    .west_req_units   (west_req_units),
    .west_req_tag     (west_req_tag),
    .west_wdata_valid (west_wdata_valid),
    .west_wdata_ready (west_wdata_ready),
    .west_wdata       (west_wdata),
    .west_wdata_last  (west_wdata_last),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_ready (west_rdata_ready),
    .west_rdata       (west_rdata),
    .west_rdata_mask  (west_rdata_mask),
    .west_rdata_last  (west_rdata_last),
    .west_rdata_tag   (west_rdata_tag),
    .west_rdata_raw   (west_rdata_raw),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_ready   (west_rsp_ready),
    .west_rsp_tag     (west_rsp_tag),
    .west_rsp_status  (west_rsp_status)
  );

  rce_fabric_model fabric (
    .core_clk         (core_clk),
    .east_cmd_valid   (east_cmd_valid),
    .east_cmd_ready   (east_cmd_ready),
    .east_cmd_write   (east_cmd_write),
    .east_cmd_addr    (east_cmd_addr),
    .east_cmd_units   (east_cmd_units),
    .east_cmd_tag     (east_cmd_tag),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_ready (east_wdata_ready),
    .east_wdata       (east_wdata),
    .east_wdata_mask  (east_wdata_mask),
    .east_wdata_last  (east_wdata_last),
    .east_rdata_valid (east_rdata_valid),
    .east_rdata_ready (east_rdata_ready),
    .east_rdata       (east_rdata),
    .east_rdata_last  (east_rdata_last),
    .east_rdata_tag   (east_rdata_tag)
  );

  rce_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id)
  );

  rce_stall_monitor stalls (
    .core_clk         (core_clk),
    .west_req_valid   (west_req_valid),
    .west_req_ready   (west_req_ready),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_ready (west_rdata_ready),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_ready   (west_rsp_ready),
    .east_cmd_valid   (east_cmd_valid),
    .east_cmd_ready   (east_cmd_ready),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_ready (east_wdata_ready)
  );

  rce_test_runner runner (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .west_req_ready (west_req_ready),
    .east_cmd_valid (east_cmd_valid),
    .east_cmd_ready (east_cmd_ready),
    .east_cmd_write (east_cmd_write),
    .east_cmd_tag   (east_cmd_tag)
  );

  // Settle bench state before the first edge
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_clocked = 1'b0;
    core_reset_pulse_start_ns = 0.0;
    core_reset_pulse_ns = 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_reset_cycles = 0;
    cycle = 0;
    ring_cycle = 0;
    error_count = 0;
    error_limit = 10;
    core_reset_asserted = 1;
    ring_reset_asserted = 1;
    core_reset_epoch = 0;
    core_release_ring_cycle = -100;
    dram.delete();
    host_queue.delete();
    ring_queue.delete();
    for (int t = 0; t < 256; t++)
      tag_busy[t] = 0;
    next_tag = 0;
    max_hit_latency = 0;
    max_write_latency = 0;
    max_read_latency = 0;
    east_write_bytes = 0;
    east_host_first_cycle = -1;
    east_host_last_cycle = -1;
    east_bytes_before_host = 0;
    east_bytes_through_host = 0;
    west_read_bytes = 0;
    west_read_first_cycle = -1;
    west_read_last_cycle = -1;
    fabric_cmd_ready_percent = 100;
    fabric_wdata_ready_percent = 100;
    fabric_rdata_valid_percent = 100;
    fabric_read_latency_min = 4;
    fabric_read_latency_max = 12;
    fabric_queue_depth = 48;
    fabric_reorder = 1;
    fabric_hold_repack_reads = 0;
    fabric_hold_job_reads = 0;
    fabric_hold_wdata = 0;
    fabric_cmd_stop = 0;
    fabric_hold_request = null;
    fabric_hold_cmd_cycles = 0;
    fabric_stall_from_cycle = -1;
    fabric_stall_cycles = 0;
    job_beat_cycle = -1;
    drain_accept_cycle = -1;
    fabric_queue_size = 0;
    fabric_returns_pending = 0;
    host_req_gap_percent = 0;
    host_wdata_gap_percent = 0;
    host_wdata_delay_max = 0;
    host_rdata_ready_percent = 100;
    host_rsp_ready_percent = 100;
    host_early_data = 0;
    ring_foreign_percent = 0;
    ring_collisions = 0;
    traffic_on = 0;
    flush_open = 0;
    free_list_open = 0;
    foreach (east_commands_taken[k])
      east_commands_taken[k] = 0;
    flush_longest = 0;
    flush_conditions = "none";
    model = new();

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 400.0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 10;
    void'($urandom(seed));
    node_id = 4'(3 + seed % 11);
    ring_node_id = node_id;

    // The ring clock runs 0.14% slow so that its edges sweep every phase of the core clock.
    ring_period_ns = 10.014;
    ring_phase_ns = 0.37;
    $display("bench: core_clk %.3f ns, ring_clk %.3f ns, seed %0d, ring node %0d", core_period_ns, ring_period_ns,
             seed, node_id);
  end

  // Clocks
  initial begin
    #(core_period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Count cycles, drive the core reset
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_rst_clocked <= !core_reset_asserted;
  end

  // Pull the pin low between core edges when a sequence asks, for a pulse exactly as short as allowed
  initial begin
    core_pulse_low = 1'b0;
    forever begin
      @(posedge core_clk);
      if (core_reset_pulse_start_ns > $realtime && core_reset_pulse_start_ns - $realtime < core_period_ns) begin
        #(core_reset_pulse_start_ns - $realtime);
        core_pulse_low = 1'b1;
        #(core_reset_pulse_ns);
        core_pulse_low = 1'b0;
      end
    end
  end

  assign core_rst_n = core_rst_clocked & !core_pulse_low;

  // While the core is in reset, no west or east port takes a transfer. A gate-level start may give the
  // clock a random first value, so an edge at time 0 is ignored.
  always @(negedge core_clk) begin
    if ($realtime > 0.0) begin
      if (core_rst_n === 1'b0)
        core_reset_cycles = core_reset_cycles + 1;
      else
        core_reset_cycles = 0;
      if (core_reset_cycles > 4) begin
        if (west_req_ready !== 1'b0 || west_wdata_ready !== 1'b0 || west_rsp_valid !== 1'b0 ||
            west_rdata_valid !== 1'b0 || east_cmd_valid !== 1'b0 || east_wdata_valid !== 1'b0 ||
            east_rdata_ready !== 1'b0)
          fail($sformatf("in core reset: req_ready %b wdata_ready %b rsp_valid %b rdata_valid %b cmd_valid %b east_wdata_valid %b east_rdata_ready %b",
                         west_req_ready, west_wdata_ready, west_rsp_valid, west_rdata_valid, east_cmd_valid,
                         east_wdata_valid, east_rdata_ready));
      end else if (core_rst_n === 1'b1 && !core_reset_asserted) begin
        if ($isunknown({west_req_ready, west_wdata_ready, west_rsp_valid, west_rdata_valid, east_cmd_valid,
                        east_wdata_valid, east_rdata_ready}))
          fail("a handshake output of the west or east port is unknown after reset");
      end
    end
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    $display("ERROR cycle %0d: watchdog expired after %.1f us", cycle, watchdog_us);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
