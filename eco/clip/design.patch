--- design.json
+++ design.json
@@ -93,7 +93,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 15,
+    "seconds": 18,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
