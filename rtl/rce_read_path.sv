// DRAM read data path

module rce_read_path (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // DRAM read data
    input  logic         east_rdata_valid,
    output logic         east_rdata_ready,
    input  logic [255:0] east_rdata,
    input  logic         east_rdata_last,
    input  logic [15:0]  east_rdata_tag,

    // host read data
    output logic         west_rdata_valid,
    input  logic         west_rdata_ready,
    output logic [255:0] west_rdata,
    output logic [1:0]   west_rdata_mask,
    output logic         west_rdata_last,
    output logic [7:0]   west_rdata_tag,
    output logic         west_rdata_raw,

    // returns for the engine
    output logic         fill_valid,
    output logic [127:0] fill_word,
    output logic         refill_valid,
    output logic [255:0] refill_data,
    output logic         job_valid,
    output logic [255:0] job_data,
    output logic         block_valid,
    input  logic         block_ready,
    output logic [255:0] block_data,
    output logic         block_last,
    output logic [7:0]   block_slot
);

    localparam logic [2:0] DEST_HOST   = 3'd0;
    localparam logic [2:0] DEST_REPACK = 3'd1;
    localparam logic [2:0] DEST_FILL   = 3'd2;
    localparam logic [2:0] DEST_REFILL = 3'd3;
    localparam logic [2:0] DEST_JOB    = 3'd4;

    // Tag bits 10:8 carry nothing for any destination and are not stored.
    typedef struct packed {
        logic [255:0] data;
        logic         last;
        logic [2:0]   dest;
        logic         raw;
        logic         odd;
        logic [7:0]   tag;
    } east_beat_t;

    typedef struct packed {
        logic [255:0] data;
        logic         last;
        logic         raw;
        logic         upper_valid;
        logic [7:0]   tag;
    } host_beat_t;

    east_beat_t arriving;
    east_beat_t head;
    east_beat_t skid;
    host_beat_t decoded;
    host_beat_t stage2;
    host_beat_t stage3;
    host_beat_t out_skid;
    host_beat_t out_next;

    logic east_ready;
    logic head_valid;
    logic skid_valid;
    logic stage2_valid;
    logic stage3_valid;
    logic out_skid_valid;
    logic out_valid;

    logic arrival;
    logic head_is_host;
    logic head_is_block;
    logic head_move;
    logic head_free;
    logic head_load;
    logic skid_load;
    logic skid_valid_next;
    logic host_move;
    logic stage2_free;
    logic stage2_move;
    logic stage3_free;
    logic stage3_move;
    logic out_free;
    logic out_load;
    logic out_skid_load;

    // collect the arriving beat
    assign arriving.data = east_rdata;
    assign arriving.last = east_rdata_last;
    assign arriving.dest = east_rdata_tag[15:13];
    assign arriving.raw  = east_rdata_tag[12];
    assign arriving.odd  = east_rdata_tag[11];
    assign arriving.tag  = east_rdata_tag[7:0];

    assign arrival = east_rdata_valid & east_ready;

    // fill the west output register, or its skid while the output stalls
    assign out_free      = ~out_valid | west_rdata_ready;
    assign stage3_move   = stage3_valid & ~out_skid_valid;
    assign out_load      = out_free & (out_skid_valid | stage3_move);
    assign out_skid_load = ~out_free & stage3_move;

    // advance host stages 2 and 3
    assign stage3_free = ~stage3_valid | ~out_skid_valid;
    assign stage2_move = stage2_valid & stage3_free;
    assign stage2_free = ~stage2_valid | stage3_free;

    // route the head beat by its destination
    assign head_is_host  = head.dest == DEST_HOST;
    assign head_is_block = head.dest == DEST_REPACK;
    assign host_move     = head_valid & head_is_host & stage2_free;

    always_comb begin
        if (head_is_host) begin
            head_move = head_valid & stage2_free;
        end else if (head_is_block) begin
            head_move = head_valid & block_ready;
        end else begin
            head_move = head_valid;
        end
    end

    // fill the input register, or its skid while the head stalls
    assign head_free       = ~head_valid | head_move;
    assign head_load       = head_free & (skid_valid | arrival);
    assign skid_load       = ~head_free & arrival;
    assign skid_valid_next = ~head_free & (skid_valid | arrival);

    // decode a host beat
    assign decoded.data        = head.data;
    assign decoded.last        = head.last;
    assign decoded.raw         = head.raw;
    assign decoded.upper_valid = ~(head.last & head.odd);
    assign decoded.tag         = head.tag;

    assign out_next = out_skid_valid ? out_skid : stage3;

    // update the valid bits and the east ready, which rest while no beat is held or offered
    logic control_clk;
    logic control_active;

    assign control_active = east_rdata_valid | ~east_ready | head_valid | skid_valid | stage2_valid | stage3_valid
                          | out_skid_valid | out_valid;

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (control_active | rst),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            east_ready     <= 1'b0;
            head_valid     <= 1'b0;
            skid_valid     <= 1'b0;
            stage2_valid   <= 1'b0;
            stage3_valid   <= 1'b0;
            out_skid_valid <= 1'b0;
            out_valid      <= 1'b0;
        end else begin
            east_ready     <= ~skid_valid_next;
            head_valid     <= ~head_free | skid_valid | arrival;
            skid_valid     <= skid_valid_next;
            stage2_valid   <= host_move | (stage2_valid & ~stage3_free);
            stage3_valid   <= stage2_move | (stage3_valid & out_skid_valid);
            out_skid_valid <= ~out_free & (out_skid_valid | stage3_move);
            out_valid      <= ~out_free | out_skid_valid | stage3_move;
        end
    end

    // load the input register, from the skid first
    logic head_clk;

    rce_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load | rst),
        .scan_en  (scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= skid_valid ? skid : arriving;
    end

    // hold a beat that arrives while the input register is stalled
    logic skid_clk;

    rce_clock_gate u_skid_gate (
        .clk      (clk),
        .enable   (skid_load | rst),
        .scan_en  (scan_en),
        .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid <= arriving;
    end

    // advance host beats through stages 2 and 3
    logic stage2_clk;
    logic stage3_clk;

    rce_clock_gate u_stage2_gate (
        .clk      (clk),
        .enable   (host_move | rst),
        .scan_en  (scan_en),
        .gated_clk(stage2_clk)
    );

    rce_clock_gate u_stage3_gate (
        .clk      (clk),
        .enable   (stage2_move | rst),
        .scan_en  (scan_en),
        .gated_clk(stage3_clk)
    );

    always_ff @(posedge stage2_clk) begin
        stage2 <= decoded;
    end

    always_ff @(posedge stage3_clk) begin
        stage3 <= stage2;
    end

    // hold a beat while the west output is stalled
    logic out_skid_clk;

    rce_clock_gate u_out_skid_gate (
        .clk      (clk),
        .enable   (out_skid_load | rst),
        .scan_en  (scan_en),
        .gated_clk(out_skid_clk)
    );

    always_ff @(posedge out_skid_clk) begin
        out_skid <= stage3;
    end

    // load the west output register
    logic out_clk;

    rce_clock_gate u_out_gate (
        .clk      (clk),
        .enable   (out_load | rst),
        .scan_en  (scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        west_rdata <= out_next.data;
        if (rst) begin
            west_rdata_mask <= 2'b00;
            west_rdata_last <= 1'b0;
            west_rdata_tag  <= 8'd0;
            west_rdata_raw  <= 1'b0;
        end else begin
            west_rdata_mask <= {out_next.upper_valid, 1'b1};
            west_rdata_last <= out_next.last;
            west_rdata_tag  <= out_next.tag;
            west_rdata_raw  <= out_next.raw;
        end
    end

    assign east_rdata_ready = east_ready;
    assign west_rdata_valid = out_valid;

    // hand returns to the engine from the input register
    assign fill_valid   = head_valid & (head.dest == DEST_FILL);
    assign fill_word    = head.data[127:0];
    assign refill_valid = head_valid & (head.dest == DEST_REFILL);
    assign refill_data  = head.data;
    assign job_valid    = head_valid & (head.dest == DEST_JOB);
    assign job_data     = head.data;
    assign block_valid  = head_valid & head_is_block;
    assign block_data   = head.data;
    assign block_last   = head.last;
    assign block_slot   = head.tag;

endmodule
