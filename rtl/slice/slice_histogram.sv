// ---------------------------------------------------------------------------
// slice_histogram.sv : digit counts, two keys per cycle
// ---------------------------------------------------------------------------
module slice_histogram #(
    parameter int BUCKETS = 64,
    parameter int WIDTH   = 6,
    parameter int GROUP   = 8
) (
    input  logic                  clk,
    input  logic                  scan_en,

    input  logic                  clear,
    input  logic                  shift,
    input  logic                  count0,
    input  logic [WIDTH-1:0]      digit0,
    input  logic                  count1,
    input  logic [WIDTH-1:0]      digit1,

    output logic [GROUP*9-1:0]    window
);

    // Counts wrap at 512 like the offsets, which leaves every nonempty
    // bucket's prefix exact.
    logic [BUCKETS-1:0][8:0] tally;
    logic [BUCKETS-1:0][8:0] tally_shifted;
    logic [BUCKETS-1:0][8:0] tally_next;
    logic                    hit0;
    logic                    hit1;
    logic                    enable;
    logic                    tally_clk;

    assign tally_shifted = {{(GROUP*9){1'b0}}, tally[BUCKETS-1:GROUP]};
    assign enable        = clear | shift | count0 | count1;

    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            hit0 = count0 & (digit0 == WIDTH'(b));
            hit1 = count1 & (digit1 == WIDTH'(b));
            if (clear)
                tally_next[b] = '0;
            else if (shift)
                tally_next[b] = tally_shifted[b];
            else if (hit0 && hit1)
                tally_next[b] = tally[b] + 9'd2;
            else if (hit0 || hit1)
                tally_next[b] = tally[b] + 9'd1;
            else
                tally_next[b] = tally[b];
        end
    end

    clock_gate u_tally_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (tally_clk)
    );

    always_ff @(posedge tally_clk) begin
        tally <= tally_next;
    end

    assign window = tally[GROUP-1:0];

endmodule
