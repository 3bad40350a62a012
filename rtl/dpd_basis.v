// ------------------------------------------------------------------
// dpd_basis.v    Pipelined Volterra basis term generator
// ------------------------------------------------------------------

module dpd_basis #(
    parameter NUM_TERMS = 6
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     in_valid,
    input  wire [23:0]              x_in,
    output wire                     out_valid,
    output wire [NUM_TERMS*24-1:0]  terms
);

    // Terms 5 and 7 use x(n-2), all others reach back at most one sample
    localparam KEEP_PREV2 = (NUM_TERMS >= 6);

    // ==================================================================
    // Stage 1: |x|^2
    // ==================================================================

    wire signed [23:0] square_re;
    wire signed [23:0] square_im;
    wire        [23:0] power;
    wire        [10:0] mag2;

    dpd_mult12 u_square_re (
        .a (x_in[11:0]),
        .b (x_in[11:0]),
        .p (square_re)
    );

    dpd_mult12 u_square_im (
        .a (x_in[23:12]),
        .b (x_in[23:12]),
        .p (square_im)
    );

    assign power = square_re + square_im;

    // Clamp |x|^2 to 2047
    assign mag2 = (power[23:22] != 2'b00) ? 11'h7ff : power[21:11];

    reg        stage1_valid;
    reg [23:0] stage1_x;
    reg [10:0] stage1_mag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_x     <= 24'd0;
            stage1_mag2  <= 11'd0;
        end else begin
            stage1_valid <= in_valid;
            if (in_valid) begin
                stage1_x    <= x_in;
                stage1_mag2 <= mag2;
            end
        end
    end

    // ==================================================================
    // Stage 2: |x|^4 and delay line
    // ==================================================================

    wire signed [23:0] mag2_square;

    dpd_mult12 u_square_mag2 (
        .a ({1'b0, stage1_mag2}),
        .b ({1'b0, stage1_mag2}),
        .p (mag2_square)
    );

    reg        stage2_valid;
    reg [23:0] x_now;
    reg [23:0] x_prev1;
    reg [10:0] stage2_mag2;
    reg [10:0] stage2_mag4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            x_now        <= 24'd0;
            x_prev1      <= 24'd0;
            stage2_mag2  <= 11'd0;
            stage2_mag4  <= 11'd0;
        end else begin
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                x_now       <= stage1_x;
                x_prev1     <= x_now;
                stage2_mag2 <= stage1_mag2;
                stage2_mag4 <= mag2_square[21:11];
            end
        end
    end

    wire [23:0] x_prev2;

    generate
        if (KEEP_PREV2) begin : g_prev2
            reg [23:0] x_prev2_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    x_prev2_q <= 24'd0;
                else if (stage1_valid)
                    x_prev2_q <= x_prev1;
            end

            assign x_prev2 = x_prev2_q;
        end else begin : g_no_prev2
            assign x_prev2 = 24'd0;
        end
    endgenerate

    // ==================================================================
    // Stage 3: term products
    // ==================================================================

    reg stage3_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    assign out_valid = stage3_valid;

    // Term order (k, d): (0,0) (1,0) (2,0) (0,1) (1,1) (1,2) (2,1) (0,2)
    genvar t;

    generate
        for (t = 0; t < NUM_TERMS; t = t + 1) begin : g_term
            localparam POWER = (t == 1 || t == 4 || t == 5) ? 1 : (t == 2 || t == 6) ? 2 : 0;
            localparam DELAY = (t == 3 || t == 4 || t == 6) ? 1 : (t == 5 || t == 7) ? 2 : 0;

            wire [23:0] sample = (DELAY == 0) ? x_now : (DELAY == 1) ? x_prev1 : x_prev2;
            wire [23:0] value;
            reg  [23:0] term_q;

            if (POWER == 0) begin : g_plain
                assign value = sample;
            end else begin : g_scaled
                wire        [10:0] mag = (POWER == 1) ? stage2_mag2 : stage2_mag4;
                wire signed [23:0] product_re;
                wire signed [23:0] product_im;
                wire        [23:0] rounded_re;
                wire        [23:0] rounded_im;

                dpd_mult12 u_mult_re (
                    .a (sample[11:0]),
                    .b ({1'b0, mag}),
                    .p (product_re)
                );

                dpd_mult12 u_mult_im (
                    .a (sample[23:12]),
                    .b ({1'b0, mag}),
                    .p (product_im)
                );

                // The factor is below 1.0, so the rounded product always fits 12 bits
                assign rounded_re = product_re + 24'd1024;
                assign rounded_im = product_im + 24'd1024;
                assign value      = {rounded_im[22:11], rounded_re[22:11]};
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    term_q <= 24'd0;
                else if (stage2_valid)
                    term_q <= value;
            end

            assign terms[t*24 +: 24] = term_q;
        end
    endgenerate

endmodule
