--- a/tb/ire_tb.sv
+++ b/tb/ire_tb.sv
@@ -3277,6 +3277,211 @@
     end
   endtask
 
+  // Register writes against a beat held in the ingress
+
+  localparam int HOLD_FILL_GROUP = 61;
+  localparam int HOLD_OPEN_GROUP = 62;
+  localparam int HOLD_GROUP      = 40;
+  localparam int HOLD_OPEN_SLOT  = 300;
+  localparam int HOLD_FILL_SLOT  = 320;
+  localparam int HOLD_FREE_SLOT  = 360;
+  localparam int HOLD_QUEUE      = 8;
+  localparam int HOLD_FILL_BEATS = CREDITS + HOLD_QUEUE;
+  localparam int HOLD_WAIT       = 50;
+
+  int      hold_sent_before;
+  realtime hold_accept_time;
+
+  function automatic logic [63:0] hold_fill_header(int index);
+    return ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_FILL_GROUP), 9'(HOLD_FILL_SLOT + index), 4'd0,
+                          41'h0);
+  endfunction
+
+  // Spend every credit and reserve every egress queue entry, so that A stops
+  // issuing. Each fill beat completes a root slot at once.
+  task automatic hold_queue();
+    longint deadline;
+    u_egress.hold = 1'b1;
+    hold_sent_before = u_egress.beats;
+    for (int index = 0; index < HOLD_FILL_BEATS; index++) begin
+      offer(hold_fill_header(index), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    end
+    deadline = cycle + 400;
+    while (u_egress.beats - hold_sent_before < CREDITS && cycle < deadline) begin
+      @(posedge clk_core);
+    end
+    core_cycles(LATENCY_CYCLES);
+    if (u_egress.beats - hold_sent_before != CREDITS) begin
+      fail($sformatf("%0d of %0d fill beats left with the credits held, not %0d",
+                     u_egress.beats - hold_sent_before, HOLD_FILL_BEATS, CREDITS));
+    end
+  endtask
+
+  // Offer the beat under test and one more fill beat, the test beat first or
+  // second. With the queue reserved both stay in the two-entry ingress
+  // buffer, so in_ready must stay low until the credits return.
+  task automatic hold_beat(logic [63:0] header, bit behind);
+    if (behind) begin
+      offer(hold_fill_header(HOLD_FILL_BEATS), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    end
+    offer(header, random_payload(header[3:1]), APPLY_MODEL);
+    hold_accept_time = last_accept_time;
+    if (!behind) begin
+      offer(hold_fill_header(HOLD_FILL_BEATS), random_payload(OP_INT32_SUM), APPLY_MODEL);
+    end
+    core_cycles(2);
+    for (int index = 0; index < HOLD_WAIT; index++) begin
+      if (in_ready !== 1'b0) begin
+        fail("in_ready high with the egress queue reserved and two beats taken, so A did not stop");
+        break;
+      end
+      @(posedge clk_core);
+    end
+  endtask
+
+  // The write must have met the beat still in the ingress
+  task automatic hold_written(string what);
+    if (u_bus.result_present_time[0] <= hold_accept_time) begin
+      fail($sformatf("the beat was not accepted before the address phase of the %s", what));
+    end
+    if (in_ready !== 1'b0) begin
+      fail($sformatf("in_ready high when the %s ended, so the beat had left the ingress", what));
+    end
+  endtask
+
+  // Return one credit for each beat that left, then let every beat leave
+  task automatic hold_release();
+    u_egress.hold = 1'b0;
+    drain(400);
+    bus_expect(REG_CREDIT, CREDITS);
+  endtask
+
+  // Counters against the reference, which then takes the engine's counts,
+  // so that a miss shows once
+  task automatic hold_counters(string what);
+    logic [31:0] count;
+    for (int index = 0; index < DROP_CLASSES; index++) begin
+      bus_read(REG_DROP_BASE + 12'(4 * index), count);
+      check_value($sformatf("DROP_%s after %s", drop_name(index), what), count,
+                  32'(u_model.drops[index]));
+      u_model.drops[index] = count;
+    end
+    bus_read(REG_ACCEPTED, count);
+    check_value($sformatf("ACCEPTED after %s", what), count, 32'(u_model.accepted));
+    u_model.accepted = count;
+    bus_read(REG_SENT_UP, count);
+    check_value($sformatf("SENT_UP after %s", what), count, 32'(u_model.sent_up));
+    u_model.sent_up = count;
+    bus_read(REG_SENT_DOWN, count);
+    check_value($sformatf("SENT_DOWN after %s", what), count, 32'(u_model.sent_down));
+    u_model.sent_down = count;
+  endtask
+
+  task automatic hold_expect(string what, logic [31:0] status, logic [31:0] cause);
+    logic [31:0] data;
+    bus_read(REG_INT_STATUS, data);
+    check_value($sformatf("INT_STATUS after %s", what), data, status);
+    bus_read(REG_DROP_CAUSE, data);
+    check_value($sformatf("DROP_CAUSE after %s", what), data, cause);
+    hold_counters(what);
+  endtask
+
+  // A MISMATCH drop meets the mask of its acceptance
+  task automatic hold_mask_write(bit behind);
+    note("DROP_IRQ_MASK write from 7F to 3F against a held MISMATCH drop");
+    write_drop_mask(DROP_IRQ_MASK_RESET);
+    clear_int_status();
+    hold_queue();
+    hold_beat(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_FILL_GROUP), 9'(HOLD_OPEN_SLOT), 4'd0, 41'h0),
+              behind);
+    write_drop_mask(7'h3F);
+    hold_written("DROP_IRQ_MASK write");
+    hold_release();
+    hold_expect("a MISMATCH drop accepted under mask 7F", 32'h2, 32'(DROP_MISMATCH));
+    write_drop_mask(DROP_IRQ_MASK_RESET);
+  endtask
+
+  // A clear takes the drops accepted before it
+  task automatic hold_status_clear(bit behind);
+    note("INT_STATUS clear against a held CHILD drop");
+    clear_int_status();
+    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_FILL_GROUP), 9'(HOLD_OPEN_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    core_cycles(16);
+    hold_expect("a MISMATCH drop before the clear", 32'h2, 32'(DROP_MISMATCH));
+    hold_queue();
+    hold_beat(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_FILL_GROUP), 9'(HOLD_FREE_SLOT), 4'd1, 41'h0),
+              behind);
+    bus_write(REG_INT_STATUS, 32'h2);
+    hold_written("INT_STATUS clear");
+    hold_release();
+    hold_expect("a clear that followed a CHILD drop's acceptance", 32'h0, 32'h0);
+  endtask
+
+  // A group entry made valid after the beat was taken
+  task automatic hold_group_valid(bit behind);
+    note("group entry made valid against a held contribution of the group");
+    program_group(HOLD_GROUP, group_entry(16'h0004, 6'd0, 1'b1, 1'b0, OP_INT32_SUM, 1'b0));
+    clear_int_status();
+    hold_queue();
+    hold_beat(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_GROUP), 9'(HOLD_FREE_SLOT), 4'd2, 41'h0),
+              behind);
+    program_group(HOLD_GROUP, group_entry(16'h0004, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
+    hold_written("GROUP_CMD write");
+    hold_release();
+    hold_expect("a GROUP drop accepted before the entry became valid", 32'h2, 32'(DROP_GROUP));
+  endtask
+
+  // A parent port rewritten after the beat was taken
+  task automatic hold_group_parent(bit behind);
+    note("parent port rewritten from 21 to 42 against a held contribution");
+    program_group(HOLD_GROUP, group_entry(16'h0004, 6'd21, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
+    clear_int_status();
+    hold_queue();
+    hold_beat(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_GROUP), 9'(HOLD_FREE_SLOT), 4'd2, 41'h0),
+              behind);
+    program_group(HOLD_GROUP, group_entry(16'h0004, 6'd42, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
+    hold_written("GROUP_CMD write");
+    hold_release();
+    hold_expect("a partial sum accepted before the rewrite", 32'h0, 32'h0);
+
+    // Free the waiting slot with its release
+    offer(ingress_header(1'b1, OP_INT32_SUM, 6'(HOLD_GROUP), 9'(HOLD_FREE_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    drain(200);
+  endtask
+
+  task automatic held_beat_writes();
+    note("register writes while a beat waits in the ingress behind held credits");
+    program_group(HOLD_FILL_GROUP, group_entry(16'h0001, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
+    program_group(HOLD_OPEN_GROUP, group_entry(16'h0003, 6'd9, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
+    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_OPEN_GROUP), 9'(HOLD_OPEN_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+
+    // The beat under test at the head of the buffer, then behind a fill beat
+    for (int behind = 0; behind < 2; behind++) begin
+      if (behind) begin
+        note("beat under test second in the ingress buffer");
+      end else begin
+        note("beat under test first in the ingress buffer");
+      end
+      hold_mask_write(behind);
+      hold_status_clear(behind);
+      hold_group_valid(behind);
+      hold_group_parent(behind);
+    end
+
+    // Complete the open slot and free it
+    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(HOLD_OPEN_GROUP), 9'(HOLD_OPEN_SLOT), 4'd1, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    offer(ingress_header(1'b1, OP_INT32_SUM, 6'(HOLD_OPEN_GROUP), 9'(HOLD_OPEN_SLOT), 4'd0, 41'h0),
+          random_payload(OP_INT32_SUM), APPLY_MODEL);
+    drain(200);
+    check_counters();
+    clear_int_status();
+    note("eight register writes met a beat held in the ingress");
+  endtask
+
   task automatic run_drop_mask();
     logic [31:0] data;
     int resp;
@@ -3418,6 +3623,7 @@
     clear_int_status();
     bus_write(REG_INT_ENABLE, 32'h0);
     bus_write(REG_IRQ_ENABLE, 32'h0);
+    held_beat_writes();
     tick_enable = 1'b1;
   endtask
 
