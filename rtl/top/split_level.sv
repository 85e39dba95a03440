// ---------------------------------------------------------------------------
// split_level.sv : right split level of each merged record
// ---------------------------------------------------------------------------
module split_level (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        freeze,
    input  logic        record_valid,
    input  logic [29:0] record_key,
    input  logic [10:0] record_index,
    input  logic        record_last,

    output logic        fetch_valid,
    output logic [10:0] fetch_index,
    output logic [4:0]  fetch_level,
    output logic        fetch_last
);

    // Levels are held one above the key bit (0 for equal keys, 31 for the
    // flush), so the emitter compares unsigned 5-bit values.
    localparam logic [4:0] FLUSH_LEVEL = 5'd31;

    // ---------------------------------------------------------------------------
    // Held record
    // ---------------------------------------------------------------------------

    logic        hold_valid;
    logic [29:0] hold_key;
    logic [10:0] hold_index;
    logic        hold_last;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            hold_valid <= 1'b0;
        end else if (!freeze) begin
            if (record_valid)
                hold_valid <= 1'b1;
            else if (hold_last)
                hold_valid <= 1'b0;
        end
        if (!freeze && record_valid) begin
            hold_key   <= record_key;
            hold_index <= record_index;
            hold_last  <= record_last;
        end
    end

    // ---------------------------------------------------------------------------
    // Highest differing bit
    // ---------------------------------------------------------------------------

    logic [29:0] difference;
    logic [4:0]  split;

    assign difference = hold_key ^ record_key;

    always_comb begin
        split = 5'd0;
        for (int b = 0; b < 30; b++)
            if (difference[b])
                split = 5'(b + 1);
    end

    assign fetch_valid = !freeze & hold_valid & (record_valid | hold_last);
    assign fetch_index = hold_index;
    assign fetch_level = hold_last ? FLUSH_LEVEL : split;
    assign fetch_last  = hold_last;

endmodule
