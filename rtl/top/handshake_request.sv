// ---------------------------------------------------------------------------
// handshake_request.sv : request side of a four-phase handshake
// ---------------------------------------------------------------------------
module handshake_request (
    input  logic clk,
    input  logic rst_n,
    input  logic far_rst_n,
    input  logic ack,
    input  logic start,
    output logic req,
    output logic busy,
    output logic far_running,
    output logic take,
    output logic done,
    output logic cancel
);

    typedef enum logic [2:0] {
        IDLE     = 3'd0,
        REQUEST  = 3'd1,
        SETTLE_1 = 3'd2,
        SETTLE_2 = 3'd3,
        RELEASE  = 3'd4
    } state_t;

    state_t state;
    logic   ack_seen;

    // ---------------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------------

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_far_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (far_rst_n),
        .q     (far_running)
    );

    sync_bit u_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // ---------------------------------------------------------------------------
    // Outcome strobes
    // ---------------------------------------------------------------------------

    assign busy   = (state != IDLE);
    assign take   = (state == REQUEST) && far_running && ack_seen;
    assign done   = (state == RELEASE) && far_running && !ack_seen;
    assign cancel = busy && !far_running;

    // ---------------------------------------------------------------------------
    // Request sequence
    // ---------------------------------------------------------------------------

    // The data is taken as soon as the acknowledge is seen, but completion
    // waits at least three more cycles. A far reset that changed the data just
    // before it was taken shows through its synchronizer only that late, and
    // must still turn the transfer into a cancel.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            req   <= 1'b0;
        end else if (cancel) begin
            state <= IDLE;
            req   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= REQUEST;
                        req   <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (ack_seen) begin
                        state <= SETTLE_1;
                        req   <= 1'b0;
                    end
                end
                SETTLE_1: begin
                    state <= SETTLE_2;
                end
                SETTLE_2: begin
                    state <= RELEASE;
                end
                default: begin
                    if (!ack_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
