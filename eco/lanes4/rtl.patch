--- a/rtl/ire.sv
+++ b/rtl/ire.sv
@@ -1,7 +1,7 @@
 // Lyndon-IRE top
 
 module ire #(
-  parameter int LANES   = 8,
+  parameter int LANES   = 4,
   parameter int CREDITS = 16
 ) (
   input  logic         clk_core,
