// Register ring node

module rce_ring_node (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // register ring
    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,
    input  logic [3:0]  ring_node_id,

    // register access, handshake with the core clock domain
    output logic        reg_request,
    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_acknowledge,
    input  logic [31:0] reg_read_data,
    input  logic        core_reset
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        REQUEST,
        RELEASE,
        RESPOND
    } state_t;

    state_t state;
    state_t state_next;

    logic acknowledge_seen;
    logic core_in_reset;
    logic request_next;
    logic failed;
    logic failed_next;

    logic incoming;
    logic for_this_node;
    logic absorb;
    logic capture;
    logic send;
    logic out_load;
    logic data_load;
    logic [63:0] response;

    // Neither synchronizer is cleared by the ring reset. Both must show the core's real state at once after a ring
    // reset, or a stale acknowledge could be taken for a new access, or the core's reset could be missed.
    rce_sync #(
        .WIDTH(2)
    ) u_core_sync (
        .clk     (clk),
        .rst     (1'b0),
        .data_in ({reg_acknowledge, core_reset}),
        .data_out({acknowledge_seen, core_in_reset})
    );

    // classify the incoming flit
    assign incoming      = ring_in_valid & ~rst;
    assign for_this_node = incoming & ~ring_in_data[59] & (ring_in_data[63:60] == ring_node_id);

    // An acknowledge still high from an abandoned access keeps the node busy.
    assign absorb = for_this_node & (state == IDLE) & ~acknowledge_seen;

    // send the response into an idle slot
    assign send = (state == RESPOND) & ~incoming;

    // step the access
    always_comb begin
        state_next   = state;
        request_next = 1'b0;
        failed_next  = failed;
        capture      = 1'b0;
        case (state)
            IDLE: begin
                if (absorb) begin
                    state_next  = SETUP;
                    failed_next = 1'b0;
                end
            end
            SETUP: begin
                if (core_in_reset) begin
                    state_next  = RESPOND;
                    failed_next = 1'b1;
                end else begin
                    state_next   = REQUEST;
                    request_next = 1'b1;
                end
            end
            REQUEST: begin
                if (core_in_reset) begin
                    state_next  = RELEASE;
                    failed_next = 1'b1;
                end else if (acknowledge_seen) begin
                    state_next = RELEASE;
                    capture    = ~reg_write;
                end else begin
                    request_next = 1'b1;
                end
            end
            RELEASE: begin
                // Read data taken just before a core reset may already be the reset value, so a reset seen before
                // the acknowledge falls still fails the access.
                if (core_in_reset) begin
                    failed_next = 1'b1;
                end
                if (~acknowledge_seen) begin
                    state_next = RESPOND;
                end
            end
            RESPOND: begin
                if (send) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // form the response flit
    assign response[63:60] = ring_node_id;
    assign response[59]    = 1'b1;
    assign response[58]    = reg_write;
    assign response[57:56] = {1'b0, failed};
    assign response[55:48] = reg_address;
    assign response[47:32] = 16'd0;
    assign response[31:0]  = failed ? 32'd0 : reg_write_data;

    // update the state and the request, which rest while the node is idle and the ring is empty
    logic control_clk;
    logic control_active;

    assign control_active = ring_in_valid | ring_out_valid | (state != IDLE);

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (control_active | rst),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            state          <= IDLE;
            reg_request    <= 1'b0;
            failed         <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            state          <= state_next;
            reg_request    <= request_next;
            failed         <= failed_next;
            ring_out_valid <= (incoming & ~absorb) | send;
        end
    end

    // hold the request from the flit
    logic request_clk;

    rce_clock_gate u_request_gate (
        .clk      (clk),
        .enable   (absorb | rst),
        .scan_en  (scan_en),
        .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
        reg_write   <= ring_in_data[58];
        reg_address <= ring_in_data[55:48];
    end

    // Keep the write data, and replace it with the read data once the acknowledge is seen.
    logic data_clk;

    assign data_load = absorb | capture;

    rce_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (data_load | rst),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (capture) begin
            reg_write_data <= reg_read_data;
        end else begin
            reg_write_data <= ring_in_data[31:0];
        end
    end

    // pass flits on, or send the response
    logic out_clk;

    assign out_load = (incoming & ~absorb) | send;

    rce_clock_gate u_out_gate (
        .clk      (clk),
        .enable   (out_load | rst),
        .scan_en  (scan_en),
        .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (rst) begin
            ring_out_data <= '0;
        end else if (send) begin
            ring_out_data <= response;
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

endmodule
