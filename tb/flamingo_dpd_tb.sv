// ------------------------------------------------------------------
// flamingo_dpd_tb.sv    Self-checking testbench of flamingo_dpd
// ------------------------------------------------------------------

`timescale 1ns/1ps

module flamingo_dpd_tb;

    import flamingo_dpd_tb_pkg::*;

    // ==================================================================
    // Register map
    // ==================================================================

    localparam logic [11:0] ADDR_ID       = 12'h000;
    localparam logic [11:0] ADDR_CTRL     = 12'h001;
    localparam logic [11:0] ADDR_RATE     = 12'h002;
    localparam logic [11:0] ADDR_COMMAND  = 12'h003;
    localparam logic [11:0] ADDR_STATUS   = 12'h004;
    localparam logic [11:0] ADDR_IRQ_EN   = 12'h005;
    localparam logic [11:0] ADDR_TERMS    = 12'h006;
    localparam logic [11:0] ADDR_DELAY    = 12'h007;
    localparam logic [11:0] ADDR_LAG      = 12'h008;
    localparam logic [11:0] ADDR_CYCLES   = 12'h009;
    localparam logic [11:0] ADDR_SHADOW   = 12'h010;
    localparam logic [11:0] ADDR_ACTIVE   = 12'h020;
    localparam logic [11:0] ADDR_BANKS    = 12'h400;
    localparam logic [11:0] ADDR_RECORDS  = 12'h800;

    localparam int CMD_SWAP    = 1;
    localparam int CMD_CAPTURE = 2;
    localparam int CMD_REDUCE  = 4;

    localparam int ST_ACT_IDLE     = 0;
    localparam int ST_CAP_BUSY     = 1;
    localparam int ST_CAP_DONE     = 2;
    localparam int ST_CAP_ERROR    = 3;
    localparam int ST_RED_DONE     = 5;
    localparam int ST_CMD_REFUSED  = 6;
    localparam int ST_SWAP_PENDING = 7;

    localparam logic [31:0] IRQ_ALL = 32'h0000_006C;

    // Specification figures
    localparam real RESET_MIN_NS    = 300.0;
    localparam real CFG_PERIOD_NS   = 50.0;
    localparam real SCAN_PERIOD_NS  = 40.0;
    localparam int  LATENCY_NOMINAL = 9;
    localparam int  LATENCY_BOUND   = 14;
    localparam int  CAPTURE_LIMIT   = 8192;
    localparam int  PA_DELAY        = 40;
    localparam int  ERROR_LIMIT     = 8;
    localparam int  REDUCE_OVERHEAD = 170;
    localparam int  OBS_RELEASE_EDGES = 7;

    // ==================================================================
    // Ports
    // ==================================================================

    logic        clk_a;
    logic        clk_b;
    logic        obs_clk;
    logic        cfg_clk;
    logic        scan_clk;
    logic        rst_core_n;
    logic        rst_obs_n;
    logic        rst_cfg_n;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready;
    logic        obs_valid;
    logic [23:0] obs_lane0;
    logic [23:0] obs_lane1;
    logic        cfg_req;
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire         cfg_irq;

    flamingo_dpd dut (
        .clk_a         (clk_a),
        .clk_b         (clk_b),
        .cfg_clk       (cfg_clk),
        .scan_clk      (scan_clk),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .obs_clk       (obs_clk),
        .rst_obs_n     (rst_obs_n),
        .obs_valid     (obs_valid),
        .obs_lane0     (obs_lane0),
        .obs_lane1     (obs_lane1),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .cfg_irq       (cfg_irq)
    );

    // ==================================================================
    // Run settings and error reporting
    // ==================================================================

    string       test_name;
    int unsigned seed;
    real         clk_period;
    real         obs_period;
    int          error_count = 0;
    bit          trace;
    bit          x_inject;
    bit          x_inject_armed;
    int          num_terms;

    task automatic fail(input string message);
        $display("ERROR at %0.3f ns [%s]: %s", $realtime, test_name, message);
        error_count++;
    endtask

    initial begin
        wait (error_count >= ERROR_LIMIT);
        finish_run();
    end

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", error_count);
            $error("%s failed with %0d errors", test_name, error_count);
        end
        $finish;
    endtask

    // xorshift32, so that every simulator draws the same sequence
    int unsigned random_state;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    // ==================================================================
    // Clocks
    // ==================================================================

    // In mode B the bench acts on the clk_a falling edge inside the clk_b high phase
    bit  core_view_b;
    real cfg_phase;
    real obs_phase;

    task automatic run_core_clocks();
        clk_a = 1'b0;
        clk_b = 1'b0;
        forever begin
            #(clk_period / 2.0);
            clk_a = 1'b1;
            clk_b = ~clk_b;
            #(clk_period / 2.0);
            clk_a = 1'b0;
        end
    endtask

    bit obs_stopped;

    task automatic run_obs_clock();
        obs_clk = 1'b0;
        #(obs_phase);
        forever begin
            #(obs_period / 2.0);
            obs_clk = obs_stopped ? 1'b0 : ~obs_clk;
        end
    endtask

    task automatic run_cfg_clock();
        cfg_clk = 1'b0;
        #(cfg_phase);
        forever begin
            #(CFG_PERIOD_NS / 2.0);
            cfg_clk = ~cfg_clk;
        end
    endtask

    task automatic run_scan_clock();
        scan_clk = 1'b0;
        forever begin
            #(SCAN_PERIOD_NS / 2.0);
            scan_clk = ~scan_clk;
        end
    endtask

    // In test mode every root runs on scan_clk, and the bench follows it
    bit  test_view = 1'b0;
    wire host_clk     = test_view ? scan_clk : cfg_clk;
    wire obs_host_clk = test_view ? scan_clk : obs_clk;

    function automatic real core_period();
        if (test_view)
            return SCAN_PERIOD_NS;
        return core_view_b ? 2.0 * clk_period : clk_period;
    endfunction

    // obs_clk is a little off its nominal rate, so its phase to the core drifts
    real obs_drift;

    task automatic set_core_view(input bit mode_b);
        core_view_b = mode_b;
        obs_period  = (mode_b ? 8.0 : 4.0) * clk_period * (1.0 + obs_drift);
    endtask

    // ==================================================================
    // Reference actuator state
    // ==================================================================

    // A coefficient set: 8 words of 24 bits and its active term count
    typedef struct packed {
        logic [191:0] coef;
        logic [3:0]   terms;
    } coef_set_t;

    typedef struct {
        int          x0_re;
        int          x0_im;
        int          x1_re;
        int          x1_im;
        int          x2_re;
        int          x2_im;
        int          accept_cycle;
        real         accept_time;
        bit          stall_free;
    } sample_t;

    sample_t     pending [$];
    int          line1_re;
    int          line1_im;
    int          line2_re;
    int          line2_im;

    // Sets before and after the SWAP in flight; equal when none is
    coef_set_t   set_old;
    coef_set_t   set_new;
    real         swap_req_time;
    real         swap_ack_time;
    bit          swap_switched;
    int          swaps_in_flight = 0;

    // Register images kept by the bench
    logic [191:0] shadow_coef;
    logic [3:0]   terms_reg;
    logic [11:0]  delay_reg;
    logic [31:0]  irq_en_reg;
    bit           stream_en_reg;
    bit           rate_sel_reg;
    bit           rate_refused_reg;
    logic [7:0]   sticky_status;
    int           reduce_lag;
    logic [31:0]  reduce_cycles;

    function automatic logic [191:0] reset_coefficients();
        logic [191:0] coef;
        coef       = '0;
        coef[11:0] = 12'd1024;
        return coef;
    endfunction

    function automatic logic [3:0] reset_terms();
        return (num_terms < 6) ? 4'(num_terms) : 4'd6;
    endfunction

    function automatic logic [31:0] expected_output(input coef_set_t set, input sample_t sample);
        return actuator_output(set.coef, int'(set.terms), sample.x0_re, sample.x0_im,
                               sample.x1_re, sample.x1_im, sample.x2_re, sample.x2_im);
    endfunction

    // Core reset clears every core register of the model
    task automatic reset_core_model();
        pending.delete();
        line1_re         = 0;
        line1_im         = 0;
        line2_re         = 0;
        line2_im         = 0;
        set_old.coef     = reset_coefficients();
        set_old.terms    = reset_terms();
        set_new          = set_old;
        swap_req_time    = 1.0e18;
        swap_ack_time    = 1.0e18;
        swap_switched    = 1'b0;
        shadow_coef      = reset_coefficients();
        terms_reg        = reset_terms();
        delay_reg        = 12'h000;
        irq_en_reg       = 32'h0;
        stream_en_reg    = 1'b0;
        rate_sel_reg     = 1'b0;
        sticky_status    = 8'h00;
        reduce_lag       = 0;
        reduce_cycles    = 0;
    endtask

    // ==================================================================
    // Stream driver and checker (one call per core cycle)
    // ==================================================================

    logic [31:0] stream_source [$];
    bit          stream_drive;
    bit          stream_loop;
    int          stream_loop_index;
    int          valid_gap_percent;
    int          ready_stall_percent;
    int          stall_from_cycle;
    int          stall_length;
    bit          tready_allowed;
    bit          full_rate_check;
    bit          exact_latency_check;
    bit          core_in_reset;

    int          core_cycle;
    bit          last_in_handshake;
    bit          last_m_valid;
    bit          last_m_ready;
    logic [31:0] last_m_data;
    int          last_accept_cycle;
    int          last_output_cycle;

    int          accepted_count;
    int          output_count;
    int          worst_latency;
    bit          measure_rate;
    int          rate_first_cycle;
    int          rate_last_cycle;
    int          rate_samples;

    // Logs for the record checks
    typedef struct {
        logic [31:0] data;
        real         time_ns;
    } output_entry_t;

    typedef struct {
        logic [23:0] lane0;
        logic [23:0] lane1;
        bit          valid;
        real         time_ns;
    } obs_entry_t;

    output_entry_t output_log [$];
    obs_entry_t    obs_log [$];
    bit            log_enable;
    logic [31:0]   pa_queue [$];
    bit            pa_enable;

    // Vector inputs the stream sends in a loop
    logic [31:0] vector_input [4096];
    int          vector_length;

    function automatic logic [31:0] next_stream_word();
        logic [31:0] word;
        word = vector_input[stream_loop_index];
        stream_loop_index = (stream_loop_index + 1) % vector_length;
        return word;
    endfunction

    task automatic accept_sample(input logic [31:0] word);
        sample_t sample;
        sample.x0_re        = to_x12(word[15:0]);
        sample.x0_im        = to_x12(word[31:16]);
        sample.x1_re        = line1_re;
        sample.x1_im        = line1_im;
        sample.x2_re        = line2_re;
        sample.x2_im        = line2_im;
        sample.accept_cycle = core_cycle;
        sample.accept_time  = $realtime + core_period() / 2.0;
        sample.stall_free   = 1'b1;
        line2_re = line1_re;
        line2_im = line1_im;
        line1_re = sample.x0_re;
        line1_im = sample.x0_im;
        pending.push_back(sample);
        accepted_count++;
        if (full_rate_check && last_accept_cycle >= 0 && core_cycle - last_accept_cycle != 2)
            fail($sformatf("input handshakes %0d cycles apart at full rate", core_cycle - last_accept_cycle));
        last_accept_cycle = core_cycle;
        if (measure_rate) begin
            if (rate_samples == 0)
                rate_first_cycle = core_cycle;
            rate_last_cycle = core_cycle;
            rate_samples++;
        end
    endtask

    task automatic check_output(input logic [31:0] data);
        sample_t     sample;
        logic [31:0] value_old;
        logic [31:0] value_new;
        real         edge_time;
        int          latency;
        output_entry_t entry;

        edge_time = $realtime + core_period() / 2.0;
        if (pending.size() == 0) begin
            fail($sformatf("m_axis handshake with no sample in flight, data %08h", data));
            return;
        end
        sample    = pending.pop_front();
        value_old = expected_output(set_old, sample);
        value_new = expected_output(set_new, sample);
        output_count++;

        if (edge_time < swap_req_time || (!swap_switched && value_old == value_new)) begin
            if (data != value_old)
                fail($sformatf("output %0d is %08h, expected %08h", output_count - 1, data, value_old));
        end else if (sample.accept_time > swap_ack_time || swap_switched) begin
            if (data != value_new)
                fail($sformatf("output %0d is %08h, expected %08h with the new set", output_count - 1,
                               data, value_new));
        end else if (data == value_new) begin
            swap_switched = 1'b1;
            swaps_in_flight++;
        end else if (data != value_old) begin
            fail($sformatf("output %0d is %08h, neither old set %08h nor new set %08h", output_count - 1,
                           data, value_old, value_new));
        end

        // The swap is complete once a sample accepted after its acknowledge leaves
        if (sample.accept_time > swap_ack_time)
            close_swap();

        latency = core_cycle - sample.accept_cycle;
        if (sample.stall_free) begin
            if (latency > LATENCY_BOUND)
                fail($sformatf("latency %0d cycles with no output stall", latency));
            if (exact_latency_check && latency != LATENCY_NOMINAL)
                fail($sformatf("latency %0d cycles, specified %0d", latency, LATENCY_NOMINAL));
            if (latency > worst_latency)
                worst_latency = latency;
        end
        if (full_rate_check && last_output_cycle >= 0 && core_cycle - last_output_cycle != 2)
            fail($sformatf("output handshakes %0d cycles apart at full rate", core_cycle - last_output_cycle));
        last_output_cycle = core_cycle;

        if (log_enable) begin
            entry.data    = data;
            entry.time_ns = edge_time;
            output_log.push_back(entry);
        end
        if (pa_enable)
            pa_queue.push_back(data);
    endtask

    task automatic close_swap();
        set_old       = set_new;
        swap_req_time = 1.0e18;
        swap_ack_time = 1.0e18;
        swap_switched = 1'b0;
    endtask

    // Called between two core edges: outputs are those for the next edge, and the inputs
    // driven here are the ones that edge takes, so each handshake is decided here.
    task automatic core_tick();
        bit in_handshake;
        bit out_handshake;

        core_cycle++;
        in_handshake  = 1'b0;
        out_handshake = 1'b0;

        // Inputs for the next edge; an accepted word leaves only after its edge
        if (last_in_handshake) begin
            if (stream_source.size() > 0)
                void'(stream_source.pop_front());
            s_axis_tvalid = 1'b0;
        end else if (s_axis_tvalid && !stream_drive) begin
            s_axis_tvalid = 1'b0;
        end
        if (!s_axis_tvalid) begin
            if (stream_loop && stream_source.size() < 4)
                stream_source.push_back(next_stream_word());
            if (stream_drive && stream_source.size() > 0 && random_below(100) >= valid_gap_percent) begin
                s_axis_tvalid = 1'b1;
                s_axis_tdata  = stream_source[0];
            end else begin
                s_axis_tdata  = random_word();
            end
        end

        if (stall_length > 0 && core_cycle >= stall_from_cycle && core_cycle < stall_from_cycle + stall_length)
            m_axis_tready = 1'b0;
        else
            m_axis_tready = (random_below(100) >= ready_stall_percent);

        // Self-test of the unknown-output checks: one unknown m_axis_tready
        if (x_inject_armed && m_axis_tvalid === 1'b1) begin
            m_axis_tready  = 1'bx;
            x_inject_armed = 1'b0;
        end

        if (core_in_reset || !rst_core_n) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready not low during core reset");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid not low during core reset");
        end else begin
            if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
                fail("s_axis_tready unknown");
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid unknown");

            // Input side
            if (s_axis_tready === 1'b1) begin
                if (!tready_allowed)
                    fail("s_axis_tready high while STREAM_EN is 0");
                if (last_in_handshake)
                    fail("s_axis_tready high in the cycle after a handshake");
            end
            if (s_axis_tvalid && s_axis_tready === 1'b1) begin
                if (trace)
                    $display("%0.3f cycle %0d: s_axis %08h", $realtime, core_cycle, s_axis_tdata);
                in_handshake = 1'b1;
                accept_sample(s_axis_tdata);
            end

            // Output side
            if (last_m_valid && !last_m_ready) begin
                if (m_axis_tvalid !== 1'b1)
                    fail("m_axis_tvalid dropped before its handshake");
                else if (m_axis_tdata !== last_m_data)
                    fail("m_axis_tdata changed before its handshake");
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1) begin
                foreach (pending[index])
                    pending[index].stall_free = 1'b0;
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
                if (trace)
                    $display("%0.3f cycle %0d: m_axis %08h", $realtime, core_cycle, m_axis_tdata);
                out_handshake = 1'b1;
                check_output(m_axis_tdata);
            end
        end

        last_in_handshake = in_handshake;
        last_m_valid      = (m_axis_tvalid === 1'b1);
        last_m_ready      = (m_axis_tready === 1'b1);
        last_m_data       = m_axis_tdata;
    endtask

    always @(negedge clk_a) begin
        if ($realtime > 0.0 && !test_view && (!core_view_b || clk_b))
            core_tick();
    end

    always @(negedge scan_clk) begin
        if (test_view)
            core_tick();
    end

    task automatic wait_core_cycles(input int count);
        int target;
        target = core_cycle + count;
        while (core_cycle < target)
            @(negedge clk_a);
    endtask

    // ==================================================================
    // Observation lanes: power amplifier model and log
    // ==================================================================

    bit obs_valid_level;
    int obs_low_from;
    int obs_low_count;
    int obs_cycle;

    // Mild compression and phase turn of the actuator output, on the 12-bit lane grid
    function automatic logic [23:0] pa_sample(input logic [31:0] word);
        longint x_re;
        longint x_im;
        longint power;
        longint y_re;
        longint y_im;
        x_re  = longint'(to_x12(word[15:0]));
        x_im  = longint'(to_x12(word[31:16]));
        power = (x_re * x_re + x_im * x_im) >>> 11;
        y_re  = x_re - ((x_re * power) >>> 13) - ((x_im * power) >>> 15);
        y_im  = x_im - ((x_im * power) >>> 13) + ((x_re * power) >>> 15);
        y_re  = sat(rnd(y_re * 29, 5), 12);
        y_im  = sat(rnd(y_im * 29, 5), 12);
        return {y_im[11:0], y_re[11:0]};
    endfunction

    function automatic logic [23:0] feedback_word();
        if (pa_enable && pa_queue.size() > 0)
            return pa_sample(pa_queue.pop_front());
        return 24'(random_word());
    endfunction

    always @(negedge obs_host_clk) begin
        obs_cycle++;
        obs_lane0 = feedback_word();
        obs_lane1 = feedback_word();
        if (obs_low_count > 0 && obs_cycle >= obs_low_from && obs_cycle < obs_low_from + obs_low_count)
            obs_valid = 1'b0;
        else
            obs_valid = obs_valid_level;
    end

    always @(posedge obs_host_clk) begin
        obs_entry_t entry;
        if (log_enable) begin
            entry.lane0   = obs_lane0;
            entry.lane1   = obs_lane1;
            entry.valid   = obs_valid && rst_obs_n;
            entry.time_ns = $realtime;
            obs_log.push_back(entry);
        end
    end

    // Keeps the feedback about PA_DELAY samples behind the actuator output
    task automatic start_pa();
        pa_queue.delete();
        for (int index = 0; index < PA_DELAY; index++)
            pa_queue.push_back(random_word());
        pa_enable = 1'b1;
    endtask

    // ==================================================================
    // Register port host and monitor
    // ==================================================================

    bit  cfg_req_at_edge;
    bit  cfg_ack_last;
    real cfg_req_time;
    real cfg_ack_time;
    real cfg_timeout_ns;

    always @(posedge host_clk) begin
        cfg_req_at_edge = cfg_req;
    end

    task automatic check_register_port();
        if (!rst_cfg_n) begin
            if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0 || cfg_irq !== 1'b0)
                fail("cfg_ack, cfg_rdata or cfg_irq not low during rst_cfg_n");
        end else begin
            if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
                fail("cfg_ack unknown");
            if (cfg_irq !== 1'b0 && cfg_irq !== 1'b1)
                fail("cfg_irq unknown");
            if (cfg_ack === 1'b1 && !cfg_req_at_edge)
                fail("cfg_ack without a request");
            if (cfg_ack === 1'b1 && cfg_ack_last)
                fail("cfg_ack high for two cycles");
            if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
                fail($sformatf("cfg_rdata %08h while cfg_ack is low", cfg_rdata));
        end
    endtask

    always @(negedge host_clk) begin
        if ($realtime > 0.0)
            check_register_port();
        cfg_ack_last = (cfg_ack === 1'b1);
    end

    // The host runs as one process; tasks hand it one access at a time
    bit          host_write;
    logic [11:0] host_addr;
    logic [31:0] host_wdata;
    logic [31:0] host_rdata;
    bit          host_done;
    int          host_requests = 0;
    int          host_finished = 0;

    initial begin
        real start;
        forever begin
            wait (host_requests != host_finished);
            host_rdata = 32'h0;
            host_done  = 1'b0;
            @(negedge host_clk);
            while (!rst_cfg_n)
                @(negedge host_clk);
            cfg_req      = 1'b1;
            cfg_write    = host_write;
            cfg_addr     = host_addr;
            cfg_wdata    = host_wdata;
            cfg_req_time = $realtime;
            start        = $realtime;
            forever begin
                @(negedge host_clk);
                if (!rst_cfg_n) begin
                    cfg_req = 1'b0;
                    break;
                end
                if (cfg_ack === 1'b1) begin
                    host_rdata   = cfg_rdata;
                    cfg_ack_time = $realtime;
                    host_done    = 1'b1;
                    break;
                end
                if ($realtime - start > cfg_timeout_ns) begin
                    fail($sformatf("no cfg_ack for %s of %03h", host_write ? "write" : "read", host_addr));
                    finish_run();
                end
            end

            // Request low in the cycle after the acknowledge, then random bus values
            if (host_done) begin
                @(negedge host_clk);
                cfg_req   = 1'b0;
                cfg_write = 1'(random_word());
                cfg_addr  = 12'(random_word());
                cfg_wdata = random_word();
            end
            host_finished++;
        end
    end

    // One access; done is 0 when rst_cfg_n cut it off
    task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
        host_write = write;
        host_addr  = addr;
        host_wdata = wdata;
        host_requests++;
        wait (host_finished == host_requests);
        rdata = host_rdata;
        done  = host_done;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit          done;
        cfg_access(1'b1, addr, data, unused, done);
        if (!done)
            fail($sformatf("write of %03h cut off", addr));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
        bit done;
        cfg_access(1'b0, addr, 32'h0, data, done);
        if (!done)
            fail($sformatf("read of %03h cut off", addr));
    endtask

    task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
        logic [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s at %03h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    endtask

    task automatic wait_cfg_cycles(input int count);
        repeat (count) @(negedge host_clk);
    endtask

    // ==================================================================
    // Register-level operations
    // ==================================================================

    function automatic logic [31:0] coef_word(input logic [191:0] coef, input int t);
        return {4'h0, coef[24*t + 12 +: 12], 4'h0, coef[24*t +: 12]};
    endfunction

    function automatic logic [31:0] id_word();
        return {24'h445044, 4'h1, 4'(num_terms)};
    endfunction

    function automatic logic [31:0] status_sticky_mask();
        return 32'h0000_007E;
    endfunction

    task automatic write_shadow(input logic [191:0] coef);
        for (int t = 0; t < 8; t++) begin
            reg_write(ADDR_SHADOW + 12'(t), coef_word(coef, t));
            if (t < num_terms)
                shadow_coef[24*t +: 24] = coef[24*t +: 24];
        end
    endtask

    task automatic write_terms(input int terms);
        reg_write(ADDR_TERMS, 32'(terms));
        if (terms < 1)
            terms_reg = 4'd1;
        else if (terms > num_terms)
            terms_reg = 4'(num_terms);
        else
            terms_reg = 4'(terms);
    endtask

    task automatic write_delay(input logic [11:0] value);
        reg_write(ADDR_DELAY, {20'h0, value});
        delay_reg = value & 12'hF0F;
    endtask

    task automatic write_irq_en(input logic [31:0] value);
        reg_write(ADDR_IRQ_EN, value);
        irq_en_reg = value & IRQ_ALL;
    endtask

    task automatic set_stream(input bit enable);
        if (enable)
            tready_allowed = 1'b1;
        reg_write(ADDR_CTRL, {31'h0, enable});
        stream_en_reg = enable;
        if (!enable)
            tready_allowed = 1'b0;
    endtask

    // SWAP while anything may stream: the checker takes either set between request and acknowledge
    task automatic swap_sets();
        logic [191:0] coef;
        coef = '0;
        for (int t = 0; t < num_terms; t++)
            coef[24*t +: 24] = shadow_coef[24*t +: 24];
        set_new.coef  = coef;
        set_new.terms = terms_reg;
        swap_switched = 1'b0;
        swap_req_time = 1.0e18;
        swap_ack_time = 1.0e18;
        fork
            begin
                @(negedge host_clk);
                swap_req_time = $realtime;
            end
        join_none
        reg_write(ADDR_COMMAND, CMD_SWAP);
        swap_ack_time = cfg_ack_time;
        if (pending.size() == 0 && !(s_axis_tvalid && s_axis_tready))
            close_swap();
        check_status_bit(ST_SWAP_PENDING, 1'b0, "SWAP_PENDING after the swap");
    endtask

    task automatic check_coefficients();
        check_register_words(1'b1, "");
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
    endtask

    task automatic check_status_bit(input int bit_index, input bit expected, input string what);
        logic [31:0] status;
        read_status(status);
        if (status[bit_index] !== expected)
            fail($sformatf("%s: STATUS %08h, bit %0d expected %0d", what, status, bit_index, expected));
    endtask

    // Sticky bits, busy bits and SWAP_PENDING against the model; ACT_IDLE as given
    task automatic check_status(input logic [7:0] busy, input int act_idle, input string what);
        logic [31:0] status;
        logic [7:0]  expected;
        read_status(status);
        expected = sticky_status | busy;
        if (status[31:1] !== {24'h0, expected[7:1]})
            fail($sformatf("%s: STATUS %08h, expected %02h in bits 7:1", what, status, expected & 8'hFE));
        if (act_idle >= 0 && status[ST_ACT_IDLE] !== act_idle[0])
            fail($sformatf("%s: ACT_IDLE %0d, expected %0d", what, status[0], act_idle));
    endtask

    task automatic clear_status(input logic [7:0] bits);
        reg_write(ADDR_STATUS, {24'h0, bits});
        sticky_status = sticky_status & ~bits;
    endtask

    // cfg_irq follows OR(STATUS[6:2] & IRQ_EN[6:2]) through a synchronizer
    task automatic check_irq_level(input string what);
        logic expected;
        expected = |(sticky_status & irq_en_reg[7:0] & 8'h6C);
        wait_cfg_cycles(6);
        if (cfg_irq !== expected)
            fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, expected));
    endtask

    task automatic wait_irq(input real limit_ns, input string what);
        real start;
        start = $realtime;
        while (cfg_irq !== 1'b1) begin
            @(negedge host_clk);
            if ($realtime - start > limit_ns) begin
                fail($sformatf("no cfg_irq for %s", what));
                finish_run();
            end
        end
    endtask

    // Every register word against the model. One loop holds the read, which keeps the
    // compiled bench small.
    task automatic check_register_words(input bit coefficients_only, input string what);
        logic [11:0] addr;
        logic [31:0] expected;
        logic [31:0] data;
        string       name;

        for (int index = coefficients_only ? 9 : 0; index < 25; index++) begin
            case (index)
                0: begin
                    addr     = ADDR_ID;
                    expected = id_word();
                    name     = "ID";
                end
                1: begin
                    addr     = ADDR_CTRL;
                    expected = {31'h0, stream_en_reg};
                    name     = "CTRL";
                end
                2: begin
                    addr     = ADDR_RATE;
                    expected = {29'h0, rate_sel_reg, rate_refused_reg, rate_sel_reg};
                    name     = "RATE";
                end
                3: begin
                    addr     = ADDR_COMMAND;
                    expected = 32'h0;
                    name     = "COMMAND";
                end
                4: begin
                    addr     = ADDR_IRQ_EN;
                    expected = irq_en_reg;
                    name     = "IRQ_EN";
                end
                5: begin
                    addr     = ADDR_TERMS;
                    expected = {28'h0, terms_reg};
                    name     = "TERMS";
                end
                6: begin
                    addr     = ADDR_DELAY;
                    expected = {20'h0, delay_reg};
                    name     = "DELAY";
                end
                7: begin
                    addr     = ADDR_LAG;
                    expected = 32'(reduce_lag);
                    name     = "LAG";
                end
                8: begin
                    addr     = ADDR_CYCLES;
                    expected = reduce_cycles;
                    name     = "CYCLES";
                end
                default: begin
                    if (index < 17) begin
                        addr     = ADDR_SHADOW + 12'(index - 9);
                        expected = (index - 9 < num_terms) ? coef_word(shadow_coef, index - 9) : 32'h0;
                        name     = $sformatf("COEF_SHADOW[%0d]", index - 9);
                    end else begin
                        addr     = ADDR_ACTIVE + 12'(index - 17);
                        expected = (index - 17 < num_terms) ? coef_word(set_new.coef, index - 17) : 32'h0;
                        name     = $sformatf("COEF_ACTIVE[%0d]", index - 17);
                    end
                end
            endcase
            reg_read(addr, data);
            if (data !== expected)
                fail($sformatf("%s: %s reads %08h, expected %08h", what, name, data, expected));
        end
    endtask

    task automatic check_registers(input string what);
        check_register_words(1'b0, what);
    endtask

    // ==================================================================
    // Resets
    // ==================================================================

    task automatic assert_core_reset();
        rst_core_n    = 1'b0;
        core_in_reset = 1'b1;
        reset_core_model();
        tready_allowed = 1'b0;
        set_core_view(1'b0);
    endtask

    task automatic release_core_reset();
        rst_core_n    = 1'b1;
        core_in_reset = 1'b0;
        last_in_handshake = 1'b0;
        last_m_valid      = 1'b0;
        last_accept_cycle = -1;
        last_output_cycle = -1;
    endtask

    // The host is reset with the register port, so cfg_req falls with it
    task automatic assert_cfg_reset();
        rst_cfg_n = 1'b0;
        cfg_req   = 1'b0;
    endtask

    task automatic pulse_core_reset(input real length);
        assert_core_reset();
        #(length);
        release_core_reset();
    endtask

    task automatic pulse_cfg_reset(input real length);
        assert_cfg_reset();
        #(length);
        rst_cfg_n = 1'b1;
    endtask

    task automatic pulse_obs_reset(input real length);
        rst_obs_n = 1'b0;
        #(length);
        rst_obs_n = 1'b1;
    endtask

    // ==================================================================
    // Stream control
    // ==================================================================

    task automatic start_stream();
        last_accept_cycle = -1;
        last_output_cycle = -1;
        stream_source.delete();
        stream_drive = 1'b1;
        stream_loop  = 1'b1;
        set_stream(1'b1);
    endtask

    // STREAM_EN = 0, then every sample inside must come out
    task automatic stop_stream();
        int limit;
        set_stream(1'b0);
        stream_drive = 1'b0;
        stream_loop  = 1'b0;
        limit = 0;
        while (pending.size() > 0) begin
            wait_core_cycles(1);
            limit++;
            if (limit > 2000) begin
                fail($sformatf("%0d samples never left the actuator", pending.size()));
                finish_run();
            end
        end
        wait_core_cycles(4);
        if (m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid high after the stream drained");
        if (s_axis_tready !== 1'b0)
            fail("s_axis_tready high with STREAM_EN = 0");
        stream_source.delete();
    endtask

    // ==================================================================
    // Records and banks
    // ==================================================================

    logic [31:0] read_fb  [1024];
    logic [31:0] read_act [1024];
    real         capture_req_time;
    real         capture_ack_time;

    task automatic read_records(input bit feedback_only);
        logic [31:0] data;
        for (int record = 0; record < 4; record++) begin
            if (feedback_only && record >= 2)
                break;
            for (int word = 0; word < 512; word++) begin
                reg_read(ADDR_RECORDS + 12'(record * 512 + word), data);
                if (record < 2)
                    read_fb[2 * word + record] = data;
                else
                    read_act[2 * word + record - 2] = data;
            end
        end
    endtask

    // The actuator record is 1024 consecutive m_axis words, the feedback record
    // 512 consecutive lane pairs, both presented after the CAPTURE request rose
    task automatic check_records(input bit feedback_only);
        int  start;
        bit  found;
        real first_time;

        for (int n = 0; n < 1024; n++) begin
            if (read_fb[n][31:24] !== 8'h00) begin
                fail($sformatf("feedback record word %0d has %08h", n, read_fb[n]));
                break;
            end
        end

        found = 1'b0;
        for (int index = 0; index + 512 <= obs_log.size() && !found; index++) begin
            if (obs_log[index].valid && obs_log[index].lane0 == read_fb[0][23:0]
                && obs_log[index].lane1 == read_fb[1][23:0]) begin
                found = 1'b1;
                for (int pair = 0; pair < 512; pair++) begin
                    if (!obs_log[index + pair].valid || obs_log[index + pair].lane0 != read_fb[2 * pair][23:0]
                        || obs_log[index + pair].lane1 != read_fb[2 * pair + 1][23:0])
                        found = 1'b0;
                end
                if (found) begin
                    start      = index;
                    first_time = obs_log[index].time_ns;
                end
            end
        end
        if (!found) begin
            fail("feedback record is not 512 consecutive lane pairs of the observation lanes");
        end else begin
            if (first_time < capture_req_time)
                fail($sformatf("feedback record starts with a pair presented at %0.1f ns, before CAPTURE at %0.1f ns",
                               first_time, capture_req_time));
            if (first_time > capture_ack_time + 40.0 * obs_period)
                fail($sformatf("feedback record starts %0.1f ns after the CAPTURE acknowledge",
                               first_time - capture_ack_time));
        end

        if (feedback_only)
            return;

        found = 1'b0;
        for (int index = 0; index + 1024 <= output_log.size() && !found; index++) begin
            if (output_log[index].data == read_act[0]) begin
                found = 1'b1;
                for (int n = 0; n < 1024; n++) begin
                    if (output_log[index + n].data != read_act[n])
                        found = 1'b0;
                end
                if (found)
                    first_time = output_log[index].time_ns;
            end
        end
        if (!found) begin
            fail("actuator record is not 1024 consecutive m_axis words");
        end else begin
            if (first_time < capture_req_time)
                fail("actuator record starts before the CAPTURE request");
            if (first_time > capture_ack_time + 40.0 * obs_period)
                fail($sformatf("actuator record starts %0.1f ns after the CAPTURE acknowledge",
                               first_time - capture_ack_time));
        end
    endtask

    // Writes the records a reduction case needs, skipping words already held
    logic [31:0] held_fb  [1024];
    logic [31:0] held_act [1024];
    bit          held_valid;

    task automatic write_records();
        logic [31:0] value;
        for (int record = 0; record < 4; record++) begin
            for (int word = 0; word < 512; word++) begin
                value = (record < 2) ? record_fb[2 * word + record] : record_act[2 * word + record - 2];
                if (!held_valid || value !== ((record < 2) ? held_fb[2 * word + record]
                                                           : held_act[2 * word + record - 2]))
                    reg_write(ADDR_RECORDS + 12'(record * 512 + word), value);
            end
        end
        for (int n = 0; n < 1024; n++) begin
            held_fb[n]  = record_fb[n];
            held_act[n] = record_act[n];
        end
        held_valid = 1'b1;
    endtask

    logic [31:0] bank_image [4][256];
    bit          bank_known [256];

    // Correlation, covariance and the fixed setup, drain and peak search cycles
    function automatic int reduction_cycles(input int terms);
        int per_pair;
        per_pair = entry_count(terms);
        if (per_pair < 8)
            per_pair = 8;
        return 128 * (129 + 3) + 446 * per_pair + REDUCE_OVERHEAD;
    endfunction

    task automatic start_reduction(input int delay0, input int delay1, input int terms);
        write_delay({4'(delay1), 4'h0, 4'(delay0)});
        write_terms(terms);
        reg_write(ADDR_COMMAND, CMD_REDUCE);
    endtask

    // CAPTURE and REDUCE meet the busy engine: refused, and nothing else changes.
    // Bank and record reads wait for the end and return final values.
    task automatic busy_requests(input string what, input bit record_first);
        logic [31:0] data;
        check_status(8'h10, -1, {what, ": engine busy"});
        reg_write(ADDR_COMMAND, CMD_CAPTURE);
        sticky_status[ST_CMD_REFUSED] = 1'b1;
        check_status(8'h10, -1, {what, ": CAPTURE while reducing"});
        clear_status(8'h40);
        reg_write(ADDR_COMMAND, CMD_REDUCE);
        sticky_status[ST_CMD_REFUSED] = 1'b1;
        check_status(8'h10, -1, {what, ": REDUCE while reducing"});
        clear_status(8'h40);
        reg_write(ADDR_COMMAND, CMD_CAPTURE | CMD_REDUCE);
        sticky_status[ST_CMD_REFUSED] = 1'b1;
        check_status(8'h10, -1, {what, ": CAPTURE and REDUCE while reducing"});
        clear_status(8'h40);

        // The first read waits for the end of the reduction, the second follows it
        cfg_timeout_ns = 600000.0;
        for (int step = 0; step < 2; step++) begin
            if (record_first == (step == 0)) begin
                reg_read(ADDR_RECORDS + 12'(512 + 300), data);
                if (data !== record_fb[601])
                    fail($sformatf("%s: record read behind the reduction returned %08h, expected %08h", what,
                                   data, record_fb[601]));
            end else begin
                reg_read(ADDR_BANKS + 12'(3 * 256 + 128), data);
                if (data !== bank_im1[128])
                    fail($sformatf("%s: bank read behind the reduction returned %08h, expected %08h", what,
                                   data, bank_im1[128]));
            end
        end
        cfg_timeout_ns = 20000.0;
    endtask

    task automatic wait_reduction(input string what);
        wait_irq(600000.0, {what, " RED_DONE"});
        sticky_status[ST_RED_DONE] = 1'b1;
        check_status(8'h00, -1, {what, ": after the reduction"});
        clear_status(8'h20);
        check_irq_level({what, ": after clearing RED_DONE"});
    endtask

    // LAG, CYCLES and banks against the reference the package holds; sparse reads
    // take every sixteenth correlation entry and every covariance entry
    task automatic check_reduction(input string what, input bit sparse);
        logic [31:0] data;
        logic [31:0] expected;

        reg_read(ADDR_LAG, data);
        if (data !== 32'(peak_lag))
            fail($sformatf("%s: LAG %0d, expected %0d", what, data, peak_lag));
        reg_read(ADDR_CYCLES, data);
        if (data !== 32'(reduction_cycles(int'(terms_reg))))
            fail($sformatf("%s: CYCLES %0d, expected %0d", what, data, reduction_cycles(int'(terms_reg))));
        reduce_lag    = peak_lag;
        reduce_cycles = data;

        // Every written entry, and entries of an earlier reduction that this one leaves alone
        for (int bank = 0; bank < 4; bank++) begin
            for (int entry = 0; entry < 256; entry++) begin
                if (bank_written[entry])
                    bank_image[bank][entry] = bank_re_im(bank, entry);
                if (!bank_written[entry] && !bank_known[entry])
                    continue;
                if (sparse && entry < 128 && entry % 16 != bank * 4 + 1)
                    continue;
                expected = bank_image[bank][entry];
                reg_read(ADDR_BANKS + 12'(bank * 256 + entry), data);
                if (data !== expected)
                    fail($sformatf("%s: bank %0d entry %0d reads %08h, expected %08h", what, bank, entry, data,
                                   expected));
            end
        end
        for (int entry = 0; entry < 256; entry++)
            bank_known[entry] = bank_known[entry] | bank_written[entry];
    endtask

    function automatic logic [31:0] bank_re_im(input int bank, input int entry);
        case (bank)
            0:       return bank_re0[entry];
            1:       return bank_im0[entry];
            2:       return bank_re1[entry];
            default: return bank_im1[entry];
        endcase
    endfunction

    // ==================================================================
    // Vector files
    // ==================================================================

    logic [31:0] file_params   [8];
    logic [31:0] file_coef_a   [8];
    logic [31:0] file_coef_b   [8];
    logic [31:0] file_out      [4096];
    logic [31:0] file_record   [512];
    logic [31:0] file_bank     [256];
    logic [191:0] coef_set_a;
    logic [191:0] coef_set_b;
    int           terms_set_a;
    int           terms_set_b;

    function automatic logic [191:0] unpack_coefficients(input logic [31:0] words [8]);
        logic [191:0] coef;
        for (int t = 0; t < 8; t++)
            coef[24*t +: 24] = {words[t][27:16], words[t][11:0]};
        return coef;
    endfunction

    // Loads the actuator vectors and checks the bench's actuator model against them
    task automatic load_actuator_vectors();
        coef_set_t set;
        sample_t   sample;
        int        x1_re;
        int        x1_im;
        int        x2_re;
        int        x2_im;
        logic [31:0] value;

        for (int index = 0; index < 8; index++)
            file_params[index] = 32'hx;
        $readmemh("tests/cases/actuator/params.hex", file_params);
        $readmemh("tests/cases/actuator/input.hex", vector_input);
        $readmemh("tests/cases/actuator/coef_a.hex", file_coef_a);
        $readmemh("tests/cases/actuator/coef_b.hex", file_coef_b);
        if ($isunknown(file_params[4])) begin
            fail("tests/cases/actuator/params.hex is missing or short");
            finish_run();
        end
        if (int'(file_params[0]) != num_terms) begin
            fail($sformatf("actuator vectors are for NUM_TERMS %0d, the design has %0d", file_params[0], num_terms));
            finish_run();
        end
        vector_length = int'(file_params[1]);
        terms_set_a   = int'(file_params[2]);
        terms_set_b   = int'(file_params[3]);
        coef_set_a    = unpack_coefficients(file_coef_a);
        coef_set_b    = unpack_coefficients(file_coef_b);
        if (int'(file_params[4]) != int'(reset_terms()))
            fail("actuator vectors give another TERMS reset value");

        for (int set_index = 0; set_index < 3; set_index++) begin
            case (set_index)
                0: begin
                    $readmemh("tests/cases/actuator/out_identity.hex", file_out);
                    set.coef  = reset_coefficients();
                    set.terms = reset_terms();
                end
                1: begin
                    $readmemh("tests/cases/actuator/out_a.hex", file_out);
                    set.coef  = coef_set_a;
                    set.terms = 4'(terms_set_a);
                end
                default: begin
                    $readmemh("tests/cases/actuator/out_b.hex", file_out);
                    set.coef  = coef_set_b;
                    set.terms = 4'(terms_set_b);
                end
            endcase
            x1_re = 0;
            x1_im = 0;
            x2_re = 0;
            x2_im = 0;
            for (int n = 0; n < vector_length; n++) begin
                sample.x0_re = to_x12(vector_input[n][15:0]);
                sample.x0_im = to_x12(vector_input[n][31:16]);
                sample.x1_re = x1_re;
                sample.x1_im = x1_im;
                sample.x2_re = x2_re;
                sample.x2_im = x2_im;
                value = expected_output(set, sample);
                if (value !== file_out[n]) begin
                    fail($sformatf("bench actuator model gives %08h for vector %0d of set %0d, the file %08h",
                                   value, n, set_index, file_out[n]));
                    break;
                end
                x2_re = x1_re;
                x2_im = x1_im;
                x1_re = sample.x0_re;
                x1_im = sample.x0_im;
            end
        end
    endtask

    // Loads one reduction case into the package records, with its DELAY fields and TERMS
    task automatic load_reduction_case(input string name, output int delay0, output int delay1, output int terms);
        string folder;
        folder = {"tests/cases/", name, "/"};
        for (int index = 0; index < 8; index++)
            file_params[index] = 32'hx;
        $readmemh({folder, "params.hex"}, file_params);
        if ($isunknown(file_params[6])) begin
            fail({folder, "params.hex is missing or short"});
            finish_run();
        end
        if (int'(file_params[6]) != num_terms)
            fail($sformatf("%s vectors are for NUM_TERMS %0d", name, file_params[6]));
        delay0 = int'(file_params[0][3:0]);
        delay1 = int'(file_params[0][11:8]);
        terms  = int'(file_params[1]);
        for (int record = 0; record < 4; record++) begin
            case (record)
                0:       $readmemh({folder, "fb0.hex"}, file_record);
                1:       $readmemh({folder, "fb1.hex"}, file_record);
                2:       $readmemh({folder, "act0.hex"}, file_record);
                default: $readmemh({folder, "act1.hex"}, file_record);
            endcase
            for (int word = 0; word < 512; word++) begin
                if (record < 2)
                    record_fb[2 * word + record] = file_record[word];
                else
                    record_act[2 * word + record - 2] = file_record[word];
            end
        end
    endtask

    // The bench's reduction reference against the model's banks of a case
    task automatic check_reduction_reference(input string name, input int delay0, input int delay1,
                                             input int terms);
        string folder;
        int    written;
        folder = {"tests/cases/", name, "/"};
        reduce(delay0, delay1, terms);
        if (peak_lag != int'(file_params[3]))
            fail($sformatf("%s: bench reference lag %0d, vectors %0d", name, peak_lag, file_params[3]));
        if (entry_count(terms) != int'(file_params[2]))
            fail($sformatf("%s: bench entry count %0d, vectors %0d", name, entry_count(terms), file_params[2]));
        written = int'(file_params[4]);
        for (int bank = 0; bank < 4; bank++) begin
            case (bank)
                0:       $readmemh({folder, "re0.hex"}, file_bank);
                1:       $readmemh({folder, "im0.hex"}, file_bank);
                2:       $readmemh({folder, "re1.hex"}, file_bank);
                default: $readmemh({folder, "im1.hex"}, file_bank);
            endcase
            for (int entry = 0; entry < written; entry++) begin
                if (bank_re_im(bank, entry) !== file_bank[entry]) begin
                    fail($sformatf("%s: bench reference bank %0d entry %0d is %08h, vectors %08h", name, bank,
                                   entry, bank_re_im(bank, entry), file_bank[entry]));
                    break;
                end
            end
        end
    endtask

    // ==================================================================
    // Capture
    // ==================================================================

    // CAPTURE command; both logs restart at its request
    task automatic start_capture();
        output_log.delete();
        obs_log.delete();
        log_enable = 1'b1;
        fork
            begin
                @(negedge host_clk);
                capture_req_time = $realtime;
            end
        join_none
        reg_write(ADDR_COMMAND, CMD_CAPTURE);
        capture_ack_time = cfg_ack_time;
    endtask

    task automatic finish_capture(input bit expect_error, input string what);
        logic [31:0] status;
        real         duration;
        wait_irq(200000.0, what);
        duration = $realtime - capture_ack_time;
        read_status(status);
        if (status[ST_CAP_BUSY] !== 1'b0)
            fail($sformatf("%s: CAP_BUSY still set with the interrupt", what));
        if (expect_error) begin
            if (status[ST_CAP_ERROR] !== 1'b1 || status[ST_CAP_DONE] !== 1'b0)
                fail($sformatf("%s: STATUS %08h, expected CAP_ERROR", what, status));
        end else begin
            if (status[ST_CAP_DONE] !== 1'b1 || status[ST_CAP_ERROR] !== 1'b0)
                fail($sformatf("%s: STATUS %08h, expected CAP_DONE", what, status));
            if (duration < 2046.0 * core_period())
                fail($sformatf("%s: capture done after %0.1f ns, shorter than 1024 samples", what, duration));
        end
        sticky_status[ST_CAP_DONE]  = !expect_error;
        sticky_status[ST_CAP_ERROR] = expect_error;
        clear_status(8'h0C);
        check_irq_level({what, ": after clearing"});
        log_enable = 1'b0;
    endtask

    // ==================================================================
    // Start of every run
    // ==================================================================

    // All three resets from time zero for the minimum length
    task automatic bring_up();
        logic [31:0] id;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 8'h00;
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = 32'h0;
        m_axis_tready = 1'b1;
        cfg_req       = 1'b0;
        cfg_write     = 1'b0;
        cfg_addr      = 12'h0;
        cfg_wdata     = 32'h0;
        obs_valid     = 1'b0;
        obs_lane0     = 24'h0;
        obs_lane1     = 24'h0;
        rst_obs_n     = 1'b0;
        assert_cfg_reset();
        num_terms     = 6;
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        rst_obs_n = 1'b1;
        rst_cfg_n = 1'b1;

        // The first access starts in the first cfg_clk cycle after the release
        reg_read(ADDR_ID, id);
        if (id[31:4] !== 28'h4450441 || id[3:0] < 4 || id[3:0] > 8) begin
            fail($sformatf("ID reads %08h", id));
            finish_run();
        end
        num_terms = int'(id[3:0]);
        reset_core_model();
        check_status(8'h00, 1, "after reset");
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    // Set A active before the stream starts
    task automatic activate_set_a();
        write_shadow(coef_set_a);
        write_terms(terms_set_a);
        swap_sets();
    endtask

    task automatic stream_samples(input int count);
        int target;
        int limit;
        target = accepted_count + count;
        limit  = core_cycle + 20 * count + 200;
        while (accepted_count < target) begin
            wait_core_cycles(1);
            if (core_cycle > limit) begin
                fail($sformatf("the stream took %0d of %0d samples", count - (target - accepted_count), count));
                finish_run();
            end
        end
    endtask

    // RATE_SEL write with the stream closed and the actuator idle
    task automatic switch_rate(input bit mode_b, input string what);
        logic [31:0] data;
        check_status(8'h00, 1, {what, ": before the switch"});
        wait_cfg_cycles(4);
        reg_write(ADDR_RATE, {31'h0, mode_b});
        rate_sel_reg = mode_b;

        // This read is issued while the switch runs and waits for the core clock
        reg_read(ADDR_DELAY, data);
        if (data !== {20'h0, delay_reg})
            fail($sformatf("%s: DELAY read during the switch gave %08h", what, data));
        wait_cfg_cycles(4);
        set_core_view(mode_b);
        reg_check(ADDR_RATE, {29'h0, mode_b, rate_refused_reg, mode_b}, 32'hFFFF_FFFF, {what, ": RATE"});
    endtask

    task automatic print_figure(input string name, input real value);
        $display("FIGURE %s %0.3f", name, value);
    endtask

    // ------------------------------------------------------------------
    // workload: set A stream, live capture, reduction with six terms or all built
    // ------------------------------------------------------------------

    task automatic run_workload();
        real sample_cycles;
        int  reduce_terms;

        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        activate_set_a();
        check_coefficients();

        start_pa();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        measure_rate        = 1'b1;
        print_figure("load_start_ns", $realtime);
        start_stream();
        stream_samples(300);

        start_capture();
        finish_capture(1'b0, "workload capture");

        reduce_terms = (num_terms < 6) ? num_terms : 6;
        start_reduction(3, 14, reduce_terms);
        wait_reduction("workload reduction");
        print_figure("load_end_ns", $realtime);

        measure_rate = 1'b0;
        stop_stream();
        check_status(8'h00, 1, "workload after the stream");

        read_records(1'b0);
        check_records(1'b0);
        for (int n = 0; n < 1024; n++) begin
            record_fb[n]  = read_fb[n];
            record_act[n] = read_act[n];
        end
        reduce(3, 14, int'(terms_reg));
        check_reduction("workload reduction", 1'b0);
        $display("workload reduction: LAG %0d, peak metric %0d, CYCLES %0d", reduce_lag, peak_metric, reduce_cycles);
        check_registers("workload end");

        if (rate_samples < 2) begin
            fail("no sustained stream to measure");
        end else begin
            sample_cycles = real'(rate_last_cycle - rate_first_cycle) / real'(rate_samples - 1);
            if (sample_cycles > 2.0)
                fail($sformatf("%0.3f core cycles per sample", sample_cycles));
            print_figure("sample_cycles", sample_cycles);
        end
        print_figure("latency_cycles", real'(worst_latency));
        print_figure("reduce_cycles", real'(reduce_cycles));
    endtask

    // ------------------------------------------------------------------
    // mode_b: stream and capture at 61.44 MHz core
    // ------------------------------------------------------------------

    task automatic run_mode_b();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        write_delay(12'h305);
        switch_rate(1'b1, "mode_b");

        write_shadow(coef_set_b);
        write_terms(terms_set_b);
        swap_sets();
        check_coefficients();

        start_pa();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        start_stream();
        stream_samples(200);
        start_capture();
        finish_capture(1'b0, "mode_b capture");
        stop_stream();

        read_records(1'b0);
        check_records(1'b0);
        check_registers("mode_b end");
    endtask

    // ------------------------------------------------------------------
    // stalls: random input gaps and output stalls, then a clean stretch
    // ------------------------------------------------------------------

    task automatic run_stalls();
        load_actuator_vectors();
        activate_set_a();

        valid_gap_percent   = 20;
        ready_stall_percent = 35;
        start_stream();
        stream_samples(1200);

        // One long stall fills the output FIFO and closes the input
        ready_stall_percent = 0;
        stall_from_cycle    = core_cycle + 3;
        stall_length        = 60;
        wait_core_cycles(70);
        ready_stall_percent = 50;
        stream_samples(300);

        // Stalls end: latency is back under the bound, then at its nominal value
        ready_stall_percent = 0;
        valid_gap_percent   = 0;
        stream_samples(40);
        exact_latency_check = 1'b1;
        stream_samples(300);
        stop_stream();
        check_status(8'h00, 1, "stalls end");
        $display("worst latency without a stall: %0d cycles", worst_latency);
    endtask

    // ------------------------------------------------------------------
    // swap: register map, coefficient writes and swaps mid-stream
    // ------------------------------------------------------------------

    task automatic run_swap();
        logic [191:0] coef;

        load_actuator_vectors();
        write_irq_en(32'hFFFF_FFFF);
        check_irq_level("IRQ_EN written");

        // Field widths, clamps and read-only words
        write_terms(0);
        reg_check(ADDR_TERMS, 32'h1, 32'hFFFF_FFFF, "TERMS written 0");
        write_terms(15);
        reg_check(ADDR_TERMS, 32'(num_terms), 32'hFFFF_FFFF, "TERMS written 15");
        write_terms(3);
        write_delay(12'hFFF);
        reg_write(ADDR_DELAY, 32'hFFFF_FFFF);
        reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
        reg_write(ADDR_ID, 32'h1234_5678);
        reg_write(ADDR_LAG, 32'hFFFF_FFFF);
        reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
        reg_write(ADDR_ACTIVE + 12'd1, 32'h0ABC_0DEF);
        reg_write(ADDR_BANKS + 12'h05, 32'h1357_9BDF);
        reg_write(12'h00A, 32'hFFFF_FFFF);
        reg_write(12'h0FF, 32'hFFFF_FFFF);
        reg_write(12'h100, 32'hFFFF_FFFF);
        reg_write(12'h3FF, 32'hFFFF_FFFF);
        check_registers("register map");
        reg_check(12'h00A, 32'h0, 32'hFFFF_FFFF, "unlisted 0x00A");
        reg_check(12'h00F, 32'h0, 32'hFFFF_FFFF, "unlisted 0x00F");
        reg_check(12'h018, 32'h0, 32'hFFFF_FFFF, "unlisted 0x018");
        reg_check(12'h030, 32'h0, 32'hFFFF_FFFF, "unlisted 0x030");
        reg_check(12'h0FF, 32'h0, 32'hFFFF_FFFF, "unlisted 0x0FF");
        reg_check(12'h100, 32'h0, 32'hFFFF_FFFF, "unlisted 0x100");
        reg_check(12'h2C5, 32'h0, 32'hFFFF_FFFF, "unlisted 0x2C5");
        reg_check(12'h3FF, 32'h0, 32'hFFFF_FFFF, "unlisted 0x3FF");
        reg_write(ADDR_SHADOW + 12'd7, 32'h0FFF_0FFF);
        coef = shadow_coef;
        for (int t = 0; t < num_terms; t++) begin
            reg_write(ADDR_SHADOW + 12'(t), 32'hFFFF_FFFF);
            coef[24*t +: 24] = 24'hFFFFFF;
        end
        shadow_coef = coef;
        check_coefficients();

        // Swaps while idle, every coefficient bit set, then set A
        swap_sets();
        check_coefficients();
        activate_set_a();
        check_coefficients();

        // Shadow writes while streaming change nothing until the swap
        full_rate_check = 1'b1;
        start_stream();
        stream_samples(200);
        write_shadow(coef_set_b);
        write_terms(terms_set_b);
        stream_samples(100);
        swap_sets();
        check_coefficients();
        stream_samples(150);

        // Set A again with one term fewer
        write_shadow(coef_set_a);
        write_terms(terms_set_a - 1);
        swap_sets();
        stream_samples(120);

        // Random sets swapped at random moments, also with output stalls
        full_rate_check = 1'b0;
        for (int round = 0; round < 6; round++) begin
            ready_stall_percent = (round >= 3) ? 30 : 0;
            for (int t = 0; t < 8; t++)
                coef[24*t +: 24] = 24'(random_word());
            write_shadow(coef);
            write_terms(1 + random_below(num_terms));
            wait_core_cycles(random_below(40));
            swap_sets();
            stream_samples(30 + random_below(40));
        end
        check_coefficients();
        ready_stall_percent = 0;
        stream_samples(50);
        stop_stream();
        check_registers("swap end");
        $display("%0d swaps mid-stream, %0d switched between samples in flight", 8, swaps_in_flight);
    endtask

    // ------------------------------------------------------------------
    // lags and few_terms: model reduction cases through the register port
    // ------------------------------------------------------------------

    task automatic run_reduction_case(input string name, input bit busy_checks, input bit record_first);
        int          delay0;
        int          delay1;
        int          terms;
        logic [31:0] data;
        int          word;

        load_reduction_case(name, delay0, delay1, terms);
        check_reduction_reference(name, delay0, delay1, terms);
        write_records();

        // A few words read back through the record port
        for (int probe = 0; probe < 8; probe++) begin
            word = random_below(2048);
            reg_read(ADDR_RECORDS + 12'(word), data);
            if (word < 1024) begin
                if (data !== record_fb[2 * (word % 512) + word / 512])
                    fail($sformatf("%s: record word %03h reads %08h", name, word, data));
            end else begin
                if (data !== record_act[2 * (word % 512) + (word - 1024) / 512])
                    fail($sformatf("%s: record word %03h reads %08h", name, word, data));
            end
        end

        start_reduction(delay0, delay1, terms);
        if (busy_checks)
            busy_requests(name, record_first);
        wait_reduction(name);
        check_reduction(name, 1'b0);
        $display("%s: LAG %0d, peak metric %0d, CYCLES %0d", name, reduce_lag, peak_metric, reduce_cycles);
    endtask

    // The same records with other lane delays, so that every filter phase is used
    task automatic run_delay_variant(input int delay0, input int delay1, input int terms);
        string what;
        what = $sformatf("DELAY %0d/%0d", delay0, delay1);
        reduce(delay0, delay1, terms);
        start_reduction(delay0, delay1, terms);
        wait_reduction(what);
        check_reduction(what, 1'b1);
        $display("%s: LAG %0d, peak metric %0d, CYCLES %0d", what, reduce_lag, peak_metric, reduce_cycles);
    endtask

    task automatic run_lags();
        write_irq_en(IRQ_ALL);
        run_reduction_case("reduce_lag0", 1'b1, 1'b0);
        run_delay_variant(1, 2, num_terms);
        run_reduction_case("reduce_lag64", 1'b1, 1'b1);
        run_delay_variant(4, 6, num_terms);
        run_reduction_case("reduce_lag127", 1'b0, 1'b0);
        run_delay_variant(7, 8, num_terms);
        check_registers("lags end");
    endtask

    // A slowly turning full-scale phasor and its copy LAG samples later, so that
    // the correlation sums and the peak metric reach their top bits
    task automatic run_full_scale_case(input int lag);
        real         phase [1152];
        logic [15:0] part_re;
        logic [15:0] part_im;
        int          x_re;
        int          x_im;

        phase[0] = 0.0;
        for (int k = 1; k < 1024 + lag; k++)
            phase[k] = phase[k - 1] + 0.6 * (real'(random_below(1001)) / 1000.0 - 0.5);
        for (int k = 0; k < 1024 + lag; k++) begin
            part_re = 16'(sat(longint'($rtoi(2300.0 * 16.0 * $cos(phase[k]))), 16));
            part_im = 16'(sat(longint'($rtoi(2300.0 * 16.0 * $sin(phase[k]))), 16));
            if (k >= lag)
                record_act[k - lag] = {part_im, part_re};
            if (k < 1024) begin
                x_re = to_x12(part_re);
                x_im = to_x12(part_im);
                record_fb[k] = {8'h00, 12'(x_im), 12'(x_re)};
            end
        end
        write_records();
        reduce(0, 0, num_terms);
        if (peak_metric < (64'sd1 <<< 28))
            fail($sformatf("full-scale case reaches a peak metric of only %0d", peak_metric));
        start_reduction(0, 0, num_terms);
        wait_reduction("full-scale case");
        check_reduction("full-scale case", 1'b0);
        $display("full-scale case: LAG %0d, peak metric %0d, CYCLES %0d", reduce_lag, peak_metric, reduce_cycles);
    endtask

    task automatic run_few_terms();
        write_irq_en(IRQ_ALL);
        run_reduction_case("reduce_delay", 1'b0, 1'b0);
        run_delay_variant(10, 11, 3);
        run_reduction_case("reduce_terms1", 1'b0, 1'b0);
        run_delay_variant(12, 13, 1);
        run_reduction_case("reduce_terms2", 1'b0, 1'b0);
        run_delay_variant(15, 1, 2);
        run_full_scale_case(50);
        reset_engine_cases(0, 0, num_terms);
        check_registers("few_terms end");
    endtask

    // ------------------------------------------------------------------
    // Reset sweeps over one register access
    // ------------------------------------------------------------------

    real reset_time;
    bit  reset_pending;
    int  acks_before_reset = 0;
    int  acks_in_reset     = 0;
    int  acks_after_reset  = 0;
    int  accesses_cut      = 0;

    task automatic reset_at_cycle(input int cycle, input bit core, input real offset);
        reset_time    = 1.0e18;
        reset_pending = 1'b1;
        fork
            begin
                @(negedge host_clk);
                repeat (cycle) @(negedge host_clk);
                #(offset);
                reset_time = $realtime;
                if (core)
                    pulse_core_reset(RESET_MIN_NS);
                else
                    pulse_cfg_reset(RESET_MIN_NS);
                reset_pending = 1'b0;
            end
        join_none
    endtask

    // rst_core_n in cfg cycle k of a DELAY write or read
    task automatic core_reset_sweep(input bit write, input int cycle);
        logic [31:0] data;
        logic [11:0] value;
        logic [11:0] previous_value;
        bit          done;
        real         offset;

        write_delay(12'(random_word()));
        previous_value = delay_reg;
        value  = 12'(random_word()) & 12'hF0F;
        offset = real'(random_below(45)) + 2.0;
        reset_at_cycle(cycle, 1'b1, offset);
        cfg_access(write, ADDR_DELAY, {20'h0, value}, data, done);
        if (!done)
            fail("access cut off by rst_core_n");

        // The acknowledge comes before the reset, in the synchronizer delay after it, or after it
        if (cfg_ack_time > reset_time + 5.0 * CFG_PERIOD_NS && cfg_ack_time < reset_time + RESET_MIN_NS)
            fail($sformatf("cfg_ack during rst_core_n, %0.1f ns after it asserted", cfg_ack_time - reset_time));
        if (cfg_ack_time < reset_time)
            acks_before_reset++;
        else if (cfg_ack_time < reset_time + RESET_MIN_NS)
            acks_in_reset++;
        else
            acks_after_reset++;
        if (cfg_ack_time < reset_time + RESET_MIN_NS) begin
            if (!write && data !== {20'h0, previous_value})
                fail($sformatf("read acknowledged before the reset returned %08h, expected %03h", data, previous_value));
            delay_reg = 12'h000;
        end else begin
            if (!write && data !== 32'h0)
                fail($sformatf("read completed after the reset returned %08h, expected 0", data));
            delay_reg = write ? value : 12'h000;
        end

        // The next access starts in the first cfg_clk cycle after the release
        wait (reset_pending == 1'b0);
        reg_check(ADDR_DELAY, {20'h0, delay_reg}, 32'hFFFF_FFFF,
                  $sformatf("DELAY after rst_core_n in cycle %0d of a %s", cycle, write ? "write" : "read"));
    endtask

    task automatic run_reset_core();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        write_delay(12'h70A);
        switch_rate(1'b1, "reset_core");
        activate_set_a();
        full_rate_check = 1'b1;
        start_stream();
        stream_samples(150);

        // Mid-stream in mode B: stream ports close, registers and RATE_SEL return to reset
        wait_core_cycles(random_below(7));
        #(real'(random_below(1000)) / 100.0);
        stream_drive = 1'b0;
        stream_loop  = 1'b0;
        pulse_core_reset(RESET_MIN_NS);
        wait_core_cycles(20);
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
            fail("stream ports open after rst_core_n");
        check_registers("after rst_core_n mid-stream");
        check_status(8'h00, 1, "after rst_core_n mid-stream");

        // Sweep over the cycles of a write and of a read
        for (int cycle = 0; cycle < 10; cycle++)
            core_reset_sweep(1'b1, cycle);
        for (int cycle = 0; cycle < 10; cycle++)
            core_reset_sweep(1'b0, cycle);
        check_registers("after the rst_core_n sweep");
        $display("rst_core_n sweep: %0d accesses acknowledged before the reset, %0d in it, %0d after it",
                 acks_before_reset, acks_in_reset, acks_after_reset);

        // The stream restarts with a clear delay line
        activate_set_a();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        start_stream();
        stream_samples(200);
        stop_stream();
    endtask

    // rst_core_n a given time into a bank or record read, whose word must still arrive intact
    task automatic memory_reset_read(input logic [11:0] addr, input logic [31:0] expected, input real delay);
        logic [31:0] data;
        bit          done;
        reset_at_cycle(0, 1'b1, delay);
        cfg_access(1'b0, addr, 32'h0, data, done);
        if (!done)
            fail($sformatf("read of %03h cut off by rst_core_n", addr));
        else if (data !== expected)
            fail($sformatf("read of %03h with rst_core_n %0.1f ns into it returned %08h, expected %08h", addr, delay,
                           data, expected));
        wait (reset_pending == 1'b0);
    endtask

    // A reduction cut by rst_core_n leaves no status, LAG or CYCLES behind
    task automatic cut_reduction(input int delay0, input int delay1, input int terms, input int cycles,
                                 input string what);
        start_reduction(delay0, delay1, terms);
        wait_core_cycles(cycles);
        #(real'(random_below(800)) / 100.0);
        pulse_core_reset(RESET_MIN_NS);
        check_status(8'h00, 1, what);
        check_registers(what);
    endtask

    // The records and banks of the last reduction are held. The cut reductions use its
    // TERMS, and the clean reduction after them rewrites every entry they touched.
    task automatic reset_engine_cases(input int delay0, input int delay1, input int terms);
        int entry;
        int word;

        // In the correlation pass, so the covariance entries stay as they were
        cut_reduction(delay0, delay1, terms, 2000 + random_below(12000), "rst_core_n in the correlation pass");

        // Steps shorter than a core cycle over the first three cfg_clk cycles of each read
        for (int step = 0; step < 20; step++) begin
            entry = 128 + random_below(entry_count(terms));
            memory_reset_read(ADDR_BANKS + 12'(step % 4 * 256 + entry), bank_image[step % 4][entry],
                              20.0 + 7.0 * real'(step));
        end
        for (int step = 0; step < 20; step++) begin
            word = random_below(512);
            memory_reset_read(ADDR_RECORDS + 12'(step % 4 * 512 + word),
                              (step % 4 < 2) ? record_fb[2 * word + step % 4] : record_act[2 * word + step % 4 - 2],
                              20.0 + 7.0 * real'(step));
        end

        cut_reduction(delay0, delay1, terms, reduction_cycles(terms) - 2000 - random_below(4000),
                      "rst_core_n in the covariance pass");

        write_irq_en(IRQ_ALL);
        start_reduction(delay0, delay1, terms);
        wait_reduction("reduction after rst_core_n");
        check_reduction("reduction after rst_core_n", 1'b0);
    endtask

    // rst_cfg_n in cfg cycle k of a write or a read; the stream runs on in mode B
    task automatic cfg_reset_sweep(input bit write, input int cycle);
        logic [31:0] data;
        logic [11:0] value;
        logic [11:0] previous_value;
        bit          done;
        real         offset;

        previous_value = delay_reg;
        value  = (12'(random_word()) & 12'hF0F) ^ 12'h101;
        offset = real'(random_below(45)) + 2.0;
        reset_at_cycle(cycle, 1'b0, offset);
        cfg_access(write, ADDR_DELAY, {20'h0, value}, data, done);
        if (done && cfg_ack_time > reset_time)
            fail("access acknowledged during rst_cfg_n");
        if (!done)
            accesses_cut++;
        wait (reset_pending == 1'b0);

        // Executed once or not at all, and nothing else written
        reg_read(ADDR_DELAY, data);
        if (write && done) begin
            if (data !== {20'h0, value})
                fail($sformatf("acknowledged write lost by rst_cfg_n: DELAY %08h, expected %03h", data, value));
        end else if (write) begin
            if (data !== {20'h0, value} && data !== {20'h0, previous_value})
                fail($sformatf("DELAY %08h after a cut write, expected %03h or %03h", data, previous_value, value));
        end else if (data !== {20'h0, previous_value}) begin
            fail($sformatf("DELAY %08h after a cut read, expected %03h", data, previous_value));
        end
        delay_reg = data[11:0];
        reg_check(ADDR_RATE, 32'h5, 32'hFFFF_FFFF, "RATE after rst_cfg_n");
        check_irq_level("cfg_irq after rst_cfg_n");
    endtask

    task automatic run_reset_cfg();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        write_delay(12'h50C);
        switch_rate(1'b1, "reset_cfg");
        activate_set_a();

        // A capture leaves CAP_DONE set, so cfg_irq is high outside the resets
        start_pa();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        start_stream();
        stream_samples(60);
        start_capture();
        wait_irq(200000.0, "reset_cfg capture");
        sticky_status[ST_CAP_DONE] = 1'b1;
        log_enable = 1'b0;
        check_status(8'h00, 0, "reset_cfg capture");

        // Write, then read, cut in every cycle
        for (int cycle = 0; cycle < 10; cycle++)
            cfg_reset_sweep(1'b1, cycle);
        for (int cycle = 0; cycle < 10; cycle++)
            cfg_reset_sweep(1'b0, cycle);

        check_registers("after the rst_cfg_n sweep");
        $display("rst_cfg_n sweep: %0d of 20 accesses cut off", accesses_cut);
        check_status(8'h00, 0, "after the rst_cfg_n sweep");
        stop_stream();
    endtask

    // ------------------------------------------------------------------
    // reset_obs: rst_obs_n mid-capture in several phases, then a clean capture
    // ------------------------------------------------------------------

    // Marks fb0[0], since a recorded feedback word has bits 31:24 at zero
    localparam logic [31:0] RECORD_MARK = 32'hFF00_0000;

    int obs_release_recorded;
    int obs_release_earliest;

    // rst_obs_n released a given time after the CAPTURE request rises. A capture that
    // meets the release ends with CAP_ERROR before recording, and one after it ends
    // at an m_axis stall. The first recorded pair must not have been sampled before
    // edge OBS_RELEASE_EDGES of obs_clk after the release.
    task automatic capture_at_obs_release(input real delay);
        logic [31:0] lane0_word;
        logic [31:0] lane1_word;
        real         release_time;
        int          edge_count;
        bit          found;

        reg_write(ADDR_RECORDS, RECORD_MARK);
        rst_obs_n = 1'b0;
        #(RESET_MIN_NS);
        release_time = 1.0e18;
        fork
            begin
                @(posedge cfg_req);
                #(delay);
                rst_obs_n    = 1'b1;
                release_time = $realtime;
            end
        join_none
        start_capture();
        wait_core_cycles(400);
        stall_from_cycle = core_cycle + 2;
        stall_length     = 4;
        finish_capture(1'b1, $sformatf("capture with rst_obs_n released %0.1f ns into it", delay));
        stall_length = 0;

        reg_read(ADDR_RECORDS, lane0_word);
        if (lane0_word === RECORD_MARK)
            return;
        reg_read(ADDR_RECORDS + 12'd512, lane1_word);
        obs_release_recorded++;

        found      = 1'b0;
        edge_count = 0;
        foreach (obs_log[index]) begin
            if (obs_log[index].time_ns > release_time)
                edge_count++;
            if (obs_log[index].valid && obs_log[index].lane0 == lane0_word[23:0]
                && obs_log[index].lane1 == lane1_word[23:0]) begin
                found = 1'b1;
                break;
            end
        end
        if (!found)
            fail($sformatf("first recorded pair %06h/%06h was never presented with obs_valid high",
                           lane0_word[23:0], lane1_word[23:0]));
        else if (edge_count < OBS_RELEASE_EDGES)
            fail($sformatf("recorded a pair sampled on obs_clk edge %0d after the rst_obs_n release",
                           edge_count));
        if (found && (obs_release_earliest < 0 || edge_count < obs_release_earliest))
            obs_release_earliest = edge_count;
    endtask

    task automatic run_reset_obs();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        write_delay(12'h20B);
        activate_set_a();
        start_pa();
        full_rate_check = 1'b1;
        start_stream();
        stream_samples(60);

        // Idle observation side: no status change
        pulse_obs_reset(RESET_MIN_NS);
        check_status(8'h00, 0, "rst_obs_n while idle");

        for (int phase = 0; phase < 4; phase++) begin
            start_capture();
            wait_core_cycles(200 + 150 * phase);
            @(posedge obs_host_clk);
            #(obs_period * (0.05 + 0.25 * real'(phase)) + real'(random_below(100)) / 100.0);
            pulse_obs_reset(RESET_MIN_NS);
            finish_capture(1'b1, $sformatf("rst_obs_n in phase %0d", phase));
        end

        // A capture issued while rst_obs_n is low records nothing and ends with CAP_ERROR
        rst_obs_n = 1'b0;
        start_capture();
        finish_capture(1'b1, "capture during rst_obs_n");
        rst_obs_n = 1'b1;

        // Clean capture, checked word by word
        stream_samples(20);
        start_capture();
        finish_capture(1'b0, "capture after rst_obs_n");
        stop_stream();
        read_records(1'b0);
        check_records(1'b0);

        // rst_obs_n while obs_clk is stopped in a recording. The next capture is issued
        // at the release, before obs_clk runs again, and records only later words.
        start_stream();
        stream_samples(20);
        start_capture();
        wait_core_cycles(600);
        obs_stopped = 1'b1;
        wait_core_cycles(40);
        rst_obs_n = 1'b0;
        #(RESET_MIN_NS);
        finish_capture(1'b1, "rst_obs_n with obs_clk stopped");
        rst_obs_n = 1'b1;
        start_capture();
        wait_core_cycles(100);
        obs_stopped = 1'b0;
        finish_capture(1'b0, "capture issued at the rst_obs_n release");
        stop_stream();
        read_records(1'b0);
        check_records(1'b0);

        // Captures issued around the release of rst_obs_n, with random lane words and
        // obs_clk at an eighth of clk_a, so the release comes early in an obs_clk cycle
        pa_enable       = 1'b0;
        full_rate_check = 1'b0;
        obs_period      = 8.0 * clk_period * (1.0 + obs_drift);
        obs_release_recorded = 0;
        obs_release_earliest = -1;
        start_stream();
        stream_samples(20);
        for (int step = 0; step < 41; step++)
            capture_at_obs_release(10.0 + 2.5 * real'(step));
        stop_stream();
        set_core_view(1'b0);
        if (obs_release_recorded < 10)
            fail($sformatf("only %0d of 41 captures around the rst_obs_n release recorded", obs_release_recorded));
        $display("rst_obs_n release: %0d of 41 captures recorded, earliest pair on obs_clk edge %0d", obs_release_recorded,
                 obs_release_earliest);
        check_registers("reset_obs end");
    endtask

    // ------------------------------------------------------------------
    // reset_all: all three resets, released in each order
    // ------------------------------------------------------------------

    task automatic run_reset_all();
        int order [6][3];
        real gap;
        logic [31:0] id;

        order = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
        load_actuator_vectors();

        for (int round = 0; round < 6; round++) begin
            write_irq_en(IRQ_ALL);
            write_delay(12'h10F);
            if (round == 2)
                switch_rate(1'b1, "reset_all");
            activate_set_a();
            start_pa();
            start_stream();
            stream_samples(40 + random_below(20));
            start_capture();
            wait_core_cycles(random_below(300));
            #(real'(random_below(5000)) / 100.0);

            // Together for the minimum length, then released one by one
            stream_drive = 1'b0;
            stream_loop  = 1'b0;
            assert_core_reset();
            assert_cfg_reset();
            rst_obs_n  = 1'b0;
            log_enable = 1'b0;
            pa_enable  = 1'b0;
            #(RESET_MIN_NS);
            for (int step = 0; step < 3; step++) begin
                case (order[round][step])
                    0:       release_core_reset();
                    1:       rst_cfg_n = 1'b1;
                    default: rst_obs_n = 1'b1;
                endcase
                gap = real'(random_below(8000)) / 100.0;
                if (step < 2)
                    #(gap);
            end

            // The access starts in the first cfg_clk cycle after the last release
            reg_read(ADDR_ID, id);
            if (id !== id_word())
                fail($sformatf("ID %08h after reset order %0d", id, round));
            check_registers($sformatf("after reset order %0d", round));
            check_status(8'h00, 1, $sformatf("after reset order %0d", round));

            // Stream and capture work again
            activate_set_a();
            start_pa();
            write_irq_en(IRQ_ALL);
            start_stream();
            stream_samples(20);
            start_capture();
            finish_capture(1'b0, $sformatf("capture after reset order %0d", round));
            stop_stream();
        end
        run_test_mode_function();
    endtask

    // All three resets from their pins, released between two scan_clk edges
    task automatic reset_all_pins(input bit test);
        assert_core_reset();
        assert_cfg_reset();
        rst_obs_n = 1'b0;
        #(RESET_MIN_NS / 2.0);
        test_mode = test;
        test_view = test;
        #(RESET_MIN_NS / 2.0);
        @(negedge scan_clk);
        #(5.0);
        release_core_reset();
        rst_cfg_n = 1'b1;
        rst_obs_n = 1'b1;
    endtask

    // Test mode with scan_en low: every root runs on scan_clk and every reset
    // comes from its pin, so the register port and the stream work on scan_clk
    task automatic run_test_mode_function();
        logic [31:0] id;
        reset_all_pins(1'b1);
        reg_read(ADDR_ID, id);
        if (id !== id_word())
            fail($sformatf("ID %08h in test mode", id));
        check_registers("test mode after reset");
        write_irq_en(IRQ_ALL);
        write_delay(12'h60D);
        activate_set_a();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        start_stream();
        stream_samples(100);
        stop_stream();
        check_registers("test mode end");

        reset_all_pins(1'b0);
        check_registers("functional mode after test mode");
    endtask

    // ------------------------------------------------------------------
    // rate: refused while streaming, A to B and back
    // ------------------------------------------------------------------

    task automatic run_rate();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        write_delay(12'h90E);
        activate_set_a();
        full_rate_check     = 1'b1;
        exact_latency_check = 1'b1;
        start_stream();
        stream_samples(80);

        // Refused while streaming: RATE_SEL stays, RATE_REFUSED sets
        reg_write(ADDR_RATE, 32'h1);
        rate_refused_reg = 1'b1;
        reg_check(ADDR_RATE, 32'h2, 32'hFFFF_FFFF, "RATE after a refused switch");
        stream_samples(80);
        stop_stream();

        // RATE_REFUSED clears by writing 1
        wait_cfg_cycles(4);
        reg_write(ADDR_RATE, 32'h2);
        rate_refused_reg = 1'b0;
        reg_check(ADDR_RATE, 32'h0, 32'hFFFF_FFFF, "RATE after clearing RATE_REFUSED");

        switch_rate(1'b1, "rate A to B");
        start_stream();
        stream_samples(200);

        // Refused in mode B as well
        reg_write(ADDR_RATE, 32'h0);
        rate_refused_reg = 1'b1;
        reg_check(ADDR_RATE, 32'h7, 32'hFFFF_FFFF, "RATE after a refused switch in mode B");
        stream_samples(60);
        stop_stream();

        switch_rate(1'b0, "rate B to A");
        start_stream();
        stream_samples(200);
        stop_stream();
        check_registers("rate end");
    endtask

    // ------------------------------------------------------------------
    // x_check: a short run for the four-state simulator
    // ------------------------------------------------------------------

    task automatic run_x_check();
        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        activate_set_a();
        start_pa();
        start_stream();
        stream_samples(40);
        x_inject_armed = x_inject;
        stream_samples(40);
        start_capture();
        finish_capture(1'b0, "x_check capture");
        stop_stream();
        check_registers("x_check end");
    endtask

    // ------------------------------------------------------------------
    // capture_cases: long idle, back to back, stall, obs_valid low, time-out
    // ------------------------------------------------------------------

    task automatic run_capture_cases();
        logic [31:0] status;
        real         elapsed;

        load_actuator_vectors();
        write_irq_en(IRQ_ALL);
        activate_set_a();

        // Feedback words pile up long before the first capture
        wait_core_cycles(3000);
        start_pa();
        start_stream();
        stream_samples(50);
        start_capture();
        finish_capture(1'b0, "capture after a long idle");
        stop_stream();
        read_records(1'b0);
        check_records(1'b0);

        // Back to back with obs_valid high throughout
        start_stream();
        stream_samples(20);
        start_capture();
        finish_capture(1'b0, "first of two captures");
        start_capture();
        finish_capture(1'b0, "second of two captures");
        stop_stream();
        read_records(1'b0);
        check_records(1'b0);
        start_stream();
        stream_samples(20);

        // An m_axis stall of 4 cycles while recording
        start_capture();
        wait_core_cycles(600);
        stall_from_cycle = core_cycle + 2;
        stall_length     = 4;
        finish_capture(1'b1, "m_axis stall while recording");
        stall_length     = 0;

        // obs_valid low for one word while recording
        start_capture();
        wait_core_cycles(600);
        obs_low_from  = obs_cycle + 2;
        obs_low_count = 1;
        finish_capture(1'b1, "obs_valid low while recording");
        obs_low_count = 0;

        // No stream and no observation clock: the capture ends 8,192 core cycles after the command
        stop_stream();
        obs_stopped = 1'b1;
        start_capture();
        wait_core_cycles(CAPTURE_LIMIT - 300);
        check_status(8'h02, 1, "capture without a stream, before the limit");
        wait_irq(200000.0, "capture time-out");
        elapsed = $realtime - capture_req_time;
        if (elapsed < real'(CAPTURE_LIMIT) * core_period() || elapsed > real'(CAPTURE_LIMIT + 200) * core_period())
            fail($sformatf("capture time-out after %0.1f core cycles", elapsed / core_period()));
        finish_capture(1'b1, "capture without a stream");
        obs_stopped = 1'b0;

        // The unit records again afterwards
        start_stream();
        stream_samples(20);
        start_capture();
        finish_capture(1'b0, "capture after the errors");
        stop_stream();

        // With obs_clk at an eighth of clk_a, each write pointer step reaches the
        // core long before the next word is written
        obs_period = 8.0 * clk_period * (1.0 + obs_drift);
        start_stream();
        stream_samples(20);
        start_capture();
        finish_capture(1'b0, "capture with a slow obs_clk");
        stop_stream();
        read_records(1'b0);
        check_records(1'b0);
        set_core_view(1'b0);
        check_registers("capture_cases end");
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    // Each run is a process of its own
    bit run_started  = 1'b0;
    bit run_finished = 1'b0;

    initial begin
        wait (run_started);
        if (test_name == "workload") begin
            run_workload();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "mode_b") begin
            run_mode_b();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "stalls") begin
            run_stalls();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "swap") begin
            run_swap();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "lags") begin
            run_lags();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "few_terms") begin
            run_few_terms();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_core") begin
            run_reset_core();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_cfg") begin
            run_reset_cfg();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_obs") begin
            run_reset_obs();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_all") begin
            run_reset_all();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "rate") begin
            run_rate();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "capture_cases") begin
            run_capture_cases();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "x_check") begin
            run_x_check();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (!(test_name inside {"workload", "mode_b", "stalls", "swap", "lags", "few_terms", "reset_core", "reset_cfg", "reset_obs", "reset_all", "rate", "capture_cases", "x_check"})) begin
            fail({"unknown test ", test_name});
            run_finished = 1'b1;
        end
    end

    real watchdog_ns;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace          = $test$plusargs("trace");
        x_inject       = $test$plusargs("x_inject");
        x_inject_armed = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.138;
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
        if (random_state == 0)
            random_state = 1;

        error_count         = 0;
        run_started         = 1'b0;
        run_finished        = 1'b0;
        core_cycle          = 0;
        obs_cycle           = 0;
        core_view_b         = 1'b0;
        core_in_reset       = 1'b0;
        stream_drive        = 1'b0;
        stream_loop         = 1'b0;
        stream_loop_index   = 0;
        vector_length       = 1;
        vector_input[0]     = 32'h0;
        valid_gap_percent   = 0;
        ready_stall_percent = 0;
        stall_from_cycle    = 0;
        stall_length        = 0;
        tready_allowed      = 1'b0;
        full_rate_check     = 1'b0;
        exact_latency_check = 1'b0;
        last_in_handshake   = 1'b0;
        last_m_valid        = 1'b0;
        last_m_ready        = 1'b0;
        last_m_data         = 32'h0;
        last_accept_cycle   = -1;
        last_output_cycle   = -1;
        accepted_count      = 0;
        output_count        = 0;
        worst_latency       = 0;
        measure_rate        = 1'b0;
        rate_first_cycle    = 0;
        rate_last_cycle     = 0;
        rate_samples        = 0;
        log_enable          = 1'b0;
        pa_enable           = 1'b0;
        obs_valid_level     = 1'b1;
        obs_stopped         = 1'b0;
        reset_pending       = 1'b0;
        reset_time          = 1.0e18;
        obs_low_from        = 0;
        obs_low_count       = 0;
        cfg_req_at_edge     = 1'b0;
        cfg_ack_last        = 1'b0;
        cfg_req_time        = 0.0;
        cfg_ack_time        = 0.0;
        cfg_timeout_ns      = 20000.0;
        rate_refused_reg    = 1'b0;
        held_valid          = 1'b0;
        capture_req_time    = 0.0;
        capture_ack_time    = 0.0;
        for (int entry = 0; entry < 256; entry++)
            bank_known[entry] = 1'b0;
        num_terms           = 6;
        reset_core_model();

        cfg_phase   = 3.1 + 1.37 * real'(seed % 17);
        obs_phase   = 1.7 + 2.11 * real'(seed % 13);
        obs_drift   = ((seed % 2 == 1) ? 0.0004 : -0.0004) * real'(1 + seed % 3);
        set_core_view(1'b0);
        watchdog_ns = 12.0e6;

        fork
            run_core_clocks();
            run_obs_clock();
            run_cfg_clock();
            run_scan_clock();
            begin
                #(watchdog_ns);
                fail("watchdog: the run did not finish");
                finish_run();
            end
        join_none

        $display("run %s, seed %0d, clk_a period %0.3f ns", test_name, seed, clk_period);
        bring_up();
        run_started = 1'b1;
        wait (run_finished);
        if (pending.size() != 0)
            fail($sformatf("%0d accepted samples never came out", pending.size()));
        $display("%0d samples accepted, %0d checked on m_axis, %0d errors", accepted_count, output_count,
                 error_count);
        finish_run();
    end

endmodule
