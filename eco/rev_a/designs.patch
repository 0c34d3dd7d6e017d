--- a/designs/mke_slice.json
+++ b/designs/mke_slice.json
@@ -66,18 +66,18 @@
     ],
     "instance": "dut.g_slice[0].u_slice",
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
+      "+test=workload +dup_policy=last",
+      "+test=interleave +dup_policy=last",
+      "+test=egress_rate +dup_policy=last",
+      "+test=short_runs +dup_policy=last",
+      "+test=core_reset +dup_policy=last",
+      "+test=apb_reset +dup_policy=last",
+      "+test=reset_length +dup_policy=last",
+      "+test=errors +dup_policy=last",
+      "+test=corners +dup_policy=last",
+      "+test=random +seed=1 +dup_policy=last",
+      "+test=random +seed=2 +dup_policy=last",
+      "+test=link +dup_policy=last"
     ],
     "timescale": "1ns/1ps"
   },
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
+      "+test=workload +dup_policy=last",
+      "+test=interleave +dup_policy=last",
+      "+test=egress_rate +dup_policy=last",
+      "+test=short_runs +dup_policy=last",
+      "+test=core_reset +dup_policy=last",
+      "+test=apb_reset +dup_policy=last",
+      "+test=reset_length +dup_policy=last",
+      "+test=errors +dup_policy=last",
+      "+test=corners +dup_policy=last",
+      "+test=random +seed=1 +dup_policy=last",
+      "+test=random +seed=2 +dup_policy=last",
+      "+test=link +dup_policy=last"
     ],
     "timescale": "1ns/1ps"
   },
