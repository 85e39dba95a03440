// ---------------------------------------------------------------------------
// node_output.sv : node queue, overflow SRAM and node link
// ---------------------------------------------------------------------------
module node_output (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         link_enable,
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
    assign sram_store    = to_sram & (close_count != 2'd0);
    assign queue_writes  = land ? 2'd1 : (to_sram ? 2'd0 : close_count);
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
    logic [3:0]   queue_count_next [4];
    logic [11:0]  slot_write;
    logic [2:0]   write_bank;
    logic [255:0] bank_data [3];
    logic [255:0] head;
    logic         pop;
    logic         skid_valid;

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

    // The queue pops whenever the skid register is free, so node_ready only
    // reaches the link and skid registers below.
    assign pop = (queue_count != 4'd0) & !skid_valid;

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
            queue_count <= queue_count_next[close_count];
        end
    end

    // ---------------------------------------------------------------------------
    // Link and skid registers
    // ---------------------------------------------------------------------------

    // A node popped while the link register is held waits in the skid
    // register. node_ready thus selects only which of the two feeds the link
    // register next, and one node per cycle still leaves while it is high.
    logic [10:0]  link_index;
    logic [10:0]  link_final;
    logic         link_valid;
    logic         link_free;
    logic         link_load;
    logic         link_clk;
    logic         pop_first;
    logic         pop_last;
    logic         skid_first;
    logic         skid_last;
    logic [255:0] skid_data;
    logic         skid_clk;

    assign link_final = (batch_count == 12'd1) ? 11'd0 : batch_count[10:0] - 11'd2;
    assign pop_first  = (link_index == 11'd0);
    assign pop_last   = (link_index == link_final);
    assign link_load  = link_free & (skid_valid | pop);

    // The pin register of the core reset closes the link two cycles before
    // this unit sees the reset.
    assign node_valid = link_valid & link_enable;
    assign link_free  = !node_valid | node_ready;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            link_valid <= 1'b0;
            skid_valid <= 1'b0;
            node_first <= 1'b0;
            node_last  <= 1'b0;
            link_index <= '0;
            event_node <= 1'b0;
            event_last <= 1'b0;
        end else begin
            link_valid <= !link_free | skid_valid | pop;
            skid_valid <= !link_free & (skid_valid | pop);
            if (link_load) begin
                node_first <= skid_valid ? skid_first : pop_first;
                node_last  <= skid_valid ? skid_last : pop_last;
            end
            if (pop)
                link_index <= (link_index == link_final) ? 11'd0 : link_index + 11'd1;
            event_node <= node_valid & node_ready;
            event_last <= node_valid & node_ready & node_last;
        end
    end

    clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_first <= pop_first;
        skid_last  <= pop_last;
        skid_data  <= head;
    end

    clock_gate u_link_gate (
        .clk         (core_clk),
        .enable      (link_load),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
        if (skid_valid)
            node_data <= skid_data;
        else
            node_data <= head;
    end

    // ---------------------------------------------------------------------------
    // Overflow SRAM
    // ---------------------------------------------------------------------------

    // A read is planned one cycle ahead: the emitter closes nothing in the
    // planning cycle, which frees the port for the read in the next cycle.
    logic [6:0]   sram_count;
    logic [5:0]   sram_write_address;
    logic [5:0]   sram_read_address;
    logic         sram_ce;
    logic         sram_we;
    logic [5:0]   sram_address;
    logic [255:0] sram_wdata;
    logic         sram_data_clk;
    logic         plan;
    logic         reading;
    logic         test_request;
    logic         test_phase;

    // The emitter's close count settles late in the cycle, so the next state
    // is worked out for all four counts from registers alone and the count
    // only picks one at the end.
    logic [6:0]   sram_count_next [4];
    logic [3:0]   plan_next;
    logic [3:0]   to_sram_next;
    logic [1:0]   close_limit_next [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [1:0] writes;
            logic       store;
            logic       room_for_read;
            logic       hold;
            logic [3:0] free;

            writes = land ? 2'd1 : (to_sram ? 2'd0 : 2'(c));
            store  = to_sram & (c != 0);

            queue_count_next[c] = queue_count + {2'd0, writes} - {3'd0, pop};
            room_for_read       = ({1'b0, queue_count_next[c]} + {4'd0, plan} + {4'd0, reading}) < 5'd12;
            plan_next[c]        = ((sram_count + {6'd0, store}) != 7'd0) & room_for_read;
            sram_count_next[c]  = sram_count + {6'd0, store} - {6'd0, plan_next[c]};
            hold                = (sram_count_next[c] != 7'd0) | plan_next[c] | plan | reading;
            free                = 4'd12 - queue_count_next[c];

            if (plan_next[c]) begin
                to_sram_next[c]     = 1'b1;
                close_limit_next[c] = 2'd0;
            end else if (hold) begin
                to_sram_next[c]     = 1'b1;
                close_limit_next[c] = ((sram_count_next[c] + {6'd0, plan}) < 7'd64) ? 2'd1 : 2'd0;
            end else if (free == 4'd0) begin
                to_sram_next[c]     = 1'b1;
                close_limit_next[c] = 2'd1;
            end else begin
                to_sram_next[c]     = 1'b0;
                close_limit_next[c] = (free >= 4'd3) ? 2'd3 : free[1:0];
            end
        end
    end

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
            sram_count   <= sram_count_next[close_count];
            plan         <= plan_next[close_count];
            reading      <= plan;
            land         <= reading;
            to_sram      <= to_sram_next[close_count];
            close_limit  <= close_limit_next[close_count];
            test_request <= test_write | test_read;
            test_phase   <= test_request;
            if (sram_store)
                sram_write_address <= sram_write_address + 6'd1;
            if (plan)
                sram_read_address <= sram_read_address + 6'd1;
            sram_ce <= sram_store | plan | test_write | test_read;
            sram_we <= sram_store | test_write;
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
    assign output_empty = !link_valid & !skid_valid & (queue_count == 4'd0) & (sram_count == 7'd0)
                        & !plan & !reading & !land;

endmodule
