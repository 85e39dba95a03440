// ---------------------------------------------------------------------------
// bvh_builder_tb.sv : self-checking bench of the BVH builder top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bvh_builder_tb;

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    localparam int    MAX_BEATS      = 8192;
    localparam int    MAX_NODES      = 8192;
    localparam int    MAX_BATCHES    = 64;
    localparam int    BATCH_LIMIT    = 6200;
    localparam int    SETUP_LOW      = 4;
    localparam int    AHB_TIMEOUT    = 4000;
    localparam int    POLL_LIMIT     = 40;
    localparam int    LONG_BATCH     = 66000;
    localparam real   FAB_PERIOD     = 2.5;
    localparam real   TCK_PERIOD     = 40.0;
    localparam real   RESET_MIN_NS   = 160.0;
    localparam string CASE_DIR       = "tests/cases/";

    localparam logic [31:0] ID_VALUE = 32'h4256_4801;

    // register offsets
    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CTRL         = 8'h04;
    localparam logic [7:0] REG_STATUS       = 8'h08;
    localparam logic [7:0] REG_ERROR        = 8'h0C;
    localparam logic [7:0] REG_BATCHES      = 8'h10;
    localparam logic [7:0] REG_BATCH_CYCLES = 8'h14;
    localparam logic [7:0] REG_NODES        = 8'h18;
    localparam logic [7:0] REG_REJECTS      = 8'h1C;
    localparam logic [7:0] REG_STALLS0      = 8'h20;

    // AHB-Lite transfer types
    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_BUSY   = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ    = 2'b11;

    // test port instructions and codes
    localparam logic [3:0] IR_BYPASS   = 4'b1111;
    localparam logic [3:0] IR_SET_ADDR = 4'b1110;
    localparam logic [3:0] IR_SET_DATA = 4'b1100;
    localparam logic [1:0] REQ_CHECK   = 2'b00;
    localparam logic [1:0] REQ_READ    = 2'b01;
    localparam logic [1:0] REQ_WRITE   = 2'b10;
    localparam logic [1:0] ST_BUSY     = 2'b01;
    localparam logic [1:0] ST_OKAY     = 2'b10;
    localparam logic [1:0] ST_RESET    = 2'b11;

    // beat kinds of the framing plan
    localparam int KIND_DISCARD    = 0;
    localparam int KIND_HEADER     = 1;
    localparam int KIND_REJECT     = 2;
    localparam int KIND_PRIM       = 3;
    localparam int KIND_PRIM_FRAME = 4;
    localparam int KIND_PROBE      = 5;

    // -----------------------------------------------------------------------
    // Clocks, resets and ports
    // -----------------------------------------------------------------------
    logic [3:0]   ir_now       = 4'b1111;
    int           update_count = 0;
    real          period_ns  = 1.176;
    logic         core_clk   = 1'b0;
    logic         fab_clk    = 1'b0;
    logic         tck        = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         fab_rst_n  = 1'b0;
    logic         tck_rst_n  = 1'b0;

    logic         prim_valid = 1'b0;
    logic         prim_ready;
    logic         prim_first = 1'b0;
    logic [127:0] prim_data  = '0;
    logic         node_valid;
    logic         node_ready = 1'b1;
    logic         node_first;
    logic         node_last;
    logic [255:0] node_data;
    logic         ahb_hsel   = 1'b0;
    logic [7:0]   ahb_haddr  = '0;
    logic [1:0]   ahb_htrans = HTRANS_IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize  = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         tp_tms     = 1'b1;
    logic         tp_tdi     = 1'b0;
    logic         tp_tdo;
    logic         scan_en    = 1'b0;
    logic [9:0]   scan_in    = '0;
    logic [9:0]   scan_out;

    logic         pin_core_rst_n = 1'b0;
    logic         pin_prim_valid = 1'b0;
    logic         pin_prim_first = 1'b0;
    logic [127:0] pin_prim_data  = '0;
    logic         pin_node_ready = 1'b0;
    logic         pin_scan_en    = 1'b0;
    logic [9:0]   pin_scan_in    = '0;
    logic         pin_fab_rst_n  = 1'b0;
    logic         pin_ahb_hsel   = 1'b0;
    logic [7:0]   pin_ahb_haddr  = '0;
    logic [1:0]   pin_ahb_htrans = '0;
    logic         pin_ahb_hwrite = 1'b0;
    logic [2:0]   pin_ahb_hsize  = '0;
    logic [31:0]  pin_ahb_hwdata = '0;

    // kind and batch of the beat on the link, updated with it
    int           shown_kind      = KIND_DISCARD;
    int           shown_batch     = -1;
    int           beat_bits_shown = 0;
    bit           shown_last      = 1'b0;
    int           pin_shown_kind  = KIND_DISCARD;
    int           pin_shown_batch = -1;
    int           pin_bits_shown  = 0;
    bit           pin_shown_last  = 1'b0;

    // single slave, so the bus ready is the slave's own
    assign ahb_hready = ahb_hreadyout;

    bvh_builder dut (
        .core_clk      (core_clk),
        .fab_clk       (fab_clk),
        .tck           (tck),
        .core_rst_n    (pin_core_rst_n),
        .fab_rst_n     (pin_fab_rst_n),
        .tck_rst_n     (tck_rst_n),
        .prim_valid    (pin_prim_valid),
        .prim_ready    (prim_ready),
        .prim_first    (pin_prim_first),
        .prim_data     (pin_prim_data),
        .node_valid    (node_valid),
        .node_ready    (pin_node_ready),
        .node_first    (node_first),
        .node_last     (node_last),
        .node_data     (node_data),
        .ahb_hsel      (pin_ahb_hsel),
        .ahb_haddr     (pin_ahb_haddr),
        .ahb_htrans    (pin_ahb_htrans),
        .ahb_hwrite    (pin_ahb_hwrite),
        .ahb_hsize     (pin_ahb_hsize),
        .ahb_hwdata    (pin_ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .tp_tms        (tp_tms),
        .tp_tdi        (tp_tdi),
        .tp_tdo        (tp_tdo),
        .scan_en       (pin_scan_en),
        .scan_in       (pin_scan_in),
        .scan_out      (scan_out)
    );

    // Inputs reach the pins on the falling edge after the rising edge on which the bench
    // sets them, so the design never samples an input on the edge that changes it.
    always @(negedge core_clk) begin
        pin_core_rst_n <= core_rst_n;
        pin_prim_valid <= prim_valid;
        pin_prim_first <= prim_first;
        pin_prim_data  <= prim_data;
        pin_node_ready <= node_ready;
        pin_scan_en    <= scan_en;
        pin_scan_in    <= scan_in;
        pin_shown_kind <= shown_kind;
        pin_shown_batch<= shown_batch;
        pin_bits_shown <= beat_bits_shown;
        pin_shown_last <= shown_last;
    end

    always @(negedge fab_clk) begin
        pin_fab_rst_n  <= fab_rst_n;
        pin_ahb_hsel   <= ahb_hsel;
        pin_ahb_haddr  <= ahb_haddr;
        pin_ahb_htrans <= ahb_htrans;
        pin_ahb_hwrite <= ahb_hwrite;
        pin_ahb_hsize  <= ahb_hsize;
        pin_ahb_hwdata <= ahb_hwdata;
    end

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.31;
        forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    end

    initial begin
        #0.77;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // -----------------------------------------------------------------------
    // Failure reporting
    // -----------------------------------------------------------------------
    int    errors    = 0;
    string test_name = "workload";

    function automatic void fail(input string message);
        errors++;
        if (errors <= 25)
            $display("MISMATCH %0.1f ns [%s]: %s", $realtime, test_name, message);
    endfunction

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        #(3_000_000.0);
        $display("watchdog expired in test %s", test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // -----------------------------------------------------------------------
    // Case data and framing plan
    // -----------------------------------------------------------------------
    logic [131:0] beats       [0:MAX_BEATS-1];
    logic [259:0] nodes       [0:MAX_NODES-1];
    logic [223:0] batch_words [0:MAX_BATCHES-1];
    logic [31:0]  info_words  [0:3];

    int beat_total;
    int node_total;
    int batch_total;
    int reject_total;

    int beat_kind   [0:MAX_BEATS-1];
    int beat_batch  [0:MAX_BEATS-1];
    int beat_bits   [0:MAX_BEATS-1];
    int batch_head  [0:MAX_BATCHES-1];
    int batch_last  [0:MAX_BATCHES-1];
    int batch_prims [0:MAX_BATCHES-1];
    int batch_nodes [0:MAX_BATCHES-1];
    int batch_base  [0:MAX_BATCHES-1];

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic int header_fault(input logic [127:0] header);
        int bits;
        int count;
        bits  = 0;
        count = int'(header[107:96]);
        if (count == 0 || count > 2048)
            bits |= 1;
        for (int a = 0; a < 3; a++)
            if (header[48 + 16*a +: 16] < header[16*a +: 16])
                bits |= 2;
        return bits;
    endfunction

    task automatic load_case(input string name);
        string prefix;
        int    state;
        int    remaining;
        int    batch;
        int    rejects;
        int    node_sum;

        prefix = {CASE_DIR, "top_", name};
        if (!file_exists({prefix, ".prim.hex"}) || !file_exists({prefix, ".node.hex"}) ||
            !file_exists({prefix, ".batch.hex"}) || !file_exists({prefix, ".info.hex"})) begin
            $display("case files %s.* are missing", prefix);
            $display("BENCH FAIL");
            $finish;
        end
        foreach (info_words[i])
            info_words[i] = '0;
        $readmemh({prefix, ".info.hex"}, info_words);
        beat_total   = int'(info_words[0]);
        node_total   = int'(info_words[1]);
        batch_total  = int'(info_words[2]);
        reject_total = int'(info_words[3]);
        if (beat_total > MAX_BEATS || node_total > MAX_NODES || batch_total > MAX_BATCHES) begin
            $display("case %s is larger than the bench's arrays", prefix);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({prefix, ".prim.hex"}, beats, 0, beat_total - 1);
        $readmemh({prefix, ".node.hex"}, nodes, 0, node_total - 1);
        $readmemh({prefix, ".batch.hex"}, batch_words, 0, batch_total - 1);

        // framing plan of the beat stream
        state     = 0;
        remaining = 0;
        batch     = -1;
        rejects   = 0;
        for (int i = 0; i < beat_total; i++) begin
            beat_batch[i] = batch;
            beat_bits[i]  = 0;
            if (state == 1) begin
                beat_kind[i] = beats[i][128] ? KIND_PRIM_FRAME : KIND_PRIM;
                remaining--;
                if (remaining == 0) begin
                    batch_last[batch] = i;
                    state = 0;
                end
            end else if (beats[i][128]) begin
                if (header_fault(beats[i][127:0]) != 0) begin
                    beat_kind[i] = KIND_REJECT;
                    beat_bits[i] = header_fault(beats[i][127:0]);
                    rejects++;
                    state = 2;
                end else begin
                    batch++;
                    beat_kind[i]       = KIND_HEADER;
                    beat_batch[i]      = batch;
                    batch_head[batch]  = i;
                    batch_prims[batch] = int'(beats[i][107:96]);
                    remaining          = batch_prims[batch];
                    state = 1;
                end
            end else begin
                beat_kind[i] = KIND_DISCARD;
            end
        end

        // case file consistency
        if (state == 1)
            fail($sformatf("%s ends inside a batch", prefix));
        if (batch + 1 != batch_total || rejects != reject_total)
            fail($sformatf("%s: framing gives %0d batches and %0d rejects, info %0d and %0d", prefix,
                           batch + 1, rejects, batch_total, reject_total));
        node_sum = 0;
        for (int b = 0; b < batch_total; b++) begin
            batch_base[b]  = node_sum;
            batch_nodes[b] = int'(batch_words[b][63:32]);
            node_sum += batch_nodes[b];
            if (int'(batch_words[b][31:0]) != batch_prims[b])
                fail($sformatf("%s batch %0d: count %0d in the header, %0d in .batch.hex", prefix, b,
                               batch_prims[b], batch_words[b][31:0]));
            if (batch_nodes[b] != (batch_prims[b] == 1 ? 1 : batch_prims[b] - 1))
                fail($sformatf("%s batch %0d: %0d nodes for %0d primitives", prefix, b, batch_nodes[b],
                               batch_prims[b]));
        end
        if (node_sum != node_total)
            fail($sformatf("%s: %0d nodes over the batches, %0d in .info.hex", prefix, node_sum, node_total));
        $display("case top_%s: %0d beats, %0d nodes, %0d batches, %0d rejects", name, beat_total, node_total,
                 batch_total, reject_total);
    endtask

    // -----------------------------------------------------------------------
    // Core-side monitor
    // -----------------------------------------------------------------------

    int           cycle          = 0;
    // The pin register has sampled nothing before the first edge, so the
    // outputs are judged from the second edge of a reset on.
    bit           core_rst_prev  = 1'b1;
    int           ingest_state   = 0;
    int           active_batch   = -1;
    int           node_next      = 0;
    int           node_end       = 0;
    int           header_cycle   = 0;
    int           setup_left     = 0;
    bit           hold_ready_low = 1'b0;
    bit           node_pending   = 1'b0;
    logic [257:0] node_held;
    bit           enable_clear   = 1'b0;
    bit           stop_at_last   = 1'b0;
    int           nodes_seen     = 0;
    bit           scan_shift     = 1'b0;
    bit           probe_active   = 1'b0;
    int           probes_done    = 0;

    // per-batch results and the expected register state
    int           batches_done    = 0;
    int           done_batch      = -1;
    int           done_cycles     [0:MAX_BATCHES-1];
    int           last_cycles     = 0;
    logic [31:0]  expect_batches  = '0;
    logic [31:0]  expect_nodes    = '0;
    logic [31:0]  expect_rejects  = '0;
    logic [31:0]  expect_error    = '0;
    logic [31:0]  expect_cycles   = '0;
    logic [31:0]  expect_stalls   [0:3];
    int           beats_taken     = 0;
    int           header_taken    = 0;

    initial
        foreach (expect_stalls[s])
            expect_stalls[s] = '0;

    always @(posedge core_clk) begin
        cycle++;

        // Outputs once reset has acted. A scan shift moves every register, so
        // these checks wait for the resets that follow it.
        if (!scan_shift) begin
            if (!core_rst_prev) begin
                if (prim_ready !== 1'b0)
                    fail("prim_ready high while the core is in reset");
                if (node_valid !== 1'b0)
                    fail("node_valid high while the core is in reset");
            end else if (pin_core_rst_n) begin
                if (hold_ready_low && prim_ready !== 1'b0)
                    fail($sformatf("prim_ready high before the last node of batch %0d", active_batch));
                if (setup_left > 0 && prim_ready !== 1'b0)
                    fail("prim_ready high in the first cycles of the scale setup");
                if (enable_clear && ingest_state == 0 && prim_ready !== 1'b0)
                    fail("prim_ready high for a header while CTRL.ENABLE is clear");
                if (node_pending && (node_valid !== 1'b1 || {node_first, node_last, node_data} !== node_held))
                    fail("node_valid or node bits changed before the node was accepted");
            end
        end

        if (!pin_core_rst_n) begin
            ingest_state   = 0;
            active_batch   = -1;
            node_next      = 0;
            node_end       = 0;
            setup_left     = 0;
            hold_ready_low = 1'b0;
            node_pending   = 1'b0;
            probe_active   = 1'b0;
            expect_batches = '0;
            expect_nodes   = '0;
            expect_rejects = '0;
            expect_error   = '0;
            expect_cycles  = '0;
            foreach (expect_stalls[s])
                expect_stalls[s] = '0;
        end else begin
            if (setup_left > 0)
                setup_left--;

            // primitive link
            if (pin_prim_valid === 1'b1 && prim_ready === 1'b1) begin
                beats_taken++;
                case (pin_shown_kind)
                    KIND_HEADER: begin
                        if (ingest_state == 1 || ingest_state == 3)
                            fail("header taken while a batch is in flight");
                        ingest_state = 1;
                        active_batch = pin_shown_batch;
                        node_next    = batch_base[pin_shown_batch];
                        node_end     = batch_base[pin_shown_batch] + batch_nodes[pin_shown_batch];
                        header_cycle = cycle;
                        setup_left   = SETUP_LOW;
                        header_taken++;
                    end
                    // a batch that the bench builds, whose nodes are not judged
                    KIND_PROBE: begin
                        if (ingest_state == 1 || ingest_state == 3)
                            fail("header taken while a batch is in flight");
                        ingest_state = 1;
                        active_batch = -1;
                        probe_active = 1'b1;
                        header_cycle = cycle;
                        setup_left   = SETUP_LOW;
                        header_taken++;
                    end
                    KIND_REJECT: begin
                        expect_rejects++;
                        expect_error |= pin_bits_shown;
                        ingest_state = 2;
                    end
                    KIND_PRIM, KIND_PRIM_FRAME: begin
                        if (ingest_state != 1)
                            fail("primitive taken outside ingest");
                        if (pin_shown_kind == KIND_PRIM_FRAME)
                            expect_error |= 32'h4;
                        if (pin_shown_last) begin
                            ingest_state   = 3;
                            hold_ready_low = 1'b1;
                        end
                    end
                    default: begin
                        if (ingest_state == 1 || ingest_state == 3)
                            fail("discard beat taken during ingest");
                    end
                endcase
            end

            // node link
            node_pending = 1'b0;
            if (node_valid === 1'b1 && pin_node_ready === 1'b1 && probe_active) begin
                if (node_last === 1'b1) begin
                    probes_done++;
                    probe_active   = 1'b0;
                    hold_ready_low = 1'b0;
                    ingest_state   = 0;
                end
            end else if (node_valid === 1'b1 && pin_node_ready === 1'b1) begin
                nodes_seen++;
                if (node_next >= node_end) begin
                    fail($sformatf("unexpected node first %b last %b data %h", node_first, node_last, node_data));
                end else begin
                    if ({node_last, node_first} !== nodes[node_next][257:256] ||
                        node_data !== nodes[node_next][255:0])
                        fail($sformatf("batch %0d node %0d: flags %b%b data %h, expected flags %b data %h",
                                       active_batch, node_next - batch_base[active_batch], node_last,
                                       node_first, node_data, nodes[node_next][257:256],
                                       nodes[node_next][255:0]));
                    if (node_first !== (node_next == batch_base[active_batch]) ||
                        node_last !== (node_next == node_end - 1))
                        fail($sformatf("batch %0d node %0d: node_first %b node_last %b", active_batch,
                                       node_next - batch_base[active_batch], node_first, node_last));
                    node_next++;
                    expect_nodes++;
                    if (node_next == node_end) begin
                        done_cycles[active_batch] = cycle - header_cycle;
                        last_cycles     = cycle - header_cycle;
                        expect_cycles   = last_cycles;
                        expect_batches++;
                        for (int s = 0; s < 4; s++)
                            expect_stalls[s] = batch_words[active_batch][64 + 32*s +: 32];
                        done_batch      = active_batch;
                        batches_done++;
                        hold_ready_low  = 1'b0;
                        ingest_state    = 0;
                        active_batch    = -1;
                        if (stop_at_last) begin
                            node_ready   <= 1'b0;
                            stop_at_last = 1'b0;
                        end
                    end
                end
            end else if (node_valid === 1'b1) begin
                node_pending = 1'b1;
                node_held    = {node_first, node_last, node_data};
            end
        end

        core_rst_prev = pin_core_rst_n;
    end

    // -----------------------------------------------------------------------
    // Primitive driver
    // -----------------------------------------------------------------------
    bit  send_abort      = 1'b0;
    int  gap_pct         = 0;

    task automatic core_cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    // presents one beat and returns once it is taken or the core is reset
    task automatic send_beat(input logic [131:0] beat, input int kind, input int batch, input int bits,
                             input bit last, output bit taken);
        prim_valid      = 1'b1;
        prim_first      = beat[128];
        prim_data       = beat[127:0];
        shown_kind      = kind;
        shown_batch     = batch;
        beat_bits_shown = bits;
        shown_last      = last;
        taken = 1'b0;
        forever begin
            @(posedge core_clk);
            if (prim_ready === 1'b1 && pin_core_rst_n === 1'b1) begin
                taken = 1'b1;
                break;
            end
            if (send_abort || pin_core_rst_n !== 1'b1)
                break;
        end
        prim_valid = 1'b0;
    endtask

    task automatic send_plan_beat(input int i, output bit taken);
        while (gap_pct > 0 && $urandom_range(0, 99) < gap_pct) begin
            prim_valid = 1'b0;
            core_cycles(1);
        end
        send_beat(beats[i], beat_kind[i], beat_batch[i], beat_bits[i],
                  (beat_kind[i] == KIND_PRIM || beat_kind[i] == KIND_PRIM_FRAME) && beat_batch[i] >= 0 &&
                  batch_last[beat_batch[i]] == i, taken);
    endtask

    // sends beats [first, last) of the case in order
    task automatic send_beats(input int first, input int last, output bit complete);
        bit taken;
        complete = 1'b1;
        @(posedge core_clk);
        for (int i = first; i < last; i++) begin
            send_plan_beat(i, taken);
            if (!taken) begin
                complete = 1'b0;
                break;
            end
        end
    endtask

    task automatic wait_batch_done(input int done_before, input int limit);
        int n;
        n = 0;
        while (batches_done == done_before && n < limit) begin
            core_cycles(1);
            n++;
        end
        if (n >= limit)
            fail($sformatf("batch not finished within %0d cycles (%0d of %0d nodes)", limit,
                           node_next - (active_batch >= 0 ? batch_base[active_batch] : 0),
                           active_batch >= 0 ? batch_nodes[active_batch] : 0));
    endtask

    // -----------------------------------------------------------------------
    // node_ready patterns
    // -----------------------------------------------------------------------
    // 0 high, 1 random, 2 long stalls from each header then random, 3 left to the test
    int ready_mode = 0;

    initial begin
        int hold;
        int seen_headers;
        hold = 0;
        seen_headers = 0;
        forever begin
            @(posedge core_clk);
            case (ready_mode)
                0: node_ready = 1'b1;
                1: node_ready = ($urandom_range(0, 99) < 55);
                2: begin
                    if (header_taken != seen_headers) begin
                        seen_headers = header_taken;
                        node_ready  = 1'b0;
                        hold = 5000;
                    end else if (hold > 0) begin
                        hold--;
                    end else if ($urandom_range(0, 999) < 5) begin
                        node_ready = 1'b0;
                        hold = $urandom_range(60, 400);
                    end else begin
                        node_ready = ($urandom_range(0, 99) < 70);
                    end
                end
                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    function automatic int cycles_for(input real ns, input real period);
        return $rtoi((ns + period - 0.001) / period);
    endfunction

    task automatic core_reset(input real ns);
        @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles_for(ns, period_ns)) @(posedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic fab_reset(input real ns);
        @(posedge fab_clk);
        fab_rst_n = 1'b0;
        repeat (cycles_for(ns, FAB_PERIOD)) @(posedge fab_clk);
        fab_rst_n = 1'b1;
    endtask

    task automatic tck_reset(input real ns);
        @(negedge tck);
        tck_rst_n = 1'b0;
        repeat (cycles_for(ns, TCK_PERIOD)) @(negedge tck);
        tck_rst_n = 1'b1;
        ir_now = IR_BYPASS;
    endtask

    // Power-up resets, released one domain at a time. A fork here breaks
    // the simulator's split C++ output.
    task automatic all_resets(input real ns);
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        tck_rst_n  = 1'b0;
        #(ns);
        @(negedge tck);
        tck_rst_n = 1'b1;
        ir_now    = IR_BYPASS;
        @(posedge fab_clk);
        fab_rst_n = 1'b1;
        @(posedge core_clk);
        core_rst_n = 1'b1;
    endtask

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------
    logic [31:0] ahb_rdata_last;
    bit          ahb_error_last;
    bit          ahb_dropped_last;
    int          ahb_waits_last;

    task automatic ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                input logic [2:0] size, input logic [1:0] trans);
        bit error_first;
        int n;

        ahb_dropped_last = 1'b0;
        ahb_error_last   = 1'b0;
        ahb_waits_last   = 0;
        ahb_rdata_last   = 'x;

        // address phase
        @(posedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_haddr  = addr;
        ahb_htrans = trans;
        ahb_hwrite = write;
        ahb_hsize  = size;
        n = 0;
        do begin
            @(posedge fab_clk);
            n++;
        end while (ahb_hready !== 1'b1 && n < AHB_TIMEOUT && pin_fab_rst_n === 1'b1);
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hwdata = wdata;
        if (pin_fab_rst_n !== 1'b1) begin
            ahb_dropped_last = 1'b1;
            return;
        end
        if (n >= AHB_TIMEOUT) begin
            fail($sformatf("AHB address phase to %h never taken", addr));
            return;
        end

        // data phase
        error_first = 1'b0;
        forever begin
            @(posedge fab_clk);
            if (pin_fab_rst_n !== 1'b1) begin
                ahb_dropped_last = 1'b1;
                break;
            end
            if (ahb_hreadyout === 1'b1) begin
                ahb_rdata_last = ahb_hrdata;
                ahb_error_last = (ahb_hresp === 1'b1);
                if (ahb_hresp === 1'b1 && !error_first)
                    fail($sformatf("ERROR response to %h without its first cycle", addr));
                if (ahb_hresp === 1'b0 && error_first)
                    fail($sformatf("ERROR response to %h ends with OKAY", addr));
                break;
            end
            if (error_first)
                fail($sformatf("ERROR response to %h longer than two cycles", addr));
            if (ahb_hresp === 1'b1)
                error_first = 1'b1;
            else if (ahb_hresp !== 1'b0)
                fail($sformatf("hresp unknown in a wait state of %h", addr));
            ahb_waits_last++;
            if (ahb_waits_last > AHB_TIMEOUT) begin
                fail($sformatf("AHB access to %h never completed", addr));
                break;
            end
        end
    endtask

    task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data, output bit error);
        ahb_transfer(1'b0, addr, '0, 3'd2, HTRANS_NONSEQ);
        data  = ahb_rdata_last;
        error = ahb_error_last;
    endtask

    task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, output bit error);
        ahb_transfer(1'b1, addr, data, 3'd2, HTRANS_NONSEQ);
        error = ahb_error_last;
    endtask

    task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] value;
        bit          error;
        ahb_read(addr, value, error);
        if (error || ahb_dropped_last)
            fail($sformatf("%s: read of %h got ERROR", what, addr));
        else if (value !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
    endtask

    task automatic reg_write_ok(input logic [7:0] addr, input logic [31:0] data, input string what);
        bit error;
        ahb_write(addr, data, error);
        if (error || ahb_dropped_last)
            fail($sformatf("%s: write of %h to %h got ERROR", what, data, addr));
    endtask

    task automatic reg_expect_error(input bit write, input logic [7:0] addr, input logic [2:0] size,
                                    input string what);
        ahb_transfer(write, addr, 32'hFFFF_FFFF, size, HTRANS_NONSEQ);
        if (!ahb_error_last)
            fail($sformatf("%s: access to %h size %0d got OKAY, expected ERROR", what, addr, size));
    endtask

    task automatic check_registers(input string what);
        reg_expect(REG_BATCHES, expect_batches, what);
        reg_expect(REG_BATCH_CYCLES, expect_cycles, what);
        reg_expect(REG_NODES, expect_nodes, what);
        reg_expect(REG_REJECTS, expect_rejects, what);
        reg_expect(REG_ERROR, expect_error, what);
        for (int s = 0; s < 4; s++)
            reg_expect(REG_STALLS0 + 8'(4*s), expect_stalls[s], what);
    endtask

    // -----------------------------------------------------------------------
    // Test port master
    // -----------------------------------------------------------------------
    task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
        @(negedge tck);
        tp_tms = tms;
        tp_tdi = tdi;
        @(posedge tck);
        tdo = tp_tdo;
    endtask

    task automatic tap_idle(input int n);
        bit unused;
        repeat (n) tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic tap_logic_reset();
        bit unused;
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        ir_now = IR_BYPASS;
    endtask

    task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
        bit tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < 4; k++) begin
            tap_step(k == 3, code[k], tdo);
            captured[k] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        ir_now = code;
    endtask

    task automatic select_ir(input logic [3:0] code);
        logic [3:0] captured;
        if (ir_now != code) begin
            ir_scan(code, captured);
            if (captured !== 4'b0101)
                fail($sformatf("IR captured %b, expected 0101", captured));
        end
    endtask

    // shifts a data register, stopping in Pause-DR when asked
    task automatic dr_scan(input int length, input logic [33:0] value, input bit pause,
                           output logic [33:0] captured);
        bit tdo;
        captured = '0;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < length; k++) begin
            tap_step(k == length - 1, value[k], tdo);
            captured[k] = tdo;
        end
        if (pause) begin
            tap_step(1'b0, 1'b0, tdo);
        end else begin
            tap_step(1'b1, 1'b0, tdo);
            update_count++;
            tap_step(1'b0, 1'b0, tdo);
        end
    endtask

    // Pause-DR to Exit2-DR to Update-DR to Run-Test/Idle
    task automatic dr_resume();
        bit tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        update_count++;
        tap_step(1'b0, 1'b0, tdo);
    endtask

    task automatic tp_set_addr(input int macro, input int row, input int lane, output logic [15:0] previous);
        logic [33:0] captured;
        select_ir(IR_SET_ADDR);
        dr_scan(16, {18'b0, 3'(lane), 8'(row), 5'(macro)}, 1'b0, captured);
        previous = captured[15:0];
    endtask

    task automatic tp_set_data(input logic [1:0] code, input logic [31:0] data, input bit pause,
                               output logic [1:0] status, output logic [31:0] word);
        logic [33:0] captured;
        select_ir(IR_SET_DATA);
        dr_scan(34, {data, code}, pause, captured);
        status = captured[1:0];
        word   = captured[33:2];
    endtask

    task automatic tp_poll(output logic [1:0] status, output logic [31:0] word);
        tp_set_data(REQ_CHECK, '0, 1'b0, status, word);
    endtask

    task automatic tp_wait(output logic [1:0] status, output logic [31:0] word);
        int n;
        n = 0;
        do begin
            tp_poll(status, word);
            n++;
        end while (status == ST_BUSY && n < POLL_LIMIT);
    endtask

    task automatic tp_write(input int macro, input int row, input int lane, input logic [31:0] data,
                            input string what);
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        tp_set_addr(macro, row, lane, previous);
        tp_set_data(REQ_WRITE, data, 1'b0, status, word);
        tp_wait(status, word);
        if (status !== ST_OKAY)
            fail($sformatf("%s: write to macro %0d row %0d lane %0d ends with status %b", what, macro, row,
                           lane, status));
    endtask

    task automatic tp_read(input int macro, input int row, input int lane, output logic [31:0] data,
                           input string what);
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        tp_set_addr(macro, row, lane, previous);
        tp_set_data(REQ_READ, '0, 1'b0, status, word);
        tp_wait(status, word);
        if (status !== ST_OKAY)
            fail($sformatf("%s: read of macro %0d row %0d lane %0d ends with status %b", what, macro, row,
                           lane, status));
        data = word;
    endtask

    task automatic tp_expect(input int macro, input int row, input int lane, input logic [31:0] expected,
                             input string what);
        logic [31:0] value;
        tp_read(macro, row, lane, value, what);
        if (value !== expected)
            fail($sformatf("%s: macro %0d row %0d lane %0d reads %h, expected %h", what, macro, row, lane,
                           value, expected));
    endtask

    // -----------------------------------------------------------------------
    // Batch sequences
    // -----------------------------------------------------------------------
    // sends the whole case, pausing after each batch to check the registers
    task automatic run_case(input bit check_each);
        bit complete;
        int done_before;
        int i;

        i = 0;
        while (i < beat_total) begin
            if (beat_kind[i] == KIND_HEADER && check_each) begin
                done_before = batches_done;
                send_beats(i, batch_last[beat_batch[i]] + 1, complete);
                wait_batch_done(done_before, 200000);
                check_registers($sformatf("after batch %0d", beat_batch[i]));
                i = batch_last[beat_batch[i]] + 1;
            end else begin
                send_beats(i, i + 1, complete);
                i++;
            end
        end
        done_before = batches_done;
        if (active_batch >= 0)
            wait_batch_done(done_before, 200000);
        core_cycles(40);
        if (nodes_seen < node_total)
            fail($sformatf("%0d of %0d nodes arrived", nodes_seen, node_total));
        check_registers("after the case");
    endtask

    // sends batch b of the case whole and waits for its last node
    task automatic run_batch(input int b);
        bit complete;
        int done_before;
        done_before = batches_done;
        send_beats(batch_head[b], batch_last[b] + 1, complete);
        wait_batch_done(done_before, 200000);
    endtask

    function automatic int largest_batch();
        int best;
        best = 0;
        for (int b = 1; b < batch_total; b++)
            if (batch_prims[b] > batch_prims[best])
                best = b;
        return best;
    endfunction

    task automatic read_max_stall(output int stall);
        logic [31:0] value;
        bit          error;
        stall = 0;
        for (int s = 0; s < 4; s++) begin
            ahb_read(REG_STALLS0 + 8'(4*s), value, error);
            if (error)
                fail($sformatf("STALLS%0d read got ERROR", s));
            if (value !== expect_stalls[s])
                fail($sformatf("STALLS%0d reads %0d, the model gives %0d", s, value, expect_stalls[s]));
            if (int'(value) > stall)
                stall = int'(value);
        end
    endtask

    // -----------------------------------------------------------------------
    // Throughput runs
    // -----------------------------------------------------------------------
    task automatic workload_test();
        int b;
        int stall;
        int done_before;
        bit complete;

        b = largest_batch();
        for (int i = 0; i < batch_total; i++) begin
            done_before = batches_done;
            send_beats(batch_head[i], batch_last[i] + 1, complete);
            wait_batch_done(done_before, 200000);
            check_registers($sformatf("after batch %0d", i));
            if (i == b) begin
                read_max_stall(stall);
                $display("model estimate %0d cycles", batch_words[b][223:192]);
                $display("FIGURE batch_cycles %0d", done_cycles[b]);
                $display("FIGURE scatter_stall_cycles %0d", stall);
                if (batch_prims[b] != 2048)
                    fail($sformatf("the workload batch holds %0d primitives, not 2048", batch_prims[b]));
                if (done_cycles[b] - stall > BATCH_LIMIT)
                    fail($sformatf("conflict-free batch time %0d cycles, over %0d", done_cycles[b] - stall,
                                   BATCH_LIMIT));
            end
        end
    endtask

    task automatic emitter_test();
        int stall;
        int worst;
        int done_before;
        bit complete;

        worst = -1;
        for (int i = 0; i < batch_total; i++) begin
            done_before = batches_done;
            send_beats(batch_head[i], batch_last[i] + 1, complete);
            wait_batch_done(done_before, 200000);
            check_registers($sformatf("after batch %0d", i));
            if (batch_prims[i] == 2048) begin
                read_max_stall(stall);
                $display("batch %0d: %0d cycles, %0d stall cycles, model estimate %0d", i, done_cycles[i],
                         stall, batch_words[i][223:192]);
                if (done_cycles[i] - stall > worst)
                    worst = done_cycles[i] - stall;
                if (done_cycles[i] - stall > BATCH_LIMIT)
                    fail($sformatf("batch %0d: conflict-free time %0d cycles, over %0d", i,
                                   done_cycles[i] - stall, BATCH_LIMIT));
            end
        end
        if (worst < 0)
            fail("top_emitter holds no 2048-primitive batch");
        else
            $display("FIGURE emitter_pattern_cycles %0d", worst);
        core_cycles(20);
        check_registers("after the case");
    endtask

    // -----------------------------------------------------------------------
    // Deal with slices 0 and 3 exchanged
    // -----------------------------------------------------------------------
    // No key of slices 0 and 3 in the conflict case occurs in another slice, so
    // the exchange leaves the merged order and the nodes as they are, and only
    // the stall counts of the two slices change places.
    task automatic exchanged_deal_test();
        int          b;
        int          position;
        int          source;
        int          done_before;
        bit          taken;
        logic [31:0] held;

        b = largest_batch();
        if (batch_prims[b] % 256 != 0) begin
            fail($sformatf("batch %0d holds %0d primitives, not whole rounds of four chunks", b, batch_prims[b]));
            return;
        end

        done_before = batches_done;
        @(posedge core_clk);
        send_plan_beat(batch_head[b], taken);
        for (position = 0; position < batch_prims[b] && taken; position++) begin
            if (position[7:6] == 2'd0 || position[7:6] == 2'd3)
                source = batch_head[b] + 1 + (position ^ 32'hC0);
            else
                source = batch_head[b] + 1 + position;
            send_beat(beats[source], beat_kind[source], b, 0, position == batch_prims[b] - 1, taken);
        end
        wait_batch_done(done_before, 200000);

        held = expect_stalls[0];
        expect_stalls[0] = expect_stalls[3];
        expect_stalls[3] = held;
        check_registers("batch dealt with slices 0 and 3 exchanged");
    endtask

    // -----------------------------------------------------------------------
    // Framing run
    // -----------------------------------------------------------------------
    task automatic framing_test();
        int          b;
        int          cut;
        int          done_before;
        bit          complete;
        bit          taken;
        bit          error;
        logic [31:0] value;

        run_case(1'b1);

        // clear each error bit alone
        for (int k = 0; k < 3; k++)
            if (expect_error[k]) begin
                reg_write_ok(REG_ERROR, 32'(1 << k), "ERROR clear");
                expect_error[k] = 1'b0;
                reg_expect(REG_ERROR, expect_error, "ERROR after a one-bit clear");
            end

        // core reset in mid-ingest, then stray beats and a clean batch
        b = largest_batch();
        cut = batch_head[b] + 1 + batch_prims[b] / 2;
        send_beats(batch_head[b], cut, complete);
        core_reset(RESET_MIN_NS);
        for (int i = cut; i < cut + 3 && i <= batch_last[b]; i++)
            send_beat(beats[i], KIND_DISCARD, -1, 0, 1'b0, taken);
        reg_expect(REG_ERROR, 32'h0, "ERROR after core reset and stray beats");
        done_before = batches_done;
        run_batch(b);
        check_registers("clean batch after a reset in ingest");

        // core reset while nodes are leaving
        ready_mode = 1;
        done_before = batches_done;
        send_beats(batch_head[b], batch_last[b] + 1, complete);
        while (node_next < batch_base[b] + batch_nodes[b] / 2 && node_next < node_end)
            core_cycles(1);
        core_reset(RESET_MIN_NS + 20.0);
        ready_mode = 0;
        run_batch(b);
        check_registers("clean batch after a reset in emission");
    endtask

    // -----------------------------------------------------------------------
    // Register run
    // -----------------------------------------------------------------------
    task automatic regs_test();
        logic [31:0] value;
        bit          error;
        bit          taken;
        bit          complete;
        int          done_before;
        logic [131:0] bad_header;

        // identity and reset values
        ahb_read(REG_ID, value, error);
        if (error || value !== ID_VALUE || ahb_waits_last != 0)
            fail($sformatf("ID reads %h, error %b, %0d wait states", value, error, ahb_waits_last));
        reg_expect(REG_CTRL, 32'h1, "reset value");
        reg_expect(REG_STATUS, 32'h0, "reset value");
        check_registers("reset value");

        // read-only registers ignore writes
        for (int a = 0; a <= 'h2C; a += 4)
            if (a != 'h04 && a != 'h0C)
                reg_write_ok(8'(a), 32'hFFFF_FFFF, "write to a read-only register");
        ahb_read(REG_ID, value, error);
        if (error || value !== ID_VALUE)
            fail($sformatf("ID reads %h after a write", value));
        reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
        check_registers("read-only registers after writes");

        // CTRL reserved bits and ENABLE holding the header off
        reg_write_ok(REG_CTRL, 32'hFFFF_FFFE, "CTRL clear");
        reg_expect(REG_CTRL, 32'h0, "CTRL with reserved bits written");
        enable_clear = 1'b1;
        fork
            send_beat(beats[batch_head[0]], KIND_HEADER, 0, 0, 1'b0, taken);
            begin
                core_cycles(300);
                enable_clear = 1'b0;
                reg_write_ok(REG_CTRL, 32'h1, "CTRL set");
            end
        join
        done_before = batches_done;
        send_beats(batch_head[0] + 1, batch_last[0] + 1, complete);
        reg_expect(REG_STATUS, 32'h1, "STATUS during a batch");
        reg_write_ok(REG_CTRL, 32'h0, "CTRL cleared during a batch");
        enable_clear = 1'b1;
        wait_batch_done(done_before, 200000);
        reg_expect(REG_STATUS, 32'h0, "STATUS after a batch");
        check_registers("batch completed with CTRL.ENABLE cleared");
        fork
            send_beat(beats[batch_head[1]], KIND_HEADER, 1, 0, 1'b0, taken);
            begin
                core_cycles(200);
                enable_clear = 1'b0;
                reg_write_ok(REG_CTRL, 32'h1, "CTRL set again");
            end
        join
        done_before = batches_done;
        send_beats(batch_head[1] + 1, batch_last[1] + 1, complete);
        wait_batch_done(done_before, 200000);
        check_registers("batch after CTRL.ENABLE set again");

        // rejected headers and ERROR write-one-to-clear
        bad_header = beats[batch_head[0]];
        bad_header[107:96] = 12'd0;
        send_beat(bad_header, KIND_REJECT, -1, 1, 1'b0, taken);
        bad_header = beats[batch_head[0]];
        bad_header[107:96] = 12'd2049;
        send_beat(bad_header, KIND_REJECT, -1, 1, 1'b0, taken);
        bad_header = beats[batch_head[0]];
        bad_header[63:48] = 16'd0;
        bad_header[15:0]  = 16'd1;
        send_beat(bad_header, KIND_REJECT, -1, 2, 1'b0, taken);
        send_beat(beats[batch_head[0] + 1], KIND_DISCARD, -1, 0, 1'b0, taken);
        core_cycles(20);
        check_registers("after three rejected headers");
        reg_write_ok(REG_ERROR, 32'h0, "ERROR write of zero");
        reg_expect(REG_ERROR, 32'h3, "ERROR after a write of zero");
        reg_write_ok(REG_ERROR, 32'h2, "ERROR clear of BOUNDS");
        reg_expect(REG_ERROR, 32'h1, "ERROR after clearing BOUNDS");
        reg_write_ok(REG_ERROR, 32'hFFFF_FFFF, "ERROR clear of all");
        expect_error = '0;
        reg_expect(REG_ERROR, 32'h0, "ERROR after clearing all");
        done_before = batches_done;
        run_batch(2);
        check_registers("batch after rejected headers");

        // error responses
        reg_expect_error(1'b0, REG_CTRL, 3'd0, "byte read");
        reg_expect_error(1'b0, REG_CTRL, 3'd1, "halfword read");
        reg_expect_error(1'b0, REG_ID, 3'd3, "doubleword read");
        reg_expect_error(1'b1, REG_CTRL, 3'd1, "halfword write");
        reg_expect_error(1'b0, 8'h05, 3'd2, "unaligned read");
        reg_expect_error(1'b1, 8'h06, 3'd2, "unaligned write");
        reg_expect_error(1'b0, 8'h30, 3'd2, "read above 0x2C");
        reg_expect_error(1'b1, 8'h30, 3'd2, "write above 0x2C");
        reg_expect_error(1'b0, 8'hFC, 3'd2, "read at 0xFC");
        reg_expect(REG_CTRL, 32'h1, "CTRL after refused writes");

        // IDLE and BUSY transfers
        ahb_transfer(1'b0, REG_CTRL, '0, 3'd2, HTRANS_IDLE);
        if (ahb_error_last || ahb_waits_last != 0)
            fail($sformatf("IDLE transfer: error %b, %0d wait states", ahb_error_last, ahb_waits_last));
        ahb_transfer(1'b1, REG_CTRL, 32'h0, 3'd2, HTRANS_BUSY);
        if (ahb_error_last || ahb_waits_last != 0)
            fail($sformatf("BUSY transfer: error %b, %0d wait states", ahb_error_last, ahb_waits_last));
        ahb_transfer(1'b0, 8'h30, '0, 3'd2, HTRANS_IDLE);
        if (ahb_error_last || ahb_waits_last != 0)
            fail("IDLE transfer above 0x2C was answered with ERROR or wait states");
        reg_expect(REG_CTRL, 32'h1, "CTRL after a BUSY write");

        // a SEQ transfer is answered like NONSEQ
        ahb_transfer(1'b0, REG_ID, '0, 3'd2, HTRANS_SEQ);
        if (ahb_error_last || ahb_rdata_last !== ID_VALUE)
            fail("SEQ read of ID failed");

        // core register during core reset
        fork
            core_reset(400.0);
            begin
                #(120.0);
                reg_expect_error(1'b0, REG_CTRL, 3'd2, "CTRL read during core reset");
                reg_expect_error(1'b1, REG_CTRL, 3'd2, "CTRL write during core reset");
                reg_expect_error(1'b0, REG_BATCHES, 3'd2, "BATCHES read during core reset");
                ahb_read(REG_ID, value, error);
                if (error || value !== ID_VALUE || ahb_waits_last != 0)
                    fail("ID read during core reset not OKAY without wait states");
            end
        join
        #(100.0);
        reg_expect(REG_CTRL, 32'h1, "CTRL after core reset");
        reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
        check_registers("counters after core reset");

        // batch held past 2^16 cycles by node_ready
        ready_mode = 3;
        node_ready = 1'b0;
        done_before = batches_done;
        send_beats(batch_head[3], batch_last[3] + 1, complete);
        core_cycles(LONG_BATCH);
        node_ready = 1'b1;
        wait_batch_done(done_before, 200000);
        ready_mode = 0;
        if (last_cycles <= LONG_BATCH)
            fail($sformatf("held batch took %0d cycles, not over %0d", last_cycles, LONG_BATCH));
        check_registers("batch held past 2^16 cycles");
    endtask

    // -----------------------------------------------------------------------
    // Test port run
    // -----------------------------------------------------------------------
    task automatic testport_test();
        logic [3:0]  ir_captured;
        logic [33:0] captured;
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        logic [31:0] value;
        logic [31:0] written [0:24];
        int          rows [0:24];
        int          lanes [0:24];
        int          lane_count;
        bit          complete;
        bit          error;
        int          done_before;

        // instruction register and bypass
        tap_logic_reset();
        ir_scan(IR_BYPASS, ir_captured);
        if (ir_captured !== 4'b0101)
            fail($sformatf("IR captures %b, expected 0101", ir_captured));
        dr_scan(10, 34'h2CD, 1'b0, captured);
        if (captured[9:0] !== 10'(34'h2CD << 1))
            fail($sformatf("BYPASS is not a one-bit delay: %b out for %b in", captured[9:0], 10'h2CD));
        ir_scan(4'b0000, ir_captured);
        dr_scan(6, 34'h2B, 1'b0, captured);
        if (captured[5:0] !== 6'(34'h2B << 1))
            fail($sformatf("unknown instruction 0000 is not BYPASS: %b out", captured[5:0]));
        ir_now = 4'b0000;

        // address register capture
        tp_set_addr(3, 200, 1, previous);
        if (previous !== 16'h0)
            fail($sformatf("SET_ADDR captures %h after TAP reset, expected 0", previous));
        tp_set_addr(17, 5, 2, previous);
        if (previous !== {3'd1, 8'd200, 5'd3})
            fail($sformatf("SET_ADDR captures %h, expected the previous address %h", previous,
                           {3'd1, 8'd200, 5'd3}));
        tp_poll(status, word);
        if (status !== ST_OKAY)
            fail($sformatf("idle poll returns status %b", status));

        // a lane of every macro
        for (int m = 0; m < 25; m++) begin
            lane_count = m < 16 ? 2 : (m < 24 ? 4 : 8);
            rows[m]    = $urandom_range(0, m == 24 ? 63 : 255);
            lanes[m]   = $urandom_range(0, lane_count - 1);
            written[m] = $urandom();
            tp_write(m, rows[m], lanes[m], written[m], "lane write");
        end
        for (int m = 0; m < 25; m++)
            tp_expect(m, rows[m], lanes[m], written[m], "lane read back");

        // lane read-modify-write
        for (int l = 0; l < 4; l++)
            tp_write(18, 9, l, 32'h1111_1111 * (l + 1), "bounds lanes");
        tp_write(18, 9, 2, 32'hA5A5_0F0F, "one bounds lane");
        for (int l = 0; l < 4; l++)
            tp_expect(18, 9, l, l == 2 ? 32'hA5A5_0F0F : 32'h1111_1111 * (l + 1), "lane after a lane write");
        tp_write(6, 40, 0, 32'hDEAD_0000, "slice lane 0");
        tp_write(6, 40, 1, 32'h0000_BEEF, "slice lane 1");
        tp_expect(6, 40, 0, 32'hDEAD_0000, "slice lane 0 after lane 1 write");
        tp_write(24, 11, 5, 32'h5555_AAAA, "node lane 5");
        tp_write(24, 11, 6, 32'h3333_CCCC, "node lane 6");
        tp_expect(24, 11, 5, 32'h5555_AAAA, "node lane 5 after lane 6 write");

        // row and lane modulo, macros above 24
        tp_write(24, 64 + 13, 8 - 8 + 3, 32'h0BAD_F00D, "node row 77");
        tp_expect(24, 13, 3, 32'h0BAD_F00D, "node row 77 read at row 13");
        tp_write(5, 21, 3, 32'h7777_0001, "slice lane 3");
        tp_expect(5, 21, 1, 32'h7777_0001, "slice lane 3 read at lane 1");
        tp_write(20, 22, 6, 32'h6666_0002, "bounds lane 6");
        tp_expect(20, 22, 2, 32'h6666_0002, "bounds lane 6 read at lane 2");
        tp_write(9, 30, 0, 32'h9999_0009, "macro 9");
        tp_write(1, 30, 0, 32'h1111_0001, "macro 1");
        tp_write(17, 30, 0, 32'h1717_0017, "macro 17");
        tp_write(24, 30, 0, 32'h2424_0024, "macro 24");
        tp_write(25, 30, 0, 32'hFFFF_FFFF, "macro 25");
        tp_write(31, 30, 0, 32'hFFFF_FFFF, "macro 31");
        for (int m = 25; m < 32; m++)
            tp_expect(m, 30, 0, 32'h0, "macro above 24");
        tp_expect(9, 30, 0, 32'h9999_0009, "macro 9 after writes above 24");
        tp_expect(1, 30, 0, 32'h1111_0001, "macro 1 after writes above 24");
        tp_expect(17, 30, 0, 32'h1717_0017, "macro 17 after writes above 24");
        tp_expect(24, 30, 0, 32'h2424_0024, "macro 24 after writes above 24");

        // requests while a batch is held up
        tp_write(16, 50, 0, 32'h0000_0050, "location A");
        tp_write(16, 51, 0, 32'h0000_0051, "location B");
        ready_mode = 3;
        node_ready = 1'b0;
        done_before = batches_done;
        send_beats(batch_head[0], batch_last[0] + 1, complete);
        tp_set_addr(16, 50, 0, previous);
        tp_set_data(REQ_WRITE, 32'hAAAA_0050, 1'b0, status, word);
        tp_poll(status, word);
        if (status !== ST_BUSY)
            fail($sformatf("request during a batch: status %b, expected busy", status));
        reg_expect(REG_STATUS, 32'h3, "STATUS with a batch and a request pending");
        tp_set_addr(16, 51, 0, previous);
        tp_set_data(REQ_WRITE, 32'hBBBB_0051, 1'b0, status, word);
        tp_poll(status, word);
        if (status !== ST_BUSY)
            fail($sformatf("second request: status %b, expected busy", status));
        node_ready = 1'b1;
        wait_batch_done(done_before, 200000);
        tp_wait(status, word);
        if (status !== ST_OKAY)
            fail($sformatf("held request: status %b after the batch", status));
        tp_expect(16, 50, 0, 32'hAAAA_0050, "request served after the batch");
        tp_expect(16, 51, 0, 32'h0000_0051, "request given while one was pending");
        check_registers("after the held batch");

        // read pending across back-to-back batches
        node_ready = 1'b0;
        done_before = batches_done;
        fork
            begin
                send_beats(batch_head[0], batch_last[0] + 1, complete);
                stop_at_last = 1'b1;
                send_beats(batch_head[1], batch_last[1] + 1, complete);
            end
            begin
                core_cycles(batch_prims[0] + 40);
                tp_set_addr(16, 0, 1, previous);
                tp_set_data(REQ_READ, '0, 1'b0, status, word);
                node_ready = 1'b1;
                wait_batch_done(done_before, 200000);
                tp_wait(status, word);
                if (status !== ST_OKAY || word !== beats[batch_head[0] + 1][63:32])
                    fail($sformatf("read pending across batches: status %b word %h, expected %h", status,
                                   word, beats[batch_head[0] + 1][63:32]));
            end
        join
        done_before = batches_done;
        node_ready = 1'b1;
        wait_batch_done(done_before, 200000);
        ready_mode = 0;
        check_registers("after back-to-back batches");

        // SRAM contents across a core reset
        tp_write(24, 7, 4, 32'hC0DE_0007, "node SRAM before reset");
        core_reset(RESET_MIN_NS);
        #(200.0);
        tp_poll(status, word);
        if (status !== ST_RESET && status !== ST_OKAY)
            fail($sformatf("first poll after an idle core reset: status %b", status));
        tp_expect(24, 7, 4, 32'hC0DE_0007, "node SRAM after core reset");
        tp_expect(6, 40, 1, 32'h0000_BEEF, "slice SRAM after core reset");

        // core reset between two polls of a pending request
        tp_write(24, 8, 0, 32'h1234_5678, "location of the cancelled write");
        ready_mode = 3;
        node_ready = 1'b0;
        send_beats(batch_head[0], batch_last[0] + 1, complete);
        tp_set_addr(24, 8, 0, previous);
        tp_set_data(REQ_WRITE, 32'h0808_0808, 1'b0, status, word);
        tp_poll(status, word);
        if (status !== ST_BUSY)
            fail($sformatf("pending request: status %b, expected busy", status));
        core_reset(200.0);
        tp_poll(status, word);
        if (status !== ST_RESET)
            fail($sformatf("poll after a 200 ns core reset: status %b, expected the reset code", status));
        tp_poll(status, word);
        if (status !== ST_RESET)
            fail($sformatf("second poll after the reset: status %b, expected the reset code", status));
        node_ready = 1'b1;
        ready_mode = 0;
        tp_write(24, 9, 0, 32'h0909_0909, "request after the reset code");
        tp_expect(24, 8, 0, 32'h1234_5678, "write cancelled by core reset");
        tp_expect(24, 9, 0, 32'h0909_0909, "read after the reset code");
        run_batch(1);
        check_registers("batch after core reset");
    endtask

    // -----------------------------------------------------------------------
    // Reset run
    // -----------------------------------------------------------------------
    // bounds bank 7 row 255 holds index 2047, which no batch of the reset runs writes
    localparam int MARK_MACRO = 23;
    localparam int MARK_ROW   = 255;
    localparam int MARK_LANE  = 3;

    task automatic tp_request_paused(input logic [1:0] code, input logic [31:0] data);
        logic [1:0]  status;
        logic [31:0] word;
        tp_set_data(code, data, 1'b1, status, word);
    endtask

    task automatic after_reset_checks(input string which, input int b, input bit send_header);
        logic [15:0] previous;
        logic [31:0] value;
        logic [1:0]  status;
        logic [31:0] word;
        bit          error;
        bit          taken;
        int          done_before;

        // AHB access, test request and header in the first cycle after the reset
        done_before = batches_done;
        fork
            begin
                if (which == "fab") begin
                    @(posedge fab_clk iff pin_fab_rst_n === 1'b1);
                    ahb_read(REG_ID, value, error);
                    if (error || value !== ID_VALUE)
                        fail("ID read in the first cycle after fabric reset");
                    ahb_read(REG_CTRL, value, error);
                    if (error || value !== 32'h1)
                        fail($sformatf("CTRL read after fabric reset: %h error %b", value, error));
                end else begin
                    wait (core_rst_n === 1'b1 && pin_fab_rst_n === 1'b1);
                    ahb_read(REG_CTRL, value, error);
                    if (!error && value !== 32'h1)
                        fail($sformatf("CTRL read in the first cycle after %s reset: %h", which, value));
                    #(60.0);
                    reg_expect(REG_CTRL, 32'h1, {"CTRL after ", which, " reset"});
                end
            end
            begin
                wait (core_rst_n === 1'b1 && tck_rst_n === 1'b1);
                if (which == "core") begin
                    dr_resume();
                end else begin
                    if (which == "tck")
                        tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
                    tp_set_data(REQ_READ, '0, 1'b0, status, word);
                end
                tp_wait(status, word);
                if (status == ST_RESET) begin
                    $display("request in the first cycle after %s reset: reset code", which);
                    tp_set_data(REQ_READ, '0, 1'b0, status, word);
                    tp_wait(status, word);
                end
                if (status !== ST_OKAY || word !== 32'h0F0F_0F0F)
                    fail($sformatf("request after %s reset: status %b word %h", which, status, word));
            end
            begin
                wait (core_rst_n === 1'b1);
                if (send_header)
                    for (int i = batch_head[b]; i <= batch_last[b]; i++)
                        send_plan_beat(i, taken);
            end
        join
        if (send_header)
            wait_batch_done(done_before, 200000);
    endtask

    // The divider step count has no reset and keeps its value through a core
    // reset. A reset in the sixteenth step leaves it at 15 for the next
    // header, which must still see prim_ready low for all 16 steps. With the
    // pin register and the reset tree, the bench starts that reset 13 cycles
    // after the header is taken, and it sweeps the cycles around it because
    // the count cannot be seen from the pins.
    localparam int SCALE_STEPS       = 16;
    localparam int SCALE_RESET_FIRST = 10;
    localparam int SCALE_RESET_LAST  = 16;
    localparam int SCALE_WATCH       = 64;

    task automatic scale_reset_test();
        bit taken;
        bit complete;
        int b;
        int done_before;
        int rise;
        int earliest;

        b = 0;
        for (int i = 1; i < batch_total; i++)
            if (batch_prims[i] < batch_prims[b])
                b = i;

        earliest = SCALE_WATCH;
        for (int delay = SCALE_RESET_FIRST; delay <= SCALE_RESET_LAST; delay++) begin
            // header, then the core reset in the scale setup
            @(posedge core_clk);
            send_beat(beats[batch_head[b]], KIND_HEADER, b, 0, 1'b0, taken);
            if (!taken)
                fail("header before the reset in the scale setup not taken");
            core_cycles(delay);
            core_reset(RESET_MIN_NS);

            // next batch, with prim_ready low through the 16 divider steps
            done_before = batches_done;
            @(posedge core_clk);
            send_beat(beats[batch_head[b]], KIND_HEADER, b, 0, 1'b0, taken);
            if (!taken)
                fail($sformatf("header after a reset %0d cycles past the last one not taken", delay));
            rise = 0;
            fork
                send_beats(batch_head[b] + 1, batch_last[b] + 1, complete);
                for (int n = 1; n <= SCALE_WATCH && rise == 0; n++) begin
                    @(posedge core_clk);
                    if (prim_ready !== 1'b0)
                        rise = n;
                end
            join
            if (rise > 0 && rise < earliest)
                earliest = rise;
            if (rise > 0 && rise <= SCALE_STEPS)
                fail($sformatf("prim_ready high %0d cycles after the header, with the reset %0d cycles past the last one",
                               rise, delay));
            wait_batch_done(done_before, 4000);
            if (batches_done == done_before)
                core_reset(RESET_MIN_NS);
        end
        $display("after a core reset in the scale setup, prim_ready rises %0d cycles after the header", earliest);
        check_registers("after the resets in the scale setup");
    endtask

    task automatic resets_test();
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        logic [31:0] value;
        bit          error;
        bit          complete;
        int          done_before;
        int          b;
        int          waits;
        int          selection;
        int          updates;
        string       which;

        b = largest_batch();
        tap_logic_reset();
        tp_write(MARK_MACRO, MARK_ROW, MARK_LANE, 32'h0F0F_0F0F, "marker word");

        // each reset alone in mid-traffic
        for (int k = 0; k < 3; k++) begin
            which = k == 0 ? "core" : (k == 1 ? "fab" : "tck");
            ready_mode = 1;
            done_before = batches_done;
            tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
            if (k == 0)
                tp_request_paused(REQ_READ, '0);
            fork
                send_beats(batch_head[b], batch_last[b] + 1, complete);
                begin
                    core_cycles($urandom_range(10, batch_prims[b] + 200));
                    if (k == 0) begin
                        core_reset(RESET_MIN_NS + 40.0);
                    end else if (k == 1) begin
                        fork
                            fab_reset(RESET_MIN_NS);
                            begin
                                ahb_read(REG_CTRL, value, error);
                                if (!ahb_dropped_last && (error || value !== 32'h1))
                                    fail($sformatf("CTRL read as fabric reset starts: %h error %b", value, error));
                            end
                        join
                    end else begin
                        tck_reset(RESET_MIN_NS);
                        tap_idle(1);
                    end
                    after_reset_checks(which, b, k == 0);
                end
            join
            if (k != 0)
                wait_batch_done(done_before, 200000);
            ready_mode = 0;
            check_registers({"after ", which, " reset"});
        end

        // minimum-length resets, alone and together, at random points
        for (int r = 0; r < 5; r++) begin
            selection = r < 3 ? (1 << r) : 7;
            ready_mode = 1;
            done_before = batches_done;
            fork
                send_beats(batch_head[b], batch_last[b] + 1, complete);
                begin
                    #($urandom_range(100, 4000) * 1.0);
                    fork
                        if (selection[0]) core_reset(RESET_MIN_NS);
                        if (selection[1]) fab_reset(RESET_MIN_NS);
                        if (selection[2]) tck_reset(RESET_MIN_NS);
                    join
                end
            join
            ready_mode = 0;
            if (!selection[0])
                wait_batch_done(done_before, 200000);
            #(100.0);
            if (selection[2])
                tap_idle(1);
            tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
            if (selection[2] && previous !== 16'h0)
                fail($sformatf("SET_ADDR after minimum resets %b captures %h, expected 0", selection[2:0], previous));
            tp_set_data(REQ_READ, '0, 1'b0, status, word);
            if (selection[2] && word !== 32'h0)
                fail($sformatf("first SET_DATA after minimum resets %b captures word %h, expected 0",
                               selection[2:0], word));
            tp_wait(status, word);
            if (status !== ST_OKAY || word !== 32'h0F0F_0F0F)
                fail($sformatf("read after minimum resets %b: status %b word %h", selection, status, word));
            run_batch(0);
            check_registers($sformatf("after minimum resets %b", selection));
        end

        // reset of each side in each cycle of an AHB access to CTRL
        ahb_write(REG_CTRL, 32'h0, error);
        waits = ahb_waits_last;
        reg_write_ok(REG_CTRL, 32'h1, "CTRL set");
        for (int side = 0; side < 2; side++)
            for (int k = 0; k <= waits + 2; k++) begin
                fork
                    ahb_write(REG_CTRL, 32'h0, error);
                    begin
                        @(posedge fab_clk);
                        repeat (k) @(posedge fab_clk);
                        if (side == 0)
                            core_reset(RESET_MIN_NS);
                        else
                            fab_reset(RESET_MIN_NS);
                    end
                join
                #(200.0);
                ahb_read(REG_CTRL, value, error);
                if (error || !(value === 32'h0 || value === 32'h1))
                    fail($sformatf("CTRL after a %s reset in cycle %0d of a write: %h error %b",
                                   side == 0 ? "core" : "fabric", k, value, error));
                reg_write_ok(REG_CTRL, 32'h1, "CTRL write after a reset in a handshake");
                reg_expect(REG_CTRL, 32'h1, "CTRL after a reset in a handshake");
                #(100.0);
                reg_expect(REG_CTRL, 32'h1, "CTRL later, no replay of the cut write");
            end

        // reset of each side in each cycle of a test-port handshake
        for (int side = 0; side < 2; side++)
            for (int k = 0; k < 14; k++) begin
                tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
                select_ir(IR_SET_DATA);
                updates = update_count;
                fork
                    tp_set_data(REQ_WRITE, 32'h5A5A_0000 + k, 1'b0, status, word);
                    begin
                        wait (update_count == updates + 1);
                        #((k < 8 ? k * period_ns * 2.0 : (k - 7) * 30.0));
                        if (side == 0)
                            core_reset(200.0);
                        else
                            tck_reset(RESET_MIN_NS);
                    end
                join
                #(100.0);
                if (side == 1)
                    tap_idle(1);
                tp_poll(status, word);
                if (side == 0 && status !== ST_RESET && (k < 8 || status !== ST_OKAY))
                    fail($sformatf("poll after a core reset in step %0d of a request: %b", k, status));
                if (side == 1 && status !== ST_OKAY)
                    fail($sformatf("poll after a TCK reset in step %0d of a request: %b", k, status));
                if (side == 1 && word !== 32'h0)
                    fail($sformatf("poll after a TCK reset in step %0d of a request: word %h, expected 0", k, word));
                if (side == 1) begin
                    tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
                    if (previous !== 16'h0)
                        fail($sformatf("SET_ADDR after a TCK reset in step %0d captures %h, expected 0", k,
                                       previous));
                end
                tp_write(MARK_MACRO, MARK_ROW, MARK_LANE, 32'h0F0F_0F0F, "marker after a reset in a handshake");
                tp_expect(MARK_MACRO, MARK_ROW, MARK_LANE, 32'h0F0F_0F0F, "marker, no replay of the cut request");
            end
        run_batch(0);
        check_registers("after the handshake resets");

        // core reset in the last divider step
        scale_reset_test();
    endtask

    // -----------------------------------------------------------------------
    // Contention run
    // -----------------------------------------------------------------------
    // IR scan that pauses after two bits and then shifts the other two
    task automatic ir_scan_paused(input logic [3:0] code, output logic [3:0] captured);
        bit tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, code[0], tdo);
        captured[0] = tdo;
        tap_step(1'b1, code[1], tdo);
        captured[1] = tdo;

        // Pause-IR twice, Exit2-IR, back to Shift-IR
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);

        tap_step(1'b0, code[2], tdo);
        captured[2] = tdo;
        tap_step(1'b1, code[3], tdo);
        captured[3] = tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        ir_now = code;
    endtask

    // DR scan that pauses after the first split bits and then shifts the rest
    task automatic dr_scan_paused(input int length, input int split, input logic [33:0] value,
                                  output logic [33:0] captured);
        bit tdo;
        captured = '0;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < split; k++) begin
            tap_step(k == split - 1, value[k], tdo);
            captured[k] = tdo;
        end

        // Pause-DR twice, Exit2-DR, back to Shift-DR
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);

        for (int k = split; k < length; k++) begin
            tap_step(k == length - 1, value[k], tdo);
            captured[k] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        update_count++;
        tap_step(1'b0, 1'b0, tdo);
    endtask

    // Capture-DR straight to Exit1-DR and Update-DR, so nothing is shifted
    task automatic dr_update_unshifted();
        bit tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        update_count++;
        tap_step(1'b0, 1'b0, tdo);
    endtask

    // Capture-IR to Exit1-IR, Pause-IR, Exit2-IR and Update-IR, so the IR takes its capture value
    task automatic ir_update_unshifted();
        bit tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        ir_now = 4'b0101;
    endtask

    task automatic tap_paths_test();
        logic [3:0]  ir_captured;
        logic [33:0] captured;
        logic [15:0] previous;
        logic [15:0] first_address;
        logic [15:0] second_address;

        first_address  = {3'd2, 8'd77, 5'd19};
        second_address = {3'd5, 8'd201, 5'd24};

        // paused IR and DR scans
        tap_logic_reset();
        ir_scan_paused(IR_SET_ADDR, ir_captured);
        if (ir_captured !== 4'b0101)
            fail($sformatf("paused IR scan captured %b, expected 0101", ir_captured));
        dr_scan_paused(16, 7, {18'b0, first_address}, captured);
        if (captured[15:0] !== 16'h0)
            fail($sformatf("paused SET_ADDR scan shifted out %h after TAP reset, expected 0", captured[15:0]));
        tp_set_addr(second_address[4:0], second_address[12:5], second_address[15:13], previous);
        if (previous !== first_address)
            fail($sformatf("address after a paused scan is %h, expected %h", previous, first_address));

        // Update-DR without a shift keeps the address
        dr_update_unshifted();
        tp_set_addr(first_address[4:0], first_address[12:5], first_address[15:13], previous);
        if (previous !== second_address)
            fail($sformatf("address after an unshifted update is %h, expected %h", previous, second_address));

        // Update-IR without a shift selects BYPASS
        ir_update_unshifted();
        dr_scan(9, 34'h1B5, 1'b0, captured);
        if (captured[8:0] !== 9'(34'h1B5 << 1))
            fail($sformatf("unshifted IR update is not BYPASS: %b out for %b in", captured[8:0], 9'h1B5));
    endtask

    // A header shown at a sweep of offsets around the rise of the request for a
    // test read of its own first bounds word. Either order is allowed, but the
    // read returns the word from before the batch or the batch's own.
    task automatic header_meets_request(input int b, input int offset, inout bit request_first,
                                        inout bit header_first);
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        logic [31:0] stored;
        logic [31:0] marker;
        int          updates;

        stored = beats[batch_head[b] + 1][31:0];
        marker = ~stored;
        tp_write(16, 0, 0, marker, "bounds word before a header meets a request");
        tp_set_addr(16, 0, 0, previous);
        select_ir(IR_SET_DATA);
        updates = update_count;
        fork
            tp_set_data(REQ_READ, '0, 1'b0, status, word);
            begin
                wait (update_count == updates + 1);
                core_cycles($rtoi(TCK_PERIOD / period_ns) + offset);
                run_batch(b);
            end
        join
        tp_wait(status, word);
        if (status !== ST_OKAY)
            fail($sformatf("read meeting a header at offset %0d ends with status %b", offset, status));
        else if (word === marker)
            request_first = 1'b1;
        else if (word === stored)
            header_first = 1'b1;
        else
            fail($sformatf("read meeting a header at offset %0d returns %h, expected %h or %h", offset,
                           word, marker, stored));
        check_registers($sformatf("batch %0d meeting a request at offset %0d", b, offset));
    endtask

    // A write waits behind a batch held by node_ready. node_ready rises lead
    // core cycles before a TCK reset, so the reset lands while the write waits,
    // while it is served or after it is done. The write may or may not take
    // effect, and the next request is served normally.
    task automatic tck_reset_meets_access(input int lead, inout logic [31:0] known);
        logic [15:0] previous;
        logic [1:0]  status;
        logic [31:0] word;
        logic [31:0] value;
        logic [31:0] cancelled;
        int          done_before;
        bit          complete;

        cancelled = 32'h7C00_0000 | 32'(lead);
        ready_mode = 3;
        node_ready = 1'b0;
        done_before = batches_done;
        send_beats(batch_head[0], batch_last[0] + 1, complete);
        tp_set_addr(MARK_MACRO, MARK_ROW, MARK_LANE, previous);
        tp_set_data(REQ_WRITE, cancelled, 1'b0, status, word);
        @(negedge tck);
        fork
            tck_reset(RESET_MIN_NS);
            begin
                core_cycles(cycles_for(TCK_PERIOD, period_ns) - lead);
                node_ready = 1'b1;
            end
        join
        ready_mode = 0;
        wait_batch_done(done_before, 200000);

        tap_idle(1);
        tp_poll(status, word);
        if (status !== ST_OKAY || word !== 32'h0)
            fail($sformatf("poll after a TCK reset %0d cycles after node_ready: status %b word %h", lead,
                           status, word));
        tp_read(MARK_MACRO, MARK_ROW, MARK_LANE, value, "word of a write cut by a TCK reset");
        if (value !== known && value !== cancelled)
            fail($sformatf("write cut by a TCK reset %0d cycles after node_ready left %h, expected %h or %h",
                           lead, value, known, cancelled));
        known = 32'h3C00_0000 | 32'(lead);
        tp_write(MARK_MACRO, MARK_ROW, MARK_LANE, known, "write after a TCK reset");
    endtask

    task automatic contention_test();
        logic [31:0] known;
        bit          request_first;
        bit          header_first;

        tap_paths_test();

        // small extents give saturated and zero scales
        for (int b = 0; b < batch_total; b++)
            run_batch(b);
        check_registers("narrow batches");

        // header and test request in the same cycle
        request_first = 1'b0;
        header_first  = 1'b0;
        for (int offset = -3; offset < 3; offset++)
            header_meets_request((offset + 3) % batch_total, offset, request_first, header_first);
        if (!request_first || !header_first)
            fail($sformatf("header sweep saw the request first %b and the header first %b, expected both",
                           request_first, header_first));

        // TCK reset around a waiting and a served request
        known = 32'h0F0F_0F0F;
        tp_write(MARK_MACRO, MARK_ROW, MARK_LANE, known, "marker word");
        for (int lead = 2; lead < 12; lead++)
            tck_reset_meets_access(lead, known);
        tp_expect(MARK_MACRO, MARK_ROW, MARK_LANE, known, "write after the last TCK reset");
        check_registers("after the TCK reset sweep");
    endtask

    // -----------------------------------------------------------------------
    // Scan run
    // -----------------------------------------------------------------------
    // scan_en opens every clock gate. Without chains (RTL and the synthesized
    // netlist) the BATCHES, NODES and REJECTS counters then count once per
    // cycle, because each adds one on every edge of its gated clock. After
    // scan insertion the same cycles shift the chains instead, and the
    // counters are not judged. Each half of the window is several times the
    // length of the fabric chain, so its ones and zeros reach scan_out[8].
    localparam int SCAN_CYCLES = 1024;

    bit scan_chains = 1'b0;

    task automatic scan_test();
        logic [31:0] value;
        bit          error;
        bit          chains_seen;

        run_batch(0);
        check_registers("before scan_en");

        // scan_en high for SCAN_CYCLES core cycles, link held off
        ready_mode  = 3;
        node_ready  = 1'b0;
        scan_shift  = 1'b1;
        chains_seen = 1'b0;
        scan_in     = '1;
        @(posedge core_clk);
        scan_en = 1'b1;
        for (int k = 0; k < SCAN_CYCLES; k++) begin
            @(posedge core_clk);
            if (k == SCAN_CYCLES / 2)
                scan_in = '0;
            if (scan_out !== 10'd0)
                chains_seen = 1'b1;
        end
        scan_en = 1'b0;
        scan_in = '0;
        core_cycles(4);

        scan_chains = chains_seen;
        if (chains_seen) begin
            $display("scan_out moved with scan_en high: chains stitched, counters not judged");
        end else begin
            reg_expect(REG_BATCHES, expect_batches + SCAN_CYCLES, "BATCHES after scan_en");
            reg_expect(REG_NODES, expect_nodes + SCAN_CYCLES, "NODES after scan_en");
            reg_expect(REG_REJECTS, expect_rejects + SCAN_CYCLES, "REJECTS after scan_en");
            ahb_read(REG_BATCH_CYCLES, value, error);
            if (error || value < expect_cycles + SCAN_CYCLES)
                fail($sformatf("BATCH_CYCLES after scan_en reads %0d, expected at least %0d", value,
                               expect_cycles + SCAN_CYCLES));
            for (int s = 0; s < 4; s++)
                reg_expect(REG_STALLS0 + 8'(4*s), expect_stalls[s], "STALLS after scan_en");
        end

        // every domain reset after scan, then a batch and a test access
        all_resets(RESET_MIN_NS);
        scan_shift = 1'b0;
        ready_mode = 0;
        #(20.0);
        tap_logic_reset();
        run_batch(1);
        check_registers("batch after scan_en");
        tp_write(24, 3, 2, 32'h5CA0_0003, "node SRAM after scan_en");
        tp_expect(24, 3, 2, 32'h5CA0_0003, "node SRAM after scan_en");
    endtask

    // -----------------------------------------------------------------------
    // Scan capture run
    // -----------------------------------------------------------------------
    // The bench builds a 75-primitive batch on the unit header: 64 points at
    // the origin (key 0) for slice 0, and 11 for slice 1, all at the origin
    // but the sixth, which sits at (32, 0, 0) and takes key 7. In the first
    // pass that pair's destinations are 4 and 10, both in bank 0, so slice 1
    // stalls once, and its last pair then waits a cycle in the read queue
    // behind the pair ahead. scan_en opens the queue's clock gates with no
    // push, so a one-cycle pulse in that cycle loads the waiting entry from
    // the idle read bus: two zero records without the last flag. The pass
    // never ends, and the zero records land at addresses 9 and 10 of buffer
    // B. The pulse is swept a cycle at a time, one batch and one core reset
    // for each, because the bench cannot see the queue.
    localparam int          CAPTURE_COUNT  = 75;
    localparam int          CAPTURE_ODD    = 69;
    localparam int          CAPTURE_DELAYS = 48;
    localparam int          CAPTURE_LIMIT  = 2000;
    localparam logic [31:0] CAPTURE_ID     = 32'h0000_0100;

    // header for a negative position
    function automatic logic [131:0] capture_beat(input int position);
        logic [131:0] beat;
        beat = '0;
        if (position < 0) begin
            beat[128]    = 1'b1;
            beat[95:48]  = {3{16'h8000}};
            beat[107:96] = 12'(CAPTURE_COUNT);
        end else begin
            beat[126:96] = 31'(CAPTURE_ID + 32'(position));
            if (position == CAPTURE_ODD) begin
                beat[15:0]  = 16'd32;
                beat[63:48] = 16'd32;
            end
        end
        return beat;
    endfunction

    // A negative delay sends the batch without the pulse.
    task automatic send_capture_batch(input int delay, output bit finished);
        bit taken;
        int done_before;
        int n;

        done_before = probes_done;
        @(posedge core_clk);
        send_beat(capture_beat(-1), KIND_PROBE, -1, 0, 1'b0, taken);
        for (int position = 0; position < CAPTURE_COUNT && taken; position++)
            send_beat(capture_beat(position), KIND_PRIM, -1, 0, position == CAPTURE_COUNT - 1, taken);
        if (!taken)
            fail("capture batch not taken");

        if (delay >= 0) begin
            core_cycles(delay);
            scan_en = 1'b1;
            @(posedge core_clk);
            scan_en = 1'b0;
        end

        n = 0;
        while (probes_done == done_before && n < CAPTURE_LIMIT) begin
            core_cycles(1);
            n++;
        end
        finished = (probes_done != done_before);
    endtask

    task automatic capture_test();
        bit finished;
        int stopped;

        if (scan_chains) begin
            $display("scan_en shifts the stitched chains, so the capture run is not judged");
            return;
        end

        // batch without the pulse
        send_capture_batch(-1, finished);
        if (!finished)
            fail("capture batch without scan_en did not finish");
        reg_expect(REG_STALLS0, 32'd0, "STALLS0 of the capture batch");
        reg_expect(REG_STALLS0 + 8'd4, 32'd1, "STALLS1 of the capture batch");
        tp_expect(7, 4, 0, 32'h8000_0000, "slice 1 buffer B address 9 (index 74, key 0)");
        tp_expect(6, 5, 0, 32'h4000_0007, "slice 1 buffer B address 10 (index 69, key 7)");
        core_reset(RESET_MIN_NS);

        // pulse sweep
        stopped = -1;
        for (int delay = 0; delay < CAPTURE_DELAYS && stopped < 0; delay++) begin
            send_capture_batch(delay, finished);
            if (!finished) begin
                stopped = delay;
                reg_expect(REG_STATUS, 32'h1, "STATUS with slice 1 stopped");
            end
            core_reset(RESET_MIN_NS);
        end

        if (stopped < 0) begin
            fail("no scan_en pulse stopped the first pass of slice 1, so its read queue kept the last pair");
        end else begin
            $display("scan_en pulse %0d cycles after the last primitive stopped the first pass of slice 1", stopped);
            tp_expect(7, 4, 0, 32'h0, "slice 1 buffer B address 9 after the capture");
            tp_expect(6, 5, 0, 32'h0, "slice 1 buffer B address 10 after the capture");
        end

        // recovery
        run_batch(2);
        check_registers("batch after the scan capture");
    endtask

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------
    initial begin
        string case_name;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        case (test_name)
            "workload", "sizes", "emitter", "merge", "framing", "random", "conflict": case_name = test_name;
            "backpressure":                  case_name = "sizes";
            "regs", "testport", "resets",
            "scan":                          case_name = "small";
            "contention":                    case_name = "narrow";
            default: begin
                $display("unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        load_case(case_name);

        // all three resets from power-up
        all_resets(RESET_MIN_NS);
        #(20.0);
        tap_logic_reset();

        case (test_name)
            "workload":     workload_test();
            "emitter":      emitter_test();
            "framing":      framing_test();
            "regs": begin
                regs_test();
                scan_test();
                capture_test();
            end
            "scan":         scan_test();
            "testport":     testport_test();
            "resets":       resets_test();
            "contention":   contention_test();
            "backpressure": begin
                ready_mode = 2;
                run_case(1'b1);
                ready_mode = 0;
            end
            "random": begin
                ready_mode = 1;
                gap_pct = 20;
                run_case(1'b1);
                gap_pct = 0;
                ready_mode = 0;
            end
            "conflict": begin
                run_case(1'b1);
                exchanged_deal_test();
            end
            default:        run_case(1'b1);
        endcase

        core_cycles(20);
        finish_bench();
    end

endmodule
