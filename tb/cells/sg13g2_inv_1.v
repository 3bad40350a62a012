// ------------------------------------------------------------------
// sg13g2_inv_1.v    Model of the kit inverter
// ------------------------------------------------------------------

module sg13g2_inv_1 (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule
