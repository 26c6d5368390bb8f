--- a/rtl/ire.sv
+++ b/rtl/ire.sv
@@ -235,6 +235,7 @@
   ire_group_table u_group_table (
     .clk              (clk_core),
     .rst              (rst_core),
+    .scan_en          (scan_en),
     .sweeping         (sweeping),
     .sweep_index      (sweep_index),
     .issue_group_read (issue_group_read),
@@ -250,6 +251,7 @@
   ire_slot_table u_slot_table (
     .clk          (clk_core),
     .rst          (rst_core),
+    .scan_en      (scan_en),
     .sweeping     (sweeping),
     .sweep_index  (sweep_index),
     .issue        (issue),
--- a/rtl/ire_accum.sv
+++ b/rtl/ire_accum.sv
@@ -190,6 +190,7 @@
 
       ire_sram_2p u_macro (
         .clk           (clk),
+        .test_enable   (scan_en),
         .read_enable   (read_valid & (read_slot[1:0] == bank)),
         .read_address  (read_slot[8:2]),
         .read_data     (macro_data[bank][column]),
--- a/rtl/ire_group_table.sv
+++ b/rtl/ire_group_table.sv
@@ -3,6 +3,7 @@
 module ire_group_table (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
   input  logic        sweeping,
   input  logic [6:0]  sweep_index,
 
@@ -44,6 +45,7 @@
 
   ire_sram_1p u_macro (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (enable),
     .write_enable (write_enable),
     .address      (address),
--- a/rtl/ire_slot_table.sv
+++ b/rtl/ire_slot_table.sv
@@ -3,6 +3,7 @@
 module ire_slot_table (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
   output logic             sweeping,
   output logic [6:0]       sweep_index,
 
@@ -129,6 +130,7 @@
 
     ire_sram_2p u_bank (
       .clk           (clk),
+      .test_enable   (scan_en),
       .read_enable   (read_enable[bank]),
       .read_address  (read_address[bank]),
       .read_data     (bank_data[bank]),
--- a/rtl/ire_sram_1p.sv
+++ b/rtl/ire_sram_1p.sv
@@ -2,6 +2,7 @@
 
 module ire_sram_1p (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [5:0]  address,
@@ -9,8 +10,20 @@
   output logic [27:0] read_data
 );
 
+  logic macro_clk;
+
+  // The clock runs only in the cycles that the port is used. The macro
+  // holds its read data and its words between enabled edges, so an edge
+  // without the enable changes nothing. Shift mode opens the gate.
+  ire_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_64x28 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
--- a/rtl/ire_sram_2p.sv
+++ b/rtl/ire_sram_2p.sv
@@ -2,6 +2,7 @@
 
 module ire_sram_2p (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,12 +11,33 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Each port's clock runs only in the cycles that it reads or writes. The
+  // macro holds its read data and its words between the edges of its own
+  // port, so a clock edge without its enable changes nothing, and the gates
+  // save the clock pins' energy in every idle cycle. Shift mode opens both.
+  ire_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gclk        (read_clk)
+  );
+
+  ire_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gclk        (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
