// ------------------------------------------------------------------
// power_tb.v    Idle and full-load workload for power in mode A
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_tb;

    // Every cfg_clk and obs_clk edge comes with a falling edge of clk_a,
    // half a period from the rising edge that launches and captures the
    // core side of every crossing
    localparam real CFG_PHASE    = 0.0;
    localparam real OBS_PHASE    = 0.0;
    localparam real WATCHDOG_NS  = 600000.0;

    // Window times are fixed, because the simulator's activity window is
    // set on its command line, and tools/checks.mk repeats them.
    localparam real IDLE_START   = 10000.0;
    localparam real IDLE_END     = 30000.0;
    localparam real FULL_START   = 40000.0;

    `include "dut.vh"
    `include "clocks.vh"

    // ==================================================================
    // Stimulus data
    // ==================================================================

    // Amplitudes near a third of full scale, as a PA drive would be
    reg [31:0] stream_state;
    reg [31:0] obs_state;

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] next;
        begin
            next     = value ^ (value << 13);
            next     = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    function [15:0] sample16;
        input [31:0] random;
        begin
            sample16 = {{3{random[12]}}, random[12:0]};
        end
    endfunction

    function [11:0] sample12;
        input [31:0] random;
        begin
            sample12 = {{2{random[9]}}, random[9:0]};
        end
    endfunction

    // A new input sample after every handshake. The source launches it
    // STREAM_DELAY after the clk_a edge at the pin, inside the stream input
    // budget, which counts from the registers' clock arrival. On the pin edge
    // itself it would race the capturing edge of the same cycle.
    localparam real STREAM_DELAY = 0.3 * CLK_A_PERIOD;

    always @(posedge clk_a) begin
        if (s_axis_tvalid && s_axis_tready) begin
            stream_state <= xorshift(stream_state);
            s_axis_tdata <= #(STREAM_DELAY) {sample16(xorshift(stream_state) >> 16), sample16(xorshift(stream_state))};
        end
    end

    // The feedback receiver runs in both windows
    always @(posedge obs_clk) begin
        obs_state <= xorshift(xorshift(obs_state));
        obs_lane0 <= {sample12(obs_state >> 12), sample12(obs_state)};
        obs_lane1 <= {sample12(xorshift(obs_state) >> 12), sample12(xorshift(obs_state))};
    end

    // ==================================================================
    // Register port
    // ==================================================================

    `include "cfg_host.vh"

    task wait_status;
        input  [7:0]  bit_mask;
        input  real   limit_ns;
        output [31:0] status;
        real          start;
        begin
            start = $realtime;
            reg_read(ADDR_STATUS, status);
            while ((status[7:0] & bit_mask) == 8'h00 && $realtime - start < limit_ns) begin
                wait_cfg(40);
                reg_read(ADDR_STATUS, status);
            end
        end
    endtask

    // ==================================================================
    // Workload
    // ==================================================================

    reg [31:0] data;
    reg [31:0] status;
    reg [11:0] coef_re;
    reg [11:0] coef_im;
    integer    term;
    real       capture_done_at;
    real       reduce_done_at;

    initial begin
        errors        = 0;
        stream_state  = 32'h1234_5678;
        obs_state     = 32'h0bad_cafe;
        quiet_inputs;
        obs_valid     = 1'b1;

        functional_reset;
        wait_cfg(4);

        reg_read(ADDR_ID, data);
        if (data[31:8] !== 24'h445044) begin
            $display("ERROR ID reads %08h", data);
            errors = errors + 1;
        end

        // Six terms with a mild nonlinearity, delay taps between samples
        reg_write(ADDR_SHADOW, 32'h0013_03f2);
        for (term = 1; term < 8; term = term + 1) begin
            coef_re = 12'hff0 + term;
            coef_im = 12'h01c - 3 * term;
            reg_write(ADDR_SHADOW + term, {4'h0, coef_im, 4'h0, coef_re});
        end
        reg_write(ADDR_TERMS, 32'd6);
        reg_write(ADDR_DELAY, 32'h0000_0305);
        reg_write(ADDR_COMMAND, 32'h1);
        wait_status(8'h01, 2000.0, status);
        if (status[7] !== 1'b0) begin
            $display("ERROR SWAP still pending: STATUS %08h", status);
            errors = errors + 1;
        end

        // Idle window with the stream closed and the register port quiet
        if ($realtime > IDLE_START) begin
            $display("ERROR set-up ran into the idle window (%.0f ns)", $realtime);
            errors = errors + 1;
        end
        #(IDLE_END - $realtime);
        $display("RESULT idle_window_ns %.0f %.0f", IDLE_START, IDLE_END);
        if ($test$plusargs("idle_only"))
            finish_run;

        // Full-load window, a capture and a reduction under a full-rate stream
        reg_write(ADDR_CTRL, 32'h1);
        s_axis_tvalid = 1'b1;
        #(FULL_START - $realtime);

        reg_write(ADDR_COMMAND, 32'h2);
        wait_status(8'h0c, 100000.0, status);
        capture_done_at = $realtime;
        if (status[2] !== 1'b1 || status[3] !== 1'b0) begin
            $display("ERROR capture did not end done: STATUS %08h", status);
            errors = errors + 1;
        end
        reg_write(ADDR_STATUS, 32'h0000_000c);

        reg_write(ADDR_COMMAND, 32'h4);
        wait_status(8'h60, 400000.0, status);
        reduce_done_at = $realtime;
        if (status[5] !== 1'b1 || status[6] !== 1'b0) begin
            $display("ERROR reduction did not end done: STATUS %08h", status);
            errors = errors + 1;
        end
        reg_read(ADDR_CYCLES, data);
        $display("RESULT full_window_ns %.0f %.0f capture_done_ns %.0f reduction_cycles %0d",
                 FULL_START, reduce_done_at, capture_done_at, data);
        finish_run;
    end

endmodule
