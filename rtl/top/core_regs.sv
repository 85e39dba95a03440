// ---------------------------------------------------------------------------
// core_regs.sv : core-domain registers behind the AHB-Lite slave
// ---------------------------------------------------------------------------
module core_regs (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic        status_busy,
    input  logic        status_test,
    input  logic        event_error_count,
    input  logic        event_error_bounds,
    input  logic        event_error_frame,
    input  logic        event_reject,
    input  logic        event_node,
    input  logic        event_batch_done,
    input  logic [31:0] batch_cycles,
    input  logic [63:0] slice_stalls,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic        ctrl_enable
);

    // ---------------------------------------------------------------------------
    // Word offsets
    // ---------------------------------------------------------------------------

    localparam logic [5:0] CTRL         = 6'h01;
    localparam logic [5:0] STATUS       = 6'h02;
    localparam logic [5:0] ERROR        = 6'h03;
    localparam logic [5:0] BATCHES      = 6'h04;
    localparam logic [5:0] BATCH_CYCLES = 6'h05;
    localparam logic [5:0] NODES        = 6'h06;
    localparam logic [5:0] REJECTS      = 6'h07;
    localparam logic [5:0] STALLS0      = 6'h08;
    localparam logic [5:0] STALLS1      = 6'h09;
    localparam logic [5:0] STALLS2      = 6'h0A;
    localparam logic [5:0] STALLS3      = 6'h0B;

    logic        request_seen;
    logic        fab_running;
    logic        request_open;
    logic        serve;
    logic        write_strobe;
    logic [2:0]  error_bits;
    logic [2:0]  error_clear;
    logic [2:0]  error_set;
    logic [31:0] batches;
    logic [31:0] batch_time;
    logic [31:0] nodes;
    logic [31:0] rejects;
    logic [15:0] stalls_0;
    logic [15:0] stalls_1;
    logic [15:0] stalls_2;
    logic [15:0] stalls_3;
    logic [31:0] read_value;
    logic        read_unmapped;
    logic        batch_clk;
    logic        node_clk;
    logic        reject_clk;
    logic        read_clk;

    // ---------------------------------------------------------------------------
    // Fabric handshake
    // ---------------------------------------------------------------------------

    sync_bit u_request (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reg_req),
        .q     (request_seen)
    );

    sync_bit u_fab_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fab_rst_n),
        .q     (fab_running)
    );

    assign request_open = request_seen && fab_running;
    assign serve        = request_open && !reg_ack;
    assign write_strobe = serve && reg_write;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= request_open;
        end
    end

    // ---------------------------------------------------------------------------
    // CTRL and ERROR
    // ---------------------------------------------------------------------------

    assign error_set   = {event_error_frame, event_error_bounds, event_error_count};
    assign error_clear = (write_strobe && (reg_addr == ERROR)) ? reg_wdata[2:0] : 3'b000;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            ctrl_enable <= 1'b1;
            error_bits  <= 3'b000;
        end else begin
            if (write_strobe && (reg_addr == CTRL)) begin
                ctrl_enable <= reg_wdata[0];
            end
            error_bits <= (error_bits & ~error_clear) | error_set;
        end
    end

    // ---------------------------------------------------------------------------
    // Batch results
    // ---------------------------------------------------------------------------

    // Gated banks open on reset too, because their reset is synchronous.
    clock_gate u_batch_gate (
        .clk         (core_clk),
        .enable      (event_batch_done || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk) begin
        if (!core_rst_n) begin
            batches    <= 32'd0;
            batch_time <= 32'd0;
            stalls_0   <= 16'd0;
            stalls_1   <= 16'd0;
            stalls_2   <= 16'd0;
            stalls_3   <= 16'd0;
        end else begin
            batches    <= batches + 32'd1;
            batch_time <= batch_cycles;
            stalls_0   <= slice_stalls[15:0];
            stalls_1   <= slice_stalls[31:16];
            stalls_2   <= slice_stalls[47:32];
            stalls_3   <= slice_stalls[63:48];
        end
    end

    // ---------------------------------------------------------------------------
    // Event counters
    // ---------------------------------------------------------------------------

    clock_gate u_node_gate (
        .clk         (core_clk),
        .enable      (event_node || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
        if (!core_rst_n) begin
            nodes <= 32'd0;
        end else begin
            nodes <= nodes + 32'd1;
        end
    end

    clock_gate u_reject_gate (
        .clk         (core_clk),
        .enable      (event_reject || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (reject_clk)
    );

    always_ff @(posedge reject_clk) begin
        if (!core_rst_n) begin
            rejects <= 32'd0;
        end else begin
            rejects <= rejects + 32'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Read port
    // ---------------------------------------------------------------------------

    always_comb begin
        read_value    = 32'd0;
        read_unmapped = 1'b0;
        case (reg_addr)
            CTRL:         read_value = {31'd0, ctrl_enable};
            STATUS:       read_value = {30'd0, status_test, status_busy};
            ERROR:        read_value = {29'd0, error_bits};
            BATCHES:      read_value = batches;
            BATCH_CYCLES: read_value = batch_time;
            NODES:        read_value = nodes;
            REJECTS:      read_value = rejects;
            STALLS0:      read_value = {16'd0, stalls_0};
            STALLS1:      read_value = {16'd0, stalls_1};
            STALLS2:      read_value = {16'd0, stalls_2};
            STALLS3:      read_value = {16'd0, stalls_3};
            default:      read_unmapped = 1'b1;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (serve || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!core_rst_n) begin
            reg_rdata <= 32'd0;
            reg_error <= 1'b0;
        end else begin
            reg_rdata <= read_value;
            reg_error <= read_unmapped;
        end
    end

endmodule
