// ------------------------------------------------------------------
// dpd_act_round.v    Output rounding and saturation to 16 bits
// ------------------------------------------------------------------

module dpd_act_round (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [27:0] sum_re,
    input  wire [27:0] sum_im,
    output wire        out_valid,
    output wire [31:0] out_data
);

    wire [27:0] rounded_re = sum_re + 28'd32;
    wire [27:0] rounded_im = sum_im + 28'd32;

    // Bits 27:21 must all equal the sign for the result to fit 16 bits
    wire over_re = (rounded_re[27:21] != {7{rounded_re[27]}});
    wire over_im = (rounded_im[27:21] != {7{rounded_im[27]}});

    wire [15:0] limit_re = rounded_re[27] ? 16'h8000 : 16'h7fff;
    wire [15:0] limit_im = rounded_im[27] ? 16'h8000 : 16'h7fff;

    wire [15:0] out_re = over_re ? limit_re : rounded_re[21:6];
    wire [15:0] out_im = over_im ? limit_im : rounded_im[21:6];

    reg        valid_q;
    reg [31:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            data_q  <= 32'd0;
        end else begin
            valid_q <= in_valid;
            if (in_valid)
                data_q <= {out_im, out_re};
        end
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;

endmodule
