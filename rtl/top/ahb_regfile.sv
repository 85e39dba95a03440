// ---------------------------------------------------------------------------
// ahb_regfile.sv : AHB-Lite register slave on the fabric clock
// ---------------------------------------------------------------------------
module ahb_regfile (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        ahb_hsel,
    input  logic [7:0]  ahb_haddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    input  logic        core_rst_n,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error,
    input  logic        scan_en,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        reg_req,
    output logic        reg_write,
    output logic [5:0]  reg_addr,
    output logic [31:0] reg_wdata
);

    localparam logic [31:0] ID_VALUE  = 32'h4256_4801;
    localparam logic [2:0]  WORD_SIZE = 3'd2;

    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        DATA   = 2'd1,
        ACCESS = 2'd2,
        ERROR  = 2'd3
    } state_t;

    state_t state;
    logic   address_phase;
    logic   malformed;
    logic   id_access;
    logic   core_access;
    logic   access_error;
    logic   read_load;
    logic   write_load;
    logic   read_clk;
    logic   write_clk;
    logic   start;
    logic   core_running;
    logic   take;
    logic   done;
    logic   cancel;

    // ---------------------------------------------------------------------------
    // Address phase decode
    // ---------------------------------------------------------------------------

    assign address_phase = (state == IDLE) && ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign malformed     = (ahb_hsize != WORD_SIZE) || (ahb_haddr[1:0] != 2'b00);
    assign id_access     = address_phase && !malformed && (ahb_haddr[7:2] == 6'd0);
    assign core_access   = address_phase && !malformed && (ahb_haddr[7:2] != 6'd0);

    // ---------------------------------------------------------------------------
    // Core handshake
    // ---------------------------------------------------------------------------

    assign start = (state == DATA);

    /* verilator lint_off PINCONNECTEMPTY */
    handshake_request u_handshake (
        .clk         (fab_clk),
        .rst_n       (fab_rst_n),
        .far_rst_n   (core_rst_n),
        .ack         (reg_ack),
        .start       (start),
        .req         (reg_req),
        .busy        (),
        .far_running (core_running),
        .take        (take),
        .done        (done),
        .cancel      (cancel)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Request fields, held while reg_req is high. A fabric reset leaves them
    // as they are, because the core can still take a request that the reset
    // drops until its synchronizers show the reset.
    always_ff @(posedge fab_clk) begin
        if (fab_rst_n && core_access) begin
            reg_write <= ahb_hwrite;
            reg_addr  <= ahb_haddr[7:2];
        end
    end

    // ---------------------------------------------------------------------------
    // Write data
    // ---------------------------------------------------------------------------

    // The write data has no reset, for the same reason as the request fields.
    assign write_load = fab_rst_n && start && reg_write;

    clock_gate u_write_gate (
        .clk         (fab_clk),
        .enable      (write_load),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        reg_wdata <= ahb_hwdata;
    end

    // ---------------------------------------------------------------------------
    // Read data
    // ---------------------------------------------------------------------------

    assign read_load = id_access || take || !fab_rst_n;

    clock_gate u_read_gate (
        .clk         (fab_clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!fab_rst_n) begin
            ahb_hrdata   <= 32'd0;
            access_error <= 1'b0;
        end else if (take) begin
            ahb_hrdata   <= reg_rdata;
            access_error <= reg_error;
        end else begin
            ahb_hrdata   <= ID_VALUE;
            access_error <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------------
    // Transfer sequence
    // ---------------------------------------------------------------------------

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (address_phase && (malformed || (core_access && !core_running))) begin
                        state         <= ERROR;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (core_access) begin
                        state         <= DATA;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                    end else begin
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
                DATA: begin
                    state <= ACCESS;
                end
                ACCESS: begin
                    if (cancel || (done && access_error)) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (done) begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
                default: begin
                    state         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

endmodule
