--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=drops",
+      "+test=drops +then=drop_mask",
       "+test=credits",
       "+test=bank0",
       "+test=core_reset",
