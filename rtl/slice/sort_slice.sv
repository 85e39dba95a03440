// ---------------------------------------------------------------------------
// sort_slice.sv : Hilbert key generation and radix sort partition
// ---------------------------------------------------------------------------
module sort_slice #(
    parameter int BUCKETS = 64
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        cfg_load,
    input  logic [47:0] cfg_origin,
    input  logic [47:0] cfg_scale,
    input  logic        cfg_sort,

    input  logic        in_valid,
    input  logic [95:0] in_bounds,
    input  logic [10:0] in_index,

    output logic        run_valid,
    input  logic        run_ready,
    output logic [29:0] run_key,
    output logic [10:0] run_index,

    output logic        sts_busy,
    output logic [15:0] sts_stalls,

    input  logic        mem_req,
    input  logic        mem_we,
    input  logic [1:0]  mem_sel,
    input  logic [7:0]  mem_addr,
    input  logic [63:0] mem_wdata,
    output logic        mem_ack,
    output logic [63:0] mem_rdata,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int WIDTH  = (BUCKETS > 64) ? 7 : (BUCKETS > 32) ? 6 : 5;
    localparam int PASSES = (30 + WIDTH - 1) / WIDTH;
    localparam int STEPS  = 8;
    localparam int GROUP  = BUCKETS / STEPS;

    logic clk;
    logic rst_n;

    assign clk = core_clk;

    // Scan insertion stitches the chains, so the RTL leaves scan_in open.
    assign scan_out = 8'd0;

    // -----------------------------------------------------------------------
    // Input pin registers
    // -----------------------------------------------------------------------

    logic        cfg_load_q;
    logic        cfg_sort_q;
    logic [47:0] cfg_origin_q;
    logic [47:0] cfg_scale_q;
    logic        in_valid_q;
    logic [95:0] in_bounds_q;
    logic [10:0] in_index_q;
    logic        run_ready_q;

    always_ff @(posedge clk) begin
        rst_n <= core_rst_n;
    end

    // The pin registers take the reset straight from the pin, so a request in
    // the first cycle after reset is kept while the rest of the slice leaves
    // reset one cycle later.
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            cfg_load_q  <= 1'b0;
            cfg_sort_q  <= 1'b0;
            in_valid_q  <= 1'b0;
            run_ready_q <= 1'b0;
        end else begin
            cfg_load_q  <= cfg_load;
            cfg_sort_q  <= cfg_sort;
            in_valid_q  <= in_valid;
            run_ready_q <= run_ready;
        end
    end

    always_ff @(posedge clk) begin
        cfg_origin_q <= cfg_origin;
        cfg_scale_q  <= cfg_scale;
        in_bounds_q  <= in_bounds;
        in_index_q   <= in_index;
    end

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    logic              accept;
    logic              ingest_write;
    logic [8:0]        ingest_address;
    logic              flush;
    logic [PASSES-1:0] pass;
    logic              hist_clear;
    logic              hist_shift;
    logic              prefix_start;
    logic              prefix_load;
    logic [1:0]        read_enable;
    logic              read_buffer;
    logic [7:0]        read_row;
    logic              write_buffer;
    logic              push;
    logic              push_last;
    logic              push_valid0;
    logic              push_valid1;
    logic [1:0]        queue_count;
    logic              queue_valid;
    logic              queue_pop;
    logic              run_take;
    logic              stall;
    logic              pass_done;
    logic              idle;
    logic              key_valid;
    logic [29:0]       key;
    logic [10:0]       key_index;

    slice_control #(
        .PASSES (PASSES),
        .STEPS  (STEPS)
    ) u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_load       (cfg_load_q),
        .cfg_sort       (cfg_sort_q),
        .in_valid       (in_valid_q),
        .key_valid      (key_valid),
        .run_ready      (run_ready_q),
        .accept         (accept),
        .ingest_write   (ingest_write),
        .ingest_address (ingest_address),
        .flush          (flush),
        .pass           (pass),
        .hist_clear     (hist_clear),
        .hist_shift     (hist_shift),
        .prefix_start   (prefix_start),
        .prefix_load    (prefix_load),
        .read_enable    (read_enable),
        .read_buffer    (read_buffer),
        .read_row       (read_row),
        .write_buffer   (write_buffer),
        .push           (push),
        .push_last      (push_last),
        .push_valid0    (push_valid0),
        .push_valid1    (push_valid1),
        .queue_count    (queue_count),
        .queue_valid    (queue_valid),
        .queue_pop      (queue_pop),
        .run_take       (run_take),
        .stall          (stall),
        .pass_done      (pass_done),
        .idle           (idle),
        .sts_busy       (sts_busy),
        .sts_stalls     (sts_stalls)
    );

    // -----------------------------------------------------------------------
    // Key pipeline
    // -----------------------------------------------------------------------

    logic        coords_valid;
    logic [29:0] coords;
    logic [10:0] coords_index;

    slice_quantizer u_quantizer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (cfg_load_q),
        .origin     (cfg_origin_q),
        .scale      (cfg_scale_q),
        .in_valid   (accept),
        .in_bounds  (in_bounds_q),
        .in_index   (in_index_q),
        .out_valid  (coords_valid),
        .out_coords (coords),
        .out_index  (coords_index)
    );

    slice_key_walk u_key_walk (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (coords_valid),
        .in_coords (coords),
        .in_index  (coords_index),
        .out_valid (key_valid),
        .out_key   (key),
        .out_index (key_index)
    );

    // -----------------------------------------------------------------------
    // Buffers
    // -----------------------------------------------------------------------

    logic [1:0]       write_enable;
    logic [1:0][7:0]  write_row;
    logic [1:0][40:0] write_record;
    logic [1:0][40:0] read_data;
    logic             memory_enable;
    logic             memory_write;
    logic [1:0]       memory_select;
    logic [7:0]       memory_row;
    logic [63:0]      memory_data;
    logic [63:0]      memory_read_data;

    slice_buffers u_buffers (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .ingest_write     (ingest_write),
        .ingest_address   (ingest_address),
        .ingest_record    ({key_index, key}),
        .read_enable      (read_enable),
        .read_buffer      (read_buffer),
        .read_row         (read_row),
        .write_enable     (write_enable),
        .write_buffer     (write_buffer),
        .write_row        (write_row),
        .write_record     (write_record),
        .memory_enable    (memory_enable),
        .memory_write     (memory_write),
        .memory_select    (memory_select),
        .memory_row       (memory_row),
        .memory_data      (memory_data),
        .read_data        (read_data),
        .memory_read_data (memory_read_data)
    );

    slice_memory_access u_memory_access (
        .clk              (clk),
        .rst_n            (rst_n),
        .pin_rst_n        (core_rst_n),
        .scan_en          (scan_en),
        .mem_req          (mem_req),
        .mem_we           (mem_we),
        .mem_sel          (mem_sel),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_ack          (mem_ack),
        .mem_rdata        (mem_rdata),
        .idle             (idle),
        .memory_enable    (memory_enable),
        .memory_write     (memory_write),
        .memory_select    (memory_select),
        .memory_row       (memory_row),
        .memory_data      (memory_data),
        .memory_read_data (memory_read_data)
    );

    // -----------------------------------------------------------------------
    // Scatter
    // -----------------------------------------------------------------------

    logic        head_last;
    logic        head_valid0;
    logic        head_valid1;
    logic [40:0] head_record0;
    logic [40:0] head_record1;

    slice_read_queue u_read_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .scan_en      (scan_en),
        .push         (push),
        .push_last    (push_last),
        .push_valid0  (push_valid0),
        .push_valid1  (push_valid1),
        .push_record0 (read_data[0]),
        .push_record1 (read_data[1]),
        .pop          (queue_pop),
        .head_valid   (queue_valid),
        .head_last    (head_last),
        .head_valid0  (head_valid0),
        .head_valid1  (head_valid1),
        .head_record0 (head_record0),
        .head_record1 (head_record1),
        .count        (queue_count)
    );

    logic               pair_valid;
    logic               pair_last;
    logic               pair_valid0;
    logic               pair_valid1;
    logic [40:0]        pair_record0;
    logic [40:0]        pair_record1;
    logic [BUCKETS-1:0] pair_select0;
    logic [BUCKETS-1:0] pair_select1;
    logic               pair_same;
    logic [WIDTH-1:0]   pair_next0;
    logic [WIDTH-1:0]   pair_next1;

    slice_digit_decode #(
        .BUCKETS (BUCKETS),
        .WIDTH   (WIDTH),
        .PASSES  (PASSES)
    ) u_digit_decode (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .scan_en      (scan_en),
        .advance      (~stall),
        .pass         (pass),
        .head_valid   (queue_valid),
        .head_last    (head_last),
        .head_valid0  (head_valid0),
        .head_valid1  (head_valid1),
        .head_record0 (head_record0),
        .head_record1 (head_record1),
        .out_valid    (pair_valid),
        .out_last     (pair_last),
        .out_valid0   (pair_valid0),
        .out_valid1   (pair_valid1),
        .out_record0  (pair_record0),
        .out_record1  (pair_record1),
        .out_select0  (pair_select0),
        .out_select1  (pair_select1),
        .out_same     (pair_same),
        .out_next0    (pair_next0),
        .out_next1    (pair_next1)
    );

    logic [GROUP*9-1:0] hist_window;
    logic [GROUP*9-1:0] prefix_offsets;

    slice_offset_update #(
        .BUCKETS (BUCKETS),
        .GROUP   (GROUP)
    ) u_offset_update (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .scan_en      (scan_en),
        .load         (prefix_load),
        .load_offsets (prefix_offsets),
        .in_valid     (pair_valid),
        .in_last      (pair_last),
        .in_valid0    (pair_valid0),
        .in_valid1    (pair_valid1),
        .in_record0   (pair_record0),
        .in_record1   (pair_record1),
        .in_select0   (pair_select0),
        .in_select1   (pair_select1),
        .in_same      (pair_same),
        .stall        (stall),
        .pass_done    (pass_done),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_record (write_record)
    );

    // -----------------------------------------------------------------------
    // Histogram and prefix
    // -----------------------------------------------------------------------

    logic             count0;
    logic             count1;
    logic [WIDTH-1:0] digit0;
    logic             pair_counted;

    // Ingest counts the first digit of each key as it is written; a scatter
    // counts the next digit of each record as its pair leaves the decode.
    assign pair_counted = pair_valid & ~stall;
    assign count0       = ingest_write | (pair_counted & pair_valid0);
    assign count1       = pair_counted & pair_valid1;
    assign digit0       = ingest_write ? key[WIDTH-1:0] : pair_next0;

    slice_histogram #(
        .BUCKETS (BUCKETS),
        .WIDTH   (WIDTH),
        .GROUP   (GROUP)
    ) u_histogram (
        .clk     (clk),
        .scan_en (scan_en),
        .clear   (hist_clear),
        .shift   (hist_shift),
        .count0  (count0),
        .digit0  (digit0),
        .count1  (count1),
        .digit1  (pair_next1),
        .window  (hist_window)
    );

    slice_prefix #(
        .GROUP (GROUP)
    ) u_prefix (
        .clk     (clk),
        .scan_en (scan_en),
        .start   (prefix_start),
        .shift   (hist_shift),
        .window  (hist_window),
        .load    (prefix_load),
        .offsets (prefix_offsets)
    );

    // -----------------------------------------------------------------------
    // Run output pin registers
    // -----------------------------------------------------------------------

    logic [40:0] run_record;
    logic        run_clk;

    // A run read touches one bank, and the other bank's read data is zero.
    assign run_record = read_data[0] | read_data[1];

    always_ff @(posedge clk) begin
        if (!rst_n)
            run_valid <= 1'b0;
        else
            run_valid <= run_take;
    end

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_take),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
        run_key   <= run_record[29:0];
        run_index <= run_record[40:30];
    end

endmodule
