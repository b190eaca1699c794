// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_FLOPS = 1200;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_CYCLES = MAX_FLOPS + EXTRA_BITS;
  localparam int MIN_ALIGNED_BITS = 64;

  // clocks, resets and test inputs
  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic cclk_rst_n = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The fast clocks run through the shift so that a fast gate left open shows as a miss.
  always #0.476 cclk = ~cclk;
  always #0.5 lclk = ~lclk;
  always #5 pclk = ~pclk;

  dms_home u_dut (
    .link0_req_valid (1'b0),
    .link0_req_flit  (128'b0),
    .link0_rsp_ready (1'b0),
    .link1_req_valid (1'b0),
    .link1_req_flit  (128'b0),
    .link1_rsp_ready (1'b0),
    .link2_req_valid (1'b0),
    .link2_req_flit  (128'b0),
    .link2_rsp_ready (1'b0),
    .link3_req_valid (1'b0),
    .link3_req_flit  (128'b0),
    .link3_rsp_ready (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'b0),
    .apb_pwdata      (32'b0),
    .cclk            (cclk),
    .lclk            (lclk),
    .pclk            (pclk),
    .tck             (tck),
    .cclk_rst_n      (cclk_rst_n),
    .lclk_rst_n      (lclk_rst_n),
    .pclk_rst_n      (pclk_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain table and bit streams
  int lengths[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][MAX_CYCLES];
  bit observed[CHAINS][MAX_CYCLES];
  int cycles;

  // Read the chain table written by the trace of the database
  task automatic read_table();
    string path;
    int file;
    int chain;
    int length;
    int inversion;
    int found;
    int longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    found = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_FLOPS || inversion > 1) begin
        $display("SCAN SHIFT FAIL: bad line in %s: %0d %0d %0d", path, chain, length, inversion);
        $finish;
      end
      lengths[chain] = length;
      inverted[chain] = inversion[0];
      found++;
      if (length > longest) begin
        longest = length;
      end
    end
    if (!$feof(file) || found != CHAINS) begin
      $display("SCAN SHIFT FAIL: %s holds %0d readable chains, not %0d", path, found, CHAINS);
      $finish;
    end
    $fclose(file);
    cycles = longest + EXTRA_BITS;
  endtask

  // Fill each chain's stream from its own 32-bit LFSR
  task automatic make_patterns();
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0) begin
        state = 1;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // Find the delay and inversion at which a chain's output matches its input, for the report
  function automatic string alignment(int chain);
    bit match;

    for (int delay = 0; delay + MIN_ALIGNED_BITS <= cycles; delay++) begin
      for (int inversion = 0; inversion < 2; inversion++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = observed[chain][cycle] == (pattern[chain][cycle - delay] ^ inversion[0]);
        end
        if (match) begin
          return $sformatf("output matches a chain of %0d flops, %sinverted", delay, inversion ? "" : "not ");
        end
      end
    end
    return "output matches no delay";
  endfunction

  int failures;
  int checked;
  int total_flops;

  initial begin
    read_table();
    make_patterns();
    $display("scan shift: %0d chains, %0d shift cycles at a 10 ns tck", CHAINS, cycles);

    // Release the resets in shift mode, with tck low
    #30;
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    #70;

    // Drive scan_in while tck is low, sample scan_out just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1 tck = 1'b1;
      #5 tck = 1'b0;
      if ((cycle + 1) % 256 == 0) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each output with its input, delayed by the chain's length
    failures = 0;
    checked = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first_miss;

      misses = 0;
      first_miss = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != (pattern[chain][cycle - lengths[chain]] ^ inverted[chain])) begin
          if (misses == 0) begin
            first_miss = cycle;
          end
          misses++;
        end
      end
      checked += cycles - lengths[chain];
      total_flops += lengths[chain];
      if (misses == 0) begin
        $display("scan shift: chain %2d, %4d flops, %s, %0d bits match", chain, lengths[chain],
                 inverted[chain] ? "inverted" : "not inverted", cycles - lengths[chain]);
      end else begin
        failures++;
        $display("scan shift: chain %2d, %4d flops, %s, %0d of %0d bits wrong from cycle %0d, %s",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "not inverted", misses,
                 cycles - lengths[chain], first_miss, alignment(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits checked", CHAINS, total_flops, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
