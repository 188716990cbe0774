// Configuration and status registers

module rce_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // register access from the ring clock domain
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [7:0]  reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_acknowledge,
    output logic [31:0] reg_read_data,

    // configuration
    output logic        cfg_enable,
    output logic        flush_start,
    output logic        cfg_repack_enable,
    output logic [24:0] cfg_table_base,
    output logic [24:0] cfg_free_base,
    output logic        free_count_write,
    output logic [23:0] free_count_value,
    output logic [9:0]  cfg_low_mark,
    output logic [9:0]  cfg_high_mark,
    output logic [24:0] cfg_job_base,
    output logic [15:0] cfg_job_mask,
    output logic [15:0] cfg_job_tail,
    output logic [24:0] cfg_log_base,
    output logic [15:0] cfg_log_mask,

    // status
    input  logic        flush_busy,
    input  logic        repack_busy,
    input  logic        clearing,
    input  logic        frame_wait,
    input  logic [23:0] free_count,
    input  logic [9:0]  pool_count,
    input  logic [15:0] job_head,
    input  logic [31:0] log_head,
    input  logic [24:0] append_frame,
    input  logic        append_frame_valid,
    input  logic [8:0]  append_unit,

    // events
    input  logic        count_read,
    input  logic        count_write,
    input  logic        count_miss,
    input  logic        count_commit,
    input  logic        count_drop,
    input  logic        count_error
);

    localparam logic [7:0] ADDRESS_ID           = 8'h00;
    localparam logic [7:0] ADDRESS_CONTROL      = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS       = 8'h02;
    localparam logic [7:0] ADDRESS_TABLE_BASE   = 8'h03;
    localparam logic [7:0] ADDRESS_FREE_BASE    = 8'h04;
    localparam logic [7:0] ADDRESS_FREE_COUNT   = 8'h05;
    localparam logic [7:0] ADDRESS_POOL_COUNT   = 8'h06;
    localparam logic [7:0] ADDRESS_POOL_MARKS   = 8'h07;
    localparam logic [7:0] ADDRESS_JOB_BASE     = 8'h08;
    localparam logic [7:0] ADDRESS_JOB_MASK     = 8'h09;
    localparam logic [7:0] ADDRESS_JOB_HEAD     = 8'h0A;
    localparam logic [7:0] ADDRESS_JOB_TAIL     = 8'h0B;
    localparam logic [7:0] ADDRESS_LOG_BASE     = 8'h0C;
    localparam logic [7:0] ADDRESS_LOG_MASK     = 8'h0D;
    localparam logic [7:0] ADDRESS_LOG_HEAD     = 8'h0E;
    localparam logic [7:0] ADDRESS_APPEND_FRAME = 8'h0F;
    localparam logic [7:0] ADDRESS_APPEND_UNIT  = 8'h10;
    localparam logic [7:0] ADDRESS_HOST_READS   = 8'h11;
    localparam logic [7:0] ADDRESS_HOST_WRITES  = 8'h12;
    localparam logic [7:0] ADDRESS_MISSES       = 8'h13;
    localparam logic [7:0] ADDRESS_COMMITS      = 8'h14;
    localparam logic [7:0] ADDRESS_DROPS        = 8'h15;
    localparam logic [7:0] ADDRESS_ERRORS       = 8'h16;

    localparam logic [31:0] IDENTITY = 32'h52434501;

    localparam int EVENTS = 6;

    logic request_seen;
    logic armed;
    logic access;
    logic write_access;
    logic read_access;
    logic [31:0] read_value;

    // The synchronizer is not cleared by the core reset. A request left open across the reset is then seen at
    // once and waited out, so that it is never carried out after the reset.
    rce_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk     (clk),
        .rst     (1'b0),
        .data_in (reg_request),
        .data_out(request_seen)
    );

    // carry out one access for each request
    assign access       = request_seen & armed & ~reg_acknowledge;
    assign write_access = access & reg_write;
    assign read_access  = access & ~reg_write;

    // update the handshake, which rests between accesses
    logic handshake_clk;

    rce_clock_gate u_handshake_gate (
        .clk      (clk),
        .enable   (request_seen | reg_acknowledge | ~armed | rst),
        .scan_en  (scan_en),
        .gated_clk(handshake_clk)
    );

    always_ff @(posedge handshake_clk) begin
        if (rst) begin
            armed           <= 1'b0;
            reg_acknowledge <= 1'b0;
        end else begin
            armed           <= armed | ~request_seen;
            reg_acknowledge <= access | (reg_acknowledge & request_seen);
        end
    end

    // Raise the pulses on a write and clear them one cycle later. The gate, not the data, carries the
    // synchronized request, so the address and data from the ring clock domain stay qualified.
    logic pulse_clk;

    rce_clock_gate u_pulse_gate (
        .clk      (clk),
        .enable   (write_access | flush_start | free_count_write | rst),
        .scan_en  (scan_en),
        .gated_clk(pulse_clk)
    );

    always_ff @(posedge pulse_clk) begin
        if (rst | flush_start | free_count_write) begin
            flush_start      <= 1'b0;
            free_count_write <= 1'b0;
        end else begin
            flush_start      <= (reg_address == ADDRESS_CONTROL) & reg_write_data[1];
            free_count_write <= reg_address == ADDRESS_FREE_COUNT;
        end
    end

    // write CONTROL
    logic control_clk;

    rce_clock_gate u_control_register_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_CONTROL)) | rst),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst) begin
            cfg_enable        <= 1'b1;
            cfg_repack_enable <= 1'b0;
        end else begin
            cfg_enable        <= reg_write_data[0];
            cfg_repack_enable <= reg_write_data[2];
        end
    end

    // write TABLE_BASE
    logic table_base_clk;

    rce_clock_gate u_table_base_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_TABLE_BASE)) | rst),
        .scan_en  (scan_en),
        .gated_clk(table_base_clk)
    );

    always_ff @(posedge table_base_clk) begin
        if (rst) begin
            cfg_table_base <= '0;
        end else begin
            cfg_table_base <= reg_write_data[24:0];
        end
    end

    // write FREE_BASE
    logic free_base_clk;

    rce_clock_gate u_free_base_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_FREE_BASE)) | rst),
        .scan_en  (scan_en),
        .gated_clk(free_base_clk)
    );

    always_ff @(posedge free_base_clk) begin
        if (rst) begin
            cfg_free_base <= '0;
        end else begin
            cfg_free_base <= reg_write_data[24:0];
        end
    end

    // pass a FREE_COUNT write to the allocator, which keeps the count
    logic free_count_clk;

    rce_clock_gate u_free_count_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_FREE_COUNT)) | rst),
        .scan_en  (scan_en),
        .gated_clk(free_count_clk)
    );

    always_ff @(posedge free_count_clk) begin
        free_count_value <= reg_write_data[23:0];
    end

    // write POOL_MARKS
    logic pool_marks_clk;

    rce_clock_gate u_pool_marks_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_POOL_MARKS)) | rst),
        .scan_en  (scan_en),
        .gated_clk(pool_marks_clk)
    );

    always_ff @(posedge pool_marks_clk) begin
        if (rst) begin
            cfg_low_mark  <= 10'h040;
            cfg_high_mark <= 10'h1C0;
        end else begin
            cfg_low_mark  <= reg_write_data[9:0];
            cfg_high_mark <= reg_write_data[25:16];
        end
    end

    // write JOB_BASE
    logic job_base_clk;

    rce_clock_gate u_job_base_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_JOB_BASE)) | rst),
        .scan_en  (scan_en),
        .gated_clk(job_base_clk)
    );

    always_ff @(posedge job_base_clk) begin
        if (rst) begin
            cfg_job_base <= '0;
        end else begin
            cfg_job_base <= reg_write_data[24:0];
        end
    end

    // write JOB_MASK
    logic job_mask_clk;

    rce_clock_gate u_job_mask_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_JOB_MASK)) | rst),
        .scan_en  (scan_en),
        .gated_clk(job_mask_clk)
    );

    always_ff @(posedge job_mask_clk) begin
        if (rst) begin
            cfg_job_mask <= '0;
        end else begin
            cfg_job_mask <= reg_write_data[15:0];
        end
    end

    // write JOB_TAIL
    logic job_tail_clk;

    rce_clock_gate u_job_tail_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_JOB_TAIL)) | rst),
        .scan_en  (scan_en),
        .gated_clk(job_tail_clk)
    );

    always_ff @(posedge job_tail_clk) begin
        if (rst) begin
            cfg_job_tail <= '0;
        end else begin
            cfg_job_tail <= reg_write_data[15:0];
        end
    end

    // write LOG_BASE
    logic log_base_clk;

    rce_clock_gate u_log_base_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_LOG_BASE)) | rst),
        .scan_en  (scan_en),
        .gated_clk(log_base_clk)
    );

    always_ff @(posedge log_base_clk) begin
        if (rst) begin
            cfg_log_base <= '0;
        end else begin
            cfg_log_base <= reg_write_data[24:0];
        end
    end

    // write LOG_MASK
    logic log_mask_clk;

    rce_clock_gate u_log_mask_gate (
        .clk      (clk),
        .enable   ((write_access & (reg_address == ADDRESS_LOG_MASK)) | rst),
        .scan_en  (scan_en),
        .gated_clk(log_mask_clk)
    );

    always_ff @(posedge log_mask_clk) begin
        if (rst) begin
            cfg_log_mask <= '0;
        end else begin
            cfg_log_mask <= reg_write_data[15:0];
        end
    end

    // count events
    logic [EVENTS-1:0] events;
    logic [31:0]       counts [EVENTS];

    assign events = {count_error, count_drop, count_commit, count_miss, count_write, count_read};

    for (genvar i = 0; i < EVENTS; i++) begin : g_counter
        logic        counter_clk;
        logic [31:0] count;

        rce_clock_gate u_counter_gate (
            .clk      (clk),
            .enable   (events[i] | rst),
            .scan_en  (scan_en),
            .gated_clk(counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (rst) begin
                count <= '0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counts[i] = count;
    end

    // select the register that is read
    always_comb begin
        case (reg_address)
            ADDRESS_ID: begin
                read_value = IDENTITY;
            end
            ADDRESS_CONTROL: begin
                read_value = {29'd0, cfg_repack_enable, flush_busy, cfg_enable};
            end
            ADDRESS_STATUS: begin
                read_value = {28'd0, frame_wait, clearing, repack_busy, flush_busy};
            end
            ADDRESS_TABLE_BASE: begin
                read_value = {7'd0, cfg_table_base};
            end
            ADDRESS_FREE_BASE: begin
                read_value = {7'd0, cfg_free_base};
            end
            ADDRESS_FREE_COUNT: begin
                read_value = {8'd0, free_count};
            end
            ADDRESS_POOL_COUNT: begin
                read_value = {22'd0, pool_count};
            end
            ADDRESS_POOL_MARKS: begin
                read_value = {6'd0, cfg_high_mark, 6'd0, cfg_low_mark};
            end
            ADDRESS_JOB_BASE: begin
                read_value = {7'd0, cfg_job_base};
            end
            ADDRESS_JOB_MASK: begin
                read_value = {16'd0, cfg_job_mask};
            end
            ADDRESS_JOB_HEAD: begin
                read_value = {16'd0, job_head};
            end
            ADDRESS_JOB_TAIL: begin
                read_value = {16'd0, cfg_job_tail};
            end
            ADDRESS_LOG_BASE: begin
                read_value = {7'd0, cfg_log_base};
            end
            ADDRESS_LOG_MASK: begin
                read_value = {16'd0, cfg_log_mask};
            end
            ADDRESS_LOG_HEAD: begin
                read_value = log_head;
            end
            ADDRESS_APPEND_FRAME: begin
                read_value = {append_frame_valid, 6'd0, append_frame};
            end
            ADDRESS_APPEND_UNIT: begin
                read_value = {23'd0, append_unit};
            end
            ADDRESS_HOST_READS: begin
                read_value = counts[0];
            end
            ADDRESS_HOST_WRITES: begin
                read_value = counts[1];
            end
            ADDRESS_MISSES: begin
                read_value = counts[2];
            end
            ADDRESS_COMMITS: begin
                read_value = counts[3];
            end
            ADDRESS_DROPS: begin
                read_value = counts[4];
            end
            ADDRESS_ERRORS: begin
                read_value = counts[5];
            end
            default: begin
                read_value = 32'd0;
            end
        endcase
    end

    // take the read data, held until the next read
    logic read_clk;

    rce_clock_gate u_read_gate (
        .clk      (clk),
        .enable   (read_access | rst),
        .scan_en  (scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        reg_read_data <= read_value;
    end

endmodule
