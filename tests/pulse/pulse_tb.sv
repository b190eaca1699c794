// Clock controller pulse-sequence testbench

`timescale 1ns/10fs

module pulse_tb;

  localparam real CCLK_PERIOD = 0.952;
  localparam real LCLK_PERIOD = 1.000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;

  // Tester rules under test
  localparam real STOP_TO_RISE = 8.0;
  localparam real RISE_TO_TCK = 1.0;

  // Keep tester edges of scan_en off the clock edges, which lie on whole picoseconds
  localparam real OFF_GRID = 0.00005;

  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic test_mode;
  logic scan_en = 1'b0;
  logic cclk_rst_n = 1'b1;
  logic lclk_rst_n = 1'b1;
  logic pclk_rst_n = 1'b1;

  logic core_cclk;
  logic core_lclk;
  logic core_pclk;
  logic cclk_rst_n_sync;
  logic lclk_rst_n_sync;
  logic pclk_rst_n_sync;

  // Free-running functional clocks with their own phases
  initial begin
    #0.211;
    forever begin
      #(CCLK_PERIOD / 2.0) cclk = ~cclk;
    end
  end

  initial begin
    #0.5;
    forever begin
      #(LCLK_PERIOD / 2.0) lclk = ~lclk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  // Design under test
  pulse_dut u_dut (
    .cclk            (cclk),
    .lclk            (lclk),
    .pclk            (pclk),
    .tck             (tck),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cclk_rst_n      (cclk_rst_n),
    .lclk_rst_n      (lclk_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .core_cclk       (core_cclk),
    .core_lclk       (core_lclk),
    .core_pclk       (core_pclk),
    .cclk_rst_n_sync (cclk_rst_n_sync),
    .lclk_rst_n_sync (lclk_rst_n_sync),
    .pclk_rst_n_sync (pclk_rst_n_sync)
  );

  // Root monitors, armed once test_mode is driven
  logic checking = 1'b0;
  logic functional;
  logic shift;
  logic window;

  assign functional = ~test_mode;
  assign shift = test_mode & scan_en;
  assign window = test_mode & ~scan_en;

  pulse_monitor #(.NAME("cclk root"), .PERIOD_A(CCLK_PERIOD), .PERIOD_B(TCK_PERIOD), .WINDOW_SOURCE(1)) u_cclk_monitor (
    .active     (checking),
    .root       (core_cclk),
    .source_a   (cclk),
    .source_b   (tck),
    .functional (functional),
    .shift      (shift),
    .window     (window)
  );

  pulse_monitor #(.NAME("lclk root"), .PERIOD_A(LCLK_PERIOD), .PERIOD_B(TCK_PERIOD), .WINDOW_SOURCE(1)) u_lclk_monitor (
    .active     (checking),
    .root       (core_lclk),
    .source_a   (lclk),
    .source_b   (tck),
    .functional (functional),
    .shift      (shift),
    .window     (window)
  );

  pulse_monitor #(.NAME("pclk root"), .PERIOD_A(PCLK_PERIOD), .PERIOD_B(TCK_PERIOD), .WINDOW_SOURCE(2)) u_pclk_monitor (
    .active     (checking),
    .root       (core_pclk),
    .source_a   (pclk),
    .source_b   (tck),
    .functional (functional),
    .shift      (shift),
    .window     (window)
  );

  // Count tester and source edges
  int tck_shift_rises = 0;
  int tck_window_rises = 0;
  int tck_functional_rises = 0;
  int cclk_functional_rises = 0;
  int lclk_functional_rises = 0;
  int pclk_functional_rises = 0;

  always @(posedge tck) begin
    if (shift) begin
      tck_shift_rises++;
    end else if (window) begin
      tck_window_rises++;
    end else begin
      tck_functional_rises++;
    end
  end

  always @(posedge cclk) begin
    if (functional) begin
      cclk_functional_rises++;
    end
  end

  always @(posedge lclk) begin
    if (functional) begin
      lclk_functional_rises++;
    end
  end

  always @(posedge pclk) begin
    if (functional) begin
      pclk_functional_rises++;
    end
  end

  // Check that test mode holds every synchronised reset released
  int reset_errors = 0;

  always @(test_mode or cclk_rst_n_sync or lclk_rst_n_sync or pclk_rst_n_sync) begin
    #0.00001;
    if (test_mode && (cclk_rst_n_sync !== 1'b1 || lclk_rst_n_sync !== 1'b1 || pclk_rst_n_sync !== 1'b1)) begin
      reset_errors++;
      if (reset_errors <= 20) begin
        $display("ERROR reset at %0.5f ns: a synchronised reset is asserted in test mode", $realtime);
      end
    end
  end

  // Tester event list of one sequence
  localparam int EVENT_LIMIT = 64;
  localparam int TCK_RISE = 0;
  localparam int TCK_FALL = 1;
  localparam int SCAN_FALL = 2;
  localparam int SCAN_RISE = 3;
  localparam int RESET_ASSERT = 4;
  localparam int RESET_RELEASE = 5;

  real event_time [EVENT_LIMIT];
  int  event_kind [EVENT_LIMIT];
  int  event_count = 0;

  task automatic add_event(input real at, input int kind);
    int i;
    if (event_count >= EVENT_LIMIT) begin
      $display("ERROR tester: event list full");
      $finish;
    end
    i = event_count;
    while (i > 0 && event_time[i - 1] > at) begin
      event_time[i] = event_time[i - 1];
      event_kind[i] = event_kind[i - 1];
      i--;
    end
    event_time[i] = at;
    event_kind[i] = kind;
    event_count++;
  endtask

  task automatic add_pulse(input real at);
    add_event(at, TCK_RISE);
    add_event(at + TCK_PERIOD / 2.0, TCK_FALL);
  endtask

  task automatic play_events;
    for (int i = 0; i < event_count; i++) begin
      if (event_time[i] < $realtime) begin
        $display("ERROR tester: event %0d at %0.5f ns is in the past", i, event_time[i]);
        $finish;
      end
      #(event_time[i] - $realtime);
      case (event_kind[i])
        TCK_RISE: tck = 1'b1;
        TCK_FALL: tck = 1'b0;
        SCAN_FALL: scan_en = 1'b0;
        SCAN_RISE: scan_en = 1'b1;
        RESET_ASSERT: begin
          cclk_rst_n = 1'b0;
          lclk_rst_n = 1'b0;
          pclk_rst_n = 1'b0;
        end
        default: begin
          cclk_rst_n = 1'b1;
          lclk_rst_n = 1'b1;
          pclk_rst_n = 1'b1;
        end
      endcase
    end
    event_count = 0;
  endtask

  // Snapshot of the counters at the start of a sequence
  int start_cclk_window;
  int start_lclk_window;
  int start_pclk_window;
  int start_cclk_shift;
  int start_lclk_shift;
  int start_pclk_shift;
  int start_tck_shift;
  int start_tck_window;

  task automatic snapshot;
    start_cclk_window = u_cclk_monitor.window_rises;
    start_lclk_window = u_lclk_monitor.window_rises;
    start_pclk_window = u_pclk_monitor.window_rises;
    start_cclk_shift = u_cclk_monitor.shift_rises;
    start_lclk_shift = u_lclk_monitor.shift_rises;
    start_pclk_shift = u_pclk_monitor.shift_rises;
    start_tck_shift = tck_shift_rises;
    start_tck_window = tck_window_rises;
  endtask

  // Results per group
  localparam int GROUPS = 4;

  string group_name [GROUPS];
  int    group_sequences [GROUPS];
  int    group_failures [GROUPS];
  int    group_fast_min [GROUPS];
  int    group_fast_max [GROUPS];
  int    group_pclk_min [GROUPS];
  int    group_pclk_max [GROUPS];
  int    count_failures = 0;

  // Settings from plusargs
  string fault;
  int    expected_fast;

  // Judge the counts of one sequence
  task automatic judge(input int group, input bit exact, input string label);
    int cclk_count;
    int lclk_count;
    int pclk_count;
    int tck_count;
    int shift_tck;
    bit failed;

    cclk_count = u_cclk_monitor.window_rises - start_cclk_window;
    lclk_count = u_lclk_monitor.window_rises - start_lclk_window;
    pclk_count = u_pclk_monitor.window_rises - start_pclk_window;
    tck_count = tck_window_rises - start_tck_window;
    shift_tck = tck_shift_rises - start_tck_shift;
    failed = 1'b0;

    if (exact && (cclk_count != expected_fast || lclk_count != expected_fast || pclk_count != 1 || tck_count != 1)) begin
      failed = 1'b1;
    end
    if (!exact && (cclk_count > 2 || lclk_count > 2 || pclk_count != tck_count)) begin
      failed = 1'b1;
    end
    if (u_cclk_monitor.shift_rises - start_cclk_shift != shift_tck ||
        u_lclk_monitor.shift_rises - start_lclk_shift != shift_tck ||
        u_pclk_monitor.shift_rises - start_pclk_shift != shift_tck) begin
      failed = 1'b1;
      $display("ERROR %s: shift pulses at the roots %0d %0d %0d against %0d on tck", label,
               u_cclk_monitor.shift_rises - start_cclk_shift, u_lclk_monitor.shift_rises - start_lclk_shift,
               u_pclk_monitor.shift_rises - start_pclk_shift, shift_tck);
    end

    if (failed) begin
      count_failures++;
      group_failures[group]++;
      if (count_failures <= 20) begin
        $display("ERROR %s: capture window counts cclk %0d lclk %0d pclk %0d (tck %0d)", label,
                 cclk_count, lclk_count, pclk_count, tck_count);
      end
    end

    group_sequences[group]++;
    if (cclk_count < group_fast_min[group]) group_fast_min[group] = cclk_count;
    if (lclk_count < group_fast_min[group]) group_fast_min[group] = lclk_count;
    if (cclk_count > group_fast_max[group]) group_fast_max[group] = cclk_count;
    if (lclk_count > group_fast_max[group]) group_fast_max[group] = lclk_count;
    if (pclk_count < group_pclk_min[group]) group_pclk_min[group] = pclk_count;
    if (pclk_count > group_pclk_max[group]) group_pclk_max[group] = pclk_count;
  endtask

  // Next free tck slot on a grid shifted by the given offset
  function automatic real slot_after(input real at, input real offset);
    real slot;
    slot = offset;
    while (slot < at) begin
      slot = slot + TCK_PERIOD;
    end
    return slot;
  endfunction

  // One capture sequence: two shift pulses, scan_en falls at a phase of the last
  // one, one tck pulse for pclk, scan_en rises, two shift pulses again.
  //   early_ns < 0 keeps the tester rules; otherwise scan_en rises early_ns after it fell
  //   reset_at, reset_length place a functional reset relative to the scan_en fall
  task automatic capture_sequence(input int group, input real offset, input real fall_phase,
                                  input real hold, input real rise_phase, input real early_ns,
                                  input real reset_at, input real reset_length, input string label);
    real last_shift;
    real fall_time;
    real stop_time;
    real rise_time;
    real slot;
    bit pclk_given;

    snapshot();

    last_shift = slot_after($realtime + TCK_PERIOD / 2.0, offset) + TCK_PERIOD;
    add_pulse(last_shift - TCK_PERIOD);
    add_pulse(last_shift);

    // Drop scan_en at the swept phase
    fall_time = last_shift + fall_phase + OFF_GRID;
    add_event(fall_time, SCAN_FALL);

    // Falling edge that records the stop, from the pclk pulse if tck was low
    if (fall_phase < TCK_PERIOD / 2.0) begin
      stop_time = last_shift + TCK_PERIOD / 2.0;
      pclk_given = 1'b0;
    end else begin
      stop_time = last_shift + 1.5 * TCK_PERIOD;
      pclk_given = 1'b1;
    end

    if (early_ns < 0.0) begin
      if (pclk_given) begin
        add_pulse(last_shift + TCK_PERIOD);
        rise_time = stop_time + hold + rise_phase + OFF_GRID;
      end else begin
        // Raise scan_en in the high phase of the pclk pulse
        slot = slot_after(stop_time + hold - rise_phase, offset);
        add_pulse(slot);
        rise_time = slot + rise_phase + OFF_GRID;
      end
    end else begin
      rise_time = fall_time + early_ns;
      if (pclk_given && last_shift + TCK_PERIOD < rise_time) begin
        add_pulse(last_shift + TCK_PERIOD);
      end
    end
    add_event(rise_time, SCAN_RISE);

    if (reset_length > 0.0) begin
      add_event(fall_time + reset_at, RESET_ASSERT);
      add_event(fall_time + reset_at + reset_length, RESET_RELEASE);
    end

    // Resume shifting no sooner than the rule allows
    slot = slot_after(rise_time + RISE_TO_TCK, offset);
    add_pulse(slot);
    add_pulse(slot + TCK_PERIOD);

    play_events();
    judge(group, early_ns < 0.0, label);
  endtask

  // Break the tester rule: raise scan_en inside a fast pulse and pulse tck at once
  task automatic rule_breaking_sequence(input int group, input real offset, input string label);
    real last_shift;

    snapshot();
    last_shift = slot_after($realtime + TCK_PERIOD / 2.0, offset) + TCK_PERIOD;
    add_pulse(last_shift - TCK_PERIOD);
    add_pulse(last_shift);
    add_event(last_shift + 2.0 + OFF_GRID, SCAN_FALL);
    play_events();

    @(posedge core_cclk);
    #0.2;
    scan_en = 1'b1;
    #0.1;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;

    add_pulse(slot_after($realtime + TCK_PERIOD / 2.0, offset));
    play_events();
    judge(group, 1'b0, label);
  endtask

  // Functional mode: roots follow their clocks and tck is blocked
  int functional_errors = 0;

  task automatic functional_phase(input real length, input string label);
    int cclk_start;
    int lclk_start;
    int pclk_start;
    int cclk_root_start;
    int lclk_root_start;
    int pclk_root_start;
    int tck_root;
    real slot;

    cclk_start = cclk_functional_rises;
    lclk_start = lclk_functional_rises;
    pclk_start = pclk_functional_rises;
    cclk_root_start = u_cclk_monitor.functional_rises;
    lclk_root_start = u_lclk_monitor.functional_rises;
    pclk_root_start = u_pclk_monitor.functional_rises;

    // Toggle tck meanwhile, which must reach no root
    slot = slot_after($realtime + TCK_PERIOD / 2.0, 0.0);
    while (slot + TCK_PERIOD < $realtime + length) begin
      add_pulse(slot);
      slot = slot + TCK_PERIOD;
    end
    add_event($realtime + length / 3.0 + OFF_GRID, RESET_ASSERT);
    add_event($realtime + length / 3.0 + 7.3 + OFF_GRID, RESET_RELEASE);
    play_events();

    #(slot - $realtime);
    if (u_cclk_monitor.functional_rises - cclk_root_start != cclk_functional_rises - cclk_start ||
        u_lclk_monitor.functional_rises - lclk_root_start != lclk_functional_rises - lclk_start ||
        u_pclk_monitor.functional_rises - pclk_root_start != pclk_functional_rises - pclk_start) begin
      functional_errors++;
      $display("ERROR %s: functional roots %0d %0d %0d against clocks %0d %0d %0d", label,
               u_cclk_monitor.functional_rises - cclk_root_start, u_lclk_monitor.functional_rises - lclk_root_start,
               u_pclk_monitor.functional_rises - pclk_root_start, cclk_functional_rises - cclk_start,
               lclk_functional_rises - lclk_start, pclk_functional_rises - pclk_start);
    end
    if (cclk_rst_n_sync !== 1'b1 || lclk_rst_n_sync !== 1'b1 || pclk_rst_n_sync !== 1'b1) begin
      functional_errors++;
      $display("ERROR %s: a synchronised reset did not release", label);
    end
    $display("%s: %0d cclk, %0d lclk and %0d pclk pulses passed", label,
             u_cclk_monitor.functional_rises - cclk_root_start, u_lclk_monitor.functional_rises - lclk_root_start,
             u_pclk_monitor.functional_rises - pclk_root_start);
  endtask

  // Watch the functional reset synchroniser during the functional phase
  always @(negedge cclk_rst_n) begin
    #0.00001;
    if (!test_mode && cclk_rst_n_sync !== 1'b0) begin
      functional_errors++;
      $display("ERROR reset: cclk reset not asserted at once in functional mode");
    end
  end

  // Enter or leave test mode with tck held low and scan_en high
  task automatic set_test_mode(input logic value);
    scan_en = 1'b1;
    #(2.0 * TCK_PERIOD + OFF_GRID);
    test_mode = value;
    #(2.0 * TCK_PERIOD);
    if (!value) begin
      scan_en = 1'b0;
    end
  endtask

  // Print the results table
  task automatic summary;
    int errors;

    $display("");
    $display("| group                          | sequences | failed | fast pulses min..max | pclk pulses min..max |");
    $display("|--------------------------------|-----------|--------|----------------------|----------------------|");
    for (int g = 0; g < GROUPS; g++) begin
      $display("| %-30s | %9d | %6d | %9d..%-10d | %9d..%-10d |", group_name[g], group_sequences[g], group_failures[g],
               group_fast_min[g], group_fast_max[g], group_pclk_min[g], group_pclk_max[g]);
    end
    $display("");
    $display("root pulses checked: cclk %0d, lclk %0d, pclk %0d", u_cclk_monitor.pulses, u_lclk_monitor.pulses,
             u_pclk_monitor.pulses);
    $display("pulse errors: cclk %0d, lclk %0d, pclk %0d; reset errors %0d; functional errors %0d; count failures %0d",
             u_cclk_monitor.errors, u_lclk_monitor.errors, u_pclk_monitor.errors, reset_errors, functional_errors,
             count_failures);

    errors = u_cclk_monitor.errors + u_lclk_monitor.errors + u_pclk_monitor.errors + reset_errors +
             functional_errors + count_failures;
    if (errors == 0 && group_sequences[0] > 0) begin
      $display("PULSE PASS");
      $finish;
    end else begin
      $display("PULSE FAIL");
      $fatal(1, "pulse-sequence check failed");
    end
  endtask

  // Sequence plan
  real fall_phase;
  real offset;
  real hold;
  real rise_phase;
  real early_ns;
  int  index;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    expected_fast = fault == "count" ? 3 : 2;
    $display("pulse test: fault mode %s, expected fast pulses %0d", fault, expected_fast);

    group_name[0] = "rules kept, phase sweep";
    group_name[1] = "functional reset in sequence";
    group_name[2] = "scan_en raised early";
    group_name[3] = "tester rule broken";
    for (int g = 0; g < GROUPS; g++) begin
      group_sequences[g] = 0;
      group_failures[g] = 0;
      group_fast_min[g] = 99;
      group_fast_max[g] = -1;
      group_pclk_min[g] = 99;
      group_pclk_max[g] = -1;
    end

    // Start in functional mode; the change from unknown sets the controller flops
    #1.0;
    test_mode = 1'b0;
    #20.0;
    checking = 1'b1;
    #20.0;
    functional_phase(300.0, "functional mode");

    $display("entering test mode");
    set_test_mode(1'b1);

    // Sweep the scan_en fall over the tck period against 10 grid offsets
    for (int o = 0; o < 10; o++) begin
      offset = 0.1 * o + (o % 3 == 0 ? 0.0 : 0.013 * o);
      for (int p = 0; p < 100; p++) begin
        fall_phase = 0.05 + 0.1 * p;
        hold = (p % 3 == 0) ? STOP_TO_RISE : (p % 3 == 1 ? STOP_TO_RISE + 1.3 : STOP_TO_RISE + 6.7);
        rise_phase = 0.3 + 0.41 * (p % 11);
        capture_sequence(0, offset, fall_phase, hold, rise_phase, -1.0, 0.0, 0.0,
                         $sformatf("sweep offset %0.3f phase %0.2f", offset, fall_phase));
      end
      $display("phase sweep: offset %0d of 10 done, %0d sequences", o + 1, group_sequences[0]);
    end

    // Functional resets asserted at points of a sequence
    for (int r = 0; r < 60; r++) begin
      offset = 0.037 * r;
      fall_phase = 0.35 + 0.16 * r;
      capture_sequence(1, offset, fall_phase, STOP_TO_RISE + 0.7, 1.1, -1.0, -3.0 + 0.47 * r, 0.9 + 1.9 * (r % 7),
                       $sformatf("reset sequence %0d", r));
    end
    $display("functional reset sequences done: %0d", group_sequences[1]);

    // Raise scan_en early, from 0.1 ns to 16 ns after it fell
    index = 0;
    for (int o = 0; o < 4; o++) begin
      for (int e = 0; e < 80; e++) begin
        offset = 0.29 * o + 0.011 * e;
        fall_phase = (e % 2 == 0) ? 2.3 + 0.05 * o : 7.1 + 0.05 * o;
        early_ns = 0.1 + 0.2 * e + 0.0073 * o;
        capture_sequence(2, offset, fall_phase, 0.0, 0.0, early_ns, 0.0, 0.0,
                         $sformatf("early rise %0.3f ns after the fall", early_ns));
        index++;
      end
    end
    $display("early scan_en sequences done: %0d", group_sequences[2]);

    // Show that a broken tester rule is caught
    if (fault == "rule") begin
      for (int b = 0; b < 4; b++) begin
        rule_breaking_sequence(3, 0.17 * b, $sformatf("rule broken %0d", b));
      end
      $display("rule-breaking sequences done: %0d", group_sequences[3]);
    end

    $display("leaving test mode");
    set_test_mode(1'b0);
    functional_phase(300.0, "functional mode again");

    summary();
  end

  // Stop a hung run
  initial begin
    #2000000.0;
    $display("ERROR watchdog: the run did not finish");
    $display("PULSE FAIL");
    $fatal(1, "watchdog");
  end

endmodule
