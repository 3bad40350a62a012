// ------------------------------------------------------------------
// sg13g2_and2_1.v    Model of the kit two-input AND gate
// ------------------------------------------------------------------

module sg13g2_and2_1 (
    output wire X,
    input  wire A,
    input  wire B
);

    assign X = A & B;

endmodule
