// Home node testbench

module dms_home_tb;
  import dms_pkg::*;
  import dms_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam real CCLK_RESET_NS = 17.0;
  localparam real LCLK_RESET_NS = 14.0;
  localparam real PCLK_RESET_NS = 30.0;

  // first rising pclk edge after pclk_rst_n rises that completes an APB transfer, one edge
  // later when the release meets edge 1 within the synchroniser's recovery time
  localparam int APB_READY_EDGE = 6;
  localparam real SYNC_RECOVERY_NS = 0.1;
  localparam int APB_WAIT_LIMIT = 100;

  // ports close within 2 cclk and 4 lclk cycles of cclk_rst_n, 3 lclk cycles of lclk_rst_n
  localparam int CCLK_CLOSE_CCLK = 2;
  localparam int CCLK_CLOSE_LCLK = 4;
  localparam int LCLK_CLOSE_LCLK = 3;

  // read latency of an idle block, acceptance to reply
  localparam real IDLE_LATENCY_NS = 24.0;

  // requests accepted per lclk cycle on a load without bank conflict, measured once the
  // ingress FIFOs have had time to fill
  localparam real REQUESTS_PER_CYCLE = 4.0;
  localparam int WARM_UP_CYCLES = 3000;
  localparam int MEASURED_CYCLES = 4000;

  // requests the window takes per cclk cycle on that load, with the link faster than the core
  localparam real WINDOW_RATE = 3.95;
  localparam real FAST_LINK_NS = 0.6;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PRIORITY = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT = 12'h00C;
  localparam logic [11:0] REG_COUNTERS = 12'h010;

  // clocks and resets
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
  int unsigned seed = 1;
  real cclk_period = 0.952;
  real lclk_period = 1.0;
  real pclk_period = 10.0;
  int errors = 0;

  // window size the specification states, and the design-cycle limit that follows from it
  int window_entries = 36;
  int cycle_limit = 32;

  // a reply of cycle m proves every kept write up to cycle m - proof_distance
  int proof_distance = 2;

  // random numbers (splitmix64, own state so a run repeats from its seed)
  logic [63:0] random_state = 64'h1234_5678_9ABC_DEF0;

  function automatic int unsigned random32();
    logic [63:0] z;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int pick(int range);
    if (range <= 1) begin
      return 0;
    end
    return int'(random32() % range);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR bench %0t: %s", $realtime, text);
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // settings
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", cclk_period));
    void'($value$plusargs("window_entries=%d", window_entries));
    void'($value$plusargs("proof_distance=%d", proof_distance));
    cycle_limit = window_entries - window_entries / 3;
    random_state = 64'h9E37_79B9_0000_0000 ^ (64'(seed) * 64'h85EB_CA6B);
    void'(random32());
    model = new();
    model.cycle_limit = cycle_limit;
  end

  // clocks, with phases that differ from seed to seed
  initial begin
    #0.001;
    #(0.1 + 0.013 * (seed % 29));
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
    #(1.7 + 0.11 * (seed % 17));
    forever begin
      #(pclk_period / 2.0) pclk = ~pclk;
    end
  end

  // request queues and port state
  logic [127:0] send_queue[PORTS][$];
  bit presenting[PORTS];
  int valid_percent[PORTS];
  int ready_percent[PORTS];
  longint accepted_count[PORTS];
  longint reply_count[PORTS];
  logic [63:0] reply_word[int];
  bit logging_replies = 1'b0;
  logic [127:0] logged_replies[$];
  longint lclk_edges = 0;
  longint last_progress = 0;
  realtime last_lclk_rise = 0;
  bit junk_flits = 1'b1;

  // window of the throughput figure
  bit measuring = 1'b0;
  realtime window_from_ns = 0;
  realtime window_to_ns = 0;
  longint measured_requests = 0;
  longint measured_edges = 0;
  real measured_rate = 0.0;

  // reset tracking seen from the ports
  realtime cclk_fall = 2.5;
  realtime lclk_fall = 2.5;
  realtime close_deadline = 0;
  bit datapath_reset = 1'b0;
  int reset_edges = 0;
  bit reset_applied = 1'b0;
  logic [PORTS-1:0] previous_rsp_valid = '0;
  logic [127:0] previous_rsp_flit[PORTS];
  logic [PORTS-1:0] previous_rsp_taken = '0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      presenting[p] = 0;
      valid_percent[p] = 100;
      ready_percent[p] = 100;
      accepted_count[p] = 0;
      reply_count[p] = 0;
      req_flit[p] = '0;
      previous_rsp_flit[p] = '0;
    end
  end

  // test mode: the link driver stops, and a capture passes lclk pulses
  bit tck_driven = 1'b0;
  bit capturing = 1'b0;
  realtime last_tck_rise = 0;
  realtime last_pclk_rise = 0;

  always @(posedge lclk) begin
    last_lclk_rise = $realtime;
  end

  always @(posedge tck) begin
    last_tck_rise = $realtime;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  // handshake outputs change only on rising edges of the clock that reaches the link flops
  always @(req_ready or rsp_valid) begin
    realtime clock_edge;
    clock_edge = test_mode ? last_tck_rise : last_lclk_rise;
    if ($realtime > 5.0 && $realtime != clock_edge && !(capturing && $realtime == last_lclk_rise)) begin
      fail($sformatf("link handshake changed between %s edges: ready %b valid %b", test_mode ? "tck" : "lclk",
                     req_ready, rsp_valid));
    end
  end

  // APB outputs change only on rising edges of pclk, or of tck in test mode
  always @(apb_prdata or apb_pslverr or apb_pready) begin
    realtime clock_edge;
    clock_edge = test_mode ? last_tck_rise : last_pclk_rise;
    if ($realtime > 5.0 && $realtime != clock_edge) begin
      fail($sformatf("APB outputs changed between %s edges: prdata %08h pslverr %b", test_mode ? "tck" : "pclk",
                     apb_prdata, apb_pslverr));
    end
  end

  // port timing of a reset case: the lclk edge that took each port's last flit of the
  // watched cycle, the lclk edge on which a reset closed the ports, and the cclk edges
  logic [15:0] watched_stamp = '0;
  realtime watched_accept[PORTS];
  realtime ports_closed = 0;
  longint cclk_rises = 0;
  realtime cclk_rise_time[$];

  always @(posedge cclk) begin
    cclk_rises++;
    cclk_rise_time.push_back($realtime);
    if (cclk_rise_time.size() > 4096) begin
      void'(cclk_rise_time.pop_front());
    end
  end

  always @(req_ready) begin
    if (req_ready == '0 && !cclk_rst_n && ports_closed < cclk_fall) begin
      ports_closed = $realtime;
    end
  end

  // closure seen at the ports
  // A reply of cycle n may only be presented once every port's last flit of n has been
  // accepted. Each port's count follows the block's rule, from its first stamp after a reset.
  // The part of a cycle before a split is answered early, so a cycle with more distinct
  // addresses than the design-cycle limit is left out. Slots are kept by the low eight bits
  // of the cycle and cleared once every port has closed it.
  bit closure_started[PORTS];
  logic [15:0] closure_count[PORTS];
  bit closure_running = 1'b0;
  logic [15:0] closure_floor = '0;
  logic [4095:0] closure_seen[256];
  int closure_distinct[256];
  longint closure_checked = 0;

  function automatic bit cycle_before(logic [15:0] earlier, logic [15:0] later);
    logic [15:0] difference;
    difference = later - earlier;
    return difference != 16'd0 && difference <= 16'd32767;
  endfunction

  function automatic void closure_clear();
    closure_running = 0;
    for (int p = 0; p < PORTS; p++) begin
      closure_started[p] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      closure_seen[s] = '0;
      closure_distinct[s] = 0;
    end
  endfunction

  // move the floor up to the earliest port count, clearing each slot it passes
  function automatic void closure_advance();
    logic [15:0] earliest;
    if (!(closure_started[0] && closure_started[1] && closure_started[2] && closure_started[3])) begin
      return;
    end
    earliest = closure_count[0];
    for (int p = 1; p < PORTS; p++) begin
      if (cycle_before(closure_count[p], earliest)) begin
        earliest = closure_count[p];
      end
    end
    if (!closure_running) begin
      closure_running = 1;
      closure_floor = earliest;
    end
    while (cycle_before(closure_floor, earliest)) begin
      closure_seen[closure_floor[7:0]] = '0;
      closure_distinct[closure_floor[7:0]] = 0;
      closure_floor++;
    end
  endfunction

  function automatic void closure_accept(int port, logic [127:0] flit);
    int slot;
    int addr;
    if (!closure_started[port]) begin
      closure_started[port] = 1;
      closure_count[port] = flit[31:16];
    end
    slot = int'(closure_count[port][7:0]);
    addr = int'(flit[43:32]);
    if ((flit[1:0] == 2'd1 || flit[1:0] == 2'd2) && !closure_seen[slot][addr]) begin
      closure_seen[slot][addr] = 1'b1;
      closure_distinct[slot]++;
    end
    if (flit[2]) begin
      closure_count[port]++;
    end
    closure_advance();
  endfunction

  // check each newly presented reply against the port counts
  function automatic void closure_replies();
    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] number;
      bit fresh;
      fresh = !previous_rsp_valid[p] || previous_rsp_taken[p] || rsp_flit[p] !== previous_rsp_flit[p];
      number = rsp_flit[p][31:16];
      if (rsp_valid[p] && fresh && lclk_edges > 12 && !datapath_reset &&
          closure_distinct[number[7:0]] <= cycle_limit) begin
        closure_checked++;
        for (int q = 0; q < PORTS; q++) begin
          if (!closure_started[q] || !cycle_before(number, closure_count[q])) begin
            fail($sformatf("port %0d: reply of cycle %0d address %03h before port %0d closed cycle %0d",
                           p, number, rsp_flit[p][43:32], q, number));
            break;
          end
        end
      end
    end
  endfunction

  // link driver: inputs change and transfers are decided mid-period
  always @(negedge lclk) begin
    if (!tck_driven) begin
      lclk_step();
    end
  end

  task automatic lclk_step();
    realtime edge_time;
    edge_time = $realtime + lclk_period / 2.0;
    lclk_edges++;
    datapath_reset = !cclk_rst_n || !lclk_rst_n;
    if (datapath_reset) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
      reset_applied = 0;
    end

    // ports closed by the stated bound after a reset pin falls
    close_deadline = 1.0e12;
    if (!cclk_rst_n) begin
      close_deadline = cclk_fall + CCLK_CLOSE_CCLK * cclk_period + CCLK_CLOSE_LCLK * lclk_period;
    end
    if (!lclk_rst_n && lclk_fall + LCLK_CLOSE_LCLK * lclk_period < close_deadline) begin
      close_deadline = lclk_fall + LCLK_CLOSE_LCLK * lclk_period;
    end
    if (datapath_reset && $realtime >= close_deadline) begin
      if (req_ready != '0 || rsp_valid != '0) begin
        fail($sformatf("ports open %0.3f ns after a reset pin fell: ready %b valid %b",
                       $realtime - (cclk_rst_n ? lclk_fall : cclk_fall), req_ready, rsp_valid));
      end
      if (!reset_applied) begin
        model.datapath_reset(edge_time);
        closure_clear();
        reset_applied = 1;
        for (int p = 0; p < PORTS; p++) begin
          send_queue[p].delete();
          presenting[p] = 0;
        end
      end
    end

    closure_replies();
    for (int p = 0; p < PORTS; p++) begin
      logic take;

      // reply side
      take = (ready_percent[p] >= 100) || (ready_percent[p] > 0 && chance(ready_percent[p]));
      if (lclk_edges > 12 && !datapath_reset && previous_rsp_valid[p] && !previous_rsp_taken[p] &&
          reset_edges == 0 && (!rsp_valid[p] || rsp_flit[p] !== previous_rsp_flit[p])) begin
        fail($sformatf("port %0d: reply withdrawn or changed before its transfer", p));
      end
      rsp_ready[p] = take;
      previous_rsp_valid[p] = rsp_valid[p];
      previous_rsp_flit[p] = rsp_flit[p];
      previous_rsp_taken[p] = rsp_valid[p] && take;
      if (rsp_valid[p] && take && lclk_edges > 12) begin
        model.reply(p, rsp_flit[p], edge_time);
        reply_count[p]++;
        reply_word[int'(rsp_flit[p][43:32])] = rsp_flit[p][127:64];
        if (logging_replies) begin
          logged_replies.push_back(rsp_flit[p]);
        end
        last_progress = lclk_edges;
      end

      // request side
      if (!presenting[p] && send_queue[p].size() > 0 &&
          (valid_percent[p] >= 100 || chance(valid_percent[p]))) begin
        presenting[p] = 1;
        req_flit[p] = send_queue[p][0];
      end
      if (!presenting[p] && junk_flits) begin
        req_flit[p] = {random64(), random64()};
      end
      req_valid[p] = presenting[p];
      if (presenting[p] && req_ready[p] && lclk_edges > 12) begin
        model.accept(p, req_flit[p], edge_time);
        closure_accept(p, req_flit[p]);
        if (req_flit[p][2] && req_flit[p][31:16] == watched_stamp) begin
          watched_accept[p] = edge_time;
        end
        void'(send_queue[p].pop_front());
        presenting[p] = 0;
        accepted_count[p]++;
        last_progress = lclk_edges;
        if (measuring) begin
          measured_requests++;
        end
      end
    end
    if (measuring) begin
      measured_edges++;
    end
  endtask

  // flit builders
  logic [15:0] stamp[PORTS];
  int data_serial = 0;
  bit reserved_noise = 1'b1;

  function automatic logic [127:0] make_flit(logic [1:0] opcode, bit last, logic [15:0] flit_stamp,
                                             logic [11:0] addr, logic [63:0] data);
    logic [127:0] flit;
    flit = '0;
    if (reserved_noise) begin
      flit[15:3] = 13'(random32());
      flit[63:44] = 20'(random32());
    end
    flit[1:0] = opcode;
    flit[2] = last;
    flit[31:16] = flit_stamp;
    flit[43:32] = addr;
    flit[127:64] = data;
    return flit;
  endfunction

  function automatic logic [63:0] tagged_data(int port, logic [11:0] addr);
    data_serial++;
    return {8'hD0 + 8'(port), 24'(data_serial), 20'(random32()), addr};
  endfunction

  int mismatch_percent = 0;
  bit epoch_first[PORTS] = '{1, 1, 1, 1};

  function automatic void put(int port, logic [1:0] opcode, bit last, logic [11:0] addr, logic [63:0] data);
    logic [15:0] flit_stamp;
    flit_stamp = stamp[port];
    if (epoch_first[port]) begin
      epoch_first[port] = 0;
    end else if (mismatch_percent > 0 && chance(mismatch_percent)) begin
      flit_stamp = flit_stamp + 16'(1 + pick(5));
    end
    send_queue[port].push_back(make_flit(opcode, last, flit_stamp, addr, data));
    if (last) begin
      stamp[port]++;
    end
  endfunction

  function automatic void read(int port, logic [11:0] addr, bit last = 0);
    put(port, OP_READ, last, addr, random64());
  endfunction

  function automatic void write(int port, logic [11:0] addr, bit last = 0);
    put(port, OP_WRITE, last, addr, tagged_data(port, addr));
  endfunction

  function automatic void close(int port);
    put(port, OP_EMPTY, 1, 12'(random32()), random64());
  endfunction

  function automatic void close_all();
    for (int p = 0; p < PORTS; p++) begin
      close(p);
    end
  endfunction

  // ports that started at earlier stamps close cycles up to the latest count
  function automatic void align_ports();
    logic [15:0] latest;
    latest = stamp[0];
    for (int p = 1; p < PORTS; p++) begin
      if (16'(stamp[p] - latest) < 16'h8000) begin
        latest = stamp[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      while (stamp[p] != latest) begin
        close(p);
      end
    end
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += send_queue[p].size() + int'(presenting[p]);
    end
    return total;
  endfunction

  task automatic lclk_cycles(int count);
    repeat (count) @(negedge lclk);
  endtask

  task automatic wait_sent(int port);
    while (send_queue[port].size() > 0 || presenting[port]) begin
      @(negedge lclk);
    end
  endtask

  // every flit sent and every reply received
  task automatic wait_idle(string what, int limit = 20000);
    int waited;
    waited = 0;
    while ((queued() > 0 || model.outstanding() > 0) && waited < limit) begin
      lclk_cycles(8);
      waited += 8;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: no progress to idle, %0d flits queued, %0d replies owed",
                     what, queued(), model.outstanding()));
      model.report_missing(4);
    end
    lclk_cycles(24);
  endtask

  function automatic void set_ports(int valid, int ready);
    for (int p = 0; p < PORTS; p++) begin
      valid_percent[p] = valid;
      ready_percent[p] = ready;
    end
  endfunction

  // APB
  bit apb_lock = 1'b0;
  realtime pclk_fall = -1.0e6;
  realtime pclk_release = -1.0e6;
  int apb_waits = 0;

  always @(negedge pclk_rst_n) begin
    pclk_fall = $realtime;
  end

  always @(posedge pclk_rst_n) begin
    pclk_release = $realtime;
  end

  // number of a rising pclk edge after a time, an edge at that time being edge 1
  function automatic int edge_after(realtime edge_time, realtime since);
    return int'($floor((edge_time - since) / pclk_period + 0.001)) + 1;
  endfunction

  // pready at a rising pclk edge: 0 from the third edge after pclk_rst_n falls to edge 5
  // after it rises, and 0 or 1 at edge 6 when edge 1 met the release
  // Returns 1 when a wait state is allowed, and fails when pready is 1 at an edge that the
  // APB logic spends in reset.
  function automatic bit apb_edge_check(realtime edge_time);
    int after_fall;
    int after_release;
    realtime lead;
    after_fall = edge_after(edge_time, pclk_fall);
    if (pclk_release < pclk_fall) begin
      if (apb_pready === 1'b1 && after_fall >= 3) begin
        fail($sformatf("APB transfer completed on pclk edge %0d after pclk_rst_n fell, with the pin still low",
                       after_fall));
      end
      return after_fall >= 3;
    end
    after_release = edge_after(edge_time, pclk_release);
    lead = edge_time - (after_release - 1) * pclk_period - pclk_release;
    if (apb_pready === 1'b1 && after_release <= APB_READY_EDGE - 1) begin
      fail($sformatf("APB transfer completed on pclk edge %0d after pclk_rst_n rose, with the APB logic in reset",
                     after_release));
    end
    return after_release < APB_READY_EDGE || (after_release == APB_READY_EDGE && lead < SYNC_RECOVERY_NS);
  endfunction

  // drive the setup phase
  function automatic void apb_setup(bit write_access, logic [11:0] addr, logic [31:0] wdata);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write_access;
    apb_paddr = addr | 12'(pick(4));
    apb_pwdata = wdata;
  endfunction

  // hold the access phase until pready, sampling 1 ns before each rising edge
  // Returns 1 ns before the edge that completes the transfer, with the wait states in apb_waits.
  task automatic apb_complete(output logic [31:0] rdata, output logic slverr);
    realtime edge_time;
    apb_waits = 0;
    edge_time = last_pclk_rise + pclk_period;
    forever begin
      bit wait_allowed;
      if (edge_time - 1.0 > $realtime) begin
        #(edge_time - 1.0 - $realtime);
      end
      wait_allowed = apb_edge_check(edge_time);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (!wait_allowed) begin
        fail($sformatf("apb_pready %b in the access phase, outside a pclk reset", apb_pready));
      end
      apb_waits++;
      if (apb_waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer not completed after %0d wait states", apb_waits));
        break;
      end
      edge_time += pclk_period;
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
  endtask

  function automatic void apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endfunction

  task automatic apb_cycle(bit write_access, logic [11:0] addr, logic [31:0] wdata,
                           output logic [31:0] rdata, output logic slverr);
    @(negedge pclk);
    apb_setup(write_access, addr, wdata);
    @(negedge pclk);
    apb_penable = 1;
    apb_complete(rdata, slverr);
    @(negedge pclk);
    apb_idle();
  endtask

  // a write that the master gives up while pclk_rst_n is low, as a master reset with the block
  // does, and that is served only on the first two pclk edges of the reset
  task automatic apb_abandoned(logic [11:0] addr, logic [31:0] wdata);
    @(negedge pclk);
    apb_setup(1, addr, wdata);
    @(negedge pclk);
    apb_penable = 1;
    #(pclk_period * 0.4);
    void'(apb_edge_check($realtime + 1.0));
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_access(bit write_access, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1;
    apb_cycle(write_access, addr, wdata, rdata, slverr);
    apb_lock = 0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 0);
    logic slverr;
    apb_access(0, addr, 0, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, input bit expect_error = 0);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1, addr, wdata, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write of %03h: pslverr %b, expected %b", addr, slverr, expect_error));
    end
  endtask

  task automatic wait_status(int bit_index, logic value, string what, int limit = 200);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < limit);
    if (polls >= limit) begin
      fail($sformatf("%s: STATUS[%0d] stayed %b", what, bit_index, !value));
    end
  endtask

  logic [7:0] programmed_order = DEFAULT_ORDER;

  task automatic set_priority(logic [7:0] order);
    int change;
    logic [31:0] readback;
    change = model.order_change($realtime, order);
    progress($sformatf("PRIORITY %02h", order));
    apb_write(REG_PRIORITY, {chance(20) ? 24'(random32()) : 24'h0, order});
    wait_status(0, 1'b1, "priority load");
    model.order_loaded(change, $realtime);
    programmed_order = order;
    apb_read(REG_PRIORITY, readback);
    if (readback !== {24'h0, order}) begin
      fail($sformatf("PRIORITY reads %08h after writing %02h", readback, order));
    end
  endtask

  task automatic bad_priority();
    logic [31:0] value;
    logic [31:0] readback;
    do begin
      value = chance(20) ? random32() : (random32() & 32'hFF);
    end while (is_permutation(value));
    apb_write(REG_PRIORITY, value, 1);
    apb_read(REG_PRIORITY, readback);
    if (readback !== {24'h0, programmed_order}) begin
      fail($sformatf("PRIORITY reads %08h after a rejected write of %08h", readback, value));
    end
  endtask

  function automatic logic [7:0] random_order();
    return order_code(pick(ORDERS));
  endfunction

  // take a snapshot and read the first count counters, the others reading as 0
  task automatic read_counters(output logic [31:0] value[8], input int count = 8);
    apb_write(REG_SNAPSHOT, 32'h1);
    wait_status(3, 1'b0, "snapshot");
    for (int k = 0; k < 8; k++) begin
      value[k] = 32'h0;
      if (k < count) begin
        apb_read(REG_COUNTERS + 12'(4 * k), value[k]);
      end
    end
  endtask

  // With exact_reads set, a load whose design cycles never split must issue one bank read
  // for each address read in a design cycle, however far apart its reads arrive.
  task automatic check_counters(string what, bit settled = 1, bit exact_reads = 0);
    logic [31:0] value[8];
    read_counters(value);
    progress($sformatf("%s counters: issued %0d/%0d merged %0d dropped %0d mismatch %0d splits %0d closed %0d bad %0d",
                       what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]));
    if (settled) begin
      model.check_counters(value);
    end else begin
      model.check_exact_counters(value);
    end
    if (exact_reads && value[5] == 0 && value[0] != 32'(model.reads_issued_min)) begin
      fail($sformatf("%s: READS_ISSUED %0d, but the design cycles read %0d distinct addresses", what, value[0],
                     model.reads_issued_min));
    end
  endtask

  // exact change of one counter over a directed case
  localparam string COUNTER_NAMES[8] = '{"READS_ISSUED", "WRITES_ISSUED", "READS_MERGED", "WRITES_DROPPED",
                                         "STAMP_MISMATCH", "SPLITS", "CYCLES_CLOSED", "BAD_OPCODE"};

  function automatic void expect_change(string what, logic [31:0] counts_before[8], logic [31:0] counts_after[8],
                                        int index, int expected);
    if (counts_after[index] - counts_before[index] != 32'(expected)) begin
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, COUNTER_NAMES[index],
                     counts_after[index] - counts_before[index], expected));
    end
  endfunction

  function automatic void expect_replies(string what, longint replies_before[PORTS], int port, int expected);
    if (reply_count[port] - replies_before[port] != expected) begin
      fail($sformatf("%s: port %0d got %0d replies, expected %0d", what, port,
                     reply_count[port] - replies_before[port], expected));
    end
  endfunction

  task automatic check_registers();
    logic [31:0] value;
    apb_read(REG_ID, value);
    if (value !== 32'h444D_5301) begin
      fail($sformatf("ID reads %08h", value));
    end
    apb_write(REG_ID, 32'h0);
    apb_read(REG_ID, value);
    if (value !== 32'h444D_5301) begin
      fail($sformatf("ID reads %08h after a write", value));
    end
    apb_read(REG_STATUS, value);
    if (value !== 32'h7) begin
      fail($sformatf("STATUS reads %08h when idle", value));
    end
    apb_read(12'h030 + 12'(4 * pick(1000)), value, 1);
    if (value !== 32'h0) begin
      fail($sformatf("unmapped register reads %08h", value));
    end
    apb_write(12'h030 + 12'(4 * pick(1000)), random32(), 1);
    apb_read(REG_SNAPSHOT, value);
    if (value !== 32'h0) begin
      fail($sformatf("SNAPSHOT reads %08h", value));
    end
    apb_write(REG_STATUS, 32'h0);
    apb_write(REG_COUNTERS + 12'(4 * pick(8)), random32());
    for (int k = 0; k < 8; k++) begin
      apb_read(REG_COUNTERS + 12'(4 * k), value);
      if (value !== 32'h0) begin
        fail($sformatf("counter %03h reads %08h before any snapshot", REG_COUNTERS + 12'(4 * k), value));
      end
    end
  endtask

  // resets
  task automatic ready_wait(string what);
    int waited;
    waited = 0;
    while (req_ready != '1 && waited < 4000) begin
      @(negedge lclk);
      waited++;
    end
    if (req_ready != '1) begin
      fail($sformatf("%s: req_ready %b long after reset", what, req_ready));
    end
  endtask

  function automatic void restart_stamps(logic [15:0] base, int spread);
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = base + 16'(pick(spread + 1));
      epoch_first[p] = 1;
    end
  endfunction

  function automatic real reset_length(bit do_cclk, bit do_lclk, bit do_pclk);
    real length;
    length = 0.0;
    if (do_cclk && CCLK_RESET_NS > length) begin
      length = CCLK_RESET_NS;
    end
    if (do_lclk && LCLK_RESET_NS > length) begin
      length = LCLK_RESET_NS;
    end
    if (do_pclk && PCLK_RESET_NS > length) begin
      length = PCLK_RESET_NS;
    end
    return length;
  endfunction

  task automatic pulse_reset(bit do_cclk, bit do_lclk, bit do_pclk, real length, bit apb_in_reset = 0);
    int change;
    logic [7:0] abandoned_order;
    realtime start;
    if (do_pclk) begin
      while (apb_lock) begin
        @(negedge pclk);
      end
      apb_lock = 1;

      // a write served on one of the first two pclk edges can reach the cclk side before the reset's order
      if (apb_in_reset) begin
        abandoned_order = order_code(1 + pick(ORDERS - 1));
        void'(model.order_change($realtime, abandoned_order));
      end
      change = model.order_change($realtime, DEFAULT_ORDER);
    end
    if (do_cclk) begin
      cclk_fall = $realtime;
      cclk_rst_n = 0;
    end
    if (do_lclk) begin
      lclk_fall = $realtime;
      lclk_rst_n = 0;
    end
    if (do_pclk) begin
      pclk_rst_n = 0;
    end
    start = $realtime;
    if (do_pclk && apb_in_reset) begin
      apb_abandoned(REG_PRIORITY, {24'h0, abandoned_order});
    end
    // a length of 0 releases the pins as soon as the ports are seen closed
    if (length <= 0.0) begin
      wait (reset_applied);
      #(0.1 * pick(5));
    end else if ($realtime < start + length) begin
      #(start + length - $realtime);
    end
    cclk_rst_n = 1;
    lclk_rst_n = 1;
    pclk_rst_n = 1;
    if (do_pclk) begin
      apb_lock = 0;
      programmed_order = DEFAULT_ORDER;
      wait_status(0, 1'b1, "priority load after pclk reset");
      model.order_loaded(change, $realtime);
    end
    if (do_cclk || do_lclk) begin
      ready_wait("datapath reset");
    end
  endtask

  task automatic bring_up();
    logic [31:0] status;
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = 16'hFF80 + 16'(seed % 64);
    end
    cclk_rst_n = 0;
    lclk_rst_n = 0;
    pclk_rst_n = 0;
    #(PCLK_RESET_NS + 2.0 * pclk_period);
    pclk_rst_n = 1;
    #(0.37 * (seed % 7));
    lclk_rst_n = 1;
    #(0.61 * (seed % 5));
    cclk_rst_n = 1;
    ready_wait("bring-up");
    wait_status(0, 1'b1, "priority load at bring-up");
    check_registers();
    progress("out of reset");
  endtask

  task automatic finish_run();
    model.report_missing(10);
    progress($sformatf("requests %0d, replies %0d, replies lost in resets %0d, cycles with two possible orders %0d",
                       model.requests, model.replies, model.replies_lost, model.ambiguous_cycles));
    progress($sformatf("replies checked against the closure of their cycle %0d", closure_checked));
    if (model.replies > 0 && closure_checked == 0) begin
      fail("no reply was checked against the closure of its cycle");
    end
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench errors %0d, model errors %0d", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdogs
  real run_limit_ns = 400000.0;

  initial begin
    #1;
    #(run_limit_ns);
    fail("watchdog: run time limit");
    finish_run();
  end

  initial begin
    forever begin
      #5000;
      if ((queued() > 0 || model.outstanding() > 0) && lclk_edges - last_progress > 20000) begin
        fail("watchdog: no transfer for 20000 lclk cycles with work pending");
        finish_run();
      end
    end
  end

  // final memory: every address once, up to 32 distinct per design cycle
  task automatic readback_all();
    int per_port;
    progress("reading back every word");
    per_port = (cycle_limit >= 32) ? 8 : cycle_limit / 4;
    for (int c = 0; c < WORDS / (4 * per_port); c++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int j = 0; j < per_port; j++) begin
          read(p, 12'((c * 4 + p) * per_port + j), j == per_port - 1);
        end
      end
      while (queued() > 64) begin
        @(negedge lclk);
      end
    end
    wait_idle("readback");
  endtask

  // conflict-free streams: port p on banks 4p to 4p+3, rows rotating
  function automatic logic [11:0] stream_addr(int port, int cycle, int index, int rows);
    int bank;
    int row;
    bank = 4 * port + (index % 4);
    row = (cycle + (index / 4) * (rows / 2)) % rows;
    return {8'(row), 4'(bank)};
  endfunction

  // The figure counts the requests accepted over window_edges lclk cycles, from window_from
  // lclk cycles after the stream starts.
  task automatic stream(int cycles, int per_cycle, int write_every, int rows, int window_from, int window_edges,
                        string figure);
    measured_requests = 0;
    measured_edges = 0;
    fork
      begin
        for (int n = 0; n < cycles; n++) begin
          for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < per_cycle; i++) begin
              logic [11:0] addr;
              addr = stream_addr(p, n, i, rows);
              if (write_every > 0 && (i % write_every) == write_every - 1) begin
                write(p, addr, i == per_cycle - 1);
              end else begin
                read(p, addr, i == per_cycle - 1);
              end
            end
          end
          while (send_queue[0].size() > 256) begin
            @(negedge lclk);
          end
        end
      end
      begin
        lclk_cycles(window_from);
        measuring = 1;
        window_from_ns = $realtime;
        while (measured_edges < window_edges) begin
          @(negedge lclk);
        end
        measuring = 0;
        window_to_ns = $realtime;
        if (window_edges > 0 && queued() == 0) begin
          fail($sformatf("%s: the stream ran out inside its measurement window", figure));
        end
      end
    join
    wait_idle(figure);
    if (window_edges > 0) begin
      measured_rate = real'(measured_requests) / real'(window_edges);
      $display("FIGURE %s %0.3f", figure, measured_rate);
    end
  endtask

  // random load with collisions
  int pool_size = 8;
  logic [11:0] pool[32];
  int read_percent = 60;
  int max_accesses = 6;
  int bad_percent = 0;
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_cycles = 0;

  function automatic void new_pool(int size, int banks);
    int bank_base;
    if (size > cycle_limit) begin
      size = cycle_limit;
    end
    pool_size = size;
    bank_base = pick(16);
    for (int i = 0; i < size; i++) begin
      logic [11:0] addr;
      bit fresh;
      do begin
        addr = {8'(pick(256)), 4'((bank_base + pick(banks)) % 16)};
        fresh = 1;
        for (int j = 0; j < i; j++) begin
          if (pool[j] == addr) begin
            fresh = 0;
          end
        end
      end while (!fresh);
      pool[i] = addr;
    end
  endfunction

  function automatic void random_port_cycle(int p);
    int accesses;
    accesses = pick(max_accesses + 1);
    for (int i = 0; i < accesses; i++) begin
      logic [11:0] addr;
      bit last;
      addr = pool[pick(pool_size)];
      last = (i == accesses - 1) && chance(50);
      if (chance(read_percent)) begin
        read(p, addr, last);
      end else begin
        write(p, addr, last);
      end
      if (last) begin
        return;
      end
      if (chance(bad_percent)) begin
        put(p, OP_RESERVED, 0, 12'(random32()), random64());
      end else if (chance(bad_percent)) begin
        put(p, OP_EMPTY, 0, 12'(random32()), random64());
      end
    end
    if (chance(bad_percent)) begin
      put(p, OP_RESERVED, 1, 12'(random32()), random64());
    end else begin
      close(p);
    end
  endfunction

  task automatic traffic(int cycles);
    traffic_running = 1;
    for (int n = 0; n < cycles && !traffic_stop && !datapath_reset; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        random_port_cycle(p);
      end
      traffic_cycles++;
      while (!traffic_stop) begin
        int longest;
        longest = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (send_queue[p].size() > longest) begin
            longest = send_queue[p].size();
          end
        end
        if (longest < 40) begin
          break;
        end
        @(negedge lclk);
      end
    end
    traffic_running = 0;
  endtask

  // changing port rates and reply back-pressure
  bit pressure_stop = 1'b0;

  task automatic pressure(int heavy);
    while (!pressure_stop) begin
      for (int p = 0; p < PORTS; p++) begin
        case (pick(6))
          0: valid_percent[p] = 100;
          1: valid_percent[p] = 80;
          2: valid_percent[p] = 50;
          3: valid_percent[p] = 20;
          default: valid_percent[p] = 95;
        endcase
        case (pick(8))
          0: ready_percent[p] = heavy > 0 ? 0 : 60;
          1: ready_percent[p] = 30;
          2: ready_percent[p] = 70;
          default: ready_percent[p] = 100;
        endcase
      end
      lclk_cycles(150 + pick(300));
    end
    set_ports(100, 100);
  endtask

  // priority rewrites during traffic
  bit order_stop = 1'b0;

  task automatic order_changes(int gap_ns, bit with_pclk_reset);
    int action;
    while (!order_stop) begin
      #(gap_ns / 2 + pick(gap_ns));
      if (order_stop) begin
        break;
      end
      action = pick(10);
      case (action)
        0: bad_priority();
        2: begin
          if (with_pclk_reset) begin
            int change;
            logic [7:0] order;
            progress("pclk reset alone while a PRIORITY write is in transit");
            order = random_order();
            change = model.order_change($realtime, order);
            apb_write(REG_PRIORITY, {24'h0, order});
            pulse_reset(0, 0, 1, PCLK_RESET_NS);
            check_pclk_defaults();
          end else begin
            set_priority(random_order());
          end
        end
        1: begin
          if (with_pclk_reset) begin
            progress("pclk reset alone, with a PRIORITY write while it is in force");
            pulse_reset(0, 0, 1, PCLK_RESET_NS, 1);
            check_pclk_defaults();
          end else begin
            set_priority(random_order());
          end
        end
        default: set_priority(random_order());
      endcase
    end
  endtask

  task automatic check_pclk_defaults();
    logic [31:0] value;
    apb_read(REG_PRIORITY, value);
    if (value !== 32'hE4) begin
      fail($sformatf("PRIORITY reads %08h after a pclk reset", value));
    end
    for (int k = 0; k < 8; k++) begin
      apb_read(REG_COUNTERS + 12'(4 * k), value);
      if (value !== 32'h0) begin
        fail($sformatf("snapshot register %03h reads %08h after a pclk reset", REG_COUNTERS + 12'(4 * k), value));
      end
    end
  endtask

  // tests
  // design cycles of a stream that outlasts its warm-up and measurement
  function automatic int stream_cycles(int per_cycle);
    return (WARM_UP_CYCLES + MEASURED_CYCLES + 400) / per_cycle;
  endfunction

  function automatic void check_rate(string what);
    if (measured_rate < REQUESTS_PER_CYCLE) begin
      fail($sformatf("%s accepted %0.4f requests per lclk cycle over %0d cycles, below %0.1f", what, measured_rate,
                     MEASURED_CYCLES, REQUESTS_PER_CYCLE));
    end
  endfunction

  task automatic test_workload();
    int per_cycle;
    per_cycle = (cycle_limit >= 32) ? 8 : 4;
    progress($sformatf("workload: four read streams without bank conflict, %0d reads a port a cycle", per_cycle));
    model.splits_free = (cycle_limit < PORTS * per_cycle);
    set_ports(100, 100);
    stream(stream_cycles(per_cycle), per_cycle, 0, 64, WARM_UP_CYCLES, MEASURED_CYCLES, "requests_per_cycle");
    check_rate("read workload");
    $display("FIGURE read_latency_max_ns %0.3f", model.latency_max);
    $display("FIGURE workload_from_ns %0.1f", window_from_ns);
    $display("FIGURE workload_to_ns %0.1f", window_to_ns);
  endtask

  // Port p writes word 16c + 4p + j of design cycle c, one flit on every lclk cycle, so a
  // design cycle writes each bank once and the stream passes over every word each 256 cycles.
  task automatic test_throughput();
    int mixed_per_cycle;
    set_ports(100, 100);
    preload();
    progress("all-write streams");
    stream(stream_cycles(4), 4, 1, 256, WARM_UP_CYCLES, MEASURED_CYCLES, "requests_per_cycle_writes");
    check_rate("write stream");
    progress("mixed read and write streams");
    mixed_per_cycle = (cycle_limit >= 32) ? 8 : 4;
    stream(stream_cycles(mixed_per_cycle), mixed_per_cycle, 2, 256, WARM_UP_CYCLES, MEASURED_CYCLES,
           "requests_per_cycle_mixed");
    check_rate("mixed stream");
    check_counters("streams");
    window_rate();
    readback_all();
  endtask

  // The link clock is over-driven at 0.6 ns here, so that the ingress FIFOs stay full and
  // the rate at the ports is the rate at which the window takes requests.
  task automatic window_rate();
    real rate;
    progress("read streams without bank conflict, link clock over-driven");
    lclk_period = FAST_LINK_NS;
    stream(2400 / 4, 4, 0, 64, 200, 2000, "requests_per_cycle_fast_link");
    lclk_period = 1.0;
    rate = real'(measured_requests) * cclk_period / (window_to_ns - window_from_ns);
    $display("FIGURE requests_per_cclk_cycle %0.3f", rate);
    if (rate < WINDOW_RATE) begin
      fail($sformatf("window took %0.3f requests per cclk cycle, below %0.2f", rate, WINDOW_RATE));
    end
  endtask

  // flavours by seed: few addresses on two banks, a mixed pool, or cycles near 32 addresses
  int flavour = 0;

  function automatic void random_pool();
    case (flavour)
      0: new_pool(4 + pick(4), 2);
      1: new_pool(8 + pick(cycle_limit - 11), 1 + pick(16));
      default: new_pool(cycle_limit - pick(9), 4 + pick(13));
    endcase
  endfunction

  task automatic test_random();
    int cycles;
    flavour = seed % 3;
    cycles = 300;
    random_pool();
    read_percent = 40 + pick(40);
    max_accesses = (flavour == 2) ? 12 : 8;
    mismatch_percent = (flavour == 0) ? 3 : 1;
    bad_percent = (flavour == 0) ? 3 : 1;
    progress($sformatf("random load: %0d addresses, %0d%% reads, %0d cycles", pool_size, read_percent, cycles));
    traffic_stop = 0;
    pressure_stop = 0;
    order_stop = 0;
    fork
      traffic(cycles);
      pressure(flavour == 0);
      order_changes(400, 0);
    join_none
    wait (traffic_running == 1);
    while (traffic_running) begin
      lclk_cycles(500);
      random_pool();
      progress($sformatf("random load: %0d cycles sent", traffic_cycles));
    end
    pressure_stop = 1;
    order_stop = 1;
    set_ports(100, 100);
    wait_idle("random load");
    while (apb_lock) begin
      @(negedge pclk);
    end
    check_counters("random load", 1, 1);
    readback_all();
  endtask

  // directed cases from the protocol models

  // egress FIFO places with the output register
  localparam int EGRESS_PLACES = 17;

  function automatic logic [11:0] fill_address(int index);
    return {8'(8'hE0 + index), 4'(index)};
  endfunction

  // write a word and read it back
  // The read in the next cycle lets the model keep the value across a datapath reset.
  task automatic settle_word(logic [11:0] addr);
    write(3, addr, 1);
    close(0);
    close(1);
    close(2);
    read(3, addr, 1);
    close(0);
    close(1);
    close(2);
    wait_idle("known word");
  endtask

  // fill the egress with reply ready low
  task automatic fill_egress(int port, bit close_others = 1, int places = EGRESS_PLACES);
    ready_percent[port] = 0;
    for (int i = 0; i < places; i++) begin
      read(port, fill_address(i), i == places - 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p != port && close_others) begin
        close(p);
      end
    end
  endtask

  task automatic wait_filled(int port);
    wait_sent(port);
    lclk_cycles(60);
  endtask

  // restart from new first stamps
  task automatic restart(logic [15:0] first[PORTS], string what);
    wait_idle(what);
    progress($sformatf("%s: restart with first stamps %04h %04h %04h %04h", what,
                       first[0], first[1], first[2], first[3]));
    pulse_reset(1, 0, 0, CCLK_RESET_NS);
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = first[p];
      epoch_first[p] = 1;
    end
  endtask

  // R1, R2 and R4 cases, and the read latency of an idle block
  task automatic test_ordering();
    logic [11:0] x;
    realtime latency;
    set_ports(100, 100);

    // idle read latency
    progress("idle read latency");
    for (int k = 0; k < 8; k++) begin
      longint replies_before;
      replies_before = reply_count[k % 4];
      x = 12'(random32());
      read(k % 4, x, 1);
      for (int p = 0; p < PORTS; p++) begin
        if (p != k % 4) begin
          close(p);
        end
      end
      wait_idle("idle read");
      lclk_cycles(pick(3));
      #(0.1 * pick(10));
    end
    $display("FIGURE read_latency_ns %0.3f", model.latency_max);
    if (model.latency_max > IDLE_LATENCY_NS) begin
      fail($sformatf("idle read latency %0.3f ns over %0.1f ns", model.latency_max, IDLE_LATENCY_NS));
    end

    // R1: a write of B never overtakes a read or write of A
    for (int variant = 0; variant < 4; variant++) begin
      x = 12'h125 + 12'(variant * 16);
      progress($sformatf("R1 variant %0d", variant));
      write(0, x, 1);
      close(1);
      close(2);
      close(3);
      ready_percent[0] = (variant % 2 == 0) ? 0 : 100;
      read(0, x, 1);
      write(1, x, 1);
      close(2);
      close(3);
      if (variant >= 2) begin
        read(0, x, 1);
      end else begin
        close(0);
      end
      close(1);
      write(2, x, 1);
      close(3);
      close_all();
      read(3, x, 1);
      close(0);
      close(1);
      close(2);
      lclk_cycles(300);
      ready_percent[0] = 100;
      wait_idle("R1");
    end

    // R1 from the start, port 0 one cycle early or two with the fill
    for (int fill = 0; fill < 2; fill++) begin
      logic [15:0] first;
      string what;
      what = fill ? "R1 from the start, egress full" : "R1 from the start, reply held";
      x = 12'h3C6 + 12'(fill * 16);
      settle_word(x);
      first = 16'(random32());
      restart('{first, first + 16'(fill + 1), first + 16'(fill + 1), first + 16'(fill + 1)}, what);
      ready_percent[0] = 0;
      if (fill) begin
        fill_egress(0, 0);
      end
      read(0, x, 1);
      write(0, x, 1);
      close(1);
      close(2);
      close(3);
      for (int p = 0; p < PORTS; p++) begin
        wait_sent(p);
      end
      lclk_cycles(300);
      ready_percent[0] = 100;
      read(2, x, 1);
      close(0);
      close(1);
      close(3);
      wait_idle(what);
      check_counters(what);
    end

    // R2: port 3 lags a design cycle with a write of A
    for (int variant = 0; variant < 3; variant++) begin
      x = 12'h2A7 + 12'(variant * 16);
      progress($sformatf("R2 variant %0d", variant));
      read(0, x + 12'h1, 1);
      close(1);
      close(2);
      read(0, x, 1);
      if (variant == 1) begin
        write(1, x, 1);
      end else begin
        read(1, x, 1);
      end
      close(2);
      if (variant == 2) begin
        read(0, x, 1);
        read(1, x, 1);
        write(2, x, 1);
      end
      lclk_cycles(100 + 50 * variant);
      write(3, x, 1);
      close(3);
      if (variant == 2) begin
        close(3);
      end
      close_all();
      read(3, x, 1);
      close(0);
      close(1);
      close(2);
      wait_idle("R2");
    end

    // R2 directed test, port 0 writes X late in the cycle before port 1 reads it
    for (int lag = 0; lag < 10; lag++) begin
      x = {8'(8'h40 + lag), 4'(pick(16))};
      progress($sformatf("R2 late write, lag %0d", lag));
      close(0);
      close(1);
      close(1);
      read(1, x, 1);
      for (int p = 2; p < PORTS; p++) begin
        repeat (3) close(p);
      end
      wait_sent(1);
      lclk_cycles(lag);
      write(0, x, 1);
      close(0);
      wait_idle("R2 late write");
    end

    // R2 model trace, port 1 starts a cycle after port 0
    for (int lag = 0; lag < 10; lag += 5) begin
      logic [15:0] first;
      string what;
      what = $sformatf("R2 from the start, lag %0d", lag);
      x = 12'h3A9 + 12'(lag * 16);
      settle_word(x);
      first = 16'(random32());
      restart('{first, first + 16'd1, first + 16'd1, first + 16'd1}, what);
      close(0);
      read(1, x, 1);
      read(1, x, 1);
      close(2);
      close(2);
      close(3);
      close(3);
      wait_sent(1);
      lclk_cycles(lag);
      write(0, x, 1);
      close(0);
      wait_idle(what);
      check_counters(what);
    end

    // a port that runs ahead fills its own FIFO without stalling the others
    progress("port 0 runs ahead of port 3");
    begin
      longint accepted_before[PORTS];
      bit ready_fell;
      for (int n = 0; n < 40; n++) begin
        read(0, {8'(n), 4'(n % 4)});
        read(0, {8'(n), 4'(4 + n % 4)}, 1);
        read(1, {8'(n), 4'(8 + n % 4)}, 1);
        close(2);
      end
      ready_fell = 0;
      for (int waited = 0; waited < 400; waited++) begin
        @(negedge lclk);
        if (!req_ready[0]) begin
          ready_fell = 1;
        end
      end
      if (!ready_fell) begin
        fail("port 0 ran 40 cycles ahead and never saw ready low");
      end
      for (int p = 0; p < PORTS; p++) begin
        accepted_before[p] = accepted_count[p];
      end
      for (int n = 0; n < 40; n++) begin
        close(3);
        if (n == 3) begin
          wait_sent(3);
          lclk_cycles(60);
          if (accepted_count[0] == accepted_before[0]) begin
            fail("port 0 still stalled after the lagging port closed four cycles");
          end
        end
      end
      wait_idle("port ahead");
    end

    // R4: repeated reads of one address get one reply
    for (int credit = 0; credit < 2; credit++) begin
      for (int same_bank = 0; same_bank < 2; same_bank++) begin
        for (int gap = 0; gap < 5; gap++) begin
          x = {8'(pick(256)), 4'(pick(16))};
          ready_percent[0] = credit ? 0 : 100;
          read(0, x);
          for (int i = 0; i < gap; i++) begin
            read(0, {8'(pick(256)), 4'(x[3:0] + 4'd1)});
          end
          if (gap == 4) begin
            wait_sent(0);
            lclk_cycles(60);
          end
          read(0, x);
          if (gap % 2 == 1) begin
            write(0, x);
          end
          read(0, x, 1);
          for (int p = 1; p < PORTS; p++) begin
            if (same_bank) begin
              for (int i = 0; i < 4; i++) begin
                read(p, {8'(pick(256)), x[3:0]});
              end
            end
            close(p);
          end
          read(1, x, 1);
          close(0);
          close(2);
          close(3);
          lclk_cycles(credit ? 80 : 0);
          ready_percent[0] = 100;
          wait_idle("R4");
        end
      end
    end
    progress("R4 done");

    // R4 model trace, second read after the first is answered or taken
    // A read can wait for its own cycle to close, so the first gap waits for the reply or for
    // 60 link clocks, whichever comes first.
    for (int gap = -1; gap < 14; gap += 2) begin
      logic [31:0] counts_before[8];
      logic [31:0] counts_after[8];
      longint replies_before[PORTS];
      string what;
      what = (gap < 0) ? "R4 second read after the reply or 60 clocks"
                       : $sformatf("R4 second read %0d clocks later", gap);
      progress(what);
      read_counters(counts_before);
      replies_before = reply_count;
      x = {8'(8'h60 + gap + 1), 4'(pick(16))};
      close(0);
      close(2);
      close(3);
      read(1, x);
      wait_sent(1);
      if (gap < 0) begin
        for (int waited = 0; waited < 60 && reply_count[1] == replies_before[1]; waited++) begin
          @(negedge lclk);
        end
      end else begin
        lclk_cycles(gap);
      end
      read(1, x, 1);
      wait_idle(what);
      read_counters(counts_after);
      expect_replies(what, replies_before, 1, 1);
      expect_change(what, counts_before, counts_after, 0, 1);
      expect_change(what, counts_before, counts_after, 2, 1);
    end

    // a cycle counts as closed once every port has closed it, even while some of its
    // reads still wait for reply credit
    progress("cycle closed with reads waiting for credit");
    ready_percent[0] = 0;
    for (int i = 0; i < cycle_limit; i++) begin
      read(0, {8'(16 + i), 4'(i)}, i == cycle_limit - 1);
    end
    for (int p = 1; p < PORTS; p++) begin
      close(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
    end
    lclk_cycles(300);
    check_counters("credit wait", 0);
    ready_percent[0] = 100;
    wait_idle("credit wait");
    check_counters("ordering");
    readback_all();
  endtask

  // read combining in an idle block
  // Port 0's read of X and port 1's read of X close their design cycle, port 1's offset lclk
  // cycles after port 0's (before it when the offset is negative), and ports 2 and 3 close it
  // with empty flits. The block reads the bank once, however late the second read comes.
  localparam int COMBINE_FIRST = -4;
  localparam int COMBINE_LAST = 40;

  task automatic read_combining();
    logic [11:0] words[$];
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    int misses;

    // write the words first, so that every reply has known data
    progress($sformatf("read combining of two ports at offsets of %0d to %0d lclk cycles", COMBINE_FIRST,
                       COMBINE_LAST));
    for (int offset = COMBINE_FIRST; offset <= COMBINE_LAST; offset++) begin
      words.push_back({8'(8'h80 + offset), 4'(pick(16))});
    end
    for (int i = 0; i < words.size(); i++) begin
      write(i % PORTS, words[i]);
      if (i % 16 == 15 || i == words.size() - 1) begin
        close_all();
      end
    end
    wait_idle("read combining words");
    read_counters(counts_before, 3);

    misses = 0;
    for (int offset = COMBINE_FIRST; offset <= COMBINE_LAST; offset++) begin
      string what;
      logic [11:0] x;
      longint replies_before[PORTS];
      int first;
      int second;
      realtime apart;
      what = $sformatf("read combining at offset %0d", offset);
      x = words[offset - COMBINE_FIRST];
      first = (offset >= 0) ? 0 : 1;
      second = 1 - first;
      for (int p = 0; p < PORTS; p++) begin
        replies_before[p] = reply_count[p];
      end
      watched_stamp = stamp[0];

      // queue after a rising edge, so that each flit is taken on the rising edge after next
      @(posedge lclk);
      #0.1;
      read(first, x, 1);
      close(2);
      close(3);
      for (int k = 0; k < (offset < 0 ? -offset : offset); k++) begin
        @(posedge lclk);
      end
      #0.1;
      read(second, x, 1);
      wait_idle(what);

      apart = watched_accept[1] - watched_accept[0];
      if (apart < offset * lclk_period - 0.01 || apart > offset * lclk_period + 0.01) begin
        fail($sformatf("%s: the reads were taken %0.3f ns apart", what, apart));
      end
      read_counters(counts_after, 3);
      if (counts_after[0] - counts_before[0] != 1 || counts_after[2] - counts_before[2] != 1) begin
        misses++;
      end
      expect_change(what, counts_before, counts_after, 0, 1);
      expect_change(what, counts_before, counts_after, 2, 1);
      for (int p = 0; p < PORTS; p++) begin
        expect_replies(what, replies_before, p, p < 2 ? 1 : 0);
      end
      counts_before = counts_after;
    end
    progress($sformatf("read combining: %0d of %0d offsets not combined", misses, COMBINE_LAST - COMBINE_FIRST + 1));
  endtask

  // R3: two ports read one address at offsets of 0 to 6 cycles
  task automatic test_race();
    logic [11:0] x;
    set_ports(100, 100);
    read_combining();
    for (int with_write = 0; with_write < 3; with_write++) begin
      for (int credit = 0; credit < 2; credit++) begin
        for (int first = 0; first < 2; first++) begin
          for (int offset = 0; offset <= 6; offset++) begin
            int a;
            int b;
            a = first;
            b = 1 - first;
            x = {8'(pick(256)), 4'(pick(16))};
            if (with_write == 1) begin
              write(2, x, 1);
            end else begin
              close(2);
            end
            close(3);
            if (credit) begin
              ready_percent[b] = 0;
              ready_percent[a] = (offset % 2) ? 0 : 100;
            end
            read(a, x, with_write != 2);
            if (with_write == 2) begin
              write(a, x, 1);
            end
            wait_sent(a);
            lclk_cycles(offset);
            read(b, x, 1);
            close_all();
            read(3, x, 1);
            close(0);
            close(1);
            close(2);
            if (credit) begin
              lclk_cycles(30 + pick(20));
              ready_percent[a] = 100;
              ready_percent[b] = 100;
            end
            wait_idle("R3");
          end
        end
      end
      progress($sformatf("R3 sweep %0d of 3 done", with_write + 1));
    end
    pipeline_cases();
    link_cases();
    check_counters("race", 1, 1);
    readback_all();
  endtask

  // pipeline model cases
  // The first round of a case runs from a start, where the flits wait in the ingress FIFOs
  // until every port has presented one and then enter in consecutive clocks.
  task automatic pipeline_cases();
    logic [11:0] x;
    logic [15:0] first;
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    longint replies_before[PORTS];
    int rearmed;
    int rounds;

    // bypass, port 1 reads X in back-to-back clocks
    for (int k = 0; k < 5; k++) begin
      string what;
      what = (k == 0) ? "bypass from the start" : "bypass";
      x = {8'(8'h10 + k), 4'(pick(16))};
      settle_word(x);
      if (k == 0) begin
        first = 16'(random32());
        restart('{first, first, first, first}, what);
      end
      progress(what);
      read_counters(counts_before);
      replies_before = reply_count;
      read(1, x);
      read(1, x, 1);
      if (k == 0) begin
        lclk_cycles(8);
      end
      close(0);
      close(2);
      close(3);
      wait_idle(what);
      read_counters(counts_after);
      expect_replies(what, replies_before, 1, 1);
      expect_change(what, counts_before, counts_after, 0, 1);
      expect_change(what, counts_before, counts_after, 2, 1);
    end

    // entry reserved twice
    for (int k = 0; k < 4; k++) begin
      string what;
      what = (k == 0) ? "entry reserved twice from the start" : "entry reserved twice";
      x = {8'(8'h18 + k), 4'(pick(16))};
      settle_word(x);
      if (k == 0) begin
        first = 16'(random32());
        restart('{first, first, first, first}, what);
      end
      progress(what);
      read_counters(counts_before);
      replies_before = reply_count;
      close(0);
      read(0, x);
      read(0, x, 1);
      read(1, x, 1);
      close(1);
      for (int p = 2; p < PORTS; p++) begin
        close(p);
        close(p);
      end
      wait_idle(what);
      read_counters(counts_after);
      expect_replies(what, replies_before, 0, 1);
      expect_replies(what, replies_before, 1, 1);
      expect_change(what, counts_before, counts_after, 0, 2);
      expect_change(what, counts_before, counts_after, 2, 1);
    end

    // finding 3, own read before a write of A+1
    // With free credit both reads issue before the write of cycle 1 can be ready, so the
    // last two rounds hold both reads for credit and free port 0 first.
    for (int k = 0; k < 6; k++) begin
      string what;
      bit credit;
      credit = (k >= 4);
      what = (k == 0) ? "own read before a write of A+1 from the start" :
             credit ? $sformatf("own read before a write of A+1, egress full, port 1 freed %0d clocks later",
                                10 * (k - 4))
                    : "own read before a write of A+1";
      x = {8'(8'h20 + k), 4'(pick(16))};
      settle_word(x);
      if (k == 0) begin
        first = 16'(random32());
        restart('{first, first, first, first}, what);
      end
      progress(what);
      if (credit) begin
        fill_egress(0);
        fill_egress(1);
        wait_filled(0);
        wait_filled(1);
      end
      read(0, x, 1);
      write(0, x, 1);
      close(1);
      read(1, x, 1);
      for (int p = 2; p < PORTS; p++) begin
        close(p);
        close(p);
      end
      read(2, x, 1);
      close(0);
      close(1);
      close(3);
      if (credit) begin
        wait_sent(0);
        wait_sent(1);
        lclk_cycles(40);
        ready_percent[0] = 100;
        lclk_cycles(10 * (k - 4));
        ready_percent[1] = 100;
      end
      wait_idle(what);
    end

    // re-arm at grant
    // The second reads follow by 0 to 7 link clocks, so that port 1's read passes the update
    // stage before, in and after the clock in which port 0's read is granted. Cycle A reads X
    // and cycle A + 2 reads it again, so the bank is read exactly twice.
    rearmed = 0;
    rounds = 0;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int offset = 0; offset < 8; offset++) begin
        string what;
        what = $sformatf("re-arm at grant, offset %0d", offset);
        x = {8'(8'h30 + offset), 4'(pick(16))};
        write(3, x, 1);
        close(0);
        close(1);
        close(2);
        wait_idle(what);
        lclk_cycles(repeat_index * 7 + pick(3));
        read_counters(counts_before);
        replies_before = reply_count;
        read(0, x);
        write(1, x);
        close(2);
        close(3);
        wait_sent(0);
        wait_sent(1);
        lclk_cycles(offset);
        read(0, x, 1);
        read(1, x, 1);
        close_all();
        read(2, x, 1);
        close(0);
        close(1);
        close(3);
        wait_idle(what);
        read_counters(counts_after);
        expect_replies(what, replies_before, 0, 1);
        expect_replies(what, replies_before, 1, 1);
        expect_change(what, counts_before, counts_after, 2, 2);
        if (counts_after[0] - counts_before[0] != 32'd2) begin
          rearmed++;
        end
        expect_change(what, counts_before, counts_after, 0, 2);
        rounds++;
      end
    end
    progress($sformatf("re-arm at grant: second bank read in %0d of %0d rounds", rearmed, rounds));

    // speculative barrier, port 1 answered late by offset or by credit
    for (int offset = 0; offset < 10; offset++) begin
      string what;
      bit credit;
      credit = (offset >= 8);
      what = credit ? $sformatf("speculative barrier, port 1 egress full, release %0d", offset - 8)
                    : $sformatf("speculative barrier, offset %0d", offset);
      x = {8'(8'h40 + offset), 4'(pick(16))};
      write(3, x, 1);
      close(0);
      close(1);
      close(2);
      wait_idle(what);
      progress(what);
      if (credit) begin
        fill_egress(1);
        wait_filled(1);
      end
      read(0, x);
      write(1, x);
      close(2);
      close(3);
      wait_sent(0);
      wait_sent(1);
      lclk_cycles(credit ? 0 : offset);
      read(0, x, 1);
      read(1, x, 1);
      write(0, x, 1);
      close(1);
      close(2);
      close(3);
      read(2, x, 1);
      close(0);
      close(1);
      close(3);
      if (credit) begin
        wait_sent(0);
        lclk_cycles(20 + 40 * (offset - 8));
        ready_percent[1] = 100;
      end
      wait_idle(what);
    end

    // per-address order: port 1 writes X in cycle 1 after port 0's read of X in cycle 2 is placed
    for (int lag = 0; lag < 8; lag++) begin
      string what;
      what = (lag == 0) ? "late older write from the start" : $sformatf("late older write, lag %0d", lag);
      x = {8'(8'h50 + lag), 4'(pick(16))};
      settle_word(x);
      if (lag == 0) begin
        first = 16'(random32());
        restart('{first, first, first, first}, what);
      end
      progress(what);
      close(0);
      close(0);
      read(0, x, 1);
      close(1);
      for (int p = 2; p < PORTS; p++) begin
        repeat (3) close(p);
      end
      wait_sent(0);
      lclk_cycles(lag);
      write(1, x, 1);
      close(1);
      wait_idle(what);
    end

    // per-address order: the first flits of cycles 0 and 1 on one address enter together
    // Run every ordered pair of ports, because the window finds the link of a same-clock
    // allocation separately for each pair.
    for (int pair = 0; pair < PORTS * (PORTS - 1); pair++) begin
      for (int k = 0; k < 2; k++) begin
        string what;
        int newer;
        int older;
        logic [15:0] starts[PORTS];
        newer = pair / (PORTS - 1);
        older = (newer + 1 + pair % (PORTS - 1)) % PORTS;
        what = $sformatf("older write in the clock of the newer read, port %0d after port %0d, round %0d",
                         newer, older, k);
        x = {8'(8'h58 + k), 4'(pick(16))};
        settle_word(x);
        first = 16'(random32());
        for (int p = 0; p < PORTS; p++) begin
          starts[p] = (p == newer) ? first + 16'd1 : first;
        end
        restart(starts, what);
        progress(what);
        read(newer, x, 1);
        if (k == 0) begin
          write(older, x, 1);
        end else begin
          read(older, x);
          write(older, x, 1);
        end
        close(older);
        for (int p = 0; p < PORTS; p++) begin
          if (p != newer && p != older) begin
            repeat (2) close(p);
          end
        end
        wait_idle(what);
      end
    end

    // per-address order: a read of cycle 1 while cycle 0 still waits for a write of its address
    for (int lag = 0; lag < 20; lag += 5) begin
      string what;
      what = $sformatf("read of A+1 while A is open from the start, lag %0d", lag);
      x = {8'(8'h5A + lag), 4'(pick(16))};
      settle_word(x);
      first = 16'(random32());
      restart('{first + 16'd1, first, first, first}, what);
      progress(what);
      read(0, x, 1);
      read(1, x);
      for (int p = 2; p < PORTS; p++) begin
        repeat (2) close(p);
      end
      wait_sent(0);
      lclk_cycles(lag);
      write(1, x, 1);
      close(1);
      wait_idle(what);
    end
  endtask

  // findings T3 to T5, T8 and T9, links between design cycles
  // Each case holds one port's replies so that its cycle stays open, and sweeps the later
  // flits over the clocks in which entries free, so that links are made, moved and dropped
  // around the frees. The window checks every link it holds, and the model every reply.
  task automatic link_cases();
    logic [11:0] x;
    logic [11:0] z;
    logic [11:0] w;
    logic [15:0] first;

    // T3, a newer read compared as its older entry frees, and a write of W into that index
    for (int lag = 0; lag < 8; lag++) begin
      string what;
      what = $sformatf("finding T3: link compared as its target frees, lag %0d", lag);
      x = {8'(8'h60 + lag), 4'h0};
      z = {8'(8'h60 + lag), 4'h2};
      w = {8'(8'h68 + lag), 4'h4};
      settle_word(x);
      progress(what);
      fill_egress(3);
      wait_filled(3);
      read(0, x, 1);
      read(3, z, 1);
      close(1);
      close(2);
      wait_sent(0);
      wait_sent(3);
      lclk_cycles(lag);
      read(1, x, 1);
      close(2);
      write(2, w, 1);
      close(0);
      close(1);
      close(3);
      close(0);
      close(3);
      wait_sent(2);
      lclk_cycles(40);
      ready_percent[3] = 100;
      wait_idle(what);
    end

    // T4, a newer read frees before its older read, and W takes the freed index
    for (int lag = 0; lag < 6; lag++) begin
      string what;
      what = $sformatf("finding T4: newer entry frees first, lag %0d", lag);
      x = {8'(8'h70 + lag), 4'h0};
      w = {8'(8'h78 + lag), 4'h4};
      settle_word(x);
      progress(what);
      fill_egress(1);
      wait_filled(1);
      read(1, x, 1);
      close(0);
      close(2);
      close(3);
      read(2, x, 1);
      close(0);
      close(1);
      close(3);
      wait_sent(2);
      lclk_cycles(10 + 3 * lag);
      write(2, w, 1);
      close(0);
      close(1);
      close(3);
      wait_sent(2);
      lclk_cycles(40);
      ready_percent[1] = 100;
      wait_idle(what);
    end

    // T5, cycle 1 drains while cycle 0 waits, then cycles 3 and 4 follow
    for (int release_lag = 0; release_lag < 40; release_lag += 13) begin
      string what;
      what = $sformatf("finding T5: cycle A+1 finishes before A, release after %0d", release_lag);
      progress(what);
      fill_egress(3);
      wait_filled(3);
      read(3, 12'h832, 1);
      close(0);
      close(1);
      close(2);
      write(0, 12'h821, 1);
      read(1, 12'h854, 1);
      close(2);
      close(3);
      for (int p = 0; p < PORTS; p++) begin
        read(p, {8'(8'h88 + p), 4'(4 * p + 1)}, 1);
      end
      for (int p = 0; p < 3; p++) begin
        wait_sent(p);
      end
      lclk_cycles(40 + release_lag);
      ready_percent[3] = 100;
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          write(p, {8'(8'h8C + c), 4'(4 * p + 2)});
          read(p, {8'(8'h8C + c), 4'(4 * p + 3)}, 1);
        end
      end
      wait_idle(what);
    end
    check_counters("finding T5");

    // T8, a newer flit accepted in the clock in which the older one is refused by the room rule
    // Port 2 holds A open while port 1 leaves the later cycles one entry short of their cap.
    for (int lag = 0; lag < 4; lag++) begin
      string what;
      what = $sformatf("finding T8: older flit refused in the clock of the newer, lag %0d", lag);
      x = {8'(8'h90 + lag), 4'h5};
      settle_word(x);
      progress(what);
      close(0);
      close(1);
      close(3);
      for (int i = 0; i < window_entries / 3 - 1; i++) begin
        read(1, {8'(8'hA0 + i), 4'(i)}, i == window_entries / 3 - 2);
      end
      wait_sent(1);
      lclk_cycles(30);
      close(0);
      write(0, x, 1);
      write(3, x, 1);
      wait_sent(0);
      lclk_cycles(10 * lag);
      close(2);
      close(2);
      read(2, x, 1);
      read(1, x, 1);
      close(3);
      read(3, x, 1);
      align_ports();
      wait_idle(what);
    end

    // T8, new accesses of X from cycles A, A+1 and A+2 in one clock
    for (int k = 0; k < 3; k++) begin
      string what;
      what = $sformatf("finding T8: X in three cycles in one clock, round %0d", k);
      x = {8'(8'h98 + k), 4'h6};
      settle_word(x);
      progress(what);
      close(1);
      close(2);
      close(2);
      wait_sent(1);
      wait_sent(2);
      lclk_cycles(4);
      write(0, x, 1);
      write(1, x, 1);
      read(2, x, 1);
      lclk_cycles(k);
      read(3, x, 1);
      read(3, x, 1);
      read(0, x, 1);
      align_ports();
      wait_idle(what);
    end

    // T9, a later cycle places X before the first flits of the older cycle after a reset
    for (int lag = 0; lag < 8; lag++) begin
      string what;
      bit lclk_reset;
      lclk_reset = lag % 2;
      what = $sformatf("finding T9: first accesses across two cycles after the %s reset, lag %0d",
                       lclk_reset ? "lclk" : "cclk", lag);
      x = {8'(8'hB0 + lag), 4'h0};
      w = {8'(8'hB0 + lag), 4'h4};
      settle_word(x);
      wait_idle(what);
      progress(what);
      if (lclk_reset) begin
        pulse_reset(0, 1, 0, LCLK_RESET_NS);
      end else begin
        pulse_reset(1, 0, 0, CCLK_RESET_NS);
      end
      first = 16'(random32());
      stamp[0] = first;
      for (int p = 1; p < PORTS; p++) begin
        stamp[p] = first + 16'd1;
      end
      for (int p = 0; p < PORTS; p++) begin
        epoch_first[p] = 1;
      end
      read(1, x, 1);
      read(0, w);
      close(2);
      close(3);
      wait_sent(0);
      lclk_cycles(lag);
      write(0, x, 1);
      read(2, x, 1);
      align_ports();
      wait_idle(what);
    end
  endtask

  // calls that filled the later cycles
  int fill_round = 0;

  // R6 and large cycles with port 3 lagging: ports 0 to 2 send the first part of cycle A,
  // port 3 sends mixed accesses to new addresses, then reads of new addresses only,
  // then rereads and a rewrite of the first part
  task automatic large_cycle(int first_part, int tail_mixed, int tail_reads, bit rewrite, int writes_percent,
                             bit fill_later, string what);
    logic [11:0] addr[64];
    int distinct;
    distinct = first_part + tail_mixed + tail_reads;
    progress($sformatf("%s: %0d distinct addresses, port 3 lagging", what, distinct));
    for (int i = 0; i < distinct; i++) begin
      addr[i] = 12'(i * 37 + pick(3) * 1024 + 7);
    end

    // first part of cycle A
    for (int i = 0; i < first_part; i++) begin
      int p;
      p = i % 3;
      if (i == 2 || chance(writes_percent)) begin
        write(p, addr[i]);
      end else begin
        read(p, addr[i]);
      end
      if (chance(30)) begin
        write((p + 1) % 3, addr[i]);
      end
    end
    close(0);
    close(1);
    close(2);

    // one of ports 0 to 2, a different one at each call, offers the later cycles more
    // entries than they can hold, so that the room rule sees the allocations of each port:
    // 12 reads in each of A+1 and A+2, or in the second round of ports a full cycle in A+2
    for (int n = 0; n < 2; n++) begin
      int reads;
      reads = 12;
      if (fill_round % 6 >= 3) begin
        reads = (n == 0) ? 0 : cycle_limit;
      end
      for (int i = 0; i < reads && fill_later; i++) begin
        read(fill_round % 3, 12'hF00 + 12'(n * 32 + i));
      end
      close(0);
      close(1);
      close(2);
    end
    if (fill_later) begin
      fill_round++;
    end
    for (int n = 0; n < 3; n++) begin
      close(0);
      close(1);
      close(2);
    end
    lclk_cycles(300);

    // port 3 brings the rest of A
    for (int i = first_part; i < first_part + tail_mixed; i++) begin
      if (chance(50)) begin
        write(3, addr[i]);
      end else begin
        read(3, addr[i]);
      end
    end
    for (int i = first_part + tail_mixed; i < distinct; i++) begin
      read(3, addr[i]);
    end
    if (rewrite) begin
      read(3, addr[0]);
      read(3, addr[1]);
      write(3, addr[2]);
      read(3, addr[distinct - 1]);
    end
    close(3);
    for (int n = 0; n < 5; n++) begin
      close(3);
    end
    close_all();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = p; i < distinct && i < cycle_limit; i += 4) begin
        read(p, addr[i]);
      end
      close(p);
    end
    wait_idle(what);
  endtask

  // the room check of the window can keep later cycles 3 entries below their 16, so a
  // cycle of 33 to 35 distinct addresses may or may not split: those cases are built so
  // that the results are the same either way
  // finding 2, continuation write behind a sealed read
  task automatic continuation_write();
    logic [11:0] x;
    logic [11:0] target;
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    string what;
    what = "finding 2: continuation write behind a sealed read";
    x = 12'h5B3;
    target = 12'h5C4;
    write(3, x, 1);
    close(0);
    close(1);
    close(2);
    wait_idle(what);
    progress(what);
    read_counters(counts_before);
    fill_egress(0);
    wait_filled(0);
    read(0, x, 1);
    close(2);
    close(3);
    wait_sent(0);
    lclk_cycles(20);
    for (int i = 0; i < window_entries - 1; i++) begin
      write(1, {8'(8'h70 + i), 4'(i)});
    end
    write(1, target);
    write(1, x, 1);
    wait_sent(1);
    lclk_cycles(60);
    ready_percent[0] = 100;
    read(2, x);
    read(2, target);
    read(2, 12'h700, 1);
    close(0);
    close(1);
    close(3);
    wait_idle(what);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 1);
  endtask

  // findings T2 and T7, links of A+1 to an address of A across a split
  // Port 3's read of X in A is held for credit while port 2 fills the window with reads of A
  // and splits it, so the sealed entry of X frees only once port 3 is released. Port 0 reads
  // and writes X in the continuation, lag link clocks after that release or before it when lag
  // is negative, with its own replies held, so that the continuation write waits. Port 1's
  // read of X in A+1 must wait for that write: in T2 it was linked to the sealed entry before
  // the split, and in T7 it comes after the continuation.
  task automatic split_link(bit late_read, int lag);
    logic [11:0] x;
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    int later;
    string what;
    what = $sformatf("finding %s: link of A+1 across a split, lag %0d", late_read ? "T7" : "T2", lag);
    x = {8'(8'hC0 + 2 * (lag + 8) + int'(late_read)), 4'h0};
    settle_word(x);
    progress(what);
    read_counters(counts_before);
    fill_egress(3);
    wait_filled(3);
    fill_egress(0);
    wait_filled(0);

    // port 3 reads X in A, port 1 closes A and reads new addresses in A+1
    // The entries of A+1 leave A less than the window, so the model splits A where the RTL does.
    later = window_entries / 3 - 1;
    model.split_capacity = window_entries - later + int'(late_read);
    read(3, x, 1);
    close(1);
    if (!late_read) begin
      read(1, x);
    end
    for (int i = int'(!late_read); i < later - int'(late_read); i++) begin
      read(1, {8'(8'hF0 + i), 4'(i)});
    end
    wait_sent(1);
    wait_sent(3);
    lclk_cycles(30);

    // port 2 fills the window with reads of A, and one more splits it
    for (int i = 0; i < window_entries - later + int'(late_read); i++) begin
      read(2, {8'(8'h40 + i / 16), 4'(i)}, i == window_entries - later + int'(late_read) - 1);
    end
    wait_sent(2);
    lclk_cycles(40);

    // release port 3 and send the continuation read and write of X lag link clocks apart
    // A negative lag sends the continuation first, so that its compare can fall in the clock
    // in which the sealed read of X is granted and its link is dropped.
    if (lag >= 0) begin
      ready_percent[3] = 100;
      lclk_cycles(lag);
    end
    read(0, x);
    write(0, x, 1);
    if (lag < 0) begin
      lclk_cycles(-lag);
      ready_percent[3] = 100;
    end
    if (late_read) begin
      lclk_cycles(lag < 0 ? -lag : lag);
      read(1, x);
    end
    read(1, 12'hFFF, 1);
    wait_sent(0);
    wait_sent(1);
    lclk_cycles(60);
    ready_percent[0] = 100;
    close(2);
    read(2, x, 1);
    read(3, x, 1);
    align_ports();
    wait_idle(what);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 1);
    model.split_capacity = window_entries;
  endtask

  // four ports meet one new address at a split
  // Port 0's reads fill the window while its replies are held, so the sealed part stays
  // until they drain and the four flits of X wait together for one continuation entry.
  task automatic shared_split();
    logic [11:0] x;
    logic [31:0] counts_before[8];
    logic [31:0] counts_held[8];
    logic [31:0] counts_after[8];
    string what;
    what = "four ports meet one new address at a split";
    x = 12'h3A7;
    progress(what);
    read_counters(counts_before);
    fill_egress(0);
    wait_filled(0);

    // fill the window with held reads of cycle A
    for (int i = 0; i < window_entries; i++) begin
      read(0, {8'(8'h40 + i), 4'(i)});
    end
    wait_sent(0);
    lclk_cycles(60);

    // present X on every port in one clock, then check for exactly one split
    read(0, x, 1);
    read(1, x, 1);
    read(2, x, 1);
    write(3, x, 1);
    lclk_cycles(60);
    read_counters(counts_held);
    expect_change($sformatf("%s, replies held", what), counts_before, counts_held, 5, 1);

    // release port 0 and let the continuation finish
    ready_percent[0] = 100;
    wait_idle(what);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 1);
  endtask

  // finding 1, later share while A waits for credit
  task automatic share_after_open();
    logic [11:0] x;
    logic [11:0] y;
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    string what;
    what = "finding 1: later share while A waits for credit";
    x = 12'h6D5;
    y = 12'h6E6;
    write(3, x);
    write(3, y, 1);
    close(0);
    close(1);
    close(2);
    wait_idle(what);
    progress(what);
    read_counters(counts_before);
    fill_egress(0);
    wait_filled(0);

    // cycle A: one read held for credit, every port closes it
    read(0, x, 1);
    close(1);
    close(2);
    close(3);

    // A+1 closed at once except by port 1, A+2 of 12 addresses with port 0's first
    close(0);
    close(2);
    close(3);
    write(0, x);
    write(0, y, 1);
    wait_sent(0);
    for (int p = 2; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) begin
        write(p, {8'(8'h80 + 8 * p + i), 4'(4 * p + i)}, i == 4);
      end
    end
    lclk_cycles(100);

    // port 1 brings A+1 at the limit, then closes A+2
    read(1, x);
    read(1, y);
    for (int i = 2; i < cycle_limit; i++) begin
      read(1, {8'(8'h90 + i), 4'(i)}, i == cycle_limit - 1);
    end
    close(1);
    lclk_cycles(200);
    ready_percent[0] = 100;
    read(2, x);
    read(2, y, 1);
    close(0);
    close(1);
    close(3);
    wait_idle(what);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 0);
  endtask

  // room for later cycles while port 3 holds cycle A open
  // The runner sends reads of new addresses in A+1 and then a reserved-opcode marker, which
  // BAD_OPCODE counts once every read before it has been placed. With free entries the
  // runner never waits for a candidate, so port p alone places exactly ENTRIES/3 - p.
  task automatic later_room(int runner, int reads, bit expect_placed);
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    string what;
    what = $sformatf("room for later cycles, port %0d with %0d new addresses", runner, reads);
    progress(what);
    read_counters(counts_before);
    for (int p = 0; p < PORTS - 1; p++) begin
      close(p);
    end
    for (int i = 0; i < reads; i++) begin
      read(runner, {8'(8'hC0 + i), 4'(i)});
    end
    put(runner, OP_RESERVED, 0, 12'(random32()), random64());
    for (int p = 0; p < PORTS - 1; p++) begin
      wait_sent(p);
    end
    lclk_cycles(200);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 7, expect_placed ? 1 : 0);

    // port 3 closes A, then every port closes A+1
    close(3);
    close_all();
    wait_idle(what);
  endtask

  task automatic test_split();
    set_ports(100, 100);

    // start every port's count, since the window waits for a first flit on each port
    close_all();
    wait_idle("start");
    for (int runner = 0; runner < PORTS - 1; runner++) begin
      later_room(runner, window_entries / 3 - runner, 1);
      later_room(runner, window_entries / 3 - runner + 1, 0);
    end
    check_counters("room for later cycles");
    model.verbose = 1;
    model.split_capacity = 0;
    share_after_open();
    check_counters("finding 1");
    model.split_capacity = window_entries;
    continuation_write();
    check_counters("finding 2");
    shared_split();
    check_counters("shared address at a split");
    for (int lag = -8; lag < 8; lag++) begin
      split_link(0, lag);
      split_link(1, lag);
    end
    check_counters("findings T2 and T7");
    model.split_capacity = cycle_limit;
    large_cycle(cycle_limit - 6, 6, 0, 1, 40, 1, "R6 at the limit");
    check_counters("R6 at the limit");
    model.split_capacity = cycle_limit + 1;
    model.splits_optional++;
    large_cycle(cycle_limit - 5, 5, 1, 0, 30, 1, "R6 one over the limit");
    check_counters("R6 one over the limit");
    model.split_capacity = cycle_limit;
    large_cycle(cycle_limit - 4, 4, 4, 1, 30, 1, "R6 four over the limit");
    check_counters("R6 four over the limit");
    for (int k = 0; k < 4; k++) begin
      int size;
      size = cycle_limit / 2 + 1 + pick(cycle_limit - cycle_limit / 2);
      large_cycle(size - 6, 6, 0, 1, 50, 1, "large cycle");
    end
    check_counters("large cycles");
    model.split_capacity = window_entries;
    large_cycle(window_entries - 5, 6, 0, 1, 30, 0, "cycle over the window size");
    check_counters("cycle over the window size");
    model.split_capacity = cycle_limit;
    readback_all();
  endtask

  // R9: order rewrites during conflicting writes, pclk reset alone, and the order across a cclk reset
  task automatic conflict_cycle(logic [11:0] hot[4]);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        read(p, hot[(i + p) % 4]);
        write(p, hot[(i + p) % 4]);
      end
      close(p);
    end
  endtask

  // the order in force on the link side, seen through write conflicts
  // Word r is written by the ports of ranks r to 3 of the order, so its kept write names the
  // port of rank r, and the three words together name the order.
  task automatic order_in_force(logic [7:0] order, string what);
    logic [11:0] words[3];
    logic [63:0] data[3][PORTS];
    for (int r = 0; r < 3; r++) begin
      words[r] = {8'(8'hC0 + pick(64)), 4'(4 * r + pick(4))};
      for (int q = r; q < PORTS; q++) begin
        int port;
        port = int'(order[2 * q +: 2]);
        data[r][port] = tagged_data(port, words[r]);
        put(port, OP_WRITE, 0, words[r], data[r][port]);
      end
    end
    close_all();
    for (int r = 0; r < 3; r++) begin
      read(0, words[r], r == 2);
    end
    close(1);
    close(2);
    close(3);
    wait_idle(what);
    for (int r = 0; r < 3; r++) begin
      int port;
      port = int'(order[2 * r +: 2]);
      if (reply_word[int'(words[r])] !== data[r][port]) begin
        fail($sformatf("%s: word %03h holds %016h, not the write of port %0d of rank %0d in order %02h", what,
                       words[r], reply_word[int'(words[r])], port, r, order));
      end
    end
  endtask

  // APB transfers around a pclk reset
  // pclk_rst_n is held low for its minimum length and rises a lead of 0 to 9.5 ns before a
  // rising pclk edge, edge 1. The master drives the setup phase 1 ns after edge 1 and the
  // access phase 1 ns after edge 2, and holds it until pready, so the transfer completes on
  // APB_READY_EDGE, with three wait states.
  localparam int RELEASE_LEADS = 12;
  localparam real RELEASE_LEAD_NS[RELEASE_LEADS] = '{0.0, 0.5, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 9.5};
  localparam logic [7:0] RESET_CASE_ORDER = 8'h63;

  // pull pclk_rst_n low so that it rises a lead before a rising pclk edge, returned as first_edge
  task automatic pclk_reset_before_edge(real length, real lead, output realtime first_edge, output int change);
    realtime fall_time;
    @(posedge pclk);
    first_edge = $realtime + pclk_period * (1 + $ceil((length + lead) / pclk_period));
    fall_time = first_edge - lead - length;
    #(fall_time - $realtime);
    change = model.order_change($realtime, DEFAULT_ORDER);
    pclk_rst_n = 0;
    #(length);
    pclk_rst_n = 1;
  endtask

  // one transfer from a setup phase driven now, returning 1 ns after the edge that completes it
  task automatic apb_transfer_now(bit write_access, logic [11:0] addr, logic [31:0] wdata,
                                  output logic [31:0] rdata, output logic slverr, output int waits);
    apb_setup(write_access, addr, wdata);
    #(pclk_period);
    apb_penable = 1;
    apb_complete(rdata, slverr);
    waits = apb_waits;
    #2.0;
  endtask

  // the edge after the release that completes a transfer waiting from before it
  function automatic void expect_ready_edge(string what, realtime completed, realtime released);
    int completing;
    realtime lead;
    if (completed < released) begin
      fail($sformatf("%s completed before pclk_rst_n rose", what));
      return;
    end
    completing = edge_after(completed, released);
    lead = completed - (completing - 1) * pclk_period - released;
    if (completing != APB_READY_EDGE && !(completing == APB_READY_EDGE + 1 && lead < SYNC_RECOVERY_NS)) begin
      fail($sformatf("%s completed on pclk edge %0d after the release, expected edge %0d", what, completing,
                     APB_READY_EDGE));
    end
  endfunction

  task automatic apb_release_case(real lead, bit read_first);
    string what;
    realtime first_edge;
    int reset_change;
    int write_change;
    int waits;
    logic [31:0] value;
    logic [31:0] priority_value;
    logic slverr;
    what = $sformatf("PRIORITY write on the first pclk edge %0.1f ns after a pclk reset", lead);
    if (read_first) begin
      what = $sformatf("ID read on the first pclk edge %0.1f ns after a pclk reset", lead);
    end
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1;
    pclk_reset_before_edge(PCLK_RESET_NS, lead, first_edge, reset_change);
    #(first_edge + 1.0 - $realtime);
    if (read_first) begin
      apb_transfer_now(0, REG_ID, 32'h0, value, slverr, waits);
      if (value !== 32'h444D_5301) begin
        fail($sformatf("%s returns %08h", what, value));
      end
    end else begin
      write_change = model.order_change($realtime, RESET_CASE_ORDER);
      apb_transfer_now(1, REG_PRIORITY, {24'h0, RESET_CASE_ORDER}, value, slverr, waits);
    end
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: pslverr %b", what, slverr));
    end
    expect_ready_edge(what, last_pclk_rise, first_edge - lead);
    if (!read_first) begin
      int id_waits;
      apb_transfer_now(0, REG_ID, 32'h0, value, slverr, id_waits);
      if (value !== 32'h444D_5301 || slverr !== 1'b0) begin
        fail($sformatf("ID read after the %s returns %08h, pslverr %b", what, value, slverr));
      end
    end
    apb_idle();
    apb_lock = 0;
    programmed_order = read_first ? DEFAULT_ORDER : RESET_CASE_ORDER;
    wait_status(0, 1'b1, what);
    model.order_loaded(read_first ? reset_change : write_change, $realtime);
    apb_read(REG_PRIORITY, priority_value);
    progress($sformatf("%s: %0d wait states, ID %08h, PRIORITY %02h", what, waits, value, priority_value[7:0]));
    if (priority_value !== {24'h0, programmed_order}) begin
      fail($sformatf("PRIORITY reads %08h after the %s, expected %02h", priority_value, what, programmed_order));
    end
    if (!read_first) begin
      order_in_force(RESET_CASE_ORDER, what);
    end
  endtask

  // A transfer set up start_edge pclk edges after pclk_rst_n falls is in its access phase
  // from the third edge on, so it waits for the end of the reset and then takes effect.
  task automatic apb_in_pclk_reset(real length, int start_edge, bit write_access);
    string what;
    int reset_change;
    int write_change;
    int waits;
    logic [31:0] value;
    logic slverr;
    realtime completed;
    realtime released;
    what = $sformatf("ID read set up on pclk edge %0d of a pclk reset of %0.0f ns", start_edge, length);
    if (write_access) begin
      what = $sformatf("PRIORITY write set up on pclk edge %0d of a pclk reset of %0.0f ns", start_edge, length);
    end
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1;
    @(posedge pclk);
    #0.5;
    reset_change = model.order_change($realtime, DEFAULT_ORDER);
    pclk_rst_n = 0;
    fork
      begin
        #(length);
        pclk_rst_n = 1;
        released = $realtime;
      end
      begin
        repeat (start_edge) @(posedge pclk);
        #1.0;
        apb_transfer_now(write_access, write_access ? REG_PRIORITY : REG_ID, {24'h0, RESET_CASE_ORDER}, value,
                         slverr, waits);
        completed = last_pclk_rise;
        if (write_access) begin
          write_change = model.order_change($realtime, RESET_CASE_ORDER);
        end
      end
    join
    progress($sformatf("%s: %0d wait states, completed %0.1f ns after the pin rose, read data %08h", what, waits,
                       completed - released, value));
    expect_ready_edge(what, completed, released);
    if (slverr !== 1'b0 || (!write_access && value !== 32'h444D_5301)) begin
      fail($sformatf("%s returns %08h, pslverr %b", what, value, slverr));
    end
    apb_idle();
    apb_lock = 0;
    programmed_order = write_access ? RESET_CASE_ORDER : DEFAULT_ORDER;
    wait_status(0, 1'b1, what);
    model.order_loaded(write_access ? write_change : reset_change, $realtime);
    apb_read(REG_PRIORITY, value);
    if (value !== {24'h0, programmed_order}) begin
      fail($sformatf("PRIORITY reads %08h after the %s, expected %02h", value, what, programmed_order));
    end
  endtask

  // an ID read whose access phase meets edge 1 or 2 after pclk_rst_n falls, and is served
  task automatic apb_at_pclk_fall(int completing);
    string what;
    int change;
    int waits;
    logic [31:0] value;
    logic slverr;
    what = $sformatf("ID read completing on pclk edge %0d of a pclk reset", completing);
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1;
    @(posedge pclk);
    fork
      begin
        #(2.0 * pclk_period - (completing - 1) * pclk_period - pclk_period / 2.0);
        change = model.order_change($realtime, DEFAULT_ORDER);
        pclk_rst_n = 0;
        #(PCLK_RESET_NS);
        pclk_rst_n = 1;
      end
      begin
        #1.0;
        apb_transfer_now(0, REG_ID, 32'h0, value, slverr, waits);
        if (edge_after(last_pclk_rise, pclk_fall) != completing) begin
          fail($sformatf("%s: the case missed its edge", what));
        end
      end
    join
    progress($sformatf("%s: %0d wait states, ID %08h", what, waits, value));
    if (waits != 0 || value !== 32'h444D_5301 || slverr !== 1'b0) begin
      fail($sformatf("%s: %0d wait states, ID %08h, pslverr %b", what, waits, value, slverr));
    end
    apb_idle();
    apb_lock = 0;
    programmed_order = DEFAULT_ORDER;
    wait_status(0, 1'b1, what);
    model.order_loaded(change, $realtime);
    check_pclk_defaults();
  endtask

  task automatic apb_reset_cases();
    progress("APB transfers around a pclk reset");
    for (int k = 0; k < RELEASE_LEADS; k++) begin
      apb_release_case(RELEASE_LEAD_NS[k], 0);
      apb_release_case(RELEASE_LEAD_NS[k], 1);
    end
    apb_in_pclk_reset(PCLK_RESET_NS, 1, 0);
    apb_in_pclk_reset(2.0 * PCLK_RESET_NS, 3, 1);
    apb_at_pclk_fall(1);
    apb_at_pclk_fall(2);
  endtask

  task automatic test_priority();
    logic [11:0] hot[4];
    logic [31:0] value;
    set_ports(100, 100);
    apb_reset_cases();
    for (int i = 0; i < 4; i++) begin
      hot[i] = {8'(pick(256)), 4'(4 * i + pick(4))};
    end
    // the order is the one in force when the first flit of a cycle enters the window
    progress("order taken at the first flit of a cycle");
    for (int k = 0; k < 4; k++) begin
      logic [7:0] next_order;
      longint replies_before;
      do begin
        next_order = random_order();
      end while (next_order == programmed_order);
      wait_idle("order latch");
      replies_before = reply_count[0];
      read(0, hot[0]);
      for (int waited = 0; waited < 300 && reply_count[0] == replies_before; waited++) begin
        @(negedge lclk);
      end
      if (reply_count[0] == replies_before) begin
        progress("read of an open cycle not answered before the cycle closed");
      end
      set_priority(next_order);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          write(p, hot[i]);
        end
        close(p);
      end
      conflict_cycle(hot);
      close_all();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          read(p, hot[i]);
        end
        close(p);
      end
    end
    wait_idle("order latch");

    progress("R9: priority rewrites during conflicting writes");
    order_stop = 0;
    fork
      order_changes(150, 1);
    join_none
    for (int n = 0; n < 160; n++) begin
      conflict_cycle(hot);
      for (int p = 0; p < PORTS; p++) begin
        valid_percent[p] = 60 + pick(41);
      end
      while (queued() > 40) begin
        @(negedge lclk);
      end
      if (n % 40 == 39) begin
        progress($sformatf("R9: %0d cycles", n + 1));
      end
    end
    order_stop = 1;
    set_ports(100, 100);
    wait_idle("R9");
    while (apb_lock) begin
      @(negedge pclk);
    end

    // a programmed order survives a cclk or lclk reset alone
    for (int kind = 0; kind < 4; kind++) begin
      bit do_cclk;
      bit long_reset;
      logic [7:0] order;
      do_cclk = (kind % 2 == 0);
      long_reset = (kind < 2);
      order = (kind == 0) ? 8'h1B : random_order();
      progress($sformatf("order %02h across a%s %s reset alone", order, long_reset ? " long" : "",
                         do_cclk ? "cclk" : "lclk"));
      set_priority(order);
      for (int n = 0; n < 4; n++) begin
        conflict_cycle(hot);
      end
      wait_idle("before reset");
      fork
        pulse_reset(do_cclk, !do_cclk, 0, long_reset ? 10.0 * pclk_period : reset_length(do_cclk, !do_cclk, 0));
        begin
          bit seen;
          seen = 0;
          while (long_reset && (!cclk_rst_n || !lclk_rst_n)) begin
            apb_read(REG_STATUS, value);
            if ((!cclk_rst_n || !lclk_rst_n) && value[2:1] === 2'b00) begin
              seen = 1;
            end
          end
          if (long_reset && !seen) begin
            fail("STATUS[2:1] never read 0 during a long datapath reset");
          end
        end
      join
      wait_status(1, 1'b1, "cclk datapath after reset");
      wait_status(2, 1'b1, "lclk datapath after reset");
      restart_stamps(16'(random32()), 0);
      for (int n = 0; n < 4; n++) begin
        conflict_cycle(hot);
      end
      close_all();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 4; i++) begin
          read(p, hot[i]);
        end
        close(p);
      end
      wait_idle("after reset");
      check_counters("after reset");
    end
    readback_all();
  endtask

  // resets of each domain alone and together in mid-traffic
  // accesses on every port, first stamps apart with port 1 earliest
  function automatic void first_cycle_after_reset();
    int spread;
    spread = pick(3);
    stamp[1] = 16'(random32());
    stamp[0] = stamp[1] + 16'(spread + 1);
    stamp[2] = stamp[1] + 16'(pick(spread + 2));
    stamp[3] = stamp[1] + 16'(pick(spread + 2));
    for (int p = 0; p < PORTS; p++) begin
      epoch_first[p] = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      read(p, pool[pick(pool_size)]);
      write(p, pool[pick(pool_size)]);
      read(p, pool[pick(pool_size)], 1);
    end
  endfunction

  task automatic reset_in_traffic(bit do_cclk, bit do_lclk, bit do_pclk, string what, real extra_length = 0.0,
                                  bit until_closed = 0);
    progress($sformatf("%s in mid-traffic", what));
    traffic_stop = 0;
    pressure_stop = 0;
    fork
      traffic(100000);
      pressure(0);
    join_none
    lclk_cycles(300 + pick(400));
    #(0.05 * pick(20));
    if (do_pclk && !do_cclk && !do_lclk) begin
      pulse_reset(0, 0, 1, PCLK_RESET_NS + extra_length);
      check_pclk_defaults();
      lclk_cycles(200);
      traffic_stop = 1;
      pressure_stop = 1;
      wait (!traffic_running);
      wait_idle(what);
      check_counters(what);
      return;
    end
    // the first cycle after the reset waits at the ports while the reset is in force, so its
    // first flits go in on the first lclk edge with ready high
    fork
      pulse_reset(do_cclk, do_lclk, do_pclk, until_closed ? 0.0 : reset_length(do_cclk, do_lclk, do_pclk) + extra_length);
      begin
        wait (reset_applied);
        traffic_stop = 1;
        pressure_stop = 1;
        wait (!traffic_running);
        first_cycle_after_reset();
      end
    join
    if (do_pclk) begin
      check_pclk_defaults();
    end
    traffic_stop = 0;
    traffic(20);
    align_ports();
    wait_idle(what);
    check_counters(what);
  endtask

  task automatic preload();
    progress("writing every word");
    stream(256, 4, 1, 256, 0, 0, "preload_requests_per_cycle");
  endtask

  // memory after a reset
  // A case numbers its design cycles from case_first, keeps the value of each of its words
  // from before the case and every kept write by cycle, and logs the replies taken before
  // its reset. Write data are unique, so a value names the write that made it.
  logic [15:0] case_first;
  int case_words[$];
  logic [63:0] case_before[int];
  logic [63:0] case_kept[int];
  logic [63:0] case_replaced[int];

  function automatic int case_cycle(int port);
    return int'(16'(stamp[port] - case_first));
  endfunction

  function automatic void case_begin(logic [15:0] first);
    case_first = first;
    case_words.delete();
    case_before.delete();
    case_kept.delete();
    case_replaced.delete();
    logged_replies.delete();
    logging_replies = 1;
  endfunction

  // write a word in the port's present cycle, as the kept write or as a write from before a
  // split that the continuation replaces
  function automatic void case_write(int port, logic [11:0] addr, bit last = 0, bit replaced = 0);
    logic [63:0] data;
    data = tagged_data(port, addr);
    if (replaced) begin
      case_replaced[case_cycle(port) * 4096 + int'(addr)] = data;
    end else begin
      case_kept[case_cycle(port) * 4096 + int'(addr)] = data;
    end
    put(port, OP_WRITE, last, addr, data);
  endfunction

  // write the words with known values, up to the design-cycle limit in a cycle
  task automatic case_settle(logic [11:0] words[$]);
    for (int first = 0; first < words.size(); first += cycle_limit) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = first + p; i < first + cycle_limit && i < words.size(); i += PORTS) begin
          logic [63:0] data;
          data = tagged_data(p, words[i]);
          case_words.push_back(int'(words[i]));
          case_before[int'(words[i])] = data;
          put(p, OP_WRITE, 0, words[i], data);
        end
        close(p);
      end
    end
    wait_idle("known words");
  endtask

  // order of a value of a word: -1 from before the case, 2n for a write of cycle n from before
  // a split, 2n + 1 for the kept write of cycle n, and -2 for a value that no write made
  function automatic int value_order(int addr, logic [63:0] data);
    if (data === case_before[addr]) begin
      return -1;
    end
    foreach (case_kept[key]) begin
      if (key % 4096 == addr && case_kept[key] === data) begin
        return 2 * (key / 4096) + 1;
      end
    end
    foreach (case_replaced[key]) begin
      if (key % 4096 == addr && case_replaced[key] === data) begin
        return 2 * (key / 4096);
      end
    end
    return -2;
  endfunction

  function automatic string order_text(int order);
    if (order == -1) begin
      return "the value from before the case";
    end
    if (order < -1) begin
      return "a value that no write made";
    end
    if (order % 2 == 0) begin
      return $sformatf("the write of cycle %0d from before its split", order / 2);
    end
    return $sformatf("the kept write of cycle %0d", order / 2);
  endfunction

  // newest case cycle of a reply taken before the reset, -1 for none
  function automatic int newest_reply();
    int newest;
    newest = -1;
    foreach (logged_replies[i]) begin
      int number;
      number = int'(16'(logged_replies[i][31:16] - case_first));
      if (number < 32768 && number > newest) begin
        newest = number;
      end
    end
    return newest;
  endfunction

  // reset in the case: stop the reply log once the ports have closed
  task automatic case_reset(bit do_cclk, bit do_lclk);
    fork
      pulse_reset(do_cclk, do_lclk, 0, reset_length(do_cclk, do_lclk, 0));
      begin
        wait (reset_applied);
        logging_replies = 0;
      end
    join
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
    end
  endtask

  // read every word of the case in a new epoch and check it against the stated outcome
  // Each word holds its value from before the case or a write of the case, never one older
  // than a value that a reply showed stored, and never one older than the newest kept write
  // of cycle m - proof_distance, where m is the newest cycle of a reply before the reset.
  task automatic case_check(string what);
    int newest;
    int proven;
    logic [15:0] first;
    newest = newest_reply();
    proven = newest - proof_distance;
    first = 16'(random32());
    for (int p = 0; p < PORTS; p++) begin
      stamp[p] = first;
      epoch_first[p] = 1;
    end
    reply_word.delete();
    for (int group = 0; group < case_words.size(); group += 16) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = group + p; i < group + 16 && i < case_words.size(); i += PORTS) begin
          read(p, 12'(case_words[i]));
        end
        close(p);
      end
    end
    wait_idle(what);
    progress($sformatf("%s: newest reply before the reset of cycle %0d, kept writes proven up to cycle %0d",
                       what, newest, proven));
    foreach (case_words[i]) begin
      int addr;
      int order;
      int seen;
      int needed;
      addr = case_words[i];
      if (!reply_word.exists(addr)) begin
        fail($sformatf("%s: word %03h: no reply after the reset", what, addr));
        continue;
      end
      order = value_order(addr, reply_word[addr]);

      // value of some write of the case
      if (order < -1) begin
        fail($sformatf("%s: word %03h holds %016h, which no write of the case made", what, addr, reply_word[addr]));
        continue;
      end

      // no return to an older value once a reply showed a newer one
      seen = -1;
      foreach (logged_replies[j]) begin
        if (int'(logged_replies[j][43:32]) == addr && value_order(addr, logged_replies[j][127:64]) > seen) begin
          seen = value_order(addr, logged_replies[j][127:64]);
        end
      end
      if (order < seen) begin
        fail($sformatf("%s: word %03h holds %s, but a reply before the reset showed %s", what, addr,
                       order_text(order), order_text(seen)));
      end

      // every kept write up to the proven cycle
      needed = -1;
      for (int n = 0; n <= proven; n++) begin
        if (case_kept.exists(n * 4096 + addr)) begin
          needed = 2 * n + 1;
        end
      end
      if (order < needed) begin
        fail($sformatf("%s: word %03h holds %s, but the reply of cycle %0d proves %s", what, addr,
                       order_text(order), newest, order_text(needed)));
      end
      if (order >= 0 || order < seen || order < needed) begin
        progress($sformatf("%s: word %03h holds %s", what, addr, order_text(order)));
      end
    end
  endtask

  // finding T1, cclk reset while a write of the cycle before waits for its own read
  // Port 1's read of X in cycle 2 waits for credit, and the writes of X in cycles 2 and 3 wait
  // for it. The reset finds the write of Y in cycle 3 issued or not, and port 3's reads of
  // cycle 3 answered or not, since they wait only for cycle 2 to close. A reply of cycle 3
  // proves the write of V in cycle 1 but not the write of X in cycle 2. With let_go set, port
  // 1's replies are let go delay clocks after that reply, so that the writes of X issue, and a
  // reply of cycle 5 comes before the reset and proves the write of X in cycle 3.
  task automatic reset_between_cycles(int lag, bit let_go = 0, int delay = 0);
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    logic [11:0] v;
    logic [11:0] u;
    logic [11:0] words[$];
    string what;
    if (let_go) begin
      what = $sformatf("finding T1: reset between cycles, replies let go after %0d clocks", delay);
    end else begin
      what = $sformatf("finding T1: reset between cycles, lag %0d", lag);
    end
    x = 12'h010;
    y = 12'h021;
    z = 12'h032;
    v = 12'h043;
    u = 12'h054;
    set_ports(100, 100);
    wait_idle(what);
    progress(what);

    // cycle 0 writes every word
    case_begin(stamp[0]);
    words = '{x, y, z, v, u};
    case_settle(words);

    // cycle 1 writes V and fills port 1's egress
    case_write(2, v);
    fill_egress(1);
    wait_filled(1);

    // cycle 2 reads and writes X, cycle 3 writes X and Y and reads Z and V
    read(1, x, 1);
    case_write(0, x, 1);
    close(2);
    close(3);
    case_write(2, y, 1);
    read(3, z);
    read(3, v);
    case_write(3, x, 1);
    close(0);
    close(1);
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
    end
    lclk_cycles(lag);

    // release port 1, then cycle 5 reads U
    if (let_go) begin
      while (newest_reply() < 3) begin
        @(negedge lclk);
      end
      lclk_cycles(delay);
      ready_percent[1] = 100;
      close_all();
      read(3, u, 1);
      close(0);
      close(1);
      close(2);
      while (newest_reply() < 5) begin
        @(negedge lclk);
      end
    end

    // reset with the replies still held, then read every word in a new epoch
    case_reset(1, 0);
    case_check(what);
  endtask

  // review row V1, a reply of cycle 11 while writes of cycle 10 still wait
  // Port 0 writes 16 words of bank 5 in cycle 10, and port 1 reads a word of bank 3 in cycle
  // 11. The read waits only for cycle 10 to close, so its reply can come while writes of bank
  // 5 still queue, and an lclk reset taken at that reply loses them. The reply proves only the
  // write of S in cycle 9. With held set, port 2 also reads the last of the 16 words in cycle
  // 10 with its egress full, so the write of that word waits for certain.
  task automatic reply_before_writes(bit held);
    logic [11:0] banked[16];
    logic [11:0] r;
    logic [11:0] s;
    logic [11:0] words[$];
    logic [15:0] first[PORTS];
    int written;
    string what;
    what = "V1: reply of cycle 11 before the writes of cycle 10";
    if (held) begin
      what = {what, ", one write held"};
    end
    for (int i = 0; i < 16; i++) begin
      banked[i] = {8'(8'h60 + 3 * i), 4'd5};
      words.push_back(banked[i]);
    end
    r = 12'h7A3;
    s = 12'h9E4;
    words.push_back(r);
    words.push_back(s);
    for (int p = 0; p < PORTS; p++) begin
      first[p] = 16'd8;
    end
    set_ports(100, 100);
    restart(first, what);

    // cycle 8 writes every word, cycle 9 writes S, and with held set fills port 2's egress
    case_begin(16'd0);
    case_settle(words);
    case_write(3, s);
    if (held) begin
      fill_egress(2);
      wait_filled(2);
    end else begin
      close_all();
    end

    // cycle 10 writes bank 5, cycle 11 reads bank 3
    for (int i = 0; i < 16; i++) begin
      case_write(0, banked[i], i == 15);
    end
    if (held) begin
      read(2, banked[15], 1);
    end else begin
      close(2);
    end
    close(1);
    close(3);
    read(1, r, 1);
    close(0);
    close(2);
    close(3);

    // lclk reset at the reply of cycle 11
    while (newest_reply() < 11) begin
      @(negedge lclk);
    end
    case_reset(0, 1);
    case_check(what);
    written = 0;
    for (int i = 0; i < 16; i++) begin
      written += int'(reply_word.exists(int'(banked[i])) && value_order(int'(banked[i]), reply_word[int'(banked[i])]) == 21);
    end
    progress($sformatf("%s: %0d of the 16 writes of cycle 10 were in memory", what, written));
  endtask

  // review row V3, reset between a split's sealed writes and its continuation
  // Port 3 writes X and port 1 writes P in cycle A, and port 2's reads fill the window and
  // split A. The sealed writes issue at once, while the continuation's write of X from port 0,
  // which is kept over port 3's, and its write of Q wait for A to close, which ports 0, 1 and 3
  // never do before the reset. X may then hold port 3's write, which is no cycle's kept write.
  task automatic reset_after_split();
    logic [11:0] x;
    logic [11:0] p_word;
    logic [11:0] q;
    logic [11:0] fill[$];
    logic [11:0] words[$];
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    int a;
    string what;
    what = "V3: reset between a split's sealed writes and its continuation";
    x = 12'h2B6;
    p_word = 12'h2C7;
    q = 12'h2D8;
    words = '{x, p_word, q};
    for (int i = 0; i < window_entries - 1; i++) begin
      fill.push_back({8'(8'h30 + i / 16), 4'(i)});
      words.push_back(fill[i]);
    end
    set_ports(100, 100);
    wait_idle(what);
    progress(what);
    case_begin(stamp[0]);
    case_settle(words);
    read_counters(counts_before);
    a = case_cycle(0);

    // sealed part: X from port 3, P from port 1, then reads of port 2 up to one past the window
    model.split_capacity = window_entries;
    case_write(3, x, 0, 1);
    case_write(1, p_word);
    wait_sent(3);
    wait_sent(1);
    lclk_cycles(20);
    foreach (fill[i]) begin
      read(2, fill[i]);
    end
    wait_sent(2);
    lclk_cycles(60);

    // continuation: port 0 writes X and Q, and A stays open
    case_write(0, x);
    case_write(0, q);
    wait_sent(0);
    lclk_cycles(60);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 1);
    case_reset(1, 0);
    model.split_capacity = 0;
    case_check(what);
    progress($sformatf("%s: X holds %s", what, order_text(value_order(int'(x), reply_word[int'(x)]))));
  endtask

  // cases of the pipeline model's reset runs

  // cclk edges from the first after the ports take a cycle's last flits to the edge that
  // loads the issue register with a lone write of that cycle, and from the first after the
  // lclk edge that follows the ports' close to the edge at which the cclk datapath is cleared
  // Both counts were checked against the block's own grant and reset in a scratch build. The
  // bench itself sees only the ports.
  localparam int GRANT_EDGES = 10;
  localparam int RESET_EDGES = 3;

  // first cclk edge after a time, as a count of edges
  function automatic longint cclk_edge_after(realtime when);
    longint index;
    index = cclk_rises - longint'(cclk_rise_time.size());
    foreach (cclk_rise_time[i]) begin
      if (cclk_rise_time[i] > when) begin
        return index + longint'(i);
      end
    end
    return cclk_rises;
  endfunction

  // offset of the cclk datapath reset from the estimated grant of a write accepted at a time
  function automatic int reset_offset(realtime accepted);
    longint grant;
    longint cleared;
    grant = cclk_edge_after(accepted) + GRANT_EDGES;
    cleared = cclk_edge_after(ports_closed + lclk_period) + RESET_EDGES;
    return int'(cleared - grant);
  endfunction

  // flits held back until a chosen lclk edge
  logic [127:0] held_flits[PORTS][$];

  // build the flit of a port's next cycle, of one access or empty, and hold it back
  function automatic void hold(int port, logic [1:0] opcode, logic [11:0] addr, logic [63:0] data);
    held_flits[port].push_back(make_flit(opcode, 1, stamp[port], addr, data));
    epoch_first[port] = 0;
    stamp[port]++;
  endfunction

  function automatic void hold_write(int port, logic [11:0] addr);
    logic [63:0] data;
    data = tagged_data(port, addr);
    case_kept[case_cycle(port) * 4096 + int'(addr)] = data;
    hold(port, OP_WRITE, addr, data);
  endfunction

  function automatic void hold_close(int port);
    hold(port, OP_EMPTY, 12'(random32()), random64());
  endfunction

  // queue the held flits so that every port presents its first one on one lclk edge, and let
  // the cclk reset pin fall at a time from that edge, which can come before it
  // Returns the time of the edge, or 0 if the ports closed before they took the first flits.
  task automatic held_then_reset(realtime pin_after, output realtime accepted);
    realtime edge_time;
    @(negedge lclk);
    #(0.1);
    edge_time = $realtime - 0.1 + 9.0 * lclk_period + lclk_period / 2.0;
    watched_stamp = held_flits[0][0][31:16];
    for (int p = 0; p < PORTS; p++) begin
      watched_accept[p] = 0;
    end
    fork
      begin
        #(edge_time - lclk_period / 2.0 - 0.3 - $realtime);
        for (int p = 0; p < PORTS; p++) begin
          while (held_flits[p].size() > 0) begin
            send_queue[p].push_back(held_flits[p].pop_front());
          end
        end
      end
      begin
        #(edge_time + pin_after - $realtime);
        case_reset(1, 0);
      end
    join
    accepted = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (watched_accept[p] > accepted) begin
        accepted = watched_accept[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (watched_accept[p] == 0) begin
        accepted = 0;
      end
    end
    if (ports_closed < cclk_fall) begin
      fail("cclk reset: the ports were not seen closing");
    end
  endtask

  // finding 8, a write of a newer cycle stored while a read of cycle c + 1 waits
  // Port 1's egress holds 16 replies, so its read of X in cycle c takes the last place and its
  // read of X in cycle c + 1 waits for credit. Cycle c finishes, so cycle c + 2 is A + 1, and
  // its write of Y, which has no older entry, is granted. The reset comes long after that
  // write could reach its bank, and Y must hold it.
  task automatic cycle_in_flight();
    logic [11:0] x;
    logic [11:0] y;
    int c;
    int order;
    string what;
    what = "finding 8: cycle in flight, write of cycle c + 2 stored";
    x = 12'h3A1;
    y = 12'h3B2;
    set_ports(100, 100);
    wait_idle(what);
    progress(what);
    case_begin(stamp[0]);
    case_settle('{x, y});
    fill_egress(1, 1, EGRESS_PLACES - 1);
    wait_filled(1);
    c = case_cycle(0);

    // cycle c reads X, cycle c + 1 reads X again, cycle c + 2 writes Y
    close(0);
    read(1, x, 1);
    close(0);
    read(1, x, 1);
    case_write(0, y, 1);
    close(1);
    for (int p = 2; p < PORTS; p++) begin
      repeat (3) close(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_sent(p);
    end
    lclk_cycles(60);

    // cclk reset with port 1's credit still withheld
    case_reset(1, 0);
    case_check(what);
    order = value_order(int'(y), reply_word[int'(y)]);
    if (order != 2 * (c + 2) + 1) begin
      fail($sformatf("%s: Y holds %s, not the kept write of cycle %0d", what, order_text(order), c + 2));
    end
    foreach (logged_replies[i]) begin
      if (int'(16'(logged_replies[i][31:16] - case_first)) >= c) begin
        fail($sformatf("%s: a reply of cycle %0d came before the reset", what,
                       int'(16'(logged_replies[i][31:16] - case_first))));
      end
    end
  endtask

  // finding 9, a granted write lost in a cclk reset
  // Port 1 writes X in cycle c, and cycles c + 1 and c + 2 are empty. Round by round the pin
  // falls half a cclk period later against the edge that takes cycle c, so that the cclk
  // datapath reset takes effect from before the write's grant to after its bank write. Each
  // round estimates its offset from the ports, as the edge that clears the datapath less the
  // edge that loads the issue register. X holds its old value or the write, and the sweep must
  // reach offsets 0 to 3, a lost write and a written one.
  localparam int GRANT_SWEEP = 16;
  localparam real GRANT_PIN_NS = -0.1;

  task automatic granted_write_lost();
    logic [11:0] x;
    int reached[int];
    int lost;
    int written;
    string what;
    x = 12'h3C3;
    lost = 0;
    written = 0;
    for (int step = 0; step < GRANT_SWEEP; step++) begin
      realtime accepted;
      int c;
      int offset;
      int order;
      what = $sformatf("finding 9: granted write lost, step %0d", step);
      set_ports(100, 100);
      wait_idle(what);
      progress(what);
      case_begin(stamp[0]);
      case_settle('{x});

      // cycle c writes X, cycles c + 1 and c + 2 are empty
      c = case_cycle(1);
      for (int p = 0; p < PORTS; p++) begin
        if (p == 1) begin
          hold_write(p, x);
        end else begin
          hold_close(p);
        end
        hold_close(p);
        hold_close(p);
      end
      held_then_reset(GRANT_PIN_NS + step * cclk_period / 2.0, accepted);
      offset = (accepted > 0) ? reset_offset(accepted) : -100;
      case_check(what);
      order = value_order(int'(x), reply_word[int'(x)]);
      if (order != -1 && order != 2 * c + 1) begin
        fail($sformatf("%s: X holds %s", what, order_text(order)));
      end
      if (accepted == 0) begin
        progress($sformatf("%s: the ports closed before they took cycle %0d, X holds %s", what, c, order_text(order)));
        continue;
      end
      progress($sformatf("%s: reset at offset %0d from the estimated grant, X holds %s", what, offset,
                         order_text(order)));
      reached[offset] = 1;
      lost += int'(order == -1);
      written += int'(order == 2 * c + 1);
    end
    for (int offset = 0; offset <= 3; offset++) begin
      if (!reached.exists(offset)) begin
        fail($sformatf("finding 9: the sweep did not reach offset %0d from the grant", offset));
      end
    end
    if (lost == 0 || written == 0) begin
      fail($sformatf("finding 9: the sweep did not cross the bank write, %0d rounds lost X and %0d wrote it",
                     lost, written));
    end
  endtask

  // proof of a reply
  // Port 1's read of X in cycle c takes the last place of its egress, so its read of X in
  // cycle c + 1 waits for credit, and port 0's write of X in that cycle waits for the read.
  // Port 0's read of Y in cycle c + 2 is answered, and the reset follows that reply. The reply
  // proves the writes of cycle c only, and X must still hold its value from before the case.
  task automatic proof_of_reply();
    logic [11:0] x;
    logic [11:0] y;
    int c;
    int order;
    int waited;
    string what;
    what = "proof of a reply: reply of cycle c + 2 before the write of cycle c + 1";
    x = 12'h3D4;
    y = 12'h3E5;
    set_ports(100, 100);
    wait_idle(what);
    progress(what);
    case_begin(stamp[0]);
    case_settle('{x, y});
    fill_egress(1, 1, EGRESS_PLACES - 1);
    wait_filled(1);
    c = case_cycle(0);

    // cycle c reads X, cycle c + 1 writes and reads X, cycle c + 2 reads Y
    close(0);
    read(1, x, 1);
    case_write(0, x, 1);
    read(1, x, 1);
    read(0, y, 1);
    close(1);
    for (int p = 2; p < PORTS; p++) begin
      repeat (3) close(p);
    end

    // cclk reset at port 0's reply of cycle c + 2
    waited = 0;
    while (newest_reply() < c + 2 && waited < 2000) begin
      @(negedge lclk);
      waited++;
    end
    if (newest_reply() < c + 2) begin
      fail($sformatf("%s: no reply of cycle %0d", what, c + 2));
    end
    case_reset(1, 0);
    case_check(what);
    order = value_order(int'(x), reply_word[int'(x)]);
    if (order != -1) begin
      fail($sformatf("%s: X holds %s, but its write of cycle %0d waits for a read held by credit", what,
                     order_text(order), c + 1));
    end
  endtask

  // write order of one word
  // Port 0 reads X and port 1 writes X in cycle c, port 0 writes X in cycle c + 1, and cycle
  // c + 2 is empty, all back to back. Round by round the cclk reset pin falls one cclk period
  // later against the edge that takes cycle c, so that the reset sweeps over both writes. X
  // holds the old value, cycle c's write or cycle c + 1's, never an older one than a round at
  // least WRITE_ORDER_SLACK periods earlier, and cycle c + 1's in the last rounds. With
  // from_start set, every round begins after a cclk reset, so that the flits wait in the
  // ingress FIFOs and enter in consecutive clocks.
  // The rounds from the start begin 2 ns later, because the window takes the first flits only
  // after its start sequence.
  localparam int WRITE_ORDER_SWEEP = 13;
  localparam int WRITE_ORDER_SLACK = 3;
  localparam int WRITE_ORDER_SETTLED = 3;
  localparam real WRITE_ORDER_PIN_NS = 2.5;

  task automatic write_order(bit from_start);
    logic [11:0] x;
    int orders[$];
    int middle;
    string name;
    x = 12'h3F6;
    name = from_start ? "write order of one word from the start" : "write order of one word";
    middle = 0;
    for (int step = 0; step < WRITE_ORDER_SWEEP; step++) begin
      logic [15:0] first[PORTS];
      realtime accepted;
      int c;
      int order;
      string what;
      what = $sformatf("%s, step %0d", name, step);
      set_ports(100, 100);
      wait_idle(what);
      progress(what);
      case_begin(stamp[0]);
      case_settle('{x});
      if (from_start) begin
        for (int p = 0; p < PORTS; p++) begin
          first[p] = stamp[p];
        end
        restart(first, what);
      end

      // cycle c reads and writes X, cycle c + 1 writes X, cycle c + 2 is empty
      c = case_cycle(0);
      hold(0, OP_READ, x, random64());
      hold_write(1, x);
      hold_close(2);
      hold_close(3);
      hold_write(0, x);
      for (int p = 1; p < PORTS; p++) begin
        hold_close(p);
      end
      for (int p = 0; p < PORTS; p++) begin
        hold_close(p);
      end
      held_then_reset(WRITE_ORDER_PIN_NS + (from_start ? 2.0 : 0.0) + step * cclk_period, accepted);
      case_check(what);
      order = value_order(int'(x), reply_word[int'(x)]);
      if (order != -1 && order != 2 * c + 1 && order != 2 * (c + 1) + 1) begin
        fail($sformatf("%s: X holds %s", what, order_text(order)));
      end
      if (order >= 0) begin
        order = order / 2 - c;
      end
      if (accepted == 0) begin
        progress($sformatf("%s: the ports closed before they took cycle %0d", what, c));
      end
      progress($sformatf("%s: reset %0d cclk periods after the ports took cycle c, X holds %s", what,
                         (accepted > 0) ? int'(cclk_edge_after(ports_closed + lclk_period) + RESET_EDGES -
                                               cclk_edge_after(accepted)) : -100,
                         (order < 0) ? "the old value" : $sformatf("the write of cycle c + %0d", order)));
      orders.push_back(order);
      middle += int'(order == 0);
    end

    // never an older value once a newer one was written, and cycle c + 1's at the end
    foreach (orders[i]) begin
      for (int j = i + WRITE_ORDER_SLACK; j < orders.size(); j++) begin
        if (orders[j] < orders[i]) begin
          fail($sformatf("%s: step %0d holds an older value than step %0d", name, j, i));
        end
      end
      if (i >= orders.size() - WRITE_ORDER_SETTLED && orders[i] != 1) begin
        fail($sformatf("%s: step %0d does not hold the write of cycle c + 1", name, i));
      end
    end
    if (orders[0] != -1) begin
      fail($sformatf("%s: the sweep began after the first write", name));
    end
    progress($sformatf("%s: X held cycle c's write alone in %0d of %0d steps", name, middle, orders.size()));
  endtask

  // split write before a reset
  // Port 0 reads X and port 1 writes Y in cycle A, and port 2's reads fill the window. Port
  // 1's read of Z splits A, and port 0's write of Y after the split is kept over port 1's.
  // Ports 2 and 3 close A only after the reset, so the sealed write of Y issues and port 0's
  // write of Y waits. Y must then hold port 1's write, which port 0's would have replaced.
  task automatic split_write_reset();
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] z;
    logic [11:0] fill[$];
    logic [11:0] words[$];
    logic [31:0] counts_before[8];
    logic [31:0] counts_after[8];
    int a;
    int order;
    string what;
    what = "split write before a reset";
    x = 12'h4A7;
    y = 12'h4B8;
    z = 12'h4C9;
    words = '{x, y, z};
    for (int i = 0; i < window_entries - 2; i++) begin
      fill.push_back({8'(8'h50 + i / 16), 4'(i)});
      words.push_back(fill[i]);
    end
    set_ports(100, 100);
    wait_idle(what);
    progress(what);
    case_begin(stamp[0]);
    case_settle(words);
    read_counters(counts_before);
    a = case_cycle(0);

    // sealed part: port 0 reads X, port 1 writes Y, port 2 fills the window
    model.split_capacity = window_entries;
    read(0, x);
    case_write(1, y, 0, 1);
    wait_sent(0);
    wait_sent(1);
    lclk_cycles(20);
    foreach (fill[i]) begin
      read(2, fill[i]);
    end
    wait_sent(2);
    lclk_cycles(60);

    // port 1's read of Z splits A, then port 0 writes Y in the continuation
    read(1, z, 1);
    wait_sent(1);
    lclk_cycles(20);
    case_write(0, y, 1);
    wait_sent(0);
    lclk_cycles(60);
    read_counters(counts_after);
    expect_change(what, counts_before, counts_after, 5, 1);
    case_reset(1, 0);
    model.split_capacity = 0;
    case_check(what);
    order = value_order(int'(y), reply_word[int'(y)]);
    if (order != 2 * a) begin
      fail($sformatf("%s: Y holds %s, not port 1's write from before the split", what, order_text(order)));
    end
  endtask

  task automatic test_resets();
    preload();
    new_pool(24, 16);
    read_percent = 50;
    max_accesses = 6;
    reset_in_traffic(1, 0, 0, "cclk reset alone");
    reset_in_traffic(0, 1, 0, "lclk reset alone");
    reset_in_traffic(0, 0, 1, "pclk reset alone");
    reset_in_traffic(1, 1, 1, "all resets together");
    read_percent = 20;
    new_pool(32, 16);
    reset_in_traffic(1, 0, 0, "cclk reset during writes");
    reset_in_traffic(1, 1, 0, "cclk and lclk resets together");

    // once the ports have closed, the reset sequence runs to its end after a short pulse
    reset_in_traffic(1, 0, 0, "cclk reset released once the ports closed", 0.0, 1);
    reset_in_traffic(0, 1, 0, "lclk reset released once the ports closed", 0.0, 1);
    for (int lag = 0; lag < 60; lag += 20) begin
      reset_between_cycles(lag);
    end
    for (int delay = 0; delay < 4; delay++) begin
      reset_between_cycles(0, 1, delay);
    end
    reply_before_writes(0);
    reply_before_writes(1);
    reset_after_split();
    cycle_in_flight();
    granted_write_lost();
    proof_of_reply();
    write_order(0);
    write_order(1);
    split_write_reset();
    readback_all();
  endtask

  // a reset in each cycle of a transfer between the clocks
  task automatic test_reset_sweep();
    logic [11:0] x;
    realtime accepted_at;
    longint count_before;
    set_ports(100, 100);

    // start across the stamp wrap
    for (int mirror = 0; mirror < 2; mirror++) begin
      string what;
      logic [15:0] first[PORTS];
      what = mirror ? "start across the stamp wrap, ports 1 and 3 earliest" : "start across the stamp wrap";
      for (int p = 0; p < PORTS; p++) begin
        first[p] = (mirror ? (p % 2 == 1) : (p == 0)) ? 16'hFFFF : 16'h0000;
      end
      x = 12'h7E1 + 12'(mirror * 16);
      restart(first, what);
      close_all();
      align_ports();
      write(mirror, x, 1);
      for (int p = 0; p < PORTS; p++) begin
        if (p != mirror) begin
          close(p);
        end
      end
      read(1 - mirror, x, 1);
      for (int p = 0; p < PORTS; p++) begin
        if (p != 1 - mirror) begin
          close(p);
        end
      end
      wait_idle(what);
      check_counters(what);
    end
    new_pool(16, 16);
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 44; step++) begin
        x = pool[step % pool_size];
        write(0, x, 1);
        read(1, x, 1);
        read(2, x, 1);
        close(3);
        read(2, x, 1);
        close(0);
        close(1);
        close(3);
        count_before = accepted_count[0];
        while (accepted_count[0] == count_before) begin
          @(negedge lclk);
        end
        accepted_at = $realtime;
        #(0.55 * step + 0.07 * pick(5));
        fork
          pulse_reset(kind == 0, kind == 1, 0, reset_length(kind == 0, kind == 1, 0));
          begin
            wait (reset_applied);
            restart_stamps(step == 0 ? 16'hFFFE : 16'(random32()), 2);
            for (int p = 0; p < PORTS; p++) begin
              read(p, x, p != 0);
              if (p == 0) begin
                write(0, x, 1);
              end
            end
          end
        join
        close_all();
        read(3, x, 1);
        close(0);
        close(1);
        close(2);
        align_ports();
        wait_idle("reset sweep");
      end
      progress($sformatf("reset sweep of %s done", kind == 0 ? "cclk" : "lclk"));
    end

    // resets at random times in random traffic
    new_pool(20, 16);
    read_percent = 50;
    for (int k = 0; k < 6; k++) begin
      int kind;
      kind = pick(4);
      reset_in_traffic(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2, "reset at a random time",
                       0.1 * pick(200));
    end
    readback_all();
  endtask


  // test mode
  // A scan-stitched netlist shifts its chains whenever scan_en is high and a clock runs, so
  // this run gives no tck pulse in shift and judges only what a capture fixes: the link
  // stays still until a tck edge, and the pclk capture pulse registers an APB setup phase.
  // It ends in test mode.
  localparam real TCK_PERIOD_NS = 10.0;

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

  // a cycle on every port: port p writes and reads addresses that the others also use
  function automatic void mixed_cycle(int serial);
    for (int p = 0; p < PORTS; p++) begin
      read(p, {8'(serial), 4'((p + 1) % 4)});
      write(p, {8'(serial), 4'(p)});
      write(p, {8'(serial), 4'(8)});
      read(p, {8'(serial + 1), 4'(p + 4)}, 1);
    end
  endfunction

  // capture: scan_en falls with tck low, one tck pulse for pclk, the two fast pulses follow
  // its falling edge (t0), and scan_en rises 10 ns after t0
  task automatic capture();
    capturing = 1;
    #(TCK_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    #(TCK_PERIOD_NS / 4.0);
    tck = 1'b1;
    #(TCK_PERIOD_NS / 2.0);
    tck = 1'b0;
    #10.0;
    scan_en = 1'b1;
    #2.0;
    capturing = 0;
  endtask

  task automatic test_capture();
    logic [31:0] value;
    int waited;

    // functional traffic with tck running
    progress("functional traffic with tck running");
    fork
      run_tck();
    join_none
    for (int n = 0; n < 6; n++) begin
      mixed_cycle(n);
    end
    wait_idle("functional with tck running");
    check_counters("functional with tck running");

    // a reply waits on port 0 with reply ready low
    ready_percent[0] = 0;
    read(0, 12'h3A5, 1);
    for (int p = 1; p < PORTS; p++) begin
      close(p);
    end
    wait_sent(0);
    waited = 0;
    while (!rsp_valid[0] && waited < 200) begin
      @(negedge lclk);
      waited++;
    end
    if (!rsp_valid[0]) begin
      fail("no reply waiting on port 0 before test mode");
    end
    apb_read(REG_PRIORITY, value);

    // enter shift as the tester rules require: tck low, scan_en high, then test_mode
    progress("entering shift");
    tck_free = 0;
    wait (!tck_running);
    tck_driven = 1;
    #20.0;
    @(negedge lclk);
    scan_en = 1'b1;
    #20.0;

    // Reply ready rises with test_mode, so a fast lclk pulse leaking into shift would take
    // the waiting reply between tck edges.
    @(negedge lclk);
    test_mode = 1'b1;
    rsp_ready[0] = 1'b1;
    #(4.0 * TCK_PERIOD_NS);
    rsp_ready[0] = 1'b0;

    // the pclk capture pulse registers a read of ID in its setup phase
    progress("capture with an APB read of ID in its setup phase");
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = REG_ID;
    #(TCK_PERIOD_NS);
    capture();
    if (apb_prdata !== 32'h444D_5301 || apb_pslverr !== 1'b0) begin
      fail($sformatf("read of ID registered by the capture pulse: prdata %08h pslverr %b", apb_prdata, apb_pslverr));
    end
    apb_psel = 0;

    // the reply stays in the block, which needs all three resets before functional traffic
    #(TCK_PERIOD_NS);
    model.datapath_reset($realtime);
    progress("run ends in test mode");
  endtask

  initial begin
    #0.002;
    progress($sformatf("test %s, seed %0d, cclk %0.3f ns", test_name, seed, cclk_period));
    bring_up();
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "random": test_random();
      "ordering": test_ordering();
      "race": test_race();
      "split": test_split();
      "priority": test_priority();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end of test");
    finish_run();
  end

endmodule
