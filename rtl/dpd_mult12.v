// ------------------------------------------------------------------
// dpd_mult12.v    Signed 12 by 12 bit multiplier
// ------------------------------------------------------------------

module dpd_mult12 (
    input  wire signed [11:0] a,
    input  wire signed [11:0] b,
    output wire signed [23:0] p
);

    assign p = a * b;

endmodule
