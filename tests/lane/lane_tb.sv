// Lane testbench

module lane_tb;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic        u_valid;
  logic [2:0]  u_op;
  logic        u_load;
  logic [31:0] u_data;
  logic [31:0] l2_acc;
  logic        result_valid;
  logic [31:0] result;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  ire_lane dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .u_valid      (u_valid),
    .u_op         (u_op),
    .u_load       (u_load),
    .u_data       (u_data),
    .l2_acc       (l2_acc),
    .result_valid (result_valid),
    .result       (result)
  );

  // Beat in each stage, as the bench expects it
  typedef struct {
    bit          valid;
    bit          loop;
    bit [2:0]    op;
    bit          load;
    bit [31:0]   data;
    bit [31:0]   acc;
    bit [31:0]   expected;
    int unsigned line;
  } beat_t;

  beat_t stage_l2;
  beat_t stage_l3;
  beat_t stage_w;
  beat_t offered;
  beat_t idle;

  logic [31:0] given_acc;
  logic        take_loop;

  // Drive the accumulator word in L2 from the vector or the result register
  assign l2_acc = take_loop ? result : given_acc;

  int unsigned passed;
  int unsigned failed;
  int unsigned cycles;

  task automatic report_miss(input string what, input beat_t beat, input logic [31:0] seen);
    failed++;
    if (failed <= 20) begin
      $display("MISS line %0d: %s op %0d load %0d loop %0d data %08h acc %08h expected %08h seen %08h",
               beat.line, what, beat.op, beat.load, beat.loop, beat.data, beat.acc, beat.expected, seen);
    end
  endtask

  // Run one cycle with the given reset and beat in U
  task automatic run_cycle(input logic reset, input beat_t beat);
    rst      = reset;
    u_valid  = beat.valid;
    u_op     = beat.op;
    u_load   = beat.load;
    u_data   = beat.data;
    take_loop = stage_l2.valid & stage_l2.loop;
    given_acc = stage_l2.acc;

    // Check the loop source before the edge, while L2 holds its beat
    #0.25;
    if (take_loop && (result !== stage_l2.acc)) begin
      report_miss("loop source", stage_l2, result);
    end

    @(posedge clk);
    #0.1;
    cycles++;

    if (reset) begin
      stage_w  = idle;
      stage_l3 = idle;
      stage_l2 = idle;
    end else begin
      stage_w  = stage_l3;
      stage_l3 = stage_l2;
      stage_l2 = beat;
    end

    // Compare the result register
    if (result_valid !== stage_w.valid) begin
      report_miss("result_valid", stage_w, {31'd0, result_valid});
    end else if (stage_w.valid) begin
      if (result === stage_w.expected) begin
        passed++;
      end else begin
        report_miss("result", stage_w, result);
      end
    end

    if ((passed + failed) % 50000 == 0 && stage_w.valid) begin
      $display("lane_tb: %0d checked", passed + failed);
    end
  endtask

  string path;
  int    file;
  string text;
  int    line_number;
  int    gap;
  int    count;
  int    fields;
  bit    ended;
  byte   kind;

  int unsigned op_field;
  int unsigned load_field;
  int unsigned loop_field;

  initial begin
    idle = '{default: 0};
    stage_l2 = idle;
    stage_l3 = idle;
    stage_w  = idle;
    scan_en  = 1'b0;
    passed   = 0;
    failed   = 0;
    cycles   = 0;
    ended    = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "lane_tb: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "lane_tb: cannot open %s", path);
    end
    $display("lane_tb: reading %s", path);

    // Start from reset
    repeat (3) run_cycle(1'b1, idle);

    line_number = 0;
    while (!ended && $fgets(text, file) > 0) begin
      line_number++;
      kind = text.getc(0);
      if (kind == "#" || kind == "\n") begin
        continue;
      end
      if (kind == "V") begin
        offered = idle;
        fields = $sscanf(text, "V %d %h %h %h %h %h %h", gap, op_field, load_field, loop_field,
                         offered.data, offered.acc, offered.expected);
        if (fields != 7) begin
          $fatal(1, "lane_tb: bad record at line %0d: %s", line_number, text);
        end
        offered.valid = 1'b1;
        offered.op    = op_field[2:0];
        offered.load  = load_field[0];
        offered.loop  = loop_field[0];
        offered.line  = line_number;
        repeat (gap) run_cycle(1'b0, idle);
        run_cycle(1'b0, offered);
      end else if (kind == "R") begin
        fields = $sscanf(text, "R %d", count);
        if (fields != 1) begin
          $fatal(1, "lane_tb: bad record at line %0d: %s", line_number, text);
        end
        repeat (count) run_cycle(1'b1, idle);
      end else if (kind == "E") begin
        ended = 1'b1;
      end else begin
        $fatal(1, "lane_tb: unknown record at line %0d: %s", line_number, text);
      end
    end
    $fclose(file);

    // Drain the lane
    repeat (4) run_cycle(1'b0, idle);

    if (!ended) begin
      $display("lane_tb: %s ends without E", path);
      failed++;
    end
    if (passed == 0) begin
      $display("lane_tb: no result was checked");
      failed++;
    end

    $display("lane_tb: %0d cycles", cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane_tb: %0d misses", failed);
    end
    $finish;
  end

endmodule
