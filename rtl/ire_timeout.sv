// Microsecond time and timeout scanner

module ire_timeout (
  input  logic            clk,
  input  logic            rst,
  input  logic            sweeping,
  input  logic            tick_us,
  input  logic [13:0]     timeout,
  output logic [13:0]     time_us,

  input  logic [3:0]      claim,
  output logic [3:0]      scan_read,
  output logic [3:0][6:0] scan_address,
  input  logic [3:0][63:0] bank_data,

  output logic            starve,
  output logic            expire_valid,
  output logic [8:0]      expire_slot,
  input  logic            expire_issue
);

  localparam logic [9:0] REFUSAL_LIMIT = 10'd1023;

  logic            tick;
  logic            enabled;

  logic [3:0][6:0] pointer;
  logic [3:0][9:0] refusals;
  logic [3:0]      check_valid;
  logic [3:0][6:0] check_address;
  logic [3:0]      pending;
  logic [3:0][6:0] pending_address;

  logic [3:0]      wanted;
  logic [3:0]      refused;
  logic [3:0]      starving;
  logic [3:0]      hit;
  logic [3:0]      take;

  logic [1:0]      turn;
  logic [1:0]      pick;
  logic            pick_valid;
  logic            request_free;

  // Count the microsecond time
  always_ff @(posedge clk) begin
    if (rst) begin
      tick    <= 1'b0;
      time_us <= '0;
    end else begin
      tick    <= tick_us;
      time_us <= time_us + {13'd0, tick};
    end
  end

  assign enabled = (timeout != 14'd0) & ~sweeping;

  // Scan each bank that A does not claim
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]  stamp_state;
    logic [13:0] stamp;
    logic [13:0] age;

    assign wanted[bank]       = enabled & ~pending[bank];
    assign scan_read[bank]    = wanted[bank] & ~claim[bank];
    assign refused[bank]      = wanted[bank] & claim[bank];
    assign starving[bank]     = refused[bank] & (refusals[bank] == REFUSAL_LIMIT);
    assign scan_address[bank] = pointer[bank];

    // Check the entry read in the previous cycle
    assign stamp_state = bank_data[bank][1:0];
    assign stamp       = bank_data[bank][63:50];
    assign age         = time_us - stamp;
    assign hit[bank]   = enabled & check_valid[bank] & (stamp_state != 2'd0) & (age >= timeout);

    // A second hit while the bank's request still waits rewinds the pointer,
    // so that the slot is read again once the request has been taken.
    always_ff @(posedge clk) begin
      if (rst || !enabled) begin
        check_valid[bank] <= 1'b0;
        pending[bank]     <= 1'b0;
        refusals[bank]    <= '0;
      end else begin
        check_valid[bank] <= scan_read[bank];
        if (scan_read[bank]) begin
          refusals[bank] <= '0;
        end else if (refused[bank]) begin
          refusals[bank] <= refusals[bank] + 10'd1;
        end
        if (hit[bank] && !pending[bank]) begin
          pending[bank] <= 1'b1;
        end else if (take[bank]) begin
          pending[bank] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[bank] <= '0;
      end else if (hit[bank] && pending[bank]) begin
        pointer[bank] <= check_address[bank];
      end else if (scan_read[bank]) begin
        pointer[bank] <= pointer[bank] + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (scan_read[bank]) begin
        check_address[bank] <= pointer[bank];
      end
      if (hit[bank] && !pending[bank]) begin
        pending_address[bank] <= check_address[bank];
      end
    end
  end

  // Serve a bank refused too long
  always_ff @(posedge clk) begin
    if (rst) begin
      starve <= 1'b0;
    end else begin
      starve <= enabled & (starving != 4'd0);
    end
  end

  // Pick a waiting bank in turn
  always_comb begin
    pick       = turn;
    pick_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (pending[turn + 2'(step)]) begin
        pick       = turn + 2'(step);
        pick_valid = 1'b1;
      end
    end
  end

  // The request register takes a new slot only when empty, one cycle after
  // an issue, to keep the ingress checks off this path.
  assign request_free = ~expire_valid;

  always_comb begin
    take = '0;
    if (request_free && pick_valid) begin
      take[pick] = 1'b1;
    end
  end

  // Offer one expire operation to the ingress
  always_ff @(posedge clk) begin
    if (rst || !enabled) begin
      expire_valid <= 1'b0;
      turn         <= '0;
    end else if (request_free) begin
      expire_valid <= pick_valid;
      if (pick_valid) begin
        turn <= pick + 2'd1;
      end
    end else if (expire_issue) begin
      expire_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && pick_valid) begin
      expire_slot <= {pending_address[pick], pick};
    end
  end

  // Check that one bank starves at a time
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones(starving) <= 1);

endmodule
