// ---------------------------------------------------------------------------
// slice_control.sv : slice phases, pass sequence and read launch
// ---------------------------------------------------------------------------
module slice_control #(
    parameter int PASSES = 5,
    parameter int STEPS  = 8
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              cfg_load,
    input  logic              cfg_sort,
    input  logic              in_valid,
    input  logic              key_valid,
    input  logic              run_ready,

    output logic              accept,
    output logic              ingest_write,
    output logic [8:0]        ingest_address,
    output logic              flush,

    output logic [PASSES-1:0] pass,
    output logic              hist_clear,
    output logic              hist_shift,
    output logic              prefix_start,
    output logic              prefix_load,

    output logic [1:0]        read_enable,
    output logic              read_buffer,
    output logic [7:0]        read_row,
    output logic              write_buffer,

    output logic              push,
    output logic              push_last,
    output logic              push_valid0,
    output logic              push_valid1,
    input  logic [1:0]        queue_count,
    input  logic              queue_valid,
    output logic              queue_pop,
    output logic              run_take,

    input  logic              stall,
    input  logic              pass_done,

    output logic              idle,
    output logic              sts_busy,
    output logic [15:0]       sts_stalls
);

    typedef enum logic [2:0] {
        IDLE    = 3'd0,
        INGEST  = 3'd1,
        TURN    = 3'd2,
        SCATTER = 3'd3,
        RUN     = 3'd4
    } phase_t;

    // The first read of a pass is launched while the prefix still loads its
    // last windows; its pair reaches the offsets four cycles later, one
    // cycle after the last window.
    localparam logic [3:0] LAUNCH_AT = 4'(STEPS - 3);
    localparam logic [3:0] LAST_STEP = 4'(STEPS);

    // -----------------------------------------------------------------------
    // Ingest
    // -----------------------------------------------------------------------

    phase_t     phase;
    logic       running;
    logic [9:0] key_count;
    logic       holding;
    logic       sort_start;

    assign accept         = in_valid & (phase == INGEST);
    assign ingest_write   = key_valid & (phase == INGEST) & ~key_count[9];
    assign ingest_address = key_count[8:0];
    assign sort_start     = cfg_sort & (phase == INGEST);
    assign flush          = cfg_load;
    assign hist_clear     = cfg_load;
    assign running        = (phase == RUN);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            key_count <= '0;
            holding   <= 1'b0;
        end else if (cfg_load) begin
            key_count <= '0;
            holding   <= 1'b0;
        end else begin
            if (ingest_write)
                key_count <= key_count + 10'd1;
            if (accept)
                holding <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Turnaround timer
    // -----------------------------------------------------------------------

    logic       timing;
    logic [3:0] timer;
    logic       pass_end;

    assign pass_end     = (phase == SCATTER) & pass_done;
    assign hist_shift   = timing & (timer < LAST_STEP);
    assign prefix_start = timing & (timer == 4'd0);
    assign prefix_load  = timing & (timer != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n || cfg_load) begin
            timing <= 1'b0;
            timer  <= '0;
        end else if ((sort_start && key_count != 10'd0) || pass_end) begin
            timing <= 1'b1;
            timer  <= '0;
        end else if (timing) begin
            timing <= (timer != LAST_STEP);
            timer  <= timer + 4'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Phase and pass
    // -----------------------------------------------------------------------

    // The read side turns to the next buffer as soon as a pass ends, while
    // the pass's last pair is still written; the write side turns only when
    // the next pass starts.

    logic [8:0] last_record;
    logic       final_pass;
    logic       source;
    logic       target;
    logic [9:0] pointer;
    logic       launch_done;
    logic       launch;
    logic       launch_last;
    logic       run_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase      <= IDLE;
            pass       <= '0;
            final_pass <= 1'b0;
            source     <= 1'b0;
            target     <= 1'b1;
        end else if (cfg_load) begin
            phase <= INGEST;
        end else begin
            case (phase)
                INGEST: begin
                    if (sort_start) begin
                        if (key_count == 10'd0)
                            phase <= IDLE;
                        else
                            phase <= TURN;
                        pass       <= {{(PASSES-1){1'b0}}, 1'b1};
                        final_pass <= 1'b0;
                        source     <= 1'b0;
                    end
                end
                TURN: begin
                    if (timer == LAUNCH_AT - 4'd1 && final_pass) begin
                        phase <= RUN;
                    end else if (timer == LAUNCH_AT - 4'd1) begin
                        phase  <= SCATTER;
                        target <= ~source;
                    end
                end
                SCATTER: begin
                    if (pass_done) begin
                        phase      <= TURN;
                        pass       <= {pass[PASSES-2:0], 1'b0};
                        final_pass <= pass[PASSES-1];
                        source     <= ~source;
                    end
                end
                RUN: begin
                    if (run_end)
                        phase <= IDLE;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (sort_start)
            last_record <= key_count[8:0] - 9'd1;
    end

    // -----------------------------------------------------------------------
    // Read launch
    // -----------------------------------------------------------------------

    logic       sample_valid;
    logic       sample_last;
    logic [1:0] sample_banks;
    logic       data_valid;
    logic       data_last;
    logic [1:0] data_banks;
    logic       take;
    logic [2:0] occupancy;
    logic       room;
    logic [1:0] launch_banks;

    // A pair launched now lands in the queue two cycles later, and a stall is
    // seen only one cycle ahead, so the launch keeps every read in flight
    // covered by a free entry.
    assign queue_pop = ~stall;
    assign take      = queue_valid & queue_pop;
    assign occupancy = {1'b0, queue_count} + {2'b0, data_valid} + {2'b0, sample_valid} - {2'b0, take};
    assign room      = (occupancy <= 3'd2);

    always_comb begin
        launch       = 1'b0;
        launch_last  = 1'b0;
        launch_banks = 2'b00;
        if (phase == SCATTER) begin
            launch       = ~launch_done & room;
            launch_last  = (pointer[7:0] == last_record[8:1]);
            launch_banks = {~(launch_last & ~last_record[0]), 1'b1};
        end else if (phase == RUN) begin
            launch       = ~launch_done & run_ready;
            launch_last  = (pointer[8:0] == last_record);
            launch_banks = {pointer[0], ~pointer[0]};
        end
    end

    assign read_enable  = {2{launch}} & launch_banks;
    assign read_buffer  = source;
    assign write_buffer = target;
    assign read_row     = (phase == RUN) ? pointer[8:1] : pointer[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n || cfg_load || pass_end || (phase == INGEST)) begin
            pointer    <= '0;
            launch_done <= 1'b0;
        end else if (launch) begin
            pointer    <= pointer + 10'd1;
            launch_done <= launch_last;
        end else if (phase == TURN) begin
            pointer    <= '0;
            launch_done <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || cfg_load) begin
            sample_valid <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            sample_valid <= launch;
            data_valid   <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        sample_last  <= launch_last;
        sample_banks <= launch_banks;
        data_last    <= sample_last;
        data_banks   <= sample_banks;
    end

    // A run record skips the queue and goes straight to the pin register,
    // which keeps a record within three cycles of its start.
    assign push        = data_valid & ~running;
    assign run_take    = data_valid & running;
    assign run_end     = run_take & data_last;
    assign push_last   = data_last;
    assign push_valid0 = data_banks[0];
    assign push_valid1 = data_banks[1];

    // -----------------------------------------------------------------------
    // Status
    // -----------------------------------------------------------------------

    logic busy_now;

    assign busy_now = ((phase == INGEST) & holding) | (phase == TURN) | (phase == SCATTER) | running;
    assign idle     = ~busy_now;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sts_busy   <= 1'b0;
            sts_stalls <= '0;
        end else begin
            sts_busy <= busy_now;
            if (sort_start)
                sts_stalls <= '0;
            else if (stall)
                sts_stalls <= sts_stalls + 16'd1;
        end
    end

endmodule
