--- a/design.json
+++ b/design.json
@@ -81,7 +81,7 @@
       "+test=bank0",
       "+test=core_reset",
       "+test=resets",
-      "+test=regs",
+      "+test=regs +then=drop_cause",
       "+test=passthrough",
       "+test=race",
       "+test=random",
