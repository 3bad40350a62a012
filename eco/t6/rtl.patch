--- rtl/flamingo_dpd_t6.v
+++ rtl/flamingo_dpd_t6.v
@@ -1,9 +1,9 @@
 // ------------------------------------------------------------------
-// flamingo_dpd.v    Volterra predistortion and capture block, top
+// flamingo_dpd_t6.v    Six-term derivative of flamingo_dpd, top
 // ------------------------------------------------------------------
 
-module flamingo_dpd #(
-    parameter NUM_TERMS = 4
+module flamingo_dpd_t6 #(
+    parameter NUM_TERMS = 6
 ) (
     // clocks and resets
     input  wire        clk_a,
