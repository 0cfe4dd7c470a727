--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "sbc",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/sync_bit.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_512x64.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/deskew_write.sv",
-    "rtl/deskew_read.sv",
-    "rtl/correlator_lag.sv",
-    "rtl/pilot_correlator.sv",
-    "rtl/noise_estimator.sv",
-    "rtl/weight_unit.sv",
-    "rtl/combine_lane.sv",
-    "rtl/codeword_packer.sv",
-    "rtl/codeword_reader.sv",
-    "rtl/config_sync.sv",
-    "rtl/status_sync.sv",
-    "rtl/register_file.sv",
-    "rtl/sbc.sv"
+    "build/sbc_eco1/rtl/clock_gate.sv",
+    "build/sbc_eco1/rtl/sync_bit.sv",
+    "build/sbc_eco1/rtl/reset_sync.sv",
+    "build/sbc_eco1/rtl/sram_512x64.sv",
+    "build/sbc_eco1/rtl/sram_256x64.sv",
+    "build/sbc_eco1/rtl/deskew_write.sv",
+    "build/sbc_eco1/rtl/deskew_read.sv",
+    "build/sbc_eco1/rtl/correlator_lag.sv",
+    "build/sbc_eco1/rtl/pilot_correlator.sv",
+    "build/sbc_eco1/rtl/noise_estimator.sv",
+    "build/sbc_eco1/rtl/weight_unit.sv",
+    "build/sbc_eco1/rtl/combine_lane.sv",
+    "build/sbc_eco1/rtl/codeword_packer.sv",
+    "build/sbc_eco1/rtl/codeword_reader.sv",
+    "build/sbc_eco1/rtl/config_sync.sv",
+    "build/sbc_eco1/rtl/status_sync.sv",
+    "build/sbc_eco1/rtl/register_file.sv",
+    "build/sbc_eco1/rtl/sbc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "sbc_tb",
     "files": [
-      "tb/sbc_tb.sv"
+      "build/sbc_eco1/tb/sbc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/sbc_eco1/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -72,7 +72,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/sbc_model.py",
+  "model": "build/sbc_eco1/model/sbc_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x64_c2_bm_bist"
