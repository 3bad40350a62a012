// ------------------------------------------------------------------
// dpd_act_fifo.v    Actuator output FIFO and stream output register
// ------------------------------------------------------------------

module dpd_act_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    output wire        held_empty_next,
    output wire        held_backlog_next
);

    // The input stage stops accepting at two held samples, so no more than
    // six are ever held, five of them in the entries, and the pointers need
    // no full flag.
    reg [31:0] entry [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg        out_valid_q;
    reg [31:0] out_data_q;

    wire fifo_empty = (write_ptr == read_ptr);
    wire out_free   = ~out_valid_q | m_axis_tready;
    wire pop        = out_free & ~fifo_empty;
    wire bypass     = out_free & fifo_empty & in_valid;
    wire push       = in_valid & ~bypass;

    // ==================================================================
    // Storage
    // ==================================================================

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1)
                entry[i] <= 32'd0;
        end else if (push) begin
            entry[write_ptr] <= in_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 3'd1;
            if (pop)
                read_ptr <= read_ptr + 3'd1;
        end
    end

    // ==================================================================
    // Output register
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_data_q  <= 32'd0;
        end else if (out_free) begin
            out_valid_q <= pop | bypass;
            if (pop)
                out_data_q <= entry[read_ptr];
            else if (bypass)
                out_data_q <= in_data;
        end
    end

    assign m_axis_tdata  = out_data_q;
    assign m_axis_tvalid = out_valid_q;

    // ==================================================================
    // Held samples after this cycle
    // ==================================================================

    wire [3:0] held      = {1'b0, write_ptr - read_ptr} + {3'd0, out_valid_q};
    wire [3:0] held_next = held + {3'd0, in_valid} - {3'd0, out_valid_q & m_axis_tready};

    assign held_empty_next   = (held_next == 4'd0);
    assign held_backlog_next = (held_next >= 4'd2);

endmodule
