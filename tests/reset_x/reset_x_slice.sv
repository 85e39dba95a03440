// ---------------------------------------------------------------------------
// reset_x_slice.sv : four-state reset bench of the sort slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_x_slice;

    localparam realtime CORE_PERIOD  = 1.176;
    localparam realtime RESET_LENGTH = 160.0;
    localparam realtime WINDOW       = 4000.0;

    // Clock and reset
    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b0;

    // Idle inputs
    logic        cfg_load   = 1'b0;
    logic [47:0] cfg_origin = '0;
    logic [47:0] cfg_scale  = '0;
    logic        cfg_sort   = 1'b0;
    logic        in_valid   = 1'b0;
    logic [95:0] in_bounds  = '0;
    logic [10:0] in_index   = '0;
    logic        run_ready  = 1'b1;
    logic        mem_req    = 1'b0;
    logic        mem_we     = 1'b0;
    logic [1:0]  mem_sel    = '0;
    logic [7:0]  mem_addr   = '0;
    logic [63:0] mem_wdata  = '0;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = '0;

    // Outputs
    logic        run_valid;
    logic [29:0] run_key;
    logic [10:0] run_index;
    logic        sts_busy;
    logic [15:0] sts_stalls;
    logic        mem_ack;
    logic [63:0] mem_rdata;
    logic [7:0]  scan_out;

    sort_slice dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .cfg_load   (cfg_load),
        .cfg_origin (cfg_origin),
        .cfg_scale  (cfg_scale),
        .cfg_sort   (cfg_sort),
        .in_valid   (in_valid),
        .in_bounds  (in_bounds),
        .in_index   (in_index),
        .run_valid  (run_valid),
        .run_ready  (run_ready),
        .run_key    (run_key),
        .run_index  (run_index),
        .sts_busy   (sts_busy),
        .sts_stalls (sts_stalls),
        .mem_req    (mem_req),
        .mem_we     (mem_we),
        .mem_sel    (mem_sel),
        .mem_addr   (mem_addr),
        .mem_wdata  (mem_wdata),
        .mem_ack    (mem_ack),
        .mem_rdata  (mem_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // The clock starts off the reset edge, so no register samples the
    // release in the same time step.
    initial begin
        #0.1;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    // Reset and samples
    integer trace;
    string  trace_name;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            $fatal(1, "no +trace file");
        trace = $fopen(trace_name, "w");
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        while ($realtime < RESET_LENGTH + WINDOW) begin
            @(negedge core_clk);
            `include "control_outputs.svh"
        end
        $fclose(trace);
        $finish;
    end

endmodule
