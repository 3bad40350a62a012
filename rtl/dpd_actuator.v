// ------------------------------------------------------------------
// dpd_actuator.v    Volterra predistortion actuator
// ------------------------------------------------------------------

module dpd_actuator #(
    parameter NUM_TERMS = 6
) (
    input  wire                     clk,
    input  wire                     clk_act,
    input  wire                     rst_n,

    input  wire [31:0]              s_axis_tdata,
    input  wire                     s_axis_tvalid,
    output wire                     s_axis_tready,

    output wire [31:0]              m_axis_tdata,
    output wire                     m_axis_tvalid,
    input  wire                     m_axis_tready,

    input  wire                     stream_en,
    input  wire [3:0]               terms,
    input  wire [NUM_TERMS*24-1:0]  coef_shadow,
    input  wire                     swap_cmd,
    output wire [NUM_TERMS*24-1:0]  coef_active,
    output wire                     swap_pending,
    output wire                     act_idle,
    output wire                     act_clk_en,

    output wire                     out_hs,
    output wire [31:0]              out_data
);

    wire                     held_empty_next;
    wire                     held_backlog_next;
    wire                     input_valid;
    wire [23:0]              input_x;
    wire                     basis_valid;
    wire [NUM_TERMS*24-1:0]  basis_terms;
    wire [NUM_TERMS-1:0]     term_active;
    wire                     array_valid;
    wire [NUM_TERMS*50-1:0]  products;
    wire                     tree_valid;
    wire [27:0]              sum_re;
    wire [27:0]              sum_im;
    wire                     round_valid;
    wire [31:0]              round_data;

    // ==================================================================
    // Stage 0 on the free-running clock
    // ==================================================================

    dpd_act_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .stream_en         (stream_en),
        .swap_cmd          (swap_cmd),
        .sample_done       (round_valid),
        .held_empty_next   (held_empty_next),
        .held_backlog_next (held_backlog_next),
        .out_valid         (input_valid),
        .out_x             (input_x),
        .swap_pending      (swap_pending),
        .act_idle          (act_idle),
        .act_clk_en        (act_clk_en)
    );

    // ==================================================================
    // Stages 1 to 3: basis terms
    // ==================================================================

    dpd_basis #(
        .NUM_TERMS (NUM_TERMS)
    ) u_basis (
        .clk       (clk_act),
        .rst_n     (rst_n),
        .in_valid  (input_valid),
        .x_in      (input_x),
        .out_valid (basis_valid),
        .terms     (basis_terms)
    );

    // ==================================================================
    // Stage 4: coefficient products
    // ==================================================================

    dpd_act_coef #(
        .NUM_TERMS (NUM_TERMS)
    ) u_coef (
        .clk          (clk_act),
        .rst_n        (rst_n),
        .swap_pending (swap_pending),
        .terms        (terms),
        .coef_shadow  (coef_shadow),
        .coef_active  (coef_active),
        .term_active  (term_active)
    );

    dpd_act_array #(
        .NUM_TERMS (NUM_TERMS)
    ) u_array (
        .clk         (clk_act),
        .rst_n       (rst_n),
        .in_valid    (basis_valid),
        .terms       (basis_terms),
        .coef_active (coef_active),
        .term_active (term_active),
        .out_valid   (array_valid),
        .products    (products)
    );

    // ==================================================================
    // Stages 5 to 7: adder tree, rounding and saturation
    // ==================================================================

    dpd_act_tree #(
        .NUM_TERMS (NUM_TERMS)
    ) u_tree (
        .clk       (clk_act),
        .rst_n     (rst_n),
        .in_valid  (array_valid),
        .products  (products),
        .out_valid (tree_valid),
        .sum_re    (sum_re),
        .sum_im    (sum_im)
    );

    dpd_act_round u_round (
        .clk       (clk_act),
        .rst_n     (rst_n),
        .in_valid  (tree_valid),
        .sum_re    (sum_re),
        .sum_im    (sum_im),
        .out_valid (round_valid),
        .out_data  (round_data)
    );

    // ==================================================================
    // Stage 8: output FIFO and stream output
    // ==================================================================

    dpd_act_fifo u_fifo (
        .clk               (clk_act),
        .rst_n             (rst_n),
        .in_valid          (round_valid),
        .in_data           (round_data),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .held_empty_next   (held_empty_next),
        .held_backlog_next (held_backlog_next)
    );

    assign out_hs   = m_axis_tvalid & m_axis_tready;
    assign out_data = m_axis_tdata;

endmodule
