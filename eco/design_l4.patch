--- a/designs/dupion_bre_l4.json
+++ b/designs/dupion_bre_l4.json
@@ -72,7 +72,8 @@
       "+test=llr",
       "+test=saturation",
       "+test=sat_reset",
-      "+test=sat_access"
+      "+test=sat_access",
+      "+test=sat_clear"
     ]
   },
   "spec": "doc/spec.rst",
