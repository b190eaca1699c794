// Home node test-mode testbench

module dms_home_scan_tb;
  import dms_pkg::*;
  import dms_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // tester clock and the minimum reset length of all three pins together
  localparam real TCK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 30.0;

  // a read accepted by the window reaches the egress FIFO 11 core cycles later
  localparam int WINDOW_TO_EGRESS = 11;

  // fast pulses in each capture
  localparam int CAPTURE_PULSES = 2;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PRIORITY = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_COUNTERS = 12'h010;

  // clocks, resets and test inputs
  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic cclk_rst_n = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // link ports
  logic [PORTS-1:0] req_valid = '0;
  logic [127:0] req_flit[PORTS];
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0] rsp_valid;
  logic [127:0] rsp_flit[PORTS];
  logic [PORTS-1:0] rsp_ready = '0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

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

  home_model model;
  string test_name = "";
  real cclk_period = 0.952;
  real lclk_period = 1.0;
  real pclk_period = 10.0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR bench %0t: %s", $realtime, text);
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", cclk_period));
    model = new();
  end

  // free-running fast clocks and pclk
  initial begin
    #0.001;
    #0.137;
    forever begin
      #(cclk_period / 2.0) cclk = ~cclk;
    end
  end

  initial begin
    #0.001;
    forever begin
      #(lclk_period / 2.0) lclk = ~lclk;
    end
  end

  initial begin
    #0.001;
    #1.9;
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  // tck runs free in functional operation, where the block must ignore it, and stops
  // low after a whole pulse
  bit tck_free = 1'b0;
  bit tck_running = 1'b0;

  task automatic run_tck();
    tck_free = 1;
    tck_running = 1;
    while (tck_free || tck) begin
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end
    tck_running = 0;
  endtask

  initial begin
    #0.001;
    #3.3;
    run_tck();
  end

  // link driver, stepped on falling edges of whichever clock reaches the link flops
  logic [127:0] send_queue[PORTS][$];
  bit presenting[PORTS];
  bit tck_driven = 1'b0;
  longint tck_edges = 0;
  longint step_edge = 0;
  longint transfer_edge[PORTS];
  longint reply_edge[PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      presenting[p] = 0;
      req_flit[p] = '0;
      transfer_edge[p] = 0;
      reply_edge[p] = 0;
    end
  end

  function automatic void link_step(realtime edge_time, bit take_replies);
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] && reply_edge[p] == 0) begin
        reply_edge[p] = step_edge;
      end
      rsp_ready[p] = take_replies;
      if (rsp_valid[p] && take_replies) begin
        model.reply(p, rsp_flit[p], edge_time);
      end
      if (!presenting[p] && send_queue[p].size() > 0) begin
        presenting[p] = 1;
        req_flit[p] = send_queue[p][0];
      end
      req_valid[p] = presenting[p];
      if (presenting[p] && req_ready[p]) begin
        model.accept(p, req_flit[p], edge_time);
        void'(send_queue[p].pop_front());
        presenting[p] = 0;
        transfer_edge[p] = step_edge + 1;
      end
    end
  endfunction

  always @(negedge lclk) begin
    if (!tck_driven && cclk_rst_n && lclk_rst_n && $realtime > 5.0) begin
      link_step($realtime + lclk_period / 2.0, 1);
    end
  end

  // one tck pulse in test mode, with inputs changed after its falling edge
  bit apb_on_tck = 1'b0;

  task automatic tck_pulse(bit take_replies = 1);
    #(TCK_PERIOD_NS / 2.0);
    tck = 1'b1;
    tck_edges++;
    step_edge = tck_edges;
    #(TCK_PERIOD_NS / 2.0);
    tck = 1'b0;
    link_step($realtime + TCK_PERIOD_NS / 2.0, take_replies);
  endtask

  // flits
  logic [15:0] stamp[PORTS];
  int data_serial = 0;

  function automatic void put(int port, logic [1:0] opcode, bit last, logic [11:0] addr, logic [63:0] data);
    logic [127:0] flit;
    flit = '0;
    flit[1:0] = opcode;
    flit[2] = last;
    flit[31:16] = stamp[port];
    flit[43:32] = addr;
    flit[127:64] = data;
    send_queue[port].push_back(flit);
    if (last) begin
      stamp[port]++;
    end
  endfunction

  function automatic void read(int port, logic [11:0] addr, bit last = 0);
    put(port, OP_READ, last, addr, 64'h0);
  endfunction

  function automatic void write(int port, logic [11:0] addr, bit last = 0);
    data_serial++;
    put(port, OP_WRITE, last, addr, {8'hD0 + 8'(port), 24'(data_serial), 20'h5A5A5, addr});
  endfunction

  function automatic void close(int port);
    put(port, OP_EMPTY, 1, 12'h0, 64'h0);
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += send_queue[p].size() + int'(presenting[p]);
    end
    return total;
  endfunction

  // a cycle on every port: port p writes and reads addresses that the others also use
  function automatic void mixed_cycle(int serial);
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] shared_addr;
      shared_addr = {8'(serial), 4'(p)};
      read(p, {8'(serial), 4'((p + 1) % 4)});
      write(p, shared_addr);
      write(p, {8'(serial), 4'(8)});
      read(p, {8'(serial + 1), 4'(p + 4)}, 1);
    end
  endfunction

  // wait for every flit and reply, on lclk or on tck pulses
  task automatic wait_idle(string what, int limit = 4000);
    int waited;
    waited = 0;
    while ((queued() > 0 || model.outstanding() > 0) && waited < limit) begin
      if (tck_driven) begin
        tck_pulse();
      end else begin
        @(negedge lclk);
      end
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: no progress to idle, %0d flits queued, %0d replies owed", what, queued(), model.outstanding()));
      model.report_missing(4);
    end
    repeat (tck_driven ? 8 : 40) begin
      if (tck_driven) begin
        tck_pulse();
      end else begin
        @(negedge lclk);
      end
    end
  endtask

  // APB on pclk, or on tck pulses in test mode
  task automatic apb_edge();
    if (apb_on_tck) begin
      tck_pulse();
    end else begin
      @(negedge pclk);
    end
  endtask

  task automatic apb_cycle(bit write_access, logic [11:0] addr, logic [31:0] wdata,
                           output logic [31:0] rdata, output logic slverr);
    apb_edge();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write_access;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_edge();
    apb_penable = 1;
    #1.0;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail("apb_pready low in the access phase");
    end
    apb_edge();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_cycle(0, addr, 0, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("APB read of %03h: pslverr %b", addr, slverr));
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_cycle(1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("APB write of %03h: pslverr %b", addr, slverr));
    end
  endtask

  task automatic wait_status(int bit_index, logic value, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < 200);
    if (polls >= 200) begin
      fail($sformatf("%s: STATUS[%0d] stayed %b", what, bit_index, !value));
    end
  endtask

  task automatic set_priority(logic [7:0] order);
    int change;
    logic [31:0] readback;
    progress($sformatf("PRIORITY %02h", order));
    change = model.order_change($realtime, order);
    apb_write(REG_PRIORITY, {24'h0, order});
    wait_status(0, 1'b1, "priority load");
    model.order_loaded(change, $realtime);
    apb_read(REG_PRIORITY, readback);
    if (readback !== {24'h0, order}) begin
      fail($sformatf("PRIORITY reads %08h after writing %02h", readback, order));
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value[8];
    apb_write(REG_SNAPSHOT, 32'h1);
    wait_status(3, 1'b0, "snapshot");
    for (int k = 0; k < 8; k++) begin
      apb_read(REG_COUNTERS + 12'(4 * k), value[k]);
    end
    progress($sformatf("%s counters: issued %0d/%0d merged %0d dropped %0d mismatch %0d splits %0d closed %0d bad %0d",
                       what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]));
    model.check_counters(value);
  endtask

  // all three resets, then wait for open ports and the loaded order
  task automatic functional_reset(string what);
    int waited;
    cclk_rst_n = 0;
    lclk_rst_n = 0;
    pclk_rst_n = 0;
    #(RESET_NS + 2.0 * pclk_period);
    pclk_rst_n = 1;
    #0.7;
    lclk_rst_n = 1;
    #0.4;
    cclk_rst_n = 1;
    waited = 0;
    while (req_ready != '1 && waited < 4000) begin
      @(negedge lclk);
      waited++;
    end
    if (req_ready != '1) begin
      fail($sformatf("%s: req_ready %b long after reset", what, req_ready));
    end
    wait_status(0, 1'b1, what);
    progress($sformatf("%s done", what));
  endtask

  // one isolated read of cycle A on port 0, counted in tck pulses from its transfer to its
  // reply, with a capture after the given number of pulses when that is above 0
  task automatic timed_read(logic [11:0] addr, int capture_after, output int pulses);
    read(0, addr, 1);
    for (int p = 1; p < PORTS; p++) begin
      close(p);
    end
    reply_edge[0] = 0;
    transfer_edge[0] = 0;
    while (transfer_edge[0] == 0 || queued() > 0) begin
      tck_pulse();
    end
    if (capture_after > 0) begin
      while (tck_edges < transfer_edge[0] + capture_after - 1) begin
        tck_pulse();
      end
      capture();
    end
    while (reply_edge[0] == 0 && tck_edges < transfer_edge[0] + 200) begin
      tck_pulse();
    end
    pulses = int'(reply_edge[0] - transfer_edge[0]);
    wait_idle("timed read");
  endtask

  // capture: scan_en falls with tck low, one tck pulse for pclk, the two fast pulses follow
  // its falling edge (t0), and scan_en rises 10 ns after t0
  task automatic capture();
    #(TCK_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    #(TCK_PERIOD_NS / 4.0);
    tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
    tck = 1'b0;
    #10.0;
    scan_en = 1'b1;
    #2.0;
  endtask

  // enter shift as the tester rules require: tck low, scan_en high, then test_mode
  task automatic enter_shift();
    logic [15:0] close_stamp;
    tck_free = 0;
    wait (!tck_running);
    #20.0;
    @(negedge lclk);
    scan_en = 1'b1;
    #20.0;

    // Port 0 presents the close of its cycle as test_mode rises. Only the first tck pulse
    // may take it, so a fast lclk pulse leaking into shift closes the cycle twice.
    @(negedge lclk);
    tck_driven = 1;
    test_mode = 1'b1;
    close(0);
    step_edge = tck_edges;
    link_step($realtime + TCK_PERIOD_NS, 1);
    #(TCK_PERIOD_NS + 0.5);
    apb_on_tck = 1;
    progress("in shift");
  endtask

  task automatic leave_test_mode();
    #(TCK_PERIOD_NS);
    test_mode = 1'b0;
    #20.0;
    scan_en = 1'b0;
    tck_driven = 0;
    apb_on_tck = 0;
    #(lclk_period);
    progress("test mode left");
  endtask

  task automatic finish_run();
    model.report_missing(10);
    progress($sformatf("requests %0d, replies %0d", model.requests, model.replies));
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench errors %0d, model errors %0d", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #200000.0;
    fail("watchdog: run time limit");
    finish_run();
  end

  task automatic test_scan();
    logic [31:0] value;
    int plain;
    int captured;

    // functional traffic with tck running
    progress("functional traffic with tck running");
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = 16'h0100;
    end
    functional_reset("bring-up");
    for (int n = 0; n < 6; n++) begin
      mixed_cycle(n);
    end
    wait_idle("functional");
    apb_read(REG_STATUS, value);

    // shift: every root follows tck
    enter_shift();
    for (int p = 1; p < PORTS; p++) begin
      close(p);
    end
    apb_read(REG_ID, value);
    if (value !== 32'h444D_5301) begin
      fail($sformatf("ID reads %08h in shift", value));
    end
    set_priority(8'h1B);
    for (int n = 0; n < 6; n++) begin
      mixed_cycle(16 + n);
    end
    wait_idle("shift traffic");
    check_counters("shift");

    // read latency in tck pulses, without and with a capture on the way
    timed_read(12'h3A5, 0, plain);
    progress($sformatf("read in shift: reply %0d tck pulses after the transfer", plain));
    if (plain < WINDOW_TO_EGRESS) begin
      fail($sformatf("read in shift answered after %0d tck pulses, under the %0d core cycles of the window alone",
                     plain, WINDOW_TO_EGRESS));
    end
    for (int k = 0; k < 3; k++) begin
      timed_read(12'h3B6 + 12'(k * 16), plain / 2 - 1 + k, captured);
      progress($sformatf("read with a capture after %0d pulses: reply %0d tck pulses after the transfer",
                         plain / 2 - 1 + k, captured));
      if (captured != plain - CAPTURE_PULSES) begin
        fail($sformatf("capture advanced the read by %0d core cycles, expected %0d", plain - captured, CAPTURE_PULSES));
      end
    end
    check_counters("capture");

    // back to functional operation through all three resets
    leave_test_mode();
    fork
      run_tck();
    join_none
    model.datapath_reset($realtime);
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = 16'h8000;
    end
    functional_reset("reset after test mode");
    for (int n = 0; n < 6; n++) begin
      mixed_cycle(40 + n);
    end
    wait_idle("functional after test mode");
    check_counters("functional after test mode");
  endtask

  initial begin
    #0.002;
    progress($sformatf("test %s, cclk %0.3f ns", test_name, cclk_period));
    case (test_name)
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
