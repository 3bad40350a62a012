// ------------------------------------------------------------------
// dpd_act_array.v    Coefficient products of the actuator terms
// ------------------------------------------------------------------

module dpd_act_array #(
    parameter NUM_TERMS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     in_valid,
    input  wire [NUM_TERMS*24-1:0]  terms,
    input  wire [NUM_TERMS*24-1:0]  coef_active,
    input  wire [NUM_TERMS-1:0]     term_active,
    output wire                     out_valid,
    output wire [NUM_TERMS*50-1:0]  products
);

    reg valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= in_valid;
    end

    assign out_valid = valid_q;

    // ==================================================================
    // Complex product per term
    // ==================================================================

    // The imaginary part reaches 2^23 when c and T are both -2048 - j2048,
    // so each part is 25 bits wide.
    genvar t;

    generate
        for (t = 0; t < NUM_TERMS; t = t + 1) begin : g_term
            wire signed [11:0] term_re = terms[t*24 +: 12];
            wire signed [11:0] term_im = terms[t*24+12 +: 12];
            wire signed [11:0] coef_re = coef_active[t*24 +: 12];
            wire signed [11:0] coef_im = coef_active[t*24+12 +: 12];

            wire signed [23:0] re_re;
            wire signed [23:0] im_im;
            wire signed [23:0] re_im;
            wire signed [23:0] im_re;

            dpd_mult12 u_rr (
                .a (coef_re),
                .b (term_re),
                .p (re_re)
            );

            dpd_mult12 u_ii (
                .a (coef_im),
                .b (term_im),
                .p (im_im)
            );

            dpd_mult12 u_ri (
                .a (coef_re),
                .b (term_im),
                .p (re_im)
            );

            dpd_mult12 u_ir (
                .a (coef_im),
                .b (term_re),
                .p (im_re)
            );

            wire signed [24:0] product_re = {re_re[23], re_re} - {im_im[23], im_im};
            wire signed [24:0] product_im = {re_im[23], re_im} + {im_re[23], im_re};

            reg [24:0] re_q;
            reg [24:0] im_q;

            // Inactive terms hold zero
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    re_q <= 25'd0;
                    im_q <= 25'd0;
                end else if (in_valid) begin
                    re_q <= term_active[t] ? product_re : 25'd0;
                    im_q <= term_active[t] ? product_im : 25'd0;
                end
            end

            assign products[t*50 +: 50] = {im_q, re_q};
        end
    endgenerate

endmodule
