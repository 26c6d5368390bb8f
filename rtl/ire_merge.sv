// Egress queue and credits

module ire_merge #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         w_send,
  input  logic [34:0]  w_header,
  input  logic [255:0] w_payload,

  input  logic         eg_credit,
  output logic         eg_valid,
  output logic [63:0]  eg_header,
  output logic [255:0] eg_payload,

  output logic         grant,
  output logic         sent_up,
  output logic         sent_down,
  output logic [4:0]   credits
);

  localparam int ENTRIES = 8;

  if (CREDITS < 1 || CREDITS > 31) begin : g_credits_check
    $error("CREDITS must be between 1 and 31");
  end

  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][34:0]    entry_header;
  logic [ENTRIES-1:0][255:0]   entry_payload;
  logic [ENTRIES-1:0]          head;
  logic [ENTRIES-1:0]          tail;
  logic [34:0]                 head_header;
  logic [255:0]                head_payload;
  logic                        credit_returned;
  logic                        gclk_egress;
  logic [5:0]                  head_parent;
  logic [15:0]                 head_dest;
  logic [18:0]                 egress_base;
  logic [5:0]                  egress_parent;
  logic [15:0]                 egress_dest;

  // Grant the head entry while a credit is held
  assign grant = (entry_valid & head) != '0 && credits != 5'd0;

  // Store the queue entries
  // Head and tail are one-hot so that the head read is a plain AND-OR.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         load;
    logic         gclk_entry;
    logic [34:0]  stored_header;
    logic [255:0] stored_payload;

    assign load = w_send & tail[index];

    ire_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      stored_header  <= w_header;
      stored_payload <= w_payload;
    end

    assign entry_header[index]  = stored_header;
    assign entry_payload[index] = stored_payload;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[index] <= 1'b0;
      end else if (load) begin
        entry_valid[index] <= 1'b1;
      end else if (grant && head[index]) begin
        entry_valid[index] <= 1'b0;
      end
    end
  end

  always_comb begin
    head_header  = '0;
    head_payload = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head_header  = head_header | (entry_header[index] & {35{head[index]}});
      head_payload = head_payload | (entry_payload[index] & {256{head[index]}});
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
    end else begin
      if (grant) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (w_send) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
    end
  end

  // Count the credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      credits         <= 5'(CREDITS);
    end else begin
      credit_returned <= eg_credit;
      credits         <= credits - {4'd0, grant} + {4'd0, credit_returned};
    end
  end

  // Load the egress registers
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
    end else begin
      eg_valid <= grant;
    end
  end

  ire_clock_gate u_gate_egress (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gclk        (gclk_egress)
  );

  // Place the parent or the destination mask by kind
  assign head_parent = head_header[0] ? 6'd0 : head_header[24:19];
  assign head_dest   = head_header[0] ? head_header[34:19] : 16'd0;

  always_ff @(posedge gclk_egress) begin
    egress_base   <= head_header[18:0];
    egress_parent <= head_parent;
    egress_dest   <= head_dest;
    eg_payload    <= head_payload;
  end

  assign eg_header = {16'd0, egress_dest, 2'd0, egress_parent, 5'd0, egress_base};

  // Count each beat as it leaves
  assign sent_up   = eg_valid & ~egress_base[0];
  assign sent_down = eg_valid & egress_base[0];

  // Check the queue depth and pointers
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(entry_valid) + int'(w_send) - int'(grant) <= ENTRIES);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(w_send && (entry_valid & tail) != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(head) == 1 && $countones(tail) == 1);

endmodule
