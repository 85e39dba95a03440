// ---------------------------------------------------------------------------
// bounds_store.sv : eight-bank primitive bounds and ID store
// ---------------------------------------------------------------------------
module bounds_store (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic         store_write,
    input  logic [10:0]  store_index,
    input  logic [127:0] store_data,

    input  logic         fetch_valid,
    input  logic [10:0]  fetch_index,
    input  logic [5:0]   fetch_tag,

    input  logic         test_write,
    input  logic         test_read,
    input  logic [2:0]   test_bank,
    input  logic [7:0]   test_row,
    input  logic [127:0] test_wdata,

    output logic         fetch_pending,
    output logic         entry_valid,
    output logic [5:0]   entry_tag,
    output logic [127:0] entry_data,
    output logic         test_done
);

    // ---------------------------------------------------------------------------
    // Request register
    // ---------------------------------------------------------------------------

    // Ingest writes, emitter fetches and test accesses never overlap, so one
    // register drives every bank and the SRAM inputs come straight from flops.
    logic [7:0]   request_bank;
    logic         request_write;
    logic [7:0]   request_row;
    logic [127:0] request_data;
    logic         request_fetch;
    logic         request_test;
    logic [5:0]   request_tag;
    logic [2:0]   bank_number;
    logic         data_load;
    logic         data_clk;

    always_comb begin
        if (test_write || test_read)
            bank_number = test_bank;
        else if (store_write)
            bank_number = store_index[10:8];
        else
            bank_number = fetch_index[10:8];
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_bank  <= '0;
            request_write <= 1'b0;
            request_fetch <= 1'b0;
            request_test  <= 1'b0;
        end else begin
            request_bank  <= '0;
            request_bank[bank_number] <= test_write | test_read | store_write | fetch_valid;
            request_write <= test_write | store_write;
            request_fetch <= fetch_valid;
            request_test  <= test_write | test_read;
        end
    end

    always_ff @(posedge core_clk) begin
        if (test_write || test_read)
            request_row <= test_row;
        else if (store_write)
            request_row <= store_index[7:0];
        else
            request_row <= fetch_index[7:0];
        request_tag <= fetch_tag;
    end

    assign data_load = test_write | store_write;

    clock_gate u_data_gate (
        .clk         (core_clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (test_write)
            request_data <= test_wdata;
        else
            request_data <= store_data;
    end

    // ---------------------------------------------------------------------------
    // Banks
    // ---------------------------------------------------------------------------

    logic [127:0] bank_rdata [8];

    for (genvar b = 0; b < 8; b++) begin : g_bank
        sram_256x128 u_sram (
            .clk   (core_clk),
            .ce    (request_bank[b]),
            .we    (request_write),
            .addr  (request_row),
            .wdata (request_data),
            .rdata (bank_rdata[b])
        );
    end

    // ---------------------------------------------------------------------------
    // Read select
    // ---------------------------------------------------------------------------

    logic [7:0]   phase_select;
    logic         phase_test;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            phase_select <= '0;
            entry_valid  <= 1'b0;
            phase_test   <= 1'b0;
        end else begin
            phase_select <= request_write ? 8'd0 : request_bank;
            entry_valid  <= request_fetch;
            phase_test   <= request_test;
        end
        entry_tag <= request_tag;
    end

    // AND-OR mux beside the arrays, captured by the emitter's input queue
    always_comb begin
        entry_data = '0;
        for (int b = 0; b < 8; b++)
            entry_data = entry_data | (bank_rdata[b] & {128{phase_select[b]}});
    end

    assign test_done     = phase_test;
    assign fetch_pending = request_fetch;

endmodule
