// ---------------------------------------------------------------------------
// slice_prefix.sv : exclusive scan of the histogram between passes
// ---------------------------------------------------------------------------
module slice_prefix #(
    parameter int GROUP = 8
) (
    input  logic                  clk,
    input  logic                  scan_en,

    input  logic                  start,
    input  logic                  shift,
    input  logic [GROUP*9-1:0]    window,
    input  logic                  load,

    output logic [GROUP*9-1:0]    offsets
);

    // -----------------------------------------------------------------------
    // Window sums
    // -----------------------------------------------------------------------

    logic [GROUP-1:0][8:0] count;
    logic [GROUP-1:0][8:0] partial_next;
    logic [8:0]            total_next;
    logic [GROUP-1:0][8:0] partial;
    logic [8:0]            total;
    logic                  window_clk;

    assign count = window;

    // Build every sum from the counts alone, with no common chain, so that
    // synthesis turns each into one carry-save tree.
    always_comb begin
        for (int k = 0; k < GROUP; k++) begin
            partial_next[k] = '0;
            for (int i = 0; i < k; i++)
                partial_next[k] = partial_next[k] + count[i];
        end
        total_next = '0;
        for (int i = 0; i < GROUP; i++)
            total_next = total_next + count[i];
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        partial <= partial_next;
        total   <= total_next;
    end

    // -----------------------------------------------------------------------
    // Running base
    // -----------------------------------------------------------------------

    logic [8:0] base;
    logic       base_clk;

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      (start | load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (start)
            base <= '0;
        else
            base <= base + total;
    end

    always_comb begin
        for (int k = 0; k < GROUP; k++)
            offsets[k*9 +: 9] = base + partial[k];
    end

endmodule
