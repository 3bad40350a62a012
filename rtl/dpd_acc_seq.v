// ------------------------------------------------------------------
// dpd_acc_seq.v    Reduction sequencer and record reader
// ------------------------------------------------------------------

module dpd_acc_seq (
    input  wire       clk,
    input  wire       rst_n,

    // control
    input  wire       start,
    input  wire [3:0] terms,
    input  wire [3:0] delay0,
    input  wire [3:0] delay1,
    output reg  [2:0] term_last,
    output reg  [3:0] mu_even,
    output reg  [3:0] mu_odd,
    output wire       finish,

    // peak search
    output reg        peak_start,
    input  wire       peak_done,
    input  wire [6:0] lag,

    // record reads
    output reg  [3:0] rec_rd_en,
    output reg  [8:0] fb0_addr,
    output reg  [8:0] fb1_addr,
    output reg  [8:0] act0_addr,
    output reg  [8:0] act1_addr,

    // tag of the feedback read
    output reg        tap_shift,
    output reg        tap_odd,
    output reg        tap_produce,
    output reg        tag_corr,
    output reg        tag_z_load,
    output reg        tag_first,
    output reg        tag_lane0,
    output reg        tag_sample0,
    output reg        tag_sample1
);

    // ==================================================================
    // Schedule constants
    // ==================================================================

    // Correlation: 128 pairs of 132 reads (3 fill, 129 lag steps)
    localparam [7:0] CORR_LAST_STEP = 8'd131;
    localparam [8:0] CORR_LAST_PAIR = 9'd127;

    // Covariance: 5 priming reads, then 446 pairs of two reads each
    localparam [7:0] PRIME_LAST     = 8'd4;
    localparam [8:0] COV_LAST_PAIR  = 9'd445;

    // Drains cover the filter and lane pipelines after the last read
    localparam [4:0] SETUP_WAIT     = 5'd2;
    localparam [4:0] CORR_DRAIN     = 5'd8;
    localparam [4:0] COV_DRAIN      = 5'd14;

    localparam [2:0] ST_IDLE       = 3'd0;
    localparam [2:0] ST_SETUP      = 3'd1;
    localparam [2:0] ST_CORR       = 3'd2;
    localparam [2:0] ST_CORR_DRAIN = 3'd3;
    localparam [2:0] ST_PEAK       = 3'd4;
    localparam [2:0] ST_PRIME      = 3'd5;
    localparam [2:0] ST_COV        = 3'd6;
    localparam [2:0] ST_COV_DRAIN  = 3'd7;

    reg [2:0] state;
    reg [4:0] wait_count;
    reg [8:0] pair;
    reg [7:0] step;
    reg [9:0] index;
    reg [5:0] period_last;
    reg       done_pulse;

    assign finish = done_pulse;

    // ==================================================================
    // Pair period
    // ==================================================================

    // E = T(T+1)/2 + T entries a sample, at least 8 cycles a pair
    wire [6:0] entry_twice = {3'b000, terms} * ({3'b000, terms} + 7'd3);
    wire [5:0] entries     = entry_twice[6:1];
    wire [5:0] period_table = (entries < 6'd8) ? 6'd7 : entries - 6'd1;

    // ==================================================================
    // Read schedule
    // ==================================================================

    wire corr_state  = (state == ST_CORR);
    wire prime_state = (state == ST_PRIME);
    wire cov_state   = (state == ST_COV);

    wire pair_first  = (pair == 9'd0);
    wire corr_end    = (step == CORR_LAST_STEP);
    wire slot_end    = (step == {2'b00, period_last});
    wire cov_slot0   = cov_state && (step == 8'd0);
    wire cov_slot1   = cov_state && (step == 8'd1);
    wire fill_done   = (step >= 8'd3);

    wire       fb_read   = corr_state || prime_state || cov_slot0 || cov_slot1;
    wire       act0_read = (corr_state && (step == 8'd0)) || cov_slot1;
    wire       act1_read = (corr_state && (step == 8'd0)) || cov_slot0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_rd_en <= 4'd0;
            fb0_addr  <= 9'd0;
            fb1_addr  <= 9'd0;
            act0_addr <= 9'd0;
            act1_addr <= 9'd0;
        end else begin
            rec_rd_en <= {act1_read, act0_read, fb_read && index[0], fb_read && !index[0]};
            if (fb_read && !index[0])
                fb0_addr <= index[9:1];
            if (fb_read && index[0])
                fb1_addr <= index[9:1];
            if (act0_read)
                act0_addr <= pair + 9'd2;
            if (act1_read)
                act1_addr <= pair + 9'd1;
        end
    end

    // Tag travelling with each feedback word through the filter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_shift   <= 1'b0;
            tap_odd     <= 1'b0;
            tap_produce <= 1'b0;
            tag_corr    <= 1'b0;
            tag_z_load  <= 1'b0;
            tag_first   <= 1'b0;
            tag_lane0   <= 1'b0;
            tag_sample0 <= 1'b0;
            tag_sample1 <= 1'b0;
        end else begin
            tap_shift   <= fb_read;
            tap_odd     <= index[0];
            tap_produce <= ((corr_state || prime_state) && fill_done) || cov_slot0 || cov_slot1;
            tag_corr    <= corr_state;
            tag_z_load  <= corr_state && (step == 8'd2);
            tag_first   <= pair_first;
            tag_lane0   <= corr_state && fill_done && (step <= 8'd130);
            tag_sample0 <= cov_slot0;
            tag_sample1 <= cov_slot1;
        end
    end

    // ==================================================================
    // Phase control
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= ST_IDLE;
            wait_count  <= 5'd0;
            pair        <= 9'd0;
            step        <= 8'd0;
            index       <= 10'd0;
            term_last   <= 3'd0;
            mu_even     <= 4'd0;
            mu_odd      <= 4'd0;
            period_last <= 6'd0;
            peak_start  <= 1'b0;
            done_pulse  <= 1'b0;
        end else begin
            peak_start <= 1'b0;
            done_pulse <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        term_last   <= terms[2:0] - 3'd1;
                        mu_even     <= delay0;
                        mu_odd      <= delay1;
                        period_last <= period_table;
                        wait_count  <= SETUP_WAIT;
                        state       <= ST_SETUP;
                    end
                end

                // Leaves the record clock time to open before the first read
                ST_SETUP: begin
                    wait_count <= wait_count - 5'd1;
                    if (wait_count == 5'd0) begin
                        pair  <= 9'd0;
                        step  <= 8'd0;
                        index <= 10'd2;
                        state <= ST_CORR;
                    end
                end

                // Feedback m = 2+2p .. 133+2p for pair p
                ST_CORR: begin
                    if (corr_end) begin
                        step  <= 8'd0;
                        index <= index - 10'd129;
                        pair  <= pair + 9'd1;
                        if (pair == CORR_LAST_PAIR) begin
                            wait_count <= CORR_DRAIN;
                            state      <= ST_CORR_DRAIN;
                        end
                    end else begin
                        step  <= step + 8'd1;
                        index <= index + 10'd1;
                    end
                end

                ST_CORR_DRAIN: begin
                    wait_count <= wait_count - 5'd1;
                    if (wait_count == 5'd0) begin
                        peak_start <= 1'b1;
                        state      <= ST_PEAK;
                    end
                end

                ST_PEAK: begin
                    if (peak_done) begin
                        index <= {3'b000, lag};
                        step  <= 8'd0;
                        state <= ST_PRIME;
                    end
                end

                // Feedback L .. L+4: three filter fill words, then u(1), u(2)
                ST_PRIME: begin
                    index <= index + 10'd1;
                    step  <= step + 8'd1;
                    if (step == PRIME_LAST) begin
                        pair  <= 9'd0;
                        step  <= 8'd0;
                        state <= ST_COV;
                    end
                end

                // One sample for each lane in the first two slots of a pair
                ST_COV: begin
                    if (fb_read)
                        index <= index + 10'd1;
                    if (slot_end) begin
                        step <= 8'd0;
                        pair <= pair + 9'd1;
                        if (pair == COV_LAST_PAIR) begin
                            wait_count <= COV_DRAIN;
                            state      <= ST_COV_DRAIN;
                        end
                    end else begin
                        step <= step + 8'd1;
                    end
                end

                default: begin
                    wait_count <= wait_count - 5'd1;
                    if (wait_count == 5'd0) begin
                        done_pulse <= 1'b1;
                        state      <= ST_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
