// Lyndon-IRE top

module ire #(
  parameter int LANES   = 8,
  parameter int CREDITS = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pkt,
  input  logic         rst_pkt_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         in_valid,
  output logic         in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  in_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] in_payload,

  output logic         eg_valid,
  output logic [63:0]  eg_header,
  output logic [255:0] eg_payload,
  input  logic         eg_credit,

  input  logic         tick_us,

  input  logic [271:0] pt_in,
  output logic [271:0] pt_out,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 8 or 4");
  end

  logic rst_core;
  logic rst_pkt;
  logic hrst;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // Synchronize the resets
  ire_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  ire_reset_sync u_pkt_reset (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .rst   (rst_pkt)
  );

  ire_reset_sync u_bus_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .rst   (hrst)
  );

  // Carry the pass-through bus
  ire_pass u_pass (
    .clk    (clk_pkt),
    .rst    (rst_pkt),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Serve the register port
  logic        xreq;
  logic [11:0] xaddr;
  logic        xwrite;
  logic [31:0] xwdata;
  logic [3:0]  xstrb;
  logic        xack;
  logic [31:0] xrdata;
  logic        core_busy;
  logic        core_irq;

  ire_ahb u_ahb (
    .hclk      (hclk),
    .hrst      (hrst),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .xreq      (xreq),
    .xaddr     (xaddr),
    .xwrite    (xwrite),
    .xwdata    (xwdata),
    .xstrb     (xstrb),
    .xack      (xack),
    .xrdata    (xrdata),
    .core_busy (core_busy),
    .core_irq  (core_irq)
  );

  // Engine signals
  logic             sweeping;
  logic [6:0]       sweep_index;
  logic [13:0]      timeout;
  logic [13:0]      time_us;

  logic             table_request;
  logic             table_write;
  logic [5:0]       table_index;
  logic [27:0]      table_data;
  logic [27:0]      group_entry;

  logic             starve;
  logic             expire_valid;
  logic [8:0]       expire_slot;
  logic             expire_issue;
  logic [3:0]       scan_read;
  logic [3:0][6:0]  scan_address;
  logic [3:0][63:0] bank_data;

  logic             issue;
  logic [8:0]       issue_slot;
  logic [3:0]       claim;
  logic             issue_group_read;
  logic [5:0]       issue_group;

  logic             r_valid;
  logic             r_expire;
  logic             r_kind;
  logic [2:0]       r_op;
  logic [5:0]       r_group;
  logic [8:0]       r_slot;
  logic [3:0]       r_child;
  logic [255:0]     r_payload;

  logic             u_beat;
  logic [8:0]       u_slot;
  logic [2:0]       u_lane_op;
  logic             u_load;
  logic             u_read;
  logic             u_write;
  logic             u_send;
  logic [34:0]      u_header;

  logic             w_send;
  logic [34:0]      w_header;
  logic [255:0]     w_payload;

  logic             grant;
  logic             sent_up;
  logic             sent_down;
  logic [4:0]       credits;

  logic             event_unsent;
  logic             event_accept;
  logic             event_drop;
  logic [2:0]       event_class;
  logic             event_expire;
  logic             event_free;

  // Issue beats and expire operations
  ire_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .sweeping         (sweeping),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_header        (in_header[22:0]),
    .in_payload       (in_payload),
    .table_request    (table_request),
    .starve           (starve),
    .expire_valid     (expire_valid),
    .expire_slot      (expire_slot),
    .expire_issue     (expire_issue),
    .release_unsent   (event_unsent),
    .release_granted  (grant),
    .issue            (issue),
    .issue_slot       (issue_slot),
    .claim            (claim),
    .issue_group_read (issue_group_read),
    .issue_group      (issue_group),
    .r_valid          (r_valid),
    .r_expire         (r_expire),
    .r_kind           (r_kind),
    .r_op             (r_op),
    .r_group          (r_group),
    .r_slot           (r_slot),
    .r_child          (r_child),
    .r_payload        (r_payload)
  );

  ire_timeout u_timeout (
    .clk          (clk_core),
    .rst          (rst_core),
    .sweeping     (sweeping),
    .tick_us      (tick_us),
    .timeout      (timeout),
    .time_us      (time_us),
    .claim        (claim),
    .scan_read    (scan_read),
    .scan_address (scan_address),
    .bank_data    (bank_data),
    .starve       (starve),
    .expire_valid (expire_valid),
    .expire_slot  (expire_slot),
    .expire_issue (expire_issue)
  );

  ire_group_table u_group_table (
    .clk              (clk_core),
    .rst              (rst_core),
    .sweeping         (sweeping),
    .sweep_index      (sweep_index),
    .issue_group_read (issue_group_read),
    .issue_group      (issue_group),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_data       (table_data),
    .group_entry      (group_entry)
  );

  // Read and update the slot state
  ire_slot_table u_slot_table (
    .clk          (clk_core),
    .rst          (rst_core),
    .sweeping     (sweeping),
    .sweep_index  (sweep_index),
    .issue        (issue),
    .issue_slot   (issue_slot),
    .claim        (claim),
    .scan_read    (scan_read),
    .scan_address (scan_address),
    .bank_data    (bank_data),
    .r_valid      (r_valid),
    .r_expire     (r_expire),
    .r_kind       (r_kind),
    .r_op         (r_op),
    .r_group      (r_group),
    .r_slot       (r_slot),
    .r_child      (r_child),
    .group_entry  (group_entry),
    .time_us      (time_us),
    .timeout      (timeout),
    .u_beat       (u_beat),
    .u_slot       (u_slot),
    .u_lane_op    (u_lane_op),
    .u_load       (u_load),
    .u_read       (u_read),
    .u_write      (u_write),
    .u_send       (u_send),
    .u_header     (u_header),
    .event_unsent (event_unsent),
    .event_accept (event_accept),
    .event_drop   (event_drop),
    .event_class  (event_class),
    .event_expire (event_expire),
    .event_free   (event_free)
  );

  // Reduce the segments
  ire_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .r_valid   (r_valid),
    .r_expire  (r_expire),
    .r_kind    (r_kind),
    .r_slot    (r_slot),
    .r_payload (r_payload),
    .u_beat    (u_beat),
    .u_slot    (u_slot),
    .u_lane_op (u_lane_op),
    .u_load    (u_load),
    .u_read    (u_read),
    .u_write   (u_write),
    .u_send    (u_send),
    .u_header  (u_header),
    .w_send    (w_send),
    .w_header  (w_header),
    .w_payload (w_payload)
  );

  // Merge onto the egress
  ire_merge #(
    .CREDITS (CREDITS)
  ) u_merge (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .w_send     (w_send),
    .w_header   (w_header),
    .w_payload  (w_payload),
    .eg_credit  (eg_credit),
    .eg_valid   (eg_valid),
    .eg_header  (eg_header),
    .eg_payload (eg_payload),
    .grant      (grant),
    .sent_up    (sent_up),
    .sent_down  (sent_down),
    .credits    (credits)
  );

  // Keep the engine registers
  ire_regs u_regs (
    .clk             (clk_core),
    .rst             (rst_core),
    .xreq            (xreq),
    .xaddr           (xaddr),
    .xwrite          (xwrite),
    .xwdata          (xwdata),
    .xstrb           (xstrb),
    .xack            (xack),
    .xrdata          (xrdata),
    .core_busy       (core_busy),
    .core_irq        (core_irq),
    .sweeping        (sweeping),
    .timeout         (timeout),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_data      (table_data),
    .group_entry     (group_entry),
    .credits         (credits),
    .time_us         (time_us),
    .event_accept    (event_accept),
    .event_drop      (event_drop),
    .event_class     (event_class),
    .event_expire    (event_expire),
    .event_free      (event_free),
    .event_sent_up   (sent_up),
    .event_sent_down (sent_down)
  );

endmodule
