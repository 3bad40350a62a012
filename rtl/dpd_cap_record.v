// ------------------------------------------------------------------
// dpd_cap_record.v    Capture sequencing and record writes
// ------------------------------------------------------------------

module dpd_cap_record (
    input  wire         clk,
    input  wire         clk_rec,
    input  wire         rst_n,
    input  wire         obs_reset,

    // command and status
    input  wire         capture_cmd,
    output reg          cap_busy,
    output reg          cap_done,
    output reg          cap_error,

    // record clock gate
    input  wire         red_busy,
    input  wire         rec_req,
    output reg          rec_clk_en,

    // actuator output
    input  wire         act_hs,
    input  wire [31:0]  act_data,

    // observation side and FIFO read side
    output reg          obs_enable,
    input  wire         obs_active,
    input  wire         armed,
    output wire         fifo_pop_request,
    input  wire         fifo_pop,
    input  wire         fifo_empty,
    input  wire [48:0]  fifo_data,

    // record writes: fb0, fb1, act0, act1
    output wire [3:0]   cap_write,
    output wire [35:0]  cap_addr,
    output wire [127:0] cap_wdata
);

    // ==================================================================
    // Ungated front
    // ==================================================================

    // The command arrives while the record clock may be stopped, so busy
    // and the gate enable run on the free clock. Busy stays high through
    // the done or error pulse, and the registered enable keeps the gate
    // open one edge longer, which returns the pulse to zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cap_busy <= 1'b0;
        else if (capture_cmd)
            cap_busy <= 1'b1;
        else if (cap_done || cap_error)
            cap_busy <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rec_clk_en <= 1'b0;
        else
            rec_clk_en <= capture_cmd | cap_busy | red_busy | rec_req | obs_reset;
    end

    // ==================================================================
    // Observation status synchronizers
    // ==================================================================

    wire armed_sync;
    wire obs_active_sync;

    dpd_sync u_armed_sync (
        .clk   (clk_rec),
        .rst_n (rst_n),
        .d     (armed),
        .q     (armed_sync)
    );

    // Three stages, as many as the write pointer copy, so that a low
    // status is never seen before the last write it follows.
    dpd_sync #(
        .STAGES (3)
    ) u_active_sync (
        .clk   (clk_rec),
        .rst_n (rst_n),
        .d     (obs_active),
        .q     (obs_active_sync)
    );

    // ==================================================================
    // Actuator input register
    // ==================================================================

    reg        act_hs_q;
    reg [31:0] act_data_q;

    always @(posedge clk_rec or negedge rst_n) begin
        if (!rst_n) begin
            act_hs_q   <= 1'b0;
            act_data_q <= 32'd0;
        end else begin
            act_hs_q <= act_hs;
            if (act_hs)
                act_data_q <= act_data;
        end
    end

    // ==================================================================
    // Sequencer
    // ==================================================================

    // No stale feedback word can be recorded. DISARM waits until the
    // observation side reports itself inactive, which it does one edge
    // after its last FIFO write, and until the FIFO, popped one word at a
    // time, is empty. Only then is the enable raised, and the observation
    // side writes only words sampled after its gate has reopened, so every
    // word in the FIFO from then on was presented after the command.
    // Recording starts when the armed flag arrives, and words popped
    // before it are dropped.
    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] DISARM = 2'd1;
    localparam [1:0] ARMING = 2'd2;
    localparam [1:0] RECORD = 2'd3;

    reg [1:0]  state;
    reg [12:0] timer;
    reg [10:0] act_count;
    reg [1:0]  act_gap;
    reg [9:0]  fb_count;
    reg        fb_valid_q;
    reg [48:0] fb_word_q;

    wire start      = (state == IDLE) & cap_busy & ~cap_done & ~cap_error;
    wire recording  = (state == RECORD);
    wire discarding = (state == DISARM) | (state == ARMING);

    wire act_full    = act_count[10];
    wire act_started = (act_count != 11'd0);
    wire act_take    = recording & act_hs_q & ~act_full;

    wire fb_full     = fb_count[9];
    wire fb_last     = fb_valid_q & (fb_count[8:0] == 9'h1ff);
    wire fb_open     = recording & ~fb_full & ~fb_last;

    assign fifo_pop_request = discarding | fb_open;

    // Capture end
    wire records_full = recording & act_full & fb_full;
    wire gap_error    = recording & act_started & ~act_full & (act_gap == 2'd2);
    wire flag_error   = fb_valid_q & ~fb_word_q[48];
    wire timeout      = (timer == 13'h1fff);
    wire fault        = (state != IDLE) & (obs_reset | timeout | gap_error | flag_error);

    always @(posedge clk_rec or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            obs_enable <= 1'b0;
            cap_done   <= 1'b0;
            cap_error  <= 1'b0;
        end else begin
            cap_done  <= records_full;
            cap_error <= fault & ~records_full;

            if (records_full || fault) begin
                state      <= IDLE;
                obs_enable <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start)
                            state <= DISARM;
                    end
                    DISARM: begin
                        if (!obs_active_sync && fifo_empty) begin
                            state      <= ARMING;
                            obs_enable <= 1'b1;
                        end
                    end
                    ARMING: begin
                        if (armed_sync)
                            state <= RECORD;
                    end
                    default: begin
                        if (fb_full)
                            obs_enable <= 1'b0;
                    end
                endcase
            end
        end
    end

    // ==================================================================
    // Time-out
    // ==================================================================

    // Loaded with 2 at the start edge, two edges after the command cycle,
    // so the error pulse comes 8,192 cycles after the command cycle.
    always @(posedge clk_rec or negedge rst_n) begin
        if (!rst_n)
            timer <= 13'd0;
        else if (start)
            timer <= 13'd2;
        else if (state != IDLE)
            timer <= timer + 13'd1;
    end

    // ==================================================================
    // Actuator record
    // ==================================================================

    // act(0) is the first handshake from the record start cycle on. Each
    // later handshake must follow the previous one within two cycles.
    always @(posedge clk_rec or negedge rst_n) begin
        if (!rst_n) begin
            act_count <= 11'd0;
            act_gap   <= 2'd0;
        end else begin
            if (start)
                act_count <= 11'd0;
            else if (act_take)
                act_count <= act_count + 11'd1;

            if (act_hs_q)
                act_gap <= 2'd0;
            else
                act_gap <= act_gap + 2'd1;
        end
    end

    // ==================================================================
    // Feedback record
    // ==================================================================

    always @(posedge clk_rec or negedge rst_n) begin
        if (!rst_n) begin
            fb_count   <= 10'd0;
            fb_valid_q <= 1'b0;
            fb_word_q  <= 49'd0;
        end else begin
            if (start)
                fb_count <= 10'd0;
            else if (fb_valid_q)
                fb_count <= fb_count + 10'd1;

            fb_valid_q <= fifo_pop & recording;
            if (fifo_pop & recording)
                fb_word_q <= fifo_data;
        end
    end

    // ==================================================================
    // Record write ports
    // ==================================================================

    assign cap_write[0] = fb_valid_q;
    assign cap_write[1] = fb_valid_q;
    assign cap_write[2] = act_take & ~act_count[0];
    assign cap_write[3] = act_take & act_count[0];

    assign cap_addr[8:0]   = fb_count[8:0];
    assign cap_addr[17:9]  = fb_count[8:0];
    assign cap_addr[26:18] = act_count[9:1];
    assign cap_addr[35:27] = act_count[9:1];

    assign cap_wdata[31:0]   = {8'd0, fb_word_q[23:0]};
    assign cap_wdata[63:32]  = {8'd0, fb_word_q[47:24]};
    assign cap_wdata[95:64]  = act_data_q;
    assign cap_wdata[127:96] = act_data_q;

endmodule
