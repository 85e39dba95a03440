// ---------------------------------------------------------------------------
// bounds_union.sv : running unions of four fixed-point boxes
// ---------------------------------------------------------------------------
module bounds_union (
    input  logic [95:0] box0,
    input  logic [95:0] box1,
    input  logic [95:0] box2,
    input  logic [95:0] box3,
    output logic [95:0] union1,
    output logic [95:0] union2,
    output logic [95:0] union3
);

    // Every pair is compared at once and each union picks its winner from the
    // six results, so the three unions are one compare deep instead of three
    // chained ones. Of equal values the earlier box wins, which keeps each pick
    // one-hot.
    for (genvar f = 0; f < 6; f++) begin : g_field
        logic [15:0] value0;
        logic [15:0] value1;
        logic [15:0] value2;
        logic [15:0] value3;
        logic        win01;
        logic        win02;
        logic        win03;
        logic        win12;
        logic        win13;
        logic        win23;
        logic [2:0]  pick2;
        logic [3:0]  pick3;

        assign value0 = box0[16*f +: 16];
        assign value1 = box1[16*f +: 16];
        assign value2 = box2[16*f +: 16];
        assign value3 = box3[16*f +: 16];

        // Pairwise order, winj set when the later box j wins over box i
        if (f < 3) begin : g_minimum
            assign win01 = (value1 < value0);
            assign win02 = (value2 < value0);
            assign win03 = (value3 < value0);
            assign win12 = (value2 < value1);
            assign win13 = (value3 < value1);
            assign win23 = (value3 < value2);
        end else begin : g_maximum
            assign win01 = (value1 > value0);
            assign win02 = (value2 > value0);
            assign win03 = (value3 > value0);
            assign win12 = (value2 > value1);
            assign win13 = (value3 > value1);
            assign win23 = (value3 > value2);
        end

        // Winners
        assign pick2[0] = !win01 & !win02;
        assign pick2[1] =  win01 & !win12;
        assign pick2[2] =  win02 &  win12;

        assign pick3[0] = !win01 & !win02 & !win03;
        assign pick3[1] =  win01 & !win12 & !win13;
        assign pick3[2] =  win02 &  win12 & !win23;
        assign pick3[3] =  win03 &  win13 &  win23;

        assign union1[16*f +: 16] = win01 ? value1 : value0;
        assign union2[16*f +: 16] = (value0 & {16{pick2[0]}})
                                  | (value1 & {16{pick2[1]}})
                                  | (value2 & {16{pick2[2]}});
        assign union3[16*f +: 16] = (value0 & {16{pick3[0]}})
                                  | (value1 & {16{pick3[1]}})
                                  | (value2 & {16{pick3[2]}})
                                  | (value3 & {16{pick3[3]}});
    end

endmodule
