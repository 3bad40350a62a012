// ------------------------------------------------------------------
// dpd_acc_round.v    Round half up, shift and saturate
// ------------------------------------------------------------------

module dpd_acc_round #(
    parameter IN_BITS  = 26,
    parameter SHIFT    = 10,
    parameter OUT_BITS = 12
) (
    input  wire [IN_BITS-1:0]  value,
    output wire [OUT_BITS-1:0] result
);

    localparam WIDE = IN_BITS - SHIFT + 1;

    wire [IN_BITS:0] half    = {{IN_BITS{1'b0}}, 1'b1} << (SHIFT - 1);
    wire [IN_BITS:0] rounded = {value[IN_BITS-1], value} + half;
    wire [WIDE-1:0]  shifted = rounded[IN_BITS:SHIFT];

    // Fits when every bit above the output sign equals the sign
    wire sign = shifted[WIDE-1];
    wire fits = (shifted[WIDE-1:OUT_BITS-1] == {(WIDE-OUT_BITS+1){sign}});

    wire [OUT_BITS-1:0] limit = {sign, {(OUT_BITS-1){~sign}}};

    assign result = fits ? shifted[OUT_BITS-1:0] : limit;

endmodule
