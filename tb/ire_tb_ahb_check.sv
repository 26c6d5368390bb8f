// AHB-Lite slave protocol checker

`timescale 1ns/1ps

module ire_tb_ahb_check
  import ire_tb_pkg::*;
#(
  // An engine access takes 6 to 8 cycles of data phase in all
  parameter int ENGINE_WAIT_LIMIT = 7,

  // One that meets a core reset may first wait for the previous handshake to
  // fall and then for the busy flag. Each passes one synchronizer of three
  // edges at most on each side and a register, which comes to ten cycles, and
  // the ERROR response takes two.
  parameter int RESET_WAIT_LIMIT = 12,

  // A transfer taken while the slave is in reset is held until the reset ends,
  // at most five edges after hresetn rises.
  parameter int RESET_HOLD_LIMIT = 6
) (
  input logic        hclk,
  input logic        hresetn,
  input logic        rst_core_n,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp
);

  // Waits that a run allows engine accesses beyond the limits above, while
  // it slows clk_core
  int engine_extra_waits = 0;

  int errors = 0;
  int transfers = 0;
  int engine_transfers = 0;
  int worst_engine_waits = 0;

  logic        active = 1'b0;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic        held;
  int          waits;
  logic        error_started;

  int  low_edges = 0;
  int  high_edges = 1000;
  bit  started = 1'b0;

  // The engine is in reset or sweeping for some 40 hclk cycles after its pin rises
  int  core_quiet_edges = 0;
  bit  core_touched;

  function automatic void fail(string message);
    errors++;
    if (errors > 20) begin
      return;
    end
    $display("[%t] ERROR ahb: %s (address %03h, %s, size %0d, %0d waits)", $realtime, message,
             address, write ? "write" : "read", size, waits);
  endfunction

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace_bus");

  always @(posedge hclk) begin
    if (!rst_core_n) begin
      core_quiet_edges = 0;
      core_touched = 1'b1;
    end else begin
      core_quiet_edges++;
    end
    if (trace) begin
      $display("[%t] bus sel %b trans %0d addr %03h write %b ready %b readyout %b resp %b active %b",
               $realtime, hsel, htrans, haddr, hwrite, hready, hreadyout, hresp, active);
    end
    if (!hresetn) begin
      low_edges++;
      high_edges = 0;
      active = 1'b0;
      error_started = 1'b0;
      started = 1'b1;

      // The slave drives a ready OKAY once it has entered its reset
      if (low_edges >= 4 && !(hreadyout === 1'b1 && hresp === 1'b0)) begin
        fail("hreadyout low or ERROR while in reset");
      end
    end else begin
      low_edges = 0;
      high_edges++;
    end

    if (hresetn && started) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("unknown hreadyout or hresp");
      end

      // Data phase of this slave
      if (active) begin
        if (hreadyout) begin
          transfers++;
          if (hresp && !error_started) begin
            fail("ERROR without its first cycle");
          end
          if (!hresp && error_started) begin
            fail("ERROR first cycle followed by OKAY");
          end
          if (size > 3'd2) begin
            if (!hresp) begin
              fail("size above a word did not end with ERROR");
            end else if (!held && waits != 1) begin
              fail("ERROR to a wide transfer did not take two cycles");
            end
          end else if (address < 12'h100) begin
            if (hresp) begin
              fail("ERROR from an hclk register");
            end
            if (!held && waits != (write ? 0 : 1)) begin
              fail(write ? "write to an hclk register had wait states"
                         : "read of an hclk register did not take one wait state");
            end
            if (held && waits > RESET_HOLD_LIMIT + 1) begin
              fail("transfer held too long after the reset");
            end
          end else begin
            engine_transfers++;
            if (!core_touched && !held && engine_extra_waits == 0 &&
                waits > worst_engine_waits) begin
              worst_engine_waits = waits;
            end
            if (waits > (core_touched ? RESET_WAIT_LIMIT : ENGINE_WAIT_LIMIT) +
                        engine_extra_waits + (held ? RESET_HOLD_LIMIT : 0)) begin
              fail("engine access waited too long");
            end
          end
          active = 1'b0;
        end else begin
          if (error_started) begin
            fail("ERROR first cycle not followed by its second");
          end
          error_started = hresp;
          waits++;
          if (waits > RESET_WAIT_LIMIT + RESET_HOLD_LIMIT + engine_extra_waits + 2) begin
            fail("hreadyout stuck low");
            active = 1'b0;
          end
        end
      end else if (!(hreadyout === 1'b1 && hresp === 1'b0)) begin
        fail("no zero-wait OKAY outside a transfer");
      end
    end

    // Address phase
    if (hresetn && hready) begin
      active = hsel && htrans[1];
      address = haddr;
      write = hwrite;
      size = hsize;
      held = high_edges <= RESET_HOLD_LIMIT;
      core_touched = core_quiet_edges < 60 || !rst_core_n;
      waits = 0;
      error_started = 1'b0;
    end
  end

endmodule
