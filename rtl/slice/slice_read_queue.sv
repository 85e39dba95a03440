// ---------------------------------------------------------------------------
// slice_read_queue.sv : three-entry capture queue for buffer reads
// ---------------------------------------------------------------------------
module slice_read_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        scan_en,

    input  logic        push,
    input  logic        push_last,
    input  logic        push_valid0,
    input  logic        push_valid1,
    input  logic [40:0] push_record0,
    input  logic [40:0] push_record1,

    input  logic        pop,
    output logic        head_valid,
    output logic        head_last,
    output logic        head_valid0,
    output logic        head_valid1,
    output logic [40:0] head_record0,
    output logic [40:0] head_record1,
    output logic [1:0]  count
);

    localparam int DEPTH = 3;
    localparam int ENTRY = 85;

    // -----------------------------------------------------------------------
    // Pointers and count
    // -----------------------------------------------------------------------

    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH-1:0] read_pointer;
    logic             take;

    assign head_valid = (count != 2'd0);
    assign take       = pop & head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_pointer <= 3'b001;
            read_pointer  <= 3'b001;
            count         <= 2'd0;
        end else begin
            if (push)
                write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
            if (take)
                read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
            if (push && !take)
                count <= count + 2'd1;
            else if (take && !push)
                count <= count - 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Entries
    // -----------------------------------------------------------------------

    logic [ENTRY-1:0] entry [DEPTH];
    logic [ENTRY-1:0] head;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic             entry_clk;
        logic [ENTRY-1:0] entry_q;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & write_pointer[e]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= {push_last, push_valid1, push_valid0, push_record1, push_record0};
        end

        assign entry[e] = entry_q;
    end

    always_comb begin
        head = '0;
        for (int e = 0; e < DEPTH; e++)
            head = head | ({ENTRY{read_pointer[e]}} & entry[e]);
    end

    assign head_record0 = head[40:0];
    assign head_record1 = head[81:41];
    assign head_valid0  = head[82];
    assign head_valid1  = head[83];
    assign head_last    = head[84];

endmodule
