// Reset sequencer

module dms_reset (
  input  logic cclk,
  input  logic lclk,
  input  logic pclk,
  input  logic cclk_rst_n,
  input  logic lclk_rst_n,
  input  logic pclk_rst_n,
  input  logic test_mode,
  input  logic order_valid,
  output logic cclk_reset,
  output logic lclk_reset,
  output logic pclk_reset,
  output logic port_open,
  output logic cclk_running,
  output logic lclk_running
);

  // synchronise the raw resets
  logic cclk_rst_n_sync;
  logic lclk_rst_n_sync;
  logic pclk_rst_n_sync;

  dms_reset_sync u_sync_cclk (
    .clk        (cclk),
    .rst_n      (cclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cclk_rst_n_sync)
  );

  dms_reset_sync u_sync_lclk (
    .clk        (lclk),
    .rst_n      (lclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (lclk_rst_n_sync)
  );

  dms_reset_sync u_sync_pclk (
    .clk        (pclk),
    .rst_n      (pclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (pclk_rst_n_sync)
  );

  // Two plain flops follow each synchroniser, so that the reset that reaches
  // the logic leaves a flop without an asynchronous clear and is timed.
  logic [1:0] cclk_release;
  logic [1:0] lclk_release;
  logic [1:0] pclk_release;

  always_ff @(posedge cclk) begin
    cclk_release <= {cclk_release[0], cclk_rst_n_sync};
  end

  always_ff @(posedge lclk) begin
    lclk_release <= {lclk_release[0], lclk_rst_n_sync};
  end

  always_ff @(posedge pclk) begin
    pclk_release <= {pclk_release[0], pclk_rst_n_sync};
  end

  // bring the cclk state into lclk
  logic [2:0] cclk_state;
  logic [2:0] cclk_state_lclk;
  logic       cclk_request;
  logic       cclk_seen_running;
  logic       order_seen_valid;

  assign cclk_state = {order_valid, cclk_running, cclk_release[1]};

  dms_sync #(.WIDTH(3)) u_sync_to_lclk (
    .clk   (lclk),
    .reset (1'b0),
    .d     (cclk_state),
    .q     (cclk_state_lclk)
  );

  assign cclk_request = ~cclk_state_lclk[0];
  assign cclk_seen_running = cclk_state_lclk[1];
  assign order_seen_valid = cclk_state_lclk[2];

  // A reset request from either domain closes the ports on an lclk edge and
  // then asks for the cclk datapath reset. The lclk datapath is reset only once
  // the cclk datapath is seen in reset, so that FIFO pointers cleared by one
  // reset are seen by the other side only behind the closed ports. Both stay in
  // reset until the request has ended, and then the lclk datapath leaves first.
  logic any_request;
  logic closing;
  logic cclk_release_request;
  logic lclk_release_datapath;

  assign any_request = ~lclk_release[1] | cclk_request;

  always_ff @(posedge lclk) begin
    closing <= any_request & port_open;
    cclk_release_request <= ~closing & (~any_request | port_open) & (cclk_release_request | (~lclk_release_datapath & ~any_request));
    lclk_release_datapath <= cclk_release_request | cclk_seen_running | (~any_request & ~lclk_release_datapath);
    port_open <= ~any_request & ~closing & cclk_release_request & lclk_release_datapath & (port_open | (cclk_seen_running & order_seen_valid));
  end

  // cclk datapath follows the request from lclk
  logic cclk_release_seen;
  logic cclk_release_datapath;

  dms_sync #(.WIDTH(1)) u_sync_to_cclk (
    .clk   (cclk),
    .reset (1'b0),
    .d     (cclk_release_request),
    .q     (cclk_release_seen)
  );

  always_ff @(posedge cclk) begin
    cclk_release_datapath <= cclk_release_seen;
  end

  // hold every reset inactive in test mode
  assign lclk_reset = ~lclk_release_datapath & ~test_mode;
  assign cclk_reset = ~cclk_release_datapath & ~test_mode;
  assign pclk_reset = ~pclk_release[1] & ~test_mode;

  assign lclk_running = lclk_release_datapath;
  assign cclk_running = cclk_release_datapath;

endmodule
