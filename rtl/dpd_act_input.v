// ------------------------------------------------------------------
// dpd_act_input.v    Actuator input stage and clock enable
// ------------------------------------------------------------------

module dpd_act_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    input  wire        stream_en,
    input  wire        swap_cmd,
    input  wire        sample_done,
    input  wire        held_empty_next,
    input  wire        held_backlog_next,

    output wire        out_valid,
    output wire [23:0] out_x,
    output wire        swap_pending,
    output wire        act_idle,
    output wire        act_clk_en
);

    // ==================================================================
    // Rounding to 12 bits
    // ==================================================================

    wire [16:0] sum_re = {s_axis_tdata[15], s_axis_tdata[15:0]} + 17'd8;
    wire [16:0] sum_im = {s_axis_tdata[31], s_axis_tdata[31:16]} + 17'd8;

    // Only positive inputs near full scale round past 2047
    wire [11:0] x_re = (sum_re[16:15] == 2'b01) ? 12'h7ff : sum_re[15:4];
    wire [11:0] x_im = (sum_im[16:15] == 2'b01) ? 12'h7ff : sum_im[15:4];

    // ==================================================================
    // Input register and handshake
    // ==================================================================

    reg        ready_q;
    reg        valid_q;
    reg [23:0] x_q;

    wire accept = s_axis_tvalid & ready_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            valid_q <= 1'b0;
            x_q     <= 24'd0;
        end else begin
            ready_q <= stream_en & ~accept & ~held_backlog_next;
            valid_q <= accept;
            if (accept)
                x_q <= {x_im, x_re};
        end
    end

    assign s_axis_tready = ready_q;
    assign out_valid     = valid_q;
    assign out_x         = x_q;

    // ==================================================================
    // Samples in flight, idle and clock enable
    // ==================================================================

    // A sample counts from its handshake until it enters the output FIFO.
    // The clock enable resets high because a simulation that holds reset
    // low from time zero gives no reset edge, and the gated registers then
    // need clock edges to take their reset values.
    reg  [2:0] flight_q;
    reg        idle_q;
    reg        clk_en_q;
    reg        swap_q;

    wire [2:0] flight_next = flight_q + {2'b00, accept} - {2'b00, sample_done};
    wire       busy_next   = (flight_next != 3'd0) | ~held_empty_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_q <= 3'd0;
            idle_q   <= 1'b1;
            clk_en_q <= 1'b1;
            swap_q   <= 1'b0;
        end else begin
            flight_q <= flight_next;
            idle_q   <= ~busy_next;
            clk_en_q <= busy_next | swap_cmd;
            swap_q   <= swap_cmd;
        end
    end

    assign act_idle     = idle_q;
    assign act_clk_en   = clk_en_q;
    assign swap_pending = swap_q;

endmodule
