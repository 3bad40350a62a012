// ------------------------------------------------------------------
// sg13g2_or2_1.v    Model of the kit two-input OR gate
// ------------------------------------------------------------------

module sg13g2_or2_1 (
    output wire X,
    input  wire A,
    input  wire B
);

    assign X = A | B;

endmodule
