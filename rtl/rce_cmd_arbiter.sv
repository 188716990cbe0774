// DRAM command arbiter

module rce_cmd_arbiter (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // front end commands
    input  logic        front_cmd_valid,
    input  logic        front_cmd_write,
    input  logic [32:0] front_cmd_addr,
    input  logic [8:0]  front_cmd_units,
    input  logic [15:0] front_cmd_tag,
    output logic        front_cmd_room,

    // repack commands
    input  logic        repack_cmd_valid,
    output logic        repack_cmd_ready,
    input  logic        repack_cmd_write,
    input  logic [32:0] repack_cmd_addr,
    input  logic [8:0]  repack_cmd_units,
    input  logic [15:0] repack_cmd_tag,

    // allocator commands
    input  logic        alloc_cmd_valid,
    output logic        alloc_cmd_ready,
    input  logic        alloc_cmd_write,
    input  logic [32:0] alloc_cmd_addr,
    input  logic [8:0]  alloc_cmd_units,
    input  logic [15:0] alloc_cmd_tag,

    // DRAM commands
    output logic        east_cmd_valid,
    input  logic        east_cmd_ready,
    output logic        east_cmd_write,
    output logic [32:0] east_cmd_addr,
    output logic [8:0]  east_cmd_units,
    output logic [15:0] east_cmd_tag,

    // write order
    output logic        order_valid,
    output logic [1:0]  order_source,
    input  logic        order_done
);

    localparam int FRONT_DEPTH = 16;
    localparam int FRONT_ROOM = 8;
    localparam int ORDER_DEPTH = 32;
    localparam int WAIT_LIMIT = 16;

    localparam logic [1:0] SOURCE_HOST = 2'd0;
    localparam logic [1:0] SOURCE_FRONT = 2'd1;
    localparam logic [1:0] SOURCE_DRAIN = 2'd2;
    localparam logic [1:0] SOURCE_SPILL = 2'd3;

    typedef struct packed {
        logic        write;
        logic [32:0] addr;
        logic [8:0]  units;
        logic [15:0] tag;
    } command_t;

    // front queue
    command_t   front_queue [FRONT_DEPTH];
    command_t   front_command;
    command_t   front_head;
    logic [3:0] front_write_index;
    logic [3:0] front_read_index;
    logic [4:0] front_count;
    logic [4:0] front_count_next;
    logic [4:0] front_writes;
    logic [4:0] front_writes_next;
    logic [4:0] writes_ahead;
    logic       writes_ahead_any;
    logic       front_write_pop;
    logic       front_empty;
    logic       front_push;
    logic       front_pop;

    // write order queue
    logic [1:0] order_queue [ORDER_DEPTH];
    logic [4:0] order_write_index;
    logic [4:0] order_read_index;
    logic [5:0] order_count;
    logic       order_nonempty;
    logic       order_room;
    logic       order_push;
    logic [5:0] order_count_pushed;
    logic [1:0] order_push_source;
    logic       bypass;

    // arbitration
    command_t   front_selected;
    command_t   internal_selected;
    command_t   east_next;
    logic       east_free;
    logic       head_eligible;
    logic       direct_eligible;
    logic       front_eligible;
    logic       repack_eligible;
    logic       alloc_eligible;
    logic       internal_eligible;
    logic       pick_alloc;
    logic       prefer_alloc;
    logic       repack_overtakes;
    logic       alloc_overtakes;
    logic       any_overtakes;
    logic       grant_internal;
    logic       grant_front;
    logic       east_load;
    logic       front_is_host;
    logic [4:0] repack_wait;
    logic [4:0] alloc_wait;
    logic       repack_overtake;
    logic       alloc_overtake;

    // clock gates
    logic control_clock;
    logic order_clock;
    logic east_clock;

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clock)
    );

    rce_clock_gate u_order_gate (
        .clk      (clk),
        .enable   (order_push | rst),
        .scan_en  (scan_en),
        .gated_clk(order_clock)
    );

    rce_clock_gate u_east_gate (
        .clk      (clk),
        .enable   (east_load | rst),
        .scan_en  (scan_en),
        .gated_clk(east_clock)
    );

    // queue front end commands
    assign front_command = '{write: front_cmd_write, addr: front_cmd_addr, units: front_cmd_units,
                             tag: front_cmd_tag};

    for (genvar entry = 0; entry < FRONT_DEPTH; entry++) begin : g_front_entry
        logic     entry_clock;
        command_t entry_command;

        rce_clock_gate u_entry_gate (
            .clk      (clk),
            .enable   ((front_push & (front_write_index == 4'(entry))) | rst),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_command <= front_command;
        end

        assign front_queue[entry] = entry_command;
    end

    assign front_head = front_queue[front_read_index];
    assign front_empty = front_count == 5'd0;

    // find eligible commands
    // A write waits while the order queue is full. The front end's command of this cycle goes
    // straight to the register only when no older front command is queued. A repack read waits
    // for every front end write that was queued when the read arrived, because the fabric orders
    // overlapping commands as they leave east_cmd and the read's lookup may have seen such a
    // write's version.
    assign east_free = ~east_cmd_valid | east_cmd_ready;
    assign order_room = order_count != 6'(ORDER_DEPTH);
    assign head_eligible = ~front_empty & (~front_head.write | order_room);
    assign direct_eligible = front_empty & front_cmd_valid & (~front_cmd_write | order_room);
    assign front_eligible = head_eligible | direct_eligible;
    assign writes_ahead_any = writes_ahead != 5'd0;
    assign repack_eligible = repack_cmd_valid & (repack_cmd_write ? order_room : ~writes_ahead_any);
    assign alloc_eligible = alloc_cmd_valid & (~alloc_cmd_write | order_room);
    assign internal_eligible = repack_eligible | alloc_eligible;
    assign repack_overtakes = repack_eligible & repack_overtake;
    assign alloc_overtakes = alloc_eligible & alloc_overtake;
    assign any_overtakes = repack_overtakes | alloc_overtakes;

    // pick repack or allocator
    // The two take turns, and one that has waited too long goes before the other.
    always_comb begin
        if (repack_overtakes != alloc_overtakes) begin
            pick_alloc = alloc_overtakes;
        end else begin
            pick_alloc = alloc_eligible & (~repack_eligible | prefer_alloc);
        end
    end

    // grant the command register
    assign grant_internal = east_free & internal_eligible & (any_overtakes | ~front_eligible);
    assign grant_front = east_free & front_eligible & ~grant_internal;
    assign east_load = grant_internal | grant_front;
    assign repack_cmd_ready = grant_internal & ~pick_alloc;
    assign alloc_cmd_ready = grant_internal & pick_alloc;

    assign front_pop = grant_front & ~front_empty;
    assign front_push = front_cmd_valid & ~(grant_front & front_empty);
    assign front_count_next = front_count + {4'd0, front_push} - {4'd0, front_pop};
    assign front_write_pop = front_pop & front_head.write;
    assign front_writes_next = front_writes + {4'd0, front_push & front_cmd_write} - {4'd0, front_write_pop};

    // load the command register
    assign front_selected = front_empty ? front_command : front_head;
    assign internal_selected = pick_alloc
        ? '{write: alloc_cmd_write, addr: alloc_cmd_addr, units: alloc_cmd_units, tag: alloc_cmd_tag}
        : '{write: repack_cmd_write, addr: repack_cmd_addr, units: repack_cmd_units, tag: repack_cmd_tag};
    assign east_next = grant_internal ? internal_selected : front_selected;

    always_ff @(posedge east_clock) begin
        east_cmd_addr <= east_next.addr;
        east_cmd_units <= east_next.units;
        east_cmd_tag <= east_next.tag;
        if (rst) begin
            east_cmd_write <= 1'b0;
        end else begin
            east_cmd_write <= east_next.write;
        end
    end

    // show the write order
    // A front end write is shown to the write path in the cycle it loads into the command register,
    // so its first beat can load into east_wdata at the same edge. Repack and allocator writes
    // join the queue first, which keeps the late front end timing off their data selects.
    assign front_is_host = front_selected.tag[15:13] == 3'd0;
    assign order_nonempty = order_count != 6'd0;
    assign bypass = grant_front & front_selected.write & ~order_nonempty;
    assign order_valid = order_nonempty | bypass;
    assign order_source = order_nonempty ? order_queue[order_read_index]
                                         : {1'b0, bypass & ~front_is_host};

    always_comb begin
        if (grant_internal) begin
            order_push_source = pick_alloc ? SOURCE_SPILL : SOURCE_DRAIN;
        end else if (front_is_host) begin
            order_push_source = SOURCE_HOST;
        end else begin
            order_push_source = SOURCE_FRONT;
        end
    end

    // A bypassed burst that ends in its first cycle is pushed and popped at the same edge, so the
    // late order_done only advances the read side of the queue.
    assign order_push = east_load & east_next.write;
    assign order_count_pushed = order_count + {5'd0, order_push};

    always_ff @(posedge order_clock) begin
        order_queue[order_write_index] <= order_push_source;
    end

    // update the control state
    always_ff @(posedge control_clock) begin
        if (rst) begin
            front_write_index <= '0;
            front_read_index <= '0;
            front_count <= '0;
            front_cmd_room <= 1'b0;
            front_writes <= '0;
            writes_ahead <= '0;
            order_write_index <= '0;
            order_read_index <= '0;
            order_count <= '0;
            east_cmd_valid <= 1'b0;
            prefer_alloc <= 1'b0;
            repack_wait <= '0;
            alloc_wait <= '0;
            repack_overtake <= 1'b0;
            alloc_overtake <= 1'b0;
        end else begin
            front_write_index <= front_write_index + {3'd0, front_push};
            front_read_index <= front_read_index + {3'd0, front_pop};
            front_count <= front_count_next;
            front_cmd_room <= front_count_next <= 5'(FRONT_DEPTH - FRONT_ROOM);
            front_writes <= front_writes_next;

            // count the writes queued ahead of the repack command
            if (~repack_cmd_valid | repack_cmd_ready) begin
                writes_ahead <= front_writes_next;
            end else if (front_write_pop & writes_ahead_any) begin
                writes_ahead <= writes_ahead - 5'd1;
            end
            order_write_index <= order_write_index + {4'd0, order_push};
            if (order_done) begin
                order_read_index <= order_read_index + 5'd1;
                order_count <= order_count_pushed - 6'd1;
            end else begin
                order_count <= order_count_pushed;
            end
            east_cmd_valid <= east_load | (east_cmd_valid & ~east_cmd_ready);

            // take turns between sources
            if (grant_internal) begin
                prefer_alloc <= ~pick_alloc;
            end

            // count waiting cycles
            if (repack_cmd_ready) begin
                repack_wait <= '0;
                repack_overtake <= 1'b0;
            end else if (repack_eligible & ~repack_overtake) begin
                repack_wait <= repack_wait + 5'd1;
                repack_overtake <= repack_wait == 5'(WAIT_LIMIT - 1);
            end
            if (alloc_cmd_ready) begin
                alloc_wait <= '0;
                alloc_overtake <= 1'b0;
            end else if (alloc_eligible & ~alloc_overtake) begin
                alloc_wait <= alloc_wait + 5'd1;
                alloc_overtake <= alloc_wait == 5'(WAIT_LIMIT - 1);
            end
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

    // check neighbor contracts
    front_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(front_push & ~front_pop & (front_count == 5'(FRONT_DEPTH))));
    order_match: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(order_done & ~order_valid));

    // The front end stops sending while the queue holds more than FRONT_DEPTH - FRONT_ROOM commands, so the
    // queue never fills and the top bit of its count stays 0.
    front_below_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> (front_count < 5'(FRONT_DEPTH)));
    repack_hold: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen & repack_cmd_valid & ~repack_cmd_ready
        |=> repack_cmd_valid & $stable({repack_cmd_write, repack_cmd_addr, repack_cmd_units, repack_cmd_tag}));

    // check repack reads against front end writes
    // A write that arrives in the cycle the read loads resolved after the read's lookup, so it never
    // overlaps the read. Queued writes are checked from the queue's indices alone.
    function automatic logic overlaps(logic [32:0] first_addr, logic [8:0] first_units,
                                      logic [32:0] second_addr, logic [8:0] second_units);
        logic [9:0] first_end;
        logic [9:0] second_end;
        first_end = {2'b00, first_addr[7:0]} + {1'b0, first_units};
        second_end = {2'b00, second_addr[7:0]} + {1'b0, second_units};
        return (first_addr[32:8] == second_addr[32:8]) & ({2'b00, first_addr[7:0]} < second_end)
             & ({2'b00, second_addr[7:0]} < first_end);
    endfunction

    repack_after_arrival: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(repack_cmd_valid & repack_cmd_ready & ~repack_cmd_write & front_cmd_valid & front_cmd_write
          & overlaps(front_cmd_addr, front_cmd_units, repack_cmd_addr, repack_cmd_units)));

    for (genvar entry = 0; entry < FRONT_DEPTH; entry++) begin : g_repack_order
        repack_after_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
            reset_seen |-> !(repack_cmd_valid & repack_cmd_ready & ~repack_cmd_write
              & ({1'b0, 4'(entry) - front_read_index} < front_count) & front_queue[entry].write
              & overlaps(front_queue[entry].addr, front_queue[entry].units, repack_cmd_addr, repack_cmd_units)));
    end

endmodule
