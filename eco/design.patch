--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=rep8", "+test=degenerate", "+test=stalls", "+test=main_reset", "+test=ahb_reset", "+test=ahb", "+test=llr", "+test=saturation", "+test=sat_reset", "+test=sat_access"]
+    "plusargs": ["+test=workload", "+test=rep8", "+test=degenerate", "+test=stalls", "+test=main_reset", "+test=ahb_reset", "+test=ahb", "+test=llr", "+test=saturation", "+test=sat_reset", "+test=sat_access", "+test=sat_clear"]
   },
   "spec": "doc/spec.rst",
   "model": "model/bre_model.py",
