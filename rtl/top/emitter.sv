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
    logic         record_done;
    logic         record_present;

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

    assign queue_count_next = queue_count + {2'd0, entry_valid} - {2'd0, record_done};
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
            if (record_done)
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

    assign record_present = (queue_count != 3'd0);

    // ---------------------------------------------------------------------------
    // Current entry
    // ---------------------------------------------------------------------------

    logic         record_last;
    logic [4:0]   record_level;
    logic         carry_active;
    logic [95:0]  carry_bounds;
    logic [31:0]  carry_ref;
    logic [95:0]  current_bounds;
    logic [31:0]  current_ref;

    assign record_last    = head[132];
    assign record_level   = head[131:127];
    assign current_bounds = carry_active ? carry_bounds : head[95:0];
    assign current_ref    = carry_active ? carry_ref : {1'b1, head[126:96]};

    // ---------------------------------------------------------------------------
    // Stack
    // ---------------------------------------------------------------------------

    // Slot k is occupied when occupied[k] is set; the entries fill from slot 0,
    // so occupied is a thermometer code and the top is its highest set bit.
    logic [132:0] slot [16];
    logic [15:0]  occupied;
    logic [15:0]  mark [1:4];
    logic [132:0] top [1:4];
    logic [4:1]   below;

    always_comb begin
        for (int j = 1; j <= 4; j++) begin
            for (int k = 0; k < 16; k++) begin
                if (k + j - 1 > 15)
                    mark[j][k] = 1'b0;
                else if (k + j > 15)
                    mark[j][k] = occupied[k + j - 1];
                else
                    mark[j][k] = occupied[k + j - 1] & !occupied[k + j];
            end
        end
    end

    always_comb begin
        for (int j = 1; j <= 4; j++) begin
            top[j] = '0;
            for (int k = 0; k < 16; k++)
                top[j] = top[j] | (slot[k] & {133{mark[j][k]}});
            below[j] = occupied[j - 1] & (top[j][132:128] < record_level);
        end
    end

    // ---------------------------------------------------------------------------
    // Close decision
    // ---------------------------------------------------------------------------

    logic         forced;
    logic         single;
    logic [1:0]   closes;
    logic         advance;

    // Levels only fall towards the top, so the entries to pop are a run of
    // consecutive tops and the top four compares decide the cycle.
    assign forced = !record_last & occupied[15] & !below[1];
    assign single = record_last & !occupied[0];

    always_comb begin
        if (forced || single) begin
            closes      = (close_limit != 2'd0) ? 2'd1 : 2'd0;
            record_done = (close_limit != 2'd0);
        end else if (below[1] && below[2] && below[3] && close_limit == 2'd3) begin
            closes      = 2'd3;
            record_done = !below[4];
        end else if (below[1] && below[2] && close_limit >= 2'd2) begin
            closes      = 2'd2;
            record_done = !below[3];
        end else if (below[1] && close_limit >= 2'd1) begin
            closes      = 2'd1;
            record_done = !below[2];
        end else begin
            closes      = 2'd0;
            record_done = !below[1];
        end
        closes      = closes & {2{record_present}};
        record_done = record_done & record_present;
    end

    assign advance     = record_present;
    assign close_count = closes;

    // ---------------------------------------------------------------------------
    // Union chain
    // ---------------------------------------------------------------------------

    logic [95:0]  union1;
    logic [95:0]  union2;
    logic [95:0]  union3;
    logic [10:0]  node_index;
    logic [31:0]  ref1;
    logic [31:0]  ref2;
    logic [31:0]  ref3;

    bounds_union u_union1 (
        .first        (current_bounds),
        .second       (top[1][95:0]),
        .union_bounds (union1)
    );

    bounds_union u_union2 (
        .first        (union1),
        .second       (top[2][95:0]),
        .union_bounds (union2)
    );

    bounds_union u_union3 (
        .first        (union2),
        .second       (top[3][95:0]),
        .union_bounds (union3)
    );

    assign ref1 = {21'd0, node_index};
    assign ref2 = {21'd0, node_index + 11'd1};
    assign ref3 = {21'd0, node_index + 11'd2};

    // nodes of this cycle, child 0 in the low half
    assign node_data0 = single ? {EMPTY_CHILD, current_ref, current_bounds}
                               : {current_ref, current_bounds, top[1][127:0]};
    assign node_data1 = {ref1, union1, top[2][127:0]};
    assign node_data2 = {ref2, union2, top[3][127:0]};

    // ---------------------------------------------------------------------------
    // Next current entry and push
    // ---------------------------------------------------------------------------

    logic [95:0]  next_bounds;
    logic [31:0]  next_ref;
    logic [15:0]  remaining;
    logic [15:0]  push_slot;
    logic         push;

    always_comb begin
        case (closes)
            2'd1:    begin next_bounds = union1;         next_ref = ref1;        end
            2'd2:    begin next_bounds = union2;         next_ref = ref2;        end
            2'd3:    begin next_bounds = union3;         next_ref = ref3;        end
            default: begin next_bounds = current_bounds; next_ref = current_ref; end
        endcase
    end

    assign remaining = occupied >> closes;
    assign push      = record_done & !record_last;

    always_comb begin
        for (int k = 0; k < 16; k++)
            push_slot[k] = !remaining[k] & ((k == 0) | remaining[(k + 15) % 16]);
    end

    for (genvar k = 0; k < 16; k++) begin : g_slot
        logic slot_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (push & push_slot[k]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [132:0] stored;

        always_ff @(posedge slot_clk) begin
            stored <= {record_level, next_ref, next_bounds};
        end

        assign slot[k] = stored;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            occupied     <= '0;
            carry_active <= 1'b0;
            node_index   <= '0;
        end else if (advance) begin
            occupied     <= push ? {remaining[14:0], 1'b1} : remaining;
            carry_active <= !record_done;
            if (record_done && record_last)
                node_index <= '0;
            else
                node_index <= node_index + {9'd0, closes};
        end
    end

    always_ff @(posedge core_clk) begin
        if (advance && !record_done) begin
            carry_bounds <= next_bounds;
            carry_ref    <= next_ref;
        end
    end

endmodule
