// ---------------------------------------------------------------------------
// test_access.sv : core side of the test port, lane read-modify-write
// ---------------------------------------------------------------------------
module test_access (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         tck_rst_n,
    input  logic         test_req,
    input  logic         test_write,
    input  logic [4:0]   test_macro,
    input  logic [7:0]   test_row,
    input  logic [2:0]   test_lane,
    input  logic [31:0]  test_wdata,
    input  logic         core_idle,
    input  logic         mem_ack,
    input  logic [255:0] mem_rdata,
    input  logic         scan_en,
    output logic         test_ack,
    output logic [31:0]  test_rdata,
    output logic         test_pending,
    output logic         mem_req,
    output logic         mem_write,
    output logic [4:0]   mem_macro,
    output logic [7:0]   mem_row,
    output logic [255:0] mem_wdata
);

    localparam logic [4:0] NODE_MACRO = 5'd24;

    typedef enum logic [2:0] {
        IDLE  = 3'd0,
        WAIT  = 3'd1,
        READ  = 3'd2,
        WRITE = 3'd3,
        DONE  = 3'd4
    } state_t;

    state_t      state;
    logic        request_seen;
    logic        tck_running;
    logic        request_open;
    logic        accept;
    logic        issue_read;
    logic        skip;
    logic        read_done;
    logic        write_done;
    logic        finish;
    logic        request_write;
    logic        request_valid;
    logic [7:0]  lane_select;
    logic [31:0] request_wdata;
    logic [2:0]  lane_index;
    logic [7:0]  row_index;
    logic [31:0] lane_data;
    logic [31:0] lane_terms [8];
    logic        capture_clk;
    logic        word_clk;
    logic        rdata_clk;

    // ---------------------------------------------------------------------------
    // TCK handshake
    // ---------------------------------------------------------------------------

    sync_bit u_request (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (test_req),
        .q     (request_seen)
    );

    sync_bit u_tck_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (tck_rst_n),
        .q     (tck_running)
    );

    assign request_open = request_seen && tck_running;
    assign accept       = (state == IDLE) && request_open;
    assign issue_read   = (state == WAIT) && request_valid && core_idle;
    assign skip         = (state == WAIT) && !request_valid;
    assign read_done    = (state == READ) && mem_ack;
    assign write_done   = (state == WRITE) && mem_ack;
    assign finish       = skip || (read_done && !request_write) || write_done;

    // ---------------------------------------------------------------------------
    // Request capture
    // ---------------------------------------------------------------------------

    // Lane and row wrap to the addressed macro's size, lane kept one-hot
    assign lane_index = !test_macro[4] ? {2'b00, test_lane[0]} :
                        !test_macro[3] ? {1'b0, test_lane[1:0]} :
                                         test_lane;
    assign row_index  = (test_macro[4] && test_macro[3]) ? {2'b00, test_row[5:0]} : test_row;

    // Gated banks open on reset too, because their reset is synchronous.
    clock_gate u_capture_gate (
        .clk         (core_clk),
        .enable      (accept || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (!core_rst_n) begin
            request_write <= 1'b0;
            request_valid <= 1'b0;
            lane_select   <= 8'd0;
            request_wdata <= 32'd0;
            mem_macro     <= 5'd0;
            mem_row       <= 8'd0;
        end else begin
            request_write <= test_write;
            request_valid <= (test_macro <= NODE_MACRO);
            lane_select   <= 8'b0000_0001 << lane_index;
            request_wdata <= test_wdata;
            mem_macro     <= test_macro;
            mem_row       <= row_index;
        end
    end

    // ---------------------------------------------------------------------------
    // Access sequence
    // ---------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state        <= IDLE;
            test_ack     <= 1'b0;
            test_pending <= 1'b0;
            mem_req      <= 1'b0;
            mem_write    <= 1'b0;
        end else begin
            mem_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (accept) begin
                        state        <= WAIT;
                        test_pending <= 1'b1;
                    end
                end
                WAIT: begin
                    if (!tck_running) begin
                        state        <= IDLE;
                        test_pending <= 1'b0;
                    end else if (issue_read) begin
                        state     <= READ;
                        mem_req   <= 1'b1;
                        mem_write <= 1'b0;
                    end
                end
                READ: begin
                    if (read_done && request_write) begin
                        state     <= WRITE;
                        mem_req   <= 1'b1;
                        mem_write <= 1'b1;
                    end
                end
                DONE: begin
                    if (!request_open) begin
                        state    <= IDLE;
                        test_ack <= 1'b0;
                    end
                end
                default: begin
                    // WRITE ends through finish below
                end
            endcase

            // A TCK reset during a memory access lets the access finish and then
            // returns to idle without an acknowledge.
            if (finish) begin
                test_pending <= 1'b0;
                if (request_open) begin
                    state    <= DONE;
                    test_ack <= 1'b1;
                end else begin
                    state <= IDLE;
                end
            end
        end
    end

    // ---------------------------------------------------------------------------
    // Read lane and merged word
    // ---------------------------------------------------------------------------

    for (genvar k = 0; k < 8; k++) begin : g_lane
        assign lane_terms[k] = mem_rdata[32 * k +: 32] & {32{lane_select[k]}};
    end

    assign lane_data = lane_terms[0] | lane_terms[1] | lane_terms[2] | lane_terms[3] |
                       lane_terms[4] | lane_terms[5] | lane_terms[6] | lane_terms[7];

    clock_gate u_rdata_gate (
        .clk         (core_clk),
        .enable      (read_done || skip || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (!core_rst_n || skip) begin
            test_rdata <= 32'd0;
        end else begin
            test_rdata <= lane_data;
        end
    end

    clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      ((read_done && request_write) || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        if (!core_rst_n) begin
            mem_wdata <= 256'd0;
        end else begin
            for (int k = 0; k < 8; k++) begin
                if (lane_select[k]) begin
                    mem_wdata[32 * k +: 32] <= request_wdata;
                end else begin
                    mem_wdata[32 * k +: 32] <= mem_rdata[32 * k +: 32];
                end
            end
        end
    end

endmodule
