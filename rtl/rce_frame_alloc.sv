// Free-frame allocator

module rce_frame_alloc (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // configuration and status
    input  logic [24:0]  cfg_free_base,
    input  logic         free_count_write,
    input  logic [23:0]  free_count_value,
    input  logic [9:0]   cfg_low_mark,
    input  logic [9:0]   cfg_high_mark,
    output logic [23:0]  free_count,
    output logic [9:0]   pool_count,

    // frames for host appends
    output logic         spare_valid,
    input  logic         spare_ready,
    output logic [24:0]  spare_frame,

    // frames for repack destinations
    output logic         dest_valid,
    input  logic         dest_ready,
    output logic [24:0]  dest_frame,

    // source frames returned by repack
    input  logic         free_valid,
    output logic         free_ready,
    input  logic [24:0]  free_frame,

    // refill and spill commands
    output logic         alloc_cmd_valid,
    input  logic         alloc_cmd_ready,
    output logic         alloc_cmd_write,
    output logic [32:0]  alloc_cmd_addr,
    output logic [8:0]   alloc_cmd_units,
    output logic [15:0]  alloc_cmd_tag,
    output logic         spill_valid,
    input  logic         spill_ready,
    output logic [255:0] spill_data,
    input  logic         refill_valid,
    input  logic [255:0] refill_data
);

    // The pool is two stacks, one in each macro. A pop reads the fuller macro and a push writes
    // the other one, so a push and a pop always proceed in the same cycle and the two counts
    // never differ by more than two.

    typedef enum logic [2:0] {
        IDLE,
        REFILL_COMMAND,
        REFILL_WAIT,
        REFILL_PUSH,
        SPILL_READ,
        SPILL_COMMAND,
        SPILL_DATA
    } state_t;

    typedef enum logic [1:0] {
        TARGET_DEST,
        TARGET_SPARE,
        TARGET_SPILL
    } target_t;

    state_t     state;
    state_t     state_next;

    // stacks
    logic [8:0]  bank_count [2];
    logic [9:0]  stack_count;
    logic [1:0]  bank_read;
    logic [1:0]  bank_write;
    logic [7:0]  bank_address [2];
    logic [31:0] bank_read_data [2];
    logic [31:0] push_word;
    logic        read_go;
    logic        read_bank;
    logic        odd_fuller;
    logic        even_fuller;
    logic [8:0]  bank_count_next [2];
    logic        write_go;
    logic        write_bank;
    target_t     read_target_next;

    // read in flight, landing in the next cycle
    logic        landing_valid;
    logic        landing_bank;
    target_t     landing_target;
    logic [24:0] landing_frame;
    logic        land_dest;
    logic        land_spare;
    logic        land_spill;

    // offer registers
    logic        spare_full;
    logic        dest_full;
    logic        spare_full_next;
    logic        spare_take;
    logic        dest_take;
    logic        spare_wants;
    logic        dest_wants;
    logic        spill_wants;

    // pushes
    logic        refill_reserved;
    logic        free_take;
    logic        lane_write;

    // beat of eight frames for a refill or a spill
    logic [24:0] lane [8];
    logic [3:0]  lane_count;
    logic [3:0]  spill_reads;
    logic        refill_land;
    logic        lane_load;

    // counts and commands
    logic [9:0]  held_count;
    logic [9:0]  held_count_next;
    logic        refill_start;
    logic        spill_start;
    logic        spill_filled;
    logic        command_load;
    logic [20:0] list_index;
    logic        list_taken;
    logic        list_grew;
    logic [32:0] list_address;

    // clock gates
    logic control_clock;
    logic spare_clock;
    logic dest_clock;
    logic lane_clock;
    logic command_clock;

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clock)
    );

    rce_clock_gate u_spare_gate (
        .clk      (clk),
        .enable   (land_spare | rst),
        .scan_en  (scan_en),
        .gated_clk(spare_clock)
    );

    rce_clock_gate u_dest_gate (
        .clk      (clk),
        .enable   (land_dest | rst),
        .scan_en  (scan_en),
        .gated_clk(dest_clock)
    );

    rce_clock_gate u_lane_gate (
        .clk      (clk),
        .enable   (lane_load | rst),
        .scan_en  (scan_en),
        .gated_clk(lane_clock)
    );

    rce_clock_gate u_command_gate (
        .clk      (clk),
        .enable   (command_load | rst),
        .scan_en  (scan_en),
        .gated_clk(command_clock)
    );

    // choose the next pop
    // The spill goes first because its eight frames have already left the pool count, so the
    // offer registers can never take them.
    assign stack_count = {1'b0, bank_count[0]} + {1'b0, bank_count[1]};
    assign dest_wants = ~dest_full & ~(landing_valid & (landing_target == TARGET_DEST));
    assign spare_wants = ~spare_full & ~(landing_valid & (landing_target == TARGET_SPARE));
    assign spill_wants = (state == SPILL_READ) & (spill_reads != 4'd8);
    // The count compares are registered, which keeps them off the macro address pins.
    assign read_go = ((bank_count[0] != 9'd0) | (bank_count[1] != 9'd0)) & (dest_wants | spare_wants | spill_wants);
    assign read_bank = odd_fuller;

    always_comb begin
        if (spill_wants) begin
            read_target_next = TARGET_SPILL;
        end else if (dest_wants) begin
            read_target_next = TARGET_DEST;
        end else begin
            read_target_next = TARGET_SPARE;
        end
    end

    // choose the next push
    // Returned frames go before refill lanes.
    // Eight places stay reserved from the refill command until its lanes are written.
    assign refill_reserved = (state == REFILL_COMMAND) | (state == REFILL_WAIT) | (state == REFILL_PUSH);
    assign free_ready = refill_reserved ? (stack_count < 10'd504) : (stack_count != 10'd512);
    assign free_take = free_valid & free_ready;
    assign lane_write = (state == REFILL_PUSH) & (lane_count != 4'd0) & ~free_take;
    assign write_go = free_take | lane_write;
    assign write_bank = read_go ? ~read_bank : even_fuller;
    assign push_word = {7'd0, free_take ? free_frame : lane[0]};

    // address the macros
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        assign bank_read[bank] = read_go & (read_bank == 1'(bank));
        assign bank_write[bank] = write_go & (write_bank == 1'(bank));
        assign bank_address[bank] = bank_write[bank] ? bank_count[bank][7:0] : bank_count[bank][7:0] - 8'd1;
        assign bank_count_next[bank] = bank_count[bank] + {8'd0, bank_write[bank]} - {8'd0, bank_read[bank]};
    end

    rce_sram_256x32 u_pool_even (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (bank_read[0] | bank_write[0]),
        .write     (bank_write[0]),
        .address   (bank_address[0]),
        .write_data(push_word),
        .read_data (bank_read_data[0])
    );

    rce_sram_256x32 u_pool_odd (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (bank_read[1] | bank_write[1]),
        .write     (bank_write[1]),
        .address   (bank_address[1]),
        .write_data(push_word),
        .read_data (bank_read_data[1])
    );

    // land a pop
    assign landing_frame = bank_read_data[landing_bank][24:0];
    assign land_dest = landing_valid & (landing_target == TARGET_DEST);
    assign land_spare = landing_valid & (landing_target == TARGET_SPARE);
    assign land_spill = landing_valid & (landing_target == TARGET_SPILL);

    always_ff @(posedge spare_clock) begin
        spare_frame <= landing_frame;
    end

    always_ff @(posedge dest_clock) begin
        dest_frame <= landing_frame;
    end

    // offer frames
    // The spare is offered only while the pool holds more than the two frames kept for repack.
    assign spare_take = spare_valid & spare_ready;
    assign dest_take = dest_valid & dest_ready;
    assign dest_valid = dest_full;
    assign spare_full_next = land_spare | (spare_full & ~spare_take);

    // shift the beat lanes
    // A refill loads all lanes at once. Pushes take lane 0 and a spill pop enters at lane 7,
    // both shifting the lanes down.
    assign refill_land = refill_valid & (state == REFILL_WAIT);
    assign lane_load = refill_land | lane_write | land_spill;

    always_ff @(posedge lane_clock) begin
        for (int index = 0; index < 7; index++) begin
            lane[index] <= refill_land ? refill_data[32 * index +: 25] : lane[index + 1];
        end
        lane[7] <= refill_land ? refill_data[32 * 7 +: 25] : landing_frame;
    end

    for (genvar index = 0; index < 8; index++) begin : g_spill_lane
        assign spill_data[32 * index +: 32] = {7'd0, lane[index]};
    end

    // start refills and spills
    // A refill needs room for its eight frames. A spill needs eight frames in the macros after
    // the pop that an offer register may take in the same cycle.
    assign refill_start = (stack_count < cfg_low_mark) & (stack_count <= 10'd504) & (free_count[23:3] != 21'd0);
    assign spill_start = ~refill_start & (stack_count > cfg_high_mark) & (stack_count >= 10'd9);
    assign spill_filled = (spill_reads == 4'd8) & ~land_spill;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (refill_start) begin
                    state_next = REFILL_COMMAND;
                end else if (spill_start) begin
                    state_next = SPILL_READ;
                end
            end
            REFILL_COMMAND: begin
                if (alloc_cmd_ready) begin
                    state_next = REFILL_WAIT;
                end
            end
            REFILL_WAIT: begin
                if (refill_valid) begin
                    state_next = REFILL_PUSH;
                end
            end
            REFILL_PUSH: begin
                if ((lane_count == 4'd0) | ((lane_count == 4'd1) & lane_write)) begin
                    state_next = IDLE;
                end
            end
            SPILL_READ: begin
                if (spill_filled) begin
                    state_next = SPILL_COMMAND;
                end
            end
            SPILL_COMMAND: begin
                if (alloc_cmd_ready) begin
                    state_next = SPILL_DATA;
                end
            end
            SPILL_DATA: begin
                if (spill_ready) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // form free list commands
    // The refill reads the top beat of the list and the spill writes the beat above it.
    assign command_load = ((state == IDLE) & refill_start) | ((state == SPILL_READ) & spill_filled);
    assign list_index = free_count[23:3] - {20'd0, state == IDLE};
    assign list_address = {cfg_free_base, 8'd0} + {11'd0, list_index, 1'b0};
    assign alloc_cmd_valid = (state == REFILL_COMMAND) | (state == SPILL_COMMAND);
    assign alloc_cmd_write = state == SPILL_COMMAND;
    assign alloc_cmd_units = 9'd2;
    assign alloc_cmd_tag = {3'd3, 13'd0};
    assign spill_valid = state == SPILL_DATA;

    always_ff @(posedge command_clock) begin
        alloc_cmd_addr <= list_address;
    end

    // count the frames held
    // POOL_COUNT shows the frames in the macros, which the marks compare with. The count of all
    // frames held, offered ones included, decides the reserve.
    assign pool_count = stack_count;

    always_comb begin
        held_count_next = held_count;
        if (free_take) begin
            held_count_next = held_count_next + 10'd1;
        end
        if (refill_land) begin
            held_count_next = held_count_next + 10'd8;
        end
        if (spare_take) begin
            held_count_next = held_count_next - 10'd1;
        end
        if (dest_take) begin
            held_count_next = held_count_next - 10'd1;
        end
        if ((state == IDLE) & spill_start) begin
            held_count_next = held_count_next - 10'd8;
        end
    end

    // update the control state
    always_ff @(posedge control_clock) begin
        if (rst) begin
            state <= IDLE;
            bank_count[0] <= '0;
            bank_count[1] <= '0;
            odd_fuller <= 1'b0;
            even_fuller <= 1'b0;
            landing_valid <= 1'b0;
            landing_bank <= 1'b0;
            landing_target <= TARGET_DEST;
            spare_full <= 1'b0;
            dest_full <= 1'b0;
            spare_valid <= 1'b0;
            lane_count <= '0;
            spill_reads <= '0;
            held_count <= '0;
            free_count <= '0;
            list_taken <= 1'b0;
            list_grew <= 1'b0;
        end else begin
            state <= state_next;
            bank_count[0] <= bank_count_next[0];
            bank_count[1] <= bank_count_next[1];
            odd_fuller <= bank_count_next[1] > bank_count_next[0];
            even_fuller <= bank_count_next[0] > bank_count_next[1];
            landing_valid <= read_go;
            landing_bank <= read_bank;
            landing_target <= read_target_next;
            spare_full <= spare_full_next;
            dest_full <= land_dest | (dest_full & ~dest_take);
            spare_valid <= spare_full_next & (held_count_next > 10'd2);
            held_count <= held_count_next;

            // count refill lanes
            if (refill_land) begin
                lane_count <= 4'd8;
            end else if (lane_write) begin
                lane_count <= lane_count - 4'd1;
            end

            // count spill pops
            if ((state == IDLE) & spill_start) begin
                spill_reads <= '0;
            end else if (read_go & (read_target_next == TARGET_SPILL)) begin
                spill_reads <= spill_reads + 4'd1;
            end

            // update FREE_COUNT, register writes first
            // The change for an issued command lands one cycle later to keep the late
            // alloc_cmd_ready off the adder. No new command starts in that cycle.
            list_taken <= alloc_cmd_valid & alloc_cmd_ready;
            list_grew <= alloc_cmd_write;
            if (free_count_write) begin
                free_count <= free_count_value;
            end else if (list_taken) begin
                if (list_grew) begin
                    free_count <= free_count + 24'd8;
                end else begin
                    free_count <= free_count - 24'd8;
                end
            end
        end
    end

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it.
    bit reset_seen;

    // A pop leaves its word dead until a push writes it again, and a push never lands on a live word. Only
    // the checks read this map of live words.
    bit [1:0][255:0] pool_live;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
            pool_live <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (bank_write[bank]) begin
                    pool_live[bank][bank_address[bank]] <= 1'b1;
                end
                if (bank_read[bank]) begin
                    pool_live[bank][bank_address[bank]] <= 1'b0;
                end
            end
        end
    end

    // pool accesses
    always_ff @(posedge clk) begin
        if (reset_seen && !rst) begin
            for (int bank = 0; bank < 2; bank++) begin
                assert (!(bank_read[bank] && !pool_live[bank][bank_address[bank]]));
                assert (!(bank_write[bank] && pool_live[bank][bank_address[bank]]));
            end
        end
    end

endmodule
