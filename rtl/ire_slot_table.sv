// Slot table and slot protocol

module ire_slot_table (
  input  logic             clk,
  input  logic             rst,
  output logic             sweeping,
  output logic [6:0]       sweep_index,

  input  logic             issue,
  input  logic [8:0]       issue_slot,
  input  logic [3:0]       claim,
  input  logic [3:0]       scan_read,
  input  logic [3:0][6:0]  scan_address,
  output logic [3:0][63:0] bank_data,

  input  logic             r_valid,
  input  logic             r_expire,
  input  logic             r_kind,
  input  logic [2:0]       r_op,
  input  logic [5:0]       r_group,
  input  logic [8:0]       r_slot,
  input  logic [3:0]       r_child,
  input  logic [27:0]      group_entry,

  input  logic [13:0]      time_us,
  input  logic [13:0]      timeout,

  output logic             u_beat,
  output logic [8:0]       u_slot,
  output logic [2:0]       u_lane_op,
  output logic             u_load,
  output logic             u_read,
  output logic             u_write,
  output logic             u_send,
  output logic [34:0]      u_header,

  output logic             event_unsent,
  output logic             event_accept,
  output logic             event_drop,
  output logic [2:0]       event_class,
  output logic             event_expire,
  output logic             event_free
);

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] COLLECTING = 2'd1;
  localparam logic [1:0] WAITING    = 2'd2;
  localparam logic [1:0] EXPIRED    = 2'd3;

  localparam logic [2:0] OP_INT32_SUM = 3'd2;
  localparam logic [2:0] OP_RESERVED  = 3'd7;

  localparam logic [2:0] DROP_GROUP    = 3'd0;
  localparam logic [2:0] DROP_CHILD    = 3'd1;
  localparam logic [2:0] DROP_REPEAT   = 3'd2;
  localparam logic [2:0] DROP_OP       = 3'd3;
  localparam logic [2:0] DROP_RELEASE  = 3'd4;
  localparam logic [2:0] DROP_EXPIRED  = 3'd5;
  localparam logic [2:0] DROP_MISMATCH = 3'd6;

  typedef struct packed {
    logic [13:0] stamp;
    logic [15:0] mask;
    logic [15:0] arrived;
    logic        root;
    logic [5:0]  parent;
    logic [5:0]  group;
    logic [2:0]  op;
    logic [1:0]  state;
  } slot_entry_t;

  typedef struct packed {
    logic        spare;
    logic [2:0]  op;
    logic        valid;
    logic        root;
    logic [5:0]  parent;
    logic [15:0] mask;
  } group_entry_t;

  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [3:0]       write_enable;
  logic [6:0]       write_address;
  logic [63:0]      write_data;

  logic             store_valid;
  logic [8:0]       store_slot;
  slot_entry_t      store_entry;
  logic             stored_valid;
  slot_entry_t      stored_entry;
  logic             store_match;
  logic             stored_match;

  slot_entry_t      r_entry;

  logic             u_valid;
  logic             u_expire;
  logic             u_kind;
  logic [2:0]       u_op;
  logic [5:0]       u_group;
  logic [3:0]       u_child;
  slot_entry_t      slot_fields;
  /* verilator lint_off UNUSEDSIGNAL */
  group_entry_t     group_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sweep both tables after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweeping    <= sweep_index != 7'd127;
      sweep_index <= sweep_index + 7'd1;
    end
  end

  // Share the bank ports
  // The scanner reads only the banks that A does not claim, and A reads only
  // a bank that it claims, so the two never meet on one port.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic a_read;

    assign a_read              = issue & (issue_slot[1:0] == bank);
    assign read_enable[bank]   = a_read | scan_read[bank];
    assign read_address[bank]  = claim[bank] ? issue_slot[8:2] : scan_address[bank];
    assign write_enable[bank]  = sweeping | (store_valid & (store_slot[1:0] == bank));

    ire_sram_2p u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (bank_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data)
    );

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(a_read && (scan_read[bank] || !claim[bank])));
  end

  assign write_address = sweeping ? sweep_index : store_slot[8:2];
  assign write_data    = sweeping ? 64'd0 : store_entry;

  // Forward the writes that a read in A could not see
  // The op in U now writes while this read is in R, and the op writing now
  // writes at the edge of the read. Both slots are compared in A, so that R
  // only selects.
  always_ff @(posedge clk) begin
    store_match  <= u_slot == issue_slot;
    stored_match <= store_slot == issue_slot;
  end

  always_comb begin
    if (store_valid && store_match) begin
      r_entry = store_entry;
    end else if (stored_valid && stored_match) begin
      r_entry = stored_entry;
    end else begin
      r_entry = bank_data[r_slot[1:0]];
    end
  end

  // Register stage U
  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_expire <= r_expire;
    u_kind   <= r_kind;
    u_op     <= r_op;
    u_group  <= r_group;
    u_slot   <= r_slot;
    u_child  <= r_child;
    slot_fields  <= r_entry;
    group_fields <= group_entry;
  end

  // Apply the slot protocol
  logic         contribution;
  logic         release_beat;
  logic         expire_op;
  logic [15:0]  child_bit;
  logic         slot_free;
  logic         drop;
  logic [2:0]   drop_class;
  logic         accept;
  logic         complete;
  logic         send_down;
  logic         aged;
  logic         expire_now;
  logic         free_now;
  logic [13:0]  age;
  logic [15:0]  arrived;
  slot_entry_t  view;
  slot_entry_t  next_entry;

  assign contribution = u_valid & ~u_expire & ~u_kind;
  assign release_beat = u_valid & ~u_expire & u_kind;
  assign expire_op    = u_valid & u_expire;
  assign child_bit    = 16'd1 << u_child;
  assign slot_free    = slot_fields.state == FREE;

  always_comb begin
    drop       = 1'b1;
    drop_class = DROP_EXPIRED;
    if (slot_fields.state == EXPIRED) begin
      drop_class = DROP_EXPIRED;
    end else if (release_beat) begin
      if (slot_fields.state != WAITING) begin
        drop_class = DROP_RELEASE;
      end else if (u_group != slot_fields.group) begin
        drop_class = DROP_MISMATCH;
      end else if (u_op == OP_RESERVED) begin
        drop_class = DROP_OP;
      end else begin
        drop = 1'b0;
      end
    end else if (slot_free) begin
      if (!group_fields.valid) begin
        drop_class = DROP_GROUP;
      end else if ((group_fields.mask & child_bit) == 16'd0) begin
        drop_class = DROP_CHILD;
      end else if (u_op != group_fields.op || u_op == OP_RESERVED) begin
        drop_class = DROP_OP;
      end else begin
        drop = 1'b0;
      end
    end else begin
      if (u_group != slot_fields.group) begin
        drop_class = DROP_MISMATCH;
      end else if ((slot_fields.mask & child_bit) == 16'd0) begin
        drop_class = DROP_CHILD;
      end else if ((slot_fields.arrived & child_bit) != 16'd0) begin
        drop_class = DROP_REPEAT;
      end else if (u_op != slot_fields.op) begin
        drop_class = DROP_OP;
      end else begin
        drop = 1'b0;
      end
    end
  end

  // Take the slot's fields from the group when the beat opens it
  always_comb begin
    view = slot_fields;
    if (slot_free) begin
      view.op     = group_fields.op;
      view.group  = u_group;
      view.parent = group_fields.parent;
      view.root   = group_fields.root;
      view.mask   = group_fields.mask;
    end
  end

  assign accept    = (contribution | release_beat) & ~drop;
  assign arrived   = (slot_free ? 16'd0 : slot_fields.arrived) | child_bit;
  assign complete  = contribution & ~drop & (arrived == view.mask);
  assign send_down = release_beat | view.root;

  // Age the slot for an expire operation
  assign age        = time_us - slot_fields.stamp;
  assign aged       = expire_op & (timeout != 14'd0) & (age >= timeout);
  assign expire_now = aged & (slot_fields.state == COLLECTING || slot_fields.state == WAITING);
  assign free_now   = aged & (slot_fields.state == EXPIRED);

  // Build the new slot entry
  always_comb begin
    next_entry = view;
    if (release_beat || free_now) begin
      next_entry.state = FREE;
    end else if (expire_now) begin
      next_entry.state = EXPIRED;
      next_entry.stamp = time_us;
    end else begin
      next_entry.arrived = arrived;
      if (complete && view.root) begin
        next_entry.state = FREE;
      end else if (complete) begin
        next_entry.state = WAITING;
        next_entry.stamp = time_us;
      end else begin
        next_entry.state = COLLECTING;
      end
      if (slot_free) begin
        next_entry.stamp = time_us;
      end
    end
  end

  // Drive the lanes and the write-back
  assign u_beat    = u_valid & ~u_expire;
  assign u_lane_op = u_kind ? OP_INT32_SUM : u_op;
  assign u_load    = u_kind | slot_free;
  assign u_read    = contribution;
  assign u_write   = contribution & ~drop;
  assign u_send    = complete | (release_beat & ~drop);

  assign u_header[0]     = send_down;
  assign u_header[3:1]   = view.op;
  assign u_header[9:4]   = view.group;
  assign u_header[18:10] = u_slot;
  assign u_header[34:19] = send_down ? view.mask : {10'd0, view.parent};

  // Register the slot write for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid  <= 1'b0;
      stored_valid <= 1'b0;
    end else begin
      store_valid  <= accept | expire_now | free_now;
      stored_valid <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_slot   <= u_slot;
    store_entry  <= next_entry;
    stored_entry <= store_entry;
  end

  // Report events to the counters and the reservation
  always_ff @(posedge clk) begin
    if (rst) begin
      event_unsent <= 1'b0;
      event_accept <= 1'b0;
      event_drop   <= 1'b0;
      event_expire <= 1'b0;
      event_free   <= 1'b0;
    end else begin
      event_unsent <= u_beat & ~u_send;
      event_accept <= accept;
      event_drop   <= u_beat & drop;
      event_expire <= expire_now;
      event_free   <= free_now;
    end
  end

  always_ff @(posedge clk) begin
    event_class <= drop_class;
  end

  // Check that the sweep owns the table
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweeping && store_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sweeping && (issue || scan_read != 4'd0)));

endmodule
