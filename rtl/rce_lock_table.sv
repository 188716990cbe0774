// Cressida-RCE line-lock table

module rce_lock_table #(
    parameter int LOCK_ENTRIES = 32,
    localparam int SLOT_BITS = $clog2(LOCK_ENTRIES)
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // a lookup fills its entry as it enters P0
    input  logic                 fill,
    input  logic [SLOT_BITS-1:0] fill_slot,
    input  logic [26:0]          fill_block,

    // compare of the operation in P0
    input  logic [26:0]          p0_block,

    // entries named by the operations in P2 and P3
    input  logic [SLOT_BITS-1:0] p2_slot,
    input  logic [SLOT_BITS-1:0] p3_slot,

    // updates from resolve
    input  logic                 record,
    input  logic [7:0]           record_version,
    input  logic [7:0]           record_length,
    input  logic                 unlock,
    input  logic                 stale,

    // results for resolve
    output logic                 p3_locked,
    output logic                 entry_held,
    output logic                 entry_stale,
    output logic [7:0]           entry_version,
    output logic [7:0]           entry_length
);

    logic [LOCK_ENTRIES-1:0]        held;
    logic [LOCK_ENTRIES-1:0]        marked_stale;
    logic [LOCK_ENTRIES-1:0][26:0]  entry_block;
    logic [LOCK_ENTRIES-1:0][7:0]   version;
    logic [LOCK_ENTRIES-1:0][7:0]   length;

    logic [LOCK_ENTRIES-1:0]        compare;
    logic [LOCK_ENTRIES-1:0]        match_p1;
    logic [LOCK_ENTRIES-1:0]        match_p2;
    logic [LOCK_ENTRIES-1:0]        match_p3;
    logic [LOCK_ENTRIES-1:0]        locked_entries;
    logic [LOCK_ENTRIES-1:0]        fill_select;
    logic [LOCK_ENTRIES-1:0]        record_select;
    logic [LOCK_ENTRIES-1:0]        unlock_select;

    // updates of the last resolve, applied at the next edge
    logic                           pending_record;
    logic                           pending_unlock;
    logic [SLOT_BITS-1:0]           pending_slot;
    logic [7:0]                     pending_version;
    logic [7:0]                     pending_length;
    logic                           pending_mark;
    logic [LOCK_ENTRIES-1:0]        pending_entries;
    logic [LOCK_ENTRIES-1:0]        pending_stale;

    // lock match of the operation in P3, registered at edge 3 as a count and an entry
    logic [LOCK_ENTRIES-1:0]        held_match;
    logic                           match_any;
    logic                           match_many;
    logic [SLOT_BITS-1:0]           match_entry;
    logic                           match_shared;
    logic                           any_next;
    logic                           many_next;
    logic [SLOT_BITS-1:0]           entry_next;

    // entry of the operation in P3, as the table holds it after edge 3
    logic                           read_held;
    logic                           read_stale;
    logic [7:0]                     read_version;
    logic [7:0]                     read_length;
    logic                           pending_here;

    logic                           control_clk;
    logic                           pending_clk;

    rce_clock_gate u_gate_control (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    rce_clock_gate u_gate_pending (
        .clk      (clk),
        .enable   (record | unlock | rst),
        .scan_en  (scan_en),
        .gated_clk(pending_clk)
    );

    // Updates from resolve wait one edge in registers, which keeps resolve off the entry
    // decode. Every reader below folds the waiting updates in.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            pending_record <= 1'b0;
            pending_unlock <= 1'b0;
            pending_mark <= 1'b0;
        end else begin
            pending_record <= record;
            pending_unlock <= unlock;
            pending_mark <= stale;
        end
    end

    // The entries that a stale mark names are registered every cycle; only the one-bit mark
    // waits for resolve.
    always_ff @(posedge control_clk) begin
        pending_entries <= locked_entries;
    end

    assign pending_stale = pending_mark ? pending_entries : '0;

    always_ff @(posedge pending_clk) begin
        pending_slot <= p3_slot;
        pending_version <= record_version;
        pending_length <= record_length;
    end

    // entry decodes
    always_comb begin
        for (int i = 0; i < LOCK_ENTRIES; i++) begin
            fill_select[i] = fill && fill_slot == SLOT_BITS'(i);
            record_select[i] = pending_record && pending_slot == SLOT_BITS'(i);
            unlock_select[i] = pending_unlock && pending_slot == SLOT_BITS'(i);
        end
    end

    // compare P0's block with every held entry
    always_comb begin
        for (int i = 0; i < LOCK_ENTRIES; i++) begin
            compare[i] = held[i] & (entry_block[i] == p0_block);
        end
    end

    // The match travels with its operation to P3. Resolve counts it only while the entry is
    // still held, and a released entry is not filled again for four cycles.
    always_ff @(posedge control_clk) begin
        match_p1 <= compare;
        match_p2 <= match_p1;
        match_p3 <= match_p2;
    end

    assign locked_entries = match_p3 & held & ~unlock_select;

    // A write counts as locked by a held entry that no write has marked stale yet; after the
    // first write has moved the block, the relocation is dropped and the block is free again.
    // The match of the operation in P2 against those entries after edge 3 is counted before that
    // edge, so resolve only checks whether the one matching entry is released or marked at edge 4.
    // A fill at edge 3 needs no term: its entry was released at least four cycles earlier, before
    // the compare of this older operation.
    always_comb begin
        any_next = 1'b0;
        many_next = 1'b0;
        entry_next = '0;
        for (int i = 0; i < LOCK_ENTRIES; i++) begin
            held_match[i] = match_p2[i] & held[i] & ~unlock_select[i] & ~marked_stale[i] & ~pending_stale[i];
            if (held_match[i]) begin
                many_next = many_next | any_next;
                any_next = 1'b1;
                entry_next = SLOT_BITS'(i);
            end
        end
    end

    always_ff @(posedge control_clk) begin
        match_any <= any_next;
        match_many <= many_next;
        match_entry <= entry_next;
        match_shared <= |(held_match & locked_entries);
    end

    // With several matching entries the write counts as locked whatever happens at edge 4.
    assign p3_locked = match_any & (match_many | (~(pending_unlock & (match_entry == pending_slot)) &
                                                  ~(pending_mark & match_shared)));

    // Held and stale bits. A lookup that enters P0 again after a squash fills its entry again;
    // a stale mark from an older write at the same edge loses, because that write resolved first.
    always_ff @(posedge control_clk) begin
        if (rst) begin
            held <= '0;
            marked_stale <= '0;
        end else begin
            for (int i = 0; i < LOCK_ENTRIES; i++) begin
                if (fill_select[i]) begin
                    held[i] <= 1'b1;
                    marked_stale[i] <= 1'b0;
                end else begin
                    if (unlock_select[i]) begin
                        held[i] <= 1'b0;
                    end
                    if (pending_stale[i]) begin
                        marked_stale[i] <= 1'b1;
                    end
                end
            end
        end
    end

    // block, version and length, each entry behind its own gates
    for (genvar i = 0; i < LOCK_ENTRIES; i++) begin : g_entry
        logic        block_clk;
        logic        record_clk;
        logic [26:0] block_value;
        logic [7:0]  version_value;
        logic [7:0]  length_value;

        rce_clock_gate u_gate_block (
            .clk      (clk),
            .enable   (fill_select[i] | rst),
            .scan_en  (scan_en),
            .gated_clk(block_clk)
        );

        rce_clock_gate u_gate_record (
            .clk      (clk),
            .enable   (record_select[i] | rst),
            .scan_en  (scan_en),
            .gated_clk(record_clk)
        );

        always_ff @(posedge block_clk) begin
            block_value <= fill_block;
        end

        always_ff @(posedge record_clk) begin
            version_value <= pending_version;
            length_value <= pending_length;
        end

        assign entry_block[i] = block_value;
        assign version[i] = version_value;
        assign length[i] = length_value;
    end

    // entry named by the operation in P2, registered at edge 3 as the table holds it after that edge
    always_ff @(posedge control_clk) begin
        if (rst) begin
            read_held <= 1'b0;
            read_stale <= 1'b0;
        end else if (fill && fill_slot == p2_slot) begin
            read_held <= 1'b1;
            read_stale <= 1'b0;
        end else begin
            read_held <= held[p2_slot] & ~unlock_select[p2_slot];
            read_stale <= marked_stale[p2_slot] | pending_stale[p2_slot];
        end
    end

    always_ff @(posedge control_clk) begin
        if (record_select[p2_slot]) begin
            read_version <= pending_version;
            read_length <= pending_length;
        end else begin
            read_version <= version[p2_slot];
            read_length <= length[p2_slot];
        end
    end

    // fold in the updates of the resolve one cycle ahead, which wait at edge 4
    assign pending_here = pending_slot == p3_slot;
    assign entry_held = read_held & ~(pending_unlock & pending_here);
    assign entry_stale = read_stale | pending_stale[p3_slot];
    assign entry_version = (pending_record & pending_here) ? pending_version : read_version;
    assign entry_length = (pending_record & pending_here) ? pending_length : read_length;

endmodule
