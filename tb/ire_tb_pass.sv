// Pass-through driver and checker

`timescale 1ns/1ps

module ire_tb_pass (
  input  logic         clk_pkt,
  input  logic         rst_pkt_n,
  output logic [271:0] pt_in,
  input  logic [271:0] pt_out
);

  int errors = 0;
  int compared = 0;
  int zero_edges = 0;
  bit started = 1'b0;

  // Four readings of the reset timing: entry on the second or third edge
  // after the pin falls, exit after the fourth or fifth edge after it rises.
  logic [271:0] stage1 [4];
  logic [271:0] stage2 [4];
  bit           in_reset [4];

  int fall_edges = 0;
  int rise_edges = 0;

  initial begin
    pt_in = '0;
    for (int variant = 0; variant < 4; variant++) begin
      stage1[variant] = '0;
      stage2[variant] = '0;
      in_reset[variant] = 1'b0;
    end
  end

  function automatic logic [271:0] random_word();
    logic [271:0] word;
    for (int index = 0; index < 9; index++) begin
      word[index*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  always @(posedge clk_pkt) begin
    bit match;
    logic [271:0] sampled;

    sampled = pt_in;
    // Judge pt_out only once the first reset has acted, since before it
    // the stages hold whatever state they powered up in
    if (!rst_pkt_n) begin
      fall_edges++;
      rise_edges = 0;
      if (fall_edges >= 4) begin
        started = 1'b1;
      end
    end else begin
      rise_edges++;
      fall_edges = 0;
    end

    // Compare with every reading
    if (started) begin
      match = 1'b0;
      for (int variant = 0; variant < 4; variant++) begin
        if (pt_out === stage2[variant]) begin
          match = 1'b1;
        end
      end
      compared++;
      if (pt_out === '0) begin
        zero_edges++;
      end
      if (!match) begin
        errors++;
        if (errors <= 10) begin
          $display("[%t] ERROR pass-through: pt_out %068h, expected %068h", $realtime, pt_out,
                   stage2[0]);
        end
      end
    end

    // Advance the stages
    for (int variant = 0; variant < 4; variant++) begin
      if (!rst_pkt_n && fall_edges >= 2 + variant % 2) begin
        in_reset[variant] = 1'b1;
      end
      if (rst_pkt_n && rise_edges > 4 + variant / 2) begin
        in_reset[variant] = 1'b0;
      end
      if (in_reset[variant]) begin
        stage1[variant] = '0;
        stage2[variant] = '0;
      end else begin
        stage2[variant] = stage1[variant];
        stage1[variant] = sampled;
      end
    end

    pt_in <= random_word();
  end

endmodule
