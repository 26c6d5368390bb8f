// Group table

module ire_group_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweeping,
  input  logic [6:0]  sweep_index,

  input  logic        issue_group_read,
  input  logic [5:0]  issue_group,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [5:0]  table_index,
  input  logic [27:0] table_data,

  output logic [27:0] group_entry
);

  logic        sweep_write;
  logic        enable;
  logic        write_enable;
  logic [5:0]  address;
  logic [27:0] write_data;

  // Share the single port
  // The sweep clears the 64 entries in the first half of the slot sweep.
  assign sweep_write  = sweeping & ~sweep_index[6];
  assign enable       = sweep_write | table_request | issue_group_read;
  assign write_enable = sweep_write | (table_request & table_write);

  always_comb begin
    if (sweeping) begin
      address    = sweep_index[5:0];
      write_data = '0;
    end else if (table_request) begin
      address    = table_index;
      write_data = table_data;
    end else begin
      address    = issue_group;
      write_data = table_data;
    end
  end

  ire_sram_1p u_macro (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (group_entry)
  );

  // Check for one user of the port a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $countones({sweeping, table_request, issue_group_read}) <= 1);

endmodule
