--- tb/flamingo_dpd_tb.sv
+++ tb/flamingo_dpd_tb.sv
@@ -263,6 +263,8 @@
         bit          clip_open;
         bit          clip_in_low;
         int          clip_epoch;
+        bit          count_in_low;
+        int          count_epoch;
     } sample_t;
 
     sample_t     pending [$];
@@ -415,6 +417,8 @@
         sample.clip_open    = 1'b0;
         sample.clip_in_low  = 1'b0;
         sample.clip_epoch   = 0;
+        sample.count_in_low = 1'b0;
+        sample.count_epoch  = 0;
         line2_re = line1_re;
         line2_im = line1_im;
         line1_re = sample.x0_re;
@@ -618,10 +622,10 @@
     // Clip count reference
     // ==================================================================
 
-    // CLIP_COUNT lies between clip_low, the samples that clipped for certain since the
-    // last clear or core reset, and clip_high, those that may have. They differ only
-    // around a SWAP, whose set is known when the sample leaves, and after a clear, which
-    // executes somewhere between its request and its acknowledge.
+    // CLIPPED is set once clip_low, the samples that clipped for certain since the last
+    // clear or core reset, is above 0, and may be while clip_high, those that may have, is.
+    // They differ only around a SWAP, whose set is known when the sample leaves, and after
+    // a clear, which executes somewhere between its request and its acknowledge.
     int clip_low;
     int clip_high;
     int clip_epoch = 0;
@@ -629,6 +633,22 @@
     int clip_low_at_request;
     int clip_high_at_ack;
 
+    // CLIP_COUNT lies between count_low and count_high, which a read of 0x00A also
+    // clears. The value that a read returns tells how many of the samples counted during
+    // it came before its clear, so the bounds close again after each acknowledged read.
+    int     count_low;
+    int     count_high;
+    int     count_epoch = 0;
+    bit     count_reading;
+    int     count_low_before;
+    int     count_high_before;
+    int     count_window_low;
+    int     count_window_high;
+    int     count_read_low;
+    int     count_read_high;
+    longint clip_total_low  = 0;
+    longint clip_total_high = 0;
+
     function automatic int clip_saturated(input int count);
         return (count > CLIP_COUNT_MAX) ? CLIP_COUNT_MAX : count;
     endfunction
@@ -640,6 +660,12 @@
         clip_clearing       = 1'b0;
         clip_low_at_request = 0;
         clip_high_at_ack    = 0;
+        count_epoch++;
+        count_low           = 0;
+        count_high          = 0;
+        count_reading       = 1'b0;
+        count_read_low      = 0;
+        count_read_high     = 0;
     endtask
 
     // A sample is counted at the edge that ends cycle c + 8, so a read executed from
@@ -658,21 +684,43 @@
             pending[index].clip_open    = (clip_old != clip_new);
             pending[index].clip_in_low  = !clip_clearing;
             pending[index].clip_epoch   = clip_epoch;
-            if (clip_old || clip_new)
+            pending[index].count_in_low = !clip_clearing && !count_reading;
+            pending[index].count_epoch  = count_epoch;
+            if (clip_old || clip_new) begin
                 clip_high++;
-            if (clip_old && clip_new && !clip_clearing)
-                clip_low++;
+                count_high++;
+                clip_total_high++;
+                if (count_reading)
+                    count_window_high++;
+            end
+            if (clip_old && clip_new) begin
+                clip_total_low++;
+                if (!clip_clearing)
+                    clip_low++;
+                if (count_reading)
+                    count_window_low++;
+                else if (!clip_clearing)
+                    count_low++;
+            end
         end
     endtask
 
     // The set of a sample counted during a swap is known once it leaves
     task automatic resolve_clip(input sample_t sample, input bit clipped);
-        if (!sample.clip_counted || !sample.clip_open || sample.clip_epoch != clip_epoch)
+        if (!sample.clip_counted || !sample.clip_open)
             return;
-        if (clipped && sample.clip_in_low)
-            clip_low++;
-        else if (!clipped)
-            clip_high--;
+        if (sample.clip_epoch == clip_epoch) begin
+            if (clipped && sample.clip_in_low)
+                clip_low++;
+            else if (!clipped)
+                clip_high--;
+        end
+        if (sample.count_epoch == count_epoch) begin
+            if (clipped && sample.count_in_low)
+                count_low++;
+            else if (!clipped)
+                count_high--;
+        end
     endtask
 
     // Called by the host as cfg_req rises and as the access ends
@@ -682,13 +730,62 @@
             clip_low      = 0;
             clip_high     = 0;
             clip_clearing = 1'b1;
+            count_epoch++;
+            count_low     = 0;
+            count_high    = 0;
+        end
+        if (!write && addr == ADDR_CLIP) begin
+            count_epoch++;
+            count_reading     = 1'b1;
+            count_low_before  = count_low;
+            count_high_before = count_high;
+            count_window_low  = 0;
+            count_window_high = 0;
+            count_low         = 0;
+            count_high        = 0;
+            count_read_low    = clip_saturated(count_low_before);
         end
         clip_low_at_request = clip_saturated(clip_low);
     endtask
 
-    task automatic clip_access_end();
+    // An access that rst_cfg_n cut off ends with done at 0, and an acknowledged read
+    // passes the value that it returned
+    task automatic clip_access_end(input bit done, input logic [31:0] rdata);
+        int value;
+        int before_low;
+        int before_high;
         clip_clearing    = 1'b0;
         clip_high_at_ack = clip_saturated(clip_high);
+        if (!count_reading)
+            return;
+
+        count_reading   = 1'b0;
+        count_read_high = clip_saturated(count_high_before + count_window_high);
+        if (!done) begin
+            count_low  = 0;
+            count_high = count_high_before + count_window_high;
+            return;
+        end
+
+        // Samples of the read's window counted before its clear, from the value it returned
+        value = (rdata > 32'(count_read_high)) ? count_read_high : int'(rdata);
+        if (value < count_read_low)
+            value = count_read_low;
+        if (value < CLIP_COUNT_MAX) begin
+            before_low  = value - clip_saturated(count_high_before);
+            before_high = value - count_read_low;
+        end else begin
+            before_low  = CLIP_COUNT_MAX - clip_saturated(count_high_before);
+            before_high = count_window_high;
+        end
+        if (before_low < 0)
+            before_low = 0;
+        if (before_high > count_window_high)
+            before_high = count_window_high;
+        count_low  = count_window_low - before_high;
+        count_high = count_window_high - before_low;
+        if (count_low < 0)
+            count_low = 0;
     endtask
 
     // CLIPPED of a STATUS word just read
@@ -828,14 +925,14 @@
                 @(negedge host_clk);
                 if (!rst_cfg_n) begin
                     cfg_req = 1'b0;
-                    clip_access_end();
+                    clip_access_end(1'b0, 32'h0);
                     break;
                 end
                 if (cfg_ack === 1'b1) begin
                     host_rdata   = cfg_rdata;
                     cfg_ack_time = $realtime;
                     host_done    = 1'b1;
-                    clip_access_end();
+                    clip_access_end(1'b1, cfg_rdata);
                     break;
                 end
                 if ($realtime - start > cfg_timeout_ns) begin
@@ -904,7 +1001,7 @@
     endfunction
 
     function automatic logic [31:0] id_word();
-        return {24'h445044, 4'h2, 4'(num_terms)};
+        return {24'h445044, 4'h3, 4'(num_terms)};
     endfunction
 
     function automatic logic [31:0] status_sticky_mask();
@@ -1023,11 +1120,28 @@
             fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, expected));
     endtask
 
+    // CLIP_COUNT read every clip_poll_cycles cfg_clk cycles of a wait, when above 0
+    int     clip_poll_cycles = 0;
+    int     clip_poll_reads;
+    longint clip_poll_sum;
+
+    task automatic poll_clip_count();
+        logic [31:0] data;
+        read_clip_count("CLIP_COUNT polled", data);
+        clip_poll_reads++;
+        clip_poll_sum += longint'(data);
+    endtask
+
     task automatic wait_irq(input real limit_ns, input string what);
         real start;
+        int  idle;
         start = $realtime;
+        idle  = 0;
         while (cfg_irq !== 1'b1) begin
             @(negedge host_clk);
+            idle++;
+            if (clip_poll_cycles > 0 && idle % clip_poll_cycles == 0)
+                poll_clip_count();
             if ($realtime - start > limit_ns) begin
                 fail($sformatf("no cfg_irq for %s", what));
                 finish_run();
@@ -1646,7 +1760,7 @@
 
         // The first access starts in the first cfg_clk cycle after the release
         reg_read(ADDR_ID, id);
-        if (id[31:4] !== 28'h4450442 || id[3:0] < 4 || id[3:0] > 8) begin
+        if (id !== 32'h4450_4436) begin
             fail($sformatf("ID reads %08h", id));
             finish_run();
         end
@@ -1742,9 +1856,9 @@
 
     task automatic read_clip_count(input string what, output logic [31:0] data);
         reg_read(ADDR_CLIP, data);
-        if (data < 32'(clip_low_at_request) || data > 32'(clip_high_at_ack))
-            fail($sformatf("%s: CLIP_COUNT reads %08h, expected %0d to %0d", what, data, clip_low_at_request,
-                           clip_high_at_ack));
+        if (data < 32'(count_read_low) || data > 32'(count_read_high))
+            fail($sformatf("%s: CLIP_COUNT reads %08h, expected %0d to %0d", what, data, count_read_low,
+                           count_read_high));
     endtask
 
     task automatic check_clip_count(input string what);
@@ -1883,6 +1997,67 @@
         stop_stream();
     endtask
 
+    // Addresses that share the register index of CLIP_COUNT or differ from 0x00A in one bit
+    localparam int CLIP_NEIGHBOURS = 14;
+    localparam logic [11:0] CLIP_NEIGHBOUR [CLIP_NEIGHBOURS] = '{
+        12'h00B, 12'h008, 12'h00E, 12'h002, 12'h01A, 12'h02A, 12'h04A, 12'h08A,
+        12'h10A, 12'h20A, 12'h30A, 12'h40A, 12'h80A, 12'hC0A
+    };
+
+    // CLIP_COUNT reads clear the count while the stream clips in every sample. Reads of
+    // every other register and of the neighbours of 0x00A, and writes to 0x00A, leave it.
+    // The count stays exact until the clears beside reads, which execute at an unknown
+    // cycle of their access. CLIPPED stays set until a STATUS write with bit 8 clears it.
+    task automatic clip_read_cases();
+        logic [31:0] data;
+        logic [31:0] status;
+
+        write_irq_en(IRQ_CLIPPED);
+        activate_single_term(2047, 0);
+        loop_word(CLIP_WORD);
+        full_rate_check = 1'b1;
+        clear_clip();
+        start_stream();
+        stream_samples(20);
+
+        // Reads back to back
+        for (int index = 0; index < 4; index++)
+            check_clip_count($sformatf("CLIP_COUNT read %0d while clipping", index));
+
+        // Every other register, then the neighbours of 0x00A, then writes to it
+        read_status(status);
+        check_registers("registers read while clipping");
+        foreach (CLIP_NEIGHBOUR[index])
+            reg_read(CLIP_NEIGHBOUR[index], data);
+        check_clip_count("CLIP_COUNT after reads of the neighbours of 0x00A");
+        reg_write(ADDR_CLIP, 32'hFFFF_FFFF);
+        reg_write(ADDR_CLIP, 32'h0000_0000);
+        reg_write(ADDR_CLIP, 32'h0000_FFFF);
+        check_clip_count("CLIP_COUNT after writes to 0x00A");
+        clear_status(8'hFF);
+        check_clip_count("CLIP_COUNT after a STATUS write without bit 8");
+
+        // Clears beside reads
+        clear_clip();
+        check_clip_count("CLIP_COUNT read after a clear");
+        check_clip_count("CLIP_COUNT read again after a clear");
+        clear_clip();
+        clear_clip();
+        check_clip_count("CLIP_COUNT read after two clears");
+
+        // CLIPPED and its interrupt outlast a read that empties the count
+        stop_stream();
+        check_clip_count("CLIP_COUNT after the stream");
+        check_clip_count("CLIP_COUNT read again after the stream");
+        check_status_bit(ST_CLIPPED, 1'b1, "CLIPPED after reads of CLIP_COUNT");
+        check_irq_level("CLIPPED interrupt after reads of CLIP_COUNT");
+        clear_clip();
+        check_status_bit(ST_CLIPPED, 1'b0, "CLIPPED after its clear");
+        check_irq_level("CLIPPED interrupt after its clear");
+        write_irq_en(IRQ_ALL);
+        loop_vectors();
+    endtask
+
     // Whole cfg_clk cycles, within the given range, after which the next cfg_clk edge
     // meets the core clock in the closest phase
     function automatic int phase_matched_cycles(input int shortest, input int longest, output real drift);
@@ -1906,13 +2081,16 @@
     // A clipped sample sent some core cycles after a cfg_clk edge meets a CLIP_COUNT read
     // issued at that edge, then a clear issued at an edge in the same phase to the core
     // clock, so both execute at one offset from the sample. A read that misses the sample
-    // must pair with a clear that keeps it; the first such offset is the race cycle.
+    // must pair with a clear that keeps it; the first such offset is the race cycle. The
+    // read clears the count, and the sample it misses must be left in it, also when it
+    // is counted in the read's own cycle.
     task automatic clip_race();
         real         drift;
         int          spacing;
         real         anchor;
         real         edge_time;
         logic [31:0] data;
+        logic [31:0] rest;
         logic [31:0] status;
         bit          included;
         bit          kept;
@@ -1940,6 +2118,14 @@
             join_none
             read_clip_count($sformatf("read racing a sample %0d cycles after its edge", offset), data);
             included = (data == 32'h1);
+            wait_core_cycles(3 * LATENCY_BOUND);
+            read_clip_count($sformatf("after a read racing a sample %0d cycles after its edge", offset), rest);
+            if (data + rest != 32'h1)
+                fail($sformatf("sample %0d cycles after the edge: the read returned %0d and left %0d", offset,
+                               data, rest));
+
+            // CLIPPED outlasts the read
+            read_status(status);
 
             edge_time = edge_time + real'(spacing) * CFG_PERIOD_NS;
             while ($realtime < edge_time - 1.0)
@@ -1977,9 +2163,22 @@
     endtask
 
     // One clipped sample every two cycles until CLIP_COUNT has held 0xFFFF for a while,
-    // read as it counts, first during a long output stall; then a clear mid-stream
+    // with STATUS read as it counts, first during a long output stall
+    task automatic saturate_clip_count();
+        logic [31:0] status;
+        full_rate_check = 1'b1;
+        while (count_low < CLIP_COUNT_MAX + 300) begin
+            stream_samples(6000);
+            read_status(status);
+        end
+    endtask
+
+    // A read of the held 0xFFFF clears it like any other count, mid-stream and with the
+    // stream stopped, and leaves CLIPPED set; then a clear mid-stream
     task automatic clip_saturation();
         logic [31:0] status;
+        logic [31:0] data;
+        int          counted;
         activate_single_term(2047, 0);
         loop_word(CLIP_WORD);
         ready_stall_percent = 0;
@@ -1997,15 +2196,25 @@
         stall_length = 0;
         stream_samples(40);
 
-        full_rate_check = 1'b1;
-        while (clip_low < CLIP_COUNT_MAX + 300) begin
-            stream_samples(6000);
-            check_clip_count("CLIP_COUNT while clipping");
-        end
+        saturate_clip_count();
+        counted = count_low;
+        read_clip_count("CLIP_COUNT held at 0xFFFF, read mid-stream", data);
+        $display("%0d clipped samples counted as %0d", counted, data);
+        stream_samples(100);
+        check_clip_count("CLIP_COUNT after a read of 0xFFFF mid-stream");
+        stop_stream();
+        check_clip_count("CLIP_COUNT after the stream");
+        check_clip_count("CLIP_COUNT read again after the stream");
+
+        start_stream();
+        saturate_clip_count();
+        stop_stream();
+        read_clip_count("CLIP_COUNT held at 0xFFFF, read after the stream", data);
+        check_clip_count("CLIP_COUNT after a read of 0xFFFF");
         read_status(status);
-        check_clip_count("CLIP_COUNT held at 0xFFFF");
-        $display("%0d clipped samples counted as %0d", clip_low, clip_saturated(clip_low));
 
+        start_stream();
+        stream_samples(100);
         clear_clip();
         stream_samples(100);
         check_clip_count("CLIP_COUNT after a clear mid-stream");
@@ -2045,8 +2254,10 @@
     // ------------------------------------------------------------------
 
     task automatic run_workload();
-        real sample_cycles;
-        int  reduce_terms;
+        real    sample_cycles;
+        int     reduce_terms;
+        longint total_low;
+        longint total_high;
 
         load_actuator_vectors();
         write_irq_en(IRQ_ALL);
@@ -2058,8 +2269,14 @@
         exact_latency_check = 1'b1;
         measure_rate        = 1'b1;
         print_figure("load_start_ns", $realtime);
+        total_low        = clip_total_low;
+        total_high       = clip_total_high;
+        clip_poll_reads  = 0;
+        clip_poll_sum    = 0;
+        clip_poll_cycles = 16;
         start_stream();
         stream_samples(300);
+        poll_clip_count();
 
         start_capture();
         finish_capture(1'b0, "workload capture");
@@ -2073,6 +2290,17 @@
         stop_stream();
         check_status(8'h00, 1, "workload after the stream");
 
+        // The polled counts add up to every clipped sample of the stream
+        clip_poll_cycles = 0;
+        poll_clip_count();
+        total_low  = clip_total_low - total_low;
+        total_high = clip_total_high - total_high;
+        if (clip_poll_sum < total_low || clip_poll_sum > total_high)
+            fail($sformatf("%0d CLIP_COUNT reads add up to %0d, the stream clipped %0d to %0d samples",
+                           clip_poll_reads, clip_poll_sum, total_low, total_high));
+        $display("workload: %0d CLIP_COUNT reads add up to %0d clipped samples of %0d", clip_poll_reads,
+                 clip_poll_sum, output_count);
+
         read_records(1'b0);
         check_records(1'b0);
         for (int n = 0; n < 1024; n++) begin
@@ -2246,6 +2474,7 @@
         stream_samples(50);
         stop_stream();
         clip_cases();
+        clip_read_cases();
         check_registers("swap end");
         $display("%0d swaps mid-stream, %0d switched between samples in flight", 8, swaps_in_flight);
     endtask
@@ -2425,6 +2654,50 @@
                   $sformatf("DELAY after rst_core_n in cycle %0d of a %s", cycle, write ? "write" : "read"));
     endtask
 
+    // Clipped samples held in the count before a read that a reset meets
+    task automatic send_clip_words(input int count);
+        logic [31:0] words [$];
+        for (int index = 0; index < count; index++)
+            words.push_back(CLIP_WORD);
+        send_words(words);
+    endtask
+
+    int clip_reads_before_reset = 0;
+    int clip_reads_after_reset  = 0;
+
+    // rst_core_n in cfg cycle k of a CLIP_COUNT read holding 3 + k samples. A read
+    // acknowledged before the reset ends returns them, one executed after it returns 0,
+    // and the first read after the release finds the count and CLIPPED cleared.
+    task automatic clip_core_reset_sweep(input int cycle);
+        logic [31:0] data;
+        logic [31:0] expected;
+        bit          done;
+        int          held;
+
+        held = 3 + cycle;
+        activate_single_term(2047, 0);
+        set_stream(1'b1);
+        send_clip_words(held);
+        reset_at_cycle(cycle, 1'b1, real'(random_below(45)) + 2.0);
+        cfg_access(1'b0, ADDR_CLIP, 32'h0, data, done);
+        if (cfg_ack_time < reset_time + RESET_MIN_NS) begin
+            expected = 32'(held);
+            clip_reads_before_reset++;
+        end else begin
+            expected = 32'h0;
+            clip_reads_after_reset++;
+        end
+        if (!done)
+            fail("CLIP_COUNT read cut off by rst_core_n");
+        else if (data !== expected)
+            fail($sformatf("CLIP_COUNT read with rst_core_n in its cycle %0d returned %0d, expected %0d", cycle,
+                           data, expected));
+
+        wait (reset_pending == 1'b0);
+        check_clip_count($sformatf("CLIP_COUNT after rst_core_n in cycle %0d of a read", cycle));
+        check_status_bit(ST_CLIPPED, 1'b0, $sformatf("CLIPPED after rst_core_n in cycle %0d of a read", cycle));
+    endtask
+
     task automatic run_reset_core();
         load_actuator_vectors();
         write_irq_en(IRQ_BITS);
@@ -2458,6 +2731,10 @@
         check_registers("after the rst_core_n sweep");
         $display("rst_core_n sweep: %0d accesses acknowledged before the reset, %0d in it, %0d after it",
                  acks_before_reset, acks_in_reset, acks_after_reset);
+        for (int cycle = 0; cycle < 10; cycle++)
+            clip_core_reset_sweep(cycle);
+        $display("rst_core_n in a CLIP_COUNT read: %0d returned the count, %0d returned 0",
+                 clip_reads_before_reset, clip_reads_after_reset);
 
         // The stream restarts with a clear delay line
         activate_set_a();
@@ -2560,6 +2837,41 @@
         check_irq_level("cfg_irq after rst_cfg_n");
     endtask
 
+    int clip_reads_done  = 0;
+    int clip_reads_clear = 0;
+    int clip_reads_kept  = 0;
+
+    // rst_cfg_n in cfg cycle k of a CLIP_COUNT read holding 3 + k samples. A read that
+    // the host saw acknowledged returned and cleared them. One cut off before that may
+    // have cleared them or not, and the first read after the release tells which.
+    task automatic clip_cfg_reset_sweep(input int cycle);
+        logic [31:0] data;
+        bit          done;
+        int          held;
+
+        held = 3 + cycle;
+        send_clip_words(held);
+        reset_at_cycle(cycle, 1'b0, real'(random_below(45)) + 2.0);
+        cfg_access(1'b0, ADDR_CLIP, 32'h0, data, done);
+        if (done && cfg_ack_time > reset_time)
+            fail("CLIP_COUNT read acknowledged during rst_cfg_n");
+        if (done && data !== 32'(held))
+            fail($sformatf("CLIP_COUNT read acknowledged before rst_cfg_n returned %0d, expected %0d", data, held));
+
+        wait (reset_pending == 1'b0);
+        read_clip_count($sformatf("CLIP_COUNT after rst_cfg_n in cycle %0d of a read", cycle), data);
+        if (done)
+            clip_reads_done++;
+        else if (data == 32'h0)
+            clip_reads_clear++;
+        else if (data == 32'(held))
+            clip_reads_kept++;
+        else
+            fail($sformatf("CLIP_COUNT %0d after a read cut off by rst_cfg_n, expected 0 or %0d", data, held));
+        check_status_bit(ST_CLIPPED, 1'b1, $sformatf("CLIPPED after rst_cfg_n in cycle %0d of a read", cycle));
+        check_irq_level($sformatf("cfg_irq after rst_cfg_n in cycle %0d of a read", cycle));
+    endtask
+
     task automatic run_reset_cfg();
         load_actuator_vectors();
         write_irq_en(IRQ_ALL);
@@ -2593,6 +2905,16 @@
         $display("rst_cfg_n sweep: %0d of 20 accesses cut off", accesses_cut);
         check_status(8'h00, 0, "after the rst_cfg_n sweep");
         stop_stream();
+
+        activate_single_term(2047, 0);
+        full_rate_check = 1'b0;
+        set_stream(1'b1);
+        check_clip_count("CLIP_COUNT before the rst_cfg_n sweep");
+        for (int cycle = 0; cycle < 10; cycle++)
+            clip_cfg_reset_sweep(cycle);
+        $display("rst_cfg_n in a CLIP_COUNT read: %0d acknowledged, %0d cut off with the count cleared, %0d with it kept",
+                 clip_reads_done, clip_reads_clear, clip_reads_kept);
+        stop_stream();
     endtask
 
     // ------------------------------------------------------------------
@@ -2662,6 +2984,35 @@
             obs_release_earliest = edge_count;
     endtask
 
+    // rst_obs_n in cfg cycle k of a CLIP_COUNT read while every sample clips: the read
+    // and the first one after the release are exact
+    task automatic clip_obs_reset_sweep();
+        activate_single_term(2047, 0);
+        loop_word(CLIP_WORD);
+        full_rate_check = 1'b1;
+        start_stream();
+        stream_samples(20);
+        check_clip_count("CLIP_COUNT before the rst_obs_n sweep");
+        for (int cycle = 0; cycle < 8; cycle++) begin
+            reset_pending = 1'b1;
+            fork
+                begin
+                    @(negedge host_clk);
+                    repeat (cycle) @(negedge host_clk);
+                    #(real'(random_below(45)) + 2.0);
+                    pulse_obs_reset(RESET_MIN_NS);
+                    reset_pending = 1'b0;
+                end
+            join_none
+            check_clip_count($sformatf("CLIP_COUNT read with rst_obs_n in its cycle %0d", cycle));
+            wait (reset_pending == 1'b0);
+            check_clip_count($sformatf("CLIP_COUNT after rst_obs_n in cycle %0d of a read", cycle));
+        end
+        stop_stream();
+        check_clip_count("CLIP_COUNT after the rst_obs_n sweep");
+        loop_vectors();
+    endtask
+
     task automatic run_reset_obs();
         load_actuator_vectors();
         write_irq_en(IRQ_ALL);
@@ -2738,6 +3089,7 @@
             fail($sformatf("only %0d of 41 captures around the rst_obs_n release recorded", obs_release_recorded));
         $display("rst_obs_n release: %0d of 41 captures recorded, earliest pair on obs_clk edge %0d", obs_release_recorded,
                  obs_release_earliest);
+        clip_obs_reset_sweep();
         check_registers("reset_obs end");
     endtask
 
