--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -2215,6 +2215,21 @@
     bus_write(REG_GROUP_CMD, 32'h00B);
     bus_expect(REG_GROUP_READ, 32'h0123_4567);
 
+    // A write command leaves GROUP_READ as the last read command left it,
+    // though it reads the old entry before it writes
+    bus_write(REG_GROUP_CMD, 32'h00C);
+    bus_expect(REG_GROUP_READ, 32'(u_model.group_table[12]));
+    bus_write(REG_GROUP_DATA, 32'h0765_4321);
+    bus_write(REG_GROUP_CMD, 32'h109);
+    u_model.group_table[9] = 28'h765_4321;
+    bus_expect(REG_GROUP_READ, 32'(u_model.group_table[12]));
+    bus_write(REG_GROUP_DATA, 32'h0123_4567);
+    bus_write(REG_GROUP_CMD, 32'h109);
+    u_model.group_table[9] = 28'h123_4567;
+    bus_write(REG_GROUP_DATA, 32'h0);
+    bus_write(REG_GROUP_CMD, 32'h00B);
+    bus_expect(REG_GROUP_READ, 32'h0123_4567);
+
     // Read-only registers and unmapped addresses ignore writes
     note("read-only and unmapped addresses");
     readonly = '{REG_ID, REG_CREDIT, REG_TIME, REG_GROUP_READ, REG_ACCEPTED, REG_SENT_UP,
