// ------------------------------------------------------------------
// sg13g2_dfrbpq_1.v    Model of the kit flip-flop with reset
// ------------------------------------------------------------------

module sg13g2_dfrbpq_1 (
    output reg  Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;
    end

endmodule
