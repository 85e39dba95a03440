// ---------------------------------------------------------------------------
// fabric_reset_race.sv : fabric reset against a register write in flight
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module fabric_reset_race;

    localparam int FABRIC_PERIOD = 2500;
    localparam int CORE_PERIOD   = 1176;
    localparam int PHASE_STEP    = 25;
    localparam int PHASES        = 48;
    localparam int RESET_DELAY   = 400;
    localparam int RESET_LENGTH  = 160000;
    localparam int DRIVE_DELAY   = 300;

    // The request level rises at the edge that ends the data phase.
    localparam int ADDRESS_EDGE  = FABRIC_PERIOD / 2 + 40 * FABRIC_PERIOD;
    localparam int REQUEST_EDGE  = ADDRESS_EDGE + FABRIC_PERIOD;

    localparam logic [7:0]  ERROR_ADDRESS = 8'h0C;
    localparam logic [31:0] CLEAR_ALL     = 32'h0000_0007;

    // Fabric side
    logic        fab_clk    = 1'b0;
    logic        fab_rst_n  = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        error_event = 1'b0;
    logic        ahb_hsel   = 1'b0;
    logic [7:0]  ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        finished   = 1'b0;

    always #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;

    // Fabric reset placed inside its input budget after the request edge,
    // for the first group of pairs only
    logic fab_rst_n_late = 1'b0;

    // ---------------------------------------------------------------------------
    // Register file and core registers, one pair a core phase and group
    // ---------------------------------------------------------------------------

    for (genvar group = 0; group < 2; group++) begin : g_group
        for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase

            localparam int FIRST_EDGE = (REQUEST_EDGE + phase * PHASE_STEP) % CORE_PERIOD + CORE_PERIOD;

            logic        core_clk = 1'b0;
            logic        pair_fab_rst_n;
            logic        reg_req;
            logic        reg_write;
            logic [5:0]  reg_addr;
            logic [31:0] reg_wdata;
            logic        core_write;
            logic [5:0]  core_addr;
            logic [31:0] core_wdata;
            logic        reg_ack;
            logic [31:0] reg_rdata;
            logic        reg_error;
            logic        ctrl_enable;
            logic        hreadyout;
            logic        hresp;
            logic [31:0] hrdata;
            int          strobes = 0;
            int          wrong   = 0;

            initial begin
                #(FIRST_EDGE);
                forever begin
                    core_clk = 1'b1;
                    #(CORE_PERIOD / 2);
                    core_clk = 1'b0;
                    #(CORE_PERIOD - CORE_PERIOD / 2);
                end
            end

            assign pair_fab_rst_n = (group == 0) ? fab_rst_n_late : fab_rst_n;

            // Crossing paths, each inside the crossing bound
            assign #100 core_addr[5:1] = reg_addr[5:1];
            assign #900 core_addr[0]   = reg_addr[0];
            assign #900 core_write     = reg_write;
            assign #100 core_wdata     = reg_wdata;

            ahb_regfile u_fabric (
                .fab_clk       (fab_clk),
                .fab_rst_n     (pair_fab_rst_n),
                .ahb_hsel      (ahb_hsel),
                .ahb_haddr     (ahb_haddr),
                .ahb_htrans    (ahb_htrans),
                .ahb_hwrite    (ahb_hwrite),
                .ahb_hsize     (ahb_hsize),
                .ahb_hwdata    (ahb_hwdata),
                .ahb_hready    (1'b1),
                .core_rst_n    (core_rst_n),
                .reg_ack       (reg_ack),
                .reg_rdata     (reg_rdata),
                .reg_error     (reg_error),
                .scan_en       (1'b0),
                .ahb_hreadyout (hreadyout),
                .ahb_hresp     (hresp),
                .ahb_hrdata    (hrdata),
                .reg_req       (reg_req),
                .reg_write     (reg_write),
                .reg_addr      (reg_addr),
                .reg_wdata     (reg_wdata)
            );

            core_regs u_core (
                .core_clk           (core_clk),
                .core_rst_n         (core_rst_n),
                .fab_rst_n          (pair_fab_rst_n),
                .reg_req            (reg_req),
                .reg_write          (core_write),
                .reg_addr           (core_addr),
                .reg_wdata          (core_wdata),
                .scan_en            (1'b0),
                .status_busy        (1'b0),
                .status_test        (1'b0),
                .event_error_count  (error_event),
                .event_error_bounds (error_event),
                .event_error_frame  (error_event),
                .event_reject       (1'b0),
                .event_node         (1'b0),
                .event_batch_done   (1'b0),
                .batch_cycles       (32'd0),
                .slice_stalls       (64'd0),
                .reg_ack            (reg_ack),
                .reg_rdata          (reg_rdata),
                .reg_error          (reg_error),
                .ctrl_enable        (ctrl_enable)
            );

            // Every write that the core takes must carry the fields as sent
            always @(posedge core_clk) begin
                if (core_rst_n && (u_core.write_strobe === 1'b1 || u_core.write_strobe === 1'bx)) begin
                    strobes++;
                    if (core_addr !== ERROR_ADDRESS[7:2] || core_write !== 1'b1 ||
                        core_wdata[2:0] !== CLEAR_ALL[2:0]) begin
                        wrong++;
                    end
                end
            end

            // ERROR is cleared by a completed write or kept by a dropped one
            logic dropped;
            logic complete;
            logic pass;

            assign dropped  = (group == 0) && (u_core.error_bits === 3'b111) && (strobes == 0);
            assign complete = (u_core.error_bits === 3'b000) && (strobes == 1);
            assign pass     = (ctrl_enable === 1'b1) && (wrong == 0) && (dropped || complete);

            always @(posedge finished) begin
                $display("RACE reset=%0d phase=%0d offset=%0d strobes=%0d wrong=%0d ctrl_enable=%b error=%b %s",
                         group == 0, phase, phase * PHASE_STEP, strobes, wrong, ctrl_enable,
                         u_core.error_bits, pass ? "PASS" : "FAIL");
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Stimulus
    // ---------------------------------------------------------------------------

    initial begin
        #(20 * FABRIC_PERIOD + FABRIC_PERIOD / 2 + DRIVE_DELAY);
        core_rst_n     = 1'b1;
        fab_rst_n      = 1'b1;
        fab_rst_n_late = 1'b1;

        // Every ERROR bit set
        #(5 * FABRIC_PERIOD);
        error_event = 1'b1;
        #(2 * FABRIC_PERIOD);
        error_event = 1'b0;

        // Address phase of a word write to ERROR, then its data phase
        #(ADDRESS_EDGE - FABRIC_PERIOD + DRIVE_DELAY - $time);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = ERROR_ADDRESS;
        ahb_hwrite = 1'b1;
        #(FABRIC_PERIOD);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = '0;
        ahb_hwdata = CLEAR_ALL;

        // Fabric reset 400 ps after the request edge
        #(REQUEST_EDGE + RESET_DELAY - $time);
        fab_rst_n_late = 1'b0;
        #(RESET_LENGTH);
        fab_rst_n_late = 1'b1;

        #(40 * FABRIC_PERIOD);
        finished = 1'b1;
        #(FABRIC_PERIOD);
        $finish;
    end

endmodule
