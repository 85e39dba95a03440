// ---------------------------------------------------------------------------
// slice_key_walk.sv : Hilbert key walk, two levels per stage
// ---------------------------------------------------------------------------
module slice_key_walk (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [29:0] in_coords,
    input  logic [10:0] in_index,

    output logic        out_valid,
    output logic [29:0] out_key,
    output logic [10:0] out_index
);

    // -----------------------------------------------------------------------
    // Orientation table
    // -----------------------------------------------------------------------

    // One row per state, octant 7 on the left: digits in octal, next states
    // in hex.
    localparam logic [12*24-1:0] DIGIT_TABLE = {
        24'o16072534,   // state 11
        24'o76450132,   // state 10
        24'o30472156,   // state 9
        24'o34250716,   // state 8
        24'o10236754,   // state 7
        24'o74036512,   // state 6
        24'o70614352,   // state 5
        24'o32014576,   // state 4
        24'o54672310,   // state 3
        24'o12650374,   // state 2
        24'o56214730,   // state 1
        24'o52436170    // state 0
    };

    localparam logic [12*32-1:0] NEXT_TABLE = {
        32'h4369_4388,  // state 11
        32'h5636_8232,  // state 10
        32'h2723_55bb,  // state 9
        32'hbba7_21a7,  // state 8
        32'h9594_1814,  // state 7
        32'ha141_55bb,  // state 6
        32'h69a7_00a7,  // state 5
        32'h76b6_7202,  // state 4
        32'h9a9b_1a10,  // state 3
        32'h8800_a949,  // state 2
        32'h8800_6763,  // state 1
        32'h4355_4321   // state 0
    };

    // Each entry is taken by a constant part-select and an octant compare. A
    // part-select at a computed offset reads in Yosys as a shifter across the
    // whole table per lookup, and the slice's RTL read runs out of memory.
    function automatic logic [2:0] table_digit(input int state, input logic [2:0] octant);
        table_digit = '0;
        for (int k = 0; k < 8; k++)
            table_digit = table_digit | ({3{octant == 3'(k)}} & DIGIT_TABLE[state*24 + k*3 +: 3]);
    endfunction

    function automatic logic [3:0] table_next(input int state, input logic [2:0] octant);
        table_next = '0;
        for (int k = 0; k < 8; k++)
            table_next = table_next | ({4{octant == 3'(k)}} & NEXT_TABLE[state*32 + k*4 +: 4]);
    endfunction

    // -----------------------------------------------------------------------
    // Stages
    // -----------------------------------------------------------------------

    logic        walk_valid  [6];
    logic [11:0] walk_state  [6];
    logic [29:0] walk_coords [5];
    logic [29:0] walk_key    [6];
    logic [10:0] walk_index  [6];

    assign walk_valid[0]  = in_valid;
    assign walk_state[0]  = 12'b0000_0000_0001;
    assign walk_coords[0] = in_coords;
    assign walk_key[0]    = '0;
    assign walk_index[0]  = in_index;

    for (genvar s = 0; s < 5; s++) begin : g_stage
        localparam int HIGH = 9 - 2*s;
        localparam int LOW  = 8 - 2*s;

        logic [2:0]  octant_high;
        logic [2:0]  octant_low;
        logic [2:0]  digit_high;
        logic [2:0]  digit_low;
        logic [11:0] state_mid;
        logic [11:0] state_out;
        logic [29:0] key_out;
        logic        stage_clk;
        logic        valid_q;
        logic [11:0] state_q;
        logic [29:0] key_q;
        logic [10:0] index_q;

        assign octant_high = {walk_coords[s][20+HIGH], walk_coords[s][10+HIGH], walk_coords[s][HIGH]};
        assign octant_low  = {walk_coords[s][20+LOW],  walk_coords[s][10+LOW],  walk_coords[s][LOW]};

        // The second lookup is made for all twelve middle states from the low
        // octant alone, and the first lookup's one-hot result picks one.
        always_comb begin
            digit_high = '0;
            state_mid  = '0;
            for (int m = 0; m < 12; m++) begin
                digit_high = digit_high | ({3{walk_state[s][m]}} & table_digit(m, octant_high));
                for (int n = 0; n < 12; n++)
                    state_mid[n] = state_mid[n] | (walk_state[s][m] & (table_next(m, octant_high) == n[3:0]));
            end

            digit_low = '0;
            state_out = '0;
            for (int m = 0; m < 12; m++) begin
                digit_low = digit_low | ({3{state_mid[m]}} & table_digit(m, octant_low));
                for (int n = 0; n < 12; n++)
                    state_out[n] = state_out[n] | (state_mid[m] & (table_next(m, octant_low) == n[3:0]));
            end

            key_out             = walk_key[s];
            key_out[3*HIGH +: 3] = digit_high;
            key_out[3*LOW  +: 3] = digit_low;
        end

        always_ff @(posedge clk) begin
            if (!rst_n)
                valid_q <= 1'b0;
            else
                valid_q <= walk_valid[s];
        end

        clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (walk_valid[s]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            state_q <= state_out;
            key_q   <= key_out;
            index_q <= walk_index[s];
        end

        assign walk_valid[s+1] = valid_q;
        assign walk_state[s+1] = state_q;
        assign walk_key[s+1]   = key_q;
        assign walk_index[s+1] = index_q;

        if (s < 4) begin : g_coords
            logic [29:0] coords_q;

            always_ff @(posedge stage_clk) begin
                coords_q <= walk_coords[s];
            end

            assign walk_coords[s+1] = coords_q;
        end
    end

    assign out_valid = walk_valid[5];
    assign out_key   = walk_key[5];
    assign out_index = walk_index[5];

endmodule
