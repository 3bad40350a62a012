--- design.json
+++ design.json
@@ -1,5 +1,5 @@
 {
-  "top": "flamingo_dpd",
+  "top": "flamingo_dpd_t6",
   "files": [
     "rtl/dpd_acc_dispatch.v",
     "rtl/dpd_acc_filter.v",
@@ -36,7 +36,7 @@
     "rtl/dpd_sram_sp512x32.v",
     "rtl/dpd_sram_tp256x32.v",
     "rtl/dpd_sync.v",
-    "rtl/flamingo_dpd.v"
+    "rtl/flamingo_dpd_t6.v"
   ],
   "inc": [],
   "clocks": [
@@ -91,7 +91,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/t6"
     ],
     "seconds": 18,
     "timescale": "1ns/1ps",
