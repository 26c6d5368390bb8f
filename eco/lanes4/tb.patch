--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -5,12 +5,8 @@
 module ire_tb;
   import ire_tb_pkg::*;
 
-  // Lane count of the engine under test
-`ifdef IRE_TB_LANES4
+  // Lane count of the engine under test, the derivative's default
   localparam int  LANES          = 4;
-`else
-  localparam int  LANES          = 8;
-`endif
 
   // Reset lengths and the sweep, from the interface specification
   localparam real CORE_RESET_NS = 80.0;
@@ -74,14 +70,8 @@
   logic [19:0] scan_in = '0;
   logic [19:0] scan_out;
 
-  // Elaborate the engine at its default size unless the 4-lane build asks
-`ifdef IRE_TB_LANES4
-  ire #(
-    .LANES (LANES)
-  ) dut (
-`else
+  // Elaborate the engine at its default size, 4 lanes in the derivative
   ire dut (
-`endif
     .clk_core   (clk_core),
     .rst_core_n (rst_core_n),
     .clk_pkt    (clk_pkt),
