--- a/design.json
+++ b/design.json
@@ -34,9 +34,9 @@
     "top": "dupion_bre_tb",
     "files": ["tb/dupion_bre_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["tests/cases", "eco/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=rep8", "+test=degenerate", "+test=stalls", "+test=main_reset", "+test=ahb_reset", "+test=ahb", "+test=llr"]
+    "plusargs": ["+test=workload", "+test=rep8", "+test=degenerate", "+test=stalls", "+test=main_reset", "+test=ahb_reset", "+test=ahb", "+test=llr", "+test=saturation", "+test=sat_reset"]
   },
   "spec": "doc/spec.rst",
   "model": "model/bre_model.py",
