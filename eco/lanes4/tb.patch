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
@@ -1127,6 +1117,72 @@
     $display("FIGURE partial_latency_cycles %0d", worst);
   endtask
 
+  // Exact zero sums of a negative stored value and the same positive one
+
+  localparam int ZERO_GROUP = 48;
+  localparam int ZERO_SLOT  = 200;
+
+  // One, then zeros and subnormals, then random normal values
+  function automatic logic [31:0] zero_sum_magnitude(logic [2:0] op, int pass, int word);
+    logic [31:0] magnitude;
+    case (pass)
+      0: magnitude = (op == OP_BF16_SUM) ? 32'h3F80_3F80 : 32'h3F80_0000;
+      1: begin
+        magnitude = (op == OP_BF16_SUM) ? ($urandom() & 32'h007F_007F) : ($urandom() & 32'h007F_FFFF);
+        if (word % 2 == 0) begin
+          magnitude = 32'h0;
+        end
+      end
+      default: begin
+        magnitude = $urandom();
+        magnitude[30:23] = 8'($urandom_range(1, 254));
+        if (op == OP_BF16_SUM) begin
+          magnitude[14:7] = 8'($urandom_range(1, 254));
+        end
+      end
+    endcase
+    return magnitude & ((op == OP_BF16_SUM) ? 32'h7FFF_7FFF : 32'h7FFF_FFFF);
+  endfunction
+
+  // Each sum must come out as +0 in every word and in both BF16 halves. The
+  // stored word takes the negative sign, so that a zero total that kept the
+  // stored sign shows.
+  task automatic zero_sums();
+    logic [2:0]   ops [2];
+    logic [31:0]  sign;
+    logic [255:0] stored;
+    logic [255:0] incoming;
+    int           slot;
+
+    ops[0] = OP_FP32_SUM;
+    ops[1] = OP_BF16_SUM;
+    slot = ZERO_SLOT;
+    foreach (ops[index]) begin
+      note($sformatf("exact zero sums, op %0d", ops[index]));
+      program_group(ZERO_GROUP + index, group_entry(16'h0003, 6'd0, 1'b1, 1'b1, ops[index], 1'b0));
+      sign = (ops[index] == OP_BF16_SUM) ? 32'h8000_8000 : 32'h8000_0000;
+      for (int pass = 0; pass < 3; pass++) begin
+        for (int word = 0; word < 8; word++) begin
+          incoming[word*32 +: 32] = zero_sum_magnitude(ops[index], pass, word);
+          stored[word*32 +: 32] = incoming[word*32 +: 32] | sign;
+        end
+
+        // Check the stimulus against the reference first
+        if (reduce_segment(ops[index], canonical_segment(ops[index], stored), incoming) !== 256'h0) begin
+          fail($sformatf("zero sums, op %0d pass %0d: the reference does not give +0", ops[index],
+                         pass));
+        end
+
+        offer(ingress_header(1'b0, ops[index], 6'(ZERO_GROUP + index), 9'(slot), 4'd0, 41'h0),
+              stored, APPLY_MODEL);
+        offer(ingress_header(1'b0, ops[index], 6'(ZERO_GROUP + index), 9'(slot), 4'd1, 41'h0),
+              incoming, APPLY_MODEL);
+        slot++;
+      end
+    end
+    drain(200);
+  endtask
+
   // Every drop class, then the format corners from a fresh engine
   task automatic run_drops();
     play_vectors("tests/cases/drops.vec", 1'b0, 1'b0);
@@ -1134,6 +1190,7 @@
     core_reset_pulse(CORE_RESET_NS);
     wait_engine_ready();
     play_vectors("tests/cases/formats.vec", 1'b0, 1'b0);
+    zero_sums();
   endtask
 
   // Credits held until the queue fills under back-to-back releases
