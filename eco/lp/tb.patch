--- a/tb/ire_tb_pkg.sv
+++ b/tb/ire_tb_pkg.sv
@@ -308,4 +308,44 @@
     return result;
   endfunction
 
+  // Macro clock checks
+
+  // Bench state that the macro models read, since the bench does not reach
+  // inside the design. The models check from the first cycle after every
+  // domain has been reset once.
+  bit core_clock = 1'b0;
+  bit shift_mode = 1'b0;
+  bit macro_clock_armed = 1'b0;
+  bit group_sweep = 1'b1;
+  int group_uses_asked = 0;
+
+  // Stop the run on a port clocked without a use or used without an edge
+  function automatic void check_port_clock(string port, int edges, logic used);
+    if (macro_clock_armed && (edges > 1 || (edges == 1) != (used === 1'b1 || shift_mode))) begin
+      $display("[%t] ERROR macro clock: %s %s (%0d edges in the cycle, enable %b, scan_en %b)",
+               $realtime, port, edges == 0 ? "used without a clock edge" : "clocked without a use",
+               edges, used, shift_mode);
+      $display("BENCH FAIL");
+      $error("macro clock rule broken at %s", port);
+      $finish;
+    end
+  endfunction
+
+  // Match a use of the group table outside the sweep with a beat or command
+  // that asked for it
+  function automatic void take_group_use(string port, logic used, logic written);
+    if (!macro_clock_armed || used !== 1'b1 || (written === 1'b1 && group_sweep)) begin
+      return;
+    end
+    if (group_uses_asked > 0) begin
+      group_uses_asked--;
+    end else begin
+      $display("[%t] ERROR macro clock: %s %s with no beat, command or sweep that asks for it",
+               $realtime, port, written === 1'b1 ? "written" : "read");
+      $display("BENCH FAIL");
+      $error("macro clock rule broken at %s", port);
+      $finish;
+    end
+  endfunction
+
 endpackage
--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -239,6 +239,41 @@
     $finish;
   end
 
+  // Macro clock checks
+
+  // Give the macro models clk_core and the mode
+  always @(clk_core) begin
+    ire_tb_pkg::core_clock = clk_core;
+  end
+
+  always @(scan_en) begin
+    ire_tb_pkg::shift_mode = scan_en === 1'b1;
+  end
+
+  // Count the group table uses that each up beat and each GROUP_CMD write
+  // ask for. A beat lost in a reset or a write that ends ERROR leaves its
+  // count unused, which only loosens the check.
+  int group_reset_edges = 0;
+
+  always @(posedge clk_core) begin
+    if (in_valid === 1'b1 && in_ready === 1'b1 && in_header[0] === 1'b0) begin
+      ire_tb_pkg::group_uses_asked++;
+    end
+    if (rst_core_n !== 1'b1) begin
+      group_reset_edges = 0;
+    end else if (group_reset_edges <= SWEEP_EDGES) begin
+      group_reset_edges++;
+    end
+    ire_tb_pkg::group_sweep = group_reset_edges <= SWEEP_EDGES;
+  end
+
+  always @(posedge hclk) begin
+    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hwrite === 1'b1
+        && haddr[11:2] == REG_GROUP_CMD[11:2]) begin
+      ire_tb_pkg::group_uses_asked++;
+    end
+  end
+
   // Reporting
 
   function automatic void fail(string message);
@@ -3701,6 +3736,7 @@
     note($sformatf("start, clk_core period %0.3f ns", core_period));
     power_on();
     $asserton;
+    ire_tb_pkg::macro_clock_armed = 1'b1;
     note("out of reset");
 
     // Run the test, then a second one from where the first left the engine.
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -40,7 +40,7 @@
 echo "bench: $lanes lanes"
 files="tb/ire_tb_pkg.sv tb/ire_tb_ahb.sv tb/ire_tb_ahb_check.sv tb/ire_tb_egress.sv"
 files="$files tb/ire_tb_pass.sv tb/ire_tb_model.sv tb/ire_tb.sv tb/cells/*.sv"
-files="$files rtl/*.sv rtl/macros/*.sv"
+files="$files rtl/*.sv tb/macros/*.sv"
 
 # Add the crossing checks, which reach inside the RTL and so stay out of the
 # sign-off bench of design.json
--- /dev/null
+++ b/tb/macros/fakeram7_64x28.sv
@@ -0,0 +1,44 @@
+// Model of fakeram7_64x28 with clock checks
+
+module fakeram7_64x28 (
+  input  logic        clk,
+  input  logic        ce_in,
+  input  logic        we_in,
+  input  logic [5:0]  addr_in,
+  input  logic [27:0] wd_in,
+  output logic [27:0] rd_out
+);
+
+  logic [27:0] memory [64];
+
+  // A write leaves the read data as it was
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end else begin
+        rd_out <= memory[addr_in];
+      end
+    end
+  end
+
+  // Count the port's edges from one fall of clk_core to the next, against
+  // the enables taken at the first fall. The enables come from registers,
+  // so they hold from the middle of a cycle to the edge that ends it.
+  int   edges = 0;
+  logic used = 1'b0;
+  logic written = 1'b0;
+
+  always @(posedge clk) begin
+    edges++;
+  end
+
+  always @(negedge ire_tb_pkg::core_clock) begin
+    ire_tb_pkg::check_port_clock($sformatf("%m.clk"), edges, used);
+    ire_tb_pkg::take_group_use($sformatf("%m.clk"), used, written);
+    edges = 0;
+    used = ce_in;
+    written = we_in;
+  end
+
+endmodule
--- /dev/null
+++ b/tb/macros/fakeregfile_128x64.sv
@@ -0,0 +1,55 @@
+// Model of fakeregfile_128x64 with clock checks
+
+module fakeregfile_128x64 (
+  input  logic        rclk,
+  input  logic        ren_in,
+  input  logic [6:0]  raddr_in,
+  output logic [63:0] rdata_out,
+  input  logic        wclk,
+  input  logic        wen_in,
+  input  logic [6:0]  waddr_in,
+  input  logic [63:0] wdata_in,
+  input  logic [63:0] wmask_in
+);
+
+  logic [63:0] memory [128];
+
+  // A read of an address written at the same edge returns the old word
+  always_ff @(posedge rclk) begin
+    if (ren_in) begin
+      rdata_out <= memory[raddr_in];
+    end
+  end
+
+  always_ff @(posedge wclk) begin
+    if (wen_in) begin
+      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+    end
+  end
+
+  // Count each port's edges from one fall of clk_core to the next, against
+  // its enable taken at the first fall. The enables come from registers, so
+  // they hold from the middle of a cycle to the edge that ends it.
+  int   read_edges = 0;
+  int   write_edges = 0;
+  logic read_used = 1'b0;
+  logic write_used = 1'b0;
+
+  always @(posedge rclk) begin
+    read_edges++;
+  end
+
+  always @(posedge wclk) begin
+    write_edges++;
+  end
+
+  always @(negedge ire_tb_pkg::core_clock) begin
+    ire_tb_pkg::check_port_clock($sformatf("%m.rclk"), read_edges, read_used);
+    ire_tb_pkg::check_port_clock($sformatf("%m.wclk"), write_edges, write_used);
+    read_edges = 0;
+    write_edges = 0;
+    read_used = ren_in;
+    write_used = wen_in;
+  end
+
+endmodule
