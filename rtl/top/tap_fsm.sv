// ---------------------------------------------------------------------------
// tap_fsm.sv : IEEE 1149.1 TAP state machine
// ---------------------------------------------------------------------------
module tap_fsm (
    input  logic tck,
    input  logic tck_rst_n,
    input  logic tms,
    output logic test_logic_reset,
    output logic capture_dr,
    output logic shift_dr,
    output logic update_dr,
    output logic capture_ir,
    output logic shift_ir,
    output logic update_ir
);

    // Standard state codes
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] UPDATE_IR        = 4'hD;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

    logic [3:0] state;
    logic [3:0] state_next;

    // ---------------------------------------------------------------------------
    // Next state
    // ---------------------------------------------------------------------------

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck) begin
        if (!tck_rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ---------------------------------------------------------------------------
    // State decode
    // ---------------------------------------------------------------------------

    assign test_logic_reset = (state == TEST_LOGIC_RESET);
    assign capture_dr       = (state == CAPTURE_DR);
    assign shift_dr         = (state == SHIFT_DR);
    assign update_dr        = (state == UPDATE_DR);
    assign capture_ir       = (state == CAPTURE_IR);
    assign shift_ir         = (state == SHIFT_IR);
    assign update_ir        = (state == UPDATE_IR);

endmodule
