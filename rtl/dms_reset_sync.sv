// Reset synchroniser

module dms_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  // Block the raw reset in test mode so that the tester alone controls the flops.
  logic clear_n;

  assign clear_n = rst_n | test_mode;

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Hold the reset released in test mode
  assign rst_n_sync = stage_last | test_mode;

endmodule
