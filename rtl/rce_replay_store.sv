// Cressida-RCE replay store

module rce_replay_store #(
    parameter int WIDTH = 68
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // capture of P3, P2, P1, P0 and the incoming operation on a squash
    input  logic                  load,
    input  logic                  load_possible,
    input  logic [4:0]            load_valid,
    input  logic [4:0]            load_host,
    input  logic [4:0]            load_running,
    input  logic [4:0][WIDTH-1:0] load_operation,

    // squash while operations are stored
    input  logic                  requeue_all,
    input  logic                  requeue_host,

    // replay into P0
    input  logic                  issue_enable,
    input  logic                  host_enable,
    output logic                  issue_valid,
    output logic                  issue_candidate,
    output logic [2:0]            issue_slot,
    output logic [WIDTH-1:0]      issue_operation,
    output logic                  issue_host,
    input  logic                  issue_take,

    // new internal operation while host operations wait for a frame
    output logic                  allocate_ready,
    output logic [2:0]            allocate_slot,
    input  logic                  allocate_take,
    input  logic [WIDTH-1:0]      allocate_operation,

    // resolved operation
    input  logic                  free_valid,
    input  logic [2:0]            free_slot,

    // missed operation, replayed first
    input  logic                  first_set,
    input  logic [2:0]            first_slot,

    output logic                  empty
);

    localparam int SLOTS = 6;

    logic [SLOTS-1:0]            slot_valid;
    logic [SLOTS-1:0]            slot_running;
    logic [SLOTS-1:0]            slot_host;
    logic [SLOTS-1:0][WIDTH-1:0] slot_operation;
    logic                        first_valid;
    logic [2:0]                  first_index;

    logic [SLOTS-1:0]            waiting;
    logic [SLOTS-1:0]            eligible;
    logic [SLOTS-1:0]            slot_write;
    logic                        lowest_found;
    logic [2:0]                  lowest_slot;
    logic                        free_found;
    logic [2:0]                  free_index;

    // eligible slots
    assign waiting = slot_valid & ~slot_running;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            eligible[i] = waiting[i] & (host_enable | ~slot_host[i]);
        end
    end

    // oldest eligible slot
    always_comb begin
        lowest_found = 1'b0;
        lowest_slot = 3'd0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (eligible[i]) begin
                lowest_found = 1'b1;
                lowest_slot = 3'(i);
            end
        end
    end

    // issue, missed operation first
    always_comb begin
        if (first_valid && eligible[first_index]) begin
            issue_slot = first_index;
        end else begin
            issue_slot = lowest_slot;
        end
    end

    assign issue_candidate = lowest_found;
    assign issue_valid = issue_enable & lowest_found;
    assign issue_operation = slot_operation[issue_slot];
    assign issue_host = slot_host[issue_slot];

    // free slot for a new internal operation
    always_comb begin
        free_found = 1'b0;
        free_index = 3'd0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (!slot_valid[i]) begin
                free_found = 1'b1;
                free_index = 3'(i);
            end
        end
    end

    // A stored internal operation must replay before a new one enters, to keep their order.
    assign allocate_ready = ~empty & free_found & ~|(slot_valid & ~slot_host);
    assign allocate_slot = free_index;
    assign empty = ~|slot_valid;

    // control registers
    logic control_clk;

    rce_clock_gate u_gate_control (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    // slot state
    always_ff @(posedge control_clk) begin
        if (rst) begin
            slot_valid <= '0;
            slot_running <= '0;
            slot_host <= '0;
        end else if (load) begin
            slot_valid <= {1'b0, load_valid};
            slot_running <= {1'b0, load_running & load_valid};
            slot_host <= {1'b0, load_host};
        end else begin
            for (int i = 0; i < SLOTS; i++) begin
                if (requeue_all || (requeue_host && slot_host[i])) begin
                    slot_running[i] <= 1'b0;
                end
                if (issue_take && issue_slot == 3'(i)) begin
                    slot_running[i] <= 1'b1;
                end
                if (allocate_take && allocate_slot == 3'(i)) begin
                    slot_valid[i] <= 1'b1;
                    slot_running[i] <= 1'b1;
                    slot_host[i] <= 1'b0;
                end
                if (free_valid && free_slot == 3'(i)) begin
                    slot_valid[i] <= 1'b0;
                    slot_running[i] <= 1'b0;
                end
            end
        end
    end

    // first slot to replay
    always_ff @(posedge control_clk) begin
        if (rst) begin
            first_valid <= 1'b0;
            first_index <= 3'd0;
        end else if (first_set) begin
            first_valid <= 1'b1;
            first_index <= first_slot;
        end else if (issue_take && issue_slot == first_index) begin
            first_valid <= 1'b0;
        end
    end

    // slot contents, each behind its own gate
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic slot_clk;

        // The contents are captured whenever a squash is possible, so that the late squash
        // decides only the valid bits.
        if (i < 5) begin : g_loaded
            assign slot_write[i] = (empty & load_possible) | (allocate_take & allocate_slot == 3'(i));
        end else begin : g_spare
            assign slot_write[i] = allocate_take & allocate_slot == 3'(i);
        end

        rce_clock_gate u_gate (
            .clk      (clk),
            .enable   (slot_write[i] | rst),
            .scan_en  (scan_en),
            .gated_clk(slot_clk)
        );

        logic [WIDTH-1:0] operation;

        if (i < 5) begin : g_load_data
            always_ff @(posedge slot_clk) begin
                if (empty) begin
                    operation <= load_operation[i];
                end else begin
                    operation <= allocate_operation;
                end
            end
        end else begin : g_allocate_data
            always_ff @(posedge slot_clk) begin
                operation <= allocate_operation;
            end
        end

        assign slot_operation[i] = operation;
    end

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it. Each property samples it ahead of the edge, since disable iff would read it
    // after the edge that sets it.
    bit reset_seen;

    // Slots 6 and 7 do not exist, and a read of one gives an unknown value, so every slot index
    // that is read must name a slot.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(first_valid && first_index >= SLOTS));
            assert (!(lowest_found && issue_slot >= SLOTS));
        end
    end

    // The first slot is read only while it is valid, and it becomes valid only with a load, so its reset
    // value is never read.
    first_loaded: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen && !first_valid |=> !first_valid || $past(first_set));

endmodule
