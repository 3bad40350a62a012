// ------------------------------------------------------------------
// dpd_cap_fifo_write.v    Observation FIFO storage and write side
// ------------------------------------------------------------------

module dpd_cap_fifo_write (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,

    input  wire        write,
    input  wire [48:0] write_data,
    output reg  [3:0]  write_gray,
    output wire        full,

    input  wire [3:0]  read_gray,
    input  wire [2:0]  read_addr,
    output wire [48:0] read_data
);

    // ==================================================================
    // Read pointer synchronizer
    // ==================================================================

    // The clear is applied at the first stage and at the output. A core
    // reset of the minimum length holds it for at least three edges, so a
    // pointer that the reset changed in several bits at once never reaches
    // the full comparison.
    wire [3:0] read_gray_stage;
    wire [3:0] read_gray_sync;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : u_bit
            dpd_sync #(
                .STAGES (3)
            ) u_read_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (read_gray[bit_index] & ~clear),
                .q     (read_gray_stage[bit_index])
            );
        end
    endgenerate

    assign read_gray_sync = read_gray_stage & {4{~clear}};

    // ==================================================================
    // Write pointer
    // ==================================================================

    reg  [3:0] write_bin;
    wire [3:0] write_bin_next;
    wire       advance;

    assign full           = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    assign advance        = write & ~full & ~clear;
    assign write_bin_next = write_bin + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end else if (clear) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end else if (advance) begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
        end
    end

    // ==================================================================
    // Storage
    // ==================================================================

    // Words are read on the core clock only after their pointer has
    // crossed, so the read mux needs no synchronizer.
    reg [48:0] entry [0:7];

    always @(posedge clk) begin
        if (advance)
            entry[write_bin[2:0]] <= write_data;
    end

    assign read_data = entry[read_addr];

endmodule
