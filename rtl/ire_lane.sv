// Add lane

module ire_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        u_valid,
  input  logic [2:0]  u_op,
  input  logic        u_load,
  input  logic [31:0] u_data,
  input  logic [31:0] l2_acc,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam logic [2:0] OP_FP32_SUM  = 3'd0;
  localparam logic [2:0] OP_BF16_SUM  = 3'd1;
  localparam logic [2:0] OP_INT32_SUM = 3'd2;
  localparam logic [2:0] OP_FP32_MIN  = 3'd3;
  localparam logic [2:0] OP_FP32_MAX  = 3'd4;
  localparam logic [2:0] OP_INT32_MAX = 3'd6;

  localparam logic [1:0] SELECT_WORD = 2'd0;
  localparam logic [1:0] SELECT_FP32 = 2'd1;
  localparam logic [1:0] SELECT_BF16 = 2'd2;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  logic l2_valid;
  logic l3_valid;

  logic gclk_l2;
  logic gclk_l3;
  logic gclk_result;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid     <= 1'b0;
      l3_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      l2_valid     <= u_valid;
      l3_valid     <= l2_valid;
      result_valid <= l3_valid;
    end
  end

  // Stage clock gates
  ire_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (u_valid),
    .test_enable (scan_en),
    .gclk        (gclk_l2)
  );

  ire_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gclk        (gclk_l3)
  );

  ire_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gclk        (gclk_result)
  );

  // Stage U

  logic        u_fp32;
  logic        u_bf16;
  logic [1:0]  u_select;
  logic [31:0] u_fp32_word;
  logic [15:0] u_bf16_low;
  logic [15:0] u_bf16_high;
  logic [31:0] u_canonical;

  // Decode the operation
  assign u_fp32 = (u_op == OP_FP32_SUM) | (u_op == OP_FP32_MIN) | (u_op == OP_FP32_MAX);
  assign u_bf16 = (u_op == OP_BF16_SUM);

  always_comb begin
    if (u_load) begin
      u_select = SELECT_WORD;
    end else if (u_op == OP_FP32_SUM) begin
      u_select = SELECT_FP32;
    end else if (u_bf16) begin
      u_select = SELECT_BF16;
    end else begin
      u_select = SELECT_WORD;
    end
  end

  // Flush subnormals and canonicalise NaNs
  always_comb begin
    u_fp32_word = u_data;
    if (u_data[30:23] == 8'h00) begin
      u_fp32_word = {u_data[31], 31'd0};
    end else if ((u_data[30:23] == 8'hFF) && (u_data[22:0] != 23'd0)) begin
      u_fp32_word = FP32_NAN;
    end
  end

  always_comb begin
    u_bf16_low = u_data[15:0];
    if (u_data[14:7] == 8'h00) begin
      u_bf16_low = {u_data[15], 15'd0};
    end else if ((u_data[14:7] == 8'hFF) && (u_data[6:0] != 7'd0)) begin
      u_bf16_low = BF16_NAN;
    end
  end

  always_comb begin
    u_bf16_high = u_data[31:16];
    if (u_data[30:23] == 8'h00) begin
      u_bf16_high = {u_data[31], 15'd0};
    end else if ((u_data[30:23] == 8'hFF) && (u_data[22:16] != 7'd0)) begin
      u_bf16_high = BF16_NAN;
    end
  end

  always_comb begin
    if (u_fp32) begin
      u_canonical = u_fp32_word;
    end else if (u_bf16) begin
      u_canonical = {u_bf16_high, u_bf16_low};
    end else begin
      u_canonical = u_data;
    end
  end

  // Stage L2

  logic        l2_fp32;
  logic        l2_int32_sum;
  logic        l2_max;
  logic        l2_load;
  logic [1:0]  l2_select;
  logic [31:0] l2_data;

  always_ff @(posedge gclk_l2) begin
    l2_fp32      <= u_fp32;
    l2_int32_sum <= (u_op == OP_INT32_SUM);
    l2_max       <= (u_op == OP_FP32_MAX) | (u_op == OP_INT32_MAX);
    l2_load      <= u_load;
    l2_select    <= u_select;
    l2_data      <= u_canonical;
  end

  logic        acc_fp32_zero;
  logic        acc_fp32_nan;
  logic        data_fp32_nan;
  logic [31:0] acc_word;
  logic [31:0] acc_key;
  logic [31:0] data_key;
  logic        acc_below;
  logic [31:0] l2_int32_total;
  logic [31:0] l2_extreme;
  logic [31:0] l2_word;

  // Flush the accumulator word for FP32 compares
  assign acc_fp32_zero = (l2_acc[30:23] == 8'h00);
  assign acc_fp32_nan  = (l2_acc[30:23] == 8'hFF) && (l2_acc[22:0] != 23'd0);
  assign data_fp32_nan = (l2_data[30:23] == 8'hFF) && (l2_data[22:0] != 23'd0);
  assign acc_word      = (l2_fp32 && acc_fp32_zero) ? {l2_acc[31], 31'd0} : l2_acc;

  // Map both words to ordered keys. An FP32 key inverts the magnitude of a
  // negative value, so that -0 orders below +0.
  assign acc_key  = {~acc_word[31], acc_word[30:0] ^ {31{acc_word[31] & l2_fp32}}};
  assign data_key = {~l2_data[31], l2_data[30:0] ^ {31{l2_data[31] & l2_fp32}}};
  assign acc_below = (acc_key < data_key);

  // Select minimum or maximum
  always_comb begin
    if (l2_fp32 && (acc_fp32_nan || data_fp32_nan)) begin
      l2_extreme = FP32_NAN;
    end else if (acc_below ^ l2_max) begin
      l2_extreme = acc_word;
    end else begin
      l2_extreme = l2_data;
    end
  end

  assign l2_int32_total = l2_acc + l2_data;

  always_comb begin
    if (l2_load) begin
      l2_word = l2_data;
    end else if (l2_int32_sum) begin
      l2_word = l2_int32_total;
    end else begin
      l2_word = l2_extreme;
    end
  end

  // L3 registers shared by all operations

  logic [1:0]  l3_select;
  logic [31:0] l3_word;

  always_ff @(posedge gclk_l3) begin
    l3_select <= l2_select;
    l3_word   <= l2_word;
  end

  // Floating-point adders, FP32 in unit 0 and the BF16 halves in units 1 and 2

  logic [31:0] fp32_total;
  logic [15:0] bf16_low_total;
  logic [15:0] bf16_high_total;

  for (genvar unit = 0; unit < 3; unit++) begin : g_adder

    localparam int FRACTION = (unit == 0) ? 23 : 7;
    localparam int WIDTH    = FRACTION + 9;
    localparam int BASE     = (unit == 2) ? 16 : 0;
    localparam int ALIGNED  = FRACTION + 4;
    localparam int SUM      = ALIGNED + 1;
    localparam int SHIFT    = $clog2(ALIGNED + 1);
    localparam int PADDED   = 2 ** $clog2(SUM);
    localparam int COUNT    = $clog2(PADDED);

    logic [WIDTH-1:0]    acc;
    logic [WIDTH-1:0]    data;
    logic                acc_sign;
    logic                data_sign;
    logic [7:0]          acc_exponent;
    logic [7:0]          data_exponent;
    logic                acc_zero;
    logic                data_zero;
    logic                acc_top;
    logic                data_top;
    logic                acc_nan;
    logic                data_nan;
    logic                acc_infinite;
    logic                data_infinite;
    logic [FRACTION:0]   acc_significand;
    logic [FRACTION:0]   data_significand;

    // Unpack both operands
    assign acc           = l2_acc[BASE +: WIDTH];
    assign data          = l2_data[BASE +: WIDTH];
    assign acc_sign      = acc[WIDTH-1];
    assign data_sign     = data[WIDTH-1];
    assign acc_exponent  = acc[WIDTH-2 -: 8];
    assign data_exponent = data[WIDTH-2 -: 8];
    assign acc_zero      = (acc_exponent == 8'h00);
    assign data_zero     = (data_exponent == 8'h00);
    assign acc_top       = (acc_exponent == 8'hFF);
    assign data_top      = (data_exponent == 8'hFF);
    assign acc_nan       = acc_top & (acc[FRACTION-1:0] != '0);
    assign data_nan      = data_top & (data[FRACTION-1:0] != '0);
    assign acc_infinite  = acc_top & (acc[FRACTION-1:0] == '0);
    assign data_infinite = data_top & (data[FRACTION-1:0] == '0);

    // Flush zero-exponent operands
    assign acc_significand  = acc_zero ? '0 : {1'b1, acc[FRACTION-1:0]};
    assign data_significand = data_zero ? '0 : {1'b1, data[FRACTION-1:0]};

    logic                swap;
    logic                subtract;
    logic [7:0]          acc_lead;
    logic [7:0]          data_lead;
    logic [7:0]          distance;
    logic [SHIFT-1:0]    shift;
    logic                large_sign;
    logic [7:0]          large_exponent;
    logic [FRACTION:0]   large_significand;
    logic [FRACTION:0]   small_significand;
    logic [ALIGNED-1:0]  small_aligned;
    logic [FRACTION:0]   lost_mask;
    logic                sticky;
    logic [SUM-1:0]      addend;
    logic [SUM-1:0]      total;

    // Order the operands by magnitude
    assign swap     = (data[WIDTH-2:0] > acc[WIDTH-2:0]);
    assign subtract = acc_sign ^ data_sign;

    assign acc_lead  = acc_exponent - data_exponent;
    assign data_lead = data_exponent - acc_exponent;
    assign distance  = swap ? data_lead : acc_lead;

    assign large_sign        = swap ? data_sign : acc_sign;
    assign large_exponent    = swap ? data_exponent : acc_exponent;
    assign large_significand = swap ? data_significand : acc_significand;
    assign small_significand = swap ? acc_significand : data_significand;

    // Align the smaller operand, saturating the shift past the datapath
    assign shift         = (distance >= 8'(2 ** SHIFT)) ? '1 : distance[SHIFT-1:0];
    assign small_aligned = {small_significand, 3'b000} >> shift;

    // Collect the shifted-out bits in parallel with the shifter
    for (genvar bit_index = 0; bit_index <= FRACTION; bit_index++) begin : g_lost
      assign lost_mask[bit_index] = (shift > SHIFT'(bit_index + 3));
    end

    assign sticky = |(small_significand & lost_mask);

    // Add or subtract. The larger magnitude comes first, so a difference is
    // never negative.
    assign addend = {1'b0, small_aligned[ALIGNED-1:1], small_aligned[0] | sticky} ^ {SUM{subtract}};
    assign total  = {1'b0, large_significand, 3'b000} + addend + SUM'(subtract);

    logic [SUM-1:0]  l3_total;
    logic [7:0]      l3_exponent;
    logic            l3_sign;
    logic            l3_zero_sign;
    logic            l3_nan;
    logic            l3_infinite;

    // A zero total takes the AND of the signs. Two zeros of one sign keep
    // it, and every other zero total has operands of opposite sign, so +0.
    always_ff @(posedge gclk_l3) begin
      l3_total     <= total;
      l3_exponent  <= large_exponent;
      l3_sign      <= large_sign;
      l3_zero_sign <= acc_sign & data_sign;
      l3_nan       <= acc_nan | data_nan | (acc_infinite & data_infinite & subtract);
      l3_infinite  <= acc_infinite | data_infinite;
    end

    // Stage L3

    logic [PADDED-1:0] padded;
    logic              node_zero  [COUNT+1][PADDED];
    logic [COUNT-1:0]  node_count [COUNT+1][PADDED];

    assign padded = {l3_total, {(PADDED - SUM){1'b0}}};

    // Count leading zeros by a tree of pairs
    always_comb begin
      for (int level = 0; level <= COUNT; level++) begin
        for (int node = 0; node < PADDED; node++) begin
          node_zero[level][node]  = 1'b0;
          node_count[level][node] = '0;
        end
      end
      for (int leaf = 0; leaf < PADDED; leaf++) begin
        node_zero[0][leaf] = ~padded[leaf];
      end
      for (int level = 1; level <= COUNT; level++) begin
        for (int node = 0; node < (PADDED >> level); node++) begin
          node_zero[level][node]  = node_zero[level-1][2*node+1] & node_zero[level-1][2*node];
          node_count[level][node] = node_zero[level-1][2*node+1] ? (node_count[level-1][2*node] | COUNT'(2 ** (level - 1))) : node_count[level-1][2*node+1];
        end
      end
    end

    logic               total_zero;
    logic [COUNT-1:0]   leading;
    logic [SUM-2:0]     normal;
    logic signed [9:0]  exponent;
    logic               tiny;
    logic               guard;
    logic               rest;
    logic               round_up;
    logic [FRACTION+7:0] rounded;
    logic               overflow;
    logic [WIDTH-1:0]   unit_total;

    assign total_zero = node_zero[COUNT][0];
    assign leading    = node_count[COUNT][0];

    // Normalise and take the exponent at unbounded range
    assign normal   = l3_total[SUM-2:0] << leading;
    assign exponent = $signed({2'b00, l3_exponent}) + 10'sd1 - $signed({{(10 - COUNT){1'b0}}, leading});

    // Decide the flush before rounding. Both inputs are multiples of the
    // smallest normal's unit in the last place, so a sum below the smallest
    // normal is exact and rounding cannot carry it across.
    assign tiny = (exponent <= 10'sd0);

    // Round to nearest, ties to even. A carry out of the fraction runs into
    // the exponent, and from exponent 254 it gives the infinity code itself.
    assign guard    = normal[3];
    assign rest     = |normal[2:0];
    assign round_up = guard & (rest | normal[4]);
    assign rounded  = {exponent[7:0], normal[SUM-2:4]} + (FRACTION + 8)'(round_up);
    assign overflow = (exponent >= 10'sd255);

    // Apply the special cases
    always_comb begin
      if (l3_nan) begin
        unit_total = {1'b0, 8'hFF, 1'b1, {(FRACTION - 1){1'b0}}};
      end else if (l3_infinite) begin
        unit_total = {l3_sign, 8'hFF, {FRACTION{1'b0}}};
      end else if (total_zero) begin
        unit_total = {l3_zero_sign, {(WIDTH - 1){1'b0}}};
      end else if (tiny) begin
        unit_total = {l3_sign, {(WIDTH - 1){1'b0}}};
      end else if (overflow) begin
        unit_total = {l3_sign, 8'hFF, {FRACTION{1'b0}}};
      end else begin
        unit_total = {l3_sign, rounded};
      end
    end

    if (unit == 0) begin : g_fp32
      assign fp32_total = unit_total;
    end else if (unit == 1) begin : g_bf16_low
      assign bf16_low_total = unit_total;
    end else begin : g_bf16_high
      assign bf16_high_total = unit_total;
    end

  end

  // Result register

  always_ff @(posedge gclk_result) begin
    case (l3_select)
      SELECT_FP32: result <= fp32_total;
      SELECT_BF16: result <= {bf16_high_total, bf16_low_total};
      default:     result <= l3_word;
    endcase
  end

endmodule
