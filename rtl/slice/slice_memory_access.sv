// ---------------------------------------------------------------------------
// slice_memory_access.sv : test-port access to the four SRAMs
// ---------------------------------------------------------------------------
module slice_memory_access (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,
    input  logic        scan_en,

    input  logic        mem_req,
    input  logic        mem_we,
    input  logic [1:0]  mem_sel,
    input  logic [7:0]  mem_addr,
    input  logic [63:0] mem_wdata,
    output logic        mem_ack,
    output logic [63:0] mem_rdata,

    input  logic        idle,
    output logic        memory_enable,
    output logic        memory_write,
    output logic [1:0]  memory_select,
    output logic [7:0]  memory_row,
    output logic [63:0] memory_data,
    input  logic [63:0] memory_read_data
);

    // -----------------------------------------------------------------------
    // Pin registers
    // -----------------------------------------------------------------------

    logic request;

    always_ff @(posedge clk) begin
        if (!pin_rst_n)
            request <= 1'b0;
        else
            request <= mem_req;
    end

    always_ff @(posedge clk) begin
        memory_write  <= mem_we;
        memory_select <= mem_sel;
        memory_row    <= mem_addr;
        memory_data   <= mem_wdata;
    end

    // A request that breaks the rule and comes while the slice is busy is
    // acknowledged without touching an SRAM, so the test port never hangs.
    assign memory_enable = request & idle;

    // -----------------------------------------------------------------------
    // Acknowledge
    // -----------------------------------------------------------------------

    logic [1:0] request_stage;
    logic [1:0] read_stage;
    logic       capture_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_stage <= '0;
            read_stage    <= '0;
            mem_ack       <= 1'b0;
        end else begin
            request_stage <= {request_stage[0], request};
            read_stage    <= {read_stage[0], memory_enable & ~memory_write};
            mem_ack       <= request_stage[1];
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        mem_rdata <= memory_read_data;
    end

endmodule
