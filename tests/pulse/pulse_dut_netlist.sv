// Clock controllers from the final netlist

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

  // Each root is taken at the clock pin of its domain's reset synchroniser,
  // behind the whole clock tree path from the controller.
  dms_home_clock_cone u_cone (
    .cclk               (cclk),
    .lclk               (lclk),
    .pclk               (pclk),
    .tck                (tck),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cclk_rst_n         (cclk_rst_n),
    .lclk_rst_n         (lclk_rst_n),
    .pclk_rst_n         (pclk_rst_n),
    .observe_cclk       (core_cclk),
    .observe_lclk       (core_lclk),
    .observe_pclk       (core_pclk),
    .observe_cclk_reset (cclk_rst_n_sync),
    .observe_lclk_reset (lclk_rst_n_sync),
    .observe_pclk_reset (pclk_rst_n_sync)
  );

endmodule
