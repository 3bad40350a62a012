// ------------------------------------------------------------------
// sg13g2_nand2_2.v    Model of the kit two-input NAND gate
// ------------------------------------------------------------------

module sg13g2_nand2_2 (
    output wire Y,
    input  wire A,
    input  wire B
);

    assign Y = ~(A & B);

endmodule
