// AHB-Lite register slave

module ire_ahb (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        xreq,
  output logic [11:0] xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  output logic [3:0]  xstrb,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        core_busy,
  input  logic        core_irq
);

  localparam logic [31:0] ID_VALUE = 32'h49524501;

  typedef enum logic [2:0] {
    HELD,
    IDLE,
    WRITE,
    READ,
    DATA,
    ENGINE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // Data phase response for a transfer
  function automatic state_t classify(
    input logic       valid,
    input logic       engine,
    input logic       write,
    input logic [2:0] size,
    input logic       busy
  );
    if (!valid) begin
      return IDLE;
    end
    if (size > 3'd2) begin
      return ERROR_FIRST;
    end
    if (engine) begin
      return busy ? ERROR_FIRST : ENGINE;
    end
    return write ? WRITE : READ;
  endfunction

  // Byte lanes of a transfer
  function automatic logic [3:0] lanes(
    input logic [1:0] offset,
    input logic [2:0] size
  );
    case (size)
      3'd0: return 4'b0001 << offset;
      3'd1: return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  state_t      state;
  state_t      state_next;
  state_t      incoming;
  state_t      pending;

  logic        transfer_valid;
  logic [11:0] transfer_addr;
  logic        transfer_write;
  logic [2:0]  transfer_size;
  logic [3:0]  transfer_lanes;

  logic        ack_sync;
  logic        busy_sync;
  logic        irq_sync;
  logic [1:0]  sync_ready;
  logic        engine_known;
  logic        busy_seen;
  logic        core_reset;
  logic [1:0]  irq_enable;
  logic [31:0] register_read;
  logic        read_done;
  logic        register_write;
  logic        status_write;
  logic        enable_write;

  logic        request_start;
  logic        request_done;
  logic        request_drop;
  logic        abandoned;

  // Synchronize the engine side
  ire_sync u_ack_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (xack),
    .q   (ack_sync)
  );

  ire_sync u_busy_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (core_busy),
    .q   (busy_sync)
  );

  ire_sync u_irq_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // Mark when the synchronizers carry real samples
  // They read 0 for two cycles after the reset, so a held transfer waits until
  // then to avoid starting a request while the engine may still be busy.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      sync_ready <= '0;
    end else begin
      sync_ready <= {sync_ready[0], 1'b1};
    end
  end

  assign engine_known = sync_ready[1];

  // Capture the address phase
  // These registers are not reset, so that a transfer that arrives while the
  // domain is still in reset is held and served afterwards. A transfer that is
  // in its data phase when the reset begins is dropped, to avoid replaying it.
  always_ff @(posedge hclk) begin
    if (hready) begin
      transfer_valid <= hsel & htrans[1];
      transfer_addr  <= haddr;
      transfer_write <= hwrite;
      transfer_size  <= hsize;
    end else if (hrst && state != HELD) begin
      transfer_valid <= 1'b0;
    end
  end

  assign transfer_lanes = lanes(transfer_addr[1:0], transfer_size);

  // Decode the response
  assign incoming = classify(hsel & htrans[1], haddr[11:8] != 4'd0, hwrite, hsize, busy_sync);
  assign pending = classify(transfer_valid, transfer_addr[11:8] != 4'd0, transfer_write, transfer_size, busy_sync);

  always_comb begin
    case (state)
      IDLE, WRITE, DATA, ERROR_LAST: hreadyout = 1'b1;
      HELD: hreadyout = ~transfer_valid;
      default: hreadyout = 1'b0;
    endcase
  end

  assign request_done = state == ENGINE && !busy_sync && xreq && !abandoned && ack_sync;

  always_comb begin
    state_next = state;
    case (state)
      HELD: begin
        if (hready && !transfer_valid) begin
          state_next = incoming;
        end else if (engine_known) begin
          state_next = pending;
        end
      end
      IDLE, WRITE, DATA, ERROR_LAST: begin
        if (hready) begin
          state_next = incoming;
        end
      end
      READ: begin
        if (read_done) begin
          state_next = DATA;
        end
      end
      ENGINE: begin
        if (busy_sync) begin
          state_next = ERROR_FIRST;
        end else if (request_done) begin
          state_next = DATA;
        end
      end
      ERROR_FIRST: state_next = ERROR_LAST;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= HELD;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // Read the hclk registers and the engine
  always_comb begin
    case (transfer_addr[7:2])
      6'd0: register_read = ID_VALUE;
      6'd1: register_read = {29'd0, irq_sync, core_reset, busy_sync};
      6'd2: register_read = {30'd0, irq_enable};
      default: register_read = '0;
    endcase
  end

  assign read_done = state == READ && engine_known;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      hrdata <= '0;
    end else if (read_done) begin
      hrdata <= register_read;
    end else if (request_done && !transfer_write) begin
      hrdata <= xrdata;
    end
  end

  // Write the hclk registers
  assign register_write = state == WRITE && hready && transfer_lanes[0];
  assign status_write = register_write && transfer_addr[7:2] == 6'd1;
  assign enable_write = register_write && transfer_addr[7:2] == 6'd2;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      busy_seen <= 1'b0;
      core_reset <= 1'b0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      busy_seen <= busy_sync;
      if (busy_sync && !busy_seen) begin
        core_reset <= 1'b1;
      end else if (status_write && hwdata[1]) begin
        core_reset <= 1'b0;
      end
      if (enable_write) begin
        irq_enable <= hwdata[1:0];
      end
      irq <= (core_reset & irq_enable[0]) | (irq_sync & irq_enable[1]);
    end
  end

  // Drive the register crossing
  // A request cut short by an engine reset is lowered only once the
  // acknowledge reads low, so that a stale acknowledge is never taken for the
  // next request. A request starts only while hready is low. hready high in a
  // wait state means that a bus reset has ended the data phase, and the
  // transfer captured at that edge is not the one being served.
  assign request_start = state == ENGINE && transfer_valid && !hready && engine_known && !busy_sync && !xreq && !ack_sync;
  assign request_drop = !ack_sync && (abandoned || (state == ENGINE && busy_sync));

  always_ff @(posedge hclk) begin
    if (hrst) begin
      xreq <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (request_start) begin
        xreq <= 1'b1;
      end else if (request_done || request_drop) begin
        xreq <= 1'b0;
      end
      if (state == ENGINE && busy_sync && xreq && ack_sync) begin
        abandoned <= 1'b1;
      end else if (!ack_sync) begin
        abandoned <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (request_start) begin
      xaddr <= transfer_addr;
      xwrite <= transfer_write;
      xstrb <= transfer_lanes;
      xwdata <= hwdata;
    end
  end

endmodule
