// ------------------------------------------------------------------
// dpd_acc_dispatch.v    Entry requests and operand loads for both lanes
// ------------------------------------------------------------------

module dpd_acc_dispatch (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [2:0] term_last,

    // filter tag one cycle before the output
    input  wire       sum_corr,
    input  wire       sum_z_load,
    input  wire       sum_first,
    input  wire       sum_lane0,
    input  wire       sum_sample0,
    input  wire       sum_sample1,
    input  wire       out_valid,

    // basis generator
    output wire       basis_in_valid,
    input  wire       basis_out_valid,

    // lane 0 request
    output wire       lane0_valid,
    output wire       lane0_first,
    output wire [7:0] lane0_addr,
    output wire       lane0_corr,
    output wire       lane0_cross,
    output wire [2:0] lane0_row,
    output wire [2:0] lane0_col,

    // lane 1 request, lane 0 one cycle later
    output reg        lane1_valid,
    output reg        lane1_first,
    output reg  [7:0] lane1_addr,
    output reg        lane1_corr,
    output reg        lane1_cross,
    output reg  [2:0] lane1_row,
    output reg  [2:0] lane1_col,

    // operand loads
    output wire       lane0_z_load,
    output wire       lane1_z_load,
    output wire       lane0_term_load,
    output wire       lane1_term_load
);

    // ==================================================================
    // Basis generator alignment
    // ==================================================================

    reg       out_corr;
    reg       out_z_load;
    reg [2:0] out_tag;
    reg [2:0] basis_tag1;
    reg [2:0] basis_tag2;
    reg [1:0] basis_tag3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_corr   <= 1'b0;
            out_z_load <= 1'b0;
            out_tag    <= 3'd0;
            basis_tag1 <= 3'd0;
            basis_tag2 <= 3'd0;
            basis_tag3 <= 2'd0;
        end else begin
            out_corr   <= sum_corr;
            out_z_load <= sum_z_load;
            out_tag    <= {sum_first, sum_sample1, sum_sample0};
            basis_tag1 <= out_tag;
            basis_tag2 <= basis_tag1;
            basis_tag3 <= basis_tag2[1:0];
        end
    end

    assign basis_in_valid = out_valid && !out_corr;

    // Terms of a lane 0 sample load at the cycle of its first request,
    // those of the lane 1 sample one cycle later
    assign lane0_term_load = basis_out_valid && basis_tag3[0];
    assign lane1_term_load = basis_out_valid && basis_tag3[1];
    assign lane0_z_load    = out_z_load || lane0_term_load;
    assign lane1_z_load    = out_z_load || lane1_term_load;

    // ==================================================================
    // Covariance entry walk
    // ==================================================================

    // Upper triangle R(i,j) in row order, then the cross vector P(i)
    reg       walk_active;
    reg       walk_first;
    reg       walk_cross;
    reg [2:0] walk_row;
    reg [2:0] walk_col;
    reg [5:0] walk_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            walk_first  <= 1'b0;
            walk_cross  <= 1'b0;
            walk_row    <= 3'd0;
            walk_col    <= 3'd0;
            walk_entry  <= 6'd0;
        end else if (basis_tag2[0]) begin
            walk_active <= 1'b1;
            walk_first  <= basis_tag2[2];
            walk_cross  <= 1'b0;
            walk_row    <= 3'd0;
            walk_col    <= 3'd0;
            walk_entry  <= 6'd0;
        end else if (walk_active) begin
            walk_entry <= walk_entry + 6'd1;
            if (walk_cross) begin
                walk_row <= walk_row + 3'd1;
                if (walk_row == term_last)
                    walk_active <= 1'b0;
            end else if (walk_col != term_last) begin
                walk_col <= walk_col + 3'd1;
            end else if (walk_row != term_last) begin
                walk_row <= walk_row + 3'd1;
                walk_col <= walk_row + 3'd1;
            end else begin
                walk_cross <= 1'b1;
                walk_row   <= 3'd0;
            end
        end
    end

    // ==================================================================
    // Lane requests
    // ==================================================================

    // Lane 0 takes lags 0 to 127 in 128 consecutive steps of each pair,
    // so the lag count wraps to zero at every pair start
    reg [6:0] corr_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            corr_lag <= 7'd0;
        else if (sum_lane0)
            corr_lag <= corr_lag + 7'd1;
    end

    assign lane0_valid = sum_lane0 || walk_active;
    assign lane0_first = walk_active ? walk_first : sum_first;
    assign lane0_addr  = walk_active ? {2'b10, walk_entry} : {1'b0, corr_lag};
    assign lane0_corr  = !walk_active;
    assign lane0_cross = walk_cross;
    assign lane0_row   = walk_row;
    assign lane0_col   = walk_col;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_valid <= 1'b0;
            lane1_first <= 1'b0;
            lane1_addr  <= 8'd0;
            lane1_corr  <= 1'b0;
            lane1_cross <= 1'b0;
            lane1_row   <= 3'd0;
            lane1_col   <= 3'd0;
        end else begin
            lane1_valid <= lane0_valid;
            if (lane0_valid) begin
                lane1_first <= lane0_first;
                lane1_addr  <= lane0_addr;
                lane1_corr  <= lane0_corr;
                lane1_cross <= lane0_cross;
                lane1_row   <= lane0_row;
                lane1_col   <= lane0_col;
            end
        end
    end

endmodule
