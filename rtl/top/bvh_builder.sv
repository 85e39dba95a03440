// ---------------------------------------------------------------------------
// bvh_builder.sv : Bittern-BVH builder top
// ---------------------------------------------------------------------------
module bvh_builder (
    input  logic         core_clk,
    input  logic         fab_clk,
    input  logic         tck,
    input  logic         core_rst_n,
    input  logic         fab_rst_n,
    input  logic         tck_rst_n,

    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic         prim_first,
    input  logic [127:0] prim_data,

    output logic         node_valid,
    input  logic         node_ready,
    output logic         node_first,
    output logic         node_last,
    output logic [255:0] node_data,

    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         tp_tms,
    input  logic         tp_tdi,
    output logic         tp_tdo,

    input  logic         scan_en,
    // Chains 8 and 9 and the top's own flops are stitched at scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]   scan_out
);

    // ---------------------------------------------------------------------------
    // Core reset distribution
    // ---------------------------------------------------------------------------

    // core_rst_n is registered at the pin and then once more for each unit and
    // each slice, so every unit and slice leaves reset in the same cycle. The
    // links and the other domains follow the pin registers, a cycle ahead of
    // the units. Each copy is kept, because synthesis would otherwise merge
    // flops with one input and rebuild the fanout that they split.
    localparam int RESET_INGEST  = 0;
    localparam int RESET_MERGE   = 1;
    localparam int RESET_SPLIT   = 2;
    localparam int RESET_STORE   = 3;
    localparam int RESET_EMITTER = 4;
    localparam int RESET_OUTPUT  = 5;
    localparam int RESET_REGS    = 6;
    localparam int RESET_TEST    = 7;
    localparam int RESET_MEMORY  = 8;
    localparam int RESET_STATUS  = 9;
    localparam int RESET_UNITS   = 10;

    logic         core_rst_pin_n;
    logic         prim_enable;
    logic         node_enable;
    logic [RESET_UNITS-1:0] unit_rst_n;
    logic [3:0]   slice_rst_n;

    // Pin registers
    (* keep *)
    always_ff @(posedge core_clk) begin
        core_rst_pin_n <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        prim_enable <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        node_enable <= core_rst_n;
    end

    // Unit and slice copies
    for (genvar u = 0; u < RESET_UNITS; u++) begin : g_unit_reset
        logic copy;

        (* keep *)
        always_ff @(posedge core_clk) begin
            copy <= core_rst_pin_n;
        end

        assign unit_rst_n[u] = copy;
    end

    for (genvar s = 0; s < 4; s++) begin : g_slice_reset
        logic copy;

        (* keep *)
        always_ff @(posedge core_clk) begin
            copy <= core_rst_pin_n;
        end

        assign slice_rst_n[s] = copy;
    end

    // ---------------------------------------------------------------------------
    // Register file
    // ---------------------------------------------------------------------------

    logic         reg_req;
    logic         reg_write;
    logic [5:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_error;
    logic         ctrl_enable;
    logic         status_busy;
    logic         test_pending;
    logic         event_error_count;
    logic         event_error_bounds;
    logic         event_error_frame;
    logic         event_reject;
    logic         event_node;
    logic         event_last;
    logic [31:0]  batch_cycles;
    logic [63:0]  slice_stalls;

    ahb_regfile u_ahb_regfile (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .core_rst_n    (core_rst_pin_n),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_error     (reg_error),
        .scan_en       (scan_en),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata)
    );

    core_regs u_core_regs (
        .core_clk           (core_clk),
        .core_rst_n         (unit_rst_n[RESET_REGS]),
        .fab_rst_n          (fab_rst_n),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .scan_en            (scan_en),
        .status_busy        (status_busy),
        .status_test        (test_pending),
        .event_error_count  (event_error_count),
        .event_error_bounds (event_error_bounds),
        .event_error_frame  (event_error_frame),
        .event_reject       (event_reject),
        .event_node         (event_node),
        .event_batch_done   (event_last),
        .batch_cycles       (batch_cycles),
        .slice_stalls       (slice_stalls),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .ctrl_enable        (ctrl_enable)
    );

    // ---------------------------------------------------------------------------
    // Test port
    // ---------------------------------------------------------------------------

    logic         test_req;
    logic         test_write;
    logic [4:0]   test_macro;
    logic [7:0]   test_row;
    logic [2:0]   test_lane;
    logic [31:0]  test_wdata;
    logic         test_ack;
    logic [31:0]  test_rdata;
    logic         core_idle;
    logic         mem_req;
    logic         mem_write;
    logic [4:0]   mem_macro;
    logic [7:0]   mem_row;
    logic [255:0] mem_wdata;
    logic         mem_ack;
    logic [255:0] mem_rdata;

    tap_controller u_tap_controller (
        .tck        (tck),
        .tck_rst_n  (tck_rst_n),
        .tp_tms     (tp_tms),
        .tp_tdi     (tp_tdi),
        .core_rst_n (core_rst_pin_n),
        .test_ack   (test_ack),
        .test_rdata (test_rdata),
        .scan_en    (scan_en),
        .tp_tdo     (tp_tdo),
        .test_req   (test_req),
        .test_write (test_write),
        .test_macro (test_macro),
        .test_row   (test_row),
        .test_lane  (test_lane),
        .test_wdata (test_wdata)
    );

    test_access u_test_access (
        .core_clk     (core_clk),
        .core_rst_n   (unit_rst_n[RESET_TEST]),
        .tck_rst_n    (tck_rst_n),
        .test_req     (test_req),
        .test_write   (test_write),
        .test_macro   (test_macro),
        .test_row     (test_row),
        .test_lane    (test_lane),
        .test_wdata   (test_wdata),
        .core_idle    (core_idle),
        .mem_ack      (mem_ack),
        .mem_rdata    (mem_rdata),
        .scan_en      (scan_en),
        .test_ack     (test_ack),
        .test_rdata   (test_rdata),
        .test_pending (test_pending),
        .mem_req      (mem_req),
        .mem_write    (mem_write),
        .mem_macro    (mem_macro),
        .mem_row      (mem_row),
        .mem_wdata    (mem_wdata)
    );

    // ---------------------------------------------------------------------------
    // Ingest and deal
    // ---------------------------------------------------------------------------

    logic         store_write;
    logic [10:0]  store_index;
    logic [127:0] store_data;
    logic [3:0]   slice_cfg_load;
    logic [3:0]   slice_cfg_sort;
    logic [3:0]   slice_in_valid;
    logic [383:0] slice_in_bounds;
    logic [43:0]  slice_in_index;
    logic [11:0]  batch_count;
    logic [39:0]  slice_count;
    logic         header_taken;
    logic         batch_start;
    logic         sort_start;

    ingest_deal u_ingest_deal (
        .core_clk           (core_clk),
        .core_rst_n         (unit_rst_n[RESET_INGEST]),
        .link_enable        (prim_enable),
        .scan_en            (scan_en),
        .prim_valid         (prim_valid),
        .prim_ready         (prim_ready),
        .prim_first         (prim_first),
        .prim_data          (prim_data),
        .ctrl_enable        (ctrl_enable),
        .test_pending       (test_pending),
        .batch_done         (event_last),
        .store_write        (store_write),
        .store_index        (store_index),
        .store_data         (store_data),
        .slice_cfg_load     (slice_cfg_load),
        .slice_cfg_sort     (slice_cfg_sort),
        .slice_in_valid     (slice_in_valid),
        .slice_in_bounds    (slice_in_bounds),
        .slice_in_index     (slice_in_index),
        .batch_count        (batch_count),
        .slice_count        (slice_count),
        .header_taken       (header_taken),
        .batch_start        (batch_start),
        .sort_start         (sort_start),
        .event_error_count  (event_error_count),
        .event_error_bounds (event_error_bounds),
        .event_error_frame  (event_error_frame),
        .event_reject       (event_reject)
    );

    // ---------------------------------------------------------------------------
    // Sort slices
    // ---------------------------------------------------------------------------

    logic [3:0]   run_valid;
    logic [3:0]   run_ready;
    logic [119:0] run_key;
    logic [43:0]  run_index;
    logic [3:0]   slice_busy_pin;
    logic [63:0]  slice_stalls_pin;
    logic [3:0]   slice_busy;
    logic [3:0]   slice_mem_req;
    logic         slice_mem_we;
    logic [1:0]   slice_mem_sel;
    logic [7:0]   slice_mem_addr;
    logic [63:0]  slice_mem_wdata;
    logic [3:0]   slice_mem_ack;
    logic [255:0] slice_mem_rdata;
    logic [7:0]   chain [5];

    assign chain[0] = scan_in[7:0];

    for (genvar s = 0; s < 4; s++) begin : g_slice
        sort_slice u_slice (
            .core_clk   (core_clk),
            .core_rst_n (slice_rst_n[s]),
            .cfg_load   (slice_cfg_load[s]),
            .cfg_origin (slice_in_bounds[96*s +: 48]),
            .cfg_scale  (slice_in_bounds[96*s + 48 +: 48]),
            .cfg_sort   (slice_cfg_sort[s]),
            .in_valid   (slice_in_valid[s]),
            .in_bounds  (slice_in_bounds[96*s +: 96]),
            .in_index   (slice_in_index[11*s +: 11]),
            .run_valid  (run_valid[s]),
            .run_ready  (run_ready[s]),
            .run_key    (run_key[30*s +: 30]),
            .run_index  (run_index[11*s +: 11]),
            .sts_busy   (slice_busy_pin[s]),
            .sts_stalls (slice_stalls_pin[16*s +: 16]),
            .mem_req    (slice_mem_req[s]),
            .mem_we     (slice_mem_we),
            .mem_sel    (slice_mem_sel),
            .mem_addr   (slice_mem_addr),
            .mem_wdata  (slice_mem_wdata),
            .mem_ack    (slice_mem_ack[s]),
            .mem_rdata  (slice_mem_rdata[64*s +: 64]),
            .scan_en    (scan_en),
            .scan_in    (chain[s]),
            .scan_out   (chain[s + 1])
        );
    end

    always_ff @(posedge core_clk) begin
        if (!unit_rst_n[RESET_STATUS])
            slice_busy <= '0;
        else
            slice_busy <= slice_busy_pin;
        slice_stalls <= slice_stalls_pin;
    end

    // ---------------------------------------------------------------------------
    // Merge, split level and bounds store
    // ---------------------------------------------------------------------------

    logic         freeze;
    logic         record_valid;
    logic [29:0]  record_key;
    logic [10:0]  record_index;
    logic         record_last;
    logic         fetch_valid;
    logic [10:0]  fetch_index;
    logic [4:0]   fetch_level;
    logic         fetch_last;
    logic         fetch_pending;
    logic         entry_valid;
    logic [5:0]   entry_tag;
    logic [127:0] entry_data;
    logic         bounds_write;
    logic         bounds_read;
    logic [2:0]   bounds_bank;
    logic [7:0]   bounds_row;
    logic [127:0] bounds_wdata;
    logic         bounds_done;

    run_merge u_run_merge (
        .core_clk     (core_clk),
        .core_rst_n   (unit_rst_n[RESET_MERGE]),
        .scan_en      (scan_en),
        .run_valid    (run_valid),
        .run_key      (run_key),
        .run_index    (run_index),
        .run_ready    (run_ready),
        .sort_start   (sort_start),
        .batch_count  (batch_count),
        .slice_count  (slice_count),
        .freeze       (freeze),
        .record_valid (record_valid),
        .record_key   (record_key),
        .record_index (record_index),
        .record_last  (record_last)
    );

    split_level u_split_level (
        .core_clk     (core_clk),
        .core_rst_n   (unit_rst_n[RESET_SPLIT]),
        .freeze       (freeze),
        .record_valid (record_valid),
        .record_key   (record_key),
        .record_index (record_index),
        .record_last  (record_last),
        .fetch_valid  (fetch_valid),
        .fetch_index  (fetch_index),
        .fetch_level  (fetch_level),
        .fetch_last   (fetch_last)
    );

    bounds_store u_bounds_store (
        .core_clk    (core_clk),
        .core_rst_n  (unit_rst_n[RESET_STORE]),
        .scan_en     (scan_en),
        .store_write (store_write),
        .store_index (store_index),
        .store_data  (store_data),
        .fetch_valid (fetch_valid),
        .fetch_index (fetch_index),
        .fetch_tag   ({fetch_last, fetch_level}),
        .test_write  (bounds_write),
        .test_read   (bounds_read),
        .test_bank   (bounds_bank),
        .test_row    (bounds_row),
        .test_wdata  (bounds_wdata),
        .fetch_pending (fetch_pending),
        .entry_valid (entry_valid),
        .entry_tag   (entry_tag),
        .entry_data  (entry_data),
        .test_done   (bounds_done)
    );

    // ---------------------------------------------------------------------------
    // Emitter and node output
    // ---------------------------------------------------------------------------

    logic [1:0]   close_limit;
    logic [1:0]   close_count;
    logic [255:0] node_data0;
    logic [255:0] node_data1;
    logic [255:0] node_data2;
    logic         node_write;
    logic         node_read;
    logic [5:0]   node_row;
    logic [255:0] node_wdata;
    logic         node_done;
    logic [255:0] node_rdata;
    logic         output_empty;

    emitter u_emitter (
        .core_clk    (core_clk),
        .core_rst_n  (unit_rst_n[RESET_EMITTER]),
        .scan_en     (scan_en),
        .fetch_start   (fetch_valid),
        .fetch_pending (fetch_pending),
        .entry_valid (entry_valid),
        .entry_tag   (entry_tag),
        .entry_data  (entry_data[126:0]),
        .freeze      (freeze),
        .close_limit (close_limit),
        .close_count (close_count),
        .node_data0  (node_data0),
        .node_data1  (node_data1),
        .node_data2  (node_data2)
    );

    node_output u_node_output (
        .core_clk     (core_clk),
        .core_rst_n   (unit_rst_n[RESET_OUTPUT]),
        .link_enable  (node_enable),
        .scan_en      (scan_en),
        .close_count  (close_count),
        .node_data0   (node_data0),
        .node_data1   (node_data1),
        .node_data2   (node_data2),
        .close_limit  (close_limit),
        .batch_count  (batch_count),
        .node_valid   (node_valid),
        .node_ready   (node_ready),
        .node_first   (node_first),
        .node_last    (node_last),
        .node_data    (node_data),
        .test_write   (node_write),
        .test_read    (node_read),
        .test_row     (node_row),
        .test_wdata   (node_wdata),
        .test_done    (node_done),
        .test_rdata   (node_rdata),
        .output_empty (output_empty),
        .event_node   (event_node),
        .event_last   (event_last)
    );

    // ---------------------------------------------------------------------------
    // Memory access and batch status
    // ---------------------------------------------------------------------------

    memory_access u_memory_access (
        .core_clk        (core_clk),
        .core_rst_n      (unit_rst_n[RESET_MEMORY]),
        .mem_req         (mem_req),
        .mem_write       (mem_write),
        .mem_macro       (mem_macro),
        .mem_row         (mem_row),
        .mem_wdata       (mem_wdata),
        .mem_ack         (mem_ack),
        .mem_rdata       (mem_rdata),
        .slice_mem_req   (slice_mem_req),
        .slice_mem_we    (slice_mem_we),
        .slice_mem_sel   (slice_mem_sel),
        .slice_mem_addr  (slice_mem_addr),
        .slice_mem_wdata (slice_mem_wdata),
        .slice_mem_ack   (slice_mem_ack),
        .slice_mem_rdata (slice_mem_rdata),
        .bounds_write    (bounds_write),
        .bounds_read     (bounds_read),
        .bounds_bank     (bounds_bank),
        .bounds_row      (bounds_row),
        .bounds_wdata    (bounds_wdata),
        .bounds_done     (bounds_done),
        .bounds_rdata    (entry_data),
        .node_write      (node_write),
        .node_read       (node_read),
        .node_row        (node_row),
        .node_wdata      (node_wdata),
        .node_done       (node_done),
        .node_rdata      (node_rdata)
    );

    batch_monitor u_batch_monitor (
        .core_clk      (core_clk),
        .core_rst_n    (unit_rst_n[RESET_STATUS]),
        .header_taken  (header_taken),
        .batch_start   (batch_start),
        .last_accepted (event_last),
        .output_empty  (output_empty),
        .slice_busy    (slice_busy),
        .status_busy   (status_busy),
        .core_idle     (core_idle),
        .batch_cycles  (batch_cycles)
    );

    // ---------------------------------------------------------------------------
    // Scan
    // ---------------------------------------------------------------------------

    assign scan_out = {2'b00, chain[4]};

endmodule
