// Cressida-RCE top

module cressida_rce #(
    parameter int LOCK_ENTRIES = 48
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    // host requests
    input  logic         west_req_valid,
    output logic         west_req_ready,
    input  logic         west_req_write,
    input  logic [26:0]  west_req_block,
    input  logic [7:0]   west_req_units,
    input  logic [7:0]   west_req_tag,

    // host write data
    input  logic         west_wdata_valid,
    output logic         west_wdata_ready,
    input  logic [255:0] west_wdata,
    input  logic         west_wdata_last,

    // host read data
    output logic         west_rdata_valid,
    input  logic         west_rdata_ready,
    output logic [255:0] west_rdata,
    output logic [1:0]   west_rdata_mask,
    output logic         west_rdata_last,
    output logic [7:0]   west_rdata_tag,
    output logic         west_rdata_raw,

    // host responses
    output logic         west_rsp_valid,
    input  logic         west_rsp_ready,
    output logic [7:0]   west_rsp_tag,
    output logic [1:0]   west_rsp_status,

    // DRAM commands
    output logic         east_cmd_valid,
    input  logic         east_cmd_ready,
    output logic         east_cmd_write,
    output logic [32:0]  east_cmd_addr,
    output logic [8:0]   east_cmd_units,
    output logic [15:0]  east_cmd_tag,

    // DRAM write data
    output logic         east_wdata_valid,
    input  logic         east_wdata_ready,
    output logic [255:0] east_wdata,
    output logic [1:0]   east_wdata_mask,
    output logic         east_wdata_last,

    // DRAM read data
    input  logic         east_rdata_valid,
    output logic         east_rdata_ready,
    input  logic [255:0] east_rdata,
    input  logic         east_rdata_last,
    input  logic [15:0]  east_rdata_tag,

    // register ring
    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [63:0]  ring_out_data,
    input  logic [3:0]   ring_node_id,

    // test
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [63:0]  scan_in,
    output logic [63:0]  scan_out
);

    localparam int SLOT_BITS = $clog2(LOCK_ENTRIES);

    // Scan chains are stitched after placement. Until then the outputs are tied low.
    assign scan_out = '0;

    // reset synchronizers
    logic core_rst;
    logic ring_rst;

    rce_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .reset_n_in(core_rst_n),
        .test_mode (test_mode),
        .reset     (core_rst)
    );

    rce_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .reset_n_in(ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_rst)
    );

    // configuration
    logic         cfg_enable;
    logic         flush_start;
    logic         cfg_repack_enable;
    logic [24:0]  cfg_table_base;
    logic [24:0]  cfg_free_base;
    logic         free_count_write;
    logic [23:0]  free_count_value;
    logic [9:0]   cfg_low_mark;
    logic [9:0]   cfg_high_mark;
    logic [24:0]  cfg_job_base;
    logic [15:0]  cfg_job_mask;
    logic [15:0]  cfg_job_tail;
    logic [24:0]  cfg_log_base;
    logic [15:0]  cfg_log_mask;

    // status
    logic         flush_busy;
    logic         repack_busy;
    logic         clearing;
    logic         frame_wait;
    logic [23:0]  free_count;
    logic [9:0]   pool_count;
    logic [15:0]  job_head;
    logic [31:0]  log_head;
    logic [24:0]  append_frame;
    logic         append_frame_valid;
    logic [8:0]   append_unit;
    logic [24:0]  spare_frame_held;
    logic         spare_frame_held_valid;
    logic         count_read;
    logic         count_write;
    logic         count_miss;
    logic         count_commit;
    logic         count_drop;
    logic         count_error;

    // register access across the clock domains
    logic         reg_request;
    logic         reg_write;
    logic [7:0]   reg_address;
    logic [31:0]  reg_write_data;
    logic         reg_acknowledge;
    logic [31:0]  reg_read_data;

    // accepted host writes, for the write data path
    logic         write_accept_valid;
    logic [7:0]   write_accept_units;
    logic         write_accept_full;

    // front end commands and one-beat write data
    logic         front_cmd_valid;
    logic         front_cmd_write;
    logic [32:0]  front_cmd_addr;
    logic [8:0]   front_cmd_units;
    logic [15:0]  front_cmd_tag;
    logic         front_cmd_room;
    logic         front_wdata_valid;
    logic         front_wdata_ready;
    logic [255:0] front_wdata;
    logic [1:0]   front_wdata_mask;

    // repack commands and drain data
    logic         repack_cmd_valid;
    logic         repack_cmd_ready;
    logic         repack_cmd_write;
    logic [32:0]  repack_cmd_addr;
    logic [8:0]   repack_cmd_units;
    logic [15:0]  repack_cmd_tag;
    logic         drain_valid;
    logic         drain_ready;
    logic [255:0] drain_data;
    logic [1:0]   drain_mask;
    logic         drain_last;

    // allocator commands and spill data
    logic         alloc_cmd_valid;
    logic         alloc_cmd_ready;
    logic         alloc_cmd_write;
    logic [32:0]  alloc_cmd_addr;
    logic [8:0]   alloc_cmd_units;
    logic [15:0]  alloc_cmd_tag;
    logic         spill_valid;
    logic         spill_ready;
    logic [255:0] spill_data;

    // write order
    logic         order_valid;
    logic [1:0]   order_source;
    logic         order_done;

    // read returns for the engine itself
    logic         fill_valid;
    logic [127:0] fill_word;
    logic         refill_valid;
    logic [255:0] refill_data;
    logic         job_valid;
    logic [255:0] job_data;
    logic         block_valid;
    logic         block_ready;
    logic [255:0] block_data;
    logic         block_last;
    logic [7:0]   block_slot;

    // relocation operations
    logic                 op_valid;
    logic                 op_ready;
    logic                 op_commit;
    logic [26:0]          op_block;
    logic [SLOT_BITS-1:0] op_slot;
    logic [24:0]          op_frame;
    logic [7:0]           op_offset;
    logic                 result_valid;
    logic                 result_commit;
    logic [SLOT_BITS-1:0] result_slot;
    logic                 result_ok;
    logic [7:0]           result_offset;
    logic [7:0]           result_length;

    // repack log records
    logic         repack_log_valid;
    logic         repack_log_ready;
    logic [24:0]  repack_log_frame;
    logic [7:0]   repack_log_unit;
    logic [8:0]   repack_log_units;
    logic [2:0]   repack_log_reason;

    // frames
    logic         spare_valid;
    logic         spare_ready;
    logic [24:0]  spare_frame;
    logic         dest_valid;
    logic         dest_ready;
    logic [24:0]  dest_frame;
    logic         free_valid;
    logic         free_ready;
    logic [24:0]  free_frame;

    // translation front end, lock table and commit control
    rce_front #(
        .LOCK_ENTRIES(LOCK_ENTRIES)
    ) u_front (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .west_req_valid        (west_req_valid),
        .west_req_ready        (west_req_ready),
        .west_req_write        (west_req_write),
        .west_req_block        (west_req_block),
        .west_req_units        (west_req_units),
        .west_req_tag          (west_req_tag),
        .west_rsp_valid        (west_rsp_valid),
        .west_rsp_ready        (west_rsp_ready),
        .west_rsp_tag          (west_rsp_tag),
        .west_rsp_status       (west_rsp_status),
        .write_accept_valid    (write_accept_valid),
        .write_accept_units    (write_accept_units),
        .write_accept_full     (write_accept_full),
        .front_cmd_valid       (front_cmd_valid),
        .front_cmd_write       (front_cmd_write),
        .front_cmd_addr        (front_cmd_addr),
        .front_cmd_units       (front_cmd_units),
        .front_cmd_tag         (front_cmd_tag),
        .front_cmd_room        (front_cmd_room),
        .front_wdata_valid     (front_wdata_valid),
        .front_wdata_ready     (front_wdata_ready),
        .front_wdata           (front_wdata),
        .front_wdata_mask      (front_wdata_mask),
        .fill_valid            (fill_valid),
        .fill_word             (fill_word),
        .op_valid              (op_valid),
        .op_ready              (op_ready),
        .op_commit             (op_commit),
        .op_block              (op_block),
        .op_slot               (op_slot),
        .op_frame              (op_frame),
        .op_offset             (op_offset),
        .result_valid          (result_valid),
        .result_commit         (result_commit),
        .result_slot           (result_slot),
        .result_ok             (result_ok),
        .result_offset         (result_offset),
        .result_length         (result_length),
        .repack_log_valid      (repack_log_valid),
        .repack_log_ready      (repack_log_ready),
        .repack_log_frame      (repack_log_frame),
        .repack_log_unit       (repack_log_unit),
        .repack_log_units      (repack_log_units),
        .repack_log_reason     (repack_log_reason),
        .spare_valid           (spare_valid),
        .spare_ready           (spare_ready),
        .spare_frame           (spare_frame),
        .append_frame          (append_frame),
        .append_frame_valid    (append_frame_valid),
        .append_unit           (append_unit),
        .spare_frame_held      (spare_frame_held),
        .spare_frame_held_valid(spare_frame_held_valid),
        .cfg_enable            (cfg_enable),
        .cfg_table_base        (cfg_table_base),
        .cfg_log_base          (cfg_log_base),
        .cfg_log_mask          (cfg_log_mask),
        .flush_start           (flush_start),
        .flush_busy            (flush_busy),
        .clearing              (clearing),
        .frame_wait            (frame_wait),
        .log_head              (log_head),
        .count_read            (count_read),
        .count_write           (count_write),
        .count_miss            (count_miss),
        .count_commit          (count_commit),
        .count_drop            (count_drop),
        .count_error           (count_error)
    );

    // repack data path
    rce_repack #(
        .LOCK_ENTRIES(LOCK_ENTRIES)
    ) u_repack (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .cfg_repack_enable     (cfg_repack_enable),
        .cfg_job_base          (cfg_job_base),
        .cfg_job_mask          (cfg_job_mask),
        .cfg_job_tail          (cfg_job_tail),
        .job_head              (job_head),
        .repack_busy           (repack_busy),
        .append_frame          (append_frame),
        .append_frame_valid    (append_frame_valid),
        .spare_frame_held      (spare_frame_held),
        .spare_frame_held_valid(spare_frame_held_valid),
        .op_valid              (op_valid),
        .op_ready              (op_ready),
        .op_commit             (op_commit),
        .op_block              (op_block),
        .op_slot               (op_slot),
        .op_frame              (op_frame),
        .op_offset             (op_offset),
        .result_valid          (result_valid),
        .result_commit         (result_commit),
        .result_slot           (result_slot),
        .result_ok             (result_ok),
        .result_offset         (result_offset),
        .result_length         (result_length),
        .log_valid             (repack_log_valid),
        .log_ready             (repack_log_ready),
        .log_frame             (repack_log_frame),
        .log_unit              (repack_log_unit),
        .log_units             (repack_log_units),
        .log_reason            (repack_log_reason),
        .dest_valid            (dest_valid),
        .dest_ready            (dest_ready),
        .dest_frame            (dest_frame),
        .free_valid            (free_valid),
        .free_ready            (free_ready),
        .free_frame            (free_frame),
        .repack_cmd_valid      (repack_cmd_valid),
        .repack_cmd_ready      (repack_cmd_ready),
        .repack_cmd_write      (repack_cmd_write),
        .repack_cmd_addr       (repack_cmd_addr),
        .repack_cmd_units      (repack_cmd_units),
        .repack_cmd_tag        (repack_cmd_tag),
        .drain_valid           (drain_valid),
        .drain_ready           (drain_ready),
        .drain_data            (drain_data),
        .drain_mask            (drain_mask),
        .drain_last            (drain_last),
        .job_valid             (job_valid),
        .job_data              (job_data),
        .block_valid           (block_valid),
        .block_ready           (block_ready),
        .block_data            (block_data),
        .block_last            (block_last),
        .block_slot            (block_slot)
    );

    // free-frame allocator
    rce_frame_alloc u_frame_alloc (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .cfg_free_base   (cfg_free_base),
        .free_count_write(free_count_write),
        .free_count_value(free_count_value),
        .cfg_low_mark    (cfg_low_mark),
        .cfg_high_mark   (cfg_high_mark),
        .free_count      (free_count),
        .pool_count      (pool_count),
        .spare_valid     (spare_valid),
        .spare_ready     (spare_ready),
        .spare_frame     (spare_frame),
        .dest_valid      (dest_valid),
        .dest_ready      (dest_ready),
        .dest_frame      (dest_frame),
        .free_valid      (free_valid),
        .free_ready      (free_ready),
        .free_frame      (free_frame),
        .alloc_cmd_valid (alloc_cmd_valid),
        .alloc_cmd_ready (alloc_cmd_ready),
        .alloc_cmd_write (alloc_cmd_write),
        .alloc_cmd_addr  (alloc_cmd_addr),
        .alloc_cmd_units (alloc_cmd_units),
        .alloc_cmd_tag   (alloc_cmd_tag),
        .spill_valid     (spill_valid),
        .spill_ready     (spill_ready),
        .spill_data      (spill_data),
        .refill_valid    (refill_valid),
        .refill_data     (refill_data)
    );

    // DRAM command arbitration and write order
    rce_cmd_arbiter u_cmd_arbiter (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .front_cmd_valid (front_cmd_valid),
        .front_cmd_write (front_cmd_write),
        .front_cmd_addr  (front_cmd_addr),
        .front_cmd_units (front_cmd_units),
        .front_cmd_tag   (front_cmd_tag),
        .front_cmd_room  (front_cmd_room),
        .repack_cmd_valid(repack_cmd_valid),
        .repack_cmd_ready(repack_cmd_ready),
        .repack_cmd_write(repack_cmd_write),
        .repack_cmd_addr (repack_cmd_addr),
        .repack_cmd_units(repack_cmd_units),
        .repack_cmd_tag  (repack_cmd_tag),
        .alloc_cmd_valid (alloc_cmd_valid),
        .alloc_cmd_ready (alloc_cmd_ready),
        .alloc_cmd_write (alloc_cmd_write),
        .alloc_cmd_addr  (alloc_cmd_addr),
        .alloc_cmd_units (alloc_cmd_units),
        .alloc_cmd_tag   (alloc_cmd_tag),
        .east_cmd_valid  (east_cmd_valid),
        .east_cmd_ready  (east_cmd_ready),
        .east_cmd_write  (east_cmd_write),
        .east_cmd_addr   (east_cmd_addr),
        .east_cmd_units  (east_cmd_units),
        .east_cmd_tag    (east_cmd_tag),
        .order_valid     (order_valid),
        .order_source    (order_source),
        .order_done      (order_done)
    );

    // write data, west to east
    rce_write_path u_write_path (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .west_wdata_valid  (west_wdata_valid),
        .west_wdata_ready  (west_wdata_ready),
        .west_wdata        (west_wdata),
        .west_wdata_last   (west_wdata_last),
        .write_accept_valid(write_accept_valid),
        .write_accept_units(write_accept_units),
        .write_accept_full (write_accept_full),
        .front_wdata_valid (front_wdata_valid),
        .front_wdata_ready (front_wdata_ready),
        .front_wdata       (front_wdata),
        .front_wdata_mask  (front_wdata_mask),
        .drain_valid       (drain_valid),
        .drain_ready       (drain_ready),
        .drain_data        (drain_data),
        .drain_mask        (drain_mask),
        .drain_last        (drain_last),
        .spill_valid       (spill_valid),
        .spill_ready       (spill_ready),
        .spill_data        (spill_data),
        .order_valid       (order_valid),
        .order_source      (order_source),
        .order_done        (order_done),
        .east_wdata_valid  (east_wdata_valid),
        .east_wdata_ready  (east_wdata_ready),
        .east_wdata        (east_wdata),
        .east_wdata_mask   (east_wdata_mask),
        .east_wdata_last   (east_wdata_last)
    );

    // read data, east to west
    rce_read_path u_read_path (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .east_rdata_valid(east_rdata_valid),
        .east_rdata_ready(east_rdata_ready),
        .east_rdata      (east_rdata),
        .east_rdata_last (east_rdata_last),
        .east_rdata_tag  (east_rdata_tag),
        .west_rdata_valid(west_rdata_valid),
        .west_rdata_ready(west_rdata_ready),
        .west_rdata      (west_rdata),
        .west_rdata_mask (west_rdata_mask),
        .west_rdata_last (west_rdata_last),
        .west_rdata_tag  (west_rdata_tag),
        .west_rdata_raw  (west_rdata_raw),
        .fill_valid      (fill_valid),
        .fill_word       (fill_word),
        .refill_valid    (refill_valid),
        .refill_data     (refill_data),
        .job_valid       (job_valid),
        .job_data        (job_data),
        .block_valid     (block_valid),
        .block_ready     (block_ready),
        .block_data      (block_data),
        .block_last      (block_last),
        .block_slot      (block_slot)
    );

    // register ring node, ring clock domain
    rce_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (ring_node_id),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_acknowledge(reg_acknowledge),
        .reg_read_data  (reg_read_data),
        .core_reset     (core_rst)
    );

    // configuration and status registers, core clock domain
    rce_regs u_regs (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .reg_request           (reg_request),
        .reg_write             (reg_write),
        .reg_address           (reg_address),
        .reg_write_data        (reg_write_data),
        .reg_acknowledge       (reg_acknowledge),
        .reg_read_data         (reg_read_data),
        .cfg_enable            (cfg_enable),
        .flush_start           (flush_start),
        .cfg_repack_enable     (cfg_repack_enable),
        .cfg_table_base        (cfg_table_base),
        .cfg_free_base         (cfg_free_base),
        .free_count_write      (free_count_write),
        .free_count_value      (free_count_value),
        .cfg_low_mark          (cfg_low_mark),
        .cfg_high_mark         (cfg_high_mark),
        .cfg_job_base          (cfg_job_base),
        .cfg_job_mask          (cfg_job_mask),
        .cfg_job_tail          (cfg_job_tail),
        .cfg_log_base          (cfg_log_base),
        .cfg_log_mask          (cfg_log_mask),
        .flush_busy            (flush_busy),
        .repack_busy           (repack_busy),
        .clearing              (clearing),
        .frame_wait            (frame_wait),
        .free_count            (free_count),
        .pool_count            (pool_count),
        .job_head              (job_head),
        .log_head              (log_head),
        .append_frame          (append_frame),
        .append_frame_valid    (append_frame_valid),
        .append_unit           (append_unit),
        .count_read            (count_read),
        .count_write           (count_write),
        .count_miss            (count_miss),
        .count_commit          (count_commit),
        .count_drop            (count_drop),
        .count_error           (count_error)
    );

endmodule
