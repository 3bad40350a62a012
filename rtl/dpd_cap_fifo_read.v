// ------------------------------------------------------------------
// dpd_cap_fifo_read.v    Observation FIFO read side
// ------------------------------------------------------------------

module dpd_cap_fifo_read (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,

    input  wire       pop_request,
    output wire       pop,
    output reg  [3:0] read_gray,
    output wire [2:0] read_addr,
    output wire       empty,

    input  wire [3:0] write_gray
);

    // ==================================================================
    // Write pointer synchronizer
    // ==================================================================

    // Cleared at the first stage and at the output, like the read pointer
    // copy on the observation side.
    wire [3:0] write_gray_stage;
    wire [3:0] write_gray_sync;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : u_bit
            dpd_sync #(
                .STAGES (3)
            ) u_write_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (write_gray[bit_index] & ~clear),
                .q     (write_gray_stage[bit_index])
            );
        end
    endgenerate

    assign write_gray_sync = write_gray_stage & {4{~clear}};

    // ==================================================================
    // Read pointer
    // ==================================================================

    // One step per pop, so the Gray pointer never changes in more than
    // one bit at a time.
    reg  [3:0] read_bin;
    wire [3:0] read_bin_next;

    assign empty         = (read_gray == write_gray_sync);
    assign pop           = pop_request & ~empty & ~clear;
    assign read_bin_next = read_bin + 4'd1;
    assign read_addr     = read_bin[2:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else if (clear) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else if (pop) begin
            read_bin  <= read_bin_next;
            read_gray <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
        end
    end

endmodule
