// ---------------------------------------------------------------------------
// run_merge.sv : four-way merge of the sorted slice runs
// ---------------------------------------------------------------------------
module run_merge (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic [3:0]   run_valid,
    input  logic [119:0] run_key,
    input  logic [43:0]  run_index,
    output logic [3:0]   run_ready,

    input  logic         sort_start,
    input  logic [11:0]  batch_count,
    input  logic [39:0]  slice_count,

    input  logic         freeze,
    output logic         record_valid,
    output logic [29:0]  record_key,
    output logic [10:0]  record_index,
    output logic         record_last
);

    // ---------------------------------------------------------------------------
    // Run registers and queues
    // ---------------------------------------------------------------------------

    logic [3:0]   arrive_valid;
    logic [40:0]  arrive_record [4];
    logic [3:0]   queue_count [4];
    logic [40:0]  head_record [4];
    logic [29:0]  second_key [4];
    logic [3:0]   second_valid;
    logic [3:0]   pop;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            arrive_valid <= '0;
        else
            arrive_valid <= run_valid;
        for (int s = 0; s < 4; s++)
            arrive_record[s] <= {run_index[11*s +: 11], run_key[30*s +: 30]};
    end

    for (genvar s = 0; s < 4; s++) begin : g_run
        run_queue u_queue (
            .core_clk     (core_clk),
            .core_rst_n   (core_rst_n),
            .scan_en      (scan_en),
            .push         (arrive_valid[s]),
            .push_record  (arrive_record[s]),
            .pop          (pop[s]),
            .count        (queue_count[s]),
            .head_record  (head_record[s]),
            .second_key   (second_key[s]),
            .second_valid (second_valid[s])
        );
    end

    // A slice sends at most one record for each cycle in which it saw
    // run_ready high, and at most four after the fall, so every record still to
    // come was enabled in one of the last five ready cycles. Ready stays high
    // while the queue can hold all of them and one more.
    logic [3:0]   count_next [4];
    logic [3:0]   ready_history [4];
    logic [2:0]   in_flight [4];

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            count_next[s] = queue_count[s] + {3'd0, arrive_valid[s]} - {3'd0, pop[s]};
            in_flight[s]  = {2'd0, run_ready[s]} + {2'd0, ready_history[s][0]} + {2'd0, ready_history[s][1]}
                          + {2'd0, ready_history[s][2]} + {2'd0, ready_history[s][3]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int s = 0; s < 4; s++) begin
                run_ready[s]     <= 1'b0;
                ready_history[s] <= '0;
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                run_ready[s]     <= ({1'b0, count_next[s]} + {2'd0, in_flight[s]}) < 5'd8;
                ready_history[s] <= {ready_history[s][2:0], run_ready[s]};
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Records left per run
    // ---------------------------------------------------------------------------

    logic [9:0]   remaining [4];
    logic [11:0]  batch_left;
    logic [3:0]   active;
    logic [3:0]   has_head;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int s = 0; s < 4; s++)
                remaining[s] <= '0;
            batch_left <= '0;
        end else if (sort_start) begin
            for (int s = 0; s < 4; s++)
                remaining[s] <= slice_count[10*s +: 10];
            batch_left <= batch_count;
        end else begin
            for (int s = 0; s < 4; s++)
                remaining[s] <= remaining[s] - {9'd0, pop[s]};
            batch_left <= batch_left - {11'd0, |pop};
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            active[s]   = (remaining[s] != 10'd0);
            has_head[s] = (queue_count[s] != 4'd0);
        end
    end

    // ---------------------------------------------------------------------------
    // Pairwise order
    // ---------------------------------------------------------------------------

    // order[i][j] (i < j) is set when head i leaves ahead of head j; ties go to
    // the lower slice. Only the winner's pairs change on a pick, and their new
    // values come from compares of its second entry made in the same cycle.
    logic         order [4][4];
    logic         order_valid;
    logic         head_before [4][4];
    logic         second_before [4][4];
    logic         ahead [4][4];
    logic [3:0]   winner;
    logic         pick;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    head_before[i][j]   = (head_record[i][29:0] <= head_record[j][29:0]);
                    second_before[i][j] = (second_key[i] <= head_record[j][29:0]);
                end else begin
                    head_before[i][j]   = (head_record[i][29:0] < head_record[j][29:0]);
                    second_before[i][j] = (second_key[i] < head_record[j][29:0]);
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++)
            for (int j = 0; j < 4; j++)
                ahead[i][j] = (i < j) ? order[i][j] : !order[j][i];
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            winner[i] = active[i];
            for (int j = 0; j < 4; j++)
                if (j != i)
                    winner[i] = winner[i] & (!active[j] | ahead[i][j]);
        end
    end

    assign pick = !freeze & order_valid & (|active) & (&(~active | has_head));
    assign pop  = winner & {4{pick}};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            order_valid <= 1'b0;
        end else if (pick) begin
            for (int s = 0; s < 4; s++)
                if (winner[s] && remaining[s] > 10'd1 && !second_valid[s])
                    order_valid <= 1'b0;
        end else begin
            order_valid <= &(~active | has_head);
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    if (!pick)
                        order[i][j] <= head_before[i][j];
                    else if (winner[i])
                        order[i][j] <= second_before[i][j];
                    else if (winner[j])
                        order[i][j] <= !second_before[j][i];
                end
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Output register
    // ---------------------------------------------------------------------------

    logic [40:0]  winner_record;

    always_comb begin
        winner_record = '0;
        for (int s = 0; s < 4; s++)
            winner_record = winner_record | (head_record[s] & {41{winner[s]}});
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            record_valid <= 1'b0;
        end else if (!freeze) begin
            record_valid <= pick;
        end
        if (!freeze) begin
            record_key   <= winner_record[29:0];
            record_index <= winner_record[40:30];
            record_last  <= (batch_left == 12'd1);
        end
    end

endmodule
