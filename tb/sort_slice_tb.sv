// ---------------------------------------------------------------------------
// sort_slice_tb.sv : self-checking bench of one sort slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sort_slice_tb;

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------
    localparam int    BUCKETS       = 64;
    localparam int    DIGIT_BITS    = $clog2(BUCKETS);
    localparam int    PASSES        = (30 + DIGIT_BITS - 1) / DIGIT_BITS;
    localparam int    MAX_BATCHES   = 256;
    localparam int    MAX_RECORDS   = 32768;
    localparam int    ACK_LIMIT     = 4;
    localparam int    LATE_RECORDS  = 4;
    localparam int    BUSY_FALL     = 4;
    localparam int    SORT_TIMEOUT  = 20000;
    localparam int    IDLE_WINDOW   = 64;
    localparam real   RESET_MIN_NS  = 160.0;
    localparam string CASE_DIR      = "tests/cases/";

    // -----------------------------------------------------------------------
    // Clock, reset and ports
    // -----------------------------------------------------------------------
    real         period_ns = 1.176;
    logic        core_clk  = 1'b0;
    logic        core_rst_n = 1'b0;

    logic        cfg_load   = 1'b0;
    logic [47:0] cfg_origin = '0;
    logic [47:0] cfg_scale  = '0;
    logic        cfg_sort   = 1'b0;
    logic        in_valid   = 1'b0;
    logic [95:0] in_bounds  = '0;
    logic [10:0] in_index   = '0;
    logic        run_valid;
    logic        run_ready  = 1'b1;
    logic [29:0] run_key;
    logic [10:0] run_index;
    logic        sts_busy;
    logic [15:0] sts_stalls;
    logic        mem_req    = 1'b0;
    logic        mem_we     = 1'b0;
    logic [1:0]  mem_sel    = '0;
    logic [7:0]  mem_addr   = '0;
    logic [63:0] mem_wdata  = '0;
    logic        mem_ack;
    logic [63:0] mem_rdata;
    logic        scan_en    = 1'b0;
    logic [7:0]  scan_in    = '0;
    logic [7:0]  scan_out;

    logic         pin_core_rst_n = 1'b0;
    logic         pin_cfg_load   = '0;
    logic [47:0]  pin_cfg_origin = '0;
    logic [47:0]  pin_cfg_scale  = '0;
    logic         pin_cfg_sort   = '0;
    logic         pin_in_valid   = '0;
    logic [95:0]  pin_in_bounds  = '0;
    logic [10:0]  pin_in_index   = '0;
    logic         pin_run_ready  = '0;
    logic         pin_mem_req    = '0;
    logic         pin_mem_we     = '0;
    logic [1:0]   pin_mem_sel    = '0;
    logic [7:0]   pin_mem_addr   = '0;
    logic [63:0]  pin_mem_wdata  = '0;
    logic         pin_scan_en    = '0;
    logic [7:0]   pin_scan_in    = '0;

    sort_slice dut (
        .core_clk   (core_clk),
        .core_rst_n (pin_core_rst_n),
        .cfg_load   (pin_cfg_load),
        .cfg_origin (pin_cfg_origin),
        .cfg_scale  (pin_cfg_scale),
        .cfg_sort   (pin_cfg_sort),
        .in_valid   (pin_in_valid),
        .in_bounds  (pin_in_bounds),
        .in_index   (pin_in_index),
        .run_valid  (run_valid),
        .run_ready  (pin_run_ready),
        .run_key    (run_key),
        .run_index  (run_index),
        .sts_busy   (sts_busy),
        .sts_stalls (sts_stalls),
        .mem_req    (pin_mem_req),
        .mem_we     (pin_mem_we),
        .mem_sel    (pin_mem_sel),
        .mem_addr   (pin_mem_addr),
        .mem_wdata  (pin_mem_wdata),
        .mem_ack    (mem_ack),
        .mem_rdata  (mem_rdata),
        .scan_en    (pin_scan_en),
        .scan_in    (pin_scan_in),
        .scan_out   (scan_out)
    );

    // Inputs reach the pins on the falling edge after the rising edge on which the bench
    // sets them, so the design never samples an input on the edge that changes it.
    always @(negedge core_clk) begin
        pin_core_rst_n <= core_rst_n;
        pin_cfg_load   <= cfg_load;
        pin_cfg_origin <= cfg_origin;
        pin_cfg_scale  <= cfg_scale;
        pin_cfg_sort   <= cfg_sort;
        pin_in_valid   <= in_valid;
        pin_in_bounds  <= in_bounds;
        pin_in_index   <= in_index;
        pin_run_ready  <= run_ready;
        pin_mem_req    <= mem_req;
        pin_mem_we     <= mem_we;
        pin_mem_sel    <= mem_sel;
        pin_mem_addr   <= mem_addr;
        pin_mem_wdata  <= mem_wdata;
        pin_scan_en    <= scan_en;
        pin_scan_in    <= scan_in;
    end

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // -----------------------------------------------------------------------
    // Failure reporting
    // -----------------------------------------------------------------------
    int    errors = 0;
    string test_name = "random";

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20)
            $display("MISMATCH %0.1f ns: %s", $realtime, message);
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
        #(2_000_000.0);
        $display("watchdog expired in test %s", test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // -----------------------------------------------------------------------
    // Case data
    // -----------------------------------------------------------------------
    logic [111:0] cfg_words   [0:MAX_BATCHES-1];
    logic [107:0] in_words    [0:MAX_RECORDS-1];
    logic [43:0]  run_words   [0:MAX_RECORDS-1];
    logic [31:0]  stall_words [0:MAX_BATCHES-1];
    int           batch_total;
    int           batch_count  [0:MAX_BATCHES-1];
    int           batch_offset [0:MAX_BATCHES-1];

    function automatic bit file_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    task automatic load_case(input string name);
        string prefix;
        int    offset;

        prefix = {CASE_DIR, "slice_", name};
        foreach (cfg_words[i])
            cfg_words[i] = '1;
        foreach (in_words[i])
            in_words[i] = '1;
        foreach (run_words[i])
            run_words[i] = '1;
        foreach (stall_words[i])
            stall_words[i] = '1;

        if (!file_exists({prefix, ".cfg.hex"}) || !file_exists({prefix, ".in.hex"}) ||
            !file_exists({prefix, ".run.hex"}) || !file_exists({prefix, ".info.hex"})) begin
            $display("case files %s.* are missing", prefix);
            $display("BENCH FAIL");
            $finish;
        end
        $readmemh({prefix, ".cfg.hex"}, cfg_words);
        $readmemh({prefix, ".in.hex"}, in_words);
        $readmemh({prefix, ".run.hex"}, run_words);
        $readmemh({prefix, ".info.hex"}, stall_words);

        batch_total = 0;
        offset = 0;
        while (batch_total < MAX_BATCHES && cfg_words[batch_total] !== '1) begin
            batch_count[batch_total]  = int'(cfg_words[batch_total][111:96]);
            batch_offset[batch_total] = offset;
            offset += batch_count[batch_total];
            batch_total++;
        end

        // case file consistency
        if (batch_total == 0)
            fail($sformatf("%s.cfg.hex holds no batch", prefix));
        for (int b = 0; b < batch_total; b++) begin
            if (batch_count[b] > 512)
                fail($sformatf("%s batch %0d holds %0d keys, above 512", prefix, b, batch_count[b]));
            if (stall_words[b] === '1)
                fail($sformatf("%s.info.hex has no line for batch %0d", prefix, b));
        end
        if (offset > 0 && (in_words[offset-1] === '1 || run_words[offset-1] === '1))
            fail($sformatf("%s.in.hex or .run.hex holds fewer than %0d lines", prefix, offset));
        if (in_words[offset] !== '1 || run_words[offset] !== '1)
            fail($sformatf("%s.in.hex or .run.hex holds more than %0d lines", prefix, offset));
        $display("case slice_%s: %0d batches, %0d records", name, batch_total, offset);
    endtask

    // -----------------------------------------------------------------------
    // Run monitor
    // -----------------------------------------------------------------------
    typedef enum logic [1:0] {PHASE_RESET, PHASE_IDLE, PHASE_INGEST, PHASE_SORT} phase_t;

    phase_t      phase          = PHASE_RESET;
    int          expect_next    = 0;
    int          expect_end     = 0;
    int          received       = 0;
    int          cycle          = 0;
    int          done_cycle     = 0;
    int          late_records   = 0;
    int          reset_samples  = 0;
    bit          run_ready_seen = 1'b0;
    bit          stalls_known   = 1'b0;
    logic [15:0] stalls_held    = '0;
    int          mem_pending    = 0;
    int          mem_wait       = 0;
    logic [63:0] mem_result;
    bit          mem_done       = 1'b0;

    phase_t pin_phase = PHASE_RESET;

    always @(negedge core_clk)
        pin_phase <= phase;

    always @(posedge core_clk) begin
        cycle++;

        if (!pin_core_rst_n) begin
            reset_samples++;
            mem_pending = 0;
            late_records = 0;
        end else begin
            reset_samples = 0;
        end

        // outputs once reset has acted
        if (!pin_core_rst_n && reset_samples >= 3) begin
            if (run_valid !== 1'b0)
                fail("run_valid high while the slice is in reset");
            if (mem_ack !== 1'b0)
                fail("mem_ack high while the slice is in reset");
        end

        // records of the run
        if (pin_core_rst_n && pin_phase != PHASE_RESET && run_valid === 1'b1) begin
            if (pin_phase != PHASE_SORT) begin
                fail($sformatf("record key %h index %0d outside a run", run_key, run_index));
            end else if (expect_next >= expect_end) begin
                fail($sformatf("record key %h index %0d beyond the %0d expected", run_key, run_index,
                               expect_end - (expect_next - received)));
            end else begin
                if (run_key !== run_words[expect_next][29:0] || run_index !== run_words[expect_next][40:30])
                    fail($sformatf("record %0d: key %h index %0d, expected key %h index %0d", received,
                                   run_key, run_index, run_words[expect_next][29:0],
                                   run_words[expect_next][40:30]));
                expect_next++;
                received++;
                if (expect_next == expect_end)
                    done_cycle = cycle;
            end
        end

        // records after run_ready falls
        if (pin_core_rst_n) begin
            if (pin_run_ready === 1'b1) begin
                late_records = 0;
            end else if (run_valid === 1'b1) begin
                late_records++;
                if (late_records == LATE_RECORDS + 1)
                    fail($sformatf("more than %0d records after run_ready fell", LATE_RECORDS));
            end
        end

        // busy flag
        if (pin_core_rst_n && pin_phase == PHASE_SORT && expect_next < expect_end && sts_busy !== 1'b1)
            fail("sts_busy low while a run is still to be sent");
        if (pin_core_rst_n && pin_phase == PHASE_IDLE && sts_busy !== 1'b0)
            fail("sts_busy high while the slice is idle");
        if (pin_core_rst_n && pin_phase == PHASE_SORT && expect_next == expect_end && cycle > done_cycle + BUSY_FALL
            && done_cycle > 0 && sts_busy !== 1'b0)
            fail($sformatf("sts_busy still high %0d cycles after the last record", BUSY_FALL));

        // stall count held through ingest
        if (pin_core_rst_n && pin_phase == PHASE_INGEST && stalls_known && sts_stalls !== stalls_held)
            fail($sformatf("sts_stalls changed to %0d during ingest, held %0d", sts_stalls, stalls_held));

        // memory access port
        if (pin_core_rst_n && mem_ack === 1'b1) begin
            if (mem_pending == 0) begin
                fail("mem_ack without a request");
            end else begin
                mem_result = mem_rdata;
                mem_done = 1'b1;
                mem_pending = 0;
            end
        end else if (mem_pending > 0) begin
            mem_wait++;
            if (mem_wait >= ACK_LIMIT) begin
                fail($sformatf("mem_ack not within %0d cycles of mem_req", ACK_LIMIT));
                mem_pending = 0;
                mem_done = 1'b1;
                mem_result = 'x;
            end
        end
        if (pin_core_rst_n && pin_mem_req === 1'b1) begin
            mem_pending = 1;
            mem_wait = 0;
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    int ready_mode = 0;

    task automatic cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    task automatic apply_reset();
        int n;
        n = $rtoi(RESET_MIN_NS / period_ns) + 1 + $urandom_range(0, 4);
        core_rst_n = 1'b0;
        phase      = PHASE_RESET;
        cfg_load   = 1'b0;
        cfg_sort   = 1'b0;
        in_valid   = 1'b0;
        mem_req    = 1'b0;
        cycles(n);
        stalls_known = 1'b0;
    endtask

    // core_rst_n rises with the next edge, so this cycle is the first after reset
    task automatic end_reset();
        core_rst_n = 1'b1;
        phase      = PHASE_IDLE;
    endtask

    task automatic wait_idle();
        int n;
        n = 0;
        while (sts_busy !== 1'b0 && n < SORT_TIMEOUT) begin
            cycles(1);
            n++;
        end
        if (n >= SORT_TIMEOUT)
            fail("sts_busy never fell");
    endtask

    task automatic start_batch(input int b);
        cfg_load   = 1'b1;
        cfg_origin = cfg_words[b][47:0];
        cfg_scale  = cfg_words[b][95:48];
        phase      = PHASE_INGEST;
        cycles(1);
        cfg_load   = 1'b0;
    endtask

    task automatic send_keys(input int b, input int first, input int last, input int gap_pct);
        for (int k = first; k < last; k++) begin
            while (gap_pct > 0 && $urandom_range(0, 99) < gap_pct) begin
                in_valid = 1'b0;
                cycles(1);
            end
            in_valid  = 1'b1;
            in_bounds = in_words[batch_offset[b] + k][95:0];
            in_index  = in_words[batch_offset[b] + k][106:96];
            cycles(1);
        end
        in_valid = 1'b0;
    endtask

    task automatic start_sort(input int b);
        cycles(16 + $urandom_range(0, 4));
        expect_next = batch_offset[b];
        expect_end  = batch_offset[b] + batch_count[b];
        received    = 0;
        done_cycle  = 0;
        cfg_sort   = 1'b1;
        phase      = PHASE_SORT;
        cycles(1);
        cfg_sort   = 1'b0;
    endtask

    task automatic finish_batch(input int b);
        int n;
        n = 0;
        while ((expect_next < expect_end || sts_busy !== 1'b0) && n < SORT_TIMEOUT) begin
            cycles(1);
            n++;
        end
        if (n >= SORT_TIMEOUT)
            fail($sformatf("batch %0d: %0d of %0d records, sts_busy %b after %0d cycles", b, received,
                           batch_count[b], sts_busy, SORT_TIMEOUT));
        if (sts_stalls !== stall_words[b][15:0])
            fail($sformatf("batch %0d: sts_stalls %0d, expected %0d", b, sts_stalls, stall_words[b]));
        stalls_held  = sts_stalls;
        stalls_known = 1'b1;
        phase       = PHASE_IDLE;
        cycles(2);
    endtask

    task automatic run_batch(input int b, input int gap_pct);
        wait_idle();
        start_batch(b);
        send_keys(b, 0, batch_count[b], gap_pct);
        start_sort(b);
        finish_batch(b);
    endtask

    // run_ready pattern of the back-pressure test
    initial begin
        int hold;
        hold = 0;
        forever begin
            @(posedge core_clk);
            if (ready_mode == 0) begin
                run_ready = 1'b1;
            end else if (hold > 0) begin
                hold--;
            end else if ($urandom_range(0, 99) < 4) begin
                run_ready = 1'b0;
                hold = $urandom_range(40, 400);
            end else begin
                run_ready = ($urandom_range(0, 99) < 60);
                hold = $urandom_range(0, 3);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Memory access
    // -----------------------------------------------------------------------
    task automatic mem_access(input bit write, input int sel, input int row, input logic [63:0] data,
                              output logic [63:0] result);
        mem_done  = 1'b0;
        mem_req   = 1'b1;
        mem_we    = write;
        mem_sel   = sel[1:0];
        mem_addr  = row[7:0];
        mem_wdata = data;
        cycles(1);
        mem_req   = 1'b0;
        while (!mem_done)
            cycles(1);
        result = mem_result;
    endtask

    task automatic mem_check(input int sel, input int row, input logic [63:0] expected, input string what);
        logic [63:0] value;
        mem_access(1'b0, sel, row, '0, value);
        if (value !== expected)
            fail($sformatf("%s: SRAM %0d row %0d reads %h, expected %h", what, sel, row, value, expected));
    endtask

    task automatic check_sorted_buffer(input int b);
        int          sel_base;
        logic [63:0] expected;

        sel_base = (PASSES % 2 == 1) ? 2 : 0;
        for (int k = 0; k < batch_count[b]; k++) begin
            expected = {23'b0, run_words[batch_offset[b] + k][40:0]};
            mem_check(sel_base + (k & 1), k >> 1, expected, $sformatf("sorted record %0d", k));
        end
    endtask

    task automatic memport_test();
        logic [63:0] pattern [0:3][0:255];
        logic [63:0] unused;
        int          rows [0:5];

        rows = '{0, 1, 2, 127, 128, 255};
        for (int sel = 0; sel < 4; sel++)
            foreach (rows[r]) begin
                pattern[sel][rows[r]] = {$urandom(), $urandom()};
                mem_access(1'b1, sel, rows[r], pattern[sel][rows[r]], unused);
            end
        for (int sel = 0; sel < 4; sel++)
            foreach (rows[r])
                mem_check(sel, rows[r], pattern[sel][rows[r]], "written word");

        // every row of every SRAM
        for (int sel = 0; sel < 4; sel++)
            for (int row = 0; row < 256; row++) begin
                pattern[sel][row] = {$urandom(), $urandom()};
                mem_access(1'b1, sel, row, pattern[sel][row], unused);
            end
        for (int sel = 0; sel < 4; sel++)
            for (int row = 0; row < 256; row++)
                mem_check(sel, row, pattern[sel][row], "full-array word");

        for (int b = 0; b < batch_total; b++) begin
            run_batch(b, 0);
            check_sorted_buffer(b);
            mem_access(1'b1, 0, 0, '1, unused);
            mem_access(1'b1, 3, 255, '1, unused);
        end
    endtask

    // -----------------------------------------------------------------------
    // Resets in each phase
    // -----------------------------------------------------------------------
    task automatic reset_test();
        int          b;
        int          cut;
        logic [63:0] value;

        b = 0;
        for (int i = 1; i < batch_total; i++)
            if (batch_count[i] > batch_count[b])
                b = i;

        // mid-ingest, then cfg_load in the first cycle after reset
        wait_idle();
        start_batch(b);
        cut = $urandom_range(1, batch_count[b] - 1);
        send_keys(b, 0, cut, 0);
        apply_reset();
        end_reset();
        start_batch(b);
        send_keys(b, 0, batch_count[b], 0);
        start_sort(b);
        finish_batch(b);

        // mid-pass, then mem_req in the first cycle after reset
        wait_idle();
        start_batch(b);
        send_keys(b, 0, batch_count[b], 0);
        start_sort(b);
        cycles($urandom_range(20, 600));
        apply_reset();
        end_reset();
        mem_access(1'b1, 1, 17, 64'h0123_4567_89ab_cdef, value);
        mem_check(1, 17, 64'h0123_4567_89ab_cdef, "word written after reset");
        run_batch(b, 0);

        // mid-run, then cfg_load in the first cycle after reset
        wait_idle();
        start_batch(b);
        send_keys(b, 0, batch_count[b], 0);
        start_sort(b);
        while (received < batch_count[b] / 3)
            cycles(1);
        apply_reset();
        end_reset();
        start_batch(b);
        send_keys(b, 0, batch_count[b], 0);
        start_sort(b);
        finish_batch(b);

        // mid-run, then idle with no record and sts_busy low
        wait_idle();
        start_batch(b);
        send_keys(b, 0, batch_count[b], 0);
        start_sort(b);
        while (received < batch_count[b] / 2)
            cycles(1);
        apply_reset();
        end_reset();
        cycles(IDLE_WINDOW);

        // reset while idle and the run then read back
        apply_reset();
        end_reset();
        mem_check(PASSES % 2 == 1 ? 2 : 0, 0, {23'b0, run_words[batch_offset[b]][40:0]},
                  "sorted record 0 after reset");
        for (int i = 0; i < batch_total; i++)
            run_batch(i, 0);
    endtask

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------
    initial begin
        string case_name;
        int    gap_pct;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        case (test_name)
            "random", "sizes", "equal", "conflict", "quantize": case_name = test_name;
            "backpressure", "memport", "reset":                  case_name = "random";
            default: begin
                $display("unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        load_case(case_name);

        cycles(2);
        apply_reset();
        end_reset();
        cycles(2);
        if (sts_busy !== 1'b0)
            fail("sts_busy high after reset");

        gap_pct = (test_name == "random") ? 10 : 0;
        case (test_name)
            "memport": memport_test();
            "reset":   reset_test();
            "backpressure": begin
                ready_mode = 1;
                for (int b = 0; b < batch_total; b++)
                    run_batch(b, 0);
                ready_mode = 0;
            end
            default: begin
                for (int b = 0; b < batch_total; b++)
                    run_batch(b, gap_pct);
            end
        endcase

        cycles(8);
        finish_bench();
    end

endmodule
