// Pass-through stages

module ire_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic [271:0] pt_in,
  output logic [271:0] pt_out
);

  logic [271:0] west_stage;

  // Register the bus at the west edge
  always_ff @(posedge clk) begin
    if (rst) begin
      west_stage <= '0;
    end else begin
      west_stage <= pt_in;
    end
  end

  // Register it again at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_out <= '0;
    end else begin
      pt_out <= west_stage;
    end
  end

endmodule
