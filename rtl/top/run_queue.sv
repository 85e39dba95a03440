// ---------------------------------------------------------------------------
// run_queue.sv : eight-entry prefetch queue for one sorted run
// ---------------------------------------------------------------------------
module run_queue (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [40:0] push_record,
    input  logic        pop,

    output logic [3:0]  count,
    output logic [40:0] head_record,
    output logic [29:0] second_key,
    output logic        second_valid
);

    // ---------------------------------------------------------------------------
    // Pointers
    // ---------------------------------------------------------------------------

    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [7:0]  second_pointer;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_pointer <= 8'd1;
            read_pointer  <= 8'd1;
            count         <= '0;
        end else begin
            if (push)
                write_pointer <= {write_pointer[6:0], write_pointer[7]};
            if (pop)
                read_pointer <= {read_pointer[6:0], read_pointer[7]};
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    assign second_pointer = {read_pointer[6:0], read_pointer[7]};

    // ---------------------------------------------------------------------------
    // Entries
    // ---------------------------------------------------------------------------

    logic [40:0] entry [8];

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (push & write_pointer[e]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [40:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= push_record;
        end

        assign entry[e] = stored;
    end

    // ---------------------------------------------------------------------------
    // Head and second
    // ---------------------------------------------------------------------------

    logic [40:0] second_record;

    always_comb begin
        head_record   = '0;
        second_record = '0;
        for (int e = 0; e < 8; e++) begin
            head_record   = head_record   | (entry[e] & {41{read_pointer[e]}});
            second_record = second_record | (entry[e] & {41{second_pointer[e]}});
        end
    end

    // The record being pushed stands in for a missing second entry, so a run
    // that keeps winning never waits for its queue to refill.
    assign second_valid = (count >= 4'd2) | ((count == 4'd1) & push);
    assign second_key   = (count >= 4'd2) ? second_record[29:0] : push_record[29:0];

endmodule
