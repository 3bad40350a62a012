// ------------------------------------------------------------------
// dpd_acc_front.v    Ungated engine control and bank access
// ------------------------------------------------------------------

module dpd_acc_front (
    input  wire        clk,
    input  wire        rst_n,

    // reduction
    input  wire        reduce_cmd,
    input  wire        finish,
    output reg         start,
    output reg         red_busy,
    output reg         red_done,
    output reg  [31:0] cycles,
    output reg         eng_clk_en,

    // host bank access
    input  wire        bank_req,
    input  wire        bank_write,
    output wire        host_rd_en,
    output wire        bank_ack
);

    // ==================================================================
    // Host access sequence
    // ==================================================================

    localparam [2:0] HOST_IDLE  = 3'd0;
    localparam [2:0] HOST_READ  = 3'd1;
    localparam [2:0] HOST_MACRO = 3'd2;
    localparam [2:0] HOST_DATA  = 3'd3;
    localparam [2:0] HOST_ACK   = 3'd4;

    reg [2:0] host_state;
    reg [2:0] host_next;

    // Accesses wait while a reduction runs. A read takes the engine clock
    // for three edges (read register, macro read edge, read data register),
    // and a write is acknowledged and dropped. The request is low in the
    // cycle after the ack, so idle follows it.
    always @(*) begin
        case (host_state)
            HOST_IDLE: begin
                if (bank_req && !red_busy)
                    host_next = bank_write ? HOST_ACK : HOST_READ;
                else
                    host_next = HOST_IDLE;
            end
            HOST_READ:  host_next = HOST_MACRO;
            HOST_MACRO: host_next = HOST_DATA;
            HOST_DATA:  host_next = HOST_ACK;
            default:    host_next = HOST_IDLE;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            host_state <= HOST_IDLE;
        else
            host_state <= host_next;
    end

    assign host_rd_en = (host_state == HOST_READ);
    assign bank_ack   = (host_state == HOST_ACK);

    wire host_clock = (host_next == HOST_READ) || (host_next == HOST_MACRO) || (host_next == HOST_DATA);

    // ==================================================================
    // Reduction status
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start    <= 1'b0;
            red_busy <= 1'b0;
            red_done <= 1'b0;
        end else begin
            start    <= reduce_cmd;
            red_busy <= reduce_cmd || (red_busy && !finish);
            red_done <= red_busy && finish;
        end
    end

    // Cycle count, from the cycle after the command to the done pulse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycles <= 32'd0;
        else if (reduce_cmd)
            cycles <= 32'd1;
        else if (red_busy)
            cycles <= cycles + 32'd1;
    end

    // ==================================================================
    // Engine clock enable
    // ==================================================================

    // The enable follows red_busy one cycle late, so the gate still passes
    // the edge that ends the finish pulse and returns the sequencer to idle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            eng_clk_en <= 1'b0;
        else
            eng_clk_en <= reduce_cmd || red_busy || host_clock;
    end

endmodule
