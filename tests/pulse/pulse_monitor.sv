// Clock root pulse monitor

`timescale 1ns/10fs

module pulse_monitor #(
  parameter string NAME = "root",
  parameter real   PERIOD_A = 1.0,
  parameter real   PERIOD_B = 10.0,
  parameter int    WINDOW_SOURCE = 1
) (
  input logic active,
  input logic root,
  input logic source_a,
  input logic source_b,
  input logic functional,
  input logic shift,
  input logic window
);

  localparam real TOLERANCE = 1.0e-4;
  localparam int  PRINT_LIMIT = 20;

  real a_rise = -1.0;
  real a_fall = -1.0;
  real b_rise = -1.0;
  real b_fall = -1.0;
  real root_rise = -1.0;
  real root_fall = -1.0;
  real previous_period = 0.0;

  int window_rises = 0;
  int shift_rises = 0;
  int functional_rises = 0;
  int pulses = 0;
  int errors = 0;

  // mode at the latest rising edge: 0 functional, 1 shift, 2 capture window
  int rise_mode = 0;

  // Record source edges
  always @(source_a) begin
    if (source_a === 1'b1) begin
      a_rise = $realtime;
    end else if (source_a === 1'b0) begin
      a_fall = $realtime;
    end
  end

  always @(source_b) begin
    if (source_b === 1'b1) begin
      b_rise = $realtime;
    end else if (source_b === 1'b0) begin
      b_fall = $realtime;
    end
  end

  task automatic report(input string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %s at %0.5f ns: %s", NAME, $realtime, text);
    end
  endtask

  function automatic bit same(input real x, input real y);
    return (x - y < TOLERANCE) && (y - x < TOLERANCE);
  endfunction

  // Flag unknown levels at the root
  always @(root) begin
    if (active && root !== 1'b0 && root !== 1'b1) begin
      report("root is unknown");
    end
  end

  // Count rising edges by mode
  always @(posedge root) begin
    root_rise = $realtime;
    if (!active) begin
      rise_mode = 0;
    end else if (window) begin
      window_rises++;
      rise_mode = 2;
    end else if (shift) begin
      shift_rises++;
      rise_mode = 1;
    end else begin
      functional_rises++;
      rise_mode = 0;
    end
  end

  // Match each pulse to one whole source pulse
  always @(negedge root) begin : classify
    real fall_time;
    real width;
    real low;
    real period;
    int source;

    fall_time = $realtime;
    if (!active) begin
      disable classify;
    end

    // Wait 10 fs so that the source edges of this time step are recorded
    #0.00001;

    source = 0;
    if (same(a_rise, root_rise) && same(a_fall, fall_time)) begin
      source = 1;
    end else if (same(b_rise, root_rise) && same(b_fall, fall_time)) begin
      source = 2;
    end

    pulses++;
    width = fall_time - root_rise;
    if (source == 0) begin
      report($sformatf("pulse %0.4f..%0.4f ns matches no whole source pulse (truncated or merged)", root_rise, fall_time));
      period = PERIOD_A < PERIOD_B ? PERIOD_A : PERIOD_B;
    end else begin
      period = source == 1 ? PERIOD_A : PERIOD_B;
    end

    if (width < 0.45 * period || width > 0.55 * period) begin
      report($sformatf("high time %0.4f ns against a source period of %0.3f ns", width, period));
    end

    if (root_fall >= 0.0) begin
      low = root_rise - root_fall;
      if (low < 0.45 * (period < previous_period ? period : previous_period)) begin
        report($sformatf("low time %0.4f ns before the pulse at %0.4f ns", low, root_rise));
      end
    end

    if (source != 0) begin
      if (rise_mode == 2 && source != WINDOW_SOURCE) begin
        report("capture window pulse from the wrong source");
      end
      if (rise_mode == 1 && source != 2) begin
        report("shift pulse not from tck");
      end
      if (rise_mode == 0 && source != 1) begin
        report("functional pulse not from the functional clock");
      end
    end

    root_fall = fall_time;
    previous_period = period;
  end

endmodule
