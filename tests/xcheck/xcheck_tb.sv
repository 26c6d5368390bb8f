// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam int OUTPUTS = 6;

  logic           clk_core = 1'b0;
  logic           clk_pkt = 1'b0;
  logic           hclk = 1'b0;
  logic           rst_core_n = 1'b1;
  logic           rst_pkt_n = 1'b1;
  logic           hresetn = 1'b1;
  logic           tick_us = 1'b0;
  logic [271:0]   pt_in = '0;

  wire            in_ready;
  wire            eg_valid;
  wire  [63:0]    eg_header;
  wire  [255:0]   eg_payload;
  wire  [271:0]   pt_out;
  wire  [31:0]    hrdata;
  wire            hreadyout;
  wire            hresp;
  wire            irq;
  wire  [19:0]    scan_out;

  // Hold the bus as its default slave drives it in reset, IDLE with hready high
  ire dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_header  (64'd0),
    .in_payload (256'd0),
    .eg_valid   (eg_valid),
    .eg_header  (eg_header),
    .eg_payload (eg_payload),
    .eg_credit  (1'b0),
    .tick_us    (tick_us),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Functional clocks
  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end
  always #0.476 clk_pkt = ~clk_pkt;
  always #2.0 hclk = ~hclk;

  // Microsecond tick and a changing pass-through word
  int unsigned core_cycles = 0;
  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    tick_us <= core_cycles % 900 == 899;
  end
  always @(posedge clk_pkt) begin
    pt_in <= {17{pt_in[15:0] + 16'h9e37}};
  end

  string       name [OUTPUTS] = '{"in_ready ", "eg_valid ", "pt_out   ", "hreadyout", "hresp    ", "irq      "};
  bit           armed [OUTPUTS];
  int unsigned  samples [OUTPUTS];
  int unsigned  unknown [OUTPUTS];
  int unsigned  changes [OUTPUTS];
  logic [271:0] last [OUTPUTS];
  realtime      first_unknown [OUTPUTS];
  bit           pt_zero_in_reset;

  function automatic void sample(int output_index, logic [271:0] value);
    if (!armed[output_index]) begin
      return;
    end
    if (samples[output_index] > 0 && value !== last[output_index]) begin
      changes[output_index]++;
    end
    last[output_index] = value;
    samples[output_index]++;
    if ($isunknown(value)) begin
      if (unknown[output_index] == 0) begin
        first_unknown[output_index] = $realtime;
      end
      unknown[output_index]++;
    end
  endfunction

  // Sample each output in the middle of its own clock's cycle
  always @(negedge clk_core) begin
    sample(0, in_ready);
    sample(1, eg_valid);
  end
  always @(negedge clk_pkt) begin
    sample(2, pt_out);
  end
  always @(negedge hclk) begin
    sample(3, hreadyout);
    sample(4, hresp);
    sample(5, irq);
  end

  initial begin
    string   skipped;
    int      idle_ns;
    int      passed;
    int      failed;

    $timeformat(-9, 1, " ns", 12);
    skipped = "";
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && skipped != "rst_core_n" && skipped != "rst_pkt_n" && skipped != "hresetn") begin
      $fatal(1, "xcheck: no reset named %s", skipped);
    end
    idle_ns = 3000;
    void'($value$plusargs("idle_ns=%d", idle_ns));

    // Run the clocks from X for a while with no reset
    #20ns;

    // Assert the three resets together, each for its minimum length
    $display("xcheck: %0t asserting the resets%s", $time,
             skipped != "" ? {", leaving ", skipped, " high"} : "");
    if (skipped != "rst_core_n") begin
      rst_core_n = 1'b0;
    end
    if (skipped != "rst_pkt_n") begin
      rst_pkt_n = 1'b0;
    end
    if (skipped != "hresetn") begin
      hresetn = 1'b0;
    end
    fork
      begin
        #10ns;
        pt_zero_in_reset = pt_out === '0;
        rst_pkt_n = 1'b1;
        armed[2] = 1'b1;
        $display("xcheck: %0t rst_pkt_n %s", $time, skipped == "rst_pkt_n" ? "left high" : "released after 10 ns");
      end
      begin
        #40ns;
        hresetn = 1'b1;
        armed[3] = 1'b1;
        armed[4] = 1'b1;
        armed[5] = 1'b1;
        $display("xcheck: %0t hresetn %s", $time, skipped == "hresetn" ? "left high" : "released after 40 ns");
      end
      begin
        #80ns;
        rst_core_n = 1'b1;
        armed[0] = 1'b1;
        armed[1] = 1'b1;
        $display("xcheck: %0t rst_core_n %s", $time, skipped == "rst_core_n" ? "left high" : "released after 80 ns");
      end
    join

    // Keep the bus idle with no traffic
    for (int waited = 0; waited < idle_ns; waited += 500) begin
      #500ns;
      failed = 0;
      for (int index = 0; index < OUTPUTS; index++) begin
        failed += unknown[index];
      end
      $display("xcheck: %0t, %0d unknown samples so far", $time, failed);
    end

    // Report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed++;
        $display("xcheck: %s PASS %0d samples known, %0d changes, last %0h", name[index], samples[index],
                 changes[index], last[index]);
      end else begin
        failed++;
        $display("xcheck: %s FAIL %0d of %0d samples unknown, the first at %0t", name[index],
                 unknown[index], samples[index], first_unknown[index]);
      end
    end
    // Check the pass-through stages were zero at the end of their reset
    if (pt_zero_in_reset) begin
      passed++;
      $display("xcheck: pt_out    PASS all zero as rst_pkt_n rose");
    end else begin
      failed++;
      $display("xcheck: pt_out    FAIL not all zero as rst_pkt_n rose");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("xcheck: %0d outputs were unknown after reset", failed);
    end
    $finish;
  end

endmodule
