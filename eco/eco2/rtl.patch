--- a/rtl/ire_regs.sv
+++ b/rtl/ire_regs.sv
@@ -59,6 +59,7 @@
   localparam logic [9:0] SENT_DOWN     = 10'h052;
   localparam logic [9:0] EXPIRED       = 10'h053;
   localparam logic [9:0] FREED         = 10'h054;
+  localparam logic [9:0] DROP_CAUSE    = 10'h055;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -85,6 +86,8 @@
   logic [1:0]  int_clear;
   logic [6:0]  drop_mask;
   logic [7:0]  drop_select;
+  logic [3:0]  drop_cause;
+  logic        drop_enabled;
 
   logic [6:0][31:0] drop_count;
   logic [31:0] accepted_count;
@@ -186,6 +189,7 @@
       SENT_DOWN:     read_value = sent_down_count;
       EXPIRED:       read_value = expired_count;
       FREED:         read_value = freed_count;
+      DROP_CAUSE:    read_value = {28'd0, drop_cause};
       default:       read_value = '0;
     endcase
   end
@@ -249,6 +253,21 @@
     end
   end
 
+  // Record the class of the drop that set INT_STATUS bit 1. A drop in the
+  // cycle of a clearing write is recorded as a first drop, since that bit
+  // stays set.
+  assign drop_enabled = event_drop & drop_select[event_class];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_cause <= '0;
+    end else if (int_clear[1]) begin
+      drop_cause <= drop_enabled ? {1'b0, event_class} : 4'd0;
+    end else if (drop_enabled) begin
+      drop_cause <= int_status[1] ? {1'b1, drop_cause[2:0]} : {1'b0, event_class};
+    end
+  end
+
   // Count the events
   for (genvar index = 0; index < 7; index++) begin : g_drop
     always_ff @(posedge clk) begin
