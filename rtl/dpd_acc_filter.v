// ------------------------------------------------------------------
// dpd_acc_filter.v    Four-tap fractional-delay filter on the feedback
// ------------------------------------------------------------------

module dpd_acc_filter #(
    parameter TAG_BITS = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [3:0]          mu_even,
    input  wire [3:0]          mu_odd,

    // read stage
    input  wire                tap_shift,
    input  wire                tap_odd,
    input  wire                tap_produce,
    input  wire [TAG_BITS-1:0] tag_read,
    input  wire [31:0]         fb0_rdata,
    input  wire [31:0]         fb1_rdata,

    // tag one cycle before the output
    output wire [TAG_BITS-1:0] tag_sum,

    // output g(m): [11:0] re, [23:12] im
    output reg                 out_valid,
    output reg  [23:0]         out_sample
);

    // ==================================================================
    // Read latency
    // ==================================================================

    reg                shift1;
    reg                odd1;
    reg                produce1;
    reg [TAG_BITS-1:0] tag1;
    reg                shift2;
    reg                odd2;
    reg                produce2;
    reg [TAG_BITS-1:0] tag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift1   <= 1'b0;
            odd1     <= 1'b0;
            produce1 <= 1'b0;
            tag1     <= {TAG_BITS{1'b0}};
            shift2   <= 1'b0;
            odd2     <= 1'b0;
            produce2 <= 1'b0;
            tag2     <= {TAG_BITS{1'b0}};
        end else begin
            shift1   <= tap_shift;
            odd1     <= tap_odd;
            produce1 <= tap_produce;
            tag1     <= tag_read;
            shift2   <= shift1;
            odd2     <= odd1;
            produce2 <= produce1;
            tag2     <= tag1;
        end
    end

    // ==================================================================
    // Tap line and coefficients
    // ==================================================================

    // Even outputs use DELAY0, odd ones DELAY1. The newest tap f(m+2) has
    // the parity of m, so the read parity selects the delay.
    wire [35:0] table_coef;

    dpd_lagrange_table u_table (
        .mu   (odd2 ? mu_odd : mu_even),
        .coef (table_coef)
    );

    wire [23:0] fb_word = odd2 ? fb1_rdata[23:0] : fb0_rdata[23:0];

    reg [95:0]         taps;
    reg [35:0]         coef;
    reg                produce3;
    reg [TAG_BITS-1:0] tag3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taps     <= 96'd0;
            coef     <= 36'd0;
            produce3 <= 1'b0;
            tag3     <= {TAG_BITS{1'b0}};
        end else begin
            produce3 <= produce2;
            tag3     <= tag2;
            if (shift2)
                taps <= {fb_word, taps[95:24]};
            if (produce2)
                coef <= table_coef;
        end
    end

    // ==================================================================
    // Tap products
    // ==================================================================

    // Tap k holds f(m-1+k) in taps[24k+23:24k]. The outer taps subtract
    // their magnitude products, so no multiplier sees a negative factor.
    wire [11:0] factor [0:3];

    assign factor[0] = {5'd0, coef[6:0]};
    assign factor[1] = {1'b0, coef[17:7]};
    assign factor[2] = {1'b0, coef[28:18]};
    assign factor[3] = {5'd0, coef[35:29]};

    wire signed [23:0] product_re [0:3];
    wire signed [23:0] product_im [0:3];

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_tap
            dpd_mult12 u_mult_re (
                .a (factor[k]),
                .b (taps[24*k +: 12]),
                .p (product_re[k])
            );

            dpd_mult12 u_mult_im (
                .a (factor[k]),
                .b (taps[24*k+12 +: 12]),
                .p (product_im[k])
            );
        end
    endgenerate

    reg signed [24:0]  sum_low_re;
    reg signed [24:0]  sum_high_re;
    reg signed [24:0]  sum_low_im;
    reg signed [24:0]  sum_high_im;
    reg                produce4;
    reg [TAG_BITS-1:0] tag4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_low_re  <= 25'sd0;
            sum_high_re <= 25'sd0;
            sum_low_im  <= 25'sd0;
            sum_high_im <= 25'sd0;
            produce4    <= 1'b0;
            tag4        <= {TAG_BITS{1'b0}};
        end else begin
            produce4 <= produce3;
            tag4     <= tag3;
            if (produce3) begin
                sum_low_re  <= product_re[1] - product_re[0];
                sum_high_re <= product_re[2] - product_re[3];
                sum_low_im  <= product_im[1] - product_im[0];
                sum_high_im <= product_im[2] - product_im[3];
            end
        end
    end

    assign tag_sum = tag4;

    // ==================================================================
    // Rounding and saturation
    // ==================================================================

    wire [11:0] round_re;
    wire [11:0] round_im;

    dpd_acc_round #(
        .IN_BITS  (26),
        .SHIFT    (10),
        .OUT_BITS (12)
    ) u_round_re (
        .value  ({sum_low_re[24], sum_low_re} + {sum_high_re[24], sum_high_re}),
        .result (round_re)
    );

    dpd_acc_round #(
        .IN_BITS  (26),
        .SHIFT    (10),
        .OUT_BITS (12)
    ) u_round_im (
        .value  ({sum_low_im[24], sum_low_im} + {sum_high_im[24], sum_high_im}),
        .result (round_im)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_sample <= 24'd0;
        end else begin
            out_valid <= produce4;
            if (produce4)
                out_sample <= {round_im, round_re};
        end
    end

endmodule
