// Engine registers and counters

module ire_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        xreq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] xaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        xwrite,
  input  logic [31:0] xwdata,
  input  logic [3:0]  xstrb,
  output logic        xack,
  output logic [31:0] xrdata,
  output logic        core_busy,
  output logic        core_irq,

  input  logic        sweeping,
  output logic [13:0] timeout,

  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [27:0] table_data,
  input  logic [27:0] group_entry,

  input  logic [4:0]  credits,
  input  logic [13:0] time_us,

  input  logic        event_accept,
  input  logic        event_drop,
  input  logic [2:0]  event_class,
  input  logic        event_expire,
  input  logic        event_free,
  input  logic        event_sent_up,
  input  logic        event_sent_down
);

  // Word addresses
  localparam logic [9:0] TIMEOUT       = 10'h040;
  localparam logic [9:0] GROUP_DATA    = 10'h041;
  localparam logic [9:0] GROUP_CMD     = 10'h042;
  localparam logic [9:0] GROUP_READ    = 10'h043;
  localparam logic [9:0] INT_STATUS    = 10'h044;
  localparam logic [9:0] INT_ENABLE    = 10'h045;
  localparam logic [9:0] CREDIT        = 10'h046;
  localparam logic [9:0] TIME          = 10'h047;
  localparam logic [9:0] DROP_GROUP    = 10'h048;
  localparam logic [9:0] DROP_CHILD    = 10'h049;
  localparam logic [9:0] DROP_REPEAT   = 10'h04A;
  localparam logic [9:0] DROP_OP       = 10'h04B;
  localparam logic [9:0] DROP_RELEASE  = 10'h04C;
  localparam logic [9:0] DROP_EXPIRED  = 10'h04D;
  localparam logic [9:0] DROP_MISMATCH = 10'h04E;
  localparam logic [9:0] ACCEPTED      = 10'h050;
  localparam logic [9:0] SENT_UP       = 10'h051;
  localparam logic [9:0] SENT_DOWN     = 10'h052;
  localparam logic [9:0] EXPIRED       = 10'h053;
  localparam logic [9:0] FREED         = 10'h054;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    READBACK,
    ANSWER
  } state_t;

  state_t      state;
  logic        request;
  logic        serve;
  logic        write;
  logic [9:0]  word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] merged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_value;

  logic        command_write;
  logic [5:0]  command_index;
  logic [27:0] group_read;
  logic [1:0]  int_status;
  logic [1:0]  int_enable;
  logic [1:0]  int_clear;

  logic [6:0][31:0] drop_count;
  logic [31:0] accepted_count;
  logic [31:0] sent_up_count;
  logic [31:0] sent_down_count;
  logic [31:0] expired_count;
  logic [31:0] freed_count;

  // Merge the written byte lanes
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return value;
  endfunction

  // Synchronize the request
  ire_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (xreq),
    .q   (request)
  );

  // The bundle is held while the request is high, so it is read directly.
  assign serve = state == IDLE && request && !xack && !core_busy;
  assign write = serve & xwrite;
  assign word  = xaddr[11:2];

  always_comb begin
    case (word)
      TIMEOUT:    merged = merge({18'd0, timeout}, xwdata, xstrb);
      GROUP_DATA: merged = merge({4'd0, table_data}, xwdata, xstrb);
      GROUP_CMD:  merged = merge({23'd0, command_write, 2'd0, command_index}, xwdata, xstrb);
      INT_ENABLE: merged = merge({30'd0, int_enable}, xwdata, xstrb);
      default:    merged = merge(32'd0, xwdata, xstrb);
    endcase
  end

  // Answer the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      xack  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (serve && xwrite && word == GROUP_CMD) begin
            state <= TABLE;
          end else if (serve) begin
            state <= ANSWER;
            xack  <= 1'b1;
          end
        end
        TABLE: begin
          state <= READBACK;
        end
        READBACK: begin
          state <= ANSWER;
          xack  <= 1'b1;
        end
        ANSWER: begin
          if (!request) begin
            state <= IDLE;
            xack  <= 1'b0;
          end
        end
      endcase
    end
  end

  assign table_request = state == TABLE;
  assign table_write   = command_write;
  assign table_index   = command_index;

  // Select the read data
  always_comb begin
    case (word)
      TIMEOUT:       read_value = {18'd0, timeout};
      GROUP_DATA:    read_value = {4'd0, table_data};
      GROUP_CMD:     read_value = {23'd0, command_write, 2'd0, command_index};
      GROUP_READ:    read_value = {4'd0, group_read};
      INT_STATUS:    read_value = {30'd0, int_status};
      INT_ENABLE:    read_value = {30'd0, int_enable};
      CREDIT:        read_value = {27'd0, credits};
      TIME:          read_value = {18'd0, time_us};
      DROP_GROUP:    read_value = drop_count[0];
      DROP_CHILD:    read_value = drop_count[1];
      DROP_REPEAT:   read_value = drop_count[2];
      DROP_OP:       read_value = drop_count[3];
      DROP_RELEASE:  read_value = drop_count[4];
      DROP_EXPIRED:  read_value = drop_count[5];
      DROP_MISMATCH: read_value = drop_count[6];
      ACCEPTED:      read_value = accepted_count;
      SENT_UP:       read_value = sent_up_count;
      SENT_DOWN:     read_value = sent_down_count;
      EXPIRED:       read_value = expired_count;
      FREED:         read_value = freed_count;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve && !xwrite) begin
      xrdata <= read_value;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      timeout       <= '0;
      table_data    <= '0;
      command_write <= 1'b0;
      command_index <= '0;
      int_enable    <= '0;
    end else if (write) begin
      case (word)
        TIMEOUT:    timeout <= merged[13:0];
        GROUP_DATA: table_data <= merged[27:0];
        GROUP_CMD: begin
          command_write <= merged[8];
          command_index <= merged[5:0];
        end
        INT_ENABLE: int_enable <= merged[1:0];
        default: begin
        end
      endcase
    end
  end

  // Capture the table read-back
  always_ff @(posedge clk) begin
    if (rst) begin
      group_read <= '0;
    end else if (state == READBACK && !table_write) begin
      group_read <= group_entry;
    end
  end

  // Set and clear the interrupt status
  // A bit set in the cycle of a clearing write stays set.
  assign int_clear = (write && word == INT_STATUS && xstrb[0]) ? xwdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_status <= '0;
      core_irq   <= 1'b0;
      core_busy  <= 1'b1;
    end else begin
      int_status <= (int_status & ~int_clear) | {event_drop, event_expire};
      core_irq   <= (int_status & int_enable) != 2'b00;
      core_busy  <= sweeping;
    end
  end

  // Count the events
  for (genvar index = 0; index < 7; index++) begin : g_drop
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_count[index] <= '0;
      end else if (event_drop && event_class == index) begin
        drop_count[index] <= drop_count[index] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count  <= '0;
      sent_up_count   <= '0;
      sent_down_count <= '0;
      expired_count   <= '0;
      freed_count     <= '0;
    end else begin
      accepted_count  <= accepted_count + {31'd0, event_accept};
      sent_up_count   <= sent_up_count + {31'd0, event_sent_up};
      sent_down_count <= sent_down_count + {31'd0, event_sent_down};
      expired_count   <= expired_count + {31'd0, event_expire};
      freed_count     <= freed_count + {31'd0, event_free};
    end
  end

  // Check the drop class
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(event_drop && event_class == 3'd7));

endmodule
