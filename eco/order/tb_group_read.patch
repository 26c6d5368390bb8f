--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -3425,6 +3425,14 @@
     check_counters();
     clear_int_status();
     note("eight register writes met a beat held in the ingress");
+
+    // A write command leaves GROUP_READ as the last read command left it,
+    // though it reads the old entry before it writes
+    bus_write(REG_GROUP_CMD, 32'(HOLD_FILL_GROUP));
+    bus_expect(REG_GROUP_READ, 32'(u_model.group_table[HOLD_FILL_GROUP]));
+    bus_write(REG_GROUP_DATA, 32'(u_model.group_table[HOLD_OPEN_GROUP]));
+    bus_write(REG_GROUP_CMD, 32'h100 | 32'(HOLD_OPEN_GROUP));
+    bus_expect(REG_GROUP_READ, 32'(u_model.group_table[HOLD_FILL_GROUP]));
   endtask
 
   task automatic run_drop_mask();
