// ---------------------------------------------------------------------------
// ingest_deal.sv : primitive link ingest, header check and chunk deal
// ---------------------------------------------------------------------------
module ingest_deal (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         link_enable,
    input  logic         scan_en,

    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic         prim_first,
    input  logic [127:0] prim_data,

    input  logic         ctrl_enable,
    input  logic         test_pending,
    input  logic         batch_done,

    output logic         store_write,
    output logic [10:0]  store_index,
    output logic [127:0] store_data,

    output logic [3:0]   slice_cfg_load,
    output logic [3:0]   slice_cfg_sort,
    output logic [3:0]   slice_in_valid,
    output logic [383:0] slice_in_bounds,
    output logic [43:0]  slice_in_index,

    output logic [11:0]  batch_count,
    output logic [39:0]  slice_count,
    output logic         header_taken,
    output logic         batch_start,
    output logic         sort_start,

    output logic         event_error_count,
    output logic         event_error_bounds,
    output logic         event_error_frame,
    output logic         event_reject
);

    // ---------------------------------------------------------------------------
    // States
    // ---------------------------------------------------------------------------

    localparam logic [2:0] HEADER = 3'd0;
    localparam logic [2:0] CHECK  = 3'd1;
    localparam logic [2:0] SCALE  = 3'd2;
    localparam logic [2:0] INGEST = 3'd3;
    localparam logic [2:0] DRAIN  = 3'd4;
    localparam logic [2:0] FLIGHT = 3'd5;

    logic [2:0]   state;
    logic [2:0]   state_next;

    // ---------------------------------------------------------------------------
    // Pin registers
    // ---------------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_ready;
    logic         beat_first;
    logic [127:0] beat_data;
    logic         take;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            beat_valid <= 1'b0;
            beat_ready <= 1'b0;
        end else begin
            beat_valid <= prim_valid;
            beat_ready <= prim_ready;
        end
        beat_first <= prim_first;
        beat_data  <= prim_data;
    end

    assign take = beat_valid & beat_ready;

    // ---------------------------------------------------------------------------
    // Header check
    // ---------------------------------------------------------------------------

    logic [47:0]  header_min;
    logic [47:0]  header_max;
    logic [11:0]  header_count;
    logic [16:0]  extent_x;
    logic [16:0]  extent_y;
    logic [16:0]  extent_z;
    logic         count_bad;
    logic         bounds_bad;
    logic         accept;
    logic         reject;

    always_ff @(posedge core_clk) begin
        if (state == HEADER && take && beat_first) begin
            header_min   <= beat_data[47:0];
            header_max   <= beat_data[95:48];
            header_count <= beat_data[107:96];
        end
    end

    assign extent_x   = {1'b0, header_max[15:0]}  - {1'b0, header_min[15:0]};
    assign extent_y   = {1'b0, header_max[31:16]} - {1'b0, header_min[31:16]};
    assign extent_z   = {1'b0, header_max[47:32]} - {1'b0, header_min[47:32]};
    assign count_bad  = (header_count == 12'd0) | (header_count[11] & (header_count[10:0] != 11'd0));
    assign bounds_bad = extent_x[16] | extent_y[16] | extent_z[16];

    // A header taken in the cycle a test request is captured waits in CHECK,
    // so the request is served first.
    assign accept = (state == CHECK) & !test_pending & !count_bad & !bounds_bad;
    assign reject = (state == CHECK) & !test_pending & (count_bad | bounds_bad);

    assign header_taken = (state == HEADER) & take & beat_first;
    assign batch_start  = accept;
    assign batch_count  = header_count;

    // ---------------------------------------------------------------------------
    // Scale dividers
    // ---------------------------------------------------------------------------

    logic [4:0]   step_count;
    logic         step;
    logic         scale_done;
    logic [15:0]  scale_x;
    logic [15:0]  scale_y;
    logic [15:0]  scale_z;

    assign step       = (state == SCALE) & !step_count[4];
    assign scale_done = (state == SCALE) & step_count[4];

    always_ff @(posedge core_clk) begin
        if (accept)
            step_count <= '0;
        else if (step)
            step_count <= step_count + 5'd1;
    end

    scale_divider u_divider_x (
        .core_clk (core_clk),
        .start    (accept),
        .step     (step),
        .extent   (extent_x[15:0]),
        .scale    (scale_x)
    );

    scale_divider u_divider_y (
        .core_clk (core_clk),
        .start    (accept),
        .step     (step),
        .extent   (extent_y[15:0]),
        .scale    (scale_y)
    );

    scale_divider u_divider_z (
        .core_clk (core_clk),
        .start    (accept),
        .step     (step),
        .extent   (extent_z[15:0]),
        .scale    (scale_z)
    );

    // ---------------------------------------------------------------------------
    // Primitive count and drain
    // ---------------------------------------------------------------------------

    logic         take_primitive;
    logic [11:0]  received;
    logic [11:0]  received_next;
    logic [3:0]   drain_count;
    logic         drain_done;

    assign take_primitive = (state == INGEST) & take;
    assign received_next  = received + {11'd0, take_primitive};
    assign drain_done     = (state == DRAIN) & (drain_count == 4'd15);

    always_ff @(posedge core_clk) begin
        if (accept)
            received <= '0;
        else
            received <= received_next;
    end

    always_ff @(posedge core_clk) begin
        if (state != DRAIN)
            drain_count <= '0;
        else
            drain_count <= drain_count + 4'd1;
    end

    // ---------------------------------------------------------------------------
    // State and ready
    // ---------------------------------------------------------------------------

    logic         ready_next;
    logic         link_ready;

    always_comb begin
        state_next = state;
        case (state)
            HEADER: if (take && beat_first)         state_next = CHECK;
            CHECK:  if (accept)                     state_next = SCALE;
                    else if (reject)                state_next = HEADER;
            SCALE:  if (scale_done)                 state_next = INGEST;
            INGEST: if (received_next == header_count) state_next = DRAIN;
            DRAIN:  if (drain_done)                 state_next = FLIGHT;
            FLIGHT: if (batch_done)                 state_next = HEADER;
            default:                                state_next = HEADER;
        endcase
    end

    // Ready is decided a cycle ahead, so it assumes the beat on the pins in this
    // cycle is taken. While a header is expected it is high every other cycle,
    // which keeps a second beat from following an unseen header.
    always_comb begin
        case (state_next)
            HEADER:  ready_next = ctrl_enable & !test_pending & !prim_ready;
            SCALE:   ready_next = (state == SCALE) & (step_count == 5'd15);
            INGEST:  ready_next = ((received_next + {11'd0, prim_ready}) < header_count);
            default: ready_next = 1'b0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state      <= HEADER;
            link_ready <= 1'b0;
        end else begin
            state      <= state_next;
            link_ready <= ready_next;
        end
    end

    // The pin register of the core reset closes the link two cycles before
    // this unit sees the reset.
    assign prim_ready = link_ready & link_enable;

    // ---------------------------------------------------------------------------
    // Bounds store write
    // ---------------------------------------------------------------------------

    assign store_write = take_primitive;
    assign store_index = received[10:0];
    assign store_data  = beat_data;

    // ---------------------------------------------------------------------------
    // Deal bus
    // ---------------------------------------------------------------------------

    // The bounds field carries {scale, origin} in the cfg_load cycle.
    logic         deal_load;
    logic         deal_sort;
    logic [3:0]   deal_valid;
    logic [95:0]  deal_bounds;
    logic [10:0]  deal_index;
    logic [3:0]   chunk_select;

    always_comb begin
        chunk_select = 4'd0;
        chunk_select[received[7:6]] = take_primitive;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            deal_load  <= 1'b0;
            deal_sort  <= 1'b0;
            deal_valid <= '0;
        end else begin
            deal_load  <= scale_done;
            deal_sort  <= drain_done;
            deal_valid <= chunk_select;
        end
        if (scale_done)
            deal_bounds <= {scale_z, scale_y, scale_x, header_min};
        else
            deal_bounds <= beat_data[95:0];
        deal_index <= received[10:0];
    end

    assign sort_start = deal_sort;

    // ---------------------------------------------------------------------------
    // Slice register stage
    // ---------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            slice_cfg_load <= '0;
            slice_cfg_sort <= '0;
            slice_in_valid <= '0;
        end else begin
            slice_cfg_load <= {4{deal_load}};
            slice_cfg_sort <= {4{deal_sort}};
            slice_in_valid <= deal_valid;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_stage
        logic stage_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (deal_valid[s] | deal_load),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        logic [95:0] stage_bounds;
        logic [10:0] stage_index;

        always_ff @(posedge stage_clk) begin
            stage_bounds <= deal_bounds;
            stage_index  <= deal_index;
        end

        assign slice_in_bounds[96*s +: 96] = stage_bounds;
        assign slice_in_index[11*s +: 11]  = stage_index;
    end

    // ---------------------------------------------------------------------------
    // Records per slice
    // ---------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        for (int s = 0; s < 4; s++) begin
            if (accept)
                slice_count[10*s +: 10] <= '0;
            else if (chunk_select[s])
                slice_count[10*s +: 10] <= slice_count[10*s +: 10] + 10'd1;
        end
    end

    // ---------------------------------------------------------------------------
    // Events
    // ---------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            event_error_count  <= 1'b0;
            event_error_bounds <= 1'b0;
            event_error_frame  <= 1'b0;
            event_reject       <= 1'b0;
        end else begin
            event_error_count  <= reject & count_bad;
            event_error_bounds <= reject & bounds_bad;
            event_error_frame  <= take_primitive & beat_first;
            event_reject       <= reject;
        end
    end

endmodule
