// ------------------------------------------------------------------
// dpd_clock_mux.v    Static clock multiplexer of one library cell
// ------------------------------------------------------------------

module dpd_clock_mux (
    input  wire in0,
    input  wire in1,
    input  wire select,
    output wire out
);

    sg13g2_mux2_2 u_mux (
        .A0 (in0),
        .A1 (in1),
        .S  (select),
        .X  (out)
    );

endmodule
