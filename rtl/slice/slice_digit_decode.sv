// ---------------------------------------------------------------------------
// slice_digit_decode.sv : digit select and one-hot decode per pair
// ---------------------------------------------------------------------------
module slice_digit_decode #(
    parameter int BUCKETS = 64,
    parameter int WIDTH   = 6,
    parameter int PASSES  = 5
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 flush,
    input  logic                 scan_en,

    input  logic                 advance,
    input  logic [PASSES-1:0]    pass,

    input  logic                 head_valid,
    input  logic                 head_last,
    input  logic                 head_valid0,
    input  logic                 head_valid1,
    input  logic [40:0]          head_record0,
    input  logic [40:0]          head_record1,

    output logic                 out_valid,
    output logic                 out_last,
    output logic                 out_valid0,
    output logic                 out_valid1,
    output logic [40:0]          out_record0,
    output logic [40:0]          out_record1,
    output logic [BUCKETS-1:0]   out_select0,
    output logic [BUCKETS-1:0]   out_select1,
    output logic                 out_same,
    output logic [WIDTH-1:0]     out_next0,
    output logic [WIDTH-1:0]     out_next1
);

    localparam int SPAN = WIDTH * (PASSES + 1);

    // -----------------------------------------------------------------------
    // Digit select
    // -----------------------------------------------------------------------

    logic [SPAN-1:0]    key0;
    logic [SPAN-1:0]    key1;
    logic [WIDTH-1:0]   digit0;
    logic [WIDTH-1:0]   digit1;
    logic [WIDTH-1:0]   next0;
    logic [WIDTH-1:0]   next1;

    // Key bits above bit 29 read as zero, and so does the digit after the
    // last pass.
    assign key0 = {{(SPAN-30){1'b0}}, head_record0[29:0]};
    assign key1 = {{(SPAN-30){1'b0}}, head_record1[29:0]};

    always_comb begin
        digit0 = '0;
        digit1 = '0;
        next0  = '0;
        next1  = '0;
        for (int p = 0; p < PASSES; p++) begin
            digit0 = digit0 | ({WIDTH{pass[p]}} & key0[WIDTH*p +: WIDTH]);
            digit1 = digit1 | ({WIDTH{pass[p]}} & key1[WIDTH*p +: WIDTH]);
            next0  = next0  | ({WIDTH{pass[p]}} & key0[WIDTH*(p+1) +: WIDTH]);
            next1  = next1  | ({WIDTH{pass[p]}} & key1[WIDTH*(p+1) +: WIDTH]);
        end
    end

    // -----------------------------------------------------------------------
    // One-hot decode and same-bucket compare
    // -----------------------------------------------------------------------

    logic [BUCKETS-1:0] select0;
    logic [BUCKETS-1:0] select1;
    logic               same;

    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            select0[b] = head_valid0 & (digit0 == WIDTH'(b));
            select1[b] = head_valid1 & (digit1 == WIDTH'(b));
        end
    end

    assign same = head_valid0 & head_valid1 & (digit0 == digit1);

    // -----------------------------------------------------------------------
    // Decode register
    // -----------------------------------------------------------------------

    logic load;
    logic load_clk;

    assign load = advance & head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || flush)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= head_valid;
    end

    clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        out_last    <= head_last;
        out_valid0  <= head_valid0;
        out_valid1  <= head_valid1;
        out_record0 <= head_record0;
        out_record1 <= head_record1;
        out_select0 <= select0;
        out_select1 <= select1;
        out_same    <= same;
        out_next0   <= next0;
        out_next1   <= next1;
    end

endmodule
