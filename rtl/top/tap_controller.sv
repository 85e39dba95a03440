// ---------------------------------------------------------------------------
// tap_controller.sv : test port TAP and memory request registers
// ---------------------------------------------------------------------------
module tap_controller (
    input  logic        tck,
    input  logic        tck_rst_n,
    input  logic        tp_tms,
    input  logic        tp_tdi,
    input  logic        core_rst_n,
    input  logic        test_ack,
    input  logic [31:0] test_rdata,
    input  logic        scan_en,
    output logic        tp_tdo,
    output logic        test_req,
    output logic        test_write,
    output logic [4:0]  test_macro,
    output logic [7:0]  test_row,
    output logic [2:0]  test_lane,
    output logic [31:0] test_wdata
);

    // ---------------------------------------------------------------------------
    // Instructions and codes
    // ---------------------------------------------------------------------------

    localparam logic [3:0] BYPASS       = 4'b1111;
    localparam logic [3:0] SET_ADDR     = 4'b1110;
    localparam logic [3:0] SET_DATA     = 4'b1100;
    localparam logic [3:0] IR_CAPTURE   = 4'b0101;
    localparam logic [1:0] CODE_READ    = 2'b01;
    localparam logic [1:0] CODE_WRITE   = 2'b10;
    localparam logic [1:0] STATUS_BUSY  = 2'b01;
    localparam logic [1:0] STATUS_OKAY  = 2'b10;
    localparam logic [1:0] STATUS_RESET = 2'b11;

    logic        test_logic_reset;
    logic        capture_dr;
    logic        shift_dr;
    logic        update_dr;
    logic        capture_ir;
    logic        shift_ir;
    logic        update_ir;
    logic [3:0]  instruction;
    logic [3:0]  instruction_shift;
    logic        select_address;
    logic        select_data;
    logic [33:0] data_shift;
    logic [33:0] data_capture;
    logic [33:0] data_next;
    logic        address_entry;
    logic        bypass_entry;
    logic [15:0] address;
    logic [31:0] last_read;
    logic [1:0]  status;
    logic        access_given;
    logic        start;
    logic        busy;
    logic        core_running;
    logic        take;
    logic        cancel;
    logic        reset_report;
    logic        shift_clk;
    logic        request_clk;
    logic        read_clk;

    // ---------------------------------------------------------------------------
    // TAP state machine
    // ---------------------------------------------------------------------------

    tap_fsm u_fsm (
        .tck              (tck),
        .tck_rst_n        (tck_rst_n),
        .tms              (tp_tms),
        .test_logic_reset (test_logic_reset),
        .capture_dr       (capture_dr),
        .shift_dr         (shift_dr),
        .update_dr        (update_dr),
        .capture_ir       (capture_ir),
        .shift_ir         (shift_ir),
        .update_ir        (update_ir)
    );

    // ---------------------------------------------------------------------------
    // Instruction register
    // ---------------------------------------------------------------------------

    always_ff @(posedge tck) begin
        if (!tck_rst_n) begin
            instruction_shift <= 4'b0000;
            instruction       <= BYPASS;
        end else begin
            if (capture_ir) begin
                instruction_shift <= IR_CAPTURE;
            end else if (shift_ir) begin
                instruction_shift <= {tp_tdi, instruction_shift[3:1]};
            end

            if (test_logic_reset) begin
                instruction <= BYPASS;
            end else if (update_ir) begin
                instruction <= instruction_shift;
            end
        end
    end

    assign select_address = (instruction == SET_ADDR);
    assign select_data    = (instruction == SET_DATA);

    // ---------------------------------------------------------------------------
    // Data shift register
    // ---------------------------------------------------------------------------

    always_comb begin
        if (select_data) begin
            data_capture = {last_read, status};
        end else if (select_address) begin
            data_capture = {18'd0, address};
        end else begin
            data_capture = 34'd0;
        end
    end

    // TDI enters at bit 33, 15 or 0, the top of the selected register
    assign address_entry = select_address ? tp_tdi : data_shift[16];
    assign bypass_entry  = (select_data || select_address) ? data_shift[1] : tp_tdi;
    assign data_next     = {tp_tdi, data_shift[33:17], address_entry, data_shift[15:2], bypass_entry};

    clock_gate u_shift_gate (
        .clk         (tck),
        .enable      (capture_dr || shift_dr || !tck_rst_n),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        if (!tck_rst_n) begin
            data_shift <= 34'd0;
        end else if (capture_dr) begin
            data_shift <= data_capture;
        end else begin
            data_shift <= data_next;
        end
    end

    always_ff @(negedge tck) begin
        if (!tck_rst_n) begin
            tp_tdo <= 1'b0;
        end else if (shift_ir) begin
            tp_tdo <= instruction_shift[0];
        end else if (shift_dr) begin
            tp_tdo <= data_shift[0];
        end else begin
            tp_tdo <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Address register
    // ---------------------------------------------------------------------------

    always_ff @(posedge tck) begin
        if (!tck_rst_n) begin
            address <= 16'd0;
        end else if (update_dr && select_address) begin
            address <= data_shift[15:0];
        end
    end

    // ---------------------------------------------------------------------------
    // Request and status
    // ---------------------------------------------------------------------------

    assign access_given = update_dr && select_data &&
                          ((data_shift[1:0] == CODE_READ) || (data_shift[1:0] == CODE_WRITE));
    assign start        = access_given && !busy && core_running;

    /* verilator lint_off PINCONNECTEMPTY */
    handshake_request u_handshake (
        .clk         (tck),
        .rst_n       (tck_rst_n),
        .far_rst_n   (core_rst_n),
        .ack         (test_ack),
        .start       (start),
        .req         (test_req),
        .busy        (busy),
        .far_running (core_running),
        .take        (take),
        .done        (),
        .cancel      (cancel)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The reset code stays after a cancelled or refused request, so that a poll
    // never reports okay for a request that the core did not serve.
    always_ff @(posedge tck) begin
        if (!tck_rst_n) begin
            reset_report <= 1'b0;
        end else if (start) begin
            reset_report <= 1'b0;
        end else if (cancel || (access_given && !core_running)) begin
            reset_report <= 1'b1;
        end
    end

    always_comb begin
        if (!core_running || reset_report) begin
            status = STATUS_RESET;
        end else if (busy) begin
            status = STATUS_BUSY;
        end else begin
            status = STATUS_OKAY;
        end
    end

    // Request fields, held while test_req is high
    clock_gate u_request_gate (
        .clk         (tck),
        .enable      (start || !tck_rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (!tck_rst_n) begin
            test_write <= 1'b0;
            test_macro <= 5'd0;
            test_row   <= 8'd0;
            test_lane  <= 3'd0;
            test_wdata <= 32'd0;
        end else begin
            test_write <= (data_shift[1:0] == CODE_WRITE);
            test_macro <= address[4:0];
            test_row   <= address[12:5];
            test_lane  <= address[15:13];
            test_wdata <= data_shift[33:2];
        end
    end

    // Last word read
    clock_gate u_read_gate (
        .clk         (tck),
        .enable      ((take && !test_write) || !tck_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!tck_rst_n) begin
            last_read <= 32'd0;
        end else begin
            last_read <= test_rdata;
        end
    end

endmodule
