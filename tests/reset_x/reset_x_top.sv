// ---------------------------------------------------------------------------
// reset_x_top.sv : four-state reset bench of the builder top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_x_top;

    localparam realtime CORE_PERIOD   = 1.176;
    localparam realtime FABRIC_PERIOD = 2.5;
    localparam realtime TCK_PERIOD    = 40.0;
    localparam realtime RESET_LENGTH  = 160.0;
    localparam realtime WINDOW        = 4000.0;

    // Clocks and resets
    logic         core_clk   = 1'b0;
    logic         fab_clk    = 1'b0;
    logic         tck        = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         fab_rst_n  = 1'b0;
    logic         tck_rst_n  = 1'b0;

    // Idle inputs
    logic         prim_valid = 1'b0;
    logic         prim_first = 1'b0;
    logic [127:0] prim_data  = '0;
    logic         node_ready = 1'b1;
    logic         ahb_hsel   = 1'b0;
    logic [7:0]   ahb_haddr  = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize  = '0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic         tp_tms     = 1'b1;
    logic         tp_tdi     = 1'b1;
    logic         scan_en    = 1'b0;
    logic [9:0]   scan_in    = '0;

    // Outputs
    logic         prim_ready;
    logic         node_valid;
    logic         node_first;
    logic         node_last;
    logic [255:0] node_data;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         tp_tdo;
    logic [9:0]   scan_out;

    bvh_builder dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .tck           (tck),
        .core_rst_n    (core_rst_n),
        .fab_rst_n     (fab_rst_n),
        .tck_rst_n     (tck_rst_n),
        .prim_valid    (prim_valid),
        .prim_ready    (prim_ready),
        .prim_first    (prim_first),
        .prim_data     (prim_data),
        .node_valid    (node_valid),
        .node_ready    (node_ready),
        .node_first    (node_first),
        .node_last     (node_last),
        .node_data     (node_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .tp_tms        (tp_tms),
        .tp_tdi        (tp_tdi),
        .tp_tdo        (tp_tdo),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Each clock starts off the reset edges with its own phase, so no
    // register samples a release in the same time step.
    initial begin
        #0.1;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        #0.2;
        forever #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
    end

    initial begin
        #0.3;
        forever #(TCK_PERIOD / 2) tck = ~tck;
    end

    // Resets and samples
    integer trace;
    string  trace_name;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            $fatal(1, "no +trace file");
        trace = $fopen(trace_name, "w");
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        tck_rst_n  = 1'b1;
        while ($realtime < RESET_LENGTH + WINDOW) begin
            @(negedge core_clk);
            `include "control_outputs.svh"
        end
        $fclose(trace);
        $finish;
    end

endmodule
