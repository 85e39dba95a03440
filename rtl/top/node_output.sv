// ---------------------------------------------------------------------------
// node_output.sv : node queue, overflow SRAM and node link
// ---------------------------------------------------------------------------
module node_output (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic [1:0]   close_count,
    input  logic [255:0] node_data0,
    input  logic [255:0] node_data1,
    input  logic [255:0] node_data2,
    output logic [1:0]   close_limit,
    input  logic [11:0]  batch_count,

    output logic         node_valid,
    input  logic         node_ready,
    output logic         node_first,
    output logic         node_last,
    output logic [255:0] node_data,

    input  logic         test_write,
    input  logic         test_read,
    input  logic [5:0]   test_row,
    input  logic [255:0] test_wdata,
    output logic         test_done,
    output logic [255:0] test_rdata,

    output logic         output_empty,
    output logic         event_node,
    output logic         event_last
);

    // ---------------------------------------------------------------------------
    // Routing of this cycle's nodes
    // ---------------------------------------------------------------------------

    logic         to_sram;
    logic         land;
    logic [1:0]   queue_writes;
    logic         sram_store;
    logic [255:0] sram_rdata;
    logic [255:0] write_data [3];

    // Landed SRAM reads and direct emitter nodes never share a cycle.
    assign sram_store   = to_sram & (close_count != 2'd0);
    assign queue_writes = land ? 2'd1 : (to_sram ? 2'd0 : close_count);
    assign write_data[0] = land ? sram_rdata : node_data0;
    assign write_data[1] = node_data1;
    assign write_data[2] = node_data2;

    // ---------------------------------------------------------------------------
    // Register queue
    // ---------------------------------------------------------------------------

    // Twelve slots in three banks by position modulo three, so each bank takes
    // at most one of a cycle's three nodes and no slot needs its own mux.
    logic [255:0] slot [12];
    logic [11:0]  write_ring;
    logic [11:0]  read_ring;
    logic [3:0]   queue_count;
    logic [3:0]   queue_count_next;
    logic [11:0]  slot_write;
    logic [2:0]   write_bank;
    logic [255:0] bank_data [3];
    logic [255:0] head;
    logic         out_load;
    logic         pop;

    always_comb begin
        for (int b = 0; b < 3; b++)
            write_bank[b] = write_ring[b] | write_ring[b + 3] | write_ring[b + 6] | write_ring[b + 9];
        for (int b = 0; b < 3; b++) begin
            if (write_bank[b])
                bank_data[b] = write_data[0];
            else if (write_bank[(b + 2) % 3])
                bank_data[b] = write_data[1];
            else
                bank_data[b] = write_data[2];
        end
        for (int p = 0; p < 12; p++)
            slot_write[p] = (write_ring[p] & (queue_writes >= 2'd1))
                          | (write_ring[(p + 11) % 12] & (queue_writes >= 2'd2))
                          | (write_ring[(p + 10) % 12] & (queue_writes == 2'd3));
    end

    for (genvar p = 0; p < 12; p++) begin : g_slot
        logic slot_clk;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (slot_write[p]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [255:0] stored;

        always_ff @(posedge slot_clk) begin
            stored <= bank_data[p % 3];
        end

        assign slot[p] = stored;
    end

    always_comb begin
        head = '0;
        for (int p = 0; p < 12; p++)
            head = head | (slot[p] & {256{read_ring[p]}});
    end

    assign out_load         = !node_valid | node_ready;
    assign pop              = out_load & (queue_count != 4'd0);
    assign queue_count_next = queue_count + {2'd0, queue_writes} - {3'd0, pop};

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_ring  <= 12'd1;
            read_ring   <= 12'd1;
            queue_count <= '0;
        end else begin
            case (queue_writes)
                2'd1:    write_ring <= {write_ring[10:0], write_ring[11]};
                2'd2:    write_ring <= {write_ring[9:0], write_ring[11:10]};
                2'd3:    write_ring <= {write_ring[8:0], write_ring[11:9]};
                default: write_ring <= write_ring;
            endcase
            if (pop)
                read_ring <= {read_ring[10:0], read_ring[11]};
            queue_count <= queue_count_next;
        end
    end

    // ---------------------------------------------------------------------------
    // Link register
    // ---------------------------------------------------------------------------

    // node_ready is used only as the load enable of the link register, so a
    // node leaves in the cycle after it is accepted.
    logic [10:0]  link_index;
    logic [10:0]  link_final;
    logic         link_clk;

    assign link_final = (batch_count == 12'd1) ? 11'd0 : batch_count[10:0] - 11'd2;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            node_valid <= 1'b0;
            node_first <= 1'b0;
            node_last  <= 1'b0;
            link_index <= '0;
            event_node <= 1'b0;
            event_last <= 1'b0;
        end else begin
            if (out_load) begin
                node_valid <= pop;
                node_first <= (link_index == 11'd0);
                node_last  <= (link_index == link_final);
            end
            if (pop)
                link_index <= (link_index == link_final) ? 11'd0 : link_index + 11'd1;
            event_node <= node_valid & node_ready;
            event_last <= node_valid & node_ready & node_last;
        end
    end

    clock_gate u_link_gate (
        .clk         (core_clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
        node_data <= head;
    end

    // ---------------------------------------------------------------------------
    // Overflow SRAM
    // ---------------------------------------------------------------------------

    // A read is planned one cycle ahead: the emitter closes nothing in the
    // planning cycle, which frees the port for the read in the next cycle.
    logic [6:0]   sram_count;
    logic [6:0]   sram_count_next;
    logic [5:0]   sram_write_address;
    logic [5:0]   sram_read_address;
    logic         sram_ce;
    logic         sram_we;
    logic [5:0]   sram_address;
    logic [255:0] sram_wdata;
    logic         sram_data_clk;
    logic         plan;
    logic         plan_next;
    logic         reading;
    logic         test_request;
    logic         test_phase;
    logic         sram_hold_next;
    logic         room_for_read;
    logic [3:0]   queue_free_next;

    assign room_for_read   = ({1'b0, queue_count_next} + {4'd0, plan} + {4'd0, reading}) < 5'd12;
    assign sram_count_next = sram_count + {6'd0, sram_store} - {6'd0, plan_next};
    assign plan_next       = ((sram_count + {6'd0, sram_store}) != 7'd0) & room_for_read;
    assign sram_hold_next  = (sram_count_next != 7'd0) | plan_next | plan | reading;
    assign queue_free_next = 4'd12 - queue_count_next;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            sram_count         <= '0;
            sram_write_address <= '0;
            sram_read_address  <= '0;
            plan               <= 1'b0;
            reading            <= 1'b0;
            land               <= 1'b0;
            to_sram            <= 1'b0;
            close_limit        <= 2'd0;
            sram_ce            <= 1'b0;
            sram_we            <= 1'b0;
            test_request       <= 1'b0;
            test_phase         <= 1'b0;
        end else begin
            sram_count <= sram_count_next;
            plan       <= plan_next;
            reading    <= plan;
            land       <= reading;
            test_request <= test_write | test_read;
            test_phase   <= test_request;
            if (sram_store)
                sram_write_address <= sram_write_address + 6'd1;
            if (plan)
                sram_read_address <= sram_read_address + 6'd1;
            sram_ce <= sram_store | plan | test_write | test_read;
            sram_we <= sram_store | test_write;

            if (plan_next) begin
                to_sram     <= 1'b1;
                close_limit <= 2'd0;
            end else if (sram_hold_next) begin
                to_sram     <= 1'b1;
                close_limit <= ((sram_count_next + {6'd0, plan}) < 7'd64) ? 2'd1 : 2'd0;
            end else if (queue_free_next == 4'd0) begin
                to_sram     <= 1'b1;
                close_limit <= 2'd1;
            end else begin
                to_sram     <= 1'b0;
                close_limit <= (queue_free_next >= 4'd3) ? 2'd3 : queue_free_next[1:0];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (test_write || test_read)
            sram_address <= test_row;
        else if (sram_store)
            sram_address <= sram_write_address;
        else
            sram_address <= sram_read_address;
    end

    clock_gate u_data_gate (
        .clk         (core_clk),
        .enable      (sram_store | test_write),
        .test_enable (scan_en),
        .gated_clk   (sram_data_clk)
    );

    always_ff @(posedge sram_data_clk) begin
        if (test_write)
            sram_wdata <= test_wdata;
        else
            sram_wdata <= node_data0;
    end

    sram_64x256 u_sram (
        .clk   (core_clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_address),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    assign test_done    = test_phase;
    assign test_rdata   = sram_rdata;
    assign output_empty = !node_valid & (queue_count == 4'd0) & (sram_count == 7'd0)
                        & !plan & !reading & !land;

endmodule
