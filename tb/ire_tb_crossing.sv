// Register crossing holds

// Only the RTL runs of tb/run.sh compile this file. The sign-off bench must
// not reach inside the design, since it also runs on flat netlists, where
// these modules have no instance.
module ire_tb_request_hold (
  input logic        hclk,
  input logic        xreq,
  input logic [11:0] xaddr,
  input logic        xwrite,
  input logic [3:0]  xstrb,
  input logic [31:0] xwdata
);

  // Check each field of the bundle at every edge after one with xreq high
  assert property (@(posedge hclk) xreq |=> $stable(xaddr))
    else $error("xaddr changed while xreq was high");
  assert property (@(posedge hclk) xreq |=> $stable(xwrite))
    else $error("xwrite changed while xreq was high");
  assert property (@(posedge hclk) xreq |=> $stable(xstrb))
    else $error("xstrb changed while xreq was high");
  assert property (@(posedge hclk) xreq |=> $stable(xwdata))
    else $error("xwdata changed while xreq was high");

endmodule

module ire_tb_read_hold (
  input logic        clk,
  input logic        xack,
  input logic [31:0] xrdata
);

  // Check the read data at every edge after one with xack high
  assert property (@(posedge clk) xack |=> $stable(xrdata))
    else $error("xrdata changed while xack was high");

endmodule

bind ire_ahb ire_tb_request_hold u_request_hold (
  .hclk   (hclk),
  .xreq   (xreq),
  .xaddr  (xaddr),
  .xwrite (xwrite),
  .xstrb  (xstrb),
  .xwdata (xwdata)
);

bind ire_regs ire_tb_read_hold u_read_hold (
  .clk    (clk),
  .xack   (xack),
  .xrdata (xrdata)
);
