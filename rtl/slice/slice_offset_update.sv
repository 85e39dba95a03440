// ---------------------------------------------------------------------------
// slice_offset_update.sv : scatter bucket offsets and destination pairs
// ---------------------------------------------------------------------------
module slice_offset_update #(
    parameter int BUCKETS = 64,
    parameter int GROUP   = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       flush,
    input  logic                       scan_en,

    input  logic                       load,
    input  logic [GROUP*9-1:0]         load_offsets,

    input  logic                       in_valid,
    input  logic                       in_last,
    input  logic                       in_valid0,
    input  logic                       in_valid1,
    input  logic [40:0]                in_record0,
    input  logic [40:0]                in_record1,
    input  logic [BUCKETS-1:0]         in_select0,
    input  logic [BUCKETS-1:0]         in_select1,
    input  logic                       in_same,

    output logic                       stall,
    output logic                       pass_done,

    output logic [1:0]                 write_enable,
    output logic [1:0][7:0]            write_row,
    output logic [1:0][40:0]           write_record
);

    // -----------------------------------------------------------------------
    // Offset array
    // -----------------------------------------------------------------------

    logic [BUCKETS-1:0][8:0] offset;
    logic [BUCKETS-1:0][8:0] offset_shifted;
    logic [BUCKETS-1:0][8:0] offset_plus_one;
    logic [BUCKETS-1:0][8:0] offset_next;
    logic                    advance;
    logic                    offset_enable;
    logic                    offset_clk;

    assign advance        = ~stall;
    assign offset_enable  = load | (advance & in_valid);
    assign offset_shifted = {load_offsets, offset[BUCKETS-1:GROUP]};

    // Offsets wrap at 512: a bucket's offset only reaches 512 after its last
    // record, so nine bits give every destination exactly.
    always_comb begin
        for (int b = 0; b < BUCKETS; b++) begin
            offset_plus_one[b] = offset[b] + 9'd1;
            if (load)
                offset_next[b] = offset_shifted[b];
            else if (in_select0[b] && in_select1[b])
                offset_next[b] = offset[b] + 9'd2;
            else if (in_select0[b] || in_select1[b])
                offset_next[b] = offset_plus_one[b];
            else
                offset_next[b] = offset[b];
        end
    end

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_enable),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
        offset <= offset_next;
    end

    // -----------------------------------------------------------------------
    // Destination read
    // -----------------------------------------------------------------------

    logic [8:0] dest0;
    logic [8:0] dest0_after;
    logic [8:0] dest1_own;
    logic [8:0] dest1;
    logic       conflict;

    always_comb begin
        dest0       = '0;
        dest0_after = '0;
        dest1_own   = '0;
        for (int b = 0; b < BUCKETS; b++) begin
            dest0       = dest0       | ({9{in_select0[b]}} & offset[b]);
            dest0_after = dest0_after | ({9{in_select0[b]}} & offset_plus_one[b]);
            dest1_own   = dest1_own   | ({9{in_select1[b]}} & offset[b]);
        end
    end

    assign dest1    = in_same ? dest0_after : dest1_own;
    assign conflict = in_valid0 & in_valid1 & ~in_same & (dest0[0] == dest1_own[0]);

    // -----------------------------------------------------------------------
    // Held pair
    // -----------------------------------------------------------------------

    logic        held_valid;
    logic        held_valid0;
    logic        held_valid1;
    logic        held_conflict;
    logic [40:0] held_record0;
    logic [40:0] held_record1;
    logic [8:0]  held_dest0;
    logic [8:0]  held_dest1;
    logic        second;
    logic        held_enable;
    logic        held_clk;

    // A conflicting pair stays held for a second cycle, so the stall comes
    // straight from flops and never from the destination read.
    assign stall       = held_valid & held_conflict & ~second;
    assign pass_done   = advance & in_valid & in_last;
    assign held_enable = advance & in_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            held_valid <= 1'b0;
            second     <= 1'b0;
        end else begin
            second <= stall;
            if (advance)
                held_valid <= in_valid;
        end
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_enable),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_valid0   <= in_valid0;
        held_valid1   <= in_valid1;
        held_conflict <= conflict;
        held_record0  <= in_record0;
        held_record1  <= in_record1;
        held_dest0    <= dest0;
        held_dest1    <= dest1;
    end

    // -----------------------------------------------------------------------
    // Bank steering
    // -----------------------------------------------------------------------

    logic       write0;
    logic       write1;
    logic [1:0] take0;
    logic [1:0] take1;

    assign write0 = held_valid & held_valid0 & ~second;
    assign write1 = held_valid & held_valid1 & (~held_conflict | second);

    assign take0           = {held_dest0[0], ~held_dest0[0]} & {2{write0}};
    assign take1           = {held_dest1[0], ~held_dest1[0]} & {2{write1}};
    assign write_enable    = take0 | take1;
    assign write_row[0]    = take0[0] ? held_dest0[8:1] : held_dest1[8:1];
    assign write_row[1]    = take0[1] ? held_dest0[8:1] : held_dest1[8:1];
    assign write_record[0] = take0[0] ? held_record0 : held_record1;
    assign write_record[1] = take0[1] ? held_record0 : held_record1;

endmodule
