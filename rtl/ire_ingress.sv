// Engine ingress and issue

module ire_ingress #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sweeping,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [22:0]  in_header,
  input  logic [255:0] in_payload,

  input  logic         table_request,
  input  logic         starve,
  input  logic         expire_valid,
  input  logic [8:0]   expire_slot,
  output logic         expire_issue,

  input  logic         release_unsent,
  input  logic         release_granted,

  output logic         issue,
  output logic [8:0]   issue_slot,
  output logic [3:0]   claim,
  output logic         issue_group_read,
  output logic [5:0]   issue_group,

  output logic         r_valid,
  output logic         r_expire,
  output logic         r_kind,
  output logic [2:0]   r_op,
  output logic [5:0]   r_group,
  output logic [8:0]   r_slot,
  output logic [3:0]   r_child,
  output logic [255:0] r_payload
);

  logic         head_valid;
  logic [22:0]  head_header;
  logic [255:0] head_payload;
  logic         spare_valid;
  logic [22:0]  spare_header;
  logic [255:0] spare_payload;

  logic         accept;
  logic         beat_issue;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_load;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;
  logic         gclk_head;
  logic         gclk_spare;
  logic         gclk_payload;

  logic         head_kind;
  logic [2:0]   head_op;
  logic [5:0]   head_group;
  logic [8:0]   head_slot;
  logic [3:0]   head_child;

  logic         allowed;
  logic         interval_open;
  logic         beat_hazard;
  logic         expire_hazard;
  logic [3:0]   reserved;
  logic         reserve_open;

  // Decode the head entry
  assign head_kind  = head_header[0];
  assign head_op    = head_header[3:1];
  assign head_group = head_header[9:4];
  assign head_slot  = head_header[18:10];
  assign head_child = head_header[22:19];

  // Decide what A issues
  // With four lanes a beat holds the lanes for two cycles, so nothing issues
  // in the cycle after an issue. The slot hazard then never arises.
  if (LANES == 8) begin : g_interval_full
    assign interval_open = 1'b1;
  end else begin : g_interval_half
    assign interval_open = ~r_valid;
  end

  assign allowed       = ~sweeping & ~table_request & ~starve & interval_open;
  assign beat_hazard   = r_valid & (r_slot == head_slot);
  assign expire_hazard = r_valid & (r_slot == expire_slot);
  assign reserve_open  = reserved < 4'd8;

  // A waiting expire operation holds off every beat, even in a cycle in which
  // its own hazard keeps it back, so that the issue slot is a registered choice.
  assign expire_issue = allowed & expire_valid & ~expire_hazard;
  assign beat_issue   = allowed & ~expire_valid & head_valid & ~beat_hazard & reserve_open;
  assign issue        = expire_issue | beat_issue;

  // Claim the banks that A may read
  // The claim rests on registers alone, so that the scanner does not wait for
  // the hazard and reservation checks. A claimed bank that A does not read in
  // the end stays idle for that cycle.
  for (genvar bank = 0; bank < 4; bank++) begin : g_claim
    assign claim[bank] = allowed & (expire_valid ? expire_slot[1:0] == bank : head_valid & (head_slot[1:0] == bank));
  end

  // Send the read addresses to the slot and group macros
  assign issue_slot       = expire_valid ? expire_slot : head_slot;
  assign issue_group_read = beat_issue & ~head_kind;
  assign issue_group      = head_group;

  // Steer the skid buffer
  assign accept          = in_valid & in_ready;
  assign head_from_spare = spare_valid;
  assign head_load       = (beat_issue | ~head_valid) & (spare_valid | accept);
  assign spare_load      = accept & ((head_valid & ~beat_issue) | spare_valid);
  assign occupancy       = {1'b0, head_valid} + {1'b0, spare_valid};
  assign occupancy_next  = occupancy + {1'b0, accept} - {1'b0, beat_issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= occupancy_next != 2'd0;
      spare_valid <= occupancy_next == 2'd2;
      in_ready    <= ~sweeping & (occupancy_next != 2'd2);
    end
  end

  ire_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (gclk_head)
  );

  ire_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (gclk_spare)
  );

  always_ff @(posedge gclk_head) begin
    if (head_from_spare) begin
      head_header  <= spare_header;
      head_payload <= spare_payload;
    end else begin
      head_header  <= in_header;
      head_payload <= in_payload;
    end
  end

  always_ff @(posedge gclk_spare) begin
    spare_header  <= in_header;
    spare_payload <= in_payload;
  end

  // Reserve an egress entry at issue
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, beat_issue} - {3'd0, release_unsent} - {3'd0, release_granted};
    end
  end

  // Register stage R
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r_expire <= expire_issue;
    r_kind   <= head_kind;
    r_op     <= head_op;
    r_group  <= head_group;
    r_slot   <= issue_slot;
    r_child  <= head_child;
  end

  ire_clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (beat_issue),
    .test_enable (scan_en),
    .gclk        (gclk_payload)
  );

  always_ff @(posedge gclk_payload) begin
    r_payload <= head_payload;
  end

  // Check the buffer and the reservation
  assert property (@(posedge clk) disable iff (rst !== 1'b0) reserved <= 4'd8);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && spare_valid && !beat_issue));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(spare_valid && !head_valid));

endmodule
