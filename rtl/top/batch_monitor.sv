// ---------------------------------------------------------------------------
// batch_monitor.sv : batch timer, busy status and idle detect
// ---------------------------------------------------------------------------
module batch_monitor (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        header_taken,
    input  logic        batch_start,
    input  logic        last_accepted,
    input  logic        output_empty,
    input  logic [3:0]  slice_busy,

    output logic        status_busy,
    output logic        core_idle,
    output logic [31:0] batch_cycles
);

    // The header is seen a cycle after it is taken on the pins and the last
    // node's acceptance a cycle after it happens, so starting at one gives the
    // batch time in the cycle of last_accepted.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            batch_cycles <= '0;
        else if (header_taken)
            batch_cycles <= 32'd1;
        else
            batch_cycles <= batch_cycles + 32'd1;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            status_busy <= 1'b0;
        else if (batch_start)
            status_busy <= 1'b1;
        else if (last_accepted)
            status_busy <= 1'b0;
    end

    assign core_idle = !status_busy & output_empty & !(|slice_busy);

endmodule
