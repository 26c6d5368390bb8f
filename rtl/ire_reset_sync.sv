// Reset synchronizer

module ire_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync1_n;
  logic sync2_n;
  logic align1;
  logic align2;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  // Two plain registers align the assertion to the clock as well, so that
  // every register of the domain enters and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    align1 <= ~sync2_n;
    align2 <= align1;
  end

  assign rst = align2;

endmodule
