// Cressida-RCE posted write buffer

module rce_write_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // pair of the operation in P2, compared before edge 3
    input  logic         p2_valid,
    input  logic [25:0]  p2_pair,

    // operation in resolve
    input  logic         p3_writer,
    input  logic [25:0]  p3_pair,
    input  logic [1:0]   p3_way,
    input  logic [7:0]   p3_units,
    input  logic         p3_half,
    output logic         forward_hit,
    output logic [118:0] forward_word,
    output logic         forward_longer,
    output logic [7:0]   forward_version_next,
    input  logic         write_valid,
    input  logic [118:0] write_word,

    // bank that P0 reads at this edge
    input  logic         p0_read,
    input  logic         p0_bank,

    // word written into a metadata macro at this edge
    output logic         sram_write_possible,
    output logic         sram_write_valid,
    output logic [1:0]   sram_write_way,
    output logic [8:0]   sram_write_set,
    output logic [118:0] sram_write_word,

    output logic [3:0]   count,
    output logic         empty
);

    localparam int ENTRIES = 8;

    // An entry holds a pair's newest word. It stays pending until it is written into its
    // macro, and stays visible for two more cycles, until every operation that read the
    // macro before that write has resolved.
    logic [ENTRIES-1:0]         entry_valid;
    logic [ENTRIES-1:0]         entry_pending;
    logic [ENTRIES-1:0]         entry_aged;
    logic [ENTRIES-1:0][8:0]    entry_set;
    logic [ENTRIES-1:0][1:0]    entry_way;
    logic [ENTRIES-1:0][118:0]  entry_word;

    // same-pair compare for the operation in P3, registered at edge 3
    logic [ENTRIES-1:0]         match;

    logic [ENTRIES-1:0]         compare;
    logic [ENTRIES-1:0]         match_next;
    logic [ENTRIES-1:0]         ages_out;
    logic [ENTRIES-1:0]         refresh;
    logic [ENTRIES-1:0]         entry_longer;
    logic [ENTRIES-1:0][7:0]    entry_version_next;
    logic [3:0]                 count_idle;
    logic [3:0]                 count_written;
    logic [ENTRIES-1:0]         first_free;
    logic [ENTRIES-1:0]         target;
    logic [ENTRIES-1:0]         retire_candidate;
    logic [ENTRIES-1:0]         retire_select;
    logic                       retire_valid;
    logic [2:0]                 retire_index;
    logic                       bank_busy;
    logic                       pending_hit;
    logic                       direct_possible;
    logic                       direct;
    logic                       free_found;

    logic                       control_clk;
    logic                       compare_clk;

    rce_clock_gate u_gate_control (
        .clk      (clk),
        .enable   (1'b1),
        .scan_en  (scan_en),
        .gated_clk(control_clk)
    );

    rce_clock_gate u_gate_compare (
        .clk      (clk),
        .enable   (p2_valid | rst),
        .scan_en  (scan_en),
        .gated_clk(compare_clk)
    );

    // Same-pair compare for the operation in P2, with the changes of edge 3 folded in: the entry
    // that the resolving operation writes, and an entry whose last visible cycle ends.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            compare[i] = entry_valid[i] & ({entry_word[i][16:0], entry_set[i]} == p2_pair);
            ages_out[i] = entry_valid[i] & ~entry_pending[i] & entry_aged[i];
            refresh[i] = write_valid & target[i];
            match_next[i] = (compare[i] & ~(ages_out[i] & ~refresh[i])) | ((p2_pair == p3_pair) & refresh[i]);
        end
    end

    always_ff @(posedge compare_clk) begin
        match <= match_next;
    end

    assign forward_hit = |match;

    // new length against the length in every entry, and every version plus one, so that
    // resolve only selects
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (p3_half) begin
                entry_longer[i] = p3_units > entry_word[i][109:102];
                entry_version_next[i] = entry_word[i][117:110] + 8'd1;
            end else begin
                entry_longer[i] = p3_units > entry_word[i][59:52];
                entry_version_next[i] = entry_word[i][67:60] + 8'd1;
            end
        end
    end

    assign forward_longer = |(match & entry_longer);

    always_comb begin
        forward_version_next = 8'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (match[i]) begin
                forward_version_next = forward_version_next | entry_version_next[i];
            end
        end
    end

    always_comb begin
        forward_word = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (match[i]) begin
                forward_word = forward_word | entry_word[i];
            end
        end
    end

    // A new word goes straight in only when its bank is free and no older word of its pair
    // waits to retire; otherwise it replaces the waiting word or takes a free entry.
    assign bank_busy = p0_read & (p0_bank == p3_pair[0]);
    assign pending_hit = |(match & entry_pending);
    assign direct = ~bank_busy & ~pending_hit;
    assign direct_possible = p3_writer & direct;

    always_comb begin
        first_free = '0;
        free_found = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (!entry_valid[i] && !free_found) begin
                first_free[i] = 1'b1;
                free_found = 1'b1;
            end
        end
    end

    assign target = forward_hit ? match : first_free;

    // Retire a waiting word into a bank that P0 does not read at this edge. While resolve has a
    // word, an entry retires only when P0 reads resolve's bank, and then into the other bank, so
    // the word that resolve updates is never the one that retires.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            retire_candidate[i] = entry_pending[i] & ~(p0_read & (entry_set[i][0] == p0_bank));
        end
    end

    always_comb begin
        retire_select = '0;
        retire_index = 3'd0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (retire_candidate[i]) begin
                retire_index = 3'(i);
            end
        end
        retire_select[retire_index] = 1'b1;
    end

    assign retire_valid = (~p3_writer | bank_busy) & |retire_candidate;

    // macro write, chosen by early signals only; the enable waits for resolve only on a direct write
    assign sram_write_possible = direct_possible | retire_valid;

    always_comb begin
        if (direct_possible) begin
            sram_write_valid = write_valid;
            sram_write_way = p3_way;
            sram_write_set = p3_pair[8:0];
            sram_write_word = write_word;
        end else begin
            sram_write_valid = retire_valid;
            sram_write_way = entry_way[retire_index];
            sram_write_set = entry_set[retire_index];
            sram_write_word = entry_word[retire_index];
        end
    end

    // entry state
    always_ff @(posedge control_clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_pending <= '0;
            entry_aged <= '0;
            count <= 4'd0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (write_valid && target[i]) begin
                    entry_valid[i] <= 1'b1;
                    entry_pending[i] <= ~direct;
                    entry_aged[i] <= 1'b0;
                end else if (retire_valid && retire_select[i]) begin
                    entry_pending[i] <= 1'b0;
                    entry_aged[i] <= 1'b0;
                end else if (entry_valid[i] && !entry_pending[i]) begin
                    if (entry_aged[i]) begin
                        entry_valid[i] <= 1'b0;
                    end else begin
                        entry_aged[i] <= 1'b1;
                    end
                end
            end
            count <= write_valid ? count_written : count_idle;
        end
    end

    // entry contents, each behind its own gate
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clk;
        logic [8:0]  set_value;
        logic [1:0]  way_value;
        logic [118:0] word_value;

        rce_clock_gate u_gate (
            .clk      (clk),
            .enable   ((write_valid & target[i]) | rst),
            .scan_en  (scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            set_value <= p3_pair[8:0];
            way_value <= p3_way;
            word_value <= write_word;
        end

        assign entry_set[i] = set_value;
        assign entry_way[i] = way_value;
        assign entry_word[i] = word_value;
    end

    // Occupancy. Each edge writes at most one entry into a macro, so at most one entry ends
    // its visible time at an edge.
    // The late write only selects between counts made ready beforehand.
    assign count_idle = count - {3'd0, |ages_out};
    assign count_written = forward_hit ? count - {3'd0, |(ages_out & ~match)} : count + 4'd1 - {3'd0, |ages_out};
    assign empty = ~|entry_valid;

    // Checks start at the first reset, so that a start from random register values is not judged.
    // A bit starts at 0 in simulation whatever the registers hold, and synthesis drops it because
    // only the checks read it. Each property samples it ahead of the edge, since disable iff would read it
    // after the edge that sets it.
    bit reset_seen;

    // hazard checks
    always_ff @(posedge control_clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(write_valid && !forward_hit && !free_found));
            assert (!(write_valid && !p3_writer));
            assert ($countones(ages_out & ~refresh) <= 1);
            assert ({28'd0, count} == $countones(entry_valid));
            // Admission lets only a direct write take the last entry, with no operation behind it, so its set
            // value is never compared or retired while it is visible.
            assert (!(entry_valid[ENTRIES - 1] && p2_valid));
            assert (!entry_pending[ENTRIES - 1]);
        end
    end

    // An entry becomes visible only through a write, which also clears its aged bit, so that bit is never
    // read while the entry is invalid.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_check
        entry_written: assert property (@(posedge clk) disable iff (rst !== 1'b0)
            reset_seen && !entry_valid[i] |=> !entry_valid[i] || $past(write_valid && target[i]));
    end

endmodule
