// Four-state control output testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CCLK_PERIOD = 0.952;
  localparam real LCLK_PERIOD = 1.000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 10.0;

  // Reset length, well above the sequences that a reset must clear
  localparam real RESET_NS = 400.0;
  localparam int  CHECK_CYCLES = 400;
  localparam int  PRINT_LIMIT = 20;

  logic         cclk = 1'b0;
  logic         lclk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         cclk_rst_n = 1'b1;
  logic         lclk_rst_n = 1'b1;
  logic         pclk_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [dms_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [dms_pkg::SCAN_CHAINS-1:0] scan_out;

  logic [3:0]         req_valid = '0;
  logic [3:0][127:0]  req_flit = '0;
  logic [3:0]         req_ready;
  logic [3:0]         rsp_valid;
  logic [3:0][127:0]  rsp_flit;
  logic [3:0]         rsp_ready = '1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Clocks with unrelated phases
  initial begin
    #0.13;
    forever begin
      #(CCLK_PERIOD / 2.0) cclk = ~cclk;
    end
  end

  initial begin
    #0.41;
    forever begin
      #(LCLK_PERIOD / 2.0) lclk = ~lclk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  initial begin
    #4.1;
    forever begin
      #(TCK_PERIOD / 2.0) tck = ~tck;
    end
  end

  dms_home dut (
    .link0_req_valid (req_valid[0]),
    .link0_req_flit  (req_flit[0]),
    .link0_req_ready (req_ready[0]),
    .link0_rsp_valid (rsp_valid[0]),
    .link0_rsp_flit  (rsp_flit[0]),
    .link0_rsp_ready (rsp_ready[0]),
    .link1_req_valid (req_valid[1]),
    .link1_req_flit  (req_flit[1]),
    .link1_req_ready (req_ready[1]),
    .link1_rsp_valid (rsp_valid[1]),
    .link1_rsp_flit  (rsp_flit[1]),
    .link1_rsp_ready (rsp_ready[1]),
    .link2_req_valid (req_valid[2]),
    .link2_req_flit  (req_flit[2]),
    .link2_req_ready (req_ready[2]),
    .link2_rsp_valid (rsp_valid[2]),
    .link2_rsp_flit  (rsp_flit[2]),
    .link2_rsp_ready (rsp_ready[2]),
    .link3_req_valid (req_valid[3]),
    .link3_req_flit  (req_flit[3]),
    .link3_req_ready (req_ready[3]),
    .link3_rsp_valid (rsp_valid[3]),
    .link3_rsp_flit  (rsp_flit[3]),
    .link3_rsp_ready (rsp_ready[3]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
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

  // Control outputs under check
  logic [28:0] control;

  assign control = {scan_out, apb_pslverr, apb_pready, rsp_valid, req_ready};

  function automatic string control_name(input int bit_index);
    if (bit_index < 4) begin
      return $sformatf("link%0d_req_ready", bit_index);
    end else if (bit_index < 8) begin
      return $sformatf("link%0d_rsp_valid", bit_index - 4);
    end else if (bit_index == 8) begin
      return "apb_pready";
    end else if (bit_index == 9) begin
      return "apb_pslverr";
    end
    return $sformatf("scan_out[%0d]", bit_index - 10);
  endfunction

  // Sample on both lclk edges and on pclk once the first reset is released
  localparam int PHASES = 5;

  bit    checking = 1'b0;
  int    phase = 0;
  string phase_name [PHASES];
  int    phase_samples [PHASES];
  int    phase_unknown [PHASES];
  int    unknown_total = 0;

  task automatic sample(input string point);
    if (checking) begin
      phase_samples[phase]++;
      for (int i = 0; i < 29; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          phase_unknown[phase]++;
          unknown_total++;
          if (unknown_total <= PRINT_LIMIT) begin
            $display("ERROR at %0.3f ns (%s, %s): %s is %b", $realtime, phase_name[phase], point,
                     control_name(i), control[i]);
          end
        end
      end
    end
  endtask

  always @(posedge lclk) begin
    sample("lclk rise");
  end

  always @(negedge lclk) begin
    sample("lclk fall");
  end

  always @(posedge pclk) begin
    sample("pclk rise");
  end

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // One read flit with the last bit set on every port that is ready
  int flits_sent = 0;

  task automatic send_reads(input logic [15:0] stamp);
    logic [127:0] flit;

    for (int port = 0; port < 4; port++) begin
      flit = '0;
      flit[1:0] = 2'd1;
      flit[2] = 1'b1;
      flit[31:16] = stamp;
      flit[43:32] = 12'(16 * port + 3);
      req_flit[port] <= flit;
    end
    req_valid <= '1;
    @(posedge lclk);
    for (int cycles = 0; cycles < 200 && req_valid != '0; cycles++) begin
      for (int port = 0; port < 4; port++) begin
        if (req_valid[port] && req_ready[port] === 1'b1) begin
          req_valid[port] <= 1'b0;
          flits_sent++;
        end
      end
      @(posedge lclk);
    end
    req_valid <= '0;
  endtask

  // Run a phase for the check length in lclk cycles
  task automatic run_checked(input int next_phase);
    phase = next_phase;
    $display("phase %0d: %s, checking %0d lclk cycles", phase, phase_name[phase], CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(posedge lclk);
    end
  endtask

  task automatic pulse_reset(input int which);
    case (which)
      0: cclk_rst_n = 1'b0;
      1: lclk_rst_n = 1'b0;
      default: pclk_rst_n = 1'b0;
    endcase
    #(RESET_NS);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
  endtask

  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    phase_name[0] = "after all resets";
    phase_name[1] = "with traffic";
    phase_name[2] = "cclk_rst_n alone";
    phase_name[3] = "lclk_rst_n alone";
    phase_name[4] = "pclk_rst_n alone";
    for (int p = 0; p < PHASES; p++) begin
      phase_samples[p] = 0;
      phase_unknown[p] = 0;
    end
    $display("four-state test: resets %s", skip_reset ? "skipped" : "applied");

    // Apply every reset together
    if (!skip_reset) begin
      cclk_rst_n = 1'b0;
      lclk_rst_n = 1'b0;
      pclk_rst_n = 1'b0;
    end
    #(RESET_NS);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    pclk_rst_n = 1'b1;

    // Let the releases pass their synchronisers, then check every cycle
    repeat (20) begin
      @(posedge pclk);
    end
    checking = 1'b1;
    run_checked(0);

    phase = 1;
    apb_transfer(1'b0, 12'h000, 32'h0);
    apb_transfer(1'b1, 12'h004, 32'h0000_001B);
    apb_transfer(1'b0, 12'h008, 32'h0);
    apb_transfer(1'b0, 12'hFF0, 32'h0);
    send_reads(16'd0);
    run_checked(1);

    for (int which = 0; which < 3; which++) begin
      phase = 2 + which;
      if (!skip_reset) begin
        pulse_reset(which);
      end
      run_checked(2 + which);
    end

    // Print the table
    $display("");
    $display("| phase                    | samples | unknown |");
    $display("|--------------------------|---------|---------|");
    for (int p = 0; p < PHASES; p++) begin
      $display("| %-24s | %7d | %7d |", phase_name[p], phase_samples[p], phase_unknown[p]);
    end
    $display("");
    $display("request flits accepted: %0d", flits_sent);
    if (unknown_total == 0 && phase_samples[PHASES - 1] > 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL");
      $fatal(1, "unknown control outputs");
    end
  end

  // Stop a hung run
  initial begin
    #100000.0;
    $display("ERROR watchdog: the run did not finish");
    $display("FOURSTATE FAIL");
    $fatal(1, "watchdog");
  end

endmodule
