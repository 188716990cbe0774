// Repack data path

module rce_repack #(
    parameter int LOCK_ENTRIES = 32
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            scan_en,

    // configuration and status
    input  logic                            cfg_repack_enable,
    input  logic [24:0]                     cfg_job_base,
    input  logic [15:0]                     cfg_job_mask,
    input  logic [15:0]                     cfg_job_tail,
    output logic [15:0]                     job_head,
    output logic                            repack_busy,

    // frames that the front end holds
    input  logic [24:0]                     append_frame,
    input  logic                            append_frame_valid,
    input  logic [24:0]                     spare_frame_held,
    input  logic                            spare_frame_held_valid,

    // relocation operations
    output logic                            op_valid,
    input  logic                            op_ready,
    output logic                            op_commit,
    output logic [26:0]                     op_block,
    output logic [$clog2(LOCK_ENTRIES)-1:0] op_slot,
    output logic [24:0]                     op_frame,
    output logic [7:0]                      op_offset,
    input  logic                            result_valid,
    input  logic                            result_commit,
    input  logic [$clog2(LOCK_ENTRIES)-1:0] result_slot,
    input  logic                            result_ok,
    input  logic [7:0]                      result_offset,
    input  logic [7:0]                      result_length,

    // freed-space records
    output logic                            log_valid,
    input  logic                            log_ready,
    output logic [24:0]                     log_frame,
    output logic [7:0]                      log_unit,
    output logic [8:0]                      log_units,
    output logic [2:0]                      log_reason,

    // frames
    input  logic                            dest_valid,
    output logic                            dest_ready,
    input  logic [24:0]                     dest_frame,
    output logic                            free_valid,
    input  logic                            free_ready,
    output logic [24:0]                     free_frame,

    // DRAM commands and drain data
    output logic                            repack_cmd_valid,
    input  logic                            repack_cmd_ready,
    output logic                            repack_cmd_write,
    output logic [32:0]                     repack_cmd_addr,
    output logic [8:0]                      repack_cmd_units,
    output logic [15:0]                     repack_cmd_tag,
    output logic                            drain_valid,
    input  logic                            drain_ready,
    output logic [255:0]                    drain_data,
    output logic [1:0]                      drain_mask,
    output logic                            drain_last,

    // read returns
    input  logic                            job_valid,
    input  logic [255:0]                    job_data,
    input  logic                            block_valid,
    output logic                            block_ready,
    input  logic [255:0]                    block_data,
    input  logic                            block_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]                      block_slot
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Job slot j owns lock entries 8j to 8j+7, one per listed block.
    localparam int SLOT_BITS = $clog2(LOCK_ENTRIES);
    localparam int JOB_BITS = SLOT_BITS - 3;
    localparam int JOBS = LOCK_ENTRIES / 8;
    localparam int SLOTS = JOBS * 8;
    localparam int LOOKUP_DEPTH = 4;

    typedef enum logic [2:0] {
        DRAIN_IDLE,
        DRAIN_WAIT,
        DRAIN_RUN,
        DRAIN_COMMIT,
        DRAIN_FINISH,
        DRAIN_RECORD
    } drain_state_t;

    // descriptor fetch
    logic                 fetch_outstanding;
    logic [JOB_BITS-1:0]  fetch_job;
    logic [JOBS-1:0]      job_open;
    logic [JOB_BITS-1:0]  open_pick;
    logic                 fetch_possible;
    logic                 descriptor_arrive;
    logic [24:0]          descriptor_frame;
    logic [3:0]           descriptor_count;
    logic                 descriptor_drop;
    logic [16:0]          job_offset;
    logic [32:0]          job_address;

    // job table
    logic [JOBS-1:0]      job_used;
    logic [JOBS-1:0]      job_locking;
    logic [24:0]          job_frame [JOBS];
    logic [3:0]           job_count [JOBS];
    logic [26:0]          job_block [JOBS][8];
    logic [3:0]           job_live [JOBS];
    logic [JOBS-1:0]      job_finished;
    logic [JOB_BITS-1:0]  finished_pick;
    logic [JOB_BITS-1:0]  locking_pick;

    // lock lookups
    logic                 lock_active;
    logic [JOB_BITS-1:0]  lock_job;
    logic [2:0]           lock_index;
    logic [SLOT_BITS-1:0] lock_slot;
    logic                 lock_last;
    logic [2:0]           lock_inflight;
    logic                 lock_result;
    logic                 commit_result;
    logic                 release_slot;
    logic [JOB_BITS-1:0]  release_job;

    // lookups that resolved ok, waiting for their read
    logic [SLOT_BITS-1:0] lookup_slot [LOOKUP_DEPTH];
    logic [7:0]           lookup_offset [LOOKUP_DEPTH];
    logic [7:0]           lookup_length [LOOKUP_DEPTH];
    logic [2:0]           lookup_count;
    logic                 lookup_push;
    logic                 lookup_room;
    logic                 lookup_nonempty;
    logic [SLOT_BITS-1:0] head_slot;
    logic [JOB_BITS-1:0]  head_job;
    logic [7:0]           head_offset;
    logic [7:0]           head_length;
    logic                 head_fits;

    // operation register
    logic                 op_load;
    logic                 commit_go;
    logic                 lock_go;
    logic [SLOT_BITS-1:0] op_slot_next;
    logic [SLOTS-1:0]     commit_candidates;
    logic                 commit_remaining;
    logic [SLOT_BITS-1:0] commit_pick;
    logic                 commit_pick_valid;
    logic [SLOT_BITS-1:0] commit_pick_next;
    logic [SLOT_BITS:0]   commits_outstanding;

    // where each slot's block sits in staging
    logic [7:0]           slot_position [SLOTS];
    logic                 slot_macro [SLOTS];
    logic                 slot_odd [SLOTS];
    logic [SLOTS-1:0]     slot_staged;

    // staging frames
    logic                 filling;
    logic                 drain_macro;
    logic [8:0]           fill;
    logic [8:0]           room;
    logic [2:0]           fill_count;
    logic                 fill_full;
    logic [8:0]           drain_fill;
    logic [SLOT_BITS:0]   pending [2];
    logic                 nothing_pending;
    logic                 swap;

    // block receive, one unit per cycle
    logic                 receive_active;
    logic                 receive_phase;
    logic [7:0]           write_pointer;
    logic                 write_macro;
    logic                 write_odd;
    logic                 receive_start;
    logic                 receive_write;
    logic                 block_done;
    logic [SLOT_BITS-1:0] receive_slot;

    // drain
    drain_state_t         drain_state;
    drain_state_t         drain_state_next;
    logic                 destination_held;
    logic [24:0]          destination_frame;
    logic                 dest_take;
    logic [8:0]           command_unit;
    logic [8:0]           piece_remaining;
    logic [8:0]           piece_units;
    logic                 drain_command_wanted;
    logic                 commands_done;
    logic [8:0]           read_unit;
    logic                 read_more;
    logic                 drain_read;
    logic                 out_valid;
    logic                 out_high;
    logic                 out_final;
    logic                 out_end;
    logic                 lower_valid;
    logic                 lower_final;
    logic [127:0]         lower_data;
    logic                 move_low;
    logic                 move_pair;
    logic                 move_single;
    logic                 drain_free;
    logic                 drain_load;
    logic                 data_done;
    logic                 log_load;

    // staging macros
    logic [1:0]           stage_write;
    logic [1:0]           stage_read;
    logic [7:0]           stage_address [2];
    logic [127:0]         stage_write_data;
    logic [127:0]         stage_read_data [2];
    logic [127:0]         drain_read_data;

    // command register
    logic                 command_free;
    logic                 command_load;
    logic                 drain_command_go;
    logic                 read_go;
    logic                 fetch_go;
    logic                 command_is_drain;

    // returned source frames
    logic                 free_load;

    // clock gates
    logic control_clock;
    logic op_clock;
    logic command_clock;
    logic free_clock;
    logic log_clock;
    logic destination_clock;
    logic lower_clock;
    logic drain_clock;

    rce_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clock)
    );

    rce_clock_gate u_op_gate (
        .clk      (clk),
        .enable   (op_load | rst),
        .scan_en  (scan_en),
        .gated_clk(op_clock)
    );

    rce_clock_gate u_command_gate (
        .clk      (clk),
        .enable   (command_load | rst),
        .scan_en  (scan_en),
        .gated_clk(command_clock)
    );

    rce_clock_gate u_free_gate (
        .clk      (clk),
        .enable   (free_load | rst),
        .scan_en  (scan_en),
        .gated_clk(free_clock)
    );

    rce_clock_gate u_log_gate (
        .clk      (clk),
        .enable   (log_load | rst),
        .scan_en  (scan_en),
        .gated_clk(log_clock)
    );

    rce_clock_gate u_destination_gate (
        .clk      (clk),
        .enable   (dest_take | rst),
        .scan_en  (scan_en),
        .gated_clk(destination_clock)
    );

    rce_clock_gate u_lower_gate (
        .clk      (clk),
        .enable   (move_low | rst),
        .scan_en  (scan_en),
        .gated_clk(lower_clock)
    );

    rce_clock_gate u_drain_gate (
        .clk      (clk),
        .enable   (drain_load | rst),
        .scan_en  (scan_en),
        .gated_clk(drain_clock)
    );

    // pick job slots
    always_comb begin
        open_pick = '0;
        locking_pick = '0;
        finished_pick = '0;
        for (int job = JOBS - 1; job >= 0; job--) begin
            job_open[job] = ~job_used[job] & ~(fetch_outstanding & (fetch_job == JOB_BITS'(job)));
            job_finished[job] = job_used[job] & ~job_locking[job] & (job_live[job] == 4'd0);
            if (job_open[job]) begin
                open_pick = JOB_BITS'(job);
            end
            if (job_locking[job]) begin
                locking_pick = JOB_BITS'(job);
            end
            if (job_finished[job]) begin
                finished_pick = JOB_BITS'(job);
            end
        end
    end

    // fetch one descriptor at a time
    assign fetch_possible = cfg_repack_enable & (job_head != cfg_job_tail) & (|job_open) & ~fetch_outstanding;
    assign job_offset = {job_head & cfg_job_mask, 1'b0};
    assign job_address = {cfg_job_base, 8'd0} + {16'd0, job_offset};

    // take the arriving descriptor
    // A job is dropped whole when its source frame is held for appends or is the destination of
    // the drain in progress, or when its block count is out of range.
    assign descriptor_arrive = job_valid & fetch_outstanding;
    assign descriptor_frame = job_data[24:0];
    assign descriptor_count = job_data[28:25];
    assign descriptor_drop = (descriptor_count == 4'd0) | (descriptor_count > 4'd8)
                           | (append_frame_valid & (descriptor_frame == append_frame))
                           | (spare_frame_held_valid & (descriptor_frame == spare_frame_held))
                           | (destination_held & (descriptor_frame == destination_frame));

    for (genvar job = 0; job < JOBS; job++) begin : g_job
        logic        descriptor_clock;
        logic [24:0] frame;
        logic [3:0]  count;
        logic [26:0] block [8];

        rce_clock_gate u_descriptor_gate (
            .clk      (clk),
            .enable   ((descriptor_arrive & (fetch_job == JOB_BITS'(job))) | rst),
            .scan_en  (scan_en),
            .gated_clk(descriptor_clock)
        );

        always_ff @(posedge descriptor_clock) begin
            frame <= descriptor_frame;
            count <= descriptor_count;
            for (int index = 0; index < 8; index++) begin
                block[index] <= job_data[32 + 27 * index +: 27];
            end
        end

        assign job_frame[job] = frame;
        assign job_count[job] = count;
        assign job_block[job] = block;
    end

    // track lookups and their results
    // Lookups are issued only while every result will find room in the lookup queue.
    assign lock_slot = {lock_job, lock_index};
    assign lock_last = ({1'b0, lock_index} + 4'd1) == job_count[lock_job];
    assign lock_result = result_valid & ~result_commit;
    assign commit_result = result_valid & result_commit;
    assign release_slot = (lock_result & ~result_ok) | commit_result;
    assign release_job = result_slot[SLOT_BITS-1:3];
    assign lookup_push = lock_result & result_ok;

    // pick the next commit
    always_comb begin
        commit_pick_next = '0;
        for (int slot = SLOTS - 1; slot >= 0; slot--) begin
            commit_candidates[slot] = slot_staged[slot] & (slot_macro[slot] == drain_macro);
            if (commit_candidates[slot]) begin
                commit_pick_next = SLOT_BITS'(slot);
            end
        end
    end

    assign commit_remaining = |commit_candidates;

    // load the operation register
    // The commit pick is registered. A slot committed at one edge has left the pick by the
    // next load, because the operation register stays full for at least one cycle.
    assign commit_go = ~op_valid & (drain_state == DRAIN_COMMIT) & commit_pick_valid & slot_staged[commit_pick];
    assign lookup_room = ({1'b0, lock_inflight} + {1'b0, lookup_count}) < 4'(LOOKUP_DEPTH);
    assign lock_go = ~op_valid & ~commit_go & lock_active & lookup_room;
    assign op_load = commit_go | lock_go;
    assign op_slot_next = commit_go ? commit_pick : lock_slot;

    always_ff @(posedge op_clock) begin
        op_commit <= commit_go;
        op_slot <= op_slot_next;
        op_block <= job_block[op_slot_next[SLOT_BITS-1:3]][op_slot_next[2:0]];
        op_frame <= commit_go ? destination_frame : job_frame[lock_job];
        op_offset <= commit_go ? slot_position[commit_pick] : 8'd0;
    end

    // read the lookup queue head
    assign lookup_nonempty = lookup_count != 3'd0;
    assign head_slot = lookup_slot[0];
    assign head_job = head_slot[SLOT_BITS-1:3];
    assign head_offset = lookup_offset[0];
    assign head_length = lookup_length[0];
    assign head_fits = ({1'b0, head_length} <= room) & ~fill_full;

    // The queue shifts toward entry 0, so its head needs no read mux on the path to the fit check.
    for (genvar entry = 0; entry < LOOKUP_DEPTH; entry++) begin : g_lookup
        logic                 entry_clock;
        logic                 entry_shift;
        logic                 entry_write;
        logic [SLOT_BITS-1:0] slot;
        logic [7:0]           offset;
        logic [7:0]           length;

        assign entry_shift = read_go & (lookup_count > 3'(entry + 1));
        assign entry_write = lookup_push & (lookup_count == 3'(entry + (read_go ? 1 : 0)));

        rce_clock_gate u_entry_gate (
            .clk      (clk),
            .enable   (entry_shift | entry_write | rst),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        if (entry == LOOKUP_DEPTH - 1) begin : g_last
            always_ff @(posedge entry_clock) begin
                slot <= result_slot;
                offset <= result_offset;
                length <= result_length;
            end
        end else begin : g_inner
            always_ff @(posedge entry_clock) begin
                if (entry_shift) begin
                    slot <= lookup_slot[entry + 1];
                    offset <= lookup_offset[entry + 1];
                    length <= lookup_length[entry + 1];
                end else begin
                    slot <= result_slot;
                    offset <= result_offset;
                    length <= result_length;
                end
            end
        end

        assign lookup_slot[entry] = slot;
        assign lookup_offset[entry] = offset;
        assign lookup_length[entry] = length;
    end

    // record each block's staging place
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic       place_clock;
        logic [7:0] position;
        logic       macro;
        logic       odd;

        rce_clock_gate u_place_gate (
            .clk      (clk),
            .enable   ((read_go & (head_slot == SLOT_BITS'(slot))) | rst),
            .scan_en  (scan_en),
            .gated_clk(place_clock)
        );

        always_ff @(posedge place_clock) begin
            position <= fill[7:0];
            macro <= filling;
            odd <= head_length[0];
        end

        assign slot_position[slot] = position;
        assign slot_macro[slot] = macro;
        assign slot_odd[slot] = odd;
    end

    // close the filling frame
    // The filling frame closes when the next block does not fit or it holds eight blocks, so that
    // one descriptor can list its destination frame. It also closes when nothing more can join
    // it, because no lookup waits or is in flight and no descriptor can be fetched.
    assign drain_macro = ~filling;
    assign nothing_pending = ~fetch_outstanding & ~fetch_possible & ~(|job_locking) & (lock_inflight == 3'd0)
                           & ~lookup_nonempty;
    assign swap = (drain_state == DRAIN_IDLE) & (fill != 9'd0)
                & ((lookup_nonempty & ~head_fits) | nothing_pending | fill_full);

    // write arriving blocks
    // The read path holds each beat while its two units are written, so block_ready runs at
    // half rate. The first beat of a block waits one cycle for its slot's place.
    assign receive_slot = block_slot[SLOT_BITS-1:0];
    assign receive_start = block_valid & ~receive_active;
    assign receive_write = receive_active & block_valid & (~receive_phase | ~(block_last & write_odd));
    assign block_ready = receive_active & receive_phase;
    assign block_done = block_ready & block_valid & block_last;

    // access the staging macros
    assign stage_write_data = receive_phase ? block_data[255:128] : block_data[127:0];

    for (genvar macro = 0; macro < 2; macro++) begin : g_stage
        assign stage_write[macro] = receive_write & (write_macro == 1'(macro));
        assign stage_read[macro] = drain_read & (drain_macro == 1'(macro));
        assign stage_address[macro] = stage_write[macro] ? write_pointer : read_unit[7:0];
    end

    rce_sram_256x128 u_stage_a (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (stage_write[0] | stage_read[0]),
        .write     (stage_write[0]),
        .address   (stage_address[0]),
        .write_data(stage_write_data),
        .read_data (stage_read_data[0])
    );

    rce_sram_256x128 u_stage_b (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (stage_write[1] | stage_read[1]),
        .write     (stage_write[1]),
        .address   (stage_address[1]),
        .write_data(stage_write_data),
        .read_data (stage_read_data[1])
    );

    // sequence the drain
    assign destination_held = (drain_state == DRAIN_RUN) | (drain_state == DRAIN_COMMIT)
                            | (drain_state == DRAIN_FINISH) | (drain_state == DRAIN_RECORD);
    assign dest_ready = (drain_state == DRAIN_WAIT) & (pending[drain_macro] == '0);
    assign dest_take = dest_valid & dest_ready;
    assign commands_done = (command_unit >= drain_fill) & ~(repack_cmd_valid & command_is_drain);
    // The retire record waits for every commit to resolve, since a commit replayed after a miss
    // still places its block in the destination frame. A full frame gets one too, with 0 units.
    assign log_load = (drain_state == DRAIN_FINISH) & (commits_outstanding == '0) & data_done;

    always_comb begin
        drain_state_next = drain_state;
        case (drain_state)
            DRAIN_IDLE: begin
                if (swap) begin
                    drain_state_next = DRAIN_WAIT;
                end
            end
            DRAIN_WAIT: begin
                if (dest_take) begin
                    drain_state_next = DRAIN_RUN;
                end
            end
            DRAIN_RUN: begin
                if (commands_done) begin
                    drain_state_next = DRAIN_COMMIT;
                end
            end
            DRAIN_COMMIT: begin
                if (~commit_remaining) begin
                    drain_state_next = DRAIN_FINISH;
                end
            end
            DRAIN_FINISH: begin
                if ((commits_outstanding == '0) & data_done) begin
                    drain_state_next = DRAIN_RECORD;
                end
            end
            DRAIN_RECORD: begin
                if (~log_valid) begin
                    drain_state_next = DRAIN_IDLE;
                end
            end
            default: begin
                drain_state_next = DRAIN_IDLE;
            end
        endcase
    end

    always_ff @(posedge destination_clock) begin
        destination_frame <= dest_frame;
    end

    // size the drain pieces
    assign drain_command_wanted = (drain_state == DRAIN_RUN) & (command_unit < drain_fill);
    assign piece_remaining = drain_fill - command_unit;
    assign piece_units = (piece_remaining > 9'd32) ? 9'd32 : piece_remaining;

    // read the drain data
    // A unit read from the macro stays on its output until it moves into the lower half register
    // or, as an upper half, into the drain register. A read is issued only when the unit on the
    // output is known from registers to move at this edge, so the late drain_ready never reaches
    // the macro.
    assign drain_read_data = stage_read_data[drain_macro];
    assign read_more = read_unit < drain_fill;
    assign drain_read = destination_held & read_more
                      & (~out_valid | (out_high ? ~drain_valid : ~lower_valid));
    assign drain_free = ~drain_valid | drain_ready;
    assign move_low = out_valid & ~out_high & ~lower_valid;
    assign move_pair = out_valid & out_high & drain_free;
    assign move_single = lower_valid & lower_final & drain_free;
    assign drain_load = move_pair | move_single;
    assign data_done = ~read_more & ~out_valid & ~lower_valid & ~drain_valid;

    always_ff @(posedge lower_clock) begin
        lower_data <= drain_read_data;
    end

    always_ff @(posedge drain_clock) begin
        drain_data <= {drain_read_data, lower_data};
        if (rst) begin
            drain_mask <= 2'b00;
            drain_last <= 1'b0;
        end else begin
            drain_mask <= move_pair ? 2'b11 : 2'b01;
            drain_last <= move_pair ? out_end : 1'b1;
        end
    end

    // load the command register
    // Drain pieces go first, then block reads, then descriptor reads.
    assign command_free = ~repack_cmd_valid;
    assign drain_command_go = command_free & drain_command_wanted;
    assign read_go = command_free & ~drain_command_wanted & lookup_nonempty & head_fits;
    assign fetch_go = command_free & ~drain_command_wanted & ~read_go & fetch_possible;
    assign command_load = drain_command_go | read_go | fetch_go;

    always_ff @(posedge command_clock) begin
        if (drain_command_go) begin
            repack_cmd_addr <= {destination_frame, command_unit[7:0]};
            repack_cmd_units <= piece_units;
            repack_cmd_tag <= {3'd1, 13'd0};
        end else if (read_go) begin
            repack_cmd_addr <= {job_frame[head_job], head_offset};
            repack_cmd_units <= {1'b0, head_length};
            repack_cmd_tag <= {3'd1, 5'd0, 8'(head_slot)};
        end else begin
            repack_cmd_addr <= job_address;
            repack_cmd_units <= 9'd2;
            repack_cmd_tag <= {3'd4, 13'd0};
        end
        if (rst) begin
            repack_cmd_write <= 1'b0;
        end else begin
            repack_cmd_write <= drain_command_go;
        end
    end

    // push finished source frames
    assign free_load = ~free_valid & (|job_finished);

    always_ff @(posedge free_clock) begin
        free_frame <= job_frame[finished_pick];
    end

    // log the rest of the frame
    assign log_reason = 3'd5;

    always_ff @(posedge log_clock) begin
        log_frame <= destination_frame;
        log_unit <= drain_fill[7:0];
        log_units <= 9'd256 - drain_fill;
    end

    assign repack_busy = (|job_used) | fetch_outstanding | (fill != 9'd0) | (drain_state != DRAIN_IDLE) | free_valid;

    // update the control state
    always_ff @(posedge control_clock) begin
        if (rst) begin
            job_head <= '0;
            fetch_outstanding <= 1'b0;
            fetch_job <= '0;
            job_used <= '0;
            job_locking <= '0;
            for (int job = 0; job < JOBS; job++) begin
                job_live[job] <= '0;
            end
            lock_active <= 1'b0;
            lock_job <= '0;
            lock_index <= '0;
            lock_inflight <= '0;
            lookup_count <= '0;
            op_valid <= 1'b0;
            commit_pick <= '0;
            commit_pick_valid <= 1'b0;
            commits_outstanding <= '0;
            slot_staged <= '0;
            filling <= 1'b0;
            fill <= '0;
            room <= 9'd256;
            fill_count <= 3'd0;
            fill_full <= 1'b0;
            drain_fill <= '0;
            pending[0] <= '0;
            pending[1] <= '0;
            receive_active <= 1'b0;
            receive_phase <= 1'b0;
            write_pointer <= '0;
            write_macro <= 1'b0;
            write_odd <= 1'b0;
            drain_state <= DRAIN_IDLE;
            command_unit <= '0;
            read_unit <= '0;
            out_valid <= 1'b0;
            out_high <= 1'b0;
            out_final <= 1'b0;
            out_end <= 1'b0;
            lower_valid <= 1'b0;
            lower_final <= 1'b0;
            drain_valid <= 1'b0;
            repack_cmd_valid <= 1'b0;
            command_is_drain <= 1'b0;
            free_valid <= 1'b0;
            log_valid <= 1'b0;
        end else begin
            // count descriptors
            if (fetch_go) begin
                fetch_outstanding <= 1'b1;
                fetch_job <= open_pick;
            end else if (descriptor_arrive) begin
                fetch_outstanding <= 1'b0;
            end
            if (descriptor_arrive) begin
                job_head <= job_head + 16'd1;
            end

            // hold and free job slots
            for (int job = 0; job < JOBS; job++) begin
                if (descriptor_arrive & ~descriptor_drop & (fetch_job == JOB_BITS'(job))) begin
                    job_used[job] <= 1'b1;
                    job_locking[job] <= 1'b1;
                end
                if (lock_go & lock_last & (lock_job == JOB_BITS'(job))) begin
                    job_locking[job] <= 1'b0;
                end
                if (free_load & (finished_pick == JOB_BITS'(job))) begin
                    job_used[job] <= 1'b0;
                end
                job_live[job] <= job_live[job] + {3'd0, lock_go & (lock_job == JOB_BITS'(job))}
                               - {3'd0, release_slot & (release_job == JOB_BITS'(job))};
            end

            // step the lookup cursor
            if (~lock_active) begin
                lock_active <= |job_locking;
                lock_job <= locking_pick;
                lock_index <= '0;
            end else if (lock_go) begin
                lock_active <= ~lock_last;
                lock_index <= lock_index + 3'd1;
            end
            lock_inflight <= lock_inflight + {2'd0, lock_go} - {2'd0, lock_result};

            // move the lookup queue
            lookup_count <= lookup_count + {2'd0, lookup_push} - {2'd0, read_go};

            // hand over operations
            if (op_load) begin
                op_valid <= 1'b1;
            end else if (op_ready) begin
                op_valid <= 1'b0;
            end
            commit_pick <= commit_pick_next;
            commit_pick_valid <= commit_remaining;
            commits_outstanding <= commits_outstanding + {{SLOT_BITS{1'b0}}, commit_go}
                                 - {{SLOT_BITS{1'b0}}, commit_result};

            // mark staged blocks
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (read_go & (head_slot == SLOT_BITS'(slot))) begin
                    slot_staged[slot] <= 1'b1;
                end else if (commit_go & (commit_pick == SLOT_BITS'(slot))) begin
                    slot_staged[slot] <= 1'b0;
                end
            end

            // fill and swap staging frames
            // Room is kept beside the fill pointer to keep an adder off the fit check.
            if (swap) begin
                filling <= ~filling;
                fill <= '0;
                room <= 9'd256;
                fill_count <= 3'd0;
                fill_full <= 1'b0;
                drain_fill <= fill;
            end else if (read_go) begin
                fill <= fill + {1'b0, head_length};
                room <= room - {1'b0, head_length};
                fill_count <= fill_count + 3'd1;
                fill_full <= fill_count == 3'd7;
            end
            for (int macro = 0; macro < 2; macro++) begin
                pending[macro] <= pending[macro] + {{SLOT_BITS{1'b0}}, read_go & (filling == 1'(macro))}
                                - {{SLOT_BITS{1'b0}}, block_done & (write_macro == 1'(macro))};
            end

            // step through block beats
            if (receive_start) begin
                receive_active <= 1'b1;
                receive_phase <= 1'b0;
                write_pointer <= slot_position[receive_slot];
                write_macro <= slot_macro[receive_slot];
                write_odd <= slot_odd[receive_slot];
            end else if (receive_active & block_valid) begin
                receive_phase <= ~receive_phase;
                write_pointer <= write_pointer + 8'd1;
                if (block_done) begin
                    receive_active <= 1'b0;
                end
            end

            // step the drain
            drain_state <= drain_state_next;
            if (dest_take) begin
                command_unit <= '0;
            end else if (drain_command_go) begin
                command_unit <= command_unit + 9'd32;
            end
            if (dest_take) begin
                read_unit <= '0;
            end else if (drain_read) begin
                read_unit <= read_unit + 9'd1;
            end
            if (drain_read) begin
                out_high <= read_unit[0];
                out_final <= (read_unit + 9'd1) == drain_fill;
                out_end <= (read_unit[4:0] == 5'd31) | ((read_unit + 9'd1) == drain_fill);
            end
            out_valid <= drain_read | (out_valid & ~(move_low | move_pair));
            if (move_low) begin
                lower_final <= out_final;
            end
            lower_valid <= move_low | (lower_valid & ~(move_pair | move_single));
            drain_valid <= drain_load | (drain_valid & ~drain_ready);

            // hand over commands
            if (command_load) begin
                repack_cmd_valid <= 1'b1;
                command_is_drain <= drain_command_go;
            end else if (repack_cmd_ready) begin
                repack_cmd_valid <= 1'b0;
            end

            // hand over frames and records
            if (free_load) begin
                free_valid <= 1'b1;
            end else if (free_ready) begin
                free_valid <= 1'b0;
            end
            if (log_load) begin
                log_valid <= 1'b1;
            end else if (log_ready) begin
                log_valid <= 1'b0;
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

    // check results and macro accesses
    lock_result_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(lock_result & (lock_inflight == 3'd0)));
    commit_result_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(commit_result & (commits_outstanding == '0)));
    stage_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(|(stage_write & stage_read)));

    // The job and slot arrays have fewer entries than their indexes can name, and a read past their end
    // gives an unknown value.
    lock_job_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(lock_active & (lock_job >= JOBS)));
    commit_pick_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(commit_pick_valid & (commit_pick >= SLOTS)));
    op_slot_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(op_load & (op_slot_next >= SLOTS)));
    receive_slot_range: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> !(receive_start & (receive_slot >= SLOTS)));

    // The commits of one frame resolve before the next frame drains, and lookups are issued only while
    // their results find room, so neither count reaches its upper bits.
    commits_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> commits_outstanding <= 8);
    lookup_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen |-> lookup_count <= LOOKUP_DEPTH);

endmodule
