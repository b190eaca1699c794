// On-chip clock controller

module dms_occ (
  input  logic fast_clk,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // Decode the modes
  logic shift;
  logic capture_n;

  assign shift = test_mode & scan_en;
  assign capture_n = test_mode & ~scan_en;

  // Record on a falling tck edge that the tck gate is closed. The flop is set at
  // once while scan_en is high, so the gate reopens for the first shift pulse.
  logic shift_set_n;
  logic tck_open;
  logic tck_stopped;

  assign shift_set_n = ~shift;

  always_ff @(negedge tck or negedge shift_set_n) begin
    if (!shift_set_n) begin
      tck_open <= 1'b1;
    end else begin
      tck_open <= scan_en;
    end
  end

  assign tck_stopped = ~tck_open;

  // Close the tck gate as soon as scan_en falls. Its latch takes the enable while
  // tck is low, so a pulse in progress always completes.
  logic tck_enable;

  assign tck_enable = tck_open & shift;

  // Synchronise the stop into the fast clock
  logic stopped_first;
  logic stopped_last;

  always_ff @(posedge fast_clk or negedge capture_n) begin
    if (!capture_n) begin
      stopped_first <= 1'b0;
      stopped_last <= 1'b0;
    end else begin
      stopped_first <= tck_stopped;
      stopped_last <= stopped_first;
    end
  end

  // Count the launch and capture pulses
  logic launch_issued;
  logic capture_issued;

  always_ff @(posedge fast_clk or negedge capture_n) begin
    if (!capture_n) begin
      launch_issued <= 1'b0;
      capture_issued <= 1'b0;
    end else begin
      launch_issued <= stopped_last;
      capture_issued <= launch_issued;
    end
  end

  // Open the fast gate for exactly two rising edges. The enable flop is set in
  // functional mode, because OpenSTA passes no rising edge through a clock gate
  // whose enable case analysis reduces to 1. Outside capture the cleared
  // stopped_last closes the gate at once, whatever the flop holds.
  logic func_set_n;
  logic fast_enable;
  logic fast_gate_enable;

  assign func_set_n = test_mode;

  always_ff @(posedge fast_clk or negedge func_set_n) begin
    if (!func_set_n) begin
      fast_enable <= 1'b1;
    end else begin
      fast_enable <= stopped_last & ~capture_issued;
    end
  end

  assign fast_gate_enable = fast_enable & (stopped_last | ~test_mode);

  // Gate both clocks and merge them
  logic fast_gated;
  logic tck_gated;

  dms_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  dms_clock_gate u_tck_gate (
    .clk         (tck),
    .enable      (tck_enable),
    .test_enable (1'b0),
    .gated_clk   (tck_gated)
  );

  dms_clock_or u_merge (
    .clk_a   (fast_gated),
    .clk_b   (tck_gated),
    .clk_out (clk_out)
  );

endmodule
