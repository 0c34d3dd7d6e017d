--- a/designs/mke_top.json
+++ b/designs/mke_top.json
@@ -71,18 +71,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=interleave",
-      "+test=egress_rate",
-      "+test=short_runs",
-      "+test=core_reset",
-      "+test=apb_reset",
-      "+test=reset_length",
-      "+test=errors",
-      "+test=corners",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=link"
+      "+test=workload +empty_as_null=1",
+      "+test=interleave +empty_as_null=1",
+      "+test=egress_rate +empty_as_null=1",
+      "+test=short_runs +empty_as_null=1",
+      "+test=core_reset +empty_as_null=1",
+      "+test=apb_reset +empty_as_null=1",
+      "+test=reset_length +empty_as_null=1",
+      "+test=errors +empty_as_null=1",
+      "+test=corners +empty_as_null=1",
+      "+test=random +seed=1 +empty_as_null=1",
+      "+test=random +seed=2 +empty_as_null=1",
+      "+test=link +empty_as_null=1"
     ],
     "timescale": "1ns/1ps"
   },
