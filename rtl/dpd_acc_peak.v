// ------------------------------------------------------------------
// dpd_acc_peak.v    Lane sum and correlation peak search
// ------------------------------------------------------------------

module dpd_acc_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,

    // bank reads, lags 0 to 127 in both lanes
    output reg         rd_en,
    output reg  [6:0]  rd_addr,
    input  wire [31:0] re0_rdata,
    input  wire [31:0] im0_rdata,
    input  wire [31:0] re1_rdata,
    input  wire [31:0] im1_rdata,

    // result
    output reg         done,
    output reg  [6:0]  lag
);

    // ==================================================================
    // Read issue
    // ==================================================================

    // Both lag counters wrap to zero at the end of a search
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en   <= 1'b0;
            rd_addr <= 7'd0;
        end else if (start) begin
            rd_en <= 1'b1;
        end else if (rd_en) begin
            rd_addr <= rd_addr + 7'd1;
            if (rd_addr == 7'd127)
                rd_en <= 1'b0;
        end
    end

    // Lane read register, macro read edge, then read data
    reg [2:0] read_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 3'd0;
        else
            read_valid <= {read_valid[1:0], rd_en};
    end

    // ==================================================================
    // Lane sum S = C0 + C1
    // ==================================================================

    reg        sum_valid;
    reg [32:0] sum_re;
    reg [32:0] sum_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_re    <= 33'd0;
            sum_im    <= 33'd0;
        end else begin
            sum_valid <= read_valid[2];
            if (read_valid[2]) begin
                sum_re <= {re0_rdata[31], re0_rdata} + {re1_rdata[31], re1_rdata};
                sum_im <= {im0_rdata[31], im0_rdata} + {im1_rdata[31], im1_rdata};
            end
        end
    end

    // ==================================================================
    // Metric |Re S| + |Im S|
    // ==================================================================

    // |x| as (x XOR sign) + sign, with both signs added in one carry-save sum
    wire        sign_re = sum_re[32];
    wire        sign_im = sum_im[32];
    wire [33:0] flip_re = {1'b0, sum_re ^ {33{sign_re}}};
    wire [33:0] flip_im = {1'b0, sum_im ^ {33{sign_im}}};

    reg        metric_valid;
    reg [33:0] metric;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric       <= 34'd0;
        end else begin
            metric_valid <= sum_valid;
            if (sum_valid)
                metric <= flip_re + flip_im + {33'd0, sign_re} + {33'd0, sign_im};
        end
    end

    // ==================================================================
    // Largest metric, lowest lag on ties
    // ==================================================================

    // The lag output changes only when a search ends

    reg [6:0]  test_lag;
    reg [6:0]  best_lag;
    reg [33:0] best_metric;

    wire       better   = (test_lag == 7'd0) || (metric > best_metric);
    wire [6:0] new_best = better ? test_lag : best_lag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_lag    <= 7'd0;
            best_lag    <= 7'd0;
            best_metric <= 34'd0;
            done        <= 1'b0;
            lag         <= 7'd0;
        end else begin
            done <= 1'b0;
            if (metric_valid) begin
                test_lag <= test_lag + 7'd1;
                if (better) begin
                    best_lag    <= test_lag;
                    best_metric <= metric;
                end
                if (test_lag == 7'd127) begin
                    done <= 1'b1;
                    lag  <= new_best;
                end
            end
        end
    end

endmodule
