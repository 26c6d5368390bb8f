--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -267,10 +267,23 @@
     ire_tb_pkg::group_sweep = group_reset_edges <= SWEEP_EDGES;
   end
 
+  // A group write command also reads the old entry before its write, so a
+  // GROUP_CMD write whose data sets bit 8 asks for one use more. The data is
+  // valid from the first cycle of the data phase, which the crossing takes
+  // several cycles to answer.
+  bit group_command_data = 1'b0;
+
   always @(posedge hclk) begin
+    if (group_command_data) begin
+      if (hwdata[8] === 1'b1) begin
+        ire_tb_pkg::group_uses_asked++;
+      end
+      group_command_data = 1'b0;
+    end
     if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hwrite === 1'b1
         && haddr[11:2] == REG_GROUP_CMD[11:2]) begin
       ire_tb_pkg::group_uses_asked++;
+      group_command_data = 1'b1;
     end
   end
 
