// ---------------------------------------------------------------------------
// netlist_with_one_slvt_cell.v : bad input for count_slvt.py
// ---------------------------------------------------------------------------
module netlist_with_one_slvt_cell (
    input  wire a,
    input  wire clk,
    output wire y
);

    wire stage;

    BUFx2_ASAP7_75t_L u_buffer (
        .A (a),
        .Y (stage)
    );

    INVx1_ASAP7_75t_SL u_inverter (
        .A (stage),
        .Y (y)
    );

endmodule
