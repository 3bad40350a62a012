// ------------------------------------------------------------------
// dpd_cap_obs.v    Observation input stage and arming
// ------------------------------------------------------------------

module dpd_cap_obs (
    input  wire        clk_free,
    input  wire        clk_gated,
    input  wire        rst_n,
    input  wire        core_reset,

    input  wire        obs_enable,
    input  wire        obs_valid,
    input  wire [23:0] obs_lane0,
    input  wire [23:0] obs_lane1,

    input  wire        full,
    output reg         obs_clk_en,
    output reg         obs_active,
    output reg         armed,
    output wire [48:0] write_data
);

    // ==================================================================
    // Enable and gate control, ungated branch
    // ==================================================================

    wire enable_sync;

    dpd_sync u_enable_sync (
        .clk   (clk_free),
        .rst_n (rst_n),
        .d     (obs_enable),
        .q     (enable_sync)
    );

    // The gate also opens while the core is in reset, so that the write
    // side takes its synchronous clear. It stays open one edge after the
    // request falls, so the gated logic sees the fall and clears itself.
    wire gate_request;
    reg  gate_request_q;

    assign gate_request = enable_sync | core_reset;

    always @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            gate_request_q <= 1'b0;
            obs_clk_en     <= 1'b0;
        end else begin
            gate_request_q <= gate_request;
            obs_clk_en     <= gate_request | gate_request_q;
        end
    end

    // Activity status for the core. It falls one edge after armed, and so
    // after the last FIFO write, and rises as soon as the enable arrives,
    // before armed can.
    always @(posedge clk_free or negedge rst_n) begin
        if (!rst_n)
            obs_active <= 1'b0;
        else
            obs_active <= enable_sync | armed;
    end

    // ==================================================================
    // Input register, gated branch
    // ==================================================================

    reg        valid_q;
    reg [23:0] lane0_q;
    reg [23:0] lane1_q;

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            lane0_q <= 24'd0;
            lane1_q <= 24'd0;
        end else begin
            valid_q <= obs_valid;
            lane0_q <= obs_lane0;
            lane1_q <= obs_lane1;
        end
    end

    // ==================================================================
    // Arming
    // ==================================================================

    // Armed is set on the third gated edge after the gate reopens. By then
    // the input register has been reloaded, and the read pointer copy on
    // this clock, frozen while the gate was closed, holds a value sampled
    // after reopening. A stale copy could show a full FIFO and mark the
    // first words as lost.
    reg [1:0] flush_count;

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            flush_count <= 2'd0;
            armed       <= 1'b0;
        end else if (core_reset || !enable_sync) begin
            flush_count <= 2'd0;
            armed       <= 1'b0;
        end else if (!armed) begin
            if (flush_count == 2'd2)
                armed <= 1'b1;
            else
                flush_count <= flush_count + 2'd1;
        end
    end

    // ==================================================================
    // Word flag
    // ==================================================================

    // A word that meets a full FIFO is dropped, and the next word written
    // carries the loss. The flag is low for a lost predecessor or an
    // invalid word, and the core ends a capture on a recorded low flag.
    reg lost;

    always @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n)
            lost <= 1'b0;
        else if (core_reset || !armed)
            lost <= 1'b0;
        else
            lost <= full;
    end

    assign write_data = {valid_q & ~lost, lane1_q, lane0_q};

endmodule
