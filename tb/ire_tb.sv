// Lyndon-IRE testbench

`timescale 1ns/1ps

module ire_tb;
  import ire_tb_pkg::*;

  // Lane count of the engine under test
`ifdef IRE_TB_LANES4
  localparam int  LANES          = 4;
`else
  localparam int  LANES          = 8;
`endif

  // Reset lengths and the sweep, from the interface specification
  localparam real CORE_RESET_NS = 80.0;
  localparam real BUS_RESET_NS  = 40.0;
  localparam real PKT_RESET_NS  = 10.0;
  localparam int  SWEEP_EDGES   = 4 + 128;

  // Issue interval, latency and required rate of the lane count. With four
  // lanes A issues at most every second cycle, so the required rate halves
  // and keeps the margin of one lost cycle in 576.
  localparam int  ISSUE_INTERVAL = 8 / LANES;
  localparam int  LATENCY_CYCLES = (LANES == 8) ? 8 : 9;
  localparam real REQUIRED_GBPS  = 230.0 * LANES / 8;

  // Each run keeps to a few tens of microseconds of simulated time
  localparam real WATCHDOG_NS = 150000.0;

  // Clocks
  real  core_period = 1.111;
  real  pkt_period  = 0.952;
  real  bus_period  = 4.0;
  logic clk_core = 1'b0;
  logic clk_pkt  = 1'b0;
  logic hclk     = 1'b0;

  // Resets
  logic rst_core_n = 1'b0;
  logic rst_pkt_n  = 1'b0;
  logic hresetn    = 1'b0;

  // Ingress and egress
  logic         in_valid = 1'b0;
  logic [63:0]  in_header = '0;
  logic [255:0] in_payload = '0;
  logic         in_ready;
  logic         eg_valid;
  logic [63:0]  eg_header;
  logic [255:0] eg_payload;
  logic         eg_credit;
  logic         tick_us = 1'b0;

  // Pass-through
  logic [271:0] pt_in;
  logic [271:0] pt_out;

  // Register port
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // Scan, functional mode
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Elaborate the engine at its default size unless the 4-lane build asks
`ifdef IRE_TB_LANES4
  ire #(
    .LANES (LANES)
  ) dut (
`else
  ire dut (
`endif
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_header  (in_header),
    .in_payload (in_payload),
    .eg_valid   (eg_valid),
    .eg_header  (eg_header),
    .eg_payload (eg_payload),
    .eg_credit  (eg_credit),
    .tick_us    (tick_us),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  longint cycle = 0;

  ire_tb_ahb u_bus (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  ire_tb_ahb_check u_bus_check (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rst_core_n (rst_core_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  ire_tb_egress u_egress (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cycle      (cycle),
    .eg_valid   (eg_valid),
    .eg_header  (eg_header),
    .eg_payload (eg_payload),
    .eg_credit  (eg_credit)
  );

  ire_tb_pass u_pass (
    .clk_pkt   (clk_pkt),
    .rst_pkt_n (rst_pkt_n),
    .pt_in     (pt_in),
    .pt_out    (pt_out)
  );

  ire_tb_model u_model ();

  // Clocks, time base and watchdog

  string test = "workload";
  int    seed = 1;
  int    errors = 0;

  // Start each clock at its own phase so that the edges drift against each other
  initial begin
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 0.311;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += core_period / 2.0;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 0.127;
    forever begin
      #(next_edge - $realtime);
      clk_pkt = ~clk_pkt;
      next_edge += pkt_period / 2.0;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 1.733;
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge += bus_period / 2.0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // A tick every tick_every cycles, or once each microsecond when it is zero
  int      tick_every = 0;
  bit      tick_enable = 1'b1;
  int      tick_pulses = 0;
  realtime next_tick = 1000.0;

  always @(posedge clk_core) begin
    if (tick_pulses > 0) begin
      tick_us <= 1'b1;
      tick_pulses--;
    end else if (!tick_enable) begin
      tick_us <= 1'b0;
    end else if (tick_every > 0) begin
      tick_us <= (cycle % tick_every) == 0;
    end else if ($realtime >= next_tick) begin
      tick_us <= 1'b1;
      next_tick += 1000.0;
    end else begin
      tick_us <= 1'b0;
    end
  end

  initial begin
    while ($realtime < WATCHDOG_NS) begin
      #1000.0;
    end
    $display("[%t] ERROR watchdog: run %s did not finish", $realtime, test);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%t] ERROR %s: cycle %0d: %s", $realtime, test, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test, message);
  endfunction

  function automatic void check_value(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
    end
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic bus_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Resets

  // The engine must hold in_ready low from its reset until the sweep ends
  int  core_fall_edges = 0;
  int  core_rise_edges = 0;
  bit  core_reset_watch = 1'b0;
  bit  core_window = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_fall_edges++;
      core_rise_edges = 0;
      core_reset_watch = 1'b1;
      if (core_fall_edges >= 4 && in_ready !== 1'b0) begin
        fail("in_ready high while the engine is in reset");
      end
    end else begin
      core_fall_edges = 0;
      core_rise_edges++;
      if (core_rise_edges > 4 && $isunknown(in_ready)) begin
        fail("unknown in_ready");
      end
      if (core_reset_watch) begin
        if (core_rise_edges <= SWEEP_EDGES && in_ready !== 1'b0) begin
          fail($sformatf("in_ready high %0d cycles after the reset, before the sweep ended",
                         core_rise_edges));
        end
        if (in_ready === 1'b1) begin
          core_reset_watch = 1'b0;
        end else if (core_rise_edges > SWEEP_EDGES + 16) begin
          fail("in_ready still low after the sweep");
          core_reset_watch = 1'b0;
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn && u_bus_check.high_edges > 4 && $isunknown(irq)) begin
      fail("unknown irq");
    end
  end

  // Beats around a core reset may be lost, and the engine restarts empty
  function automatic void core_reset_fall();
    core_window = 1'b1;
    u_egress.make_optional();
  endfunction

  function automatic void core_reset_rise();
    u_egress.clear();
    u_model.clear();
    core_window = 1'b0;
  endfunction

  task automatic core_reset_pulse(real length);
    core_reset_fall();
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic bus_reset_pulse(real length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic pkt_reset_pulse(real length);
    rst_pkt_n = 1'b0;
    #(length);
    rst_pkt_n = 1'b1;
  endtask

  // Wait for the sweep, then for the hclk side to see the engine idle
  task automatic wait_engine_ready();
    logic [31:0] status;
    int resp;
    int polls;
    longint limit;

    limit = cycle + SWEEP_EDGES + 200;
    while (in_ready !== 1'b1 && cycle < limit) begin
      @(posedge clk_core);
    end
    if (in_ready !== 1'b1) begin
      fail("engine did not leave its reset");
      return;
    end
    polls = 0;
    do begin
      u_bus.read(REG_STATUS, status, resp);
      polls++;
    end while (status[0] && polls < 20);
    if (status[0]) begin
      fail("STATUS.core_busy did not fall after the sweep");
    end
  endtask

  // Release the three pins in the order of their delays. This is written
  // without a fork, since the simulator's split of long initial blocks loses
  // a fork's state there.
  task automatic release_resets(real pkt_delay, real bus_delay, real core_delay);
    real elapsed;
    elapsed = 0.0;
    for (int step = 0; step < 3; step++) begin
      real next;
      next = 1.0e9;
      if (!rst_pkt_n && pkt_delay < next) next = pkt_delay;
      if (!hresetn && bus_delay < next) next = bus_delay;
      if (!rst_core_n && core_delay < next) next = core_delay;
      #(next - elapsed);
      elapsed = next;
      if (!rst_pkt_n && pkt_delay == next) begin
        rst_pkt_n = 1'b1;
      end else if (!hresetn && bus_delay == next) begin
        hresetn = 1'b1;
      end else begin
        rst_core_n = 1'b1;
        core_reset_rise();
      end
    end
  endtask

  // All three pins low together, each released after its own minimum length
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    hresetn = 1'b0;
    core_reset_fall();
    #(100.0 + random_ns(0.0, 4.0));
    release_resets(random_ns(0.0, 4.0), random_ns(0.0, 4.0), random_ns(0.0, 4.0));
    bus_cycles(8);
    wait_engine_ready();
  endtask

  // Register access

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    int resp;
    u_bus.write(address, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("write of %08h to %03h did not end OKAY", data, address));
    end
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    int resp;
    u_bus.read(address, data, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of %03h did not end OKAY", address));
    end
  endtask

  task automatic bus_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bus_read(address, data);
    check_value($sformatf("register %03h", address), data, expected);
  endtask

  task automatic program_group(int index, logic [27:0] entry);
    bus_write(REG_GROUP_DATA, 32'(entry));
    bus_write(REG_GROUP_CMD, 32'h100 | index);
    u_model.group_table[index] = entry;
  endtask

  task automatic read_group(int index, output logic [27:0] entry, output bit okay);
    int resp;
    logic [31:0] data;
    u_bus.write(REG_GROUP_CMD, 32'(index), resp);
    okay = (resp == RESP_OKAY);
    u_bus.read(REG_GROUP_READ, data, resp);
    okay = okay && (resp == RESP_OKAY);
    entry = data[27:0];
  endtask

  // Counters against the reference
  task automatic check_counters();
    for (int index = 0; index < DROP_CLASSES; index++) begin
      logic [31:0] count;
      bus_read(REG_DROP_BASE + 12'(4 * index), count);
      check_value($sformatf("DROP_%s", drop_name(index)), count, 32'(u_model.drops[index]));
    end
    bus_expect(REG_ACCEPTED, 32'(u_model.accepted));
    bus_expect(REG_SENT_UP, 32'(u_model.sent_up));
    bus_expect(REG_SENT_DOWN, 32'(u_model.sent_down));
  endtask

  // Ingress

  localparam int APPLY_MODEL = 0;
  localparam int APPLY_NONE  = 1;

  longint accept_cycle [$];
  int     accept_count = 0;
  realtime last_accept_time = 0.0;

  task automatic idle(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Offer a beat and return at the edge that takes it. The driver changes
  // the pins a little after each edge, since the simulator can otherwise let
  // the engine see them at the same edge. It drops in_valid after each beat
  // unless the next one is offered at that edge.
  localparam real DRIVE_DELAY = 0.1;

  logic [63:0]  offer_header;
  logic [255:0] offer_payload;
  int           offer_mode;
  int           offers_posted = 0;
  int           offers_taken = 0;
  bit           trace_ingress = 1'b0;

  task automatic offer(logic [63:0] header, logic [255:0] payload, int mode);
    int ticket;
    offer_header = header;
    offer_payload = payload;
    offer_mode = mode;
    offers_posted++;
    ticket = offers_posted;
    wait (offers_taken == ticket);
  endtask

  // The model sees each beat in the order of acceptance, which is the order
  // in which the engine applies them.
  initial begin
    logic [63:0]  egress_header_out;
    logic [255:0] egress_payload_out;
    forever begin
      wait (offers_posted != offers_taken);
      #(DRIVE_DELAY);
      in_valid = 1'b1;
      in_header = offer_header;
      in_payload = offer_payload;
      do begin
        @(posedge clk_core);
      end while (in_ready !== 1'b1);
      accept_cycle.push_back(cycle);
      last_accept_time = $realtime;
      if (trace_ingress) begin
        $display("[%t] ingress cycle %0d beat %0d header %016h payload %064h", $realtime, cycle,
                 accept_count, offer_header, offer_payload);
      end
      if (offer_mode == APPLY_MODEL) begin
        if (u_model.accept(offer_header, offer_payload, egress_header_out, egress_payload_out)) begin
          if (core_window) begin
            u_egress.expect_maybe(egress_header_out, egress_payload_out, accept_count);
          end else begin
            u_egress.expect_beat(egress_header_out, egress_payload_out, accept_count);
          end
        end
      end
      accept_count++;
      offers_taken++;
      #(DRIVE_DELAY);
      if (offers_posted == offers_taken) begin
        in_valid = 1'b0;
      end
    end
  end

  task automatic drain(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_egress.pending() > 0 && cycle < deadline) begin
      @(posedge clk_core);
    end
    if (u_egress.pending() > 0) begin
      fail($sformatf("%0d expected egress beats did not leave", u_egress.pending()));
      u_egress.clear();
    end
    core_cycles(24);
  endtask

  // Generated traffic

  int traffic_groups [$];
  int traffic_slots [$];
  int recent_slots [$];
  int traffic_gap_max = 2;
  bit traffic_stop = 1'b0;
  bit traffic_any_group = 1'b1;
  int traffic_beats = 0;

  function automatic logic [31:0] random_float_word(logic [2:0] op);
    /* verilator no_inline_task */
    int choice;
    logic [31:0] word;
    choice = $urandom_range(0, 99);
    if (op == OP_BF16_SUM) begin
      logic [15:0] high;
      logic [15:0] low;
      high = random_half();
      low = random_half();
      return {high, low};
    end
    if (choice < 14) begin
      case ($urandom_range(0, 7))
        0: word = 32'h0000_0000;
        1: word = 32'h8000_0000;
        2: word = 32'h7F80_0000;
        3: word = 32'hFF80_0000;
        4: word = 32'h7FC0_0001 | ($urandom() & 32'h003F_FFFF);
        5: word = $urandom() & 32'h807F_FFFF;
        6: word = 32'h7F7F_FFFF;
        default: word = 32'h0080_0000;
      endcase
      return word;
    end
    if (choice < 80) begin
      word = $urandom();
      word[30:23] = 8'(110 + $urandom_range(0, 36));
      return word;
    end
    return $urandom();
  endfunction

  function automatic logic [15:0] random_half();
    /* verilator no_inline_task */
    logic [15:0] half;
    int choice;
    half = 16'($urandom());
    choice = $urandom_range(0, 99);
    if (choice < 70) begin
      half[14:7] = 8'(120 + $urandom_range(0, 14));
    end else if (choice < 78) begin
      half[14:0] = 15'h7F80;
    end else if (choice < 82) begin
      half[14:7] = 8'hFF;
      half[6] = 1'b1;
    end else if (choice < 88) begin
      half[14:7] = 8'h00;
    end
    return half;
  endfunction

  function automatic logic [255:0] random_payload(logic [2:0] op);
    /* verilator no_inline_task */
    logic [255:0] payload;
    for (int word = 0; word < 8; word++) begin
      if (op == OP_FP32_SUM || op == OP_BF16_SUM || op == OP_FP32_MIN || op == OP_FP32_MAX) begin
        payload[word*32 +: 32] = random_float_word(op);
      end else begin
        case ($urandom_range(0, 9))
          0: payload[word*32 +: 32] = 32'h7FFF_FFFF;
          1: payload[word*32 +: 32] = 32'h8000_0000;
          2: payload[word*32 +: 32] = 32'($signed(8'($urandom())));
          default: payload[word*32 +: 32] = $urandom();
        endcase
      end
    end
    return payload;
  endfunction

  // An operation of -1 draws one, the reserved code included
  function automatic logic [27:0] random_group_entry(int operation);
    logic [15:0] mask;
    int children;
    logic [2:0] op;
    mask = 16'h0;
    children = $urandom_range(1, 4);
    for (int index = 0; index < children; index++) begin
      mask[$urandom_range(0, 15)] = 1'b1;
    end
    if (operation >= 0) begin
      op = 3'(operation);
    end else begin
      op = ($urandom_range(0, 15) == 0) ? OP_RESERVED : 3'($urandom_range(0, 6));
    end
    return group_entry(mask, 6'($urandom()), 1'($urandom()), ($urandom_range(0, 9) != 0), op,
                       1'($urandom()));
  endfunction

  function automatic int random_child(logic [15:0] mask);
    int candidates [$];
    for (int index = 0; index < 16; index++) begin
      if (mask[index]) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) begin
      return $urandom_range(0, 15);
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  // A beat that is usually accepted and sometimes dropped, each class in turn
  function automatic void random_beat(output logic [63:0] header, output logic [255:0] payload);
    int slot;
    int group;
    int child;
    logic kind;
    logic [2:0] op;
    logic [27:0] entry;
    int roll;

    if (recent_slots.size() > 0 && $urandom_range(0, 9) < 4) begin
      slot = recent_slots[$urandom_range(0, recent_slots.size() - 1)];
    end else begin
      slot = traffic_slots[$urandom_range(0, traffic_slots.size() - 1)];
    end
    recent_slots.push_back(slot);
    if (recent_slots.size() > 4) begin
      void'(recent_slots.pop_front());
    end

    roll = $urandom_range(0, 99);
    case (u_model.slot_state[slot])
      SLOT_FREE: begin
        kind = (roll < 4);
        group = (traffic_any_group && $urandom_range(0, 19) == 0)
                ? $urandom_range(0, 63)
                : traffic_groups[$urandom_range(0, traffic_groups.size() - 1)];
        entry = u_model.group_table[group];
        child = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 15) : random_child(entry[15:0]);
        op = ($urandom_range(0, 14) == 0) ? 3'($urandom_range(0, 7)) : entry[26:24];
      end
      SLOT_COLLECTING: begin
        kind = (roll < 6);
        group = ($urandom_range(0, 14) == 0) ? traffic_groups[$urandom_range(0, traffic_groups.size() - 1)]
                                             : int'(u_model.slot_group[slot]);
        roll = $urandom_range(0, 99);
        if (roll < 72) begin
          child = random_child(u_model.slot_mask[slot] & ~u_model.slot_arrived[slot]);
        end else if (roll < 86) begin
          child = random_child(u_model.slot_arrived[slot]);
        end else begin
          child = $urandom_range(0, 15);
        end
        op = ($urandom_range(0, 14) == 0) ? 3'($urandom_range(0, 7)) : u_model.slot_op[slot];
      end
      default: begin
        kind = (roll < 80);
        group = ($urandom_range(0, 9) == 0) ? traffic_groups[$urandom_range(0, traffic_groups.size() - 1)]
                                            : int'(u_model.slot_group[slot]);
        child = $urandom_range(0, 15);
        op = ($urandom_range(0, 19) == 0) ? OP_RESERVED : 3'($urandom_range(0, 6));
      end
    endcase
    header = ingress_header(kind, op, 6'(group), 9'(slot), 4'(child), 41'({$urandom(), $urandom()}));
    payload = random_payload(op);
  endfunction

  task automatic traffic(int beats);
    logic [63:0]  header;
    logic [255:0] payload;
    for (int index = 0; index < beats && !traffic_stop; index++) begin
      random_beat(header, payload);
      if ($urandom_range(0, 1) == 0) begin
        idle($urandom_range(0, traffic_gap_max));
      end
      offer(header, payload, APPLY_MODEL);
      traffic_beats++;
    end
  endtask

  task automatic setup_traffic(int group_count, int slot_count);
    traffic_groups.delete();
    traffic_slots.delete();
    recent_slots.delete();
    for (int index = 0; index < group_count; index++) begin
      traffic_groups.push_back(index);
      program_group(index, random_group_entry(index < 14 ? index % 7 : -1));
    end
    for (int index = 0; index < slot_count; index++) begin
      traffic_slots.push_back($urandom_range(0, 511));
    end
  endtask

  // Vector files

  byte          step_kind [$];
  int           step_number [$];
  logic [27:0]  step_entry [$];
  logic [63:0]  step_header [$];
  logic [255:0] step_payload [$];
  int           expect_trigger [$];
  logic [63:0]  expect_header [$];
  logic [255:0] expect_payload [$];
  int           egress_of_beat [$];
  logic [11:0]  check_offset [$];
  logic [31:0]  check_data [$];
  longint       vector_accept [$];
  logic [8:0]   vector_slot [$];

  function automatic bit load_vectors(string path);
    int    file;
    string line;
    int    count;
    int    number;
    int    beat_count;
    logic [63:0]  header;
    logic [255:0] payload;
    logic [31:0]  value;
    logic [31:0]  offset;

    step_kind.delete();
    step_number.delete();
    step_entry.delete();
    step_header.delete();
    step_payload.delete();
    expect_trigger.delete();
    expect_header.delete();
    expect_payload.delete();
    egress_of_beat.delete();
    check_offset.delete();
    check_data.delete();

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    beat_count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
        continue;
      end
      case (line.getc(0))
        "G": begin
          count = $sscanf(line, "G %h %h", number, value);
          step_kind.push_back("G");
          step_number.push_back(number);
          step_entry.push_back(value[27:0]);
          step_header.push_back(64'h0);
          step_payload.push_back(256'h0);
        end
        "T": begin
          count = $sscanf(line, "T %h", value) + 1;
          step_kind.push_back("T");
          step_number.push_back(int'(value));
          step_entry.push_back(28'h0);
          step_header.push_back(64'h0);
          step_payload.push_back(256'h0);
        end
        "B": begin
          count = $sscanf(line, "B %d %h %h", number, header, payload) - 1;
          step_kind.push_back("B");
          step_number.push_back(number);
          step_entry.push_back(28'h0);
          step_header.push_back(header);
          step_payload.push_back(payload);
          egress_of_beat.push_back(0);
          beat_count++;
        end
        "W": begin
          count = $sscanf(line, "W %d", number) + 1;
          step_kind.push_back("W");
          step_number.push_back(number);
          step_entry.push_back(28'h0);
          step_header.push_back(64'h0);
          step_payload.push_back(256'h0);
        end
        "X": begin
          count = $sscanf(line, "X %d %h %h", number, header, payload) - 1;
          expect_trigger.push_back(number);
          expect_header.push_back(header);
          expect_payload.push_back(payload);
        end
        "K": begin
          count = $sscanf(line, "K %h %h", offset, value);
          check_offset.push_back(offset[11:0]);
          check_data.push_back(value);
        end
        "E": begin
          count = 2;
          break;
        end
        default: count = 0;
      endcase
      if (count != 2) begin
        fail($sformatf("%s: cannot read line '%s'", path, line));
        $fclose(file);
        return 1'b0;
      end
    end
    $fclose(file);
    if (line.getc(0) != "E") begin
      fail($sformatf("%s does not end with E", path));
      return 1'b0;
    end

    foreach (expect_trigger[index]) begin
      if (expect_trigger[index] < 0 || expect_trigger[index] >= beat_count) begin
        fail($sformatf("%s: trigger %0d out of range", path, expect_trigger[index]));
        return 1'b0;
      end
      egress_of_beat[expect_trigger[index]]++;
    end
    note($sformatf("%s: %0d beats, %0d expected egress beats, %0d register checks", path,
                   beat_count, expect_trigger.size(), check_offset.size()));
    return 1'b1;
  endfunction

  // Queue depth seen at the ports: beats taken that will send, less beats sent
  bit queue_watch = 1'b0;
  int queue_index = 0;
  int queue_outstanding = 0;
  int queue_worst = 0;
  int refused_cycles = 0;

  always @(posedge clk_core) begin
    if (queue_watch) begin
      if (in_valid && in_ready === 1'b1) begin
        queue_outstanding += egress_of_beat[queue_index];
        queue_index++;
      end
      if (eg_valid === 1'b1) begin
        queue_outstanding--;
      end
      if (queue_outstanding > queue_worst) begin
        queue_worst = queue_outstanding;
      end

      // The eight queue entries and the two-entry ingress buffer
      if (queue_outstanding > 10) begin
        fail($sformatf("%0d beats taken and not yet sent, more than the queue and buffer hold",
                       queue_outstanding));
      end
      refused_cycles = (in_valid && in_ready !== 1'b1) ? refused_cycles + 1 : 0;
    end
  end

  task automatic play_vectors(string path, bit full_rate, bit hold_credits);
    int beat;
    if (!load_vectors(path)) begin
      return;
    end
    u_egress.clear_log();
    foreach (expect_trigger[index]) begin
      u_egress.expect_beat(expect_header[index], expect_payload[index], expect_trigger[index]);
    end
    vector_accept.delete();
    vector_slot.delete();

    if (hold_credits) begin
      u_egress.hold = 1'b1;
      queue_index = 0;
      queue_outstanding = 0;
      queue_worst = 0;
      refused_cycles = 0;
      queue_watch = 1'b1;
      fork
        begin
          while (refused_cycles < 32 && u_egress.hold) begin
            @(posedge clk_core);
          end
          note($sformatf("ingress refused for %0d cycles with %0d beats outstanding, returning credits",
                         refused_cycles, queue_outstanding));
          if (queue_outstanding != 10) begin
            fail($sformatf("queue and buffer stopped at %0d beats, not 10", queue_outstanding));
          end
          u_egress.hold = 1'b0;
        end
      join_none
    end

    beat = 0;
    foreach (step_kind[index]) begin
      case (step_kind[index])
        "G": begin
          program_group(step_number[index], step_entry[index]);
        end
        "T": begin
          bus_write(REG_TIMEOUT, 32'(step_number[index]));
        end
        "W": idle(step_number[index]);
        default: begin
          if (!full_rate) begin
            idle(step_number[index]);
          end
          offer(step_header[index], step_payload[index], APPLY_NONE);
          vector_accept.push_back(accept_cycle[$]);
          vector_slot.push_back(step_header[index][18:10]);
          beat++;
        end
      endcase
    end
    if (hold_credits && u_egress.hold) begin
      fail("the queue never filled, so credits were held to the end");
      u_egress.hold = 1'b0;
    end

    drain(4000);
    queue_watch = 1'b0;
    note($sformatf("%0d beats taken, %0d egress beats compared", beat, u_egress.seen_tag.size()));
    foreach (check_offset[index]) begin
      bus_expect(check_offset[index], check_data[index]);
    end
  endtask

  function automatic real vector_gbps();
    longint span;
    if (vector_accept.size() < 2) begin
      return 0.0;
    end
    span = vector_accept[$] - vector_accept[0];
    return 256.0 * real'(vector_accept.size() - 1) / (real'(span) * core_period);
  endfunction

  // Judge the rate of the vector beats against both limits of the lane count.
  // A issues at most one beat each issue interval, and the two-entry buffer
  // lets the port take at most two beats more than A has issued.
  function automatic void check_rate(string what, real gbps);
    longint span;
    longint most;
    if (vector_accept.size() < 2) begin
      fail($sformatf("%s: too few beats to measure a rate", what));
      return;
    end
    note($sformatf("%s: %0d beats in %0d cycles, %0d lanes, at least %0.2f Gb/s", what,
                   vector_accept.size(), vector_accept[$] - vector_accept[0], LANES,
                   REQUIRED_GBPS));
    if (gbps < REQUIRED_GBPS) begin
      fail($sformatf("%s ran at %0.2f Gb/s, below %0.2f", what, gbps, REQUIRED_GBPS));
    end
    span = vector_accept[$] - vector_accept[0];
    most = span / ISSUE_INTERVAL + 3;
    if (vector_accept.size() > most) begin
      fail($sformatf("%s took %0d beats in %0d cycles, more than %0d at one issue every %0d cycles",
                     what, vector_accept.size(), span, most, ISSUE_INTERVAL));
    end
  endfunction

  // Runs

  // Sustained interleaved traffic at one beat a cycle
  task automatic run_workload();
    real gbps;
    play_vectors("tests/cases/workload.vec", 1'b1, 1'b0);
    gbps = vector_gbps();
    $display("FIGURE ingress_gbps %0.2f", gbps);
    check_rate("ingress", gbps);
  endtask

  // Acceptance of the trigger beat to eg_valid, against the issue order
  task automatic run_latency();
    longint issue [$];
    longint expected_egress;
    longint last_egress;
    int     worst;
    int     latency;
    int     egress_index;
    int     prompt_count;

    play_vectors("tests/cases/latency.vec", 1'b0, 1'b0);

    // A beat issues the cycle after it is taken, unless the previous one
    // issued less than an issue interval before or went to the same slot in
    // the previous cycle. With four lanes the interval already covers the
    // slot hazard.
    foreach (vector_accept[index]) begin
      longint candidate;
      candidate = vector_accept[index] + 1;
      if (index > 0) begin
        if (candidate < issue[index - 1] + ISSUE_INTERVAL) begin
          candidate = issue[index - 1] + ISSUE_INTERVAL;
        end
        if (candidate == issue[index - 1] + 1 && vector_slot[index] == vector_slot[index - 1]) begin
          candidate++;
        end
      end
      issue.push_back(candidate);
    end

    // A beat that issues at once leaves LATENCY_CYCLES after it was taken.
    // The limit of 9 holds with eight lanes, where the slot hazard is the only
    // wait. With four lanes a beat taken right behind others waits for the
    // issue interval, so the issue order alone judges it.
    worst = 0;
    last_egress = 0;
    egress_index = 0;
    prompt_count = 0;
    foreach (u_egress.seen_tag[index]) begin
      int trigger;
      bit prompt;
      trigger = u_egress.seen_tag[index];
      latency = int'(u_egress.seen_cycle[index] - vector_accept[trigger]);
      expected_egress = issue[trigger] + LATENCY_CYCLES - 1;
      prompt = issue[trigger] == vector_accept[trigger] + 1;
      if (expected_egress <= last_egress) begin
        expected_egress = last_egress + 1;
        prompt = 1'b0;
      end
      last_egress = expected_egress;
      if (latency > worst) begin
        worst = latency;
      end
      if (u_egress.seen_cycle[index] != expected_egress) begin
        fail($sformatf("egress beat %0d (trigger %0d) left after %0d cycles, expected %0d",
                       index, trigger, latency, int'(expected_egress - vector_accept[trigger])));
      end
      if (prompt) begin
        prompt_count++;
        if (latency != LATENCY_CYCLES) begin
          fail($sformatf("egress beat %0d (trigger %0d) issued at once and left after %0d cycles, not %0d",
                         index, trigger, latency, LATENCY_CYCLES));
        end
      end
      if (LANES == 8 && latency > 9) begin
        fail($sformatf("egress beat %0d (trigger %0d) left after %0d cycles, limit 9", index,
                       trigger, latency));
      end
      egress_index++;
    end
    note($sformatf("%0d latencies measured at %0d lanes, worst %0d cycles; %0d beats issued at once, each due after %0d cycles",
                   egress_index, LANES, worst, prompt_count, LATENCY_CYCLES));
    if (prompt_count == 0) begin
      fail("no egress beat came from a beat that issued at once");
    end
    $display("FIGURE partial_latency_cycles %0d", worst);
  endtask

  // Every drop class, then the format corners from a fresh engine
  task automatic run_drops();
    play_vectors("tests/cases/drops.vec", 1'b0, 1'b0);
    note("core reset between the files");
    core_reset_pulse(CORE_RESET_NS);
    wait_engine_ready();
    play_vectors("tests/cases/formats.vec", 1'b0, 1'b0);
  endtask

  // Credits held until the queue fills under back-to-back releases
  task automatic run_credits();
    play_vectors("tests/cases/releases.vec", 1'b0, 1'b1);
    note($sformatf("worst queue and buffer depth %0d beats", queue_worst));
    bus_expect(REG_CREDIT, CREDITS);
  endtask

  // One bank read every cycle: throughput, then expiry while the stream runs
  task automatic run_bank0();
    real gbps;
    play_vectors("tests/cases/bank0.vec", 1'b1, 1'b0);
    gbps = vector_gbps();
    $display("FIGURE ingress_gbps %0.2f", gbps);
    check_rate("bank 0 stream", gbps);
    bank0_expiry();
  endtask

  localparam int OPEN_GROUP = 10;
  localparam int STREAM_GROUP = 11;

  task automatic stream_beat(int index);
    int slot;
    slot = 4 * (8 * (index / 7 % 16) + 1 + index % 7);
    offer(ingress_header(1'b0, OP_INT32_SUM, 6'(STREAM_GROUP), 9'(slot), 4'd2, 41'h0),
          random_payload(OP_INT32_SUM), APPLY_MODEL);
  endtask

  task automatic bank0_expiry();
    localparam int TIMEOUT_US = 16;
    localparam int TICK_CYCLES = 20;
    int           open_slot [16];
    logic [255:0] open_data [16];
    bit           expired [16];
    int           expired_count;
    longint       open_first;
    longint       open_last;
    longint       irq_cycle;
    longint       deadline;
    longint       bound;
    int           stream_index;
    logic [31:0]  data;
    logic [255:0] payload;

    note("expiry of slots left open in bank 0 under the stream");
    core_reset_pulse(CORE_RESET_NS);
    wait_engine_ready();
    program_group(OPEN_GROUP, group_entry(16'h0003, 6'd5, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    program_group(STREAM_GROUP, group_entry(16'h0004, 6'd6, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    bus_write(REG_INT_ENABLE, 32'h1);
    bus_write(REG_STATUS, 32'h2);
    bus_write(REG_IRQ_ENABLE, 32'h2);
    tick_every = TICK_CYCLES;
    bus_write(REG_TIMEOUT, TIMEOUT_US);

    // Leave sixteen slots of bank 0 waiting for child 1, eight bank places apart
    for (int index = 0; index < 16; index++) begin
      open_slot[index] = 32 * index;
      payload = random_payload(OP_INT32_SUM);
      open_data[index] = payload;
      offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd0, 41'h0),
            payload, APPLY_MODEL);
      if (index == 0) begin
        open_first = accept_cycle[$];
      end
    end
    open_last = accept_cycle[$];

    // Stream to the other bank 0 slots until the first expiry shows on irq
    irq_cycle = -1;
    bound = open_last + (TIMEOUT_US + 1) * TICK_CYCLES + 8 * 1025 + 64;
    deadline = bound + 2000;
    fork
      begin
        while (irq !== 1'b1 && cycle < deadline) begin
          @(posedge clk_core);
        end
        irq_cycle = cycle;
      end
    join_none
    stream_index = 0;
    while (irq_cycle < 0 && cycle < deadline) begin
      stream_beat(stream_index++);
    end
    if (irq !== 1'b1) begin
      fail("no slot expired while the stream ran");
      drain(200);
      return;
    end
    note($sformatf("first expiry seen %0d cycles after the last slot opened, bound %0d",
                   irq_cycle - open_last, bound - open_last));
    if (irq_cycle > bound) begin
      fail($sformatf("expiry came %0d cycles after the slots opened, bound %0d",
                     irq_cycle - open_last, bound - open_last));
    end
    if (irq_cycle < open_first + (TIMEOUT_US - 1) * TICK_CYCLES) begin
      fail("a slot expired before its age reached TIMEOUT");
    end

    // Send child 1 to every open slot while the stream goes on. An expired
    // slot drops it, and any other completes.
    u_egress.clear_log();
    for (int index = 0; index < 16; index++) begin
      payload = random_payload(OP_INT32_SUM);
      offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd1, 41'h0),
            payload, APPLY_NONE);
      u_egress.expect_maybe(egress_header(1'b1, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]),
                                          6'd0, 16'h0003),
                            reduce_segment(OP_INT32_SUM, open_data[index], payload), -1 - index);
      stream_beat(stream_index++);
    end
    for (int index = 0; index < 16; index++) begin
      stream_beat(stream_index++);
    end
    drain(200);

    // Slots whose probe did not complete them are expired
    foreach (expired[index]) begin
      expired[index] = 1'b1;
    end
    foreach (u_egress.seen_tag[index]) begin
      if (u_egress.seen_tag[index] < 0) begin
        expired[-1 - u_egress.seen_tag[index]] = 1'b0;
      end
    end
    expired_count = 0;
    foreach (expired[index]) begin
      if (expired[index]) begin
        expired_count++;
        u_model.slot_state[open_slot[index]] = SLOT_EXPIRED;
      end else begin
        u_model.free_slot(open_slot[index]);
      end
    end
    u_model.drops[DROP_EXPIRED] += expired_count;
    note($sformatf("%0d of 16 slots had expired when child 1 arrived", expired_count));
    if (expired_count == 0) begin
      fail("irq rose but no slot dropped its beat as EXPIRED");
    end

    // Quarantine: a new first contribution is still dropped well inside one
    // more TIMEOUT after the expiry
    foreach (expired[index]) begin
      if (expired[index]) begin
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd0, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
      end
    end
    while (cycle < irq_cycle + (TIMEOUT_US - 4) * TICK_CYCLES) begin
      @(posedge clk_core);
    end
    foreach (expired[index]) begin
      if (expired[index]) begin
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd1, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
      end
    end
    drain(100);
    bus_expect(REG_DROP_BASE + 12'(4 * DROP_EXPIRED), 32'(u_model.drops[DROP_EXPIRED]));
    bus_expect(REG_EXPIRED, expired_count);
    bus_read(REG_INT_STATUS, data);
    check_value("INT_STATUS after the expiry", data & 32'h1, 32'h1);

    // The expired slots free after their second TIMEOUT and then open again
    deadline = irq_cycle + (TIMEOUT_US + 2) * TICK_CYCLES + 3 * 128 + 400;
    do begin
      bus_read(REG_FREED, data);
    end while (data < 32'(expired_count) && cycle < deadline);
    check_value("FREED", data, expired_count);
    note($sformatf("expired slots freed %0d cycles after the first expiry", cycle - irq_cycle));
    foreach (expired[index]) begin
      if (expired[index]) begin
        u_model.free_slot(open_slot[index]);
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd1, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'(OPEN_GROUP), 9'(open_slot[index]), 4'd0, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
      end
    end
    drain(200);

    // Clear the status, so irq falls
    bus_write(REG_TIMEOUT, 0);
    bus_write(REG_INT_STATUS, 32'h1);
    bus_cycles(8);
    if (irq !== 1'b0) begin
      fail("irq still high after INT_STATUS was cleared");
    end
    bus_expect(REG_EXPIRED, expired_count);
    bus_expect(REG_FREED, expired_count);
    tick_every = 0;
  endtask

  // Group entries that the bench may read back after racing writes
  logic [27:0] group_options [64][$];
  logic [27:0] staging_options [$];
  bit          group_touched [64];

  function automatic void reset_options();
    staging_options.delete();
    staging_options.push_back(28'h0);
    for (int index = 0; index < 64; index++) begin
      group_options[index].delete();
      group_options[index].push_back(28'h0);
    end
  endfunction

  // hclk cycles after the reset in which a group command started
  realtime command_time;
  bit      command_cycle_seen [70];
  int      commands_okay = 0;
  int      commands_error = 0;

  // One group write as two accesses. OKAY means it took effect, ERROR that it
  // may have. Until busy_until the engine is in reset or sweeping, so every
  // access must end ERROR.
  task automatic attempt_group_write(int index, logic [27:0] entry, realtime busy_until);
    int resp;
    bit busy;
    busy = $realtime < busy_until;
    u_bus.write(REG_GROUP_DATA, 32'(entry), resp);
    if (busy && resp != RESP_ERROR) begin
      fail("GROUP_DATA write during the core reset or sweep did not end ERROR");
    end
    if (resp == RESP_OKAY) begin
      staging_options.delete();
    end
    staging_options.push_back(entry);
    attempt_command(index, busy_until);
  endtask

  task automatic attempt_command(int index, realtime busy_until);
    int resp;
    bit busy;
    busy = $realtime < busy_until;
    u_bus.write(REG_GROUP_CMD, 32'h100 | index, resp);
    command_time = u_bus.result_address_time[0];
    if (resp == RESP_OKAY) begin
      commands_okay++;
    end else begin
      commands_error++;
    end
    if (busy && resp != RESP_ERROR) begin
      fail("GROUP_CMD write during the core reset or sweep did not end ERROR");
    end
    if (resp == RESP_OKAY) begin
      group_options[index].delete();
    end
    foreach (staging_options[option]) begin
      group_options[index].push_back(staging_options[option]);
    end
    group_touched[index] = 1'b1;
  endtask

  task automatic check_group(int index);
    logic [27:0] entry;
    bit okay;
    bit found;
    read_group(index, entry, okay);
    if (!okay) begin
      fail($sformatf("read of group %0d did not end OKAY", index));
      return;
    end
    found = 1'b0;
    foreach (group_options[index][option]) begin
      if (group_options[index][option] == entry) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("group %0d reads %07h, expected %07h%s", index, entry, group_options[index][$],
                     group_options[index].size() > 1 ? " or an entry written with ERROR" : ""));
    end
    u_model.group_table[index] = entry;
    group_options[index].delete();
    group_options[index].push_back(entry);
  endtask

  // A core reset of minimum length with group writes during it and after it.
  // The writes run back to back from inside the reset, and the offset moves
  // them against the rise of the pin from one reset to the next. The sweep
  // takes 142 ns after the reset ends, so accesses that start within 100 ns
  // of the rise still meet the busy engine.
  task automatic reset_with_group_writes(int offset, bit all_groups, int target);
    realtime fall_time;
    realtime rise_time;
    int group;
    bit aimed;
    reset_options();
    foreach (group_touched[index]) begin
      group_touched[index] = 1'b0;
    end
    fall_time = $realtime;
    rise_time = fall_time + CORE_RESET_NS;
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        #(24.0);
        bus_cycles(offset);
        group = 48;
        aimed = target < 0;
        while ($realtime < rise_time + 70.0 * bus_period) begin
          int cycle_after;

          // Start one command exactly in the target cycle
          if (!aimed && $realtime > rise_time + real'(target - 12) * bus_period) begin
            while ($floor(($realtime + bus_period - rise_time) / bus_period) < target) begin
              @(posedge hclk);
            end
            aimed = 1'b1;
            attempt_command(group, rise_time + 100.0);
          end else begin
            attempt_group_write(group, 28'($urandom()), rise_time + 100.0);
          end
          cycle_after = int'($floor((command_time - rise_time) / bus_period));
          if (command_time > rise_time && cycle_after < 70) begin
            command_cycle_seen[cycle_after] = 1'b1;
          end

          // The sweep clears whatever the reset overlapped
          if (command_time < rise_time) begin
            reset_options();
          end
          group = (group == (all_groups ? 63 : 51)) ? 48 : group + 1;
          if ($urandom_range(0, 2) == 0) begin
            bus_cycles($urandom_range(1, 3));
          end
        end
      end
    join
    wait_engine_ready();
    for (int index = 0; index < 64; index++) begin
      if (all_groups || group_touched[index]) begin
        check_group(index);
      end
    end
  endtask

  // Every slot takes a new first contribution and completes at once
  task automatic check_slots_free(int group);
    longint sent_before;
    program_group(group, group_entry(16'h0002, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    sent_before = u_model.sent_down;
    for (int slot = 0; slot < 512; slot++) begin
      offer(ingress_header(1'b0, OP_INT32_SUM, 6'(group), 9'(slot), 4'd1, 41'h0),
            random_payload(OP_INT32_SUM), APPLY_MODEL);
    end
    drain(400);
    if (u_model.sent_down - sent_before != 512) begin
      fail("the reference did not hold every slot free, so the check was incomplete");
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int resp;

    // Random tables, then a reset of minimum length in mid-traffic
    note("random group table and slots, then a core reset in mid-traffic");
    for (int index = 0; index < 64; index++) begin
      program_group(index, random_group_entry(-1));
    end
    traffic_groups.delete();
    for (int index = 0; index < 48; index++) begin
      traffic_groups.push_back(index);
    end
    traffic_slots.delete();
    for (int index = 0; index < 96; index++) begin
      traffic_slots.push_back($urandom_range(0, 511));
    end
    traffic_any_group = 1'b0;
    traffic_stop = 1'b0;
    fork
      traffic(100000);
      begin
        core_cycles(600);
        #(random_ns(0.0, core_period));
        reset_with_group_writes(0, 1'b1, -1);
        core_cycles(200);
        traffic_stop = 1'b1;
      end
    join
    drain(400);
    check_counters();

    // STATUS after the reset
    bus_read(REG_STATUS, data);
    check_value("STATUS after the core reset", data, 32'h2);
    bus_write(REG_STATUS, 32'h2);
    bus_expect(REG_STATUS, 32'h0);

    note("every slot free after the reset");
    check_slots_free(1);
    traffic_any_group = 1'b1;

    // Group writes starting in each of the first 70 hclk cycles after the reset
    begin
      int missing;
      int offset;
      offset = 1;
      do begin
        int target;
        target = -1;
        if (offset > 6) begin
          foreach (command_cycle_seen[index]) begin
            if (!command_cycle_seen[index] && target < 0) begin
              target = index;
            end
          end
        end
        #(random_ns(0.0, bus_period));
        reset_with_group_writes(offset % 4, 1'b0, target);
        missing = 0;
        foreach (command_cycle_seen[index]) begin
          missing += command_cycle_seen[index] ? 0 : 1;
        end
        note($sformatf("group writes from cycle %0d, %0d of the first 70 cycles after the reset not yet covered",
                       target < 0 ? offset % 4 : target, missing));
        offset++;
      end while (missing > 0 && offset < 40);
      foreach (command_cycle_seen[index]) begin
        if (!command_cycle_seen[index]) begin
          fail($sformatf("no group command started in hclk cycle %0d after the reset", index));
        end
      end
      note($sformatf("%0d group commands ended OKAY and %0d ERROR", commands_okay, commands_error));
    end

    // A reset in each hclk cycle of a read and of a write, and at more phases
    // of the cycles in which the response is due
    for (int write = 0; write < 2; write++) begin
      int okay_count;
      okay_count = 0;
      for (int trial = 0; trial < 20; trial++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        int address_count;
        int offset;
        real phase;
        offset = (trial < 10) ? trial : 2 + (trial - 10) % 5;
        phase = (trial < 10) ? random_ns(0.2, bus_period - 0.2)
                             : 0.3 + 1.7 * real'((trial - 10) / 5) + random_ns(0.0, 0.4);
        old_value = 32'h1000 + $urandom_range(0, 32'hFFF);
        new_value = 32'h2000 + $urandom_range(0, 32'hFFF);
        bus_write(REG_TIMEOUT, old_value);
        bus_write(REG_STATUS, 32'h2);
        address_count = u_bus.address_count;
        fork
          begin
            if (write) begin
              u_bus.write(REG_TIMEOUT, new_value, resp);
            end else begin
              u_bus.read(REG_TIMEOUT, data, resp);
            end
          end
          begin
            wait (u_bus.address_count != address_count);
            bus_cycles(offset);
            #(phase);
            core_reset_pulse(CORE_RESET_NS);
          end
        join
        if (resp == RESP_OKAY) begin
          okay_count++;
        end
        if (!write && resp == RESP_OKAY) begin
          check_value("TIMEOUT read across a core reset", data, old_value);
        end
        if (resp == RESP_LOST) begin
          fail("access lost across a core reset");
        end

        // The first access after the pin rises meets the busy engine
        u_bus.read(REG_TIMEOUT, data, resp);
        if (resp != RESP_ERROR) begin
          fail("engine read in the first cycle after the core reset did not end ERROR");
        end
        u_bus.read(REG_ID, data, resp);
        check_value("ID during the sweep", data, ID_VALUE);
        bus_read(REG_STATUS, data);
        check_value("STATUS.core_busy and core_reset during the sweep", data & 32'h3, 32'h3);
        wait_engine_ready();
        bus_expect(REG_TIMEOUT, 32'h0);
        bus_read(REG_STATUS, data);
        check_value("STATUS.core_reset after the reset", data, 32'h2);
        bus_write(REG_STATUS, 32'h2);
        bus_expect(REG_STATUS, 32'h0);
        bus_write(REG_TIMEOUT, new_value);
        bus_expect(REG_TIMEOUT, new_value);
      end
      if (write) begin
        note($sformatf("%0d of 20 writes across a core reset ended OKAY, the others ERROR", okay_count));
      end else begin
        note($sformatf("%0d of 20 reads across a core reset ended OKAY, the others ERROR", okay_count));
      end
    end
    bus_write(REG_TIMEOUT, 0);
    note($sformatf("worst engine access %0d wait states", u_bus_check.worst_engine_waits));
    expiry_spacing();
  endtask

  // An engine access cut by hresetn in one of its hclk cycles, then the
  // first access after the pin rises and a later write
  task automatic bus_reset_during_access(bit write, int offset);
    logic [31:0] data;
    int resp;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    int address_count;
    old_value = 32'h1000 + $urandom_range(0, 32'hFFF);
    new_value = 32'h2000 + $urandom_range(0, 32'hFFF);
    bus_write(REG_TIMEOUT, old_value);
    bus_write(REG_IRQ_ENABLE, 32'h3);
    address_count = u_bus.address_count;
    fork
      begin
        if (write) begin
          u_bus.write(REG_TIMEOUT, new_value, resp);
        end else begin
          u_bus.read(REG_TIMEOUT, data, resp);
        end
      end
      begin
        wait (u_bus.address_count != address_count);
        bus_cycles(offset);
        #(random_ns(0.2, bus_period - 0.2));
        bus_reset_pulse(BUS_RESET_NS);
      end
    join
    if (resp == RESP_OKAY && !write) begin
      check_value("TIMEOUT read before the hclk reset", data, old_value);
    end

    // An access in the first cycle after the pin rises is held and served
    if (offset % 2 == 1) begin
      @(posedge hclk);
    end
    if (offset % 4 < 2) begin
      u_bus.read(REG_ID, data, resp);
      check_value("ID read in the first cycle after hresetn", data, ID_VALUE);
    end else begin
      u_bus.read(REG_TIMEOUT, data, resp);
      if (!(data == old_value || (write && data == new_value))) begin
        fail($sformatf("TIMEOUT read in the first cycle after hresetn is %08h", data));
      end
    end
    if (resp != RESP_OKAY) begin
      fail("access in the first cycle after hresetn did not end OKAY");
    end

    // A write lost in the reset must not take effect later
    bus_read(REG_TIMEOUT, data);
    if (!(data == old_value || (write && data == new_value))) begin
      fail($sformatf("TIMEOUT is %08h after the hclk reset", data));
    end
    later_value = 32'h3000 + $urandom_range(0, 32'hFFF);
    bus_write(REG_TIMEOUT, later_value);
    bus_cycles(8);
    bus_expect(REG_TIMEOUT, later_value);
    bus_expect(REG_IRQ_ENABLE, 32'h0);
    bus_read(REG_STATUS, data);
    check_value("STATUS after the hclk reset", data & 32'h3, 32'h0);
  endtask

  task automatic run_resets();
    localparam real SLOW_CORE_NS = 5.0;
    logic [31:0] data;
    int resp;
    bit traffic_done;
    real nominal_period;

    setup_traffic(12, 48);
    traffic_stop = 1'b0;
    traffic_done = 1'b0;
    fork
      begin
        traffic(100000);
        traffic_done = 1'b1;
      end
    join_none

    // hresetn alone in each hclk cycle of an engine read and write
    note("hclk reset in each cycle of a read and of a write");
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 10; offset++) begin
        bus_reset_during_access(write, offset);
      end
    end

    // The same writes with clk_core slower than hclk. The engine then takes
    // the request bundle only after the master in reset has driven other
    // write data, so a bundle that does not hold shows in TIMEOUT.
    note($sformatf("hclk reset in the first cycles of a write, clk_core at %0.1f ns",
                   SLOW_CORE_NS));
    nominal_period = core_period;
    core_period = SLOW_CORE_NS;

    // Allow each access six slow engine cycles more, three for the request
    // to pass its synchronizer and be served and three for its fall
    u_bus_check.engine_extra_waits = int'($ceil(6.0 * (SLOW_CORE_NS - nominal_period) / bus_period));
    back_to_back_writes();
    for (int offset = 0; offset < 4; offset++) begin
      bus_reset_during_access(1'b1, offset);
    end
    core_period = nominal_period;
    core_cycles(4);
    u_bus_check.engine_extra_waits = 0;

    // rst_pkt_n alone while the other domains work
    note("pass-through reset alone");
    for (int pulse = 0; pulse < 6; pulse++) begin
      int zero_before;
      zero_before = u_pass.zero_edges;
      fork
        begin
          #(random_ns(0.0, 20.0));
          pkt_reset_pulse(PKT_RESET_NS);
        end
        begin
          bus_expect(REG_ID, ID_VALUE);
          bus_read(REG_TIMEOUT, data);
        end
      join
      bus_cycles(4);
      if (u_pass.zero_edges - zero_before < 8) begin
        fail("pt_out was not forced to zero by rst_pkt_n");
      end
    end

    // All three together from a random state
    note("all three resets together");
    bus_write(REG_INT_ENABLE, 32'h3);
    bus_write(REG_IRQ_ENABLE, 32'h3);
    bus_write(REG_TIMEOUT, 32'h1234);
    core_cycles($urandom_range(50, 300));
    #(random_ns(0.0, 4.0));
    core_reset_fall();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    rst_pkt_n = 1'b0;
    fork
      begin
        #(PKT_RESET_NS);
        rst_pkt_n = 1'b1;
      end
      begin
        #(BUS_RESET_NS);
        hresetn = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        core_reset_rise();
      end
    join
    u_bus.read(REG_ID, data, resp);
    check_value("ID in the first cycle after the resets", data, ID_VALUE);
    wait_engine_ready();
    traffic_stop = 1'b1;
    wait (traffic_done);
    drain(400);
    bus_expect(REG_STATUS, 32'h2);
    bus_expect(REG_IRQ_ENABLE, 32'h0);
    bus_expect(REG_TIMEOUT, 32'h0);
    bus_expect(REG_INT_ENABLE, 32'h0);
    bus_expect(REG_CREDIT, CREDITS);
    check_counters();
    for (int index = 0; index < 4; index++) begin
      logic [27:0] entry;
      bit okay;
      int group;
      group = $urandom_range(0, 63);
      read_group(group, entry, okay);
      if (!okay || entry != 28'h0) begin
        fail($sformatf("group %0d not cleared by the resets", group));
      end
    end
    check_slots_free(2);
    if (irq !== 1'b0) begin
      fail("irq high after the resets");
    end
  endtask

  // Register model for the back-to-back sequences
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_timeout;
  logic [31:0] shadow_group_data;
  logic [31:0] shadow_int_enable;

  function automatic logic [31:0] lane_mask(logic [11:0] address, logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * address[1:0]);
      3'd1: return 32'hFFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit shadow_read(logic [11:0] address, output logic [31:0] value);
    case ({address[11:2], 2'b00})
      REG_ID:         value = ID_VALUE;
      REG_STATUS:     value = 32'h0;
      REG_IRQ_ENABLE: value = shadow_irq_enable;
      REG_TIMEOUT:    value = shadow_timeout;
      REG_GROUP_DATA: value = shadow_group_data;
      REG_INT_ENABLE: value = shadow_int_enable;
      REG_CREDIT:     value = CREDITS;
      12'h00C, 12'h0FC, 12'h13C, 12'h154, 12'h800, 12'hFFC: value = 32'h0;
      default:        return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    logic [31:0] mask;
    mask = lane_mask(address, size);
    case ({address[11:2], 2'b00})
      REG_IRQ_ENABLE: shadow_irq_enable = ((shadow_irq_enable & ~mask) | (data & mask)) & 32'h3;
      REG_TIMEOUT:    shadow_timeout = ((shadow_timeout & ~mask) | (data & mask)) & 32'h3FFF;
      REG_GROUP_DATA: shadow_group_data = ((shadow_group_data & ~mask) | (data & mask)) & 32'h0FFF_FFFF;
      REG_INT_ENABLE: shadow_int_enable = ((shadow_int_enable & ~mask) | (data & mask)) & 32'h3;
      default: ;
    endcase
  endfunction

  // Random back-to-back cycles: IDLE, BUSY inside bursts, reads, writes,
  // narrow and wide sizes, and transfers to another slave
  task automatic bus_sequence(int length);
    logic [11:0] addresses [10] = '{REG_ID, REG_STATUS, REG_IRQ_ENABLE, REG_TIMEOUT,
                                    REG_GROUP_DATA, REG_INT_ENABLE, REG_CREDIT, 12'h00C,
                                    12'h13C, 12'h154};
    logic [31:0] expected [$];
    bit          checked [$];
    bit          wide [$];
    logic [31:0] masks [$];
    int          count;

    count = 0;
    while (count < length) begin
      int choice;
      logic [11:0] address;
      logic [2:0]  size;
      logic [31:0] value;
      logic [31:0] data;
      bit          write;
      choice = $urandom_range(0, 99);
      address = addresses[$urandom_range(0, 9)];
      write = $urandom_range(0, 1);
      data = $urandom();
      size = 3'd2;
      if (choice < 10) begin
        u_bus.add_cycle(1'b0, $urandom_range(0, 1), TRANS_IDLE, write, 3'd2, address, data);
        expected.push_back(0); checked.push_back(0); wide.push_back(0); masks.push_back(0);
      end else if (choice < 18) begin
        u_bus.add_cycle(1'b1, 1'b0, TRANS_NONSEQ, write, 3'd2, 12'h000, data);
        expected.push_back(0); checked.push_back(0); wide.push_back(0); masks.push_back(0);
      end else if (choice < 24) begin

        // An incrementing burst of reads with a BUSY cycle in it
        u_bus.add_cycle(1'b0, 1'b1, TRANS_NONSEQ, 1'b0, 3'd2, REG_ID, 32'h0);
        u_bus.add_cycle(1'b0, 1'b1, TRANS_BUSY, 1'b0, 3'd2, REG_STATUS, 32'h0);
        u_bus.add_cycle(1'b0, 1'b1, TRANS_SEQ, 1'b0, 3'd2, REG_STATUS, 32'h0);
        u_bus.add_cycle(1'b0, 1'b1, TRANS_SEQ, 1'b0, 3'd2, REG_IRQ_ENABLE, 32'h0);
        expected.push_back(ID_VALUE); checked.push_back(1); wide.push_back(0); masks.push_back('1);
        expected.push_back(0); checked.push_back(0); wide.push_back(0); masks.push_back(0);
        expected.push_back(0); checked.push_back(1); wide.push_back(0); masks.push_back('1);
        expected.push_back(shadow_irq_enable); checked.push_back(1); wide.push_back(0);
        masks.push_back('1);
        count += 3;
      end else begin
        if (choice < 30) begin
          size = 3'($urandom_range(3, 7));
        end else if (choice < 50) begin
          size = 3'($urandom_range(0, 1));
          address = address | 12'($urandom_range(0, 3) & (size == 3'd0 ? 3 : 2));
        end
        u_bus.add_cycle(1'b0, 1'b1, TRANS_NONSEQ, write, size, address, data);
        if (size > 3'd2) begin
          expected.push_back(0); checked.push_back(1); wide.push_back(1); masks.push_back(0);
        end else if (write) begin
          shadow_write(address, size, data);
          expected.push_back(0); checked.push_back(0); wide.push_back(0); masks.push_back(0);
        end else begin
          void'(shadow_read(address, value));
          expected.push_back(value); checked.push_back(1); wide.push_back(0);
          masks.push_back(lane_mask(address, size));
        end
      end
      count++;
    end

    u_bus.run();
    foreach (expected[index]) begin
      if (!checked[index]) begin
        if (u_bus.result_resp[index] != RESP_OKAY) begin
          fail($sformatf("sequence cycle %0d did not end OKAY", index));
        end
      end else if (wide[index]) begin
        if (u_bus.result_resp[index] != RESP_ERROR) begin
          fail($sformatf("sequence cycle %0d, a transfer wider than a word, did not end ERROR", index));
        end
      end else begin
        if (u_bus.result_resp[index] != RESP_OKAY) begin
          fail($sformatf("sequence cycle %0d did not end OKAY", index));
        end
        if ((u_bus.result_data[index] & masks[index]) !== (expected[index] & masks[index])) begin
          fail($sformatf("sequence cycle %0d read %08h, expected %08h", index,
                         u_bus.result_data[index], expected[index]));
        end
      end
    end
  endtask

  // Wait up to a limit for irq to reach a level
  task automatic expect_irq(logic level, int limit, string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    if (irq !== level) begin
      fail($sformatf("irq did not %s %s", level ? "rise" : "fall", what));
    end
  endtask

  // Two neighbours in each bank, both aged past TIMEOUT before the scan
  // starts, must expire within 16 cycles of each other. An engine reset puts
  // every scan at its first address, so the lower slot is read first. Beats
  // of one child to the other three banks keep A issuing in every issue
  // slot, so each expire operation takes the place of a beat and shows as a
  // missing beat at the egress. These beats never claim the bank under test,
  // so its scan runs as with no beats arriving.
  task automatic expiry_spacing();
    localparam int GROUP = 12;
    localparam int TIMEOUT_US = 2;
    localparam int SPACING_CYCLES = 16;
    localparam int STREAM_LIMIT = 1200;
    int worst;

    note("expiry spacing of two neighbouring slots in each bank, timed at the egress");
    tick_enable = 1'b0;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int          slots [2];
      longint      hole [$];
      int          stream_beats;
      bit          stream_stop;
      bit          stream_done;
      logic [31:0] data;

      // Restart the engine, so that every scan stands at its first address
      core_reset_pulse(CORE_RESET_NS);
      wait_engine_ready();
      bus_write(REG_STATUS, 32'h2);
      program_group(GROUP, group_entry(16'h0003, 6'd9, 1'b0, 1'b1, OP_INT32_MAX, 1'b0));
      program_group(STREAM_GROUP, group_entry(16'h0004, 6'd6, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));

      // Open both at the first two addresses of the bank with the time held
      slots[0] = bank;
      slots[1] = bank + 4;
      foreach (slots[index]) begin
        offer(ingress_header(1'b0, OP_INT32_MAX, 6'(GROUP), 9'(slots[index]), 4'd0, 41'h0),
              random_payload(OP_INT32_MAX), APPLY_MODEL);
      end
      core_cycles(16);

      // Age both past TIMEOUT while the scanner is idle
      tick_pulses = TIMEOUT_US + 1;
      wait (tick_pulses == 0);
      core_cycles(8);
      bus_expect(REG_EXPIRED, 32'h0);

      // Stream beats that each complete a slot of another bank, start the
      // scan, and stop the stream a little after both expiries have counted
      u_egress.clear_log();
      stream_beats = 0;
      stream_stop = 1'b0;
      stream_done = 1'b0;
      fork
        begin
          while (!stream_stop && stream_beats < STREAM_LIMIT) begin
            int slot;
            slot = 4 * (8 + stream_beats / 3 % 64) + (bank + 1 + stream_beats % 3) % 4;
            offer(ingress_header(1'b0, OP_INT32_SUM, 6'(STREAM_GROUP), 9'(slot), 4'd2, 41'h0),
                  random_payload(OP_INT32_SUM), APPLY_MODEL);
            stream_beats++;
          end
          stream_done = 1'b1;
        end
      join_none
      core_cycles(16);
      bus_write(REG_TIMEOUT, TIMEOUT_US);
      do begin
        bus_read(REG_EXPIRED, data);
      end while (data < 2 && stream_beats < STREAM_LIMIT);
      core_cycles(16);
      stream_stop = 1'b1;
      wait (stream_done);
      drain(200);
      check_value($sformatf("bank %0d: EXPIRED", bank), data, 32'h2);
      bus_write(REG_TIMEOUT, 32'h0);

      // Find the issue slots that carried no beat. Each gap between two
      // egress beats beyond the issue interval is one issue slot per interval.
      for (int index = 1; index < u_egress.seen_cycle.size(); index++) begin
        longint step;
        step = u_egress.seen_cycle[index] - u_egress.seen_cycle[index - 1];
        for (longint missing = ISSUE_INTERVAL; missing < step; missing += ISSUE_INTERVAL) begin
          hole.push_back(u_egress.seen_cycle[index - 1] + missing);
        end
      end

      // Judge the spacing of the two expire operations
      if (hole.size() != 2) begin
        fail($sformatf("bank %0d: %0d issue slots without a beat in a stream of %0d beats, expected one for each of the two expiries",
                       bank, hole.size(), stream_beats));
        foreach (hole[index]) begin
          note($sformatf("bank %0d: issue slot without a beat %0d cycles after the stream's first beat",
                         bank, hole[index] - u_egress.seen_cycle[0]));
        end
      end else begin
        note($sformatf("bank %0d: slots %0d and %0d expired %0d cycles apart, limit %0d",
                       bank, slots[0], slots[1], hole[1] - hole[0], SPACING_CYCLES));
        if (hole[1] - hole[0] > SPACING_CYCLES) begin
          fail($sformatf("bank %0d: second expiry %0d cycles after the first, limit %0d",
                         bank, hole[1] - hole[0], SPACING_CYCLES));
        end
        if (hole[1] - hole[0] > worst) begin
          worst = int'(hole[1] - hole[0]);
        end
      end
      foreach (slots[index]) begin
        u_model.slot_state[slots[index]] = SLOT_EXPIRED;
      end
    end
    note($sformatf("worst expiry spacing %0d cycles", worst));

    // Leave the engine empty for the steps that follow
    core_reset_pulse(CORE_RESET_NS);
    wait_engine_ready();
    bus_write(REG_STATUS, 32'h2);
  endtask

  // Pairs of engine writes back to back, the second of each with the
  // complement of the first, then a read. The second write's data is on
  // hwdata while the crossing of the first is still returning to idle.
  // TIMEOUT stays between 4096 and 8191 us, so no slot of a run's traffic
  // expires on the way.
  task automatic back_to_back_writes();
    logic [11:0] address [4];
    logic [31:0] value [4];
    logic [31:0] first;
    logic [31:0] mask;

    note("back-to-back engine writes of differing data");
    foreach (address[pair]) begin
      address[pair] = pair % 2 == 0 ? REG_GROUP_DATA : REG_TIMEOUT;
      first = $urandom();
      value[pair] = ~first;
      if (address[pair] == REG_TIMEOUT) begin
        first = (first & 32'hFFFF_CFFF) | 32'h1000;
        value[pair] = (value[pair] & 32'hFFFF_CFFF) | 32'h1000;
      end
      u_bus.add(address[pair], 1'b1, 3'd2, first);
      u_bus.add(address[pair], 1'b1, 3'd2, value[pair]);
      u_bus.add(address[pair], 1'b0, 3'd2, 32'h0);
    end
    u_bus.run();
    foreach (address[pair]) begin
      for (int index = 3 * pair; index < 3 * pair + 3; index++) begin
        if (u_bus.result_resp[index] != RESP_OKAY) begin
          fail($sformatf("back-to-back transfer %0d did not end OKAY", index));
        end
      end
      mask = address[pair] == REG_TIMEOUT ? 32'h3FFF : 32'h0FFF_FFFF;
      check_value($sformatf("register %03h after two writes back to back", address[pair]),
                  u_bus.result_data[3 * pair + 2], value[pair] & mask);
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    int resp;
    logic [11:0] readonly [$];

    // Reset values, with the time base stopped
    note("reset values");
    bus_expect(REG_ID, ID_VALUE);
    bus_expect(REG_STATUS, 32'h2);
    bus_expect(REG_IRQ_ENABLE, 32'h0);
    bus_expect(REG_TIMEOUT, 32'h0);
    bus_expect(REG_GROUP_DATA, 32'h0);
    bus_expect(REG_GROUP_CMD, 32'h0);
    bus_expect(REG_GROUP_READ, 32'h0);
    bus_expect(REG_INT_STATUS, 32'h0);
    bus_expect(REG_INT_ENABLE, 32'h0);
    bus_expect(REG_CREDIT, CREDITS);
    bus_expect(REG_TIME, 32'h0);
    for (int index = 0; index < DROP_CLASSES; index++) begin
      bus_expect(REG_DROP_BASE + 12'(4 * index), 32'h0);
    end
    bus_expect(REG_ACCEPTED, 32'h0);
    bus_expect(REG_SENT_UP, 32'h0);
    bus_expect(REG_SENT_DOWN, 32'h0);
    bus_expect(REG_EXPIRED, 32'h0);
    bus_expect(REG_FREED, 32'h0);
    bus_expect(12'h00C, 32'h0);
    bus_expect(12'h0FC, 32'h0);
    bus_expect(12'h13C, 32'h0);
    bus_expect(12'h154, 32'h0);
    bus_expect(12'h800, 32'h0);
    bus_expect(12'hFFC, 32'h0);

    // Time base
    note("microsecond time");
    tick_pulses = 37;
    core_cycles(60);
    bus_expect(REG_TIME, 32'd37);

    // core_reset interrupt, then its W1C clear
    note("STATUS.core_reset and irq");
    if (irq !== 1'b0) begin
      fail("irq high with every enable clear");
    end
    bus_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, 2, "with STATUS.core_reset enabled");
    bus_write(REG_STATUS, 32'h5);
    bus_expect(REG_STATUS, 32'h2);
    bus_write(REG_STATUS, 32'h2);
    bus_expect(REG_STATUS, 32'h0);
    expect_irq(1'b0, 2, "after STATUS.core_reset was cleared");
    bus_write(REG_IRQ_ENABLE, 32'h0);

    // Full-width writes keep only the defined bits
    note("read-write registers");
    bus_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_expect(REG_IRQ_ENABLE, 32'h3);
    bus_write(REG_IRQ_ENABLE, 32'h0);
    bus_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    bus_expect(REG_TIMEOUT, 32'h3FFF);
    bus_write(REG_TIMEOUT, 32'h0);
    bus_write(REG_GROUP_DATA, 32'hFFFF_FFFF);
    bus_expect(REG_GROUP_DATA, 32'h0FFF_FFFF);
    bus_write(REG_INT_ENABLE, 32'hFFFF_FFFF);
    bus_expect(REG_INT_ENABLE, 32'h3);
    bus_write(REG_INT_ENABLE, 32'h0);
    bus_write(REG_GROUP_CMD, 32'h0000_003F);
    bus_expect(REG_GROUP_CMD, 32'h3F);
    bus_expect(REG_GROUP_READ, 32'h0);
    bus_write(REG_GROUP_CMD, 32'hFFFF_FFFF);
    u_model.group_table[63] = 28'hFFF_FFFF;
    bus_expect(REG_GROUP_CMD, 32'h13F);
    bus_write(REG_GROUP_CMD, 32'h0000_003F);
    bus_expect(REG_GROUP_READ, 32'h0FFF_FFFF);

    // Byte lanes, with other lanes of hwdata carrying junk
    note("narrow writes");
    bus_write(REG_TIMEOUT, 32'h0);
    u_bus.write_sized(REG_TIMEOUT + 1, 3'd0, 32'hA5A5_2AA5, resp);
    bus_expect(REG_TIMEOUT, 32'h2A00);
    u_bus.write_sized(REG_TIMEOUT, 3'd1, 32'h5A5A_1234, resp);
    bus_expect(REG_TIMEOUT, 32'h1234);
    u_bus.write_sized(REG_TIMEOUT + 2, 3'd1, 32'hFFFF_5A5A, resp);
    bus_expect(REG_TIMEOUT, 32'h1234);
    u_bus.write_sized(REG_TIMEOUT, 3'd0, 32'h5A5A_5A77, resp);
    bus_expect(REG_TIMEOUT, 32'h1277);
    bus_write(REG_TIMEOUT, 32'h0);
    u_bus.write_sized(REG_IRQ_ENABLE + 1, 3'd0, 32'hFFFF_FFFF, resp);
    bus_expect(REG_IRQ_ENABLE, 32'h0);
    u_bus.write_sized(REG_INT_ENABLE, 3'd0, 32'hFFFF_FF02, resp);
    bus_expect(REG_INT_ENABLE, 32'h2);
    u_bus.write_sized(REG_INT_ENABLE + 2, 3'd1, 32'hFFFF_FFFF, resp);
    bus_expect(REG_INT_ENABLE, 32'h2);
    bus_write(REG_INT_ENABLE, 32'h0);

    // Narrow writes to the staging word, then a command and a read-back
    note("group entry merged from narrow writes");
    bus_write(REG_GROUP_DATA, 32'h0A5A_5A5A);
    u_bus.write_sized(REG_GROUP_DATA + 3, 3'd0, 32'h0C11_1111, resp);
    u_bus.write_sized(REG_GROUP_DATA, 3'd0, 32'h2222_22EF, resp);
    bus_expect(REG_GROUP_DATA, 32'h0C5A_5AEF);
    u_bus.write_sized(REG_GROUP_DATA + 2, 3'd1, 32'h0BCD_3333, resp);
    bus_expect(REG_GROUP_DATA, 32'h0BCD_5AEF);
    u_bus.write_sized(REG_GROUP_DATA, 3'd1, 32'h4444_9A5A, resp);
    bus_expect(REG_GROUP_DATA, 32'h0BCD_9A5A);
    u_bus.write_sized(REG_GROUP_DATA + 1, 3'd0, 32'h5555_5A55, resp);
    u_bus.write_sized(REG_GROUP_DATA + 2, 3'd0, 32'h66CD_6666, resp);
    u_bus.write_sized(REG_GROUP_DATA, 3'd0, 32'h7777_77EF, resp);
    bus_expect(REG_GROUP_DATA, 32'h0BCD_5AEF);
    bus_write(REG_GROUP_CMD, 32'h109);
    u_model.group_table[9] = 28'hBCD_5AEF;
    bus_write(REG_GROUP_CMD, 32'h009);
    bus_expect(REG_GROUP_READ, 32'h0BCD_5AEF);

    // Narrow writes to GROUP_CMD issue one command each with the lanes merged
    bus_write(REG_GROUP_DATA, 32'h0123_4567);
    u_bus.write_sized(REG_GROUP_CMD + 1, 3'd0, 32'h4444_0144, resp);
    u_model.group_table[9] = 28'h123_4567;
    bus_expect(REG_GROUP_CMD, 32'h109);
    u_bus.write_sized(REG_GROUP_CMD, 3'd0, 32'h5555_550B, resp);
    u_model.group_table[11] = 28'h123_4567;
    bus_expect(REG_GROUP_CMD, 32'h10B);
    bus_write(REG_GROUP_DATA, 32'h0);
    u_bus.write_sized(REG_GROUP_CMD, 3'd1, 32'h6666_0009, resp);
    bus_expect(REG_GROUP_CMD, 32'h009);
    bus_expect(REG_GROUP_READ, 32'h0123_4567);
    bus_write(REG_GROUP_CMD, 32'h00B);
    bus_expect(REG_GROUP_READ, 32'h0123_4567);

    // Read-only registers and unmapped addresses ignore writes
    note("read-only and unmapped addresses");
    readonly = '{REG_ID, REG_CREDIT, REG_TIME, REG_GROUP_READ, REG_ACCEPTED, REG_SENT_UP,
                 REG_SENT_DOWN, REG_EXPIRED, REG_FREED, 12'h00C, 12'h13C, 12'h154, 12'h800,
                 12'hFFC};
    for (int index = 0; index < DROP_CLASSES; index++) begin
      readonly.push_back(REG_DROP_BASE + 12'(4 * index));
    end
    foreach (readonly[index]) begin
      bus_write(readonly[index], 32'hFFFF_FFFF);
    end
    bus_expect(REG_ID, ID_VALUE);
    bus_expect(REG_CREDIT, CREDITS);
    bus_expect(REG_TIME, 32'd37);
    bus_expect(REG_GROUP_READ, 32'h0123_4567);
    for (int index = 0; index < DROP_CLASSES; index++) begin
      bus_expect(REG_DROP_BASE + 12'(4 * index), 32'h0);
    end
    bus_expect(REG_ACCEPTED, 32'h0);
    bus_expect(REG_SENT_UP, 32'h0);
    bus_expect(REG_SENT_DOWN, 32'h0);
    bus_expect(REG_EXPIRED, 32'h0);
    bus_expect(REG_FREED, 32'h0);
    bus_expect(12'h00C, 32'h0);
    bus_expect(12'h13C, 32'h0);
    bus_expect(12'h800, 32'h0);
    bus_expect(REG_IRQ_ENABLE, 32'h0);
    bus_expect(REG_TIMEOUT, 32'h0);
    bus_expect(REG_INT_ENABLE, 32'h0);
    bus_expect(REG_STATUS, 32'h0);

    // Wider than a word: ERROR and no effect
    note("transfers wider than a word");
    u_bus.write_sized(REG_TIMEOUT, 3'd3, 32'h55, resp);
    if (resp != RESP_ERROR) begin
      fail("64-bit write to TIMEOUT did not end ERROR");
    end
    u_bus.write_sized(REG_IRQ_ENABLE, 3'd4, 32'h3, resp);
    if (resp != RESP_ERROR) begin
      fail("128-bit write to IRQ_ENABLE did not end ERROR");
    end
    u_bus.add(REG_ID, 1'b0, 3'd5, 32'h0);
    u_bus.run();
    if (u_bus.result_resp[0] != RESP_ERROR) begin
      fail("wide read of ID did not end ERROR");
    end
    bus_expect(REG_TIMEOUT, 32'h0);
    bus_expect(REG_IRQ_ENABLE, 32'h0);

    // Back-to-back cycles under the protocol checker
    note("back-to-back sequences");
    shadow_irq_enable = 32'h0;
    shadow_timeout = 32'h0;
    shadow_group_data = 32'h0;
    shadow_int_enable = 32'h0;
    for (int round = 0; round < 6; round++) begin
      bus_sequence(40);
    end
    back_to_back_writes();
    bus_write(REG_IRQ_ENABLE, 32'h0);
    bus_write(REG_TIMEOUT, 32'h0);
    bus_write(REG_INT_ENABLE, 32'h0);

    // Dropped-beat interrupt through INT_STATUS, INT_ENABLE and IRQ_ENABLE
    note("dropped-beat interrupt");
    bus_write(REG_INT_ENABLE, 32'h2);
    bus_write(REG_IRQ_ENABLE, 32'h2);
    offer(ingress_header(1'b0, OP_INT32_SUM, 6'd40, 9'd17, 4'd0, 41'h0), 256'h0, APPLY_MODEL);
    expect_irq(1'b1, 12, "after a dropped beat");
    bus_expect(REG_INT_STATUS, 32'h2);
    bus_expect(REG_STATUS, 32'h4);
    bus_write(REG_INT_STATUS, 32'h1);
    bus_expect(REG_INT_STATUS, 32'h2);
    bus_write(REG_INT_STATUS, 32'h2);
    bus_expect(REG_INT_STATUS, 32'h0);
    expect_irq(1'b0, 8, "after INT_STATUS was cleared");
    bus_expect(REG_STATUS, 32'h0);

    // Status without its enable, then the enables in turn
    bus_write(REG_INT_ENABLE, 32'h0);
    offer(ingress_header(1'b0, OP_INT32_SUM, 6'd40, 9'd18, 4'd0, 41'h0), 256'h0, APPLY_MODEL);
    bus_cycles(12);
    bus_expect(REG_INT_STATUS, 32'h2);
    bus_expect(REG_STATUS, 32'h0);
    if (irq !== 1'b0) begin
      fail("irq high with INT_ENABLE clear");
    end
    bus_write(REG_INT_ENABLE, 32'h2);
    expect_irq(1'b1, 8, "when INT_ENABLE was set over a pending status");
    bus_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, 4, "when IRQ_ENABLE was cleared");
    bus_expect(REG_STATUS, 32'h4);
    bus_write(REG_IRQ_ENABLE, 32'h2);

    // A clear meeting a new drop leaves the status set
    note("INT_STATUS clear racing drops");
    fork
      begin
        for (int index = 0; index < 400; index++) begin
          offer(ingress_header(1'b0, OP_INT32_SUM, 6'd41, 9'(index), 4'd0, 41'h0), 256'h0,
                APPLY_MODEL);
        end
      end
      begin
        core_cycles(20);
        for (int index = 0; index < 4; index++) begin
          bus_write(REG_INT_STATUS, 32'h2);
          bus_cycles(1);
        end
      end
    join
    bus_expect(REG_INT_STATUS, 32'h2);
    bus_write(REG_INT_STATUS, 32'h2);
    bus_expect(REG_INT_STATUS, 32'h0);
    expect_irq(1'b0, 8, "after the last clear");

    // Expired-slot interrupt in every bank, from collecting and waiting
    // slots and from two neighbours in each bank, then the slots free and
    // open again
    note("expired-slot interrupt");
    program_group(12, group_entry(16'h0003, 6'd9, 1'b0, 1'b1, OP_INT32_MAX, 1'b0));
    bus_write(REG_INT_ENABLE, 32'h1);
    tick_every = 10;
    tick_enable = 1'b1;
    bus_write(REG_TIMEOUT, 32'd3);
    for (int slot = 76; slot < 84; slot++) begin
      offer(ingress_header(1'b0, OP_INT32_MAX, 6'd12, 9'(slot), 4'd0, 41'h0),
            random_payload(OP_INT32_MAX), APPLY_MODEL);
    end
    offer(ingress_header(1'b0, OP_INT32_MAX, 6'd12, 9'd78, 4'd1, 41'h0),
          random_payload(OP_INT32_MAX), APPLY_MODEL);
    expect_irq(1'b1, 200, "after a slot expired");
    bus_expect(REG_INT_STATUS, 32'h1);
    begin
      int polls;
      polls = 0;
      do begin
        bus_read(REG_FREED, data);
        polls++;
      end while (data < 8 && polls < 60);
      check_value("FREED", data, 32'h8);
    end
    bus_expect(REG_EXPIRED, 32'h8);
    bus_write(REG_TIMEOUT, 32'h0);
    tick_every = 0;
    bus_expect(REG_INT_STATUS, 32'h1);
    bus_write(REG_INT_STATUS, 32'h1);
    expect_irq(1'b0, 8, "after the expiry status was cleared");
    for (int slot = 76; slot < 84; slot++) begin
      u_model.free_slot(slot);
      offer(ingress_header(1'b0, OP_INT32_MAX, 6'd12, 9'(slot), 4'd1, 41'h0),
            random_payload(OP_INT32_MAX), APPLY_MODEL);
      offer(ingress_header(1'b0, OP_INT32_MAX, 6'd12, 9'(slot), 4'd0, 41'h0),
            random_payload(OP_INT32_MAX), APPLY_MODEL);
      offer(ingress_header(1'b1, OP_INT32_MAX, 6'd12, 9'(slot), 4'd0, 41'h0),
            random_payload(OP_INT32_MAX), APPLY_MODEL);
    end
    drain(100);

    // Ages across the wrap of the 14-bit time
    note("expiry across the wrap of the microsecond time");
    tick_enable = 1'b0;
    bus_read(REG_TIME, data);
    tick_pulses = (16379 - int'(data[13:0]) + 16384) % 16384;
    wait (tick_pulses == 0);
    core_cycles(4);
    bus_expect(REG_TIME, 32'd16379);
    bus_write(REG_TIMEOUT, 32'd8);
    offer(ingress_header(1'b0, OP_INT32_MAX, 6'd12, 9'd90, 4'd0, 41'h0),
          random_payload(OP_INT32_MAX), APPLY_MODEL);
    core_cycles(8);
    tick_pulses = 6;
    core_cycles(400);
    bus_expect(REG_TIME, 32'd1);
    bus_read(REG_INT_STATUS, data);
    check_value("INT_STATUS at age 6 of 8", data & 32'h1, 32'h0);
    tick_pulses = 2;
    core_cycles(400);
    bus_expect(REG_TIME, 32'd3);
    bus_read(REG_INT_STATUS, data);
    check_value("INT_STATUS at age 8 of 8", data & 32'h1, 32'h1);
    bus_write(REG_TIMEOUT, 32'h0);
    bus_write(REG_INT_STATUS, 32'h1);
    bus_expect(REG_EXPIRED, 32'h9);
    u_model.slot_state[90] = SLOT_EXPIRED;

    // Credits held by the engine
    note("credits");
    program_group(13, group_entry(16'h0010, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    u_egress.hold = 1'b1;
    for (int index = 0; index < 5; index++) begin
      offer(ingress_header(1'b0, OP_INT32_SUM, 6'd13, 9'(200 + index), 4'd4, 41'h0),
            random_payload(OP_INT32_SUM), APPLY_MODEL);
    end
    core_cycles(20);
    bus_expect(REG_CREDIT, CREDITS - 5);
    u_egress.hold = 1'b0;
    drain(100);
    bus_expect(REG_CREDIT, CREDITS);

    check_counters();
    bus_write(REG_IRQ_ENABLE, 32'h0);
    bus_write(REG_INT_ENABLE, 32'h0);
  endtask

  task automatic run_passthrough();
    note("random words on the pass-through");
    repeat (6000) @(posedge clk_pkt);
    if (u_pass.compared < 6000) begin
      fail("pass-through compared too few cycles");
    end
  endtask

  // A group command meeting a stream of beats, then MISMATCH and each drop
  // class followed by an accepted beat
  task automatic run_race();
    localparam int RACE_GROUP = 20;
    logic [27:0] valid_entry;
    logic [27:0] old_entry;
    logic [27:0] new_entry;
    int slot;
    int race_beats;
    int race_seen;
    longint base_drops;

    valid_entry = group_entry(16'h0001, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0);
    slot = 0;
    race_beats = 0;
    base_drops = u_model.drops[DROP_GROUP];
    u_egress.clear_log();
    program_group(RACE_GROUP, valid_entry);
    for (int round = 0; round < 12; round++) begin
      realtime command_time;
      realtime done_time;
      int address_count;
      bit done;
      old_entry = (round % 2 == 0) ? valid_entry : 28'h0;
      new_entry = (round % 2 == 0) ? 28'h0 : valid_entry;
      bus_write(REG_GROUP_DATA, 32'(new_entry));
      command_time = 0.0;
      done_time = 0.0;
      done = 1'b0;
      address_count = u_bus.address_count;
      fork
        begin
          bus_cycles($urandom_range(1, 6));
          bus_write(REG_GROUP_CMD, 32'h100 | RACE_GROUP);
          done_time = $realtime;
          done = 1'b1;
        end
        begin
          wait (u_bus.address_count != address_count);
          command_time = $realtime;
        end
        begin
          int new_beats;
          new_beats = 0;
          while (new_beats < 12) begin
            logic [63:0]  header;
            logic [255:0] payload;
            bit           sees_old;
            bit           sees_new;
            header = ingress_header(1'b0, OP_INT32_SUM, 6'(RACE_GROUP), 9'(slot), 4'd0, 41'h0);
            payload = random_payload(OP_INT32_SUM);
            if ($urandom_range(0, 3) == 0) begin
              idle(1);
            end
            offer(header, payload, APPLY_NONE);
            race_beats++;
            sees_old = command_time == 0.0 || last_accept_time < command_time;
            sees_new = done && last_accept_time > done_time;
            if (sees_new) begin
              new_beats++;
            end
            if ((sees_old && old_entry[23]) || (sees_new && new_entry[23])) begin
              u_egress.expect_beat(egress_header(1'b1, OP_INT32_SUM, 6'(RACE_GROUP), 9'(slot), 6'd0,
                                                 16'h0001), payload, slot);
            end else if (!sees_old && !sees_new) begin
              u_egress.expect_maybe(egress_header(1'b1, OP_INT32_SUM, 6'(RACE_GROUP), 9'(slot),
                                                  6'd0, 16'h0001), payload, slot);
            end
            slot = (slot + 1) % 512;
          end
        end
      join
      u_model.group_table[RACE_GROUP] = new_entry;
    end
    drain(200);
    race_seen = u_egress.seen_tag.size();
    note($sformatf("%0d beats raced group commands, %0d sent", race_beats, race_seen));
    u_model.drops[DROP_GROUP] = base_drops + (race_beats - race_seen);
    u_model.accepted += race_seen;
    u_model.sent_down += race_seen;

    // MISMATCH and every other class, then an accepted beat 1 to 4 cycles later
    note("each drop class followed by an accepted beat");
    program_group(21, group_entry(16'h0003, 6'd7, 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
    program_group(22, group_entry(16'h0003, 6'd8, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    slot = 300;
    for (int kind = 0; kind < 6; kind++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        logic [63:0] bad;
        case (kind)
          0: bad = ingress_header(1'b0, OP_INT32_SUM, 6'd22, 9'(slot), 4'd1, 41'h0);
          1: bad = ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot), 4'd5, 41'h0);
          2: bad = ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot), 4'd0, 41'h0);
          3: bad = ingress_header(1'b0, OP_INT32_MAX, 6'd21, 9'(slot), 4'd1, 41'h0);
          4: bad = ingress_header(1'b1, OP_INT32_SUM, 6'd21, 9'(slot), 4'd0, 41'h0);
          default: bad = ingress_header(1'b0, OP_INT32_SUM, 6'd42, 9'(slot + 1), 4'd0, 41'h0);
        endcase
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot), 4'd0, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
        idle(1);
        offer(bad, random_payload(OP_INT32_SUM), APPLY_MODEL);
        if (distance > 1) begin
          idle(distance - 1);
        end
        if (kind == 5) begin
          offer(ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot + 1), 4'd0, 41'h0),
                random_payload(OP_INT32_SUM), APPLY_MODEL);
        end
        offer(ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot), 4'd1, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
        idle(2);

        // A release of the wrong group, then of the right one
        offer(ingress_header(1'b1, OP_INT32_SUM, 6'd22, 9'(slot), 4'd0, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
        if (distance > 1) begin
          idle(distance - 1);
        end
        offer(ingress_header(1'b1, OP_INT32_SUM, 6'd21, 9'(slot), 4'd0, 41'h0),
              random_payload(OP_INT32_SUM), APPLY_MODEL);
        if (kind == 5) begin
          offer(ingress_header(1'b0, OP_INT32_SUM, 6'd21, 9'(slot + 1), 4'd1, 41'h0),
                random_payload(OP_INT32_SUM), APPLY_MODEL);
          offer(ingress_header(1'b1, OP_RESERVED, 6'd21, 9'(slot + 1), 4'd0, 41'h0),
                random_payload(OP_INT32_SUM), APPLY_MODEL);
          offer(ingress_header(1'b1, OP_FP32_SUM, 6'd21, 9'(slot + 1), 4'd0, 41'h0),
                random_payload(OP_INT32_SUM), APPLY_MODEL);
        end
        slot += 2;
      end
    end
    drain(200);
    check_counters();
  endtask

  task automatic run_random();
    setup_traffic(16, 40);
    traffic_gap_max = 3;
    u_egress.random_hold = 1'b1;
    traffic(6000);
    u_egress.random_hold = 1'b0;
    drain(1000);
    note($sformatf("%0d beats: %0d accepted, %0d dropped, %0d sent up, %0d sent down",
                   traffic_beats, u_model.accepted, u_model.drop_total(), u_model.sent_up,
                   u_model.sent_down));
    check_counters();
    for (int index = 0; index < DROP_CLASSES; index++) begin
      if (index != DROP_EXPIRED && u_model.drops[index] == 0) begin
        fail($sformatf("the traffic had no %s drop", drop_name(index)));
      end
    end
    bus_expect(REG_INT_STATUS, 32'h2);
  endtask

  // Misuse of slots

  // Expected counters of the misuse run, from a fresh engine
  longint misuse_drops [DROP_CLASSES];
  longint misuse_accepted = 0;
  longint misuse_sent_up = 0;
  longint misuse_sent_down = 0;
  longint misuse_expired = 0;
  longint misuse_freed = 0;

  task automatic misuse_beat(logic kind, int group, int slot, int child, logic [255:0] payload);
    offer(ingress_header(kind, OP_INT32_SUM, 6'(group), 9'(slot), 4'(child), 41'h0), payload,
          APPLY_NONE);
  endtask

  task automatic misuse_counters(string step);
    logic [31:0] count;
    note($sformatf("%s: counters", step));
    for (int index = 0; index < DROP_CLASSES; index++) begin
      bus_read(REG_DROP_BASE + 12'(4 * index), count);
      check_value($sformatf("%s: DROP_%s", step, drop_name(index)), count,
                  32'(misuse_drops[index]));
    end
    bus_read(REG_ACCEPTED, count);
    check_value($sformatf("%s: ACCEPTED", step), count, 32'(misuse_accepted));
    bus_read(REG_SENT_UP, count);
    check_value($sformatf("%s: SENT_UP", step), count, 32'(misuse_sent_up));
    bus_read(REG_SENT_DOWN, count);
    check_value($sformatf("%s: SENT_DOWN", step), count, 32'(misuse_sent_down));
    bus_read(REG_EXPIRED, count);
    check_value($sformatf("%s: EXPIRED", step), count, 32'(misuse_expired));
    bus_read(REG_FREED, count);
    check_value($sformatf("%s: FREED", step), count, 32'(misuse_freed));
  endtask

  // Expect the result of a root slot or a release, sent down
  function automatic void misuse_down(int group, int slot, logic [15:0] dest,
                                      logic [255:0] payload, int beat_tag);
    u_egress.expect_beat(egress_header(1'b1, OP_INT32_SUM, 6'(group), 9'(slot), 6'd0, dest),
                         payload, beat_tag);
    misuse_sent_down++;
  endfunction

  function automatic void misuse_up(int group, int slot, int parent, logic [255:0] payload,
                                    int beat_tag);
    u_egress.expect_beat(egress_header(1'b0, OP_INT32_SUM, 6'(group), 9'(slot), 6'(parent),
                                       16'h0),
                         payload, beat_tag);
    misuse_sent_up++;
  endfunction

  task automatic misuse_duplicates();
    localparam int GROUP = 1;
    localparam int SLOT = 40;
    logic [255:0] first [2];
    logic [255:0] second [2];

    note("duplicate beats to a root slot");
    program_group(GROUP, group_entry(16'h0003, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    first[0] = random_payload(OP_INT32_SUM);
    first[1] = random_payload(OP_INT32_SUM);
    second[0] = random_payload(OP_INT32_SUM);
    second[1] = random_payload(OP_INT32_SUM);

    // Complete the slot once
    misuse_beat(1'b0, GROUP, SLOT, 0, first[0]);
    misuse_beat(1'b0, GROUP, SLOT, 1, first[1]);
    misuse_accepted += 2;
    misuse_down(GROUP, SLOT, 16'h0003, reduce_segment(OP_INT32_SUM, first[0], first[1]), 1);
    drain(200);

    // Copies of both beats after the slot has freed open it again
    misuse_beat(1'b0, GROUP, SLOT, 0, first[0]);
    misuse_beat(1'b0, GROUP, SLOT, 1, first[1]);
    misuse_accepted += 2;
    misuse_down(GROUP, SLOT, 16'h0003, reduce_segment(OP_INT32_SUM, first[0], first[1]), 2);
    drain(200);
    misuse_counters("copies after the slot freed");

    // A copy while the slot is collecting is a REPEAT
    misuse_beat(1'b0, GROUP, SLOT, 0, second[0]);
    misuse_beat(1'b0, GROUP, SLOT, 0, second[0]);
    misuse_beat(1'b0, GROUP, SLOT, 1, second[1]);
    misuse_accepted += 2;
    misuse_drops[DROP_REPEAT]++;
    misuse_down(GROUP, SLOT, 16'h0003, reduce_segment(OP_INT32_SUM, second[0], second[1]), 3);
    drain(200);
    misuse_counters("copy while collecting");
  endtask

  task automatic misuse_no_timeout();
    localparam int ROOT_GROUP = 2;
    localparam int UP_GROUP = 3;
    localparam int ROOT_SLOT = 81;
    localparam int UP_SLOT = 82;
    localparam int PARENT = 12;
    localparam int TICKS = 17000;
    logic [255:0] payload [3];
    logic [31:0]  time_before;
    logic [31:0]  time_after;
    logic [31:0]  data;
    longint       ticks;

    note("slots left open with TIMEOUT at zero");
    bus_expect(REG_TIMEOUT, 32'h0);
    program_group(ROOT_GROUP, group_entry(16'h0003, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0));
    program_group(UP_GROUP, group_entry(16'h0001, 6'(PARENT), 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
    foreach (payload[index]) begin
      payload[index] = random_payload(OP_INT32_SUM);
    end

    // Leave one slot collecting and one waiting for its release
    misuse_beat(1'b0, ROOT_GROUP, ROOT_SLOT, 0, payload[0]);
    misuse_beat(1'b0, UP_GROUP, UP_SLOT, 0, payload[1]);
    misuse_accepted += 2;
    misuse_up(UP_GROUP, UP_SLOT, PARENT, payload[1], 11);
    drain(200);

    // Tick every cycle, so the 14-bit time wraps
    bus_read(REG_TIME, time_before);
    tick_every = 1;
    core_cycles(TICKS);
    tick_every = 0;
    core_cycles(4);
    bus_read(REG_TIME, time_after);

    // The microsecond ticks around the burst add a few dozen
    ticks = (longint'(time_after[13:0]) - longint'(time_before[13:0]) - TICKS) % 16384;
    if (ticks < 0) begin
      ticks += 16384;
    end
    note($sformatf("TIME went from %0d to %0d over %0d ticks", time_before, time_after, TICKS));
    if (ticks > 64) begin
      fail($sformatf("TIME moved %0d more than the %0d ticks, modulo 2^14", ticks, TICKS));
    end
    bus_read(REG_INT_STATUS, data);
    check_value("INT_STATUS after the ticks", data & 32'h1, 32'h0);

    // Both slots are still open
    misuse_beat(1'b0, ROOT_GROUP, ROOT_SLOT, 1, payload[2]);
    misuse_accepted++;
    misuse_down(ROOT_GROUP, ROOT_SLOT, 16'h0003, reduce_segment(OP_INT32_SUM, payload[0], payload[2]),
                12);
    misuse_beat(1'b1, UP_GROUP, UP_SLOT, 0, payload[0]);
    misuse_accepted++;
    misuse_down(UP_GROUP, UP_SLOT, 16'h0001, payload[0], 13);
    drain(200);
    misuse_counters("TIMEOUT zero");
  endtask

  task automatic misuse_mask_rewrite();
    localparam int GROUP = 4;
    localparam int NEW_SLOT = 120;
    localparam int OLD_SLOT = 121;
    logic [27:0]  old_entry;
    logic [27:0]  new_entry;
    logic [27:0]  entry;
    logic [255:0] payload [4];
    bit           okay;

    note("group mask rewritten before the first beat");
    old_entry = group_entry(16'h0003, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0);
    new_entry = group_entry(16'h0001, 6'd0, 1'b1, 1'b1, OP_INT32_SUM, 1'b0);
    foreach (payload[index]) begin
      payload[index] = random_payload(OP_INT32_SUM);
    end
    program_group(GROUP, old_entry);

    // Open one slot under the old mask, then rewrite the entry
    misuse_beat(1'b0, GROUP, OLD_SLOT, 0, payload[0]);
    misuse_accepted++;
    core_cycles(8);
    program_group(GROUP, new_entry);
    read_group(GROUP, entry, okay);
    if (!okay) begin
      fail("read of the rewritten group did not end OKAY");
    end
    check_value("rewritten group entry", 32'(entry), 32'(new_entry));

    // A new slot takes the new mask and completes on child 0 alone
    misuse_beat(1'b0, GROUP, NEW_SLOT, 0, payload[1]);
    misuse_accepted++;
    misuse_down(GROUP, NEW_SLOT, 16'h0001, payload[1], 21);
    drain(200);

    // Child 1 is no longer expected by a free slot
    misuse_beat(1'b0, GROUP, NEW_SLOT, 1, payload[2]);
    misuse_drops[DROP_CHILD]++;

    // The slot opened before the rewrite keeps the old mask
    misuse_beat(1'b0, GROUP, OLD_SLOT, 1, payload[3]);
    misuse_accepted++;
    misuse_down(GROUP, OLD_SLOT, 16'h0003, reduce_segment(OP_INT32_SUM, payload[0], payload[3]), 22);
    drain(200);
    misuse_counters("mask rewrite");
  endtask

  task automatic misuse_early_reuse();
    localparam int GROUP = 5;
    localparam int PARENT = 9;
    localparam int BEAT_SLOT = 200;
    localparam int RELEASE_SLOT = 201;
    localparam int TIMEOUT_US = 8;
    localparam int TICK_CYCLES = 20;
    logic [255:0] old_beat [2];
    logic [255:0] old_release;
    logic [255:0] new_beat [4];
    logic [255:0] new_release;
    logic [31:0]  data;
    longint       start;
    longint       deadline;

    note("slot reused before the old reduction's late beat and release");
    program_group(GROUP, group_entry(16'h0003, 6'(PARENT), 1'b0, 1'b1, OP_INT32_SUM, 1'b0));
    foreach (old_beat[index]) begin
      old_beat[index] = random_payload(OP_INT32_SUM);
    end
    foreach (new_beat[index]) begin
      new_beat[index] = random_payload(OP_INT32_SUM);
    end
    old_release = random_payload(OP_INT32_SUM);
    new_release = random_payload(OP_INT32_SUM);
    bus_write(REG_INT_STATUS, 32'h3);

    // Reduction k: child 1 is late on one slot, the release on the other
    misuse_beat(1'b0, GROUP, BEAT_SLOT, 0, old_beat[0]);
    misuse_beat(1'b0, GROUP, RELEASE_SLOT, 0, old_beat[0]);
    misuse_beat(1'b0, GROUP, RELEASE_SLOT, 1, old_beat[1]);
    misuse_accepted += 3;
    misuse_up(GROUP, RELEASE_SLOT, PARENT, reduce_segment(OP_INT32_SUM, old_beat[0], old_beat[1]),
              31);
    drain(200);

    // Let both slots expire and free
    start = cycle;
    tick_every = TICK_CYCLES;
    bus_write(REG_TIMEOUT, TIMEOUT_US);
    deadline = cycle + 2 * (TIMEOUT_US + 2) * TICK_CYCLES + 4 * 1025;
    do begin
      bus_read(REG_FREED, data);
    end while (data < 32'd2 && cycle < deadline);
    tick_enable = 1'b0;
    misuse_expired += 2;
    misuse_freed += 2;
    note($sformatf("FREED reached %0d after %0d cycles", data, cycle - start));
    bus_read(REG_INT_STATUS, data);
    check_value("INT_STATUS after the expiry", data & 32'h1, 32'h1);
    misuse_counters("both slots expired and freed");

    // Reduction k+1 opens both slots again with the time held
    misuse_beat(1'b0, GROUP, BEAT_SLOT, 0, new_beat[0]);
    misuse_beat(1'b0, GROUP, RELEASE_SLOT, 0, new_beat[2]);
    misuse_beat(1'b0, GROUP, RELEASE_SLOT, 1, new_beat[3]);
    misuse_accepted += 3;
    misuse_up(GROUP, RELEASE_SLOT, PARENT, reduce_segment(OP_INT32_SUM, new_beat[2], new_beat[3]),
              32);
    drain(200);

    // The late beat of k completes k+1, whose own child 1 is then a REPEAT
    misuse_beat(1'b0, GROUP, BEAT_SLOT, 1, old_beat[1]);
    misuse_accepted++;
    misuse_up(GROUP, BEAT_SLOT, PARENT, reduce_segment(OP_INT32_SUM, new_beat[0], old_beat[1]), 33);
    misuse_beat(1'b0, GROUP, BEAT_SLOT, 1, new_beat[1]);
    misuse_drops[DROP_REPEAT]++;
    drain(200);

    // The late release of k frees k+1, whose own release is then dropped
    misuse_beat(1'b1, GROUP, RELEASE_SLOT, 0, old_release);
    misuse_accepted++;
    misuse_down(GROUP, RELEASE_SLOT, 16'h0003, old_release, 34);
    misuse_beat(1'b1, GROUP, RELEASE_SLOT, 0, new_release);
    misuse_drops[DROP_RELEASE]++;
    drain(200);

    // Free the first slot with its release
    misuse_beat(1'b1, GROUP, BEAT_SLOT, 0, new_release);
    misuse_accepted++;
    misuse_down(GROUP, BEAT_SLOT, 16'h0003, new_release, 35);
    drain(200);
    misuse_counters("early reuse");
    bus_write(REG_TIMEOUT, 0);
    tick_every = 0;
    tick_enable = 1'b1;
  endtask

  task automatic run_misuse();
    foreach (misuse_drops[index]) begin
      misuse_drops[index] = 0;
    end
    misuse_duplicates();
    misuse_no_timeout();
    misuse_mask_rewrite();
    misuse_early_reuse();
  endtask

  // Verdict

  initial begin
    int total;
    $timeformat(-9, 3, " ns", 0);
    trace_ingress = $test$plusargs("trace_ingress");
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_options();
    foreach (command_cycle_seen[index]) begin
      command_cycle_seen[index] = 1'b0;
    end
    if (test == "regs") begin
      tick_enable = 1'b0;
    end

    // Hold the assertions off until every domain has been reset once, since
    // the registers hold no defined state before that
    $assertoff;
    note($sformatf("start, clk_core period %0.3f ns", core_period));
    power_on();
    $asserton;
    note("out of reset");

    case (test)
      "workload":    run_workload();
      "latency":     run_latency();
      "drops":       run_drops();
      "credits":     run_credits();
      "bank0":       run_bank0();
      "core_reset":  run_core_reset();
      "resets":      run_resets();
      "regs":        run_regs();
      "passthrough": run_passthrough();
      "race":        run_race();
      "random":      run_random();
      "misuse":      run_misuse();
      default:       fail($sformatf("unknown run %s", test));
    endcase
    drain(200);

    total = errors + u_egress.errors + u_bus_check.errors + u_pass.errors;
    note($sformatf("%0d egress beats, %0d bus transfers, %0d pass-through cycles compared",
                   u_egress.beats, u_bus_check.transfers, u_pass.compared));
    note($sformatf("errors: bench %0d, egress %0d, bus %0d, pass-through %0d", errors,
                   u_egress.errors, u_bus_check.errors, u_pass.errors));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", total);
    end
    $finish;
  end

endmodule
