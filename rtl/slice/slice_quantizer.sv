// ---------------------------------------------------------------------------
// slice_quantizer.sv : centroid offset and 10-bit quantization
// ---------------------------------------------------------------------------
module slice_quantizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        load,
    input  logic [47:0] origin,
    input  logic [47:0] scale,

    input  logic        in_valid,
    input  logic [95:0] in_bounds,
    input  logic [10:0] in_index,

    output logic        out_valid,
    output logic [29:0] out_coords,
    output logic [10:0] out_index
);

    // -----------------------------------------------------------------------
    // Batch setup
    // -----------------------------------------------------------------------

    logic [47:0] batch_origin;
    logic [47:0] batch_scale;
    logic        batch_clk;

    clock_gate u_batch_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk) begin
        batch_origin <= origin;
        batch_scale  <= scale;
    end

    // -----------------------------------------------------------------------
    // Valid and index pipeline
    // -----------------------------------------------------------------------

    logic        valid1;
    logic        valid2;
    logic [10:0] index1;
    logic [10:0] index2;
    logic        stage1_clk;
    logic        stage2_clk;
    logic        stage3_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1    <= 1'b0;
            valid2    <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid1    <= in_valid;
            valid2    <= valid1;
            out_valid <= valid2;
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid1),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid2),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage1_clk) begin
        index1 <= in_index;
    end

    always_ff @(posedge stage2_clk) begin
        index2 <= index1;
    end

    always_ff @(posedge stage3_clk) begin
        out_index <= index2;
    end

    // -----------------------------------------------------------------------
    // Axes
    // -----------------------------------------------------------------------

    for (genvar a = 0; a < 3; a++) begin : g_axis
        logic [16:0] centroid;
        logic [16:0] twice_min;
        logic [16:0] offset_next;
        logic [16:0] offset;
        logic [24:0] product_low_next;
        logic [16:0] product_low;
        logic [24:0] product_high;
        logic [24:0] product_sum;
        logic [9:0]  level;

        // Stage 1: offset of the doubled centroid, clamped at the minimum face
        assign centroid    = {1'b0, in_bounds[16*a +: 16]} + {1'b0, in_bounds[48+16*a +: 16]};
        assign twice_min   = {batch_origin[16*a +: 16], 1'b0};
        assign offset_next = (centroid < twice_min) ? 17'd0 : centroid - twice_min;

        always_ff @(posedge stage1_clk) begin
            offset <= offset_next;
        end

        // Stage 2: the 17 x 16 product as two 17 x 8 halves. The low half's
        // bits [7:0] cannot carry into bit 15, so they are not kept.
        assign product_low_next = offset * batch_scale[16*a +: 8];

        always_ff @(posedge stage2_clk) begin
            product_low  <= product_low_next[24:8];
            product_high <= offset * batch_scale[16*a+8 +: 8];
        end

        // Stage 3: product bits [32:8], then the shift by 15 and the clamp
        assign product_sum = {8'd0, product_low} + product_high;
        assign level       = (product_sum[24:17] != 8'd0) ? 10'd1023 : product_sum[16:7];

        always_ff @(posedge stage3_clk) begin
            out_coords[10*a +: 10] <= level;
        end
    end

endmodule
