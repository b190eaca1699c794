// Design-memory home node

module dms_home
  import dms_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 36,
  parameter bit WINDOW_ADDRESS_ORDER = ADDRESS_ORDER_DEFAULT
) (
  // link port 0
  input  logic         link0_req_valid,
  input  logic [127:0] link0_req_flit,
  output logic         link0_req_ready,
  output logic         link0_rsp_valid,
  output logic [127:0] link0_rsp_flit,
  input  logic         link0_rsp_ready,

  // link port 1
  input  logic         link1_req_valid,
  input  logic [127:0] link1_req_flit,
  output logic         link1_req_ready,
  output logic         link1_rsp_valid,
  output logic [127:0] link1_rsp_flit,
  input  logic         link1_rsp_ready,

  // link port 2
  input  logic         link2_req_valid,
  input  logic [127:0] link2_req_flit,
  output logic         link2_req_ready,
  output logic         link2_rsp_valid,
  output logic [127:0] link2_rsp_flit,
  input  logic         link2_rsp_ready,

  // link port 3
  input  logic         link3_req_valid,
  input  logic [127:0] link3_req_flit,
  output logic         link3_req_ready,
  output logic         link3_rsp_valid,
  output logic [127:0] link3_rsp_flit,
  input  logic         link3_rsp_ready,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // clocks and resets
  input  logic         cclk,
  input  logic         lclk,
  input  logic         pclk,
  input  logic         tck,
  input  logic         cclk_rst_n,
  input  logic         lclk_rst_n,
  input  logic         pclk_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // link ports as arrays
  logic [PORTS-1:0]                link_req_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] link_req_flit;
  logic [PORTS-1:0]                link_req_ready;
  logic [PORTS-1:0]                link_rsp_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] link_rsp_flit;
  logic [PORTS-1:0]                link_rsp_ready;

  assign link_req_valid = {link3_req_valid, link2_req_valid, link1_req_valid, link0_req_valid};
  assign link_req_flit = {link3_req_flit, link2_req_flit, link1_req_flit, link0_req_flit};
  assign link_rsp_ready = {link3_rsp_ready, link2_rsp_ready, link1_rsp_ready, link0_rsp_ready};
  assign {link3_req_ready, link2_req_ready, link1_req_ready, link0_req_ready} = link_req_ready;
  assign {link3_rsp_valid, link2_rsp_valid, link1_rsp_valid, link0_rsp_valid} = link_rsp_valid;
  assign {link3_rsp_flit, link2_rsp_flit, link1_rsp_flit, link0_rsp_flit} = link_rsp_flit;

  // clock controllers
  logic core_cclk;
  logic core_lclk;
  logic core_pclk;

  dms_occ u_occ_cclk (
    .fast_clk  (cclk),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_cclk)
  );

  dms_occ u_occ_lclk (
    .fast_clk  (lclk),
    .tck       (tck),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_lclk)
  );

  dms_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (tck),
    .select_test (test_mode),
    .clk_out     (core_pclk)
  );

  // resets
  logic cclk_reset;
  logic lclk_reset;
  logic pclk_reset;
  logic port_open;
  logic cclk_running;
  logic lclk_running;
  logic order_valid;

  dms_reset u_reset (
    .cclk         (core_cclk),
    .lclk         (core_lclk),
    .pclk         (core_pclk),
    .cclk_rst_n   (cclk_rst_n),
    .lclk_rst_n   (lclk_rst_n),
    .pclk_rst_n   (pclk_rst_n),
    .test_mode    (test_mode),
    .order_valid  (order_valid),
    .cclk_reset   (cclk_reset),
    .lclk_reset   (lclk_reset),
    .pclk_reset   (pclk_reset),
    .port_open    (port_open),
    .cclk_running (cclk_running),
    .lclk_running (lclk_running)
  );

  // ingress
  logic [PORTS-1:0]                 request_valid;
  logic [PORTS-1:0][1:0]            request_opcode;
  logic [PORTS-1:0]                 request_last;
  logic [PORTS-1:0][STAMP_BITS-1:0] request_stamp;
  logic [PORTS-1:0][ADDR_BITS-1:0]  request_addr;
  logic [PORTS-1:0][DATA_BITS-1:0]  request_data;
  logic [PORTS-1:0]                 request_take;

  for (genvar port = 0; port < PORTS; port++) begin : g_ingress
    dms_ingress #(.PORT(port)) u_ingress (
      .lclk       (core_lclk),
      .lclk_reset (lclk_reset),
      .port_open  (port_open),
      .req_valid  (link_req_valid[port]),
      .req_flit   (link_req_flit[port]),
      .req_ready  (link_req_ready[port]),
      .cclk       (core_cclk),
      .cclk_reset (cclk_reset),
      .out_valid  (request_valid[port]),
      .out_opcode (request_opcode[port]),
      .out_last   (request_last[port]),
      .out_stamp  (request_stamp[port]),
      .out_addr   (request_addr[port]),
      .out_data   (request_data[port]),
      .out_take   (request_take[port])
    );
  end

  // window and scheduler
  logic [7:0] priority_order;

  logic [WINDOW_ENTRIES-1:0][ADDR_BITS-1:0]  entry_addr;
  logic [WINDOW_ENTRIES-1:0]                 entry_read_ready;
  logic [WINDOW_ENTRIES-1:0]                 entry_write_ready;
  logic [WINDOW_ENTRIES-1:0]                 entry_speculative;
  logic [WINDOW_ENTRIES-1:0]                 entry_oldest_read;
  logic [WINDOW_ENTRIES-1:0]                 entry_oldest_write;
  logic [WINDOW_ENTRIES-1:0][PORTS-1:0]      entry_reply_mask;
  logic [WINDOW_ENTRIES-1:0][1:0]            entry_tag;
  logic [WINDOW_ENTRIES-1:0][DATA_BITS-1:0]  entry_wdata;
  logic [STAMP_BITS-1:0]                     oldest_cycle;
  logic [WINDOW_ENTRIES-1:0]                 grant_read;
  logic [WINDOW_ENTRIES-1:0]                 grant_write;
  logic [PORTS-1:0][PORTS-1:0]               grant_mask;

  logic [2:0] event_reads_merged;
  logic [2:0] event_writes_dropped;
  logic [2:0] event_stamp_mismatch;
  logic [2:0] event_bad_opcode;
  logic       event_split;
  logic [1:0] event_cycles_closed;
  logic [2:0] event_reads_issued;
  logic [2:0] event_writes_issued;

  dms_window #(
    .ENTRIES       (WINDOW_ENTRIES),
    .ADDRESS_ORDER (WINDOW_ADDRESS_ORDER)
  ) u_window (
    .cclk                 (core_cclk),
    .cclk_reset           (cclk_reset),
    .in_valid             (request_valid),
    .in_opcode            (request_opcode),
    .in_last              (request_last),
    .in_stamp             (request_stamp),
    .in_addr              (request_addr),
    .in_data              (request_data),
    .in_take              (request_take),
    .priority_order       (priority_order),
    .order_valid          (order_valid),
    .entry_addr           (entry_addr),
    .entry_read_ready     (entry_read_ready),
    .entry_write_ready    (entry_write_ready),
    .entry_speculative    (entry_speculative),
    .entry_oldest_read    (entry_oldest_read),
    .entry_oldest_write   (entry_oldest_write),
    .entry_reply_mask     (entry_reply_mask),
    .entry_tag            (entry_tag),
    .entry_wdata          (entry_wdata),
    .oldest_cycle         (oldest_cycle),
    .grant_read           (grant_read),
    .grant_write          (grant_write),
    .grant_mask           (grant_mask),
    .event_reads_merged   (event_reads_merged),
    .event_writes_dropped (event_writes_dropped),
    .event_stamp_mismatch (event_stamp_mismatch),
    .event_bad_opcode     (event_bad_opcode),
    .event_split          (event_split),
    .event_cycles_closed  (event_cycles_closed)
  );

  logic [PORTS-1:0]                 issue_valid;
  logic [PORTS-1:0]                 issue_write;
  logic [PORTS-1:0][BANK_BITS-1:0]  issue_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]   issue_row;
  logic [PORTS-1:0][DATA_BITS-1:0]  issue_wdata;
  logic [PORTS-1:0][PORTS-1:0]      issue_mask;
  logic [PORTS-1:0][ADDR_BITS-1:0]  issue_addr;
  logic [PORTS-1:0][STAMP_BITS-1:0] issue_cycle;
  logic [PORTS-1:0][BANKS-1:0]      issue_select;
  logic [BANKS-1:0]                 issue_bank_valid;
  logic [BANKS-1:0]                 issue_bank_write;
  logic [PORTS-1:0][4:0]            egress_read_count;

  dms_scheduler #(.ENTRIES(WINDOW_ENTRIES)) u_scheduler (
    .cclk                (core_cclk),
    .cclk_reset          (cclk_reset),
    .entry_addr          (entry_addr),
    .entry_read_ready    (entry_read_ready),
    .entry_write_ready   (entry_write_ready),
    .entry_speculative   (entry_speculative),
    .entry_oldest_read   (entry_oldest_read),
    .entry_oldest_write  (entry_oldest_write),
    .entry_reply_mask    (entry_reply_mask),
    .entry_tag           (entry_tag),
    .entry_wdata         (entry_wdata),
    .oldest_cycle        (oldest_cycle),
    .grant_read          (grant_read),
    .grant_write         (grant_write),
    .grant_mask          (grant_mask),
    .egress_read_count   (egress_read_count),
    .issue_valid         (issue_valid),
    .issue_write         (issue_write),
    .issue_bank          (issue_bank),
    .issue_row           (issue_row),
    .issue_wdata         (issue_wdata),
    .issue_mask          (issue_mask),
    .issue_addr          (issue_addr),
    .issue_cycle         (issue_cycle),
    .issue_select        (issue_select),
    .issue_bank_valid    (issue_bank_valid),
    .issue_bank_write    (issue_bank_write),
    .event_reads_issued  (event_reads_issued),
    .event_writes_issued (event_writes_issued)
  );

  // request crossbar and banks
  logic [BANKS-1:0]                bank_valid;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_wdata;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_rdata;

  dms_xbar_req u_xbar_req (
    .cclk             (core_cclk),
    .cclk_reset       (cclk_reset),
    .issue_valid      (issue_valid),
    .issue_write      (issue_write),
    .issue_bank       (issue_bank),
    .issue_row        (issue_row),
    .issue_wdata      (issue_wdata),
    .issue_select     (issue_select),
    .issue_bank_valid (issue_bank_valid),
    .issue_bank_write (issue_bank_write),
    .bank_valid       (bank_valid),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_wdata       (bank_wdata)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dms_bank u_bank (
      .cclk       (core_cclk),
      .cclk_reset (cclk_reset),
      .in_valid   (bank_valid[bank]),
      .in_write   (bank_write[bank]),
      .in_row     (bank_row[bank]),
      .in_wdata   (bank_wdata[bank]),
      .rdata      (bank_rdata[bank])
    );
  end

  // return crossbar
  logic [PORTS-1:0]                 return_valid;
  logic [PORTS-1:0][PORTS-1:0]      return_mask;
  logic [PORTS-1:0][ADDR_BITS-1:0]  return_addr;
  logic [PORTS-1:0][STAMP_BITS-1:0] return_cycle;
  logic [PORTS-1:0][DATA_BITS-1:0]  return_data;

  dms_xbar_rsp u_xbar_rsp (
    .cclk         (core_cclk),
    .cclk_reset   (cclk_reset),
    .issue_valid  (issue_valid),
    .issue_write  (issue_write),
    .issue_bank   (issue_bank),
    .issue_mask   (issue_mask),
    .issue_addr   (issue_addr),
    .issue_cycle  (issue_cycle),
    .bank_rdata   (bank_rdata),
    .return_valid (return_valid),
    .return_mask  (return_mask),
    .return_addr  (return_addr),
    .return_cycle (return_cycle),
    .return_data  (return_data)
  );

  // reply builders and egress
  logic [PORTS-1:0]                reply_valid;
  logic [PORTS-1:0][FLIT_BITS-1:0] reply_flit;

  for (genvar port = 0; port < PORTS; port++) begin : g_reply
    dms_reply #(.PORT(port)) u_reply (
      .cclk         (core_cclk),
      .cclk_reset   (cclk_reset),
      .return_valid (return_valid),
      .return_mask  (return_mask),
      .return_addr  (return_addr),
      .return_cycle (return_cycle),
      .return_data  (return_data),
      .reply_valid  (reply_valid[port]),
      .reply_flit   (reply_flit[port])
    );

    dms_egress #(.PORT(port)) u_egress (
      .cclk        (core_cclk),
      .cclk_reset  (cclk_reset),
      .wr_valid    (reply_valid[port]),
      .wr_flit     (reply_flit[port]),
      .read_count  (egress_read_count[port]),
      .lclk        (core_lclk),
      .lclk_reset  (lclk_reset),
      .port_open   (port_open),
      .rsp_valid   (link_rsp_valid[port]),
      .rsp_flit    (link_rsp_flit[port]),
      .rsp_ready   (link_rsp_ready[port])
    );
  end

  // register file
  dms_apb u_apb (
    .pclk                 (core_pclk),
    .pclk_reset           (pclk_reset),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .cclk                 (core_cclk),
    .cclk_reset           (cclk_reset),
    .cclk_running         (cclk_running),
    .lclk_running         (lclk_running),
    .priority_order       (priority_order),
    .order_valid          (order_valid),
    .event_reads_issued   (event_reads_issued),
    .event_writes_issued  (event_writes_issued),
    .event_reads_merged   (event_reads_merged),
    .event_writes_dropped (event_writes_dropped),
    .event_stamp_mismatch (event_stamp_mismatch),
    .event_split          (event_split),
    .event_cycles_closed  (event_cycles_closed),
    .event_bad_opcode     (event_bad_opcode)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
