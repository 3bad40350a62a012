--- rtl/dpd_act_round.v
+++ rtl/dpd_act_round.v
@@ -9,7 +9,8 @@
     input  wire [27:0] sum_re,
     input  wire [27:0] sum_im,
     output wire        out_valid,
-    output wire [31:0] out_data
+    output wire [31:0] out_data,
+    output wire        out_clip
 );
 
     wire [27:0] rounded_re = sum_re + 28'd32;
@@ -27,13 +28,16 @@
 
     reg        valid_q;
     reg [31:0] data_q;
+    reg        clip_q;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             valid_q <= 1'b0;
             data_q  <= 32'd0;
+            clip_q  <= 1'b0;
         end else begin
             valid_q <= in_valid;
+            clip_q  <= in_valid & (over_re | over_im);
             if (in_valid)
                 data_q <= {out_im, out_re};
         end
@@ -41,5 +45,6 @@
 
     assign out_valid = valid_q;
     assign out_data  = data_q;
+    assign out_clip  = clip_q;
 
 endmodule
--- rtl/dpd_actuator.v
+++ rtl/dpd_actuator.v
@@ -27,7 +27,8 @@
     output wire                     act_clk_en,
 
     output wire                     out_hs,
-    output wire [31:0]              out_data
+    output wire [31:0]              out_data,
+    output wire                     out_clip
 );
 
     wire                     held_empty_next;
@@ -134,7 +135,8 @@
         .sum_re    (sum_re),
         .sum_im    (sum_im),
         .out_valid (round_valid),
-        .out_data  (round_data)
+        .out_data  (round_data),
+        .out_clip  (out_clip)
     );
 
     // ==================================================================
--- rtl/dpd_regs.v
+++ rtl/dpd_regs.v
@@ -34,6 +34,7 @@
     output wire                      capture_cmd,
     output wire                      reduce_cmd,
     input  wire                      act_idle,
+    input  wire                      act_clip,
     input  wire                      swap_pending,
     input  wire                      cap_busy,
     input  wire                      cap_done,
@@ -104,6 +105,7 @@
         .capture_cmd  (capture_cmd),
         .reduce_cmd   (reduce_cmd),
         .act_idle     (act_idle),
+        .act_clip     (act_clip),
         .swap_pending (swap_pending),
         .cap_busy     (cap_busy),
         .cap_done     (cap_done),
--- rtl/dpd_regs_core.v
+++ rtl/dpd_regs_core.v
@@ -32,6 +32,7 @@
     output reg                       capture_cmd,
     output reg                       reduce_cmd,
     input  wire                      act_idle,
+    input  wire                      act_clip,
     input  wire                      swap_pending,
     input  wire                      cap_busy,
     input  wire                      cap_done,
@@ -55,7 +56,7 @@
 
     localparam [3:0]  TERMS_MAX   = NUM_TERMS[3:0];
     localparam [3:0]  TERMS_RESET = (NUM_TERMS < 6) ? NUM_TERMS[3:0] : 4'd6;
-    localparam [31:0] ID_WORD     = {24'h445044, 4'h1, TERMS_MAX};
+    localparam [31:0] ID_WORD     = {24'h445044, 4'h2, TERMS_MAX};
 
     localparam [1:0]  ST_IDLE     = 2'd0;
     localparam [1:0]  ST_HOLD     = 2'd1;
@@ -277,6 +278,7 @@
     reg cap_error_flag;
     reg red_done_flag;
     reg refused_flag;
+    reg clipped_flag;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -284,6 +286,7 @@
             cap_error_flag <= 1'b0;
             red_done_flag  <= 1'b0;
             refused_flag   <= 1'b0;
+            clipped_flag   <= 1'b0;
         end else begin
             if (cap_done)
                 cap_done_flag <= 1'b1;
@@ -304,13 +307,33 @@
                 refused_flag <= 1'b1;
             else if (write_stat & access_wdata[6])
                 refused_flag <= 1'b0;
+
+            if (act_clip)
+                clipped_flag <= 1'b1;
+            else if (write_stat & access_wdata[8])
+                clipped_flag <= 1'b0;
         end
     end
 
+    // Clip count, saturating. The clearing write acts before a sample
+    // counted in its cycle, so that sample is kept.
+    wire        clear_clip = write_stat & access_wdata[8];
+    reg  [15:0] clip_count;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            clip_count <= 16'd0;
+        else if (clear_clip)
+            clip_count <= {15'd0, act_clip};
+        else if (act_clip & (clip_count != 16'hffff))
+            clip_count <= clip_count + 16'd1;
+    end
+
     reg irq_en_cap_done;
     reg irq_en_cap_error;
     reg irq_en_red_done;
     reg irq_en_refused;
+    reg irq_en_clipped;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -318,11 +341,13 @@
             irq_en_cap_error <= 1'b0;
             irq_en_red_done  <= 1'b0;
             irq_en_refused   <= 1'b0;
+            irq_en_clipped   <= 1'b0;
         end else if (write_irq) begin
             irq_en_cap_done  <= access_wdata[2];
             irq_en_cap_error <= access_wdata[3];
             irq_en_red_done  <= access_wdata[5];
             irq_en_refused   <= access_wdata[6];
+            irq_en_clipped   <= access_wdata[8];
         end
     end
 
@@ -335,7 +360,8 @@
             irq_level <= (cap_done_flag & irq_en_cap_done)
                        | (cap_error_flag & irq_en_cap_error)
                        | (red_done_flag & irq_en_red_done)
-                       | (refused_flag & irq_en_refused);
+                       | (refused_flag & irq_en_refused)
+                       | (clipped_flag & irq_en_clipped);
             rate_ok   <= ~stream_en & act_idle;
         end
     end
@@ -344,10 +370,10 @@
     // Register reads
     // ==================================================================
 
-    wire [31:0] status_word = {24'd0, swap_pending, refused_flag, red_done_flag, red_busy,
-                               cap_error_flag, cap_done_flag, cap_busy, act_idle};
-    wire [31:0] irq_en_word = {25'd0, irq_en_refused, irq_en_red_done, 1'b0,
-                               irq_en_cap_error, irq_en_cap_done, 2'd0};
+    wire [31:0] status_word = {23'd0, clipped_flag, swap_pending, refused_flag, red_done_flag,
+                               red_busy, cap_error_flag, cap_done_flag, cap_busy, act_idle};
+    wire [31:0] irq_en_word = {23'd0, irq_en_clipped, 1'b0, irq_en_refused, irq_en_red_done,
+                               1'b0, irq_en_cap_error, irq_en_cap_done, 2'd0};
 
     reg [23:0] shadow_entry;
     reg [23:0] active_entry;
@@ -376,6 +402,7 @@
             8'h07:   reg_word = {20'd0, delay1, 4'd0, delay0};
             8'h08:   reg_word = {25'd0, lag};
             8'h09:   reg_word = cycles;
+            8'h0a:   reg_word = {16'd0, clip_count};
             default: begin
                 if (reg_index[7:4] == 4'h1)
                     reg_word = {4'd0, shadow_entry[23:12], 4'd0, shadow_entry[11:0]};
--- rtl/flamingo_dpd.v
+++ rtl/flamingo_dpd.v
@@ -128,6 +128,7 @@
     wire                 reduce_cmd;
 
     wire                 act_idle;
+    wire                 act_clip;
     wire                 swap_pending;
     wire                 cap_busy;
     wire                 cap_done;
@@ -176,6 +177,7 @@
         .capture_cmd       (capture_cmd),
         .reduce_cmd        (reduce_cmd),
         .act_idle          (act_idle),
+        .act_clip          (act_clip),
         .swap_pending      (swap_pending),
         .cap_busy          (cap_busy),
         .cap_done          (cap_done),
@@ -223,7 +225,8 @@
         .act_idle      (act_idle),
         .act_clk_en    (act_clk_en),
         .out_hs        (out_hs),
-        .out_data      (out_data)
+        .out_data      (out_data),
+        .out_clip      (act_clip)
     );
 
     // ==================================================================
