--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -485,14 +485,16 @@
   int           offers_taken = 0;
   bit           trace_ingress = 1'b0;
 
+  // Offer waits on the shared counters alone, since a wait that names a
+  // local variable costs the simulator one trigger in every place that calls
+  // the task, and these slowed every run. A run offers from one process at a
+  // time, so the beat posted last is this one.
   task automatic offer(logic [63:0] header, logic [255:0] payload, int mode);
-    int ticket;
     offer_header = header;
     offer_payload = payload;
     offer_mode = mode;
     offers_posted++;
-    ticket = offers_posted;
-    wait (offers_taken == ticket);
+    wait (offers_taken == offers_posted);
   endtask
 
   // The model sees each beat in the order of acceptance, which is the order
@@ -1728,6 +1730,7 @@
     bus_write(REG_INT_ENABLE, 32'h3);
     bus_write(REG_IRQ_ENABLE, 32'h3);
     bus_write(REG_TIMEOUT, 32'h1234);
+    bus_write(REG_DROP_IRQ_MASK, 32'h15);
     core_cycles($urandom_range(50, 300));
     #(random_ns(0.0, 4.0));
     core_reset_fall();
@@ -1759,6 +1762,7 @@
     bus_expect(REG_IRQ_ENABLE, 32'h0);
     bus_expect(REG_TIMEOUT, 32'h0);
     bus_expect(REG_INT_ENABLE, 32'h0);
+    bus_expect(REG_DROP_IRQ_MASK, 32'(DROP_IRQ_MASK_RESET));
     bus_expect(REG_CREDIT, CREDITS);
     check_counters();
     for (int index = 0; index < 4; index++) begin
@@ -1782,6 +1786,7 @@
   logic [31:0] shadow_timeout;
   logic [31:0] shadow_group_data;
   logic [31:0] shadow_int_enable;
+  logic [31:0] shadow_drop_irq_mask;
 
   function automatic logic [31:0] lane_mask(logic [11:0] address, logic [2:0] size);
     case (size)
@@ -1800,7 +1805,8 @@
       REG_GROUP_DATA: value = shadow_group_data;
       REG_INT_ENABLE: value = shadow_int_enable;
       REG_CREDIT:     value = CREDITS;
-      12'h00C, 12'h0FC, 12'h13C, 12'h154, 12'h800, 12'hFFC: value = 32'h0;
+      REG_DROP_IRQ_MASK: value = shadow_drop_irq_mask;
+      12'h00C, 12'h0FC, 12'h154, 12'h800, 12'hFFC: value = 32'h0;
       default:        return 1'b0;
     endcase
     return 1'b1;
@@ -1814,6 +1820,8 @@
       REG_TIMEOUT:    shadow_timeout = ((shadow_timeout & ~mask) | (data & mask)) & 32'h3FFF;
       REG_GROUP_DATA: shadow_group_data = ((shadow_group_data & ~mask) | (data & mask)) & 32'h0FFF_FFFF;
       REG_INT_ENABLE: shadow_int_enable = ((shadow_int_enable & ~mask) | (data & mask)) & 32'h3;
+      REG_DROP_IRQ_MASK:
+        shadow_drop_irq_mask = ((shadow_drop_irq_mask & ~mask) | (data & mask)) & 32'h7F;
       default: ;
     endcase
   endfunction
@@ -1823,7 +1831,7 @@
   task automatic bus_sequence(int length);
     logic [11:0] addresses [10] = '{REG_ID, REG_STATUS, REG_IRQ_ENABLE, REG_TIMEOUT,
                                     REG_GROUP_DATA, REG_INT_ENABLE, REG_CREDIT, 12'h00C,
-                                    12'h13C, 12'h154};
+                                    REG_DROP_IRQ_MASK, 12'h154};
     logic [31:0] expected [$];
     bit          checked [$];
     bit          wide [$];
@@ -2102,7 +2110,7 @@
     bus_expect(REG_FREED, 32'h0);
     bus_expect(12'h00C, 32'h0);
     bus_expect(12'h0FC, 32'h0);
-    bus_expect(12'h13C, 32'h0);
+    bus_expect(REG_DROP_IRQ_MASK, 32'(DROP_IRQ_MASK_RESET));
     bus_expect(12'h154, 32'h0);
     bus_expect(12'h800, 32'h0);
     bus_expect(12'hFFC, 32'h0);
@@ -2140,6 +2148,10 @@
     bus_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
     bus_expect(REG_INT_ENABLE, 32'h3);
     bus_write(REG_INT_ENABLE, 32'h0);
+    bus_write(REG_DROP_IRQ_MASK, 32'h0);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h0);
+    bus_write(REG_DROP_IRQ_MASK, 32'hFFFF_FFFF);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h7F);
     bus_write(REG_GROUP_CMD, 32'h0000_003F);
     bus_expect(REG_GROUP_CMD, 32'h3F);
     bus_expect(REG_GROUP_READ, 32'h0);
@@ -2206,8 +2218,7 @@
     // Read-only registers and unmapped addresses ignore writes
     note("read-only and unmapped addresses");
     readonly = '{REG_ID, REG_CREDIT, REG_TIME, REG_GROUP_READ, REG_ACCEPTED, REG_SENT_UP,
-                 REG_SENT_DOWN, REG_EXPIRED, REG_FREED, 12'h00C, 12'h13C, 12'h154, 12'h800,
-                 12'hFFC};
+                 REG_SENT_DOWN, REG_EXPIRED, REG_FREED, 12'h00C, 12'h154, 12'h800, 12'hFFC};
     for (int index = 0; index < DROP_CLASSES; index++) begin
       readonly.push_back(REG_DROP_BASE + 12'(4 * index));
     end
@@ -2227,8 +2238,9 @@
     bus_expect(REG_EXPIRED, 32'h0);
     bus_expect(REG_FREED, 32'h0);
     bus_expect(12'h00C, 32'h0);
-    bus_expect(12'h13C, 32'h0);
+    bus_expect(12'h154, 32'h0);
     bus_expect(12'h800, 32'h0);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h7F);
     bus_expect(REG_IRQ_ENABLE, 32'h0);
     bus_expect(REG_TIMEOUT, 32'h0);
     bus_expect(REG_INT_ENABLE, 32'h0);
@@ -2258,6 +2270,7 @@
     shadow_timeout = 32'h0;
     shadow_group_data = 32'h0;
     shadow_int_enable = 32'h0;
+    shadow_drop_irq_mask = 32'h7F;
     for (int round = 0; round < 6; round++) begin
       bus_sequence(40);
     end
@@ -2265,6 +2278,7 @@
     bus_write(REG_IRQ_ENABLE, 32'h0);
     bus_write(REG_TIMEOUT, 32'h0);
     bus_write(REG_INT_ENABLE, 32'h0);
+    bus_write(REG_DROP_IRQ_MASK, 32'(DROP_IRQ_MASK_RESET));
 
     // Dropped-beat interrupt through INT_STATUS, INT_ENABLE and IRQ_ENABLE
     note("dropped-beat interrupt");
@@ -2865,10 +2879,500 @@
     misuse_early_reuse();
   endtask
 
+  // Drop-interrupt mask
+
+  localparam int MASK_GROUP   = 30;
+  localparam int MASK_OTHER   = 31;
+  localparam int MASK_INVALID = 32;
+  localparam int FREE_SLOT    = 120;
+  localparam int OPEN_SLOT    = 121;
+  localparam int EXPIRED_SLOT = 122;
+
+  task automatic write_drop_mask(logic [6:0] mask);
+    bus_write(REG_DROP_IRQ_MASK, 32'(mask));
+    u_model.drop_irq_mask = mask;
+  endtask
+
+  task automatic clear_int_status();
+    bus_write(REG_INT_STATUS, 32'h3);
+    u_model.drop_status = 1'b0;
+    bus_expect(REG_INT_STATUS, 32'h0);
+  endtask
+
+  // A beat that the slots set up below drop in the given class
+  function automatic logic [63:0] drop_header(int index);
+    case (index)
+      DROP_GROUP:    return ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_INVALID), 9'(FREE_SLOT), 4'd0, 41'h0);
+      DROP_CHILD:    return ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(FREE_SLOT), 4'd5, 41'h0);
+      DROP_REPEAT:   return ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(OPEN_SLOT), 4'd0, 41'h0);
+      DROP_OP:       return ingress_header(1'b0, OP_INT32_MAX, 6'(MASK_GROUP), 9'(OPEN_SLOT), 4'd1, 41'h0);
+      DROP_RELEASE:  return ingress_header(1'b1, OP_INT32_SUM, 6'(MASK_GROUP), 9'(FREE_SLOT), 4'd0, 41'h0);
+      DROP_EXPIRED:  return ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(EXPIRED_SLOT), 4'd1, 41'h0);
+      default:       return ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_OTHER), 9'(OPEN_SLOT), 4'd1, 41'h0);
+    endcase
+  endfunction
+
+  // One free, one collecting and one expired slot, with the time base held
+  task automatic setup_drop_slots();
+    logic [31:0] data;
+    int polls;
+    program_group(MASK_GROUP, group_entry(16'h0003, 6'd5, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
+    program_group(MASK_OTHER, group_entry(16'h0003, 6'd6, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
+    program_group(MASK_INVALID, group_entry(16'h0003, 6'd7, 1'b0, 1'b0, OP_INT32_SUM, 1'b0));
+
+    // Expire one slot, then stop the scanner so that it stays expired
+    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(EXPIRED_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    bus_write(REG_TIMEOUT, 32'd2);
+    tick_pulses = 2;
+    polls = 0;
+    do begin
+      bus_read(REG_EXPIRED, data);
+      polls++;
+    end while (data == 0 && polls < 200);
+    bus_write(REG_TIMEOUT, 32'd0);
+    check_value("EXPIRED after the setup", data, 32'h1);
+    u_model.slot_state[EXPIRED_SLOT] = SLOT_EXPIRED;
+
+    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(MASK_GROUP), 9'(OPEN_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    core_cycles(16);
+    clear_int_status();
+  endtask
+
+  // Watch irq stay low for a number of hclk cycles
+  task automatic expect_irq_low(int cycles, string what);
+    for (int index = 0; index < cycles; index++) begin
+      @(posedge hclk);
+      if (irq !== 1'b0) begin
+        fail($sformatf("irq high %s", what));
+        return;
+      end
+    end
+  endtask
+
+  // One drop of a class, judged by the mask that stands
+  task automatic mask_one_drop(int index, logic [6:0] mask);
+    string what;
+    logic [31:0] data;
+    bit enabled;
+    what = $sformatf("%s drop with DROP_IRQ_MASK %02h", drop_name(index), mask);
+    enabled = mask[index];
+    if (mask != u_model.drop_irq_mask) begin
+      write_drop_mask(mask);
+    end
+    clear_int_status();
+    expect_irq(1'b0, 8, $sformatf("before the %s", what));
+    offer(drop_header(index), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    if (u_model.last_drop != index) begin
+      fail($sformatf("the reference did not drop the beat meant for %s", drop_name(index)));
+    end
+    if (u_model.drop_status != enabled) begin
+      fail($sformatf("the reference status is %0d after the %s", u_model.drop_status, what));
+    end
+    if (enabled) begin
+      expect_irq(1'b1, 16, $sformatf("after the %s", what));
+    end else begin
+      expect_irq_low(16, $sformatf("after the %s", what));
+    end
+    bus_read(REG_INT_STATUS, data);
+    check_value($sformatf("INT_STATUS after the %s", what), data, {30'h0, enabled, 1'b0});
+    bus_read(REG_STATUS, data);
+    check_value($sformatf("STATUS.core_irq after the %s", what), data & 32'h4, {29'h0, enabled, 2'b00});
+    bus_read(REG_DROP_BASE + 12'(4 * index), data);
+    check_value($sformatf("DROP_%s after the %s", drop_name(index), what), data,
+                32'(u_model.drops[index]));
+  endtask
+
+  // A mask write against one drop of a class, the drop moved one engine
+  // cycle further each step. Every step starts at an hclk edge, so the
+  // write's data phase stands at a fixed time and the beat moves later
+  // against it each step, whatever the phase of the two clocks.
+  localparam int RACE_LEAD_CYCLES = 3;
+  localparam int RACE_STEPS = 52;
+
+  task automatic mask_race(int index, logic [6:0] old_mask, logic [6:0] new_mask);
+    logic [31:0] old_status;
+    logic [31:0] new_status;
+    int first_new;
+    int old_count;
+    int early_count;
+    int late_count;
+    logic [31:0] count;
+
+    old_status = {30'h0, old_mask[index], 1'b0};
+    new_status = {30'h0, new_mask[index], 1'b0};
+    note($sformatf("DROP_IRQ_MASK write from %02h to %02h against %s drops, %0d steps",
+                   old_mask, new_mask, drop_name(index), RACE_STEPS));
+    if (old_status == new_status) begin
+      fail($sformatf("masks %02h and %02h treat %s drops alike", old_mask, new_mask,
+                     drop_name(index)));
+    end
+    first_new = -1;
+    old_count = 0;
+    early_count = 0;
+    late_count = 0;
+    clear_int_status();
+    for (int step = 0; step < RACE_STEPS; step++) begin
+      int resp;
+      int address_count;
+      longint data_cycle;
+      realtime present_time;
+      realtime okay_time;
+      realtime beat_time;
+      longint beat_cycle;
+      logic [31:0] status;
+      bit is_new;
+
+      write_drop_mask(old_mask);
+
+      // Write the new mask from a fixed hclk edge and offer the drop step cycles after it
+      @(posedge hclk);
+      address_count = u_bus.address_count;
+      data_cycle = 0;
+      fork
+        begin
+          bus_cycles(RACE_LEAD_CYCLES);
+          u_bus.write(REG_DROP_IRQ_MASK, 32'(new_mask), resp);
+          present_time = u_bus.result_present_time[0];
+          okay_time = u_bus.result_response_time[0];
+        end
+        begin
+          wait (u_bus.address_count != address_count);
+          data_cycle = cycle;
+        end
+        begin
+          core_cycles(step);
+          offer(drop_header(index), random_payload(OP_INT32_SUM), APPLY_NONE);
+          beat_time = last_accept_time;
+          beat_cycle = accept_cycle[$];
+        end
+      join
+      if (resp != RESP_OKAY) begin
+        fail("DROP_IRQ_MASK write against a drop did not end OKAY");
+      end
+      u_model.drop_irq_mask = new_mask;
+      u_model.drops[index]++;
+      core_cycles(16);
+
+      // The status follows one of the masks
+      bus_read(REG_INT_STATUS, status);
+      if (status != 32'h0) begin
+        bus_write(REG_INT_STATUS, 32'h3);
+      end
+      if (status != old_status && status != new_status) begin
+        fail($sformatf("step %0d: INT_STATUS %08h follows neither mask", step, status));
+        continue;
+      end
+      is_new = (status == new_status);
+
+      // A drop accepted before the write's address phase meets the old mask,
+      // and one accepted after its OKAY the new mask
+      if (beat_time < present_time) begin
+        early_count++;
+        if (is_new) begin
+          fail($sformatf("step %0d: a drop accepted %0.3f ns before the write's address phase met the new mask",
+                         step, present_time - beat_time));
+        end
+      end else if (beat_time > okay_time) begin
+        late_count++;
+        if (!is_new) begin
+          fail($sformatf("step %0d: a drop accepted %0.3f ns after the write's OKAY met the old mask",
+                         step, beat_time - okay_time));
+        end
+      end
+
+      // The drops switch from the old mask to the new one once
+      if (!is_new) begin
+        old_count++;
+        if (first_new >= 0) begin
+          fail($sformatf("step %0d: the drop met the old mask after step %0d met the new one",
+                         step, first_new));
+        end
+      end else if (first_new < 0) begin
+        first_new = step;
+        note($sformatf("first drop under the new mask at step %0d, %0d engine cycles into the write's data phase",
+                       step, beat_cycle - data_cycle));
+      end
+    end
+    note($sformatf("%0d drops met the old mask and %0d the new one", old_count,
+                   RACE_STEPS - old_count));
+    note($sformatf("%0d drops accepted before the write's address phase, %0d between it and the OKAY, %0d after the OKAY",
+                   early_count, RACE_STEPS - early_count - late_count, late_count));
+
+    // The counter counted every drop
+    bus_read(REG_DROP_BASE + 12'(4 * index), count);
+    check_value($sformatf("DROP_%s after the sweep", drop_name(index)), count,
+                32'(u_model.drops[index]));
+    if (old_count == 0 || first_new < 0) begin
+      fail($sformatf("the sweep had %0d drops under the old mask and %0d under the new; it must have both",
+                     old_count, RACE_STEPS - old_count));
+    end
+    if (early_count == 0 || late_count == 0) begin
+      fail($sformatf("the sweep had %0d drops before the address phase and %0d after the OKAY; it must have both",
+                     early_count, late_count));
+    end
+    write_drop_mask(old_mask);
+    clear_int_status();
+  endtask
+
+  // Writes while STATUS.core_busy reads 1 after rst_core_n. Each write
+  // stands between two STATUS reads that show the sweep, so every one of
+  // them must end ERROR.
+  task automatic mask_write_in_sweep();
+    logic [31:0] values [4] = '{32'h0000_0000, 32'h0000_0055, 32'hFFFF_FFFF, 32'h0000_002A};
+    logic [31:0] status;
+    logic [31:0] data;
+    int resp;
+    int errors_seen;
+
+    note("DROP_IRQ_MASK writes during the sweep after rst_core_n");
+    write_drop_mask(7'h15);
+    core_reset_pulse(CORE_RESET_NS);
+    errors_seen = 0;
+    bus_read(REG_STATUS, status);
+    foreach (values[index]) begin
+      if (!status[0]) begin
+        fail($sformatf("STATUS.core_busy read 0 before sweep write %0d; the bench meant it to fall in the sweep",
+                       index));
+        break;
+      end
+      u_bus.write(REG_DROP_IRQ_MASK, values[index], resp);
+      bus_read(REG_STATUS, status);
+      if (!status[0]) begin
+        fail($sformatf("STATUS.core_busy read 0 after sweep write %0d; the bench meant it to fall in the sweep",
+                       index));
+        break;
+      end
+      if (resp != RESP_ERROR) begin
+        fail($sformatf("DROP_IRQ_MASK write of %08h while STATUS.core_busy read 1 did not end ERROR",
+                       values[index]));
+      end else begin
+        errors_seen++;
+      end
+    end
+    wait_engine_ready();
+    bus_write(REG_STATUS, 32'h2);
+    bus_read(REG_DROP_IRQ_MASK, data);
+    check_value("DROP_IRQ_MASK after writes during the sweep", data, 32'(DROP_IRQ_MASK_RESET));
+    note($sformatf("%0d of %0d DROP_IRQ_MASK writes during the sweep ended ERROR", errors_seen,
+                   $size(values)));
+  endtask
+
+  // A mask write against a fall of rst_core_n, the fall moved later each
+  // step, from before the write's address phase to after its OKAY. The pin
+  // falls between two clk_core edges, as in the reset at the start of the run.
+  localparam int CROSSING_STEPS = 16;
+  localparam int CROSSING_STRIDE = 2;
+
+  task automatic mask_write_at_reset();
+    int waiting;
+    int waiting_errors;
+    int okays;
+    int errors_seen;
+
+    note($sformatf("DROP_IRQ_MASK write against a fall of rst_core_n, %0d steps", CROSSING_STEPS));
+    waiting = 0;
+    waiting_errors = 0;
+    okays = 0;
+    errors_seen = 0;
+    for (int step = 0; step < CROSSING_STEPS; step++) begin
+      int resp;
+      realtime fall_time;
+      logic [31:0] data;
+
+      write_drop_mask(7'h2A);
+      @(posedge hclk);
+      fork
+        u_bus.write(REG_DROP_IRQ_MASK, 32'h0000_0055, resp);
+        begin
+          core_cycles(1 + step * CROSSING_STRIDE);
+          #(core_period / 2.0);
+          fall_time = $realtime;
+          core_reset_pulse(CORE_RESET_NS);
+        end
+      join
+
+      // Count the writes that were in the crossing when the pin fell
+      if (resp == RESP_OKAY) begin
+        okays++;
+      end else if (resp == RESP_ERROR) begin
+        errors_seen++;
+      end else begin
+        fail($sformatf("step %0d: the DROP_IRQ_MASK write at rst_core_n ended neither OKAY nor ERROR",
+                       step));
+      end
+      if (u_bus.result_address_time[0] < fall_time && u_bus.result_response_time[0] > fall_time) begin
+        waiting++;
+        if (resp == RESP_ERROR) begin
+          waiting_errors++;
+        end
+      end
+
+      // Either way the sweep leaves the reset value
+      wait_engine_ready();
+      bus_write(REG_STATUS, 32'h2);
+      bus_read(REG_DROP_IRQ_MASK, data);
+      check_value($sformatf("DROP_IRQ_MASK after the sweep, step %0d", step), data,
+                  32'(DROP_IRQ_MASK_RESET));
+    end
+    note($sformatf("%0d writes ended OKAY and %0d ERROR; %0d were in the crossing at the fall, %0d of them ended ERROR",
+                   okays, errors_seen, waiting, waiting_errors));
+    if (waiting_errors == 0) begin
+      fail("no DROP_IRQ_MASK write was in the crossing when rst_core_n fell and ended ERROR");
+    end
+  endtask
+
+  task automatic run_drop_mask();
+    logic [31:0] data;
+    int resp;
+    tick_enable = 1'b0;
+
+    // Start from an empty engine, which the reference follows. The pin falls
+    // between two clk_core edges, since the reset watch above would count an
+    // edge at the same time as the fall.
+    core_cycles(1);
+    #(core_period / 2.0);
+    core_reset_pulse(CORE_RESET_NS);
+    wait_engine_ready();
+    bus_write(REG_STATUS, 32'h2);
+
+    note("DROP_IRQ_MASK reset value, bits and byte lanes");
+    bus_expect(REG_DROP_IRQ_MASK, 32'(DROP_IRQ_MASK_RESET));
+    bus_write(REG_DROP_IRQ_MASK, 32'hFFFF_FF80);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h0);
+    bus_write(REG_DROP_IRQ_MASK, 32'hFFFF_FFFF);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h7F);
+    u_bus.write_sized(REG_DROP_IRQ_MASK, 3'd0, 32'hFFFF_FF00, resp);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h0);
+    for (int lane = 1; lane < 4; lane++) begin
+      u_bus.write_sized(REG_DROP_IRQ_MASK + 12'(lane), 3'd0, 32'hFFFF_FFFF, resp);
+      bus_expect(REG_DROP_IRQ_MASK, 32'h0);
+    end
+    u_bus.write_sized(REG_DROP_IRQ_MASK + 2, 3'd1, 32'hFFFF_FFFF, resp);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h0);
+    u_bus.write_sized(REG_DROP_IRQ_MASK, 3'd1, 32'hFFFF_0055, resp);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h55);
+    u_bus.write_sized(REG_DROP_IRQ_MASK + 1, 3'd0, 32'h0000_0000, resp);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h55);
+    u_bus.write_sized(REG_DROP_IRQ_MASK, 3'd0, 32'h0000_00AA, resp);
+    bus_expect(REG_DROP_IRQ_MASK, 32'h2A);
+    bus_expect(REG_DROP_BASE + 12'(4 * DROP_MISMATCH), 32'h0);
+    bus_expect(REG_ACCEPTED, 32'h0);
+    bus_expect(12'h154, 32'h0);
+    write_drop_mask(DROP_IRQ_MASK_RESET);
+
+    // Each class with its bit set alone and with its bit alone clear
+    note("each drop class with its mask bit set and clear");
+    setup_drop_slots();
+    bus_write(REG_INT_ENABLE, 32'h2);
+    bus_write(REG_IRQ_ENABLE, 32'h2);
+    for (int index = 0; index < DROP_CLASSES; index++) begin
+      mask_one_drop(index, 7'h7F & ~(7'h1 << index));
+      mask_one_drop(index, 7'h1 << index);
+    end
+    mask_one_drop(DROP_REPEAT, 7'h00);
+    mask_one_drop(DROP_REPEAT, 7'h7F);
+    check_counters();
+
+    // A masked drop neither sets the status nor clears a pending one
+    clear_int_status();
+    write_drop_mask(7'h00);
+    offer(drop_header(DROP_GROUP), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    core_cycles(16);
+    bus_expect(REG_INT_STATUS, 32'h0);
+    write_drop_mask(7'h01);
+    offer(drop_header(DROP_GROUP), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    expect_irq(1'b1, 16, "after an enabled drop");
+    write_drop_mask(7'h00);
+    offer(drop_header(DROP_GROUP), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    core_cycles(16);
+    bus_expect(REG_INT_STATUS, 32'h2);
+    clear_int_status();
+    expect_irq(1'b0, 8, "after INT_STATUS was cleared");
+
+    // Mask writes meeting a drop, in both directions
+    note("DROP_IRQ_MASK writes against drops");
+    mask_race(DROP_OP, 7'h7F, 7'h77);
+    mask_race(DROP_CHILD, 7'h00, 7'h02);
+    check_counters();
+
+    // hresetn alone keeps the mask, and an access in its first cycle is served
+    note("DROP_IRQ_MASK across each reset alone");
+    write_drop_mask(7'h35);
+    bus_reset_pulse(BUS_RESET_NS);
+    u_bus.read(REG_DROP_IRQ_MASK, data, resp);
+    if (resp != RESP_OKAY) begin
+      fail("DROP_IRQ_MASK read in the first cycle after hresetn did not end OKAY");
+    end
+    check_value("DROP_IRQ_MASK after hresetn alone", data, 32'h35);
+
+    // rst_pkt_n alone leaves it, during and after the pulse
+    write_drop_mask(7'h4B);
+    fork
+      pkt_reset_pulse(PKT_RESET_NS);
+      begin
+        u_bus.read(REG_DROP_IRQ_MASK, data, resp);
+        check_value("DROP_IRQ_MASK during rst_pkt_n", data, 32'h4B);
+      end
+    join
+    u_bus.read(REG_DROP_IRQ_MASK, data, resp);
+    if (resp != RESP_OKAY) begin
+      fail("DROP_IRQ_MASK read in the first cycle after rst_pkt_n did not end OKAY");
+    end
+    check_value("DROP_IRQ_MASK after rst_pkt_n alone", data, 32'h4B);
+
+    // rst_core_n: ERROR until the sweep ends, then the reset value
+    write_drop_mask(7'h00);
+    core_reset_pulse(CORE_RESET_NS);
+    begin
+      int errors_seen;
+      int polls;
+      errors_seen = 0;
+      polls = 0;
+      do begin
+        u_bus.read(REG_DROP_IRQ_MASK, data, resp);
+        polls++;
+        if (resp == RESP_ERROR) begin
+          errors_seen++;
+        end
+      end while (resp == RESP_ERROR && polls < 40);
+      if (errors_seen == 0) begin
+        fail("DROP_IRQ_MASK read in the first cycle after rst_core_n did not end ERROR");
+      end
+      if (resp != RESP_OKAY) begin
+        fail("DROP_IRQ_MASK reads after rst_core_n never ended OKAY");
+      end
+      check_value("DROP_IRQ_MASK after rst_core_n", data, 32'(DROP_IRQ_MASK_RESET));
+      note($sformatf("%0d DROP_IRQ_MASK reads ended ERROR during the sweep", errors_seen));
+    end
+    wait_engine_ready();
+    bus_write(REG_STATUS, 32'h2);
+
+    // Writes in the sweep and in the crossing at the fall end ERROR
+    mask_write_in_sweep();
+    mask_write_at_reset();
+
+    // Every class sets the status again after the engine reset
+    setup_drop_slots();
+    bus_write(REG_INT_ENABLE, 32'h2);
+    bus_write(REG_IRQ_ENABLE, 32'h2);
+    for (int index = 0; index < DROP_CLASSES; index++) begin
+      mask_one_drop(index, DROP_IRQ_MASK_RESET);
+    end
+    check_counters();
+    clear_int_status();
+    bus_write(REG_INT_ENABLE, 32'h0);
+    bus_write(REG_IRQ_ENABLE, 32'h0);
+    tick_enable = 1'b1;
+  endtask
+
   // Verdict
 
   initial begin
     int total;
+    int parts;
+    string then_test;
     $timeformat(-9, 3, " ns", 0);
     trace_ingress = $test$plusargs("trace_ingress");
     void'($value$plusargs("test=%s", test));
@@ -2890,21 +3394,33 @@
     $asserton;
     note("out of reset");
 
-    case (test)
-      "workload":    run_workload();
-      "latency":     run_latency();
-      "drops":       run_drops();
-      "credits":     run_credits();
-      "bank0":       run_bank0();
-      "core_reset":  run_core_reset();
-      "resets":      run_resets();
-      "regs":        run_regs();
-      "passthrough": run_passthrough();
-      "race":        run_race();
-      "random":      run_random();
-      "misuse":      run_misuse();
-      default:       fail($sformatf("unknown run %s", test));
-    endcase
+    // Run the test, then a second one from where the first left the engine.
+    // The case stands once, since the simulator copies every run into each
+    // place that calls it, which slows all runs.
+    parts = $value$plusargs("then=%s", then_test) ? 2 : 1;
+    for (int part = 0; part < parts; part++) begin
+      if (part > 0) begin
+        drain(200);
+        note($sformatf("then run %s", then_test));
+        test = then_test;
+      end
+      case (test)
+        "workload":    run_workload();
+        "latency":     run_latency();
+        "drops":       run_drops();
+        "credits":     run_credits();
+        "bank0":       run_bank0();
+        "core_reset":  run_core_reset();
+        "resets":      run_resets();
+        "regs":        run_regs();
+        "passthrough": run_passthrough();
+        "race":        run_race();
+        "random":      run_random();
+        "misuse":      run_misuse();
+        "drop_mask":   run_drop_mask();
+        default:       fail($sformatf("unknown run %s", test));
+      endcase
+    end
     drain(200);
 
     total = errors + u_egress.errors + u_bus_check.errors + u_pass.errors;
--- a/tb/ire_tb_ahb.sv
+++ b/tb/ire_tb_ahb.sv
@@ -24,6 +24,8 @@
   logic [31:0] result_data [$];
   int          result_resp [$];
   realtime     result_address_time [$];
+  realtime     result_present_time [$];
+  realtime     result_response_time [$];
 
   // A second slave on the same bus, so that hready can fall while this one is not selected
   logic data_phase_other = 1'b0;
@@ -84,15 +86,16 @@
   int runs_posted = 0;
   int runs_done = 0;
 
+  // Wait on the shared counters alone, since a wait that names a local
+  // variable costs the simulator one trigger in every place that calls the
+  // task. in_use keeps other callers out, so the run posted last is this one.
   task automatic run();
-    int ticket;
     while (in_use) begin
       @(posedge hclk);
     end
     in_use = 1'b1;
     runs_posted++;
-    ticket = runs_posted;
-    wait (runs_done == ticket);
+    wait (runs_done == runs_posted);
     in_use = 1'b0;
   endtask
 
@@ -114,10 +117,14 @@
     result_data.delete();
     result_resp.delete();
     result_address_time.delete();
+    result_present_time.delete();
+    result_response_time.delete();
     for (int index = 0; index < count; index++) begin
       result_data.push_back(32'h0);
       result_resp.push_back(RESP_LOST);
       result_address_time.push_back(0.0);
+      result_present_time.push_back(0.0);
+      result_response_time.push_back(0.0);
     end
 
     address_index = 0;
@@ -126,6 +133,7 @@
     #(DRIVE_DELAY);
     if (count > 0) begin
       present(items[0]);
+      result_present_time[0] = $realtime;
     end
     while (data_index < count && !lost) begin
       @(posedge hclk);
@@ -136,6 +144,7 @@
         if (data_index >= 0) begin
           result_data[data_index] = hrdata;
           result_resp[data_index] = hresp ? RESP_ERROR : RESP_OKAY;
+          result_response_time[data_index] = $realtime;
         end
 
         // Move the address phase into the data phase
@@ -157,6 +166,7 @@
         end
         if (address_index < count) begin
           present(items[address_index]);
+          result_present_time[address_index] = $realtime;
         end else begin
           present_idle();
         end
--- a/tb/ire_tb_model.sv
+++ b/tb/ire_tb_model.sv
@@ -22,6 +22,10 @@
   longint sent_down;
   int     last_drop;
 
+  // Dropped-beat status as the mask lets each drop set it
+  logic [6:0] drop_irq_mask;
+  bit         drop_status;
+
   initial begin
     clear();
   end
@@ -41,6 +45,8 @@
     sent_up = 0;
     sent_down = 0;
     last_drop = -1;
+    drop_irq_mask = DROP_IRQ_MASK_RESET;
+    drop_status = 1'b0;
   endfunction
 
   function automatic void free_slot(int index);
@@ -65,6 +71,9 @@
   function automatic void drop(int index);
     drops[index]++;
     last_drop = index;
+    if (drop_irq_mask[index]) begin
+      drop_status = 1'b1;
+    end
   endfunction
 
   // Apply one accepted beat. Returns 1 with the egress beat when it sends one.
--- a/tb/ire_tb_pkg.sv
+++ b/tb/ire_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] REG_CREDIT        = 12'h118;
   localparam logic [11:0] REG_TIME          = 12'h11C;
   localparam logic [11:0] REG_DROP_BASE     = 12'h120;
+  localparam logic [11:0] REG_DROP_IRQ_MASK = 12'h13C;
   localparam logic [11:0] REG_ACCEPTED      = 12'h140;
   localparam logic [11:0] REG_SENT_UP       = 12'h144;
   localparam logic [11:0] REG_SENT_DOWN     = 12'h148;
@@ -25,6 +26,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4952_4501;
   localparam int          CREDITS  = 16;
+  localparam logic [6:0]  DROP_IRQ_MASK_RESET = 7'h7F;
 
   // Operation codes
   localparam logic [2:0] OP_FP32_SUM  = 3'd0;
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -17,11 +17,15 @@
     exit 1
     ;;
 esac
-# Take the runs from the design description, which the sign-off also reads
+# Take the runs from the design description, which the sign-off also reads.
+# A run is named after its plusargs without the plus signs and test=, joined
+# by commas, so +test=drops +then=drop_mask runs as drops,then=drop_mask.
 if ! runs=$(python3 -c '
 import json
-plusargs = json.load(open("design.json"))["bench"]["plusargs"]
-print(" ".join(entry.split("=", 1)[1] for entry in plusargs))'); then
+for entry in json.load(open("design.json"))["bench"]["plusargs"]:
+    words = [word.lstrip("+") for word in entry.split()]
+    words[0] = words[0].removeprefix("test=")
+    print(",".join(words))'); then
   echo "bench: no runs read from design.json"
   echo "0 passed, 1 failed"
   exit 1
@@ -55,8 +59,13 @@
 total_start=$(date +%s.%N)
 for run in $runs; do
   log="$build/$run.log"
+  plusargs=("+test=${run%%,*}")
+  if [[ $run == *,* ]]; then
+    IFS=, read -r -a more <<< "${run#*,}"
+    plusargs+=("${more[@]/#/+}")
+  fi
   start=$(date +%s.%N)
-  "$build/obj/Vire_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1
+  "$build/obj/Vire_tb" "${plusargs[@]}" +period_ns=1.111 > "$log" 2>&1
   status=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
   if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
@@ -66,7 +75,7 @@
     verdict=FAIL
     failed=$((failed + 1))
   fi
-  printf "bench: %-12s %s  %5.1f s\n" "$run" "$verdict" "$seconds"
+  printf "bench: %-22s %s  %5.1f s\n" "$run" "$verdict" "$seconds"
   grep "^FIGURE" "$log" | sed 's/^/bench:   /'
   if [ $verdict = FAIL ]; then
     grep -m 5 "ERROR\|%Error" "$log" | sed 's/^/bench:   /'
