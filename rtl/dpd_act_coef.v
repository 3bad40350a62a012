// ------------------------------------------------------------------
// dpd_act_coef.v    Active coefficient set and term mask
// ------------------------------------------------------------------

module dpd_act_coef #(
    parameter NUM_TERMS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     swap_pending,
    input  wire [3:0]               terms,
    input  wire [NUM_TERMS*24-1:0]  coef_shadow,
    output wire [NUM_TERMS*24-1:0]  coef_active,
    output wire [NUM_TERMS-1:0]     term_active
);

    localparam RESET_TERMS = (NUM_TERMS < 6) ? NUM_TERMS : 6;

    // The clock enable is raised together with swap_pending, so the copy
    // always finds an edge of the gated clock and takes exactly one cycle.
    genvar t;

    generate
        for (t = 0; t < NUM_TERMS; t = t + 1) begin : g_term
            localparam [23:0] RESET_COEF   = (t == 0) ? 24'h000400 : 24'h000000;
            localparam        RESET_ACTIVE = (t < RESET_TERMS) ? 1'b1 : 1'b0;

            reg [23:0] coef_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    coef_q <= RESET_COEF;
                else if (swap_pending)
                    coef_q <= coef_shadow[t*24 +: 24];
            end

            assign coef_active[t*24 +: 24] = coef_q;

            // TERMS is at least 1, so term 0 is always active
            if (t == 0) begin : g_first
                assign term_active[t] = 1'b1;
            end else begin : g_other
                reg active_q;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        active_q <= RESET_ACTIVE;
                    else if (swap_pending)
                        active_q <= (terms > t);
                end

                assign term_active[t] = active_q;
            end
        end
    endgenerate

endmodule
