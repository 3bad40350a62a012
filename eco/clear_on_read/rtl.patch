--- rtl/dpd_regs_core.v
+++ rtl/dpd_regs_core.v
@@ -56,7 +56,7 @@
 
     localparam [3:0]  TERMS_MAX   = NUM_TERMS[3:0];
     localparam [3:0]  TERMS_RESET = (NUM_TERMS < 6) ? NUM_TERMS[3:0] : 4'd6;
-    localparam [31:0] ID_WORD     = {24'h445044, 4'h2, TERMS_MAX};
+    localparam [31:0] ID_WORD     = {24'h445044, 4'h3, TERMS_MAX};
 
     localparam [1:0]  ST_IDLE     = 2'd0;
     localparam [1:0]  ST_HOLD     = 2'd1;
@@ -320,10 +320,16 @@
     wire        clear_clip = write_stat & access_wdata[8];
     reg  [15:0] clip_count;
 
+    // A read of CLIP_COUNT clears it as it is taken. The full address is
+    // decoded, since the register index alone repeats in the bank and
+    // record windows.
+    wire        read_count  = execute & ~access_write & (access_addr == 12'h00a);
+    wire        clear_count = clear_clip | read_count;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             clip_count <= 16'd0;
-        else if (clear_clip)
+        else if (clear_count)
             clip_count <= {15'd0, act_clip};
         else if (act_clip & (clip_count != 16'hffff))
             clip_count <= clip_count + 16'd1;
