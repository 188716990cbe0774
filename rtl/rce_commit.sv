// Cressida-RCE commit control

module rce_commit #(
    parameter int LOCK_ENTRIES = 32,
    localparam int SLOT_BITS = $clog2(LOCK_ENTRIES)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // bank that P0 reads at this edge
    input  logic                 p0_read,
    input  logic                 p0_bank,

    // operation in P2, for the forwarding compare
    input  logic                 p2_valid,
    input  logic [25:0]          p2_pair,

    // operation in P3, resolved in this cycle
    input  logic                 p3_valid,
    input  logic [2:0]           p3_kind,
    input  logic [26:0]          p3_block,
    input  logic [24:0]          p3_frame,
    input  logic [7:0]           p3_offset,
    input  logic [SLOT_BITS-1:0] p3_slot,
    input  logic [118:0]         p3_word,
    input  logic [49:0]          p3_field,
    input  logic [1:0]           p3_way,
    input  logic [25:0]          p3_pair,
    input  logic [32:0]          p3_table_address,
    input  logic                 p3_locked,
    input  logic                 lock_entry_valid,
    input  logic                 lock_entry_stale,
    input  logic [7:0]           lock_entry_version,
    input  logic [7:0]           lock_entry_length,

    // outcome for the pipeline
    output logic                 squash_frame,
    output logic                 response_valid,
    output logic [7:0]           response_tag,
    output logic [1:0]           response_status,
    output logic                 read_issued,

    // word written into a metadata macro
    output logic                 sram_write_possible,
    output logic                 sram_write_valid,
    output logic [1:0]           sram_write_way,
    output logic [8:0]           sram_write_set,
    output logic [118:0]         sram_write_word,

    // lock table updates
    output logic                 lock_record,
    output logic [7:0]           lock_record_version,
    output logic [7:0]           lock_record_length,
    output logic                 lock_release,
    output logic                 lock_stale,

    // room
    output logic [3:0]           buffer_count,
    output logic                 buffer_empty,
    input  logic                 fill_request,
    input  logic [32:0]          fill_address,
    output logic                 fill_issued,
    input  logic [1:0]           beat_reserved,
    output logic [1:0]           beat_free,
    output logic                 beat_empty,
    output logic [2:0]           log_count,
    input  logic [2:0]           log_reserved,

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

    // relocation results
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
    output logic                 append_ready,

    // freed-space log
    input  logic [24:0]          cfg_log_base,
    input  logic [15:0]          cfg_log_mask,
    output logic [31:0]          log_head,

    // events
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

    // host response status
    localparam logic [1:0] STATUS_IN_PLACE = 2'd0;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
    localparam logic [1:0] STATUS_APPENDED = 2'd2;
    localparam logic [1:0] STATUS_ERROR = 2'd3;

    // DRAM tags of the front end's own commands
    localparam logic [15:0] TAG_METADATA = 16'h4000;
    localparam logic [15:0] TAG_LOG = 16'h8000;

    localparam int LOG_DEPTH = 6;

    // decodes
    logic                 is_read;
    logic                 is_write;
    logic                 is_error;
    logic                 is_lock;
    logic                 is_commit;
    logic                 is_flush;
    logic                 is_victim;
    logic                 p3_writer;

    // newest word of the pair
    logic                 forward_hit;
    logic [118:0]         forward_word;
    logic                 forward_longer;
    logic [7:0]           forward_version_next;
    logic [7:0]           version_next;
    logic [7:0]           read_length;
    logic                 longer;
    logic [118:0]         word;
    logic [49:0]          field;
    logic [24:0]          block_frame;
    logic [7:0]           block_offset;
    logic [7:0]           block_length;
    logic [7:0]           block_version;
    logic                 block_mapped;

    // host write placement
    logic [7:0]           units;
    logic                 appends;
    logic [9:0]           append_sum;
    logic                 fits;
    logic                 needs_frame;
    logic                 frame_hold;
    logic                 write_done;
    logic                 retire;
    logic [24:0]          new_frame;
    logic [7:0]           new_offset;

    // relocation checks
    logic                 lock_ok;
    logic                 commit_ok;
    logic                 write_back;

    // new word
    logic                 write_valid;
    logic [49:0]          new_field;
    logic [118:0]         new_word;

    // command of the resolving operation
    logic                 resolve_command_possible;
    logic                 resolve_command_valid;
    logic [32:0]          resolve_command_addr;
    logic [8:0]           resolve_command_units;
    logic [15:0]          resolve_command_tag;
    logic [7:0]           host_tag;

    // append state
    logic [24:0]          spare;
    logic                 spare_held;
    logic [2:0]           append_count;
    logic                 append_full;
    logic                 rest_valid;
    logic [24:0]          rest_frame;
    logic [7:0]           rest_first;
    logic [8:0]           rest_units;
    logic                 rest_set;

    // log queue
    logic                 record_push;
    logic [71:0]          record;
    logic                 record_staged;
    logic [71:0]          record_stage;
    logic [2:0]           queue_count;
    logic                 record_clk;
    logic                 repack_take;
    logic [71:0]          repack_record;
    logic [2:0]           log_write_index;
    logic [2:0]           log_second_index;
    logic [2:0]           log_read_index;
    logic [LOG_DEPTH-1:0][71:0] log_entry;
    logic [LOG_DEPTH-1:0] log_write_first;
    logic [LOG_DEPTH-1:0] log_write_second;
    logic                 log_pop;
    logic                 log_issue;
    logic                 log_source_ready;
    logic                 beat_room;
    logic [71:0]          log_record_out;
    logic [15:0]          log_index;
    logic [32:0]          log_address;

    // one-beat write data
    logic [1:0]           beat_count;
    logic                 beat_push;
    logic                 beat_pop;
    logic                 beat_push_log;
    logic [118:0]         beat_push_data;
    logic                 beat_head_log;
    logic [118:0]         beat_head_data;
    logic                 beat_second_log;
    logic [118:0]         beat_second_data;
    logic                 beat_load_head;
    logic                 beat_shift;
    logic                 beat_load_second;

    // gated clocks
    logic                 control_clk;
    logic                 spare_clk;
    logic                 append_clk;
    logic                 rest_clk;
    logic                 result_clk;
    logic                 beat_head_clk;
    logic                 beat_second_clk;

    rce_clock_gate u_gate_control (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    // decodes
    assign is_read = p3_valid & p3_kind == KIND_READ;
    assign is_write = p3_valid & p3_kind == KIND_WRITE;
    assign is_error = p3_valid & p3_kind == KIND_ERROR;
    assign is_lock = p3_valid & p3_kind == KIND_LOCK;
    assign is_commit = p3_valid & p3_kind == KIND_COMMIT;
    assign is_flush = p3_valid & p3_kind == KIND_FLUSH;
    assign is_victim = p3_valid & p3_kind == KIND_VICTIM;
    assign p3_writer = is_write | is_commit | is_flush;
    assign host_tag = p3_frame[7:0];
    assign units = p3_offset;

    // write buffer with forwarding
    rce_write_buffer u_write_buffer (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .p2_valid        (p2_valid),
        .p2_pair         (p2_pair),
        .p3_writer       (p3_writer),
        .p3_pair         (p3_pair),
        .p3_way          (p3_way),
        .p3_units        (units),
        .p3_half         (p3_block[0]),
        .forward_hit     (forward_hit),
        .forward_word    (forward_word),
        .forward_longer  (forward_longer),
        .forward_version_next(forward_version_next),
        .write_valid     (write_valid),
        .write_word      (new_word),
        .p0_read         (p0_read),
        .p0_bank         (p0_bank),
        .sram_write_possible(sram_write_possible),
        .sram_write_valid(sram_write_valid),
        .sram_write_way  (sram_write_way),
        .sram_write_set  (sram_write_set),
        .sram_write_word (sram_write_word),
        .count           (buffer_count),
        .empty           (buffer_empty)
    );

    // newest word and the block's half of it
    assign word = forward_hit ? forward_word : p3_word;
    assign field = forward_hit ? (p3_block[0] ? forward_word[118:69] : forward_word[68:19]) : p3_field;
    assign block_frame = field[24:0];
    assign block_offset = field[32:25];
    assign block_length = field[40:33];
    assign block_version = field[48:41];
    assign block_mapped = field[49];

    // Host write placement. The new length is compared with every source of the word at once,
    // and both candidate places come from registers, so resolve only selects.
    assign read_length = p3_field[40:33];
    assign longer = forward_hit ? forward_longer : (units > read_length);
    assign appends = p3_locked | ~block_mapped | longer;
    assign version_next = forward_hit ? forward_version_next : p3_field[48:41] + 8'd1;
    assign append_sum = {1'b0, append_unit} + {2'd0, units};
    assign fits = append_frame_valid & ~append_full & (append_sum <= 10'd256);
    assign needs_frame = appends & ~fits;
    assign frame_hold = is_write & needs_frame & ~append_ready;
    assign write_done = is_write & ~frame_hold;
    assign retire = write_done & needs_frame;
    assign squash_frame = frame_hold;

    always_comb begin
        if (!appends) begin
            new_frame = block_frame;
            new_offset = block_offset;
        end else if (fits) begin
            new_frame = append_frame;
            new_offset = append_unit[7:0];
        end else begin
            new_frame = spare;
            new_offset = 8'd0;
        end
    end

    // relocation checks
    assign lock_ok = block_mapped & (block_frame == p3_frame);
    assign commit_ok = lock_entry_valid & ~lock_entry_stale & block_mapped & (block_version == lock_entry_version);

    // A flush step or victim read acts only on a valid location; its pair comes from the tag.
    assign write_back = (is_flush | is_victim) & p3_word[17] & word[17] & word[18];

    // new word
    assign write_valid = write_done | (is_commit & commit_ok) | (is_flush & write_back);

    always_comb begin
        if (is_commit) begin
            new_field = {1'b1, block_version, block_length, p3_offset, p3_frame};
        end else begin
            new_field = {1'b1, version_next, units, new_offset, new_frame};
        end
    end

    always_comb begin
        new_word = word;
        if (is_flush) begin
            new_word[18] = 1'b0;
        end else begin
            new_word[18] = 1'b1;
            if (p3_block[0]) begin
                new_word[118:69] = new_field;
            end else begin
                new_word[68:19] = new_field;
            end
        end
    end

    // response
    assign response_valid = is_error | (is_read & ~block_mapped) | write_done;
    assign response_tag = host_tag;
    assign read_issued = is_read & block_mapped;

    always_comb begin
        if (is_error) begin
            response_status = STATUS_ERROR;
        end else if (is_read) begin
            response_status = STATUS_UNMAPPED;
        end else if (appends) begin
            response_status = STATUS_APPENDED;
        end else begin
            response_status = STATUS_IN_PLACE;
        end
    end

    // command of the resolving operation
    assign resolve_command_possible = p3_valid &
                                      (p3_kind == KIND_READ || p3_kind == KIND_WRITE || p3_kind == KIND_FLUSH ||
                                       p3_kind == KIND_VICTIM);
    assign resolve_command_valid = read_issued | write_done | write_back;

    always_comb begin
        if (is_read) begin
            resolve_command_addr = {block_frame, block_offset};
            resolve_command_units = {1'b0, block_length};
            resolve_command_tag = {3'd0, block_length == 8'd128, block_length[0], 3'd0, host_tag};
        end else if (is_write) begin
            resolve_command_addr = {new_frame, new_offset};
            resolve_command_units = {1'b0, units};
            resolve_command_tag = {8'd0, host_tag};
        end else begin
            resolve_command_addr = p3_table_address;
            resolve_command_units = 9'd1;
            resolve_command_tag = TAG_METADATA;
        end
    end

    // lock table updates
    assign lock_record = is_lock & lock_ok;
    assign lock_record_version = block_version;
    assign lock_record_length = block_length;
    assign lock_release = (is_lock & ~lock_ok) | is_commit;
    assign lock_stale = write_done & p3_locked;

    // freed-space record of the resolving operation
    assign record_push = (write_done & appends & block_mapped) | (write_done & ~appends & units < block_length) |
                         is_commit;

    always_comb begin
        if (is_commit && commit_ok) begin
            record = {p3_block, 3'd2, 1'b0, block_length, block_offset, block_frame};
        end else if (is_commit) begin
            record = {p3_block, 3'd3, 1'b0, lock_entry_length, p3_offset, p3_frame};
        end else if (appends) begin
            record = {p3_block, 3'd0, 1'b0, block_length, block_offset, block_frame};
        end else begin
            record = {p3_block, 3'd1, 1'b0, block_length - units, block_offset + units, block_frame};
        end
    end

    // spare frame, loaded whenever it is empty
    assign spare_ready = ~spare_held & ~rst;
    assign spare_frame_held = spare;
    assign spare_frame_held_valid = spare_held;

    // The retire record of a replaced append frame has a register of its own. While it waits
    // to be logged, an append that needs the spare is held like one that finds no spare.
    assign append_ready = spare_held & ~rest_valid;
    assign rest_set = retire & append_frame_valid;

    rce_clock_gate u_gate_spare (
        .clk      (clk),
        .enable   ((spare_valid & spare_ready) | rst),
        .scan_en  (scan_en),
        .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare <= spare_frame;
    end

    rce_clock_gate u_gate_append (
        .clk      (clk),
        .enable   ((write_done & appends) | rst),
        .scan_en  (scan_en),
        .gated_clk(append_clk)
    );

    always_ff @(posedge append_clk) begin
        if (rst) begin
            append_frame <= 25'd0;
            append_frame_valid <= 1'b0;
            append_unit <= 9'd0;
        end else if (fits) begin
            append_unit <= append_sum[8:0];
        end else begin
            append_frame <= spare;
            append_frame_valid <= 1'b1;
            append_unit <= {1'b0, units};
        end
    end

    // Count the blocks of the append frame. A frame takes eight at most, so that one job
    // descriptor can list all of them, and is full after the eighth however much room is left.
    always_ff @(posedge append_clk) begin
        if (rst) begin
            append_count <= 3'd0;
            append_full <= 1'b0;
        end else if (fits) begin
            append_count <= append_count + 3'd1;
            append_full <= append_count == 3'd6;
        end else begin
            append_count <= 3'd0;
            append_full <= 1'b0;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            spare_held <= 1'b0;
        end else if (spare_valid && spare_ready) begin
            spare_held <= 1'b1;
        end else if (retire) begin
            spare_held <= 1'b0;
        end
    end

    rce_clock_gate u_gate_rest (
        .clk      (clk),
        .enable   (rest_set | rst),
        .scan_en  (scan_en),
        .gated_clk(rest_clk)
    );

    always_ff @(posedge rest_clk) begin
        rest_frame <= append_frame;
        rest_first <= append_unit[7:0];
        rest_units <= 9'd256 - append_unit;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            rest_valid <= 1'b0;
        end else if (rest_set) begin
            rest_valid <= 1'b1;
        end else if (log_issue) begin
            rest_valid <= 1'b0;
        end
    end

    // The resolve's record is registered before it joins the queue, and is counted there.
    rce_clock_gate u_gate_record (
        .clk      (clk),
        .enable   (record_push | rst),
        .scan_en  (scan_en),
        .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_stage <= record;
    end

    // log queue: the staged record goes ahead of the repack path's in the same cycle
    assign log_count = queue_count + {2'd0, record_staged};
    assign repack_log_ready = ({1'b0, log_count} + {1'b0, log_reserved}) < 4'(LOG_DEPTH);
    assign repack_take = repack_log_valid & repack_log_ready;
    assign repack_record = {27'd0, repack_log_reason, repack_log_units, repack_log_unit, repack_log_frame};
    assign log_second_index = record_staged ? ((log_write_index == 3'(LOG_DEPTH - 1)) ? 3'd0 : log_write_index + 3'd1)
                                            : log_write_index;

    always_comb begin
        for (int i = 0; i < LOG_DEPTH; i++) begin
            log_write_first[i] = record_staged && log_write_index == 3'(i);
            log_write_second[i] = repack_take && log_second_index == 3'(i);
        end
    end

    for (genvar i = 0; i < LOG_DEPTH; i++) begin : g_log
        logic        entry_clk;
        logic [71:0] entry_value;

        rce_clock_gate u_gate (
            .clk      (clk),
            .enable   (log_write_first[i] | log_write_second[i] | rst),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (log_write_first[i]) begin
                entry_value <= record_stage;
            end else begin
                entry_value <= repack_record;
            end
        end

        assign log_entry[i] = entry_value;
    end

    // log writer: the rest of an append frame first, then the queue in order
    assign log_source_ready = rest_valid | (queue_count != 3'd0);
    assign beat_room = beat_free > beat_reserved;
    assign log_issue = ~resolve_command_possible & ~fill_request & front_cmd_room & log_source_ready & beat_room;
    assign log_pop = log_issue & ~rest_valid;
    assign log_record_out = rest_valid ? {27'd0, 3'd4, rest_units, rest_first, rest_frame} : log_entry[log_read_index];
    assign log_index = log_head[15:0] & cfg_log_mask;
    assign log_address = {cfg_log_base, 8'd0} + {16'd0, log_index, 1'b0};

    always_ff @(posedge control_clk) begin
        if (rst) begin
            log_write_index <= 3'd0;
            log_read_index <= 3'd0;
            queue_count <= 3'd0;
            record_staged <= 1'b0;
            log_head <= 32'd0;
        end else begin
            if (repack_take) begin
                log_write_index <= (log_second_index == 3'(LOG_DEPTH - 1)) ? 3'd0 : log_second_index + 3'd1;
            end else begin
                log_write_index <= log_second_index;
            end
            if (log_pop) begin
                log_read_index <= (log_read_index == 3'(LOG_DEPTH - 1)) ? 3'd0 : log_read_index + 3'd1;
            end
            queue_count <= queue_count + {2'd0, record_staged} + {2'd0, repack_take} - {2'd0, log_pop};
            record_staged <= record_push;
            if (log_issue) begin
                log_head <= log_head + 32'd1;
            end
        end
    end

    // command out: resolve first, then the fill read, then the log
    assign fill_issued = ~resolve_command_possible & fill_request & front_cmd_room;

    always_comb begin
        if (resolve_command_possible) begin
            front_cmd_valid = resolve_command_valid;
            front_cmd_write = ~is_read;
            front_cmd_addr = resolve_command_addr;
            front_cmd_units = resolve_command_units;
            front_cmd_tag = resolve_command_tag;
        end else if (fill_request) begin
            front_cmd_valid = fill_issued;
            front_cmd_write = 1'b0;
            front_cmd_addr = fill_address;
            front_cmd_units = 9'd1;
            front_cmd_tag = TAG_METADATA;
        end else begin
            front_cmd_valid = log_issue;
            front_cmd_write = 1'b1;
            front_cmd_addr = log_address;
            front_cmd_units = 9'd2;
            front_cmd_tag = TAG_LOG;
        end
    end

    // One-beat write data in command order. A flush step or victim read claims a place when it
    // enters P0, and the log writer leaves the claimed places free, so a write-back always finds
    // room here.
    assign beat_push = write_back | log_issue;
    assign beat_push_log = ~write_back;
    assign beat_push_data = (is_flush | is_victim) ? word : {47'd0, log_record_out};
    assign beat_pop = front_wdata_valid & front_wdata_ready;
    assign beat_load_head = beat_push & ((beat_count == 2'd0) | ((beat_count == 2'd1) & beat_pop));
    assign beat_shift = beat_pop & (beat_count == 2'd2);
    assign beat_load_second = beat_push & (((beat_count == 2'd1) & ~beat_pop) | ((beat_count == 2'd2) & beat_pop));
    assign beat_free = 2'd2 - beat_count;
    assign beat_empty = beat_count == 2'd0;

    always_ff @(posedge control_clk) begin
        if (rst) begin
            beat_count <= 2'd0;
        end else begin
            beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
        end
    end

    rce_clock_gate u_gate_beat_head (
        .clk      (clk),
        .enable   (beat_load_head | beat_shift | rst),
        .scan_en  (scan_en),
        .gated_clk(beat_head_clk)
    );

    always_ff @(posedge beat_head_clk) begin
        if (beat_shift) begin
            beat_head_log <= beat_second_log;
            beat_head_data <= beat_second_data;
        end else begin
            beat_head_log <= beat_push_log;
            beat_head_data <= beat_push_data;
        end
    end

    rce_clock_gate u_gate_beat_second (
        .clk      (clk),
        .enable   (beat_load_second | rst),
        .scan_en  (scan_en),
        .gated_clk(beat_second_clk)
    );

    always_ff @(posedge beat_second_clk) begin
        beat_second_log <= beat_push_log;
        beat_second_data <= beat_push_data;
    end

    assign front_wdata_valid = beat_count != 2'd0;
    assign front_wdata = {137'd0, beat_head_data};
    assign front_wdata_mask = beat_head_log ? 2'b11 : 2'b01;

    // relocation results and events, registered at edge 4
    rce_clock_gate u_gate_result (
        .clk      (clk),
        .enable   (is_lock | is_commit | rst),
        .scan_en  (scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_commit <= is_commit;
        result_slot <= p3_slot;
        result_ok <= is_commit ? commit_ok : lock_ok;
        result_offset <= is_commit ? p3_offset : block_offset;
        result_length <= block_length;
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            count_commit <= 1'b0;
            count_drop <= 1'b0;
            count_error <= 1'b0;
        end else begin
            result_valid <= is_lock | is_commit;
            count_commit <= is_commit & commit_ok;
            count_drop <= is_commit & ~commit_ok;
            count_error <= is_error;
        end
    end

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it.
    bit reset_seen;

    // hazard checks
    always_ff @(posedge control_clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(beat_push && beat_count == 2'd2 && !beat_pop));
            assert (!(write_back && log_issue));
            assert ({1'b0, queue_count} + {3'd0, record_staged} + {3'd0, repack_take} <= 4'(LOG_DEPTH));
            assert (!(rest_set && rest_valid));
            // Queue entries 6 and 7 do not exist, and a read of one gives an unknown value.
            assert (!(log_pop && log_read_index >= LOG_DEPTH));
        end
    end

endmodule
