// ------------------------------------------------------------------
// dpd_acc_lane.v    Complex multiply-accumulate lane with bank update
// ------------------------------------------------------------------

module dpd_acc_lane #(
    parameter NUM_TERMS = 6
) (
    input  wire                    clk,
    input  wire                    rst_n,

    // entry request
    input  wire                    req_valid,
    input  wire                    req_first,
    input  wire [7:0]              req_addr,
    input  wire                    req_corr,
    input  wire                    req_cross,
    input  wire [2:0]              req_row,
    input  wire [2:0]              req_col,

    // reads for the host and the peak search
    input  wire                    ext_rd_en,
    input  wire [7:0]              ext_rd_addr,

    // operand sources
    input  wire [23:0]             sample,
    input  wire                    z_load,
    input  wire [31:0]             z_word,
    input  wire                    term_load,
    input  wire [NUM_TERMS*24-1:0] term_in,

    // banks
    output reg                     rd_en,
    output reg  [7:0]              rd_addr,
    input  wire [31:0]             re_rdata,
    input  wire [31:0]             im_rdata,
    output wire                    wr_en,
    output wire [7:0]              wr_addr,
    output wire [31:0]             re_wdata,
    output wire [31:0]             im_wdata
);

    // ==================================================================
    // Operand store
    // ==================================================================

    wire [11:0] z_re;
    wire [11:0] z_im;

    dpd_acc_round #(
        .IN_BITS  (16),
        .SHIFT    (4),
        .OUT_BITS (12)
    ) u_round_z_re (
        .value  (z_word[15:0]),
        .result (z_re)
    );

    dpd_acc_round #(
        .IN_BITS  (16),
        .SHIFT    (4),
        .OUT_BITS (12)
    ) u_round_z_im (
        .value  (z_word[31:16]),
        .result (z_im)
    );

    reg [23:0]             z;
    reg [NUM_TERMS*24-1:0] term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z    <= 24'd0;
            term <= {(NUM_TERMS*24){1'b0}};
        end else begin
            if (z_load)
                z <= {z_im, z_re};
            if (term_load)
                term <= term_in;
        end
    end

    // ==================================================================
    // Request and bank read
    // ==================================================================

    // The bank read edge follows a request by one cycle and the write edge
    // by three, so an entry may be requested again three cycles later at
    // the soonest. A first update writes the product and skips the read.
    reg       valid1;
    reg       first1;
    reg       corr1;
    reg       cross1;
    reg [2:0] row1;
    reg [2:0] col1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en   <= 1'b0;
            rd_addr <= 8'd0;
            valid1  <= 1'b0;
            first1  <= 1'b0;
            corr1   <= 1'b0;
            cross1  <= 1'b0;
            row1    <= 3'd0;
            col1    <= 3'd0;
        end else begin
            rd_en  <= ext_rd_en || (req_valid && !req_first);
            valid1 <= req_valid;
            if (ext_rd_en)
                rd_addr <= ext_rd_addr;
            else if (req_valid)
                rd_addr <= req_addr;
            if (req_valid) begin
                first1 <= req_first;
                corr1  <= req_corr;
                cross1 <= req_cross;
                row1   <= req_row;
                col1   <= req_col;
            end
        end
    end

    // ==================================================================
    // Operand select
    // ==================================================================

    // Correlation g * conj(z), covariance T_i * conj(T_j), cross z * conj(T_i)
    reg [23:0] term_row;
    reg [23:0] term_col;
    integer    i;

    always @(*) begin
        term_row = 24'd0;
        term_col = 24'd0;
        for (i = 0; i < NUM_TERMS; i = i + 1) begin
            if (row1 == i[2:0])
                term_row = term[i*24 +: 24];
            if (col1 == i[2:0])
                term_col = term[i*24 +: 24];
        end
    end

    wire [23:0] operand_a = corr1 ? sample : (cross1 ? z : term_row);
    wire [23:0] operand_b = corr1 ? z : (cross1 ? term_row : term_col);

    reg [23:0] a;
    reg [23:0] b;
    reg        valid2;
    reg        first2;
    reg [7:0]  addr2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a      <= 24'd0;
            b      <= 24'd0;
            valid2 <= 1'b0;
            first2 <= 1'b0;
            addr2  <= 8'd0;
        end else begin
            valid2 <= valid1;
            if (valid1) begin
                a      <= operand_a;
                b      <= operand_b;
                first2 <= first1;
                addr2  <= rd_addr;
            end
        end
    end

    // ==================================================================
    // Product a * conj(b), scaled by 1/4
    // ==================================================================

    wire signed [23:0] rr;
    wire signed [23:0] ii;
    wire signed [23:0] ir;
    wire signed [23:0] ri;

    dpd_mult12 u_mult_rr (
        .a (a[11:0]),
        .b (b[11:0]),
        .p (rr)
    );

    dpd_mult12 u_mult_ii (
        .a (a[23:12]),
        .b (b[23:12]),
        .p (ii)
    );

    dpd_mult12 u_mult_ir (
        .a (a[23:12]),
        .b (b[11:0]),
        .p (ir)
    );

    dpd_mult12 u_mult_ri (
        .a (a[11:0]),
        .b (b[23:12]),
        .p (ri)
    );

    wire signed [24:0] full_re = rr + ii + 25'sd2;
    wire signed [24:0] full_im = ir - ri + 25'sd2;

    reg [22:0] q_re;
    reg [22:0] q_im;
    reg        valid3;
    reg        first3;
    reg [7:0]  addr3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_re   <= 23'd0;
            q_im   <= 23'd0;
            valid3 <= 1'b0;
            first3 <= 1'b0;
            addr3  <= 8'd0;
        end else begin
            valid3 <= valid2;
            if (valid2) begin
                q_re   <= full_re[24:2];
                q_im   <= full_im[24:2];
                first3 <= first2;
                addr3  <= addr2;
            end
        end
    end

    // ==================================================================
    // Accumulate and write back
    // ==================================================================

    // The sum goes to the write port without a register. The port has a
    // negative setup time, and the adder delay helps its hold check.
    wire [31:0] q_re_wide = {{9{q_re[22]}}, q_re};
    wire [31:0] q_im_wide = {{9{q_im[22]}}, q_im};
    wire [31:0] base_re   = first3 ? 32'd0 : re_rdata;
    wire [31:0] base_im   = first3 ? 32'd0 : im_rdata;

    assign wr_en    = valid3;
    assign wr_addr  = addr3;
    assign re_wdata = base_re + q_re_wide;
    assign im_wdata = base_im + q_im_wide;

endmodule
