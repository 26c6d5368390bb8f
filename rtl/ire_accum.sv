// Accumulator, lanes and write-back

module ire_accum #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         r_valid,
  input  logic         r_expire,
  input  logic         r_kind,
  input  logic [8:0]   r_slot,
  input  logic [255:0] r_payload,

  input  logic         u_beat,
  input  logic [8:0]   u_slot,
  input  logic [2:0]   u_lane_op,
  input  logic         u_load,
  input  logic         u_read,
  input  logic         u_write,
  input  logic         u_send,
  input  logic [34:0]  u_header,

  output logic         w_send,
  output logic [34:0]  w_header,
  output logic [255:0] w_payload
);

  // With four lanes a beat passes the lanes in two phases one cycle apart.
  // Phase 0 holds words 0 to 3 (columns 0 and 1) and phase 1 words 4 to 7.
  localparam int PHASES        = 8 / LANES;
  localparam int PHASE_COLUMNS = 4 / PHASES;
  localparam int LAST          = 2 + PHASES;
  localparam int DEPTH         = 3 + PHASES;

  // Stage k is k cycles after U of phase 0, so phase h is in U at stage h,
  // in L2 at 1 + h, in W at 3 + h and one cycle past W at 4 + h.
  logic        stage_valid  [DEPTH+1];
  logic        stage_read   [DEPTH+1];
  logic        stage_write  [DEPTH+1];
  logic        stage_send   [DEPTH+1];
  logic [8:0]  stage_slot   [DEPTH+1];
  logic [34:0] stage_header [DEPTH+1];
  logic [2:0]  stage_op     [DEPTH+1];
  logic        stage_load   [DEPTH+1];

  logic [255:0]          u_payload;
  logic                  gclk_payload;
  logic [LANES-1:0][31:0] lane_result;
  logic [3:0][3:0][63:0] macro_data;
  logic [3:0][63:0]      column_result;
  logic [3:0][63:0]      held;
  logic [3:0][63:0]      written;

  assign stage_valid[0]  = u_beat;
  assign stage_read[0]   = u_read;
  assign stage_write[0]  = u_write;
  assign stage_send[0]   = u_send;
  assign stage_slot[0]   = u_slot;
  assign stage_header[0] = u_header;
  assign stage_op[0]     = u_lane_op;
  assign stage_load[0]   = u_load;

  // Carry each beat's controls to W
  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[stage] <= 1'b0;
        stage_read[stage]  <= 1'b0;
        stage_write[stage] <= 1'b0;
        stage_send[stage]  <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_read[stage]  <= stage_read[stage-1];
        stage_write[stage] <= stage_write[stage-1];
        stage_send[stage]  <= stage_send[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      stage_slot[stage]   <= stage_slot[stage-1];
      stage_header[stage] <= stage_header[stage-1];
      stage_op[stage]     <= stage_op[stage-1];
      stage_load[stage]   <= stage_load[stage-1];
    end
  end

  // Hold the payload for stage U
  ire_clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (r_valid & ~r_expire),
    .test_enable (scan_en),
    .gclk        (gclk_payload)
  );

  always_ff @(posedge gclk_payload) begin
    u_payload <= r_payload;
  end

  // Feed the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_valid;
    logic [2:0]  lane_op;
    logic        lane_load;
    logic [31:0] lane_data;
    logic [31:0] lane_acc;
    logic        lane_hit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        lane_result_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    // Compare for the result-register source one stage early, so that L2
    // sees only a registered select in front of its adder. Each lane keeps
    // its own copy to spare the select a fanout tree across the tiles.
    if (PHASES == 1) begin : g_full
      assign lane_valid = stage_valid[0];
      assign lane_op    = stage_op[0];
      assign lane_load  = stage_load[0];
      assign lane_data  = u_payload[32*lane +: 32];
      assign lane_acc   = lane_hit ? lane_result[lane] : held[lane/2][32*(lane%2) +: 32];

      always_ff @(posedge clk) begin
        lane_hit <= stage_write[2] & (stage_slot[2] == stage_slot[0]);
      end
    end else begin : g_half
      logic second_u;
      logic second_l2;

      assign second_u   = stage_valid[1];
      assign second_l2  = stage_valid[2];
      assign lane_valid = stage_valid[0] | second_u;
      assign lane_op    = second_u ? stage_op[1] : stage_op[0];
      assign lane_load  = second_u ? stage_load[1] : stage_load[0];
      assign lane_data  = second_u ? u_payload[32*(lane+4) +: 32] : u_payload[32*lane +: 32];
      assign lane_acc   = lane_hit ? lane_result[lane] : second_l2 ? held[(lane+4)/2][32*(lane%2) +: 32] : held[lane/2][32*(lane%2) +: 32];

      always_ff @(posedge clk) begin
        if (second_u) begin
          lane_hit <= stage_write[3] & (stage_slot[3] == stage_slot[1]);
        end else begin
          lane_hit <= stage_write[2] & (stage_slot[2] == stage_slot[0]);
        end
      end
    end

    ire_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .u_valid      (lane_valid),
      .u_op         (lane_op),
      .u_load       (lane_load),
      .u_data       (lane_data),
      .l2_acc       (lane_acc),
      .result_valid (lane_result_valid),
      .result       (lane_result[lane])
    );
  end

  // Build each 64-bit column from a stack of four bank macros
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int PHASE = column / PHASE_COLUMNS;
    localparam int FIRST = 2 * column - PHASE * LANES;

    logic        read_valid;
    logic [8:0]  read_slot;
    logic [3:0]  write_bank;
    logic        write_match;
    logic        written_match;
    logic        gclk_held;
    logic        gclk_written;
    logic [63:0] forwarded;
    logic [63:0] held_word;
    logic [63:0] written_word;

    assign column_result[column] = {lane_result[FIRST+1], lane_result[FIRST]};

    // Read one cycle before the phase reaches U
    if (PHASE == 0) begin : g_read_r
      assign read_valid = r_valid & ~r_expire & ~r_kind;
      assign read_slot  = r_slot;
    end else begin : g_read_u
      assign read_valid = stage_read[0];
      assign read_slot  = stage_slot[0];
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign write_bank[bank] = stage_write[3+PHASE] & (stage_slot[3+PHASE][1:0] == bank);

      ire_sram_2p u_macro (
        .clk           (clk),
        .read_enable   (read_valid & (read_slot[1:0] == bank)),
        .read_address  (read_slot[8:2]),
        .read_data     (macro_data[bank][column]),
        .write_enable  (write_bank[bank]),
        .write_address (stage_slot[3+PHASE][8:2]),
        .write_data    (column_result[column])
      );
    end

    // Forward the accepted writes that the read could not see
    // The beat three ahead is in W now, and the beat four ahead wrote at the
    // edge that took this read, which returns the old word. Both slots are
    // compared with the read, so that U only selects.
    always_ff @(posedge clk) begin
      write_match   <= stage_slot[2+PHASE] == read_slot;
      written_match <= stage_slot[3+PHASE] == read_slot;
    end

    always_comb begin
      if (stage_write[3+PHASE] && write_match) begin
        forwarded = column_result[column];
      end else if (stage_write[4+PHASE] && written_match) begin
        forwarded = written[column];
      end else begin
        forwarded = macro_data[stage_slot[PHASE][1:0]][column];
      end
    end

    ire_clock_gate u_gate_held (
      .clk         (clk),
      .enable      (stage_read[PHASE]),
      .test_enable (scan_en),
      .gclk        (gclk_held)
    );

    always_ff @(posedge gclk_held) begin
      held_word <= forwarded;
    end

    assign held[column] = held_word;

    // Keep the written word one more cycle
    ire_clock_gate u_gate_written (
      .clk         (clk),
      .enable      (stage_valid[3+PHASE]),
      .test_enable (scan_en),
      .gclk        (gclk_written)
    );

    always_ff @(posedge gclk_written) begin
      written_word <= column_result[column];
    end

    assign written[column] = written_word;

    if (PHASE == PHASES - 1) begin : g_out_now
      assign w_payload[64*column +: 64] = column_result[column];
    end else begin : g_out_held
      assign w_payload[64*column +: 64] = written[column];
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(write_bank) <= 1);
  end

  // Hand the beat to the egress queue
  assign w_send   = stage_send[LAST];
  assign w_header = stage_header[LAST];

endmodule
