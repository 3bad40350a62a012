// ------------------------------------------------------------------
// dpd_act_tree.v    Two-stage adder tree over the term products
// ------------------------------------------------------------------

module dpd_act_tree #(
    parameter NUM_TERMS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     in_valid,
    input  wire [NUM_TERMS*50-1:0]  products,
    output wire                     out_valid,
    output wire [27:0]              sum_re,
    output wire [27:0]              sum_im
);

    localparam UPPER_TERMS = NUM_TERMS - 4;

    // ==================================================================
    // Stage 5: sums of terms 0-3 and 4-7
    // ==================================================================

    integer    i;
    reg [26:0] lower_re;
    reg [26:0] lower_im;

    always @(*) begin
        lower_re = 27'd0;
        lower_im = 27'd0;
        for (i = 0; i < 4; i = i + 1) begin
            lower_re = lower_re + {{2{products[i*50+24]}}, products[i*50 +: 25]};
            lower_im = lower_im + {{2{products[i*50+49]}}, products[i*50+25 +: 25]};
        end
    end

    reg        valid5_q;
    reg [26:0] lower_re_q;
    reg [26:0] lower_im_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid5_q   <= 1'b0;
            lower_re_q <= 27'd0;
            lower_im_q <= 27'd0;
        end else begin
            valid5_q <= in_valid;
            if (in_valid) begin
                lower_re_q <= lower_re;
                lower_im_q <= lower_im;
            end
        end
    end

    wire [26:0] upper_re_q;
    wire [26:0] upper_im_q;

    generate
        if (UPPER_TERMS > 0) begin : g_upper
            integer    j;
            reg [26:0] upper_re;
            reg [26:0] upper_im;
            reg [26:0] re_q;
            reg [26:0] im_q;

            always @(*) begin
                upper_re = 27'd0;
                upper_im = 27'd0;
                for (j = 4; j < NUM_TERMS; j = j + 1) begin
                    upper_re = upper_re + {{2{products[j*50+24]}}, products[j*50 +: 25]};
                    upper_im = upper_im + {{2{products[j*50+49]}}, products[j*50+25 +: 25]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    re_q <= 27'd0;
                    im_q <= 27'd0;
                end else if (in_valid) begin
                    re_q <= upper_re;
                    im_q <= upper_im;
                end
            end

            assign upper_re_q = re_q;
            assign upper_im_q = im_q;
        end else begin : g_no_upper
            assign upper_re_q = 27'd0;
            assign upper_im_q = 27'd0;
        end
    endgenerate

    // ==================================================================
    // Stage 6: final sum
    // ==================================================================

    reg        valid6_q;
    reg [27:0] sum_re_q;
    reg [27:0] sum_im_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid6_q <= 1'b0;
            sum_re_q <= 28'd0;
            sum_im_q <= 28'd0;
        end else begin
            valid6_q <= valid5_q;
            if (valid5_q) begin
                sum_re_q <= {lower_re_q[26], lower_re_q} + {upper_re_q[26], upper_re_q};
                sum_im_q <= {lower_im_q[26], lower_im_q} + {upper_im_q[26], upper_im_q};
            end
        end
    end

    assign out_valid = valid6_q;
    assign sum_re    = sum_re_q;
    assign sum_im    = sum_im_q;

endmodule
