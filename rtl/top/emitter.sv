// ---------------------------------------------------------------------------
// emitter.sv : stack-based tree emitter, three closes per cycle
// ---------------------------------------------------------------------------
module emitter (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         fetch_start,
    input  logic         fetch_pending,
    input  logic         entry_valid,
    input  logic [5:0]   entry_tag,
    input  logic [126:0] entry_data,
    output logic         freeze,

    input  logic [1:0]   close_limit,
    output logic [1:0]   close_count,
    output logic [255:0] node_data0,
    output logic [255:0] node_data1,
    output logic [255:0] node_data2
);

    localparam logic [127:0] EMPTY_CHILD = {32'h7FFF_FFFF, 96'd0};

    // ---------------------------------------------------------------------------
    // Input queue
    // ---------------------------------------------------------------------------

    // Entries are captured straight from the bounds-store mux, two cycles
    // after their fetch. The upstream freezes unless the queue can hold every
    // fetch in flight and one more.
    logic [132:0] queue_entry [4];
    logic [3:0]   queue_write;
    logic [3:0]   queue_read;
    logic [2:0]   queue_count;
    logic [2:0]   queue_count_next;
    logic [3:0]   queue_claim;
    logic [132:0] head;
    logic         queue_take;
    logic         queue_ready;

    for (genvar e = 0; e < 4; e++) begin : g_queue
        logic entry_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (entry_valid & queue_write[e]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [132:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= {entry_tag, entry_data};
        end

        assign queue_entry[e] = stored;
    end

    assign queue_count_next = queue_count + {2'd0, entry_valid} - {2'd0, queue_take};
    assign queue_claim      = {1'b0, queue_count_next} + {3'd0, fetch_pending} + {3'd0, fetch_start};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            queue_write <= 4'd1;
            queue_read  <= 4'd1;
            queue_count <= '0;
            freeze      <= 1'b0;
        end else begin
            if (entry_valid)
                queue_write <= {queue_write[2:0], queue_write[3]};
            if (queue_take)
                queue_read <= {queue_read[2:0], queue_read[3]};
            queue_count <= queue_count_next;
            freeze      <= (queue_claim >= 4'd4);
        end
    end

    always_comb begin
        head = '0;
        for (int e = 0; e < 4; e++)
            head = head | (queue_entry[e] & {133{queue_read[e]}});
    end

    assign queue_ready = (queue_count != 3'd0);

    // ---------------------------------------------------------------------------
    // Current record
    // ---------------------------------------------------------------------------

    // The record in work is held in flops, so every input of the close
    // decision and the unions starts at a register.
    logic         current_valid;
    logic         current_last;
    logic [4:0]   current_level;
    logic [95:0]  current_bounds;
    logic [31:0]  current_ref;
    logic         current_load;
    logic         carry;
    logic         current_clk;
    logic         record_done;
    logic [1:0]   closes;
    logic [127:0] next_entry;

    assign current_load = queue_ready & (!current_valid | record_done);
    assign carry        = current_valid & !record_done & (closes != 2'd0);
    assign queue_take   = current_load;

    clock_gate u_current_gate (
        .clk         (core_clk),
        .enable      (current_load | carry),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
        if (current_load) begin
            current_ref    <= {1'b1, head[126:96]};
            current_bounds <= head[95:0];
        end else begin
            current_ref    <= next_entry[127:96];
            current_bounds <= next_entry[95:0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            current_valid <= 1'b0;
        else
            current_valid <= queue_ready | (current_valid & !record_done);
        if (current_load) begin
            current_last  <= head[132];
            current_level <= head[131:127];
        end
    end

    // ---------------------------------------------------------------------------
    // Stack
    // ---------------------------------------------------------------------------

    // Depth d (0 is the top) is occupied when occupied[d] is set, and its split
    // level is level[d]. The three top entries have their own registers. The
    // deeper ones stay where they were written, at position count - 1 - d, in
    // three banks by position modulo three, so the depths 3 to 5 that a pop
    // can reach sit in different banks.
    logic [15:0]  occupied;
    logic [4:0]   level [16];
    logic [127:0] top [3];
    logic [127:0] deep [13];
    logic [16:0]  count_is;
    logic [12:0]  deep_read;
    logic [127:0] bank [3];
    logic [2:0]   bank_of [3:5];

    always_comb begin
        count_is[0]  = !occupied[0];
        count_is[16] = occupied[15];
        for (int k = 1; k < 16; k++)
            count_is[k] = occupied[k - 1] & !occupied[k];
    end

    // Bank reads
    always_comb begin
        for (int i = 0; i < 13; i++)
            deep_read[i] = occupied[i + 3] & ((i + 6 > 15) || !occupied[(i + 6) % 16]);
        for (int b = 0; b < 3; b++) begin
            bank[b] = '0;
            for (int i = b; i < 13; i += 3)
                bank[b] = bank[b] | (deep[i] & {128{deep_read[i]}});
        end
        for (int d = 3; d <= 5; d++) begin
            bank_of[d] = '0;
            for (int k = d + 1; k <= 16; k++)
                bank_of[d][(k - 1 - d) % 3] = bank_of[d][(k - 1 - d) % 3] | count_is[k];
        end
    end

    // ---------------------------------------------------------------------------
    // Close decision
    // ---------------------------------------------------------------------------

    logic [3:0]   below;
    logic         forced;
    logic         single;
    logic         push;

    always_comb begin
        for (int d = 0; d < 4; d++)
            below[d] = occupied[d] & (level[d] < current_level);
    end

    // Levels only fall towards the top, so the entries to pop are a run of
    // consecutive tops and the top four compares decide the cycle.
    assign forced = !current_last & occupied[15] & !below[0];
    assign single = current_last & !occupied[0];

    always_comb begin
        if (forced || single) begin
            closes      = (close_limit != 2'd0) ? 2'd1 : 2'd0;
            record_done = (close_limit != 2'd0);
        end else if (below[0] && below[1] && below[2] && close_limit == 2'd3) begin
            closes      = 2'd3;
            record_done = !below[3];
        end else if (below[0] && below[1] && close_limit >= 2'd2) begin
            closes      = 2'd2;
            record_done = !below[2];
        end else if (below[0] && close_limit >= 2'd1) begin
            closes      = 2'd1;
            record_done = !below[1];
        end else begin
            closes      = 2'd0;
            record_done = !below[0];
        end
        closes      = closes & {2{current_valid}};
        record_done = record_done & current_valid;
    end

    assign push        = record_done & !current_last;
    assign close_count = closes;

    // ---------------------------------------------------------------------------
    // Unions and nodes
    // ---------------------------------------------------------------------------

    logic [95:0]  union1;
    logic [95:0]  union2;
    logic [95:0]  union3;
    logic [10:0]  node_index;
    logic [31:0]  ref1;
    logic [31:0]  ref2;
    logic [31:0]  ref3;

    bounds_union u_union (
        .box0   (current_bounds),
        .box1   (top[0][95:0]),
        .box2   (top[1][95:0]),
        .box3   (top[2][95:0]),
        .union1 (union1),
        .union2 (union2),
        .union3 (union3)
    );

    assign ref1 = {21'd0, node_index};
    assign ref2 = {21'd0, node_index + 11'd1};
    assign ref3 = {21'd0, node_index + 11'd2};

    // nodes of this cycle, child 0 in the low half
    assign node_data0 = single ? {EMPTY_CHILD, current_ref, current_bounds}
                               : {current_ref, current_bounds, top[0]};
    assign node_data1 = {ref1, union1, top[1]};
    assign node_data2 = {ref2, union2, top[2]};

    always_comb begin
        case (closes)
            2'd1:    next_entry = {ref1, union1};
            2'd2:    next_entry = {ref2, union2};
            2'd3:    next_entry = {ref3, union3};
            default: next_entry = {current_ref, current_bounds};
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            node_index <= '0;
        end else if (current_valid) begin
            if (record_done && current_last)
                node_index <= '0;
            else
                node_index <= node_index + {9'd0, closes};
        end
    end

    // ---------------------------------------------------------------------------
    // Stack update
    // ---------------------------------------------------------------------------

    // shift[k] moves the stack by k - 1 entries towards the top: k = 0 is a
    // push after no close, k = 1 leaves the entries below the top in place.
    logic [4:0]   shift;
    logic [15:0]  occupied_next;
    logic [4:0]   level_next [16];

    assign shift[0] = push & (closes == 2'd0);
    assign shift[1] = push ? (closes == 2'd1) : (closes == 2'd0);
    assign shift[2] = push ? (closes == 2'd2) : (closes == 2'd1);
    assign shift[3] = push ? (closes == 2'd3) : (closes == 2'd2);
    assign shift[4] = !push & (closes == 2'd3);

    always_comb begin
        occupied_next[0] = push | occupied[4'(closes)];
        level_next[0]    = push ? current_level : level[4'(closes)];
        for (int d = 1; d < 16; d++) begin
            occupied_next[d] = 1'b0;
            level_next[d]    = '0;
            for (int k = 0; k < 5; k++) begin
                if (d + k - 1 < 16) begin
                    occupied_next[d] = occupied_next[d] | (shift[k] & occupied[d + k - 1]);
                    level_next[d]    = level_next[d] | (level[d + k - 1] & {5{shift[k]}});
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            occupied <= '0;
        else
            occupied <= occupied_next;

        // Per entry, because Icarus rejects a whole-array assignment here
        for (int depth = 0; depth < 16; depth++) begin
            level[depth] <= level_next[depth];
        end
    end

    // Top registers
    logic [3:1]   pop_only;
    logic [2:0]   top_enable;
    logic [127:0] top_next [3];

    always_comb begin
        for (int c = 1; c <= 3; c++)
            pop_only[c] = !push & (closes == 2'(c));
    end

    assign top_enable[0] = push | (closes != 2'd0);
    assign top_enable[1] = !shift[1];
    assign top_enable[2] = !shift[1];

    always_comb begin
        top_next[0] = (next_entry & {128{push}})
                    | (top[1] & {128{pop_only[1]}})
                    | (top[2] & {128{pop_only[2]}});
        top_next[1] = (top[0] & {128{shift[0]}})
                    | (top[2] & {128{shift[2]}});
        top_next[2] = (top[1] & {128{shift[0]}});
        for (int b = 0; b < 3; b++) begin
            top_next[0] = top_next[0] | (bank[b] & {128{pop_only[3] & bank_of[3][b]}});
            top_next[1] = top_next[1] | (bank[b] & {128{(shift[3] & bank_of[3][b])
                                                        | (shift[4] & bank_of[4][b])}});
            top_next[2] = top_next[2] | (bank[b] & {128{(shift[2] & bank_of[3][b])
                                                        | (shift[3] & bank_of[4][b])
                                                        | (shift[4] & bank_of[5][b])}});
        end
    end

    for (genvar t = 0; t < 3; t++) begin : g_top
        logic top_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (top_enable[t]),
            .test_enable (scan_en),
            .gated_clk   (top_clk)
        );

        logic [127:0] stored;

        always_ff @(posedge top_clk) begin
            stored <= top_next[t];
        end

        assign top[t] = stored;
    end

    // Deep entries, written only when a push without a close moves the third
    // entry down
    for (genvar i = 0; i < 13; i++) begin : g_deep
        logic deep_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (shift[0] & count_is[i + 3]),
            .test_enable (scan_en),
            .gated_clk   (deep_clk)
        );

        logic [127:0] stored;

        always_ff @(posedge deep_clk) begin
            stored <= top[2];
        end

        assign deep[i] = stored;
    end

endmodule
