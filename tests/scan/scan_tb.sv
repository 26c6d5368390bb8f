// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam int DOMAINS = 3;
  localparam realtime HALF_PERIOD = 5ns;

  logic           clk_core = 1'b0;
  logic           clk_pkt = 1'b0;
  logic           hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire            in_ready;
  wire            eg_valid;
  wire  [63:0]    eg_header;
  wire  [255:0]   eg_payload;
  wire  [271:0]   pt_out;
  wire  [31:0]    hrdata;
  wire            hreadyout;
  wire            hresp;
  wire            irq;

  ire dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_pkt    (clk_pkt),
    .rst_pkt_n  (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_header  (64'd0),
    .in_payload (256'd0),
    .eg_valid   (eg_valid),
    .eg_header  (eg_header),
    .eg_payload (eg_payload),
    .eg_credit  (1'b0),
    .tick_us    (1'b0),
    .pt_in      (272'd0),
    .pt_out     (pt_out),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string       domain_name [DOMAINS] = '{"clk_core", "clk_pkt", "hclk"};
  string       domain_column [DOMAINS] = '{"clk_core", "clk_pkt ", "hclk    "};
  int          domain [CHAINS];
  int          length [CHAINS];
  logic        parity [CHAINS];
  bit          traced_apart [CHAINS];
  int          misses [CHAINS];
  string       first_miss [CHAINS];

  // Give each chain a walking one at its own place, then alternating bits
  function automatic logic pattern(int chain, int index);
    if (index < 32) begin
      return index == 4 + chain;
    end
    return (index + chain) % 2;
  endfunction

  task automatic pulse(int which);
    #HALF_PERIOD;
    case (which)
      0: clk_core = 1'b1;
      1: clk_pkt = 1'b1;
      default: hclk = 1'b1;
    endcase
    #HALF_PERIOD;
    clk_core = 1'b0;
    clk_pkt = 1'b0;
    hclk = 1'b0;
  endtask

  // Shift every chain of one domain on its own clock, the others stopped
  task automatic shift_domain(int which);
    int longest;
    int bits;
    int index;
    logic expected;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == which && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest == 0) begin
      return;
    end
    bits = longest + 16;
    $display("scan: shifting %0d bits through the %s chains on %s alone", bits, domain_name[which],
             domain_name[which]);
    for (int shift = 0; shift < longest + bits; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == which) begin
          scan_in[chain] = shift < bits ? pattern(chain, shift) : 1'b0;
        end
      end
      pulse(which);

      // Compare each output with the bit shifted in a chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift + 1 - length[chain];
        if (domain[chain] != which || index < 0 || index >= bits) begin
          continue;
        end
        expected = pattern(chain, index) ^ parity[chain];
        if (scan_out[chain] !== expected) begin
          if (misses[chain] == 0) begin
            first_miss[chain] = $sformatf("after shift %0d expected %b, saw %b", shift + 1, expected,
                                          scan_out[chain]);
          end
          misses[chain]++;
        end
      end
      if ((shift + 1) % 200 == 0) begin
        $display("scan:   %0d of %0d shifts", shift + 1, longest + bits);
      end
    end
  endtask

  initial begin
    string table_file;
    int    file;
    int    chain;
    int    passed;
    int    failed;
    int    fields;
    int    which;
    int    size;
    int    odd;
    int    apart;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", table_file);
    end
    for (int entry = 0; entry < CHAINS; entry++) begin
      fields = $fscanf(file, "%d %d %d %d %d\n", chain, which, size, odd, apart);
      if (fields != 5 || chain != entry) begin
        $fatal(1, "scan: %s holds no line for chain %0d", table_file, entry);
      end
      domain[chain] = which;
      length[chain] = size;
      parity[chain] = odd[0];
      traced_apart[chain] = apart != 0;
      misses[chain] = 0;
    end
    $fclose(file);

    // Let the scan enable tree and the clock gates settle
    #20ns;
    for (int which_domain = 0; which_domain < DOMAINS; which_domain++) begin
      shift_domain(which_domain);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0 && !traced_apart[chain]) begin
        passed++;
        $display("scan: chain %2d %s length %3d parity %0d PASS", chain, domain_column[domain[chain]],
                 length[chain], parity[chain]);
      end else begin
        failed++;
        $display("scan: chain %2d %s length %3d parity %0d FAIL %0d misses%s%s", chain,
                 domain_column[domain[chain]], length[chain], parity[chain], misses[chain],
                 misses[chain] ? {", first ", first_miss[chain]} : "",
                 traced_apart[chain] ? ", netlist trace differs from the chain list" : "");
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
