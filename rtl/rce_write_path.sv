// Write data path

module rce_write_path (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // host write data
    input  logic         west_wdata_valid,
    output logic         west_wdata_ready,
    input  logic [255:0] west_wdata,
    input  logic         west_wdata_last,

    // accepted write requests
    input  logic         write_accept_valid,
    input  logic [7:0]   write_accept_units,
    output logic         write_accept_full,

    // other sources of write data
    input  logic         front_wdata_valid,
    output logic         front_wdata_ready,
    input  logic [255:0] front_wdata,
    input  logic [1:0]   front_wdata_mask,
    input  logic         drain_valid,
    output logic         drain_ready,
    input  logic [255:0] drain_data,
    input  logic [1:0]   drain_mask,
    input  logic         drain_last,
    input  logic         spill_valid,
    output logic         spill_ready,
    input  logic [255:0] spill_data,

    // write order
    input  logic         order_valid,
    input  logic [1:0]   order_source,
    output logic         order_done,

    // DRAM write data
    output logic         east_wdata_valid,
    input  logic         east_wdata_ready,
    output logic [255:0] east_wdata,
    output logic [1:0]   east_wdata_mask,
    output logic         east_wdata_last
);

    localparam int ACCEPT_DEPTH = 16;

    localparam logic [1:0] SOURCE_HOST = 2'd0;
    localparam logic [1:0] SOURCE_FRONT = 2'd1;
    localparam logic [1:0] SOURCE_DRAIN = 2'd2;
    localparam logic [1:0] SOURCE_SPILL = 2'd3;

    // burst queue, one entry per accepted write request
    logic [ACCEPT_DEPTH-1:0] accept_drop;
    logic [ACCEPT_DEPTH-1:0] accept_odd;
    logic [3:0]              accept_write_index;
    logic [3:0]              accept_read_index;
    logic [4:0]              accept_count;
    logic [4:0]              accept_count_next;
    logic                    accept_push;
    logic                    accept_pop;
    logic                    head_drop;
    logic                    head_odd;

    // west input register and its skid register
    logic         west_take;
    logic         west_keep;
    logic [1:0]   west_mask;
    logic         first_valid;
    logic [255:0] first_data;
    logic [1:0]   first_mask;
    logic         first_last;
    logic         first_skid_valid;
    logic [255:0] first_skid_data;
    logic [1:0]   first_skid_mask;
    logic         first_skid_last;
    logic         first_free;
    logic         first_advance;
    logic         first_load;
    logic         first_skid_load;
    logic         first_skid_valid_next;

    // middle stage
    logic         second_valid;
    logic [255:0] second_data;
    logic [1:0]   second_mask;
    logic         second_last;
    logic         second_advance;

    // stage in front of the east mux and its skid register
    logic         third_valid;
    logic [255:0] third_data;
    logic [1:0]   third_mask;
    logic         third_last;
    logic         third_skid_valid;
    logic [255:0] third_skid_data;
    logic [1:0]   third_skid_mask;
    logic         third_skid_last;
    logic         third_pop;
    logic         third_load;
    logic         third_skid_load;

    // east write mux
    logic         east_free;
    logic         select_host;
    logic         select_front;
    logic         select_drain;
    logic         select_spill;
    logic         east_take;
    logic [255:0] east_data_next;
    logic [1:0]   east_mask_next;
    logic         east_last_next;

    // clock gates
    logic control_clock;
    logic accept_clock;
    logic first_clock;
    logic first_skid_clock;
    logic second_clock;
    logic third_clock;
    logic third_skid_clock;
    logic east_clock;

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clock)
    );

    rce_clock_gate u_accept_gate (
        .clk      (clk),
        .enable   (accept_push | rst),
        .scan_en  (scan_en),
        .gated_clk(accept_clock)
    );

    rce_clock_gate u_first_gate (
        .clk      (clk),
        .enable   (first_load | rst),
        .scan_en  (scan_en),
        .gated_clk(first_clock)
    );

    rce_clock_gate u_first_skid_gate (
        .clk      (clk),
        .enable   (first_skid_load | rst),
        .scan_en  (scan_en),
        .gated_clk(first_skid_clock)
    );

    rce_clock_gate u_second_gate (
        .clk      (clk),
        .enable   (first_advance | rst),
        .scan_en  (scan_en),
        .gated_clk(second_clock)
    );

    rce_clock_gate u_third_gate (
        .clk      (clk),
        .enable   (third_load | rst),
        .scan_en  (scan_en),
        .gated_clk(third_clock)
    );

    rce_clock_gate u_third_skid_gate (
        .clk      (clk),
        .enable   (third_skid_load | rst),
        .scan_en  (scan_en),
        .gated_clk(third_skid_clock)
    );

    rce_clock_gate u_east_gate (
        .clk      (clk),
        .enable   (east_take | rst),
        .scan_en  (scan_en),
        .gated_clk(east_clock)
    );

    // queue accepted bursts
    // A write of 0 units has no burst, so it takes no entry. A burst above 128 units is dropped.
    assign accept_push = write_accept_valid & (write_accept_units != 8'd0);
    assign head_drop = accept_drop[accept_read_index];
    assign head_odd = accept_odd[accept_read_index];
    assign accept_pop = west_take & west_wdata_last;
    assign accept_count_next = accept_count + {4'd0, accept_push} - {4'd0, accept_pop};

    always_ff @(posedge accept_clock) begin
        accept_drop[accept_write_index] <= write_accept_units > 8'd128;
        accept_odd[accept_write_index] <= write_accept_units[0];
    end

    // take west beats with their mask
    assign west_take = west_wdata_valid & west_wdata_ready;
    assign west_keep = west_take & ~head_drop;
    assign west_mask = (west_wdata_last & head_odd) ? 2'b01 : 2'b11;

    // move stages, decided from registers
    assign second_advance = second_valid & ~third_skid_valid;
    assign first_advance = first_valid & (~second_valid | second_advance);
    assign first_free = ~first_valid | first_advance;
    assign first_load = first_free & (first_skid_valid | west_keep);
    assign first_skid_load = west_keep & ~first_free;
    assign first_skid_valid_next = first_skid_valid ? ~first_free : first_skid_load;

    always_ff @(posedge first_clock) begin
        if (first_skid_valid) begin
            first_data <= first_skid_data;
            first_mask <= first_skid_mask;
            first_last <= first_skid_last;
        end else begin
            first_data <= west_wdata;
            first_mask <= west_mask;
            first_last <= west_wdata_last;
        end
    end

    always_ff @(posedge first_skid_clock) begin
        first_skid_data <= west_wdata;
        first_skid_mask <= west_mask;
        first_skid_last <= west_wdata_last;
    end

    always_ff @(posedge second_clock) begin
        second_data <= first_data;
        second_mask <= first_mask;
        second_last <= first_last;
    end

    // refill the third stage pair
    // Only this pair sees the late pop from the east mux.
    assign third_pop = east_free & select_host & third_valid;
    assign third_load = (third_pop & (third_skid_valid | second_advance)) | (~third_valid & second_advance);
    assign third_skid_load = second_advance & third_valid & ~third_pop;

    always_ff @(posedge third_clock) begin
        if (third_skid_valid) begin
            third_data <= third_skid_data;
            third_mask <= third_skid_mask;
            third_last <= third_skid_last;
        end else begin
            third_data <= second_data;
            third_mask <= second_mask;
            third_last <= second_last;
        end
    end

    always_ff @(posedge third_skid_clock) begin
        third_skid_data <= second_data;
        third_skid_mask <= second_mask;
        third_skid_last <= second_last;
    end

    // select the next east beat
    // Drain and spill come only from the order queue head, so their selects skip the late order_valid.
    assign east_free = ~east_wdata_valid | east_wdata_ready;
    assign select_host = order_valid & (order_source == SOURCE_HOST);
    assign select_front = order_valid & (order_source == SOURCE_FRONT);
    assign select_drain = order_source == SOURCE_DRAIN;
    assign select_spill = order_source == SOURCE_SPILL;
    assign front_wdata_ready = east_free & select_front;
    assign drain_ready = east_free & select_drain;
    assign spill_ready = east_free & select_spill;
    assign east_take = third_pop | (front_wdata_ready & front_wdata_valid) | (drain_ready & drain_valid)
                     | (spill_ready & spill_valid);
    assign order_done = east_take & east_last_next;

    always_comb begin
        case (order_source)
            SOURCE_HOST: begin
                east_data_next = third_data;
                east_mask_next = third_mask;
                east_last_next = third_last;
            end
            SOURCE_FRONT: begin
                east_data_next = front_wdata;
                east_mask_next = front_wdata_mask;
                east_last_next = 1'b1;
            end
            SOURCE_DRAIN: begin
                east_data_next = drain_data;
                east_mask_next = drain_mask;
                east_last_next = drain_last;
            end
            default: begin
                east_data_next = spill_data;
                east_mask_next = 2'b11;
                east_last_next = 1'b1;
            end
        endcase
    end

    always_ff @(posedge east_clock) begin
        east_wdata <= east_data_next;
        if (rst) begin
            east_wdata_mask <= 2'b00;
            east_wdata_last <= 1'b0;
        end else begin
            east_wdata_mask <= east_mask_next;
            east_wdata_last <= east_last_next;
        end
    end

    // update the control state
    always_ff @(posedge control_clock) begin
        if (rst) begin
            accept_write_index <= '0;
            accept_read_index <= '0;
            accept_count <= '0;
            write_accept_full <= 1'b0;
            west_wdata_ready <= 1'b0;
            first_valid <= 1'b0;
            first_skid_valid <= 1'b0;
            second_valid <= 1'b0;
            third_valid <= 1'b0;
            third_skid_valid <= 1'b0;
            east_wdata_valid <= 1'b0;
        end else begin
            accept_write_index <= accept_write_index + {3'd0, accept_push};
            accept_read_index <= accept_read_index + {3'd0, accept_pop};
            accept_count <= accept_count_next;
            write_accept_full <= accept_count_next == 5'(ACCEPT_DEPTH);

            // ready only for beats of accepted requests, with room in the skid register
            west_wdata_ready <= ~first_skid_valid_next & (accept_count_next != 5'd0);

            first_valid <= ~first_free | first_skid_valid | west_keep;
            first_skid_valid <= first_skid_valid_next;
            second_valid <= first_advance | (second_valid & ~second_advance);
            third_valid <= third_valid ? (~third_pop | third_skid_valid | second_advance) : second_advance;
            third_skid_valid <= third_skid_valid ? ~third_pop : third_skid_load;
            east_wdata_valid <= east_take | (east_wdata_valid & ~east_wdata_ready);
        end
    end

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it. Each property samples it ahead of the edge, since disable iff would read it
    // after the edge that sets it.
    bit reset_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    // check the front end's contract
    accept_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(write_accept_valid & write_accept_full));

endmodule
