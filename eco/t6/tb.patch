--- tb/flamingo_dpd_tb.sv
+++ tb/flamingo_dpd_tb.sv
@@ -92,7 +92,7 @@
     wire  [31:0] cfg_rdata;
     wire         cfg_irq;
 
-    flamingo_dpd dut (
+    flamingo_dpd_t6 dut (
         .clk_a         (clk_a),
         .clk_b         (clk_b),
         .cfg_clk       (cfg_clk),
@@ -1448,12 +1448,12 @@
 
         for (int index = 0; index < 8; index++)
             file_params[index] = 32'hx;
-        $readmemh("tests/cases/actuator/params.hex", file_params);
-        $readmemh("tests/cases/actuator/input.hex", vector_input);
-        $readmemh("tests/cases/actuator/coef_a.hex", file_coef_a);
-        $readmemh("tests/cases/actuator/coef_b.hex", file_coef_b);
+        $readmemh("tests/cases/t6/actuator/params.hex", file_params);
+        $readmemh("tests/cases/t6/actuator/input.hex", vector_input);
+        $readmemh("tests/cases/t6/actuator/coef_a.hex", file_coef_a);
+        $readmemh("tests/cases/t6/actuator/coef_b.hex", file_coef_b);
         if ($isunknown(file_params[4])) begin
-            fail("tests/cases/actuator/params.hex is missing or short");
+            fail("tests/cases/t6/actuator/params.hex is missing or short");
             finish_run();
         end
         if (int'(file_params[0]) != num_terms) begin
@@ -1471,17 +1471,17 @@
         for (int set_index = 0; set_index < 3; set_index++) begin
             case (set_index)
                 0: begin
-                    $readmemh("tests/cases/actuator/out_identity.hex", file_out);
+                    $readmemh("tests/cases/t6/actuator/out_identity.hex", file_out);
                     set.coef  = reset_coefficients();
                     set.terms = reset_terms();
                 end
                 1: begin
-                    $readmemh("tests/cases/actuator/out_a.hex", file_out);
+                    $readmemh("tests/cases/t6/actuator/out_a.hex", file_out);
                     set.coef  = coef_set_a;
                     set.terms = 4'(terms_set_a);
                 end
                 default: begin
-                    $readmemh("tests/cases/actuator/out_b.hex", file_out);
+                    $readmemh("tests/cases/t6/actuator/out_b.hex", file_out);
                     set.coef  = coef_set_b;
                     set.terms = 4'(terms_set_b);
                 end
@@ -1514,7 +1514,7 @@
     // Loads one reduction case into the package records, with its DELAY fields and TERMS
     task automatic load_reduction_case(input string name, output int delay0, output int delay1, output int terms);
         string folder;
-        folder = {"tests/cases/", name, "/"};
+        folder = {"tests/cases/t6/", name, "/"};
         for (int index = 0; index < 8; index++)
             file_params[index] = 32'hx;
         $readmemh({folder, "params.hex"}, file_params);
@@ -1548,7 +1548,7 @@
                                              input int terms);
         string folder;
         int    written;
-        folder = {"tests/cases/", name, "/"};
+        folder = {"tests/cases/t6/", name, "/"};
         reduce(delay0, delay1, terms);
         if (peak_lag != int'(file_params[3]))
             fail($sformatf("%s: bench reference lag %0d, vectors %0d", name, peak_lag, file_params[3]));
