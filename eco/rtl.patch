--- a/rtl/ire_regs.sv
+++ b/rtl/ire_regs.sv
@@ -53,6 +53,7 @@
   localparam logic [9:0] DROP_RELEASE  = 10'h04C;
   localparam logic [9:0] DROP_EXPIRED  = 10'h04D;
   localparam logic [9:0] DROP_MISMATCH = 10'h04E;
+  localparam logic [9:0] DROP_IRQ_MASK = 10'h04F;
   localparam logic [9:0] ACCEPTED      = 10'h050;
   localparam logic [9:0] SENT_UP       = 10'h051;
   localparam logic [9:0] SENT_DOWN     = 10'h052;
@@ -82,6 +83,8 @@
   logic [1:0]  int_status;
   logic [1:0]  int_enable;
   logic [1:0]  int_clear;
+  logic [6:0]  drop_mask;
+  logic [7:0]  drop_select;
 
   logic [6:0][31:0] drop_count;
   logic [31:0] accepted_count;
@@ -118,6 +121,7 @@
       GROUP_DATA: merged = merge({4'd0, table_data}, xwdata, xstrb);
       GROUP_CMD:  merged = merge({23'd0, command_write, 2'd0, command_index}, xwdata, xstrb);
       INT_ENABLE: merged = merge({30'd0, int_enable}, xwdata, xstrb);
+      DROP_IRQ_MASK: merged = merge({25'd0, drop_mask}, xwdata, xstrb);
       default:    merged = merge(32'd0, xwdata, xstrb);
     endcase
   end
@@ -176,6 +180,7 @@
       DROP_RELEASE:  read_value = drop_count[4];
       DROP_EXPIRED:  read_value = drop_count[5];
       DROP_MISMATCH: read_value = drop_count[6];
+      DROP_IRQ_MASK: read_value = {25'd0, drop_mask};
       ACCEPTED:      read_value = accepted_count;
       SENT_UP:       read_value = sent_up_count;
       SENT_DOWN:     read_value = sent_down_count;
@@ -199,6 +204,7 @@
       command_write <= 1'b0;
       command_index <= '0;
       int_enable    <= '0;
+      drop_mask     <= 7'h7F;
     end else if (write) begin
       case (word)
         TIMEOUT:    timeout <= merged[13:0];
@@ -208,6 +214,7 @@
           command_index <= merged[5:0];
         end
         INT_ENABLE: int_enable <= merged[1:0];
+        DROP_IRQ_MASK: drop_mask <= merged[6:0];
         default: begin
         end
       endcase
@@ -224,7 +231,10 @@
   end
 
   // Set and clear the interrupt status
-  // A bit set in the cycle of a clearing write stays set.
+  // A bit set in the cycle of a clearing write stays set. A drop takes the
+  // mask as it stood before a write at the same edge. Class 7 never drops,
+  // so its select reads 0.
+  assign drop_select = {1'b0, drop_mask};
   assign int_clear = (write && word == INT_STATUS && xstrb[0]) ? xwdata[1:0] : 2'b00;
 
   always_ff @(posedge clk) begin
@@ -233,7 +243,7 @@
       core_irq   <= 1'b0;
       core_busy  <= 1'b1;
     end else begin
-      int_status <= (int_status & ~int_clear) | {event_drop, event_expire};
+      int_status <= (int_status & ~int_clear) | {event_drop & drop_select[event_class], event_expire};
       core_irq   <= (int_status & int_enable) != 2'b00;
       core_busy  <= sweeping;
     end
