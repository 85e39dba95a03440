// ---------------------------------------------------------------------------
// scale_divider.sv : sixteen-step divider for one axis scale factor
// ---------------------------------------------------------------------------
module scale_divider (
    input  logic        core_clk,
    input  logic        start,
    input  logic        step,
    input  logic [15:0] extent,
    output logic [15:0] scale
);

    logic [15:0] divisor;
    logic [15:0] remainder;
    logic [15:0] quotient;
    logic        extent_zero;
    logic        extent_small;
    logic [16:0] difference;

    // Restoring step on 2^24 / extent. The remainder stays below the divisor,
    // so bit 16 of the difference is set exactly when the subtraction borrows.
    assign difference = {remainder, 1'b0} - {1'b0, divisor};

    // An extent of 256 or less saturates, so the remainder starts at 2^8 and
    // only the sixteen low quotient bits are formed.
    always_ff @(posedge core_clk) begin
        if (start) begin
            divisor      <= extent;
            remainder    <= 16'd256;
            quotient     <= '0;
            extent_zero  <= (extent == 16'd0);
            extent_small <= (extent <= 16'd256);
        end else if (step) begin
            if (difference[16]) begin
                remainder <= {remainder[14:0], 1'b0};
                quotient  <= {quotient[14:0], 1'b0};
            end else begin
                remainder <= difference[15:0];
                quotient  <= {quotient[14:0], 1'b1};
            end
        end
    end

    // result select
    always_comb begin
        if (extent_zero)
            scale = 16'd0;
        else if (extent_small)
            scale = 16'hFFFF;
        else
            scale = quotient;
    end

endmodule
