--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -415,6 +415,11 @@
     if (resp != RESP_OKAY) begin
       fail($sformatf("write of %08h to %03h did not end OKAY", data, address));
     end
+
+    // Let the reference follow each clear of the dropped-beat status
+    if (address == REG_INT_STATUS && data[1]) begin
+      u_model.clear_drop_status();
+    end
   endtask
 
   task automatic bus_read(logic [11:0] address, output logic [31:0] data);
@@ -1806,7 +1811,8 @@
       REG_INT_ENABLE: value = shadow_int_enable;
       REG_CREDIT:     value = CREDITS;
       REG_DROP_IRQ_MASK: value = shadow_drop_irq_mask;
-      12'h00C, 12'h0FC, 12'h154, 12'h800, 12'hFFC: value = 32'h0;
+      REG_DROP_CAUSE: value = 32'(u_model.drop_cause);
+      12'h00C, 12'h0FC, 12'h800, 12'hFFC: value = 32'h0;
       default:        return 1'b0;
     endcase
     return 1'b1;
@@ -1831,7 +1837,7 @@
   task automatic bus_sequence(int length);
     logic [11:0] addresses [10] = '{REG_ID, REG_STATUS, REG_IRQ_ENABLE, REG_TIMEOUT,
                                     REG_GROUP_DATA, REG_INT_ENABLE, REG_CREDIT, 12'h00C,
-                                    REG_DROP_IRQ_MASK, 12'h154};
+                                    REG_DROP_IRQ_MASK, REG_DROP_CAUSE};
     logic [31:0] expected [$];
     bit          checked [$];
     bit          wide [$];
@@ -2111,7 +2117,7 @@
     bus_expect(12'h00C, 32'h0);
     bus_expect(12'h0FC, 32'h0);
     bus_expect(REG_DROP_IRQ_MASK, 32'(DROP_IRQ_MASK_RESET));
-    bus_expect(12'h154, 32'h0);
+    bus_expect(REG_DROP_CAUSE, 32'(u_model.drop_cause));
     bus_expect(12'h800, 32'h0);
     bus_expect(12'hFFC, 32'h0);
 
@@ -2218,7 +2224,8 @@
     // Read-only registers and unmapped addresses ignore writes
     note("read-only and unmapped addresses");
     readonly = '{REG_ID, REG_CREDIT, REG_TIME, REG_GROUP_READ, REG_ACCEPTED, REG_SENT_UP,
-                 REG_SENT_DOWN, REG_EXPIRED, REG_FREED, 12'h00C, 12'h154, 12'h800, 12'hFFC};
+                 REG_SENT_DOWN, REG_EXPIRED, REG_FREED, REG_DROP_CAUSE, 12'h00C, 12'h800,
+                 12'hFFC};
     for (int index = 0; index < DROP_CLASSES; index++) begin
       readonly.push_back(REG_DROP_BASE + 12'(4 * index));
     end
@@ -2238,7 +2245,7 @@
     bus_expect(REG_EXPIRED, 32'h0);
     bus_expect(REG_FREED, 32'h0);
     bus_expect(12'h00C, 32'h0);
-    bus_expect(12'h154, 32'h0);
+    bus_expect(REG_DROP_CAUSE, 32'(u_model.drop_cause));
     bus_expect(12'h800, 32'h0);
     bus_expect(REG_DROP_IRQ_MASK, 32'h7F);
     bus_expect(REG_IRQ_ENABLE, 32'h0);
@@ -2895,7 +2902,6 @@
 
   task automatic clear_int_status();
     bus_write(REG_INT_STATUS, 32'h3);
-    u_model.drop_status = 1'b0;
     bus_expect(REG_INT_STATUS, 32'h0);
   endtask
 
@@ -3259,7 +3265,7 @@
     bus_expect(REG_DROP_IRQ_MASK, 32'h2A);
     bus_expect(REG_DROP_BASE + 12'(4 * DROP_MISMATCH), 32'h0);
     bus_expect(REG_ACCEPTED, 32'h0);
-    bus_expect(12'h154, 32'h0);
+    bus_expect(REG_DROP_CAUSE, 32'(u_model.drop_cause));
     write_drop_mask(DROP_IRQ_MASK_RESET);
 
     // Each class with its bit set alone and with its bit alone clear
@@ -3367,6 +3373,309 @@
     tick_enable = 1'b1;
   endtask
 
+  // Drop cause
+
+  localparam int CAUSE_STREAM_SLOT = 300;
+  localparam int CAUSE_STREAM_BEATS = 60;
+  localparam int CAUSE_RACE_STEPS = 40;
+  localparam int CAUSE_RACE_SWEEPS = 4;
+
+  // DROP_CAUSE and INT_STATUS against the reference
+  task automatic expect_cause(string what);
+    logic [31:0] data;
+    bus_read(REG_DROP_CAUSE, data);
+    check_value($sformatf("DROP_CAUSE %s", what), data, 32'(u_model.drop_cause));
+    bus_read(REG_INT_STATUS, data);
+    check_value($sformatf("INT_STATUS %s", what), data, {30'h0, u_model.drop_status, 1'b0});
+  endtask
+
+  task automatic cause_drop(int index);
+    offer(drop_header(index), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    if (u_model.last_drop != index) begin
+      fail($sformatf("the reference did not drop the beat meant for %s", drop_name(index)));
+    end
+  endtask
+
+  // Drops offered back to back, which the ingress must take in consecutive cycles
+  realtime cause_first_time;
+
+  task automatic cause_drops_back_to_back(int indices [$], int mode);
+    longint first_cycle;
+    foreach (indices[index]) begin
+      offer(drop_header(indices[index]), random_payload(OP_INT32_SUM), mode);
+      if (index == 0) begin
+        first_cycle = accept_cycle[$];
+        cause_first_time = last_accept_time;
+      end
+    end
+    if (accept_cycle[$] - first_cycle != longint'(indices.size() - 1)) begin
+      fail($sformatf("%0d drops took %0d cycles at the ingress", indices.size(),
+                     accept_cycle[$] - first_cycle + 1));
+    end
+  endtask
+
+  // Writes to DROP_CAUSE change nothing
+  task automatic cause_writes(string what);
+    int resp;
+    bus_write(REG_DROP_CAUSE, 32'hFFFF_FFFF);
+    bus_write(REG_DROP_CAUSE, 32'h0);
+    for (int lane = 0; lane < 4; lane++) begin
+      u_bus.write_sized(REG_DROP_CAUSE + 12'(lane), 3'd0, 32'hFFFF_FFFF, resp);
+    end
+    u_bus.write_sized(REG_DROP_CAUSE, 3'd1, 32'h0000_0000, resp);
+    expect_cause($sformatf("after writes to it %s", what));
+  endtask
+
+  // A clear of INT_STATUS bit 1 against two drops in consecutive cycles,
+  // the drops moved one engine cycle later each step. A drop in the clear's
+  // cycle reads as a drop just after it, so the only outcome that shows that
+  // cycle at the ports is the later drop in it and the earlier one just
+  // before it, which leaves the later drop's class in DROP_CAUSE. Sweeps
+  // repeat from other phases of the clocks until that outcome has been seen.
+  task automatic cause_clear_race(int opening, int earlier, int later);
+    int before_count;
+    int same_count;
+    int after_count;
+    int early_count;
+    int late_count;
+    int sweeps;
+
+    note($sformatf("INT_STATUS clears against %s and %s drops after a %s drop, %0d steps a sweep",
+                   drop_name(earlier), drop_name(later), drop_name(opening), CAUSE_RACE_STEPS));
+    before_count = 0;
+    same_count = 0;
+    after_count = 0;
+    early_count = 0;
+    late_count = 0;
+    sweeps = 0;
+    while (same_count == 0 && sweeps < CAUSE_RACE_SWEEPS) begin
+      sweeps++;
+      bus_cycles(sweeps);
+      for (int step = 0; step < CAUSE_RACE_STEPS; step++) begin
+        int resp;
+        logic [31:0] status;
+        logic [31:0] cause;
+        realtime present_time;
+        realtime okay_time;
+        realtime later_time;
+        bit cleared;
+        bit recorded;
+
+        // Start from an opening drop that set the status
+        clear_int_status();
+        cause_drop(opening);
+        core_cycles(16);
+
+        // Clear from a fixed hclk edge and drop step cycles after it
+        @(posedge hclk);
+        fork
+          begin
+            bus_cycles(RACE_LEAD_CYCLES);
+            u_bus.write(REG_INT_STATUS, 32'h2, resp);
+            present_time = u_bus.result_present_time[0];
+            okay_time = u_bus.result_response_time[0];
+          end
+          begin
+            core_cycles(step);
+            cause_drops_back_to_back('{earlier, later}, APPLY_NONE);
+            later_time = last_accept_time;
+          end
+        join
+        if (resp != RESP_OKAY) begin
+          fail("INT_STATUS clear against drops did not end OKAY");
+        end
+        u_model.drops[earlier]++;
+        u_model.drops[later]++;
+        core_cycles(16);
+        bus_read(REG_INT_STATUS, status);
+        bus_read(REG_DROP_CAUSE, cause);
+
+        // Both drops before the clear, the later one in its cycle, or the earlier one at or after it
+        cleared = 1'b0;
+        recorded = 1'b0;
+        if (status == 32'h0 && cause == 32'h0) begin
+          before_count++;
+          cleared = 1'b1;
+        end else if (status == 32'h2 && cause == 32'(later)) begin
+          same_count++;
+        end else if (status == 32'h2 && cause == 32'(8 | earlier)) begin
+          after_count++;
+          recorded = 1'b1;
+        end else begin
+          fail($sformatf("step %0d: INT_STATUS %08h and DROP_CAUSE %08h after a clear against %s and %s drops",
+                         step, status, cause, drop_name(earlier), drop_name(later)));
+        end
+
+        // A drop accepted before the write's address phase is cleared, and
+        // one accepted after its OKAY is recorded after the clear
+        if (later_time < present_time) begin
+          early_count++;
+          if (!cleared) begin
+            fail($sformatf("step %0d: drops accepted %0.3f ns before the clear's address phase were not cleared",
+                           step, present_time - later_time));
+          end
+        end else if (cause_first_time < present_time && recorded) begin
+          fail($sformatf("step %0d: a drop accepted %0.3f ns before the clear's address phase was recorded after it",
+                         step, present_time - cause_first_time));
+        end
+        if (cause_first_time > okay_time) begin
+          late_count++;
+          if (!recorded) begin
+            fail($sformatf("step %0d: drops accepted %0.3f ns after the clear's OKAY were cleared",
+                           step, cause_first_time - okay_time));
+          end
+        end else if (later_time > okay_time && cleared) begin
+          fail($sformatf("step %0d: a drop accepted %0.3f ns after the clear's OKAY was cleared",
+                         step, later_time - okay_time));
+        end
+        u_model.drop_status = status[1];
+        u_model.drop_cause = cause[3:0];
+      end
+    end
+    note($sformatf("%0d sweeps: %0d steps with both drops before the clear, %0d with the later one in its cycle, %0d with the earlier one at or after it",
+                   sweeps, before_count, same_count, after_count));
+    note($sformatf("%0d steps with both drops accepted before the clear's address phase, %0d with both after its OKAY",
+                   early_count, late_count));
+    if (before_count == 0 || same_count == 0 || after_count == 0) begin
+      fail("the sweeps must have drops before the clear, in its cycle and after it");
+    end
+    if (early_count == 0 || late_count == 0) begin
+      fail("the sweeps must have drops accepted before the clear's address phase and after its OKAY");
+    end
+  endtask
+
+  task automatic run_drop_cause();
+    int resp;
+    tick_enable = 1'b0;
+
+    // Start from an empty engine, between two clk_core edges as in drop_mask
+    core_cycles(1);
+    #(core_period / 2.0);
+    core_reset_pulse(CORE_RESET_NS);
+    wait_engine_ready();
+    bus_write(REG_STATUS, 32'h2);
+
+    note("DROP_CAUSE reset value and writes");
+    expect_cause("after rst_core_n");
+    cause_writes("after rst_core_n");
+    setup_drop_slots();
+    expect_cause("after the slots were set up");
+
+    // Each class as the first drop, kept over later drops of other classes
+    note("first cause of each class, then later drops");
+    for (int index = 0; index < DROP_CLASSES; index++) begin
+      clear_int_status();
+      expect_cause($sformatf("after a clear with no drop, before the %s drop", drop_name(index)));
+      cause_drop(index);
+      core_cycles(16);
+      expect_cause($sformatf("after a first %s drop", drop_name(index)));
+      cause_drop((index + 3) % DROP_CLASSES);
+      core_cycles(16);
+      expect_cause($sformatf("after a second drop, of %s", drop_name((index + 3) % DROP_CLASSES)));
+      cause_drop((index + 5) % DROP_CLASSES);
+      core_cycles(16);
+      expect_cause($sformatf("after a third drop, of %s", drop_name((index + 5) % DROP_CLASSES)));
+    end
+    cause_writes("with bit 3 set");
+
+    // Drops in consecutive cycles, from a clear status and onto a set one
+    note("drops in consecutive cycles");
+    clear_int_status();
+    cause_drops_back_to_back('{DROP_MISMATCH, DROP_CHILD, DROP_EXPIRED}, APPLY_MODEL);
+    core_cycles(16);
+    expect_cause("after MISMATCH, CHILD and EXPIRED drops in consecutive cycles");
+    clear_int_status();
+    cause_drops_back_to_back('{DROP_EXPIRED, DROP_REPEAT}, APPLY_MODEL);
+    core_cycles(16);
+    expect_cause("after EXPIRED and REPEAT drops in consecutive cycles");
+    cause_drops_back_to_back('{DROP_GROUP, DROP_OP}, APPLY_MODEL);
+    core_cycles(16);
+    expect_cause("after GROUP and OP drops in consecutive cycles onto a set status");
+
+    // A masked class changes nothing, with the status clear and set
+    note("masked drops");
+    for (int index = 0; index < DROP_CLASSES; index++) begin
+      int enabled_index;
+      enabled_index = (index + 2) % DROP_CLASSES;
+      write_drop_mask(7'h7F & ~(7'h1 << index));
+      clear_int_status();
+      cause_drop(index);
+      core_cycles(16);
+      expect_cause($sformatf("after a masked %s drop with INT_STATUS bit 1 clear", drop_name(index)));
+      cause_drop(enabled_index);
+      core_cycles(16);
+      expect_cause($sformatf("after an enabled %s drop that followed a masked one",
+                             drop_name(enabled_index)));
+      cause_drop(index);
+      core_cycles(16);
+      expect_cause($sformatf("after a masked %s drop with INT_STATUS bit 1 set", drop_name(index)));
+    end
+    write_drop_mask(7'h00);
+    clear_int_status();
+    cause_drops_back_to_back('{DROP_EXPIRED, DROP_MISMATCH}, APPLY_MODEL);
+    core_cycles(16);
+    expect_cause("after drops with every class masked");
+    write_drop_mask(DROP_IRQ_MASK_RESET);
+
+    // A clear with no drop, in the middle of a stream of accepted beats
+    note("INT_STATUS clear during accepted beats");
+    clear_int_status();
+    cause_drop(DROP_OP);
+    core_cycles(16);
+    begin
+      realtime first_time;
+      realtime okay_time;
+      fork
+        begin
+          for (int index = 0; index < CAUSE_STREAM_BEATS; index++) begin
+            offer(ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(CAUSE_STREAM_SLOT + index),
+                                 4'd0, 41'h0), random_payload(OP_INT32_SUM), APPLY_MODEL);
+            if (index == 0) begin
+              first_time = last_accept_time;
+            end
+          end
+        end
+        begin
+          core_cycles(8);
+          u_bus.write(REG_INT_STATUS, 32'h2, resp);
+          okay_time = u_bus.result_response_time[0];
+          u_model.clear_drop_status();
+        end
+      join
+      if (u_bus.result_present_time[0] < first_time || okay_time > last_accept_time) begin
+        fail("the INT_STATUS clear did not fall inside the stream of accepted beats");
+      end
+    end
+    core_cycles(16);
+    expect_cause("after a clear during accepted beats");
+
+    // Clears in the cycle of a drop
+    note("INT_STATUS clears in the cycle of a drop");
+    cause_clear_race(DROP_CHILD, DROP_MISMATCH, DROP_EXPIRED);
+    cause_clear_race(DROP_RELEASE, DROP_EXPIRED, DROP_REPEAT);
+    check_counters();
+
+    // hresetn and rst_pkt_n alone leave the register, rst_core_n clears it
+    note("DROP_CAUSE across each reset alone");
+    clear_int_status();
+    cause_drop(DROP_MISMATCH);
+    cause_drop(DROP_CHILD);
+    core_cycles(16);
+    expect_cause("before the resets");
+    bus_reset_pulse(BUS_RESET_NS);
+    expect_cause("after hresetn alone");
+    pkt_reset_pulse(PKT_RESET_NS);
+    expect_cause("after rst_pkt_n alone");
+    check_counters();
+    core_cycles(1);
+    #(core_period / 2.0);
+    core_reset_pulse(CORE_RESET_NS);
+    wait_engine_ready();
+    bus_write(REG_STATUS, 32'h2);
+    expect_cause("after rst_core_n");
+    tick_enable = 1'b1;
+  endtask
+
   // Verdict
 
   initial begin
@@ -3418,6 +3727,7 @@
         "random":      run_random();
         "misuse":      run_misuse();
         "drop_mask":   run_drop_mask();
+        "drop_cause":  run_drop_cause();
         default:       fail($sformatf("unknown run %s", test));
       endcase
     end
--- a/tb/ire_tb_model.sv
+++ b/tb/ire_tb_model.sv
@@ -22,9 +22,10 @@
   longint sent_down;
   int     last_drop;
 
-  // Dropped-beat status as the mask lets each drop set it
+  // Dropped-beat status and its cause, as the mask lets each drop set them
   logic [6:0] drop_irq_mask;
   bit         drop_status;
+  logic [3:0] drop_cause;
 
   initial begin
     clear();
@@ -46,7 +47,12 @@
     sent_down = 0;
     last_drop = -1;
     drop_irq_mask = DROP_IRQ_MASK_RESET;
+    clear_drop_status();
+  endfunction
+
+  function automatic void clear_drop_status();
     drop_status = 1'b0;
+    drop_cause = 4'h0;
   endfunction
 
   function automatic void free_slot(int index);
@@ -72,6 +78,7 @@
     drops[index]++;
     last_drop = index;
     if (drop_irq_mask[index]) begin
+      drop_cause = drop_status ? {1'b1, drop_cause[2:0]} : {1'b0, 3'(index)};
       drop_status = 1'b1;
     end
   endfunction
--- a/tb/ire_tb_pkg.sv
+++ b/tb/ire_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] REG_SENT_DOWN     = 12'h148;
   localparam logic [11:0] REG_EXPIRED       = 12'h14C;
   localparam logic [11:0] REG_FREED         = 12'h150;
+  localparam logic [11:0] REG_DROP_CAUSE    = 12'h154;
 
   localparam logic [31:0] ID_VALUE = 32'h4952_4501;
   localparam int          CREDITS  = 16;
