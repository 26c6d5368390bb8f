// Testbench definitions

`timescale 1ns/1ps

package ire_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] REG_TIMEOUT       = 12'h100;
  localparam logic [11:0] REG_GROUP_DATA    = 12'h104;
  localparam logic [11:0] REG_GROUP_CMD     = 12'h108;
  localparam logic [11:0] REG_GROUP_READ    = 12'h10C;
  localparam logic [11:0] REG_INT_STATUS    = 12'h110;
  localparam logic [11:0] REG_INT_ENABLE    = 12'h114;
  localparam logic [11:0] REG_CREDIT        = 12'h118;
  localparam logic [11:0] REG_TIME          = 12'h11C;
  localparam logic [11:0] REG_DROP_BASE     = 12'h120;
  localparam logic [11:0] REG_ACCEPTED      = 12'h140;
  localparam logic [11:0] REG_SENT_UP       = 12'h144;
  localparam logic [11:0] REG_SENT_DOWN     = 12'h148;
  localparam logic [11:0] REG_EXPIRED       = 12'h14C;
  localparam logic [11:0] REG_FREED         = 12'h150;

  localparam logic [31:0] ID_VALUE = 32'h4952_4501;
  localparam int          CREDITS  = 16;

  // Operation codes
  localparam logic [2:0] OP_FP32_SUM  = 3'd0;
  localparam logic [2:0] OP_BF16_SUM  = 3'd1;
  localparam logic [2:0] OP_INT32_SUM = 3'd2;
  localparam logic [2:0] OP_FP32_MIN  = 3'd3;
  localparam logic [2:0] OP_FP32_MAX  = 3'd4;
  localparam logic [2:0] OP_INT32_MIN = 3'd5;
  localparam logic [2:0] OP_INT32_MAX = 3'd6;
  localparam logic [2:0] OP_RESERVED  = 3'd7;

  // Drop classes, in register order
  localparam int DROP_GROUP    = 0;
  localparam int DROP_CHILD    = 1;
  localparam int DROP_REPEAT   = 2;
  localparam int DROP_OP       = 3;
  localparam int DROP_RELEASE  = 4;
  localparam int DROP_EXPIRED  = 5;
  localparam int DROP_MISMATCH = 6;
  localparam int DROP_CLASSES  = 7;

  // Slot states
  localparam logic [1:0] SLOT_FREE       = 2'd0;
  localparam logic [1:0] SLOT_COLLECTING = 2'd1;
  localparam logic [1:0] SLOT_WAITING    = 2'd2;
  localparam logic [1:0] SLOT_EXPIRED    = 2'd3;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST  = 2;

  // One bus cycle of the register master
  typedef struct packed {
    logic        other;
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] write_data;
  } bus_item_t;

  function automatic string drop_name(int index);
    case (index)
      DROP_GROUP:    return "GROUP";
      DROP_CHILD:    return "CHILD";
      DROP_REPEAT:   return "REPEAT";
      DROP_OP:       return "OP";
      DROP_RELEASE:  return "RELEASE";
      DROP_EXPIRED:  return "EXPIRED";
      DROP_MISMATCH: return "MISMATCH";
      default:       return "?";
    endcase
  endfunction

  // Header packing
  function automatic logic [63:0] ingress_header(logic kind, logic [2:0] op, logic [5:0] group,
                                                 logic [8:0] slot, logic [3:0] child,
                                                 logic [40:0] ignored);
    return {ignored, child, slot, group, op, kind};
  endfunction

  function automatic logic [63:0] egress_header(logic kind, logic [2:0] op, logic [5:0] group,
                                                logic [8:0] slot, logic [5:0] parent,
                                                logic [15:0] dest);
    return {16'h0, dest, 2'b00, parent, 5'b00000, slot, group, op, kind};
  endfunction

  function automatic logic [27:0] group_entry(logic [15:0] mask, logic [5:0] parent, logic root,
                                              logic valid, logic [2:0] op, logic spare);
    return {spare, op, valid, root, parent, mask};
  endfunction

  // Floating-point inputs as the lanes see them
  function automatic logic [31:0] fp32_canonical(logic [31:0] word);
    /* verilator no_inline_task */
    if (word[30:23] == 8'h00) begin
      return {word[31], 31'h0};
    end
    if (word[30:23] == 8'hFF && word[22:0] != 0) begin
      return 32'h7FC0_0000;
    end
    return word;
  endfunction

  function automatic logic [15:0] bf16_canonical(logic [15:0] half);
    /* verilator no_inline_task */
    if (half[14:7] == 8'h00) begin
      return {half[15], 15'h0};
    end
    if (half[14:7] == 8'hFF && half[6:0] != 0) begin
      return 16'h7FC0;
    end
    return half;
  endfunction

  function automatic logic [31:0] canonical_word(logic [2:0] op, logic [31:0] word);
    /* verilator no_inline_task */
    case (op)
      OP_FP32_SUM, OP_FP32_MIN, OP_FP32_MAX: return fp32_canonical(word);
      OP_BF16_SUM: return {bf16_canonical(word[31:16]), bf16_canonical(word[15:0])};
      default:     return word;
    endcase
  endfunction

  // Ordering key of a flushed single, with -0 below +0
  function automatic logic [31:0] fp32_order(logic [31:0] word);
    return word[31] ? ~word : (word | 32'h8000_0000);
  endfunction

  function automatic logic fp32_is_nan(logic [31:0] word);
    return word[30:23] == 8'hFF && word[22:0] != 0;
  endfunction

  // Sum of two flushed values of one format, rounded to nearest even with an
  // unbounded exponent. The fraction width selects FP32 (23) or BF16 (7).
  function automatic logic [31:0] float_add(logic [31:0] a, logic [31:0] b, int fraction);
    /* verilator no_inline_task */
    int          exponent_bits = 8;
    int          width = 1 + exponent_bits + fraction;
    logic        sign_a;
    logic        sign_b;
    int          exponent_a;
    int          exponent_b;
    logic [63:0] mantissa_a;
    logic [63:0] mantissa_b;
    logic [63:0] sum;
    logic        sign_sum;
    int          exponent;
    int          shift;
    int          top;
    logic [63:0] kept;
    logic        round_bit;
    logic        sticky;
    logic [31:0] nan;
    logic [31:0] infinity;
    logic [31:0] result;

    nan = (fraction == 23) ? 32'h7FC0_0000 : 32'h0000_7FC0;
    infinity = (fraction == 23) ? 32'h7F80_0000 : 32'h0000_7F80;

    sign_a = a[width-1];
    sign_b = b[width-1];
    exponent_a = int'((a >> fraction) & 32'hFF);
    exponent_b = int'((b >> fraction) & 32'hFF);

    // Special operands
    if ((exponent_a == 255 && (a & ((32'h1 << fraction) - 1)) != 0) ||
        (exponent_b == 255 && (b & ((32'h1 << fraction) - 1)) != 0)) begin
      return nan;
    end
    if (exponent_a == 255 && exponent_b == 255) begin
      return (sign_a == sign_b) ? (infinity | (32'(sign_a) << (width - 1))) : nan;
    end
    if (exponent_a == 255) begin
      return a;
    end
    if (exponent_b == 255) begin
      return b;
    end
    if (exponent_a == 0 && exponent_b == 0) begin
      return (sign_a && sign_b) ? (32'h1 << (width - 1)) : 32'h0;
    end
    if (exponent_a == 0) begin
      return b;
    end
    if (exponent_b == 0) begin
      return a;
    end

    // Align on the larger exponent with 38 guard bits, which leaves room for the carry
    mantissa_a = ({32'h0, a & ((32'h1 << fraction) - 1)} | (64'h1 << fraction)) << 38;
    mantissa_b = ({32'h0, b & ((32'h1 << fraction) - 1)} | (64'h1 << fraction)) << 38;
    if (exponent_a < exponent_b || (exponent_a == exponent_b && mantissa_a < mantissa_b)) begin
      sign_sum = sign_a;
      sign_a = sign_b;
      sign_b = sign_sum;
      exponent = exponent_a;
      exponent_a = exponent_b;
      exponent_b = exponent;
      sum = mantissa_a;
      mantissa_a = mantissa_b;
      mantissa_b = sum;
    end
    shift = exponent_a - exponent_b;
    if (shift > 60) begin
      mantissa_b = (mantissa_b != 0) ? 64'h1 : 64'h0;
    end else begin
      mantissa_b = (mantissa_b >> shift) | 64'((mantissa_b & ((64'h1 << shift) - 1)) != 0);
    end
    sum = (sign_a == sign_b) ? mantissa_a + mantissa_b : mantissa_a - mantissa_b;
    sign_sum = sign_a;
    if (sum == 0) begin
      return 32'h0;
    end

    // Normalize to fraction + 1 bits and round to nearest even
    top = 63;
    while (!sum[top]) begin
      top--;
    end
    exponent = exponent_a + (top - (fraction + 38));
    kept = sum >> (top - fraction);
    round_bit = sum[top - fraction - 1];
    sticky = (sum & ((64'h1 << (top - fraction - 1)) - 1)) != 0;
    if (round_bit && (sticky || kept[0])) begin
      kept = kept + 1;
      if (kept[fraction + 1]) begin
        kept = kept >> 1;
        exponent++;
      end
    end

    // Range limits
    if (exponent < 1) begin
      return 32'(sign_sum) << (width - 1);
    end
    if (exponent > 254) begin
      return infinity | (32'(sign_sum) << (width - 1));
    end
    result = (32'(sign_sum) << (width - 1)) | (32'(exponent) << fraction) |
             32'(kept & ((64'h1 << fraction) - 1));
    return result;
  endfunction

  // One word of "stored op incoming", both already canonical
  function automatic logic [31:0] reduce_word(logic [2:0] op, logic [31:0] stored,
                                              logic [31:0] incoming);
    /* verilator no_inline_task */
    logic [31:0] high;
    logic [31:0] low;
    case (op)
      OP_FP32_SUM: return float_add(stored, incoming, 23);
      OP_BF16_SUM: begin
        high = float_add(32'(stored[31:16]), 32'(incoming[31:16]), 7);
        low = float_add(32'(stored[15:0]), 32'(incoming[15:0]), 7);
        return {high[15:0], low[15:0]};
      end
      OP_INT32_SUM: return stored + incoming;
      OP_FP32_MIN, OP_FP32_MAX: begin
        if (fp32_is_nan(stored) || fp32_is_nan(incoming)) begin
          return 32'h7FC0_0000;
        end
        if (op == OP_FP32_MIN) begin
          return (fp32_order(incoming) < fp32_order(stored)) ? incoming : stored;
        end
        return (fp32_order(incoming) > fp32_order(stored)) ? incoming : stored;
      end
      OP_INT32_MIN: return ($signed(incoming) < $signed(stored)) ? incoming : stored;
      OP_INT32_MAX: return ($signed(incoming) > $signed(stored)) ? incoming : stored;
      default: return stored;
    endcase
  endfunction

  function automatic logic [255:0] canonical_segment(logic [2:0] op, logic [255:0] segment);
    /* verilator no_inline_task */
    logic [255:0] result;
    for (int word = 0; word < 8; word++) begin
      result[word*32 +: 32] = canonical_word(op, segment[word*32 +: 32]);
    end
    return result;
  endfunction

  function automatic logic [255:0] reduce_segment(logic [2:0] op, logic [255:0] stored,
                                                  logic [255:0] incoming);
    /* verilator no_inline_task */
    logic [255:0] result;
    for (int word = 0; word < 8; word++) begin
      result[word*32 +: 32] = reduce_word(op, stored[word*32 +: 32],
                                          canonical_word(op, incoming[word*32 +: 32]));
    end
    return result;
  endfunction

endpackage
