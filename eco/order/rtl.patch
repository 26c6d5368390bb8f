--- a/rtl/ire.sv
+++ b/rtl/ire.sv
@@ -180,6 +180,15 @@
   logic [2:0]       event_class;
   logic             event_expire;
   logic             event_free;
+  logic [6:0]       event_mask;
+  logic             event_cleared;
+
+  logic [6:0]       drop_mask;
+  logic             drop_clear;
+  logic [6:0]       r_mask;
+  logic             r_cleared;
+  logic             r_copied;
+  logic [27:0]      r_copy;
 
   // Issue beats and expire operations
   ire_ingress #(
@@ -200,6 +209,11 @@
     .expire_issue     (expire_issue),
     .release_unsent   (event_unsent),
     .release_granted  (grant),
+    .drop_mask        (drop_mask),
+    .drop_clear       (drop_clear),
+    .table_capture    (table_write),
+    .table_index      (table_index),
+    .group_entry      (group_entry),
     .issue            (issue),
     .issue_slot       (issue_slot),
     .claim            (claim),
@@ -212,7 +226,11 @@
     .r_group          (r_group),
     .r_slot           (r_slot),
     .r_child          (r_child),
-    .r_payload        (r_payload)
+    .r_payload        (r_payload),
+    .r_mask           (r_mask),
+    .r_cleared        (r_cleared),
+    .r_copied         (r_copied),
+    .r_copy           (r_copy)
   );
 
   ire_timeout u_timeout (
@@ -266,6 +284,11 @@
     .r_slot       (r_slot),
     .r_child      (r_child),
     .group_entry  (group_entry),
+    .r_mask       (r_mask),
+    .r_cleared    (r_cleared),
+    .r_copied     (r_copied),
+    .r_copy       (r_copy),
+    .drop_clear   (drop_clear),
     .time_us      (time_us),
     .timeout      (timeout),
     .u_beat       (u_beat),
@@ -280,6 +303,8 @@
     .event_accept (event_accept),
     .event_drop   (event_drop),
     .event_class  (event_class),
+    .event_mask   (event_mask),
+    .event_cleared (event_cleared),
     .event_expire (event_expire),
     .event_free   (event_free)
   );
@@ -349,11 +374,15 @@
     .table_index     (table_index),
     .table_data      (table_data),
     .group_entry     (group_entry),
+    .drop_mask       (drop_mask),
+    .drop_clear      (drop_clear),
     .credits         (credits),
     .time_us         (time_us),
     .event_accept    (event_accept),
     .event_drop      (event_drop),
     .event_class     (event_class),
+    .event_mask      (event_mask),
+    .event_cleared   (event_cleared),
     .event_expire    (event_expire),
     .event_free      (event_free),
     .event_sent_up   (sent_up),
--- a/rtl/ire_ingress.sv
+++ b/rtl/ire_ingress.sv
@@ -22,6 +22,12 @@
   input  logic         release_unsent,
   input  logic         release_granted,
 
+  input  logic [6:0]   drop_mask,
+  input  logic         drop_clear,
+  input  logic         table_capture,
+  input  logic [5:0]   table_index,
+  input  logic [27:0]  group_entry,
+
   output logic         issue,
   output logic [8:0]   issue_slot,
   output logic [3:0]   claim,
@@ -35,7 +41,11 @@
   output logic [5:0]   r_group,
   output logic [8:0]   r_slot,
   output logic [3:0]   r_child,
-  output logic [255:0] r_payload
+  output logic [255:0] r_payload,
+  output logic [6:0]   r_mask,
+  output logic         r_cleared,
+  output logic         r_copied,
+  output logic [27:0]  r_copy
 );
 
   logic         head_valid;
@@ -62,6 +72,17 @@
   logic [8:0]   head_slot;
   logic [3:0]   head_child;
 
+  logic [6:0]   head_mask;
+  logic         head_cleared;
+  logic         head_copied;
+  logic [27:0]  head_copy;
+  logic         head_capture;
+  logic [6:0]   spare_mask;
+  logic         spare_cleared;
+  logic         spare_copied;
+  logic [27:0]  spare_copy;
+  logic         spare_capture;
+
   logic         allowed;
   logic         interval_open;
   logic         beat_hazard;
@@ -147,15 +168,55 @@
     if (head_from_spare) begin
       head_header  <= spare_header;
       head_payload <= spare_payload;
+      head_mask    <= spare_mask;
     end else begin
       head_header  <= in_header;
       head_payload <= in_payload;
+      head_mask    <= drop_mask;
     end
   end
 
   always_ff @(posedge gclk_spare) begin
     spare_header  <= in_header;
     spare_payload <= in_payload;
+    spare_mask    <= drop_mask;
+  end
+
+  // Keep what a held beat must see of the registers
+  // A beat keeps DROP_IRQ_MASK as it stood at its acceptance, and is marked
+  // cleared by a write that clears INT_STATUS bit 1 after it. A group write
+  // command reads the old entry in the cycle before its write, and a held
+  // contribution to that group keeps it, so a beat that waits behind the
+  // egress still meets the registers as they were when it was taken.
+  assign head_capture  = table_capture & ~head_kind & (head_group == table_index) & ~head_copied;
+  assign spare_capture = table_capture & ~spare_header[0] & (spare_header[9:4] == table_index) & ~spare_copied;
+
+  always_ff @(posedge clk) begin
+    if (head_load) begin
+      head_cleared <= head_from_spare & (spare_cleared | drop_clear);
+      head_copied  <= head_from_spare & (spare_copied | spare_capture);
+    end else begin
+      head_cleared <= head_cleared | drop_clear;
+      head_copied  <= head_copied | head_capture;
+    end
+    if (spare_load) begin
+      spare_cleared <= 1'b0;
+      spare_copied  <= 1'b0;
+    end else begin
+      spare_cleared <= spare_cleared | drop_clear;
+      spare_copied  <= spare_copied | spare_capture;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (head_load && head_from_spare) begin
+      head_copy <= spare_capture ? group_entry : spare_copy;
+    end else if (head_capture) begin
+      head_copy <= group_entry;
+    end
+    if (spare_capture) begin
+      spare_copy <= group_entry;
+    end
   end
 
   // Reserve an egress entry at issue
@@ -183,6 +244,9 @@
     r_group  <= head_group;
     r_slot   <= issue_slot;
     r_child  <= head_child;
+    r_mask   <= head_mask;
+    r_cleared <= head_cleared | drop_clear;
+    r_copied <= head_copied;
   end
 
   ire_clock_gate u_gate_payload (
@@ -194,6 +258,7 @@
 
   always_ff @(posedge gclk_payload) begin
     r_payload <= head_payload;
+    r_copy    <= head_copy;
   end
 
   // Check the buffer and the reservation
--- a/rtl/ire_regs.sv
+++ b/rtl/ire_regs.sv
@@ -24,6 +24,8 @@
   output logic [5:0]  table_index,
   output logic [27:0] table_data,
   input  logic [27:0] group_entry,
+  output logic [6:0]  drop_mask,
+  output logic        drop_clear,
 
   input  logic [4:0]  credits,
   input  logic [13:0] time_us,
@@ -31,6 +33,8 @@
   input  logic        event_accept,
   input  logic        event_drop,
   input  logic [2:0]  event_class,
+  input  logic [6:0]  event_mask,
+  input  logic        event_cleared,
   input  logic        event_expire,
   input  logic        event_free,
   input  logic        event_sent_up,
@@ -60,8 +64,9 @@
   localparam logic [9:0] EXPIRED       = 10'h053;
   localparam logic [9:0] FREED         = 10'h054;
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     IDLE,
+    PRIOR,
     TABLE,
     READBACK,
     ANSWER
@@ -83,8 +88,8 @@
   logic [1:0]  int_status;
   logic [1:0]  int_enable;
   logic [1:0]  int_clear;
-  logic [6:0]  drop_mask;
   logic [7:0]  drop_select;
+  logic        drop_enabled;
 
   logic [6:0][31:0] drop_count;
   logic [31:0] accepted_count;
@@ -135,12 +140,15 @@
       case (state)
         IDLE: begin
           if (serve && xwrite && word == GROUP_CMD) begin
-            state <= TABLE;
+            state <= merged[8] ? PRIOR : TABLE;
           end else if (serve) begin
             state <= ANSWER;
             xack  <= 1'b1;
           end
         end
+        PRIOR: begin
+          state <= TABLE;
+        end
         TABLE: begin
           state <= READBACK;
         end
@@ -148,7 +156,7 @@
           state <= ANSWER;
           xack  <= 1'b1;
         end
-        ANSWER: begin
+        default: begin
           if (!request) begin
             state <= IDLE;
             xack  <= 1'b0;
@@ -158,8 +166,9 @@
     end
   end
 
-  assign table_request = state == TABLE;
-  assign table_write   = command_write;
+  // Read the old entry before a write, for the beats that the ingress holds
+  assign table_request = state == PRIOR || state == TABLE;
+  assign table_write   = command_write && state == TABLE;
   assign table_index   = command_index;
 
   // Select the read data
@@ -225,17 +234,20 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       group_read <= '0;
-    end else if (state == READBACK && !table_write) begin
+    end else if (state == READBACK && !command_write) begin
       group_read <= group_entry;
     end
   end
 
   // Set and clear the interrupt status
-  // A bit set in the cycle of a clearing write stays set. A drop takes the
-  // mask as it stood before a write at the same edge. Class 7 never drops,
-  // so its select reads 0.
-  assign drop_select = {1'b0, drop_mask};
-  assign int_clear = (write && word == INT_STATUS && xstrb[0]) ? xwdata[1:0] : 2'b00;
+  // A drop is judged by the mask that its beat took at acceptance. A clear of
+  // bit 1 takes the drops of every beat accepted before its edge, the one
+  // recorded at that edge among them, while an expiry at the clearing edge
+  // stays set. Class 7 never drops, so its select reads 0.
+  assign drop_select = {1'b0, event_mask};
+  assign int_clear   = (write && word == INT_STATUS && xstrb[0]) ? xwdata[1:0] : 2'b00;
+  assign drop_clear  = int_clear[1];
+  assign drop_enabled = event_drop & drop_select[event_class] & ~event_cleared;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -243,7 +255,7 @@
       core_irq   <= 1'b0;
       core_busy  <= 1'b1;
     end else begin
-      int_status <= (int_status & ~int_clear) | {event_drop & drop_select[event_class], event_expire};
+      int_status <= (int_status & ~int_clear) | {drop_enabled & ~drop_clear, event_expire};
       core_irq   <= (int_status & int_enable) != 2'b00;
       core_busy  <= sweeping;
     end
--- a/rtl/ire_slot_table.sv
+++ b/rtl/ire_slot_table.sv
@@ -21,6 +21,11 @@
   input  logic [8:0]       r_slot,
   input  logic [3:0]       r_child,
   input  logic [27:0]      group_entry,
+  input  logic [6:0]       r_mask,
+  input  logic             r_cleared,
+  input  logic             r_copied,
+  input  logic [27:0]      r_copy,
+  input  logic             drop_clear,
 
   input  logic [13:0]      time_us,
   input  logic [13:0]      timeout,
@@ -38,6 +43,8 @@
   output logic             event_accept,
   output logic             event_drop,
   output logic [2:0]       event_class,
+  output logic [6:0]       event_mask,
+  output logic             event_cleared,
   output logic             event_expire,
   output logic             event_free
 );
@@ -100,6 +107,8 @@
   logic [2:0]       u_op;
   logic [5:0]       u_group;
   logic [3:0]       u_child;
+  logic [6:0]       u_mask;
+  logic             u_cleared;
   slot_entry_t      slot_fields;
   /* verilator lint_off UNUSEDSIGNAL */
   group_entry_t     group_fields;
@@ -179,7 +188,9 @@
     u_slot   <= r_slot;
     u_child  <= r_child;
     slot_fields  <= r_entry;
-    group_fields <= group_entry;
+    group_fields <= r_copied ? r_copy : group_entry;
+    u_mask       <= r_mask;
+    u_cleared    <= r_cleared | drop_clear;
   end
 
   // Apply the slot protocol
@@ -343,7 +354,9 @@
   end
 
   always_ff @(posedge clk) begin
-    event_class <= drop_class;
+    event_class   <= drop_class;
+    event_mask    <= u_mask;
+    event_cleared <= u_cleared | drop_clear;
   end
 
   // Check that the sweep owns the table
