// Cressida-RCE translation front end

module rce_front #(
    parameter int LOCK_ENTRIES = 32,
    localparam int SLOT_BITS = $clog2(LOCK_ENTRIES)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // host requests and responses
    input  logic                 west_req_valid,
    output logic                 west_req_ready,
    input  logic                 west_req_write,
    input  logic [26:0]          west_req_block,
    input  logic [7:0]           west_req_units,
    input  logic [7:0]           west_req_tag,
    output logic                 west_rsp_valid,
    input  logic                 west_rsp_ready,
    output logic [7:0]           west_rsp_tag,
    output logic [1:0]           west_rsp_status,

    // accepted host writes
    output logic                 write_accept_valid,
    output logic [7:0]           write_accept_units,
    input  logic                 write_accept_full,

    // commands and one-beat write data
    output logic                 front_cmd_valid,
    output logic                 front_cmd_write,
    output logic [32:0]          front_cmd_addr,
    output logic [8:0]           front_cmd_units,
    output logic [15:0]          front_cmd_tag,
    input  logic                 front_cmd_room,
    output logic                 front_wdata_valid,
    input  logic                 front_wdata_ready,
    output logic [255:0]         front_wdata,
    output logic [1:0]           front_wdata_mask,

    // metadata fill returns
    input  logic                 fill_valid,
    input  logic [127:0]         fill_word,

    // relocation operations
    input  logic                 op_valid,
    output logic                 op_ready,
    input  logic                 op_commit,
    input  logic [26:0]          op_block,
    input  logic [SLOT_BITS-1:0] op_slot,
    input  logic [24:0]          op_frame,
    input  logic [7:0]           op_offset,
    output logic                 result_valid,
    output logic                 result_commit,
    output logic [SLOT_BITS-1:0] result_slot,
    output logic                 result_ok,
    output logic [7:0]           result_offset,
    output logic [7:0]           result_length,

    // repack log records
    input  logic                 repack_log_valid,
    output logic                 repack_log_ready,
    input  logic [24:0]          repack_log_frame,
    input  logic [7:0]           repack_log_unit,
    input  logic [8:0]           repack_log_units,
    input  logic [2:0]           repack_log_reason,

    // frames
    input  logic                 spare_valid,
    output logic                 spare_ready,
    input  logic [24:0]          spare_frame,
    output logic [24:0]          append_frame,
    output logic                 append_frame_valid,
    output logic [8:0]           append_unit,
    output logic [24:0]          spare_frame_held,
    output logic                 spare_frame_held_valid,

    // configuration and status
    input  logic                 cfg_enable,
    input  logic [24:0]          cfg_table_base,
    input  logic [24:0]          cfg_log_base,
    input  logic [15:0]          cfg_log_mask,
    input  logic                 flush_start,
    output logic                 flush_busy,
    output logic                 clearing,
    output logic                 frame_wait,
    output logic [31:0]          log_head,
    output logic                 count_read,
    output logic                 count_write,
    output logic                 count_miss,
    output logic                 count_commit,
    output logic                 count_drop,
    output logic                 count_error
);

    // operation kinds
    localparam logic [2:0] KIND_READ = 3'd0;
    localparam logic [2:0] KIND_WRITE = 3'd1;
    localparam logic [2:0] KIND_ERROR = 3'd2;
    localparam logic [2:0] KIND_LOCK = 3'd3;
    localparam logic [2:0] KIND_COMMIT = 3'd4;
    localparam logic [2:0] KIND_FLUSH = 3'd5;
    localparam logic [2:0] KIND_VICTIM = 3'd6;

    // miss engine states
    localparam logic [2:0] MISS_IDLE = 3'd0;
    localparam logic [2:0] MISS_FILL_COMMAND = 3'd1;
    localparam logic [2:0] MISS_VICTIM = 3'd2;
    localparam logic [2:0] MISS_VICTIM_WAIT = 3'd3;
    localparam logic [2:0] MISS_FILL_WAIT = 3'd4;

    localparam int OPERATION_WIDTH = 63 + SLOT_BITS;
    localparam int RESPONSE_DEPTH = 8;
    localparam int BUFFER_ENTRIES = 8;
    localparam int LOG_DEPTH = 6;

    // A stage holds one operation. Host requests keep their tag in the frame field and their
    // units in the offset field; flush and victim reads keep their way in frame bits 1:0.
    logic                       p0_valid;
    logic [2:0]                 p0_kind;
    logic [26:0]                p0_block;
    logic [24:0]                p0_frame;
    logic [7:0]                 p0_offset;
    logic [SLOT_BITS-1:0]       p0_slot;
    logic                       p0_stored;
    logic [2:0]                 p0_store_slot;

    logic                       p1_valid;
    logic [2:0]                 p1_kind;
    logic [26:0]                p1_block;
    logic [24:0]                p1_frame;
    logic [7:0]                 p1_offset;
    logic [SLOT_BITS-1:0]       p1_slot;
    logic                       p1_stored;
    logic [2:0]                 p1_store_slot;

    logic                       p2_valid;
    logic [2:0]                 p2_kind;
    logic [26:0]                p2_block;
    logic [24:0]                p2_frame;
    logic [7:0]                 p2_offset;
    logic [SLOT_BITS-1:0]       p2_slot;
    logic                       p2_stored;
    logic [2:0]                 p2_store_slot;
    logic [3:0][118:0]          p2_word;
    logic [3:0]                 p2_hit;

    logic                       p3_valid;
    logic [2:0]                 p3_kind;
    logic [26:0]                p3_block;
    logic [24:0]                p3_frame;
    logic [7:0]                 p3_offset;
    logic [SLOT_BITS-1:0]       p3_slot;
    logic                       p3_stored;
    logic [2:0]                 p3_store_slot;
    logic [118:0]               p3_word;
    logic [49:0]                p3_field;
    logic [1:0]                 p3_way;
    logic [25:0]                p3_pair;
    logic                       p3_miss;
    logic [3:0]                 p3_way_valid;

    // admission into P0
    logic                       host_slot;
    logic                       host_slot_next;
    logic                       go_victim;
    logic                       go_replay;
    logic                       go_internal;
    logic                       go_flush;
    logic                       go_host;
    logic                       pick_flush;
    logic                       pick_internal;
    logic                       pick_replay;
    logic                       pick_victim;
    logic                       store_issue_candidate;
    logic                       incoming_valid;
    logic                       incoming_killed;
    logic [2:0]                 incoming_kind;
    logic [26:0]                incoming_block;
    logic [24:0]                incoming_frame;
    logic [7:0]                 incoming_offset;
    logic [SLOT_BITS-1:0]       incoming_slot;
    logic                       incoming_stored;
    logic [2:0]                 incoming_store_slot;
    logic                       host_units_valid;
    logic [2:0]                 host_kind;
    logic                       admit_ok;
    logic                       admit_register;
    logic                       admit_next;
    logic                       pipeline_empty;
    logic [2:0]                 writer_count;
    logic [4:0]                 buffer_load;
    logic                       buffer_room;
    logic                       buffer_room_after;
    logic                       log_room_after;
    logic [2:0]                 log_reserved;
    logic [3:0]                 log_load;
    logic                       log_room;
    logic                       p2_will_miss;
    logic [2:0]                 release_history;
    logic                       lock_reuse_ok;

    // squash and replay
    logic                       squash_miss;
    logic                       squash_frame;
    logic                       squash_all;
    logic                       squash;
    logic                       kill_p0;
    logic                       kill_p1;
    logic                       kill_p2;
    logic                       resolved;
    logic                       frame_wait_flag;
    logic                       store_empty;
    logic                       store_load;
    logic [4:0]                 store_load_valid;
    logic [4:0]                 store_load_host;
    logic [4:0]                 store_load_running;
    logic [4:0][OPERATION_WIDTH-1:0] store_load_operation;
    logic                       store_issue_enable;
    logic                       store_issue_valid;
    logic [2:0]                 store_issue_slot;
    logic [OPERATION_WIDTH-1:0] store_issue_operation;
    logic                       store_issue_host;
    logic                       store_issue_take;
    logic                       store_allocate_ready;
    logic [2:0]                 store_allocate_slot;
    logic                       store_allocate_take;
    logic [OPERATION_WIDTH-1:0] incoming_operation;

    // stage decodes
    logic                       p0_host;
    logic                       p1_host;
    logic                       p2_host;
    logic                       p3_host;
    logic                       incoming_host;
    logic                       p0_reads;
    logic                       p1_forced;
    logic                       p1_lookup;
    logic                       p2_forced;
    logic                       p2_lookup;
    logic                       p0_logger;
    logic                       p1_logger;
    logic                       p2_logger;
    logic                       p3_logger;

    // metadata macros
    logic [3:0][1:0]            sram_enable;
    logic [3:0][1:0]            sram_write;
    logic [1:0][7:0]            sram_address;
    logic [127:0]               sram_write_data;
    logic [3:0][1:0][127:0]     sram_read_data;
    logic [1:0]                 read_bank;
    logic [3:0][1:0]            write_macro;
    logic [3:0][1:0]            write_possible;
    logic [7:0]                 write_address;

    // P1 to P3 datapath
    logic [3:0][118:0]          bank_word;
    logic [3:0]                 hit;
    logic [118:0]               p2_select_word;
    logic [16:0]                p2_named_tag;
    logic [1:0]                 p2_way;
    logic [25:0]                p2_pair;
    logic [24:0]                p3_table_upper;

    // resolve stage
    logic                       resolve_squash_frame;
    logic                       response_push;
    logic [7:0]                 response_push_tag;
    logic [1:0]                 response_push_status;
    logic                       read_issued;
    logic                       commit_write_possible;
    logic                       commit_write_valid;
    logic [1:0]                 commit_write_way;
    logic [8:0]                 commit_write_set;
    logic [118:0]               commit_write_word;
    logic                       lock_fill;
    logic                       lock_record;
    logic [7:0]                 lock_record_version;
    logic [7:0]                 lock_record_length;
    logic                       lock_release;
    logic                       lock_stale;
    logic                       p3_locked;
    logic                       lock_entry_valid;
    logic                       lock_entry_stale;
    logic [7:0]                 lock_entry_version;
    logic [7:0]                 lock_entry_length;
    logic [3:0]                 buffer_count;
    logic                       buffer_empty;
    logic                       fill_request;
    logic                       fill_issued;
    logic [1:0]                 beat_reserved;
    logic [1:0]                 beat_free;
    logic                       beat_empty;
    logic [2:0]                 log_count;
    logic                       append_ready;

    // miss engine
    logic [2:0]                 miss_state;
    logic [2:0]                 miss_state_next;
    logic                       miss_active;
    logic [25:0]                miss_pair;
    logic [32:0]                miss_table_address;
    logic [1:0]                 miss_way;
    logic [1:0]                 victim_way;
    logic [7:0]                 lfsr;
    logic                       fill_have;
    logic [99:0]                fill_data;
    logic                       fill_write;
    logic [127:0]               fill_macro_word;
    logic                       victim_in_flight;

    // flush engine
    logic [11:0]                flush_issued;
    logic [11:0]                flush_done;
    logic [1:0]                 flush_in_flight;
    logic                       flush_want;
    logic                       flush_resolved;
    logic                       flush_window;
    logic                       flush_restart;
    logic [1:0]                 beat_claims;

    // cache clear
    logic [7:0]                 clear_address;

    // responses
    logic [3:0]                 response_credit;
    logic                       credit_ok;
    logic                       stage_valid;
    logic [7:0]                 stage_tag;
    logic [1:0]                 stage_status;
    logic [3:0]                 response_stored;
    logic [2:0]                 response_write_index;
    logic [2:0]                 response_read_index;
    logic [RESPONSE_DEPTH-1:0][9:0] response_entry;
    logic                       response_pop;
    logic                       output_load;
    logic                       output_from_store;
    logic                       output_bypass;
    logic                       store_push;
    logic [3:0]                 stored_kept;
    logic [3:0]                 stored_taken;

    // gated clocks
    logic                       control_clk;
    logic                       p0_clk;
    logic                       p1_clk;
    logic                       p2_clk;
    logic                       p3_clk;
    logic                       miss_clk;
    logic                       fill_clk;
    logic                       stage_clk;
    logic                       output_clk;

    rce_clock_gate u_gate_control (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    rce_clock_gate u_gate_p0 (
        .clk      (clk),
        .enable   (incoming_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(p0_clk)
    );

    rce_clock_gate u_gate_p1 (
        .clk      (clk),
        .enable   (p0_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(p1_clk)
    );

    rce_clock_gate u_gate_p2 (
        .clk      (clk),
        .enable   (p1_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(p2_clk)
    );

    rce_clock_gate u_gate_p3 (
        .clk      (clk),
        .enable   (p2_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(p3_clk)
    );

    rce_clock_gate u_gate_miss (
        .clk      (clk),
        .enable   (squash_miss | rst),
        .scan_en  (scan_en),
        .gated_clk(miss_clk)
    );

    rce_clock_gate u_gate_fill (
        .clk      (clk),
        .enable   (fill_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(fill_clk)
    );

    rce_clock_gate u_gate_stage (
        .clk      (clk),
        .enable   (response_push | rst),
        .scan_en  (scan_en),
        .gated_clk(stage_clk)
    );

    rce_clock_gate u_gate_output (
        .clk      (clk),
        .enable   (output_load | rst),
        .scan_en  (scan_en),
        .gated_clk(output_clk)
    );

    // stage decodes
    assign p0_host = p0_kind <= KIND_ERROR;
    assign p1_host = p1_kind <= KIND_ERROR;
    assign p2_host = p2_kind <= KIND_ERROR;
    assign p3_host = p3_kind <= KIND_ERROR;
    assign incoming_host = incoming_kind <= KIND_ERROR;
    assign p0_reads = p0_kind != KIND_ERROR;
    assign p1_forced = p1_kind == KIND_FLUSH || p1_kind == KIND_VICTIM;
    assign p1_lookup = p1_kind != KIND_ERROR && !p1_forced;
    assign p2_forced = p2_kind == KIND_FLUSH || p2_kind == KIND_VICTIM;
    assign p2_lookup = p2_kind != KIND_ERROR && !p2_forced;
    assign p0_logger = p0_valid && (p0_kind == KIND_WRITE || p0_kind == KIND_COMMIT);
    assign p1_logger = p1_valid && (p1_kind == KIND_WRITE || p1_kind == KIND_COMMIT);
    assign p2_logger = p2_valid && (p2_kind == KIND_WRITE || p2_kind == KIND_COMMIT);
    assign p3_logger = p3_valid && (p3_kind == KIND_WRITE || p3_kind == KIND_COMMIT);
    assign pipeline_empty = ~(p0_valid | p1_valid | p2_valid | p3_valid);

    // cache clear after reset
    always_ff @(posedge control_clk) begin
        if (rst) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

    // squash at resolve
    assign squash_miss = p3_valid & p3_miss;
    assign squash_frame = resolve_squash_frame;
    assign squash_all = squash_miss;
    assign squash = squash_all | squash_frame;
    assign resolved = p3_valid & ~squash;

    // A squash for a missing frame holds only host requests, so relocation keeps flowing.
    assign kill_p0 = squash_all | (squash_frame & (p0_host | p0_kind == KIND_FLUSH));
    assign kill_p1 = squash_all | (squash_frame & (p1_host | p1_kind == KIND_FLUSH));
    assign kill_p2 = squash_all | (squash_frame & (p2_host | p2_kind == KIND_FLUSH));
    assign incoming_killed = squash_frame & (incoming_host | incoming_kind == KIND_FLUSH);

    // write buffer room, counting every operation in flight that may write a word
    always_comb begin
        writer_count = 3'd0;
        if (p0_valid && (p0_kind == KIND_WRITE || p0_kind == KIND_COMMIT || p0_kind == KIND_FLUSH)) begin
            writer_count = writer_count + 3'd1;
        end
        if (p1_valid && (p1_kind == KIND_WRITE || p1_kind == KIND_COMMIT || p1_kind == KIND_FLUSH)) begin
            writer_count = writer_count + 3'd1;
        end
        if (p2_valid && (p2_kind == KIND_WRITE || p2_kind == KIND_COMMIT || p2_kind == KIND_FLUSH)) begin
            writer_count = writer_count + 3'd1;
        end
        if (p3_valid && (p3_kind == KIND_WRITE || p3_kind == KIND_COMMIT || p3_kind == KIND_FLUSH)) begin
            writer_count = writer_count + 3'd1;
        end
    end

    assign buffer_load = {1'b0, buffer_count} + {2'b0, writer_count};
    assign buffer_room = buffer_load < 5'(BUFFER_ENTRIES);

    // Log queue room: a write or commit adds at most one record to the queue. The rest of a
    // retired append frame has a register of its own, and one place is kept for the repack path.
    assign log_reserved = {2'd0, p0_logger} + {2'd0, p1_logger} + {2'd0, p2_logger} + {2'd0, p3_logger};
    assign log_load = {1'b0, log_count} + {1'b0, log_reserved};
    assign log_room = log_load <= 4'(LOG_DEPTH - 2);

    // Admission common to every source, registered one cycle ahead. The room in the write buffer
    // and the log queue can only shrink by what enters P0 at this edge.
    assign miss_active = miss_state != MISS_IDLE;
    // An operation entering at this edge is counted as a writer and a logger whatever it is, so
    // the late handshake only selects between two compares.
    assign buffer_room_after = incoming_valid ? buffer_load < 5'(BUFFER_ENTRIES - 1) : buffer_room;
    assign log_room_after = incoming_valid ? ({1'b0, log_load} + {4'd0, repack_log_valid} <= 5'(LOG_DEPTH - 3))
                                           : ({1'b0, log_load} + {4'd0, repack_log_valid} <= 5'(LOG_DEPTH - 2));
    assign admit_next = ~clearing & ~p2_will_miss & buffer_room_after & log_room_after;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            admit_register <= 1'b0;
        end else begin
            admit_register <= admit_next;
        end
    end

    assign admit_ok = admit_register & front_cmd_room;

    // A released lock entry is not filled again for four cycles, so that a match registered
    // before the release never points at a new owner.
    assign lock_reuse_ok = ~|release_history & ~(p3_valid & (p3_kind == KIND_LOCK || p3_kind == KIND_COMMIT));

    always_ff @(posedge control_clk) begin
        if (rst) begin
            release_history <= 3'd0;
        end else begin
            release_history <= {release_history[1:0], lock_release};
        end
    end

    // victim read of the miss engine
    assign go_victim = miss_state == MISS_VICTIM & pipeline_empty & front_cmd_room & beat_free != 2'd0 &
                       ~clearing;

    // replays
    assign store_issue_enable = admit_ok & ~miss_active;
    assign go_replay = store_issue_valid;
    assign store_issue_take = go_replay & ~(squash_frame & store_issue_host);

    // relocation operations, which take P0 whenever the host does not hold it
    assign op_ready = admit_ok & ~miss_active & ~host_slot & ~store_issue_valid & (op_commit | lock_reuse_ok) &
                      (store_empty | (frame_wait_flag & store_allocate_ready));
    assign go_internal = op_valid & op_ready;
    assign store_allocate_take = go_internal & ~store_empty;

    // Flush steps, up to two in flight, each with a place for its write-back beat. They may also
    // use the pipeline while a miss waits for its fill beat, and stop once it has arrived.
    assign flush_window = ~miss_active | (miss_state == MISS_FILL_WAIT & ~fill_have);
    assign go_flush = flush_want & admit_ok & flush_window & ~store_issue_valid & ~host_slot & ~op_valid &
                      (beat_free > flush_in_flight);

    // host requests
    assign west_req_ready = host_slot & ~write_accept_full;
    assign go_host = west_req_valid & west_req_ready;
    assign write_accept_valid = go_host & west_req_write;
    assign write_accept_units = west_req_units;
    assign host_units_valid = west_req_units != 8'd0 && west_req_units <= 8'd128;

    always_comb begin
        if (!west_req_write) begin
            host_kind = KIND_READ;
        end else if (host_units_valid) begin
            host_kind = KIND_WRITE;
        end else begin
            host_kind = KIND_ERROR;
        end
    end

    // the operation entering P0
    assign incoming_valid = go_victim | go_replay | go_internal | go_flush | go_host;

    // The data of the operation is chosen from early conditions, each implied by its source's
    // handshake; only the valid bit waits for the handshakes.
    assign pick_flush = flush_want & ~host_slot;
    assign pick_internal = op_valid & ~host_slot;
    assign pick_replay = store_issue_candidate & ~miss_active;
    assign pick_victim = miss_state == MISS_VICTIM;

    always_comb begin
        incoming_kind = host_kind;
        incoming_block = west_req_block;
        incoming_frame = {17'd0, west_req_tag};
        incoming_offset = west_req_units;
        incoming_slot = '0;
        incoming_stored = 1'b0;
        incoming_store_slot = 3'd0;
        if (pick_flush) begin
            incoming_kind = KIND_FLUSH;
            incoming_block = {17'd0, flush_issued[10:2], 1'b0};
            incoming_frame = {23'd0, flush_issued[1:0]};
            incoming_offset = 8'd0;
        end
        if (pick_internal) begin
            incoming_kind = op_commit ? KIND_COMMIT : KIND_LOCK;
            incoming_block = op_block;
            incoming_frame = op_frame;
            incoming_offset = op_offset;
            incoming_slot = op_slot;
            incoming_stored = ~store_empty;
            incoming_store_slot = store_allocate_slot;
        end
        if (pick_replay) begin
            {incoming_slot, incoming_offset, incoming_frame, incoming_block, incoming_kind} = store_issue_operation;
            incoming_stored = 1'b1;
            incoming_store_slot = store_issue_slot;
        end
        if (pick_victim) begin
            incoming_kind = KIND_VICTIM;
            incoming_block = {miss_pair, 1'b0};
            incoming_frame = {23'd0, miss_way};
            incoming_offset = 8'd0;
            incoming_slot = '0;
            incoming_stored = 1'b0;
            incoming_store_slot = 3'd0;
        end
    end

    assign incoming_operation = {incoming_slot, incoming_offset, incoming_frame, incoming_block, incoming_kind};

    // The host slot is registered because west_req_ready is a port. It is given only when no
    // other source can claim P0 in that cycle and no squash can hit the request's edge.
    assign p2_will_miss = p2_valid & p2_lookup & ~|p2_hit;
    assign credit_ok = response_credit > 4'd1 || (response_credit == 4'd1 && !go_host);

    // The command queue room seen one cycle early is safe: from that cycle to the resolve of
    // the request at most six commands can be added, against eight places.
    assign host_slot_next = admit_next & cfg_enable & store_empty & ~squash & miss_state_next == MISS_IDLE &
                            credit_ok & front_cmd_room & ~(op_valid & host_slot) & ~(flush_want & host_slot);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            host_slot <= 1'b0;
        end else begin
            host_slot <= host_slot_next;
        end
    end

    // P0
    always_ff @(posedge control_clk) begin
        if (rst) begin
            p0_valid <= 1'b0;
        end else begin
            p0_valid <= incoming_valid & ~incoming_killed;
        end
    end

    always_ff @(posedge p0_clk) begin
        p0_kind <= incoming_kind;
        p0_block <= incoming_block;
        p0_frame <= incoming_frame;
        p0_offset <= incoming_offset;
        p0_slot <= incoming_slot;
        if (squash && store_empty) begin
            p0_stored <= 1'b1;
            p0_store_slot <= 3'd4;
        end else begin
            p0_stored <= incoming_stored;
            p0_store_slot <= incoming_store_slot;
        end
    end

    // SRAM read: the four macros of P0's bank sample P0's set address at the next edge
    assign read_bank[0] = p0_valid & p0_reads & ~p0_block[1];
    assign read_bank[1] = p0_valid & p0_reads & p0_block[1];

    // Macro writes: the clear, a fill, or a word from resolve or the write buffer. The macro is
    // enabled from early signals; only its write pin waits for resolve, and a write that resolve
    // then drops becomes a harmless read of a bank that nobody reads at that edge.
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            for (int bank = 0; bank < 2; bank++) begin
                write_possible[way][bank] = clearing |
                                            (fill_write && miss_way == 2'(way) && miss_pair[0] == 1'(bank)) |
                                            (commit_write_possible && commit_write_way == 2'(way) &&
                                             commit_write_set[0] == 1'(bank));
                write_macro[way][bank] = clearing |
                                         (fill_write && miss_way == 2'(way) && miss_pair[0] == 1'(bank)) |
                                         (commit_write_valid && commit_write_way == 2'(way) &&
                                          commit_write_set[0] == 1'(bank));
            end
        end
    end

    always_comb begin
        if (clearing) begin
            write_address = clear_address;
            sram_write_data = '0;
        end else if (fill_write) begin
            write_address = miss_pair[8:1];
            sram_write_data = fill_macro_word;
        end else begin
            write_address = commit_write_set[8:1];
            sram_write_data = {9'd0, commit_write_word};
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            sram_address[bank] = read_bank[bank] ? p0_block[9:2] : write_address;
            for (int way = 0; way < 4; way++) begin
                sram_enable[way][bank] = read_bank[bank] | write_possible[way][bank];
                sram_write[way][bank] = write_macro[way][bank];
            end
        end
    end

    rce_sram_256x128 u_way0_bank0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[0][0]),
        .write     (sram_write[0][0]),
        .address   (sram_address[0]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[0][0])
    );

    rce_sram_256x128 u_way0_bank1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[0][1]),
        .write     (sram_write[0][1]),
        .address   (sram_address[1]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[0][1])
    );

    rce_sram_256x128 u_way1_bank0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[1][0]),
        .write     (sram_write[1][0]),
        .address   (sram_address[0]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[1][0])
    );

    rce_sram_256x128 u_way1_bank1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[1][1]),
        .write     (sram_write[1][1]),
        .address   (sram_address[1]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[1][1])
    );

    rce_sram_256x128 u_way2_bank0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[2][0]),
        .write     (sram_write[2][0]),
        .address   (sram_address[0]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[2][0])
    );

    rce_sram_256x128 u_way2_bank1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[2][1]),
        .write     (sram_write[2][1]),
        .address   (sram_address[1]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[2][1])
    );

    rce_sram_256x128 u_way3_bank0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[3][0]),
        .write     (sram_write[3][0]),
        .address   (sram_address[0]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[3][0])
    );

    rce_sram_256x128 u_way3_bank1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (sram_enable[3][1]),
        .write     (sram_write[3][1]),
        .address   (sram_address[1]),
        .write_data(sram_write_data),
        .read_data (sram_read_data[3][1])
    );

    // P1
    always_ff @(posedge control_clk) begin
        if (rst) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= p0_valid & ~kill_p0;
        end
    end

    always_ff @(posedge p1_clk) begin
        p1_kind <= p0_kind;
        p1_block <= p0_block;
        p1_frame <= p0_frame;
        p1_offset <= p0_offset;
        p1_slot <= p0_slot;
        if (squash && store_empty) begin
            p1_stored <= 1'b1;
            p1_store_slot <= 3'd3;
        end else begin
            p1_stored <= p0_stored;
            p1_store_slot <= p0_store_slot;
        end
    end

    // bank select and tag compare in each way's channel
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            bank_word[way] = p1_block[1] ? sram_read_data[way][1][118:0] : sram_read_data[way][0][118:0];
            if (p1_forced) begin
                hit[way] = p1_frame[1:0] == 2'(way);
            end else begin
                hit[way] = p1_lookup & bank_word[way][17] & (bank_word[way][16:0] == p1_block[26:10]);
            end
        end
    end

    // P2
    always_ff @(posedge control_clk) begin
        if (rst) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid & ~kill_p1;
        end
    end

    always_ff @(posedge p2_clk) begin
        p2_kind <= p1_kind;
        p2_block <= p1_block;
        p2_frame <= p1_frame;
        p2_offset <= p1_offset;
        p2_slot <= p1_slot;
        p2_word <= bank_word;
        p2_hit <= hit;
        if (squash && store_empty) begin
            p2_stored <= 1'b1;
            p2_store_slot <= 3'd2;
        end else begin
            p2_stored <= p1_stored;
            p2_store_slot <= p1_store_slot;
        end
    end

    // hit way select
    always_comb begin
        p2_select_word = '0;
        p2_way = 2'd0;
        for (int way = 0; way < 4; way++) begin
            if (p2_hit[way]) begin
                p2_select_word = p2_select_word | p2_word[way];
                p2_way = 2'(way);
            end
        end
    end

    // A flush or victim read learns its pair from the tag in the way it names.
    assign p2_named_tag = p2_word[p2_frame[1:0]][16:0];
    assign p2_pair = p2_forced ? {p2_named_tag, p2_block[9:1]} : p2_block[26:1];

    // P3
    always_ff @(posedge control_clk) begin
        if (rst) begin
            p3_valid <= 1'b0;
        end else begin
            p3_valid <= p2_valid & ~kill_p2;
        end
    end

    always_ff @(posedge p3_clk) begin
        p3_kind <= p2_kind;
        p3_block <= p2_block;
        p3_frame <= p2_frame;
        p3_offset <= p2_offset;
        p3_slot <= p2_slot;
        p3_word <= p2_select_word;
        p3_field <= p2_block[0] ? p2_select_word[118:69] : p2_select_word[68:19];
        p3_way <= p2_way;
        p3_pair <= p2_pair;
        p3_miss <= p2_lookup & ~|p2_hit;
        p3_way_valid <= {p2_word[3][17], p2_word[2][17], p2_word[1][17], p2_word[0][17]};
        if (squash && store_empty) begin
            p3_stored <= 1'b1;
            p3_store_slot <= 3'd1;
        end else begin
            p3_stored <= p2_stored;
            p3_store_slot <= p2_store_slot;
        end
    end

    // table address of P3's pair, for write-backs and fill reads, from registers only
    assign p3_table_upper = cfg_table_base + {7'd0, p3_pair[25:8]};

    // lock table: a lookup fills its entry as it enters P0, and every operation is compared
    // in cycle 1 with the result registered at edge 1
    assign lock_fill = incoming_valid & incoming_kind == KIND_LOCK;

    rce_lock_table #(
        .LOCK_ENTRIES(LOCK_ENTRIES)
    ) u_lock_table (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .fill          (lock_fill),
        .fill_slot     (incoming_slot),
        .fill_block    (incoming_block),
        .p0_block      (p0_block),
        .p2_slot       (p2_slot),
        .p3_slot       (p3_slot),
        .record        (lock_record),
        .record_version(lock_record_version),
        .record_length (lock_record_length),
        .unlock        (lock_release),
        .stale         (lock_stale),
        .p3_locked     (p3_locked),
        .entry_held    (lock_entry_valid),
        .entry_stale   (lock_entry_stale),
        .entry_version (lock_entry_version),
        .entry_length  (lock_entry_length)
    );

    // resolve stage, write buffer, append space and freed-space log
    assign beat_claims = flush_in_flight + {1'b0, victim_in_flight};
    assign beat_reserved = beat_claims + {1'b0, go_flush | go_victim};

    rce_commit #(
        .LOCK_ENTRIES(LOCK_ENTRIES)
    ) u_commit (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .p0_read               (p0_valid & p0_reads),
        .p0_bank               (p0_block[1]),
        .p2_valid              (p2_valid),
        .p2_pair               (p2_pair),
        .p3_valid              (p3_valid & ~p3_miss),
        .p3_kind               (p3_kind),
        .p3_block              (p3_block),
        .p3_frame              (p3_frame),
        .p3_offset             (p3_offset),
        .p3_slot               (p3_slot),
        .p3_word               (p3_word),
        .p3_field              (p3_field),
        .p3_way                (p3_way),
        .p3_pair               (p3_pair),
        .p3_table_address      ({p3_table_upper, p3_pair[7:0]}),
        .p3_locked             (p3_locked),
        .lock_entry_valid      (lock_entry_valid),
        .lock_entry_stale      (lock_entry_stale),
        .lock_entry_version    (lock_entry_version),
        .lock_entry_length     (lock_entry_length),
        .squash_frame          (resolve_squash_frame),
        .response_valid        (response_push),
        .response_tag          (response_push_tag),
        .response_status       (response_push_status),
        .read_issued           (read_issued),
        .sram_write_possible   (commit_write_possible),
        .sram_write_valid      (commit_write_valid),
        .sram_write_way        (commit_write_way),
        .sram_write_set        (commit_write_set),
        .sram_write_word       (commit_write_word),
        .lock_record           (lock_record),
        .lock_record_version   (lock_record_version),
        .lock_record_length    (lock_record_length),
        .lock_release          (lock_release),
        .lock_stale            (lock_stale),
        .buffer_count          (buffer_count),
        .buffer_empty          (buffer_empty),
        .fill_request          (fill_request),
        .fill_address          (miss_table_address),
        .fill_issued           (fill_issued),
        .beat_reserved         (beat_reserved),
        .beat_free             (beat_free),
        .beat_empty            (beat_empty),
        .log_count             (log_count),
        .log_reserved          (log_reserved),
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
        .append_ready          (append_ready),
        .cfg_log_base          (cfg_log_base),
        .cfg_log_mask          (cfg_log_mask),
        .log_head              (log_head),
        .count_commit          (count_commit),
        .count_drop            (count_drop),
        .count_error           (count_error)
    );

    // replay store
    assign store_load = squash & store_empty;
    assign store_load_operation[0] = {p3_slot, p3_offset, p3_frame, p3_block, p3_kind};
    assign store_load_operation[1] = {p2_slot, p2_offset, p2_frame, p2_block, p2_kind};
    assign store_load_operation[2] = {p1_slot, p1_offset, p1_frame, p1_block, p1_kind};
    assign store_load_operation[3] = {p0_slot, p0_offset, p0_frame, p0_block, p0_kind};
    assign store_load_operation[4] = incoming_operation;
    assign store_load_valid[0] = p3_valid;
    assign store_load_valid[1] = p2_valid & p2_kind != KIND_FLUSH;
    assign store_load_valid[2] = p1_valid & p1_kind != KIND_FLUSH;
    assign store_load_valid[3] = p0_valid & p0_kind != KIND_FLUSH;
    assign store_load_valid[4] = incoming_valid & incoming_kind != KIND_FLUSH;
    assign store_load_host = {incoming_host, p0_host, p1_host, p2_host, p3_host};
    assign store_load_running = squash_frame ? ~store_load_host : 5'd0;

    rce_replay_store #(
        .WIDTH(OPERATION_WIDTH)
    ) u_replay_store (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .load              (store_load),
        .load_possible     (squash_miss | (p3_valid & p3_kind == KIND_WRITE)),
        .load_valid        (store_load_valid),
        .load_host         (store_load_host),
        .load_running      (store_load_running),
        .load_operation    (store_load_operation),
        .requeue_all       (squash_all & ~store_empty),
        .requeue_host      (squash_frame & ~store_empty),
        .issue_enable      (store_issue_enable),
        .host_enable       (~frame_wait_flag),
        .issue_valid       (store_issue_valid),
        .issue_candidate   (store_issue_candidate),
        .issue_slot        (store_issue_slot),
        .issue_operation   (store_issue_operation),
        .issue_host        (store_issue_host),
        .issue_take        (store_issue_take),
        .allocate_ready    (store_allocate_ready),
        .allocate_slot     (store_allocate_slot),
        .allocate_take     (store_allocate_take),
        .allocate_operation(incoming_operation),
        .free_valid        (resolved & p3_stored),
        .free_slot         (p3_store_slot),
        .first_set         (squash_miss),
        .first_slot        (store_empty ? 3'd0 : p3_store_slot),
        .empty             (store_empty)
    );

    // hold for a free frame
    always_ff @(posedge control_clk) begin
        if (rst) begin
            frame_wait_flag <= 1'b0;
        end else if (squash_frame) begin
            frame_wait_flag <= 1'b1;
        end else if (append_ready) begin
            frame_wait_flag <= 1'b0;
        end
    end

    assign frame_wait = frame_wait_flag;

    // miss engine: fill read, victim write-back through the pipeline, fill write, then replay
    always_comb begin
        if (!p3_way_valid[0]) begin
            victim_way = 2'd0;
        end else if (!p3_way_valid[1]) begin
            victim_way = 2'd1;
        end else if (!p3_way_valid[2]) begin
            victim_way = 2'd2;
        end else if (!p3_way_valid[3]) begin
            victim_way = 2'd3;
        end else begin
            victim_way = lfsr[1:0];
        end
    end

    assign victim_in_flight = (p0_valid & p0_kind == KIND_VICTIM) | (p1_valid & p1_kind == KIND_VICTIM) |
                              (p2_valid & p2_kind == KIND_VICTIM) | (p3_valid & p3_kind == KIND_VICTIM);
    assign fill_request = miss_state == MISS_FILL_COMMAND;

    // The fill is written only when the write buffer is empty, so no older word of the victim
    // can retire over it, and only when the pipeline is empty, so no read meets the write.
    assign fill_write = miss_state == MISS_FILL_WAIT & fill_have & buffer_empty & pipeline_empty;
    assign fill_macro_word = {9'd0, fill_data, 1'b0, 1'b1, miss_pair[25:9]};

    always_comb begin
        miss_state_next = miss_state;
        case (miss_state)
            MISS_IDLE: begin
                if (squash_miss) begin
                    miss_state_next = MISS_FILL_COMMAND;
                end
            end
            MISS_FILL_COMMAND: begin
                if (fill_issued) begin
                    miss_state_next = MISS_VICTIM;
                end
            end
            MISS_VICTIM: begin
                if (go_victim) begin
                    miss_state_next = MISS_VICTIM_WAIT;
                end
            end
            MISS_VICTIM_WAIT: begin
                if (p3_valid && p3_kind == KIND_VICTIM) begin
                    miss_state_next = MISS_FILL_WAIT;
                end
            end
            MISS_FILL_WAIT: begin
                if (fill_write) begin
                    miss_state_next = MISS_IDLE;
                end
            end
            default: begin
                miss_state_next = MISS_IDLE;
            end
        endcase
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            miss_state <= MISS_IDLE;
            fill_have <= 1'b0;
            lfsr <= 8'h01;
        end else begin
            miss_state <= miss_state_next;
            lfsr <= {lfsr[6:0], 1'b0} ^ (lfsr[7] ? 8'h71 : 8'h00);
            if (squash_miss) begin
                fill_have <= 1'b0;
            end else if (fill_valid && miss_state != MISS_IDLE && miss_state != MISS_FILL_COMMAND) begin
                fill_have <= 1'b1;
            end
        end
    end

    always_ff @(posedge miss_clk) begin
        miss_pair <= p3_pair;
        miss_table_address <= {p3_table_upper, p3_pair[7:0]};
        miss_way <= victim_way;
    end

    always_ff @(posedge fill_clk) begin
        fill_data <= fill_word[118:19];
    end

    // Flush sweep over the 2,048 locations. A squash drops the steps in flight, which are all
    // younger than the squashed operation, so the sweep goes on from the last resolved step.
    assign flush_in_flight = {1'b0, p0_valid & p0_kind == KIND_FLUSH} + {1'b0, p1_valid & p1_kind == KIND_FLUSH} +
                             {1'b0, p2_valid & p2_kind == KIND_FLUSH} + {1'b0, p3_valid & p3_kind == KIND_FLUSH};
    assign flush_want = flush_busy & ~flush_restart & ~flush_issued[11] & (flush_in_flight < 2'd2);
    assign flush_resolved = p3_valid & p3_kind == KIND_FLUSH;

    // A start while steps are in flight waits until they have resolved.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            flush_busy <= 1'b0;
            flush_restart <= 1'b0;
            flush_issued <= 12'd0;
            flush_done <= 12'd0;
        end else if ((flush_start || flush_restart) && flush_in_flight == 2'd0) begin
            flush_busy <= 1'b1;
            flush_restart <= 1'b0;
            flush_issued <= 12'd0;
            flush_done <= 12'd0;
        end else if (flush_start) begin
            flush_busy <= 1'b1;
            flush_restart <= 1'b1;
        end else begin
            if (squash) begin
                flush_issued <= flush_done;
            end else if (go_flush) begin
                flush_issued <= flush_issued + 12'd1;
            end
            if (flush_resolved) begin
                flush_done <= flush_done + 12'd1;
            end
            if (flush_done[11] && beat_empty) begin
                flush_busy <= 1'b0;
            end
        end
    end

    // response credits: one for every host request in flight or response queued
    assign response_pop = west_rsp_valid & west_rsp_ready;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            response_credit <= 4'(RESPONSE_DEPTH);
        end else begin
            response_credit <= response_credit - {3'd0, go_host} + {3'd0, response_pop} + {3'd0, read_issued};
        end
    end

    // The response of resolve is registered first, and the queue ends in the port register.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= response_push;
        end
    end

    always_ff @(posedge stage_clk) begin
        stage_tag <= response_push_tag;
        stage_status <= response_push_status;
    end

    assign output_load = ~west_rsp_valid | response_pop;
    assign output_from_store = output_load & (response_stored != 4'd0);
    assign output_bypass = output_load & (response_stored == 4'd0) & stage_valid;
    assign store_push = stage_valid & ~output_bypass;

    // The port's ready only selects between counts made ready beforehand.
    assign stored_kept = response_stored + {3'd0, stage_valid};
    assign stored_taken = (response_stored != 4'd0) ? response_stored - 4'd1 + {3'd0, stage_valid} : 4'd0;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            response_stored <= 4'd0;
            response_write_index <= 3'd0;
            response_read_index <= 3'd0;
            west_rsp_valid <= 1'b0;
        end else begin
            response_stored <= output_load ? stored_taken : stored_kept;
            response_write_index <= response_write_index + {2'd0, store_push};
            response_read_index <= response_read_index + {2'd0, output_from_store};
            if (output_load) begin
                west_rsp_valid <= output_from_store | output_bypass;
            end
        end
    end

    for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_response
        logic       entry_clk;
        logic [9:0] entry_value;

        rce_clock_gate u_gate (
            .clk      (clk),
            .enable   ((store_push & response_write_index == 3'(i)) | rst),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= {stage_tag, stage_status};
        end

        assign response_entry[i] = entry_value;
    end

    always_ff @(posedge output_clk) begin
        if (output_from_store) begin
            {west_rsp_tag, west_rsp_status} <= response_entry[response_read_index];
        end else begin
            {west_rsp_tag, west_rsp_status} <= {stage_tag, stage_status};
        end
    end

    // event pulses
    always_ff @(posedge control_clk) begin
        if (rst) begin
            count_read <= 1'b0;
            count_write <= 1'b0;
            count_miss <= 1'b0;
        end else begin
            count_read <= go_host & ~west_req_write;
            count_write <= go_host & west_req_write;
            count_miss <= squash_miss;
        end
    end

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it. Each property samples it ahead of the edge, since disable iff would read it
    // after the edge that sets it.
    bit reset_seen;

    // Each sweep visits every location once, in any order. The map of visited locations is cleared where a
    // sweep begins, and only the checks read it.
    bit [2047:0] flush_visited;

    always_ff @(posedge control_clk) begin
        if (rst || ((flush_start || flush_restart) && flush_in_flight == 2'd0)) begin
            flush_visited <= '0;
        end else if (flush_resolved) begin
            flush_visited[{p3_block[9:1], p3_frame[1:0]}] <= 1'b1;
        end
    end

    // hazard checks
    logic [2:0] source_count;

    assign source_count = {2'd0, go_victim} + {2'd0, go_replay} + {2'd0, go_internal} + {2'd0, go_flush} +
                          {2'd0, go_host};

    always_ff @(posedge control_clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (source_count <= 3'd1);
            assert (!(squash_all && incoming_valid));
            assert (!(read_bank[0] && (write_possible[0][0] || write_possible[1][0] || write_possible[2][0] ||
                                       write_possible[3][0])));
            assert (!(read_bank[1] && (write_possible[0][1] || write_possible[1][1] || write_possible[2][1] ||
                                       write_possible[3][1])));
            assert (!(fill_write && commit_write_possible));
            assert (!(clearing && (fill_write || commit_write_possible)));
            assert (!(store_push && response_stored >= 4'(RESPONSE_DEPTH)));
            assert (!(host_slot && !(store_empty && !miss_active && !squash_miss && log_room && buffer_room)));
            // The lock table has fewer entries than its slot index can name, and a read past its end gives an
            // unknown value.
            assert (!(p2_valid && p2_slot >= LOCK_ENTRIES));
            assert (!(p3_valid && p3_slot >= LOCK_ENTRIES));
            // no location twice in one flush sweep
            assert (!(flush_resolved && flush_visited[{p3_block[9:1], p3_frame[1:0]}]));
        end
    end

    // A commit in P2 never names the slot whose release the lock table applies at that edge, so the
    // table's read of the held bit needs no term for the release.
    commit_slot_released: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        reset_seen && (p2_valid && p2_kind == KIND_COMMIT) |-> !($past(lock_release) && $past(p3_slot) == p2_slot));

endmodule
