--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "rana_dms",
   "files": [
-    "rtl/dms_clock_gate.sv",
-    "rtl/dms_sync.sv",
-    "rtl/dms_reset_sync.sv",
-    "rtl/dms_sram_512x64.sv",
-    "rtl/dms_sram_256x32.sv",
-    "rtl/dms_revision.sv",
-    "rtl/dms_cfg_regs.sv",
-    "rtl/dms_cfg_bridge.sv",
-    "rtl/dms_mbist.sv",
-    "rtl/dms_frame_timer.sv",
-    "rtl/dms_class_tagger.sv",
-    "rtl/dms_map_store.sv",
-    "rtl/dms_line_store.sv",
-    "rtl/dms_window.sv",
-    "rtl/dms_gradient.sv",
-    "rtl/dms_interp.sv",
-    "rtl/dms_lane.sv",
-    "rtl/dms_formatter.sv",
-    "rtl/rana_dms.sv"
+    "build/rana_dms_eco/source/rtl/dms_clock_gate.sv",
+    "build/rana_dms_eco/source/rtl/dms_sync.sv",
+    "build/rana_dms_eco/source/rtl/dms_reset_sync.sv",
+    "build/rana_dms_eco/source/rtl/dms_sram_512x64.sv",
+    "build/rana_dms_eco/source/rtl/dms_sram_256x32.sv",
+    "build/rana_dms_eco/source/rtl/dms_revision.sv",
+    "build/rana_dms_eco/source/rtl/dms_cfg_regs.sv",
+    "build/rana_dms_eco/source/rtl/dms_cfg_bridge.sv",
+    "build/rana_dms_eco/source/rtl/dms_mbist.sv",
+    "build/rana_dms_eco/source/rtl/dms_frame_timer.sv",
+    "build/rana_dms_eco/source/rtl/dms_class_tagger.sv",
+    "build/rana_dms_eco/source/rtl/dms_map_store.sv",
+    "build/rana_dms_eco/source/rtl/dms_line_store.sv",
+    "build/rana_dms_eco/source/rtl/dms_window.sv",
+    "build/rana_dms_eco/source/rtl/dms_gradient.sv",
+    "build/rana_dms_eco/source/rtl/dms_interp.sv",
+    "build/rana_dms_eco/source/rtl/dms_lane.sv",
+    "build/rana_dms_eco/source/rtl/dms_formatter.sv",
+    "build/rana_dms_eco/source/rtl/rana_dms.sv"
   ],
   "inc": [],
   "clocks": [
@@ -49,8 +49,8 @@
   "bench": {
     "top": "rana_dms_tb",
     "files": [
-      "model/dms_model_pkg.sv",
-      "tb/rana_dms_tb.sv"
+      "build/rana_dms_eco/source/model/dms_model_pkg.sv",
+      "build/rana_dms_eco/source/tb/rana_dms_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -71,7 +71,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/dms_model_pkg.sv",
+  "model": "build/rana_dms_eco/source/model/dms_model_pkg.sv",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x32_c2_bm_bist"
