// ---------------------------------------------------------------------------
// memory_access.sv : test access routing to slices and top SRAMs
// ---------------------------------------------------------------------------
module memory_access (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         mem_req,
    input  logic         mem_write,
    input  logic [4:0]   mem_macro,
    input  logic [7:0]   mem_row,
    input  logic [255:0] mem_wdata,
    output logic         mem_ack,
    output logic [255:0] mem_rdata,

    output logic [3:0]   slice_mem_req,
    output logic         slice_mem_we,
    output logic [1:0]   slice_mem_sel,
    output logic [7:0]   slice_mem_addr,
    output logic [63:0]  slice_mem_wdata,
    input  logic [3:0]   slice_mem_ack,
    input  logic [255:0] slice_mem_rdata,

    output logic         bounds_write,
    output logic         bounds_read,
    output logic [2:0]   bounds_bank,
    output logic [7:0]   bounds_row,
    output logic [127:0] bounds_wdata,
    input  logic         bounds_done,
    input  logic [127:0] bounds_rdata,

    output logic         node_write,
    output logic         node_read,
    output logic [5:0]   node_row,
    output logic [255:0] node_wdata,
    input  logic         node_done,
    input  logic [255:0] node_rdata
);

    // ---------------------------------------------------------------------------
    // Decode
    // ---------------------------------------------------------------------------

    logic         to_slice;
    logic         to_bounds;
    logic         to_node;

    assign to_slice  = mem_req & !mem_macro[4];
    assign to_bounds = mem_req & (mem_macro[4:3] == 2'b10);
    assign to_node   = mem_req & (mem_macro == 5'd24);

    assign bounds_write = to_bounds & mem_write;
    assign bounds_read  = to_bounds & !mem_write;
    assign bounds_bank  = mem_macro[2:0];
    assign bounds_row   = mem_row;
    assign bounds_wdata = mem_wdata[127:0];

    assign node_write = to_node & mem_write;
    assign node_read  = to_node & !mem_write;
    assign node_row   = mem_row[5:0];
    assign node_wdata = mem_wdata;

    // ---------------------------------------------------------------------------
    // Slice port registers
    // ---------------------------------------------------------------------------

    logic [3:0]   slice_ack;
    logic [63:0]  slice_rdata;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            slice_mem_req <= '0;
            slice_ack     <= '0;
        end else begin
            slice_mem_req <= '0;
            slice_mem_req[mem_macro[3:2]] <= to_slice;
            slice_ack     <= slice_mem_ack;
        end
        if (to_slice) begin
            slice_mem_we    <= mem_write;
            slice_mem_sel   <= mem_macro[1:0];
            slice_mem_addr  <= mem_row;
            slice_mem_wdata <= mem_wdata[63:0];
        end
    end

    always_ff @(posedge core_clk) begin
        slice_rdata <= '0;
        for (int s = 0; s < 4; s++)
            if (slice_mem_ack[s])
                slice_rdata <= slice_mem_rdata[64*s +: 64];
    end

    // ---------------------------------------------------------------------------
    // Answer
    // ---------------------------------------------------------------------------

    assign mem_ack = (|slice_ack) | bounds_done | node_done;

    always_comb begin
        if (|slice_ack)
            mem_rdata = {192'd0, slice_rdata};
        else if (bounds_done)
            mem_rdata = {128'd0, bounds_rdata};
        else
            mem_rdata = node_rdata;
    end

endmodule
