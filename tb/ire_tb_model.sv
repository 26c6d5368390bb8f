// Slot protocol reference

`timescale 1ns/1ps

module ire_tb_model
  import ire_tb_pkg::*;
;

  logic [27:0]  group_table [64];
  logic [1:0]   slot_state [512];
  logic [2:0]   slot_op [512];
  logic [5:0]   slot_group [512];
  logic [5:0]   slot_parent [512];
  logic         slot_root [512];
  logic [15:0]  slot_arrived [512];
  logic [15:0]  slot_mask [512];
  logic [255:0] slot_data [512];

  longint drops [DROP_CLASSES];
  longint accepted;
  longint sent_up;
  longint sent_down;
  int     last_drop;

  initial begin
    clear();
  end

  // State after a core reset and its sweep
  function automatic void clear();
    for (int index = 0; index < 64; index++) begin
      group_table[index] = 28'h0;
    end
    for (int index = 0; index < 512; index++) begin
      free_slot(index);
    end
    for (int index = 0; index < DROP_CLASSES; index++) begin
      drops[index] = 0;
    end
    accepted = 0;
    sent_up = 0;
    sent_down = 0;
    last_drop = -1;
  endfunction

  function automatic void free_slot(int index);
    slot_state[index] = SLOT_FREE;
    slot_op[index] = 3'd0;
    slot_group[index] = 6'd0;
    slot_parent[index] = 6'd0;
    slot_root[index] = 1'b0;
    slot_arrived[index] = 16'h0;
    slot_mask[index] = 16'h0;
    slot_data[index] = 256'h0;
  endfunction

  function automatic longint drop_total();
    longint total = 0;
    for (int index = 0; index < DROP_CLASSES; index++) begin
      total += drops[index];
    end
    return total;
  endfunction

  function automatic void drop(int index);
    drops[index]++;
    last_drop = index;
  endfunction

  // Apply one accepted beat. Returns 1 with the egress beat when it sends one.
  function automatic bit accept(logic [63:0] header, logic [255:0] payload,
                                output logic [63:0] egress_header_out,
                                output logic [255:0] egress_payload_out);
    logic        kind;
    logic [2:0]  op;
    logic [5:0]  group;
    logic [8:0]  slot;
    logic [15:0] child_bit;
    logic [27:0] entry;
    logic [1:0]  state;

    kind = header[0];
    op = header[3:1];
    group = header[9:4];
    slot = header[18:10];
    child_bit = 16'h1 << header[22:19];
    entry = group_table[group];
    state = slot_state[slot];
    egress_header_out = 64'h0;
    egress_payload_out = 256'h0;
    last_drop = -1;

    // Release from the parent
    if (kind) begin
      if (state == SLOT_EXPIRED) begin
        drop(DROP_EXPIRED);
      end else if (state != SLOT_WAITING) begin
        drop(DROP_RELEASE);
      end else if (group != slot_group[slot]) begin
        drop(DROP_MISMATCH);
      end else if (op == OP_RESERVED) begin
        drop(DROP_OP);
      end else begin
        egress_header_out = egress_header(1'b1, slot_op[slot], slot_group[slot], slot, 6'd0,
                                          slot_mask[slot]);
        egress_payload_out = payload;
        accepted++;
        sent_down++;
        free_slot(slot);
        return 1'b1;
      end
      return 1'b0;
    end

    // Contribution to a free slot
    if (state == SLOT_EXPIRED) begin
      drop(DROP_EXPIRED);
      return 1'b0;
    end
    if (state == SLOT_FREE) begin
      if (!entry[23]) begin
        drop(DROP_GROUP);
        return 1'b0;
      end
      if ((entry[15:0] & child_bit) == 0) begin
        drop(DROP_CHILD);
        return 1'b0;
      end
      if (op != entry[26:24] || op == OP_RESERVED) begin
        drop(DROP_OP);
        return 1'b0;
      end
      slot_state[slot] = SLOT_COLLECTING;
      slot_op[slot] = entry[26:24];
      slot_group[slot] = group;
      slot_parent[slot] = entry[21:16];
      slot_root[slot] = entry[22];
      slot_mask[slot] = entry[15:0];
      slot_arrived[slot] = child_bit;
      slot_data[slot] = canonical_segment(op, payload);
      accepted++;
    end else begin

      // Contribution to an open slot
      if (group != slot_group[slot]) begin
        drop(DROP_MISMATCH);
        return 1'b0;
      end
      if ((slot_mask[slot] & child_bit) == 0) begin
        drop(DROP_CHILD);
        return 1'b0;
      end
      if ((slot_arrived[slot] & child_bit) != 0) begin
        drop(DROP_REPEAT);
        return 1'b0;
      end
      if (op != slot_op[slot]) begin
        drop(DROP_OP);
        return 1'b0;
      end
      slot_data[slot] = reduce_segment(op, slot_data[slot], payload);
      slot_arrived[slot] |= child_bit;
      accepted++;
    end

    // Completion
    if (slot_arrived[slot] != slot_mask[slot]) begin
      return 1'b0;
    end
    egress_payload_out = slot_data[slot];
    if (slot_root[slot]) begin
      egress_header_out = egress_header(1'b1, slot_op[slot], slot_group[slot], slot, 6'd0,
                                        slot_mask[slot]);
      sent_down++;
      free_slot(slot);
    end else begin
      egress_header_out = egress_header(1'b0, slot_op[slot], slot_group[slot], slot,
                                        slot_parent[slot], 16'h0);
      slot_state[slot] = SLOT_WAITING;
      sent_up++;
    end
    return 1'b1;
  endfunction

endmodule
