// Static clock mux

module dms_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Keep each gate enable in a flop that the select sets, and AND it with the
  // select. OpenSTA passes no rising edge through a clock gate whose enable case
  // analysis ties to 1, and it never reduces a flop output to a constant.
  logic func_set_n;
  logic func_enable;
  logic func_gate_enable;

  assign func_set_n = select_test;

  always_ff @(posedge clk_func or negedge func_set_n) begin
    if (!func_set_n) begin
      func_enable <= 1'b1;
    end else begin
      func_enable <= 1'b0;
    end
  end

  assign func_gate_enable = func_enable & ~select_test;

  logic test_set_n;
  logic test_enable;
  logic test_gate_enable;

  assign test_set_n = ~select_test;

  always_ff @(posedge clk_test or negedge test_set_n) begin
    if (!test_set_n) begin
      test_enable <= 1'b1;
    end else begin
      test_enable <= 1'b0;
    end
  end

  assign test_gate_enable = test_enable & select_test;

  // Gate both clocks and merge them
  logic func_gated;
  logic test_gated;

  dms_clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (func_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  dms_clock_gate u_test_gate (
    .clk         (clk_test),
    .enable      (test_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (test_gated)
  );

  dms_clock_or u_merge (
    .clk_a   (func_gated),
    .clk_b   (test_gated),
    .clk_out (clk_out)
  );

endmodule
