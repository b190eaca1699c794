// Clock controllers from the RTL

module pulse_dut (
  input  logic cclk,
  input  logic lclk,
  input  logic pclk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  input  logic cclk_rst_n,
  input  logic lclk_rst_n,
  input  logic pclk_rst_n,
  output logic core_cclk,
  output logic core_lclk,
  output logic core_pclk,
  output logic cclk_rst_n_sync,
  output logic lclk_rst_n_sync,
  output logic pclk_rst_n_sync
);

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

  dms_reset_sync u_cclk_reset (
    .clk        (core_cclk),
    .rst_n      (cclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cclk_rst_n_sync)
  );

  dms_reset_sync u_lclk_reset (
    .clk        (core_lclk),
    .rst_n      (lclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (lclk_rst_n_sync)
  );

  dms_reset_sync u_pclk_reset (
    .clk        (core_pclk),
    .rst_n      (pclk_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (pclk_rst_n_sync)
  );

endmodule
