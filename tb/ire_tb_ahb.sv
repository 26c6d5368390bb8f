// AHB-Lite register master

`timescale 1ns/1ps

module ire_tb_ahb
  import ire_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // Bus cycles to run and their outcome
  bus_item_t   items [$];
  logic [31:0] result_data [$];
  int          result_resp [$];
  realtime     result_address_time [$];

  // A second slave on the same bus, so that hready can fall while this one is not selected
  logic data_phase_other = 1'b0;
  logic other_ready = 1'b1;
  int   other_waits = 0;

  logic in_use = 1'b0;
  int   address_count = 0;

  // Pins change a little after each edge, since the simulator can otherwise
  // let the slave see them at the same edge
  localparam real DRIVE_DELAY = 0.1;

  // The bus holds hready high and htrans IDLE while hresetn is low
  assign hready = !hresetn || (data_phase_other ? other_ready : hreadyout);

  // A master in reset may drive any write data after the cut cycle, and any
  // address and control beside IDLE, which the slave must not take
  always @(negedge hresetn) begin
    present_idle();
    data_phase_other = 1'b0;
    other_ready = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = $urandom();
    haddr = 12'($urandom());
    hwrite = 1'($urandom());
    hsize = 3'($urandom());
  end

  initial begin
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
  end

  // Address phase of one bus cycle
  task automatic present(bus_item_t item);
    hsel = item.select;
    htrans = item.trans;
    hwrite = item.write;
    hsize = item.size;
    haddr = item.address;
  endtask

  task automatic present_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Run the queued cycles back to back, each address phase overlapping the
  // previous data phase. A fall of hresetn ends the sequence, and every cycle
  // not yet done is reported as lost.
  int runs_posted = 0;
  int runs_done = 0;

  task automatic run();
    int ticket;
    while (in_use) begin
      @(posedge hclk);
    end
    in_use = 1'b1;
    runs_posted++;
    ticket = runs_posted;
    wait (runs_done == ticket);
    in_use = 1'b0;
  endtask

  initial begin
    forever begin
      wait (runs_posted != runs_done);
      execute();
      runs_done++;
    end
  end

  task automatic execute();
    int count;
    int address_index;
    int data_index;
    bit lost;

    count = items.size();
    result_data.delete();
    result_resp.delete();
    result_address_time.delete();
    for (int index = 0; index < count; index++) begin
      result_data.push_back(32'h0);
      result_resp.push_back(RESP_LOST);
      result_address_time.push_back(0.0);
    end

    address_index = 0;
    data_index = -1;
    lost = 1'b0;
    #(DRIVE_DELAY);
    if (count > 0) begin
      present(items[0]);
    end
    while (data_index < count && !lost) begin
      @(posedge hclk);
      if (!hresetn) begin
        lost = 1'b1;
      end else if (hready) begin
        // Finish the data phase
        if (data_index >= 0) begin
          result_data[data_index] = hrdata;
          result_resp[data_index] = hresp ? RESP_ERROR : RESP_OKAY;
        end

        // Move the address phase into the data phase
        data_index = address_index;
        address_index++;
        if (data_index < count) begin
          result_address_time[data_index] = $realtime;
          address_count++;
          other_waits = items[data_index].other ? int'($urandom_range(0, 3)) : 0;
        end
        #(DRIVE_DELAY);
        if (data_index < count) begin
          hwdata = items[data_index].write_data;
          data_phase_other = items[data_index].other && items[data_index].trans[1];
          other_ready = (other_waits == 0);
        end else begin
          data_phase_other = 1'b0;
          other_ready = 1'b1;
        end
        if (address_index < count) begin
          present(items[address_index]);
        end else begin
          present_idle();
        end
      end else if (data_index >= 0) begin
        if (data_phase_other) begin
          other_waits--;
          #(DRIVE_DELAY);
          other_ready = (other_waits <= 0);
        end
      end
    end

    if (lost) begin
      #(DRIVE_DELAY);
      present_idle();
      data_phase_other = 1'b0;
      other_ready = 1'b1;
    end
    items.delete();
  endtask

  // Queue helpers
  function automatic void add(logic [11:0] address, logic write, logic [2:0] size,
                              logic [31:0] write_data);
    bus_item_t item;
    item.other = 1'b0;
    item.select = 1'b1;
    item.trans = TRANS_NONSEQ;
    item.write = write;
    item.size = size;
    item.address = address;
    item.write_data = write_data;
    items.push_back(item);
  endfunction

  function automatic void add_cycle(logic other, logic select, logic [1:0] trans, logic write,
                                    logic [2:0] size, logic [11:0] address,
                                    logic [31:0] write_data);
    bus_item_t item;
    item.other = other;
    item.select = select;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.address = address;
    item.write_data = write_data;
    items.push_back(item);
  endfunction

  // Single transfers
  task automatic write(logic [11:0] address, logic [31:0] data, output int resp);
    add(address, 1'b1, 3'd2, data);
    run();
    resp = result_resp[0];
  endtask

  task automatic write_sized(logic [11:0] address, logic [2:0] size, logic [31:0] data,
                             output int resp);
    add(address, 1'b1, size, data);
    run();
    resp = result_resp[0];
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output int resp);
    add(address, 1'b0, 3'd2, 32'h0);
    run();
    data = result_data[0];
    resp = result_resp[0];
  endtask

endmodule
