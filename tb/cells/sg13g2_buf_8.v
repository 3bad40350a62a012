// ------------------------------------------------------------------
// sg13g2_buf_8.v    Model of the kit buffer
// ------------------------------------------------------------------

module sg13g2_buf_8 (
    output wire X,
    input  wire A
);

    assign X = A;

endmodule
