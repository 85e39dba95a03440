// ---------------------------------------------------------------------------
// bounds_union.sv : union of two 16-bit fixed-point boxes
// ---------------------------------------------------------------------------
module bounds_union (
    input  logic [95:0] first,
    input  logic [95:0] second,
    output logic [95:0] union_bounds
);

    always_comb begin
        for (int a = 0; a < 3; a++) begin
            union_bounds[16*a +: 16] = (first[16*a +: 16] < second[16*a +: 16])
                                     ? first[16*a +: 16] : second[16*a +: 16];
            union_bounds[48 + 16*a +: 16] = (first[48 + 16*a +: 16] > second[48 + 16*a +: 16])
                                          ? first[48 + 16*a +: 16] : second[48 + 16*a +: 16];
        end
    end

endmodule
