// Egress partner and scoreboard

`timescale 1ns/1ps

module ire_tb_egress
  import ire_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  longint       cycle,
  input  logic         eg_valid,
  input  logic [63:0]  eg_header,
  input  logic [255:0] eg_payload,
  output logic         eg_credit
);

  // Expected beats in egress order. An optional beat may be missing.
  logic [63:0]  expected_header [$];
  logic [255:0] expected_payload [$];
  bit           optional [$];
  int           tag [$];

  // Beats seen, with the tag of the expectation they matched
  int     seen_tag [$];
  longint seen_cycle [$];

  int errors = 0;
  int beats = 0;

  // Credit return, held by the run or in random stretches
  bit hold = 1'b0;
  bit random_hold = 1'b0;
  int hold_left = 0;
  int owed = 0;
  int block_credits = CREDITS;
  int low_edges = 0;
  bit started = 1'b0;

  initial begin
    eg_credit = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%t] ERROR egress: cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void expect_beat(logic [63:0] header, logic [255:0] payload, int beat_tag);
    expected_header.push_back(header);
    expected_payload.push_back(payload);
    optional.push_back(1'b0);
    tag.push_back(beat_tag);
  endfunction

  function automatic void expect_maybe(logic [63:0] header, logic [255:0] payload, int beat_tag);
    expect_beat(header, payload, beat_tag);
    optional[$] = 1'b1;
  endfunction

  // Every beat still expected may now be missing
  function automatic void make_optional();
    foreach (optional[index]) begin
      optional[index] = 1'b1;
    end
  endfunction

  function automatic int pending();
    int count = 0;
    foreach (optional[index]) begin
      if (!optional[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void clear();
    expected_header.delete();
    expected_payload.delete();
    optional.delete();
    tag.delete();
  endfunction

  function automatic void clear_log();
    seen_tag.delete();
    seen_cycle.delete();
  endfunction

  function automatic void pop();
    void'(expected_header.pop_front());
    void'(expected_payload.pop_front());
    void'(optional.pop_front());
    void'(tag.pop_front());
  endfunction

  function automatic bit same_beat(int index, logic [63:0] header, logic [255:0] payload);
    return header === expected_header[index] && payload === expected_payload[index];
  endfunction

  // Compare each beat with the head of the expected queue
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace_egress");

  task automatic check_beat(logic [63:0] header, logic [255:0] payload);
    if (trace) begin
      $display("[%t] egress cycle %0d header %016h payload %064h", $realtime, cycle, header,
               payload);
    end
    while (optional.size() > 0 && optional[0] && !same_beat(0, header, payload)) begin
      pop();
    end
    if (expected_header.size() == 0) begin
      fail($sformatf("unexpected beat header %016h payload %064h", header, payload));
      return;
    end
    if (!same_beat(0, header, payload)) begin
      fail($sformatf("beat %0d (tag %0d) differs:\n  expected header %016h payload %064h\n  seen     header %016h payload %064h",
                     beats, tag[0], expected_header[0], expected_payload[0], header, payload));
    end
    seen_tag.push_back(tag[0]);
    seen_cycle.push_back(cycle);
    pop();
  endtask

  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      low_edges++;
      if (low_edges >= 4) begin
        reset_seen = 1'b1;
      end
      owed = 0;
      block_credits = CREDITS;
      started = 1'b1;
      eg_credit <= 1'b0;
      if (low_edges >= 4 && eg_valid !== 1'b0) begin
        fail("eg_valid while the engine is in reset");
      end

      // A beat may still leave before the engine enters its reset. Before
      // the first reset has acted, the engine holds its power-up state and
      // a beat then is not judged.
      if (low_edges < 4 && eg_valid === 1'b1 && reset_seen) begin
        beats++;
        check_beat(eg_header, eg_payload);
      end
    end else begin
      low_edges = 0;
      if (started && $isunknown(eg_valid)) begin
        fail("unknown eg_valid");
      end

      // Credit accounting as the partner sees it
      if (eg_credit) begin
        block_credits++;
      end
      if (eg_valid === 1'b1) begin
        if (block_credits <= 0) begin
          fail("beat sent without a credit");
        end
        block_credits--;
        owed++;
        beats++;
        check_beat(eg_header, eg_payload);
      end

      // Return one credit a cycle
      if (hold_left > 0) begin
        hold_left--;
      end else if (random_hold && $urandom_range(0, 39) == 0) begin
        hold_left = $urandom_range(1, 30);
      end
      if (!hold && hold_left == 0 && owed > 0) begin
        eg_credit <= 1'b1;
        owed--;
      end else begin
        eg_credit <= 1'b0;
      end
    end
  end

endmodule
