--- tb/flamingo_dpd_tb_pkg.sv
+++ tb/flamingo_dpd_tb_pkg.sv
@@ -114,11 +114,12 @@
     // Actuator output
     // ==================================================================
 
-    // Coefficient t in [24t+23:24t]: re [11:0], im [23:12]; output Q [31:16], I [15:0]
-    function automatic logic [31:0] actuator_output(input logic [191:0] coef, input int terms,
-                                                    input int x0_re, input int x0_im,
-                                                    input int x1_re, input int x1_im,
-                                                    input int x2_re, input int x2_im);
+    // Coefficient t in [24t+23:24t]: re [11:0], im [23:12]; rnd(acc, 6) before saturation
+    function automatic void actuator_rounded(input logic [191:0] coef, input int terms,
+                                             input int x0_re, input int x0_im,
+                                             input int x1_re, input int x1_im,
+                                             input int x2_re, input int x2_im,
+                                             output longint out_re, output longint out_im);
         longint      acc_re;
         longint      acc_im;
         logic [63:0] term;
@@ -126,8 +127,6 @@
         longint      term_im;
         longint      coef_re;
         longint      coef_im;
-        longint      out_re;
-        longint      out_im;
 
         acc_re = 0;
         acc_im = 0;
@@ -140,11 +139,34 @@
             acc_re  = acc_re + coef_re * term_re - coef_im * term_im;
             acc_im  = acc_im + coef_re * term_im + coef_im * term_re;
         end
-        out_re = sat(rnd(acc_re, 6), 16);
-        out_im = sat(rnd(acc_im, 6), 16);
+        out_re = rnd(acc_re, 6);
+        out_im = rnd(acc_im, 6);
+    endfunction
+
+    // Output word: Q [31:16], I [15:0]
+    function automatic logic [31:0] actuator_output(input logic [191:0] coef, input int terms,
+                                                    input int x0_re, input int x0_im,
+                                                    input int x1_re, input int x1_im,
+                                                    input int x2_re, input int x2_im);
+        longint out_re;
+        longint out_im;
+        actuator_rounded(coef, terms, x0_re, x0_im, x1_re, x1_im, x2_re, x2_im, out_re, out_im);
+        out_re = sat(out_re, 16);
+        out_im = sat(out_im, 16);
         actuator_output = {out_im[15:0], out_re[15:0]};
     endfunction
 
+    // Clipped: I, Q or both outside the 16-bit range before saturation
+    function automatic bit actuator_clipped(input logic [191:0] coef, input int terms,
+                                            input int x0_re, input int x0_im,
+                                            input int x1_re, input int x1_im,
+                                            input int x2_re, input int x2_im);
+        longint out_re;
+        longint out_im;
+        actuator_rounded(coef, terms, x0_re, x0_im, x1_re, x1_im, x2_re, x2_im, out_re, out_im);
+        actuator_clipped = (sat(out_re, 16) != out_re) || (sat(out_im, 16) != out_im);
+    endfunction
+
     // ==================================================================
     // Fractional-delay filter taps
     // ==================================================================
--- tb/flamingo_dpd_tb.sv
+++ tb/flamingo_dpd_tb.sv
@@ -22,6 +22,7 @@
     localparam logic [11:0] ADDR_DELAY    = 12'h007;
     localparam logic [11:0] ADDR_LAG      = 12'h008;
     localparam logic [11:0] ADDR_CYCLES   = 12'h009;
+    localparam logic [11:0] ADDR_CLIP     = 12'h00A;
     localparam logic [11:0] ADDR_SHADOW   = 12'h010;
     localparam logic [11:0] ADDR_ACTIVE   = 12'h020;
     localparam logic [11:0] ADDR_BANKS    = 12'h400;
@@ -38,8 +39,12 @@
     localparam int ST_RED_DONE     = 5;
     localparam int ST_CMD_REFUSED  = 6;
     localparam int ST_SWAP_PENDING = 7;
+    localparam int ST_CLIPPED      = 8;
 
-    localparam logic [31:0] IRQ_ALL = 32'h0000_006C;
+    // IRQ_ALL leaves CLIPPED out, so that runs can wait on cfg_irq for the engine
+    localparam logic [31:0] IRQ_ALL     = 32'h0000_006C;
+    localparam logic [31:0] IRQ_CLIPPED = 32'h0000_0100;
+    localparam logic [31:0] IRQ_BITS    = IRQ_ALL | IRQ_CLIPPED;
 
     // Specification figures
     localparam real RESET_MIN_NS    = 300.0;
@@ -52,6 +57,7 @@
     localparam int  ERROR_LIMIT     = 8;
     localparam int  REDUCE_OVERHEAD = 170;
     localparam int  OBS_RELEASE_EDGES = 7;
+    localparam int  CLIP_COUNT_MAX  = 65535;
 
     // ==================================================================
     // Ports
@@ -253,6 +259,10 @@
         int          accept_cycle;
         real         accept_time;
         bit          stall_free;
+        bit          clip_counted;
+        bit          clip_open;
+        bit          clip_in_low;
+        int          clip_epoch;
     } sample_t;
 
     sample_t     pending [$];
@@ -297,6 +307,11 @@
                                sample.x1_re, sample.x1_im, sample.x2_re, sample.x2_im);
     endfunction
 
+    function automatic bit expected_clip(input coef_set_t set, input sample_t sample);
+        return actuator_clipped(set.coef, int'(set.terms), sample.x0_re, sample.x0_im,
+                                sample.x1_re, sample.x1_im, sample.x2_re, sample.x2_im);
+    endfunction
+
     // Core reset clears every core register of the model
     task automatic reset_core_model();
         pending.delete();
@@ -319,6 +334,7 @@
         sticky_status    = 8'h00;
         reduce_lag       = 0;
         reduce_cycles    = 0;
+        reset_clip_model();
     endtask
 
     // ==================================================================
@@ -395,6 +411,10 @@
         sample.accept_cycle = core_cycle;
         sample.accept_time  = $realtime + core_period() / 2.0;
         sample.stall_free   = 1'b1;
+        sample.clip_counted = 1'b0;
+        sample.clip_open    = 1'b0;
+        sample.clip_in_low  = 1'b0;
+        sample.clip_epoch   = 0;
         line2_re = line1_re;
         line2_im = line1_im;
         line1_re = sample.x0_re;
@@ -430,19 +450,27 @@
         value_new = expected_output(set_new, sample);
         output_count++;
 
-        if (edge_time < swap_req_time || (!swap_switched && value_old == value_new)) begin
+        if (edge_time < swap_req_time) begin
+            if (data != value_old)
+                fail($sformatf("output %0d is %08h, expected %08h", output_count - 1, data, value_old));
+            resolve_clip(sample, expected_clip(set_old, sample));
+        end else if (!swap_switched && value_old == value_new) begin
             if (data != value_old)
                 fail($sformatf("output %0d is %08h, expected %08h", output_count - 1, data, value_old));
         end else if (sample.accept_time > swap_ack_time || swap_switched) begin
             if (data != value_new)
                 fail($sformatf("output %0d is %08h, expected %08h with the new set", output_count - 1,
                                data, value_new));
+            resolve_clip(sample, expected_clip(set_new, sample));
         end else if (data == value_new) begin
             swap_switched = 1'b1;
             swaps_in_flight++;
+            resolve_clip(sample, expected_clip(set_new, sample));
         end else if (data != value_old) begin
             fail($sformatf("output %0d is %08h, neither old set %08h nor new set %08h", output_count - 1,
                            data, value_old, value_new));
+        end else begin
+            resolve_clip(sample, expected_clip(set_old, sample));
         end
 
         // The swap is complete once a sample accepted after its acknowledge leaves
@@ -487,6 +515,7 @@
         core_cycle++;
         in_handshake  = 1'b0;
         out_handshake = 1'b0;
+        count_clips();
 
         // Inputs for the next edge; an accepted word leaves only after its edge
         if (last_in_handshake) begin
@@ -586,6 +615,92 @@
     endtask
 
     // ==================================================================
+    // Clip count reference
+    // ==================================================================
+
+    // CLIP_COUNT lies between clip_low, the samples that clipped for certain since the
+    // last clear or core reset, and clip_high, those that may have. They differ only
+    // around a SWAP, whose set is known when the sample leaves, and after a clear, which
+    // executes somewhere between its request and its acknowledge.
+    int clip_low;
+    int clip_high;
+    int clip_epoch = 0;
+    bit clip_clearing;
+    int clip_low_at_request;
+    int clip_high_at_ack;
+
+    function automatic int clip_saturated(input int count);
+        return (count > CLIP_COUNT_MAX) ? CLIP_COUNT_MAX : count;
+    endfunction
+
+    task automatic reset_clip_model();
+        clip_epoch++;
+        clip_low            = 0;
+        clip_high           = 0;
+        clip_clearing       = 1'b0;
+        clip_low_at_request = 0;
+        clip_high_at_ack    = 0;
+    endtask
+
+    // A sample is counted at the edge that ends cycle c + 8, so a read executed from
+    // cycle c + 9 on sees it, whatever m_axis_tready does
+    task automatic count_clips();
+        bit clip_old;
+        bit clip_new;
+        foreach (pending[index]) begin
+            if (core_cycle - pending[index].accept_cycle < LATENCY_NOMINAL)
+                break;
+            if (pending[index].clip_counted)
+                continue;
+            clip_old = expected_clip(set_old, pending[index]);
+            clip_new = expected_clip(set_new, pending[index]);
+            pending[index].clip_counted = 1'b1;
+            pending[index].clip_open    = (clip_old != clip_new);
+            pending[index].clip_in_low  = !clip_clearing;
+            pending[index].clip_epoch   = clip_epoch;
+            if (clip_old || clip_new)
+                clip_high++;
+            if (clip_old && clip_new && !clip_clearing)
+                clip_low++;
+        end
+    endtask
+
+    // The set of a sample counted during a swap is known once it leaves
+    task automatic resolve_clip(input sample_t sample, input bit clipped);
+        if (!sample.clip_counted || !sample.clip_open || sample.clip_epoch != clip_epoch)
+            return;
+        if (clipped && sample.clip_in_low)
+            clip_low++;
+        else if (!clipped)
+            clip_high--;
+    endtask
+
+    // Called by the host as cfg_req rises and as the access ends
+    task automatic clip_access_start(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
+        if (write && addr == ADDR_STATUS && wdata[ST_CLIPPED]) begin
+            clip_epoch++;
+            clip_low      = 0;
+            clip_high     = 0;
+            clip_clearing = 1'b1;
+        end
+        clip_low_at_request = clip_saturated(clip_low);
+    endtask
+
+    task automatic clip_access_end();
+        clip_clearing    = 1'b0;
+        clip_high_at_ack = clip_saturated(clip_high);
+    endtask
+
+    // CLIPPED of a STATUS word just read
+    task automatic check_clipped_bit(input logic [31:0] status, input string what);
+        if (clip_low_at_request > 0 && status[ST_CLIPPED] !== 1'b1)
+            fail($sformatf("%s: STATUS %08h, CLIPPED clear after %0d clipped samples", what, status,
+                           clip_low_at_request));
+        if (clip_high_at_ack == 0 && status[ST_CLIPPED] !== 1'b0)
+            fail($sformatf("%s: STATUS %08h, CLIPPED set with no clipped sample", what, status));
+    endtask
+
+    // ==================================================================
     // Observation lanes: power amplifier model and log
     // ==================================================================
 
@@ -708,16 +823,19 @@
             cfg_wdata    = host_wdata;
             cfg_req_time = $realtime;
             start        = $realtime;
+            clip_access_start(host_write, host_addr, host_wdata);
             forever begin
                 @(negedge host_clk);
                 if (!rst_cfg_n) begin
                     cfg_req = 1'b0;
+                    clip_access_end();
                     break;
                 end
                 if (cfg_ack === 1'b1) begin
                     host_rdata   = cfg_rdata;
                     cfg_ack_time = $realtime;
                     host_done    = 1'b1;
+                    clip_access_end();
                     break;
                 end
                 if ($realtime - start > cfg_timeout_ns) begin
@@ -786,7 +904,7 @@
     endfunction
 
     function automatic logic [31:0] id_word();
-        return {24'h445044, 4'h1, 4'(num_terms)};
+        return {24'h445044, 4'h2, 4'(num_terms)};
     endfunction
 
     function automatic logic [31:0] status_sticky_mask();
@@ -818,7 +936,7 @@
 
     task automatic write_irq_en(input logic [31:0] value);
         reg_write(ADDR_IRQ_EN, value);
-        irq_en_reg = value & IRQ_ALL;
+        irq_en_reg = value & IRQ_BITS;
     endtask
 
     task automatic set_stream(input bit enable);
@@ -860,6 +978,7 @@
 
     task automatic read_status(output logic [31:0] status);
         reg_read(ADDR_STATUS, status);
+        check_clipped_bit(status, "STATUS read");
     endtask
 
     task automatic check_status_bit(input int bit_index, input bit expected, input string what);
@@ -875,7 +994,7 @@
         logic [7:0]  expected;
         read_status(status);
         expected = sticky_status | busy;
-        if (status[31:1] !== {24'h0, expected[7:1]})
+        if (status[31:9] !== 23'h0 || status[7:1] !== expected[7:1])
             fail($sformatf("%s: STATUS %08h, expected %02h in bits 7:1", what, status, expected & 8'hFE));
         if (act_idle >= 0 && status[ST_ACT_IDLE] !== act_idle[0])
             fail($sformatf("%s: ACT_IDLE %0d, expected %0d", what, status[0], act_idle));
@@ -886,11 +1005,20 @@
         sticky_status = sticky_status & ~bits;
     endtask
 
-    // cfg_irq follows OR(STATUS[6:2] & IRQ_EN[6:2]) through a synchronizer
+    // cfg_irq follows OR(STATUS[8:2] & IRQ_EN[8:2]) through a synchronizer. CLIPPED
+    // counts when it was set before the wait or is still clear after it.
     task automatic check_irq_level(input string what);
         logic expected;
-        expected = |(sticky_status & irq_en_reg[7:0] & 8'h6C);
+        bit   clipped_before;
+        expected       = |(sticky_status & irq_en_reg[7:0] & 8'h6C);
+        clipped_before = (clip_low > 0);
         wait_cfg_cycles(6);
+        if (irq_en_reg[ST_CLIPPED] && !expected) begin
+            if (clipped_before)
+                expected = 1'b1;
+            else if (clip_high > 0)
+                return;
+        end
         if (cfg_irq !== expected)
             fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, expected));
     endtask
@@ -978,6 +1106,8 @@
             if (data !== expected)
                 fail($sformatf("%s: %s reads %08h, expected %08h", what, name, data, expected));
         end
+        if (!coefficients_only)
+            check_clip_count(what);
     endtask
 
     task automatic check_registers(input string what);
@@ -1516,7 +1646,7 @@
 
         // The first access starts in the first cfg_clk cycle after the release
         reg_read(ADDR_ID, id);
-        if (id[31:4] !== 28'h4450441 || id[3:0] < 4 || id[3:0] > 8) begin
+        if (id[31:4] !== 28'h4450442 || id[3:0] < 4 || id[3:0] > 8) begin
             fail($sformatf("ID reads %08h", id));
             finish_run();
         end
@@ -1572,6 +1702,345 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Output clipping: sets, race with the clear, saturation, resets
+    // ------------------------------------------------------------------
+
+    // x12 = 2047 + j2047, clipped in I and Q by any c_0 above 1.0
+    localparam logic [31:0] CLIP_WORD = 32'h7FF0_7FF0;
+
+    // Sample offsets from a cfg_clk edge in the race with the clear
+    localparam int RACE_OFFSETS = 20;
+
+    // c_0 alone with TERMS = 1, so the output is rnd(c_0 * x12, 6)
+    task automatic activate_single_term(input int coef_re, input int coef_im);
+        logic [191:0] coef;
+        coef        = '0;
+        coef[11:0]  = 12'(coef_re);
+        coef[23:12] = 12'(coef_im);
+        write_shadow(coef);
+        write_terms(1);
+        swap_sets();
+    endtask
+
+    // The stream loop sends one word until loop_vectors restores the actuator vectors
+    logic [31:0] held_vector_word;
+    int          held_vector_length;
+
+    task automatic loop_word(input logic [31:0] word);
+        held_vector_word   = vector_input[0];
+        held_vector_length = vector_length;
+        vector_input[0]    = word;
+        vector_length      = 1;
+        stream_loop_index  = 0;
+    endtask
+
+    task automatic loop_vectors();
+        vector_input[0]   = held_vector_word;
+        vector_length     = held_vector_length;
+        stream_loop_index = 0;
+    endtask
+
+    task automatic read_clip_count(input string what, output logic [31:0] data);
+        reg_read(ADDR_CLIP, data);
+        if (data < 32'(clip_low_at_request) || data > 32'(clip_high_at_ack))
+            fail($sformatf("%s: CLIP_COUNT reads %08h, expected %0d to %0d", what, data, clip_low_at_request,
+                           clip_high_at_ack));
+    endtask
+
+    task automatic check_clip_count(input string what);
+        logic [31:0] data;
+        read_clip_count(what, data);
+    endtask
+
+    // STATUS bit 8 set: CLIPPED and CLIP_COUNT clear
+    task automatic clear_clip();
+        reg_write(ADDR_STATUS, 32'(1) << ST_CLIPPED);
+    endtask
+
+    // Sends the words with STREAM_EN already 1 and waits until the last has left
+    task automatic send_words(input logic [31:0] words [$]);
+        int limit;
+        stream_loop  = 1'b0;
+        stream_drive = 1'b1;
+        foreach (words[index])
+            stream_source.push_back(words[index]);
+        limit = core_cycle + 4 * words.size() + 200;
+        while (stream_source.size() > 0 || pending.size() > 0) begin
+            wait_core_cycles(1);
+            if (core_cycle > limit) begin
+                fail($sformatf("%0d words never left the actuator", stream_source.size() + pending.size()));
+                finish_run();
+            end
+        end
+        wait_core_cycles(2);
+    endtask
+
+    task automatic send_clip_word_after(input int cycles);
+        wait_core_cycles(cycles);
+        stream_source.push_back(CLIP_WORD);
+    endtask
+
+    // One-term sets on words along the diagonal I = Q: c_0 = 1 - j clips I only, 1 + j
+    // Q only, 1057/1024 both and the identity neither. The words reach results of exactly
+    // -32,768 and 32,767, which are not clipped.
+    task automatic clip_cases();
+        int          values [$];
+        logic [31:0] words [$];
+        int          coef_re;
+        int          coef_im;
+        int          clipped;
+        int          clipped_re;
+        int          clipped_im;
+        longint      out_re;
+        longint      out_im;
+        coef_set_t   set;
+        string       name;
+        logic [31:0] status;
+
+        values = '{0, 1, -1, 700, -700, 1023, 1024, -1024, -1025, 1984, 1985, -1984, -1985, 2047, -2048};
+        for (int index = 0; index < 12; index++)
+            values.push_back(random_below(4096) - 2048);
+        foreach (values[index])
+            words.push_back({16'(16 * values[index]), 16'(16 * values[index])});
+
+        set_stream(1'b1);
+        for (int case_index = 0; case_index < 4; case_index++) begin
+            case (case_index)
+                0: begin
+                    coef_re = 1024;
+                    coef_im = -1024;
+                    name    = "I only";
+                end
+                1: begin
+                    coef_re = 1024;
+                    coef_im = 1024;
+                    name    = "Q only";
+                end
+                2: begin
+                    coef_re = 1057;
+                    coef_im = 0;
+                    name    = "I and Q";
+                end
+                default: begin
+                    coef_re = 1024;
+                    coef_im = 0;
+                    name    = "no clipping";
+                end
+            endcase
+
+            // Which parts clip, from the reference before the stream
+            set.coef        = '0;
+            set.coef[11:0]  = 12'(coef_re);
+            set.coef[23:12] = 12'(coef_im);
+            set.terms       = 4'd1;
+            clipped    = 0;
+            clipped_re = 0;
+            clipped_im = 0;
+            foreach (values[index]) begin
+                actuator_rounded(set.coef, 1, values[index], values[index], 0, 0, 0, 0, out_re, out_im);
+                clipped_re += int'(sat(out_re, 16) != out_re);
+                clipped_im += int'(sat(out_im, 16) != out_im);
+                clipped    += int'(sat(out_re, 16) != out_re || sat(out_im, 16) != out_im);
+            end
+            if ((case_index == 0) != (clipped_re > 0 && clipped_im == 0)
+                || (case_index == 1) != (clipped_re == 0 && clipped_im > 0)
+                || (case_index == 2) != (clipped_re > 0 && clipped_im > 0)
+                || (case_index == 3) != (clipped == 0))
+                fail($sformatf("%s: the reference clips %0d in I and %0d in Q", name, clipped_re, clipped_im));
+
+            activate_single_term(coef_re, coef_im);
+            clear_clip();
+            check_clip_count({name, ": after the clear"});
+            send_words(words);
+            if (clip_low != clipped || clip_high != clipped)
+                fail($sformatf("%s: %0d to %0d samples counted, %0d clipped", name, clip_low, clip_high, clipped));
+            check_clip_count(name);
+            read_status(status);
+            $display("%s: %0d of %0d samples clipped, %0d in I, %0d in Q", name, clipped, words.size(),
+                     clipped_re, clipped_im);
+
+            // Flag, count and interrupt with CLIPPED set
+            if (case_index == 2) begin
+                reg_write(ADDR_STATUS, 32'hFFFF_FEFF);
+                sticky_status = 8'h00;
+                reg_write(ADDR_CLIP, 32'h0000_0000);
+                check_clip_count("after writes to STATUS without bit 8 and to CLIP_COUNT");
+                check_status(8'h00, 1, "after writes to STATUS without bit 8 and to CLIP_COUNT");
+                write_irq_en(IRQ_CLIPPED);
+                check_irq_level("CLIPPED enabled");
+                write_irq_en(IRQ_BITS & ~IRQ_CLIPPED);
+                check_irq_level("CLIPPED set but not enabled");
+                write_irq_en(IRQ_CLIPPED);
+                check_irq_level("CLIPPED enabled again");
+                clear_clip();
+                check_irq_level("CLIPPED cleared");
+                check_clip_count("after the clear");
+                send_words(words);
+                check_irq_level("CLIPPED set again");
+            end
+        end
+        check_irq_level("no clipping");
+        stop_stream();
+    endtask
+
+    // Whole cfg_clk cycles, within the given range, after which the next cfg_clk edge
+    // meets the core clock in the closest phase
+    function automatic int phase_matched_cycles(input int shortest, input int longest, output real drift);
+        real offset;
+        int  cycles;
+        drift  = core_period();
+        cycles = shortest;
+        for (int count = shortest; count <= longest; count++) begin
+            offset = real'(count) * CFG_PERIOD_NS;
+            offset = offset - core_period() * real'($floor(offset / core_period()));
+            if (core_period() - offset < offset)
+                offset = core_period() - offset;
+            if (offset < drift) begin
+                drift  = offset;
+                cycles = count;
+            end
+        end
+        return cycles;
+    endfunction
+
+    // A clipped sample sent some core cycles after a cfg_clk edge meets a CLIP_COUNT read
+    // issued at that edge, then a clear issued at an edge in the same phase to the core
+    // clock, so both execute at one offset from the sample. A read that misses the sample
+    // must pair with a clear that keeps it; the first such offset is the race cycle.
+    task automatic clip_race();
+        real         drift;
+        int          spacing;
+        real         anchor;
+        real         edge_time;
+        logic [31:0] data;
+        logic [31:0] status;
+        bit          included;
+        bit          kept;
+        int          race_offset;
+
+        spacing = phase_matched_cycles(60, 200, drift);
+        activate_single_term(2047, 0);
+        full_rate_check     = 1'b0;
+        exact_latency_check = 1'b1;
+        stream_source.delete();
+        stream_drive = 1'b1;
+        stream_loop  = 1'b0;
+        set_stream(1'b1);
+        clear_clip();
+        race_offset = -1;
+
+        @(negedge host_clk);
+        anchor = $realtime;
+        for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+            edge_time = anchor + real'(2 * offset * spacing) * CFG_PERIOD_NS;
+            while ($realtime < edge_time - 1.0)
+                @(negedge host_clk);
+            fork
+                send_clip_word_after(offset);
+            join_none
+            read_clip_count($sformatf("read racing a sample %0d cycles after its edge", offset), data);
+            included = (data == 32'h1);
+
+            edge_time = edge_time + real'(spacing) * CFG_PERIOD_NS;
+            while ($realtime < edge_time - 1.0)
+                @(negedge host_clk);
+            fork
+                send_clip_word_after(offset);
+            join_none
+            clear_clip();
+            wait_core_cycles(3 * LATENCY_BOUND);
+            read_status(status);
+            read_clip_count($sformatf("after a clear racing a sample %0d cycles after its edge", offset), data);
+            kept = (data == 32'h1);
+            if (status[ST_CLIPPED] !== kept || data > 32'h1)
+                fail($sformatf("CLIPPED %b and CLIP_COUNT %0d after a clear racing a sample %0d cycles after its edge",
+                               status[ST_CLIPPED], data, offset));
+            if (kept && included)
+                fail($sformatf("sample %0d cycles after the edge: the read counted it, the clear kept it", offset));
+            if (!kept && !included)
+                fail($sformatf("sample %0d cycles after the edge: the read missed it, the clear dropped it", offset));
+            if (!included && race_offset < 0)
+                race_offset = offset;
+            if (included && race_offset >= 0)
+                fail($sformatf("a read misses a sample %0d cycles after its edge and counts one %0d cycles after",
+                               race_offset, offset));
+
+            // Back to an exact count of 0 for the next read
+            clear_clip();
+            check_clip_count("after the race");
+        end
+        if (race_offset <= 0)
+            fail("the race offsets miss the cycle in which the accesses execute");
+        $display("clear racing a sample: executed with the sample sent %0d cycles after the edge, edges %0d cfg_clk cycles and %0.3f ns apart",
+                 race_offset, spacing, drift);
+        stop_stream();
+    endtask
+
+    // One clipped sample every two cycles until CLIP_COUNT has held 0xFFFF for a while,
+    // read as it counts, first during a long output stall; then a clear mid-stream
+    task automatic clip_saturation();
+        logic [31:0] status;
+        activate_single_term(2047, 0);
+        loop_word(CLIP_WORD);
+        ready_stall_percent = 0;
+        valid_gap_percent   = 0;
+        full_rate_check     = 1'b0;
+        exact_latency_check = 1'b0;
+        clear_clip();
+        start_stream();
+        stream_samples(20);
+        stall_from_cycle = core_cycle + 2;
+        stall_length     = 400;
+        wait_core_cycles(40);
+        check_clip_count("CLIP_COUNT during an output stall");
+        wait_core_cycles(400);
+        stall_length = 0;
+        stream_samples(40);
+
+        full_rate_check = 1'b1;
+        while (clip_low < CLIP_COUNT_MAX + 300) begin
+            stream_samples(6000);
+            check_clip_count("CLIP_COUNT while clipping");
+        end
+        read_status(status);
+        check_clip_count("CLIP_COUNT held at 0xFFFF");
+        $display("%0d clipped samples counted as %0d", clip_low, clip_saturated(clip_low));
+
+        clear_clip();
+        stream_samples(100);
+        check_clip_count("CLIP_COUNT after a clear mid-stream");
+        stop_stream();
+        check_clip_count("CLIP_COUNT after the stream");
+        loop_vectors();
+    endtask
+
+    // rst_core_n into an all-clipping stream at several phases: every sample inside,
+    // also one already rounded, is lost and never counted, and IRQ_EN bit 8 clears
+    task automatic clip_core_resets();
+        logic [31:0] status;
+        loop_word(CLIP_WORD);
+        for (int round = 0; round < 6; round++) begin
+            write_irq_en(IRQ_CLIPPED);
+            activate_single_term(2047, 0);
+            full_rate_check = 1'b1;
+            start_stream();
+            stream_samples(20 + random_below(10));
+            check_irq_level("CLIPPED interrupt before rst_core_n");
+            wait_core_cycles(random_below(4));
+            #(real'(random_below(800)) / 100.0);
+            stream_drive = 1'b0;
+            stream_loop  = 1'b0;
+            pulse_core_reset(RESET_MIN_NS);
+            wait_core_cycles(3 * LATENCY_BOUND);
+            check_clip_count("CLIP_COUNT after rst_core_n mid-stream");
+            read_status(status);
+            reg_check(ADDR_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after rst_core_n mid-stream");
+            check_irq_level("cfg_irq after rst_core_n mid-stream");
+        end
+        loop_vectors();
+    endtask
+
+    // ------------------------------------------------------------------
     // workload: set A stream, live capture, reduction with six terms or all built
     // ------------------------------------------------------------------
 
@@ -1686,6 +2155,7 @@
         stop_stream();
         check_status(8'h00, 1, "stalls end");
         $display("worst latency without a stall: %0d cycles", worst_latency);
+        clip_saturation();
     endtask
 
     // ------------------------------------------------------------------
@@ -1713,12 +2183,13 @@
         reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
         reg_write(ADDR_ACTIVE + 12'd1, 32'h0ABC_0DEF);
         reg_write(ADDR_BANKS + 12'h05, 32'h1357_9BDF);
-        reg_write(12'h00A, 32'hFFFF_FFFF);
+        reg_write(ADDR_CLIP, 32'hFFFF_FFFF);
+        reg_write(12'h00B, 32'hFFFF_FFFF);
         reg_write(12'h0FF, 32'hFFFF_FFFF);
         reg_write(12'h100, 32'hFFFF_FFFF);
         reg_write(12'h3FF, 32'hFFFF_FFFF);
         check_registers("register map");
-        reg_check(12'h00A, 32'h0, 32'hFFFF_FFFF, "unlisted 0x00A");
+        reg_check(12'h00B, 32'h0, 32'hFFFF_FFFF, "unlisted 0x00B");
         reg_check(12'h00F, 32'h0, 32'hFFFF_FFFF, "unlisted 0x00F");
         reg_check(12'h018, 32'h0, 32'hFFFF_FFFF, "unlisted 0x018");
         reg_check(12'h030, 32'h0, 32'hFFFF_FFFF, "unlisted 0x030");
@@ -1774,6 +2245,7 @@
         ready_stall_percent = 0;
         stream_samples(50);
         stop_stream();
+        clip_cases();
         check_registers("swap end");
         $display("%0d swaps mid-stream, %0d switched between samples in flight", 8, swaps_in_flight);
     endtask
@@ -1955,7 +2427,7 @@
 
     task automatic run_reset_core();
         load_actuator_vectors();
-        write_irq_en(IRQ_ALL);
+        write_irq_en(IRQ_BITS);
         write_delay(12'h70A);
         switch_rate(1'b1, "reset_core");
         activate_set_a();
@@ -1964,6 +2436,7 @@
         stream_samples(150);
 
         // Mid-stream in mode B: stream ports close, registers and RATE_SEL return to reset
+        check_irq_level("CLIPPED interrupt in mode B");
         wait_core_cycles(random_below(7));
         #(real'(random_below(1000)) / 100.0);
         stream_drive = 1'b0;
@@ -1974,6 +2447,8 @@
             fail("stream ports open after rst_core_n");
         check_registers("after rst_core_n mid-stream");
         check_status(8'h00, 1, "after rst_core_n mid-stream");
+        check_irq_level("after rst_core_n mid-stream");
+        clip_core_resets();
 
         // Sweep over the cycles of a write and of a read
         for (int cycle = 0; cycle < 10; cycle++)
@@ -2081,6 +2556,7 @@
         end
         delay_reg = data[11:0];
         reg_check(ADDR_RATE, 32'h5, 32'hFFFF_FFFF, "RATE after rst_cfg_n");
+        check_clip_count("CLIP_COUNT after rst_cfg_n");
         check_irq_level("cfg_irq after rst_cfg_n");
     endtask
 
@@ -2103,6 +2579,10 @@
         log_enable = 1'b0;
         check_status(8'h00, 0, "reset_cfg capture");
 
+        // From here cfg_irq follows CLIPPED alone, which set A sets
+        write_irq_en(IRQ_CLIPPED);
+        check_irq_level("CLIPPED interrupt before the rst_cfg_n sweep");
+
         // Write, then read, cut in every cycle
         for (int cycle = 0; cycle < 10; cycle++)
             cfg_reset_sweep(1'b1, cycle);
@@ -2195,6 +2675,7 @@
         // Idle observation side: no status change
         pulse_obs_reset(RESET_MIN_NS);
         check_status(8'h00, 0, "rst_obs_n while idle");
+        check_clip_count("CLIP_COUNT after rst_obs_n while idle");
 
         for (int phase = 0; phase < 4; phase++) begin
             start_capture();
@@ -2202,6 +2683,7 @@
             @(posedge obs_host_clk);
             #(obs_period * (0.05 + 0.25 * real'(phase)) + real'(random_below(100)) / 100.0);
             pulse_obs_reset(RESET_MIN_NS);
+            check_clip_count($sformatf("CLIP_COUNT after rst_obs_n in phase %0d", phase));
             finish_capture(1'b1, $sformatf("rst_obs_n in phase %0d", phase));
         end
 
@@ -2371,6 +2853,7 @@
         load_actuator_vectors();
         write_irq_en(IRQ_ALL);
         write_delay(12'h90E);
+        clip_race();
         activate_set_a();
         full_rate_check     = 1'b1;
         exact_latency_check = 1'b1;
