// ---------------------------------------------------------------------------
// slice_buffers.sv : record buffers A and B with registered inputs
// ---------------------------------------------------------------------------
module slice_buffers (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              ingest_write,
    input  logic [8:0]        ingest_address,
    input  logic [40:0]       ingest_record,

    input  logic [1:0]        read_enable,
    input  logic              read_buffer,
    input  logic [7:0]        read_row,

    input  logic [1:0]        write_enable,
    input  logic              write_buffer,
    input  logic [1:0][7:0]   write_row,
    input  logic [1:0][40:0]  write_record,

    input  logic              memory_enable,
    input  logic              memory_write,
    input  logic [1:0]        memory_select,
    input  logic [7:0]        memory_row,
    input  logic [63:0]       memory_data,

    output logic [1:0][40:0]  read_data,
    output logic [63:0]       memory_read_data
);

    // -----------------------------------------------------------------------
    // Request merge
    // -----------------------------------------------------------------------

    // The four sources are used in different phases and never meet, so each
    // SRAM's request is a plain AND-OR of them.
    logic [3:0]       ce_next;
    logic [3:0]       we_next;
    logic [3:0][7:0]  addr_next;
    logic [1:0][63:0] wdata_next;
    logic [1:0]       wdata_load;
    logic [3:0]       ingest_hit;
    logic [3:0]       read_hit;
    logic [3:0]       write_hit;
    logic [3:0]       memory_hit;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            ingest_hit[m] = ingest_write & (m < 2) & (ingest_address[0] == m[0]);
            read_hit[m]   = read_enable[m%2] & (read_buffer == m[1]);
            write_hit[m]  = write_enable[m%2] & (write_buffer == m[1]);
            memory_hit[m] = memory_enable & (memory_select == m[1:0]);

            ce_next[m]   = ingest_hit[m] | read_hit[m] | write_hit[m] | memory_hit[m];
            we_next[m]   = ingest_hit[m] | write_hit[m] | (memory_hit[m] & memory_write);
            addr_next[m] = ({8{ingest_hit[m]}} & ingest_address[8:1])
                         | ({8{read_hit[m]}}   & read_row)
                         | ({8{write_hit[m]}}  & write_row[m%2])
                         | ({8{memory_hit[m]}} & memory_row);
        end

        for (int k = 0; k < 2; k++) begin
            wdata_load[k] = (ingest_write & (ingest_address[0] == k[0]))
                          | write_enable[k]
                          | (memory_enable & memory_write & (memory_select[0] == k[0]));
            wdata_next[k] = ({64{ingest_write & (ingest_address[0] == k[0])}} & {23'd0, ingest_record})
                          | ({64{write_enable[k]}} & {23'd0, write_record[k]})
                          | ({64{memory_enable & memory_write & (memory_select[0] == k[0])}} & memory_data);
        end
    end

    // -----------------------------------------------------------------------
    // SRAM input registers
    // -----------------------------------------------------------------------

    logic [3:0]       ce;
    logic [3:0]       we;
    logic [3:0][7:0]  addr;
    logic [1:0][63:0] wdata;
    logic [3:0]       reading;
    logic [3:0]       reading_done;
    logic [3:0]       memory_reading;
    logic [3:0]       memory_reading_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ce                  <= '0;
            we                  <= '0;
            reading             <= '0;
            reading_done        <= '0;
            memory_reading      <= '0;
            memory_reading_done <= '0;
        end else begin
            ce                  <= ce_next;
            we                  <= we_next;
            reading             <= read_hit;
            reading_done        <= reading;
            memory_reading      <= memory_hit & {4{~memory_write}};
            memory_reading_done <= memory_reading;
        end
    end

    always_ff @(posedge clk) begin
        addr <= addr_next;
    end

    for (genvar k = 0; k < 2; k++) begin : g_wdata
        logic wdata_clk;

        clock_gate u_wdata_gate (
            .clk         (clk),
            .enable      (wdata_load[k]),
            .test_enable (scan_en),
            .gated_clk   (wdata_clk)
        );

        always_ff @(posedge wdata_clk) begin
            wdata[k] <= wdata_next[k];
        end
    end

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------

    logic [3:0][63:0] rdata;

    for (genvar m = 0; m < 4; m++) begin : g_sram
        sram_256x64 u_sram (
            .clk   (clk),
            .ce    (ce[m]),
            .we    (we[m]),
            .addr  (addr[m]),
            .wdata (wdata[m%2]),
            .rdata (rdata[m])
        );
    end

    // -----------------------------------------------------------------------
    // Read data select
    // -----------------------------------------------------------------------

    // Only a macro read in the cycle before is selected, because the read
    // data of any other is undefined.
    assign read_data[0] = ({41{reading_done[0]}} & rdata[0][40:0])
                        | ({41{reading_done[2]}} & rdata[2][40:0]);
    assign read_data[1] = ({41{reading_done[1]}} & rdata[1][40:0])
                        | ({41{reading_done[3]}} & rdata[3][40:0]);

    assign memory_read_data = ({64{memory_reading_done[0]}} & rdata[0])
                            | ({64{memory_reading_done[1]}} & rdata[1])
                            | ({64{memory_reading_done[2]}} & rdata[2])
                            | ({64{memory_reading_done[3]}} & rdata[3]);

endmodule
