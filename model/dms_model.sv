// Home node reference model

package dms_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 4;
  localparam int WORDS = 4096;
  localparam int ORDERS = 24;
  localparam logic [7:0] DEFAULT_ORDER = 8'hE4;

  // permutation of the ports in PRIORITY format, by index 0 to 23
  function automatic logic [7:0] order_code(int index);
    int pool[$];
    int radix[4];
    int rest;
    int pick;
    logic [7:0] code;
    pool = '{0, 1, 2, 3};
    radix = '{6, 2, 1, 1};
    rest = index;
    code = '0;
    for (int rank = 0; rank < PORTS; rank++) begin
      pick = rest / radix[rank];
      rest = rest % radix[rank];
      code[2*rank +: 2] = 2'(pool[pick]);
      pool.delete(pick);
    end
    return code;
  endfunction

  function automatic int order_index(logic [7:0] code);
    for (int k = 0; k < ORDERS; k++) begin
      if (order_code(k) == code) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit is_permutation(logic [31:0] value);
    return order_index(value[7:0]) >= 0;
  endfunction

  // winning port among writers under one order
  function automatic int order_winner(logic [7:0] code, logic [PORTS-1:0] writers);
    for (int rank = 0; rank < PORTS; rank++) begin
      if (writers[code[2*rank +: 2]]) begin
        return int'(code[2*rank +: 2]);
      end
    end
    return -1;
  endfunction

  // one possible value of a word
  class word_value;
    bit known;
    logic [63:0] data;
    int tag;
    logic [ORDERS-1:0] orders;

    function new(bit known, logic [63:0] data, int tag, logic [ORDERS-1:0] orders);
      this.known = known;
      this.data = data;
      this.tag = tag;
      this.orders = orders;
    endfunction
  endclass

  function automatic word_value make_value(bit known, logic [63:0] data, int tag, logic [ORDERS-1:0] orders);
    word_value value;
    value = new(known, data, tag, orders);
    return value;
  endfunction

  // the possible values of a word after one design cycle
  class word_state;
    int cycle;
    word_value values[$];

    function new(int cycle);
      this.cycle = cycle;
    endfunction
  endclass

  // one accepted request flit
  class request;
    int port;
    logic [1:0] opcode;
    bit last;
    logic [15:0] stamp;
    logic [11:0] addr;
    logic [63:0] data;
    realtime accepted;
    int part;
  endclass

  // one expected reply
  class expectation;
    word_state source;
    realtime accepted;
    realtime released;
    bit done;
  endclass

  class reply_slot;
    expectation items[$];
  endclass

  // one design cycle of one reset epoch
  class design_cycle;
    int gid;
    logic [15:0] number;
    request flits[$];
    request waiting[$];
    bit opened;
    realtime first_accept;
    bit bounded;
    bit complete;
    bit released;
    realtime release_time;
    int part;
    int entries;
    int entry_part[int];
    int expected[int];
    word_state overlay[int];
  endclass

  class home_model;
    int errors;
    int error_limit;
    bit verbose;

    // split modelling: 0 means the load must never split; cycles whose split
    // leaves every result unchanged can add to the optional count
    int split_capacity;
    longint splits_optional;

    // design-cycle limit, and a load of single reads per port and address may split anywhere
    int cycle_limit;
    bit splits_free;

    // read latency limit from release of the read, 0 for none
    realtime latency_limit;
    realtime latency_max;

    // priority order timeline
    realtime change_start[$];
    realtime change_end[$];
    bit change_done[$];
    logic [7:0] change_order[$];

    // memory history per word
    word_state history[WORDS][$];

    // per bank, a cycle before which every write to that bank has committed
    // A read of cycle m is granted only after every access of cycle m - 2, and a bank serves
    // its accesses in order, so its reply proves the writes up to m - 2. Under the per-address
    // order a write of m - 1 to another address of the bank can still wait.
    int bank_proof[16];

    // cycles and replies
    logic [ORDERS-1:0] allowed[int];
    design_cycle cycles[int];
    reply_slot slots[longint];

    // epoch
    int epoch;
    int base_gid;
    bit started;
    logic [15:0] cycle_a;
    bit port_started[PORTS];
    bit port_first[PORTS];
    logic [15:0] first_stamp[PORTS];
    int count[PORTS];
    int next_close;
    request pending[$];

    // counters since the last datapath reset
    longint reads_issued_min;
    longint reads_issued_max;
    longint writes_issued;
    longint read_allocs_min;
    longint read_allocs_max;
    longint read_flits;
    longint writes_dropped;
    longint stamp_mismatch;
    longint splits;
    longint cycles_closed;
    longint bad_opcode;

    // time of the transfer being served
    realtime now;

    // statistics
    longint replies;
    longint replies_lost;
    longint ambiguous_cycles;
    longint requests;

    function new();
      errors = 0;
      error_limit = 20;
      verbose = 0;
      split_capacity = 0;
      splits_optional = 0;
      cycle_limit = 32;
      splits_free = 0;
      latency_limit = 0;
      latency_max = 0;
      epoch = 0;
      base_gid = 0;
      replies = 0;
      replies_lost = 0;
      for (int b = 0; b < 16; b++) begin
        bank_proof[b] = 0;
      end
      ambiguous_cycles = 0;
      requests = 0;
      now = 0;
      for (int a = 0; a < WORDS; a++) begin
        word_state state;
        state = new(-1);
        state.values.push_back(make_value(0, '0, -1, '1));
        history[a].push_back(state);
      end
      change_start.push_back(0);
      change_end.push_back(0);
      change_done.push_back(1);
      change_order.push_back(DEFAULT_ORDER);
      clear_epoch();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR model %0t: %s", $realtime, text);
      end
    endfunction

    function void clear_epoch();
      started = 0;
      for (int p = 0; p < PORTS; p++) begin
        port_started[p] = 0;
        port_first[p] = 0;
        count[p] = 0;
      end
      pending.delete();
      next_close = 0;
      reads_issued_min = 0;
      reads_issued_max = 0;
      writes_issued = 0;
      read_allocs_min = 0;
      read_allocs_max = 0;
      read_flits = 0;
      writes_dropped = 0;
      stamp_mismatch = 0;
      splits = 0;
      cycles_closed = 0;
      bad_opcode = 0;
    endfunction

    // priority order changes as seen from APB
    function int order_change(realtime start, logic [7:0] order);
      change_start.push_back(start);
      change_end.push_back(start);
      change_done.push_back(0);
      change_order.push_back(order);
      return change_start.size() - 1;
    endfunction

    function void order_loaded(int index, realtime finish);
      change_end[index] = finish;
      change_done[index] = 1;
      for (int k = 1; k < index; k++) begin
        if (!change_done[k]) begin
          change_end[k] = finish;
          change_done[k] = 1;
        end
      end
    endfunction

    // orders that can have been in force at some time from low to high
    function logic [ORDERS-1:0] orders_between(realtime low, realtime high);
      logic [ORDERS-1:0] mask;
      int settled;
      mask = '0;
      settled = 0;
      for (int k = 0; k < change_start.size(); k++) begin
        if (change_done[k] && change_end[k] <= low) begin
          settled = k;
        end
      end
      mask[order_index(change_order[settled])] = 1'b1;
      for (int k = settled + 1; k < change_start.size(); k++) begin
        if (change_start[k] <= high && (!change_done[k] || change_end[k] >= low)) begin
          mask[order_index(change_order[k])] = 1'b1;
        end
      end
      return mask;
    endfunction

    function bit value_live(word_value value);
      if (value.tag < 0) begin
        return 1;
      end
      if (!allowed.exists(value.tag)) begin
        return 1;
      end
      return (value.orders & allowed[value.tag]) != '0;
    endfunction

    function string describe(word_state state);
      string text;
      text = "";
      foreach (state.values[i]) begin
        if (!value_live(state.values[i])) begin
          continue;
        end
        if (text != "") begin
          text = {text, " or "};
        end
        if (state.values[i].known) begin
          text = {text, $sformatf("%016h", state.values[i].data)};
        end else begin
          text = {text, "undefined"};
        end
      end
      return text;
    endfunction

    // narrow a state by an observed value, 0 when it cannot be
    function bit observe(word_state state, logic [63:0] data);
      word_value matched[$];
      word_value kept[$];
      int tag;
      bit single_tag;
      bit any_unknown;
      logic [ORDERS-1:0] orders;
      single_tag = 1;
      tag = -2;
      any_unknown = 0;
      orders = '0;
      foreach (state.values[i]) begin
        word_value value;
        value = state.values[i];
        if (!value_live(value)) begin
          continue;
        end
        if (value.known && value.data !== data) begin
          continue;
        end
        matched.push_back(value);
        if (!value.known) begin
          any_unknown = 1;
        end
        if (value.tag < 0) begin
          single_tag = 0;
        end else if (tag == -2) begin
          tag = value.tag;
          orders = value.orders;
        end else if (tag == value.tag) begin
          orders |= value.orders;
        end else begin
          single_tag = 0;
        end
      end
      if (matched.size() == 0) begin
        return 0;
      end
      if (single_tag && tag >= 0 && allowed.exists(tag)) begin
        allowed[tag] &= orders;
      end
      if (any_unknown) begin
        kept.push_back(make_value(1, data, -1, '1));
      end else if (single_tag && tag >= 0) begin
        kept.push_back(make_value(1, data, -1, '1));
      end else begin
        kept = matched;
      end
      state.values = kept;
      return 1;
    endfunction

    // latest state of a word
    function word_state current(int addr);
      return history[addr][history[addr].size() - 1];
    endfunction

    // epoch start once every port has presented its first flit
    function void start_epoch();
      int earliest;
      logic [15:0] difference;
      earliest = -1;
      for (int p = 0; p < PORTS; p++) begin
        bit before_all;
        before_all = 1;
        for (int q = 0; q < PORTS; q++) begin
          difference = first_stamp[q] - first_stamp[p];
          if (difference > 16'd32767) begin
            before_all = 0;
          end
        end
        if (before_all && earliest < 0) begin
          earliest = p;
        end
      end
      if (earliest < 0) begin
        error("first stamps do not lie within 32767 of each other");
        earliest = 0;
      end
      cycle_a = first_stamp[earliest];
      for (int p = 0; p < PORTS; p++) begin
        difference = first_stamp[p] - cycle_a;
        count[p] = int'(difference);
      end
      started = 1;
      base_gid = (epoch + 1) * 1000000;
      next_close = 0;
      open_cycle(0).released = 1;
      while (pending.size() > 0) begin
        request flit;
        flit = pending.pop_front();
        serve(flit);
      end
      close_ready();
    endfunction

    function design_cycle open_cycle(int rel);
      int gid;
      gid = base_gid + rel;
      if (!cycles.exists(gid)) begin
        design_cycle c;
        c = new();
        c.gid = gid;
        c.number = cycle_a + 16'(rel);
        c.opened = 0;
        c.bounded = 0;
        c.complete = 0;
        c.released = (rel == 0);
        c.release_time = now;
        c.part = 0;
        c.entries = 0;
        cycles[gid] = c;
        allowed[gid] = '1;
      end
      return cycles[gid];
    endfunction

    // accepted request flit
    function void accept(int port, logic [127:0] flit, realtime when);
      request r;
      r = new();
      r.port = port;
      r.opcode = flit[1:0];
      r.last = flit[2];
      r.stamp = flit[31:16];
      r.addr = flit[43:32];
      r.data = flit[127:64];
      r.accepted = when;
      now = when;
      requests++;
      if (!port_started[port]) begin
        port_started[port] = 1;
        port_first[port] = 1;
        first_stamp[port] = r.stamp;
      end
      if (!started) begin
        pending.push_back(r);
        if (port_started[0] && port_started[1] && port_started[2] && port_started[3]) begin
          start_epoch();
        end
        return;
      end
      serve(r);
      close_ready();
    endfunction

    function void serve(request r);
      design_cycle c;
      int rel;
      logic [1:0] opcode;
      rel = count[r.port];
      c = open_cycle(rel);
      if (port_first[r.port]) begin
        port_first[r.port] = 0;
      end else if (r.stamp != c.number) begin
        stamp_mismatch++;
      end
      if (!c.opened) begin
        c.opened = 1;
        c.first_accept = r.accepted;
      end
      opcode = r.opcode;
      if (opcode == 2'd3) begin
        bad_opcode++;
        opcode = 2'd0;
      end
      r.opcode = opcode;
      if (opcode != 2'd0) begin
        take_entry(c, r);
        r.part = c.part;
        c.flits.push_back(r);
        if (opcode == 2'd1) begin
          read_flits++;
          if (c.released) begin
            expect_read(c, r);
          end else begin
            c.waiting.push_back(r);
          end
        end
      end
      if (r.last) begin
        count[r.port]++;
      end
    endfunction

    // entry use of one access, with the split rule when modelled
    function void take_entry(design_cycle c, request r);
      int key;
      key = int'(r.addr);
      if (c.entry_part.exists(key) && c.entry_part[key] == c.part) begin
        return;
      end
      if (split_capacity > 0 && c.entries >= split_capacity) begin
        if (c.part > 0) begin
          error($sformatf("cycle %0d splits twice, beyond the model's test plan", c.number));
        end
        if (verbose) begin
          $display("model: cycle %0d splits at address %03h after %0d entries", c.number, r.addr, c.entries);
        end
        split_cycle(c);
      end else if (split_capacity == 0 && !splits_free && c.entries >= cycle_limit) begin
        error($sformatf("load error: cycle %0d exceeds %0d distinct addresses", c.number, cycle_limit));
      end
      c.entry_part[key] = c.part;
      c.entries++;
    endfunction

    // seal the first part: its kept writes become the second part's view
    function void split_cycle(design_cycle c);
      logic [PORTS-1:0] writers[int];
      logic [63:0] port_data[int];
      int write_flits;
      write_flits = 0;
      splits++;
      part_writes(c, 0, writers, port_data, write_flits);
      foreach (writers[a]) begin
        c.overlay[a] = kept_state(c, a, writers[a], port_data);
      end
      c.part = 1;
      c.entries = 0;
    endfunction

    function void expect_read(design_cycle c, request r);
      int key;
      longint slot_key;
      expectation e;
      key = r.part * 65536 + r.port * 4096 + int'(r.addr);
      if (c.expected.exists(key)) begin
        return;
      end
      c.expected[key] = 1;
      slot_key = (longint'(c.gid) << 16) | longint'(r.port * 4096 + int'(r.addr));
      if (!slots.exists(slot_key)) begin
        slots[slot_key] = new();
      end
      e = new();
      if (r.part > 0 && c.overlay.exists(int'(r.addr))) begin
        e.source = c.overlay[int'(r.addr)];
      end else begin
        e.source = current(int'(r.addr));
      end
      e.accepted = r.accepted;
      e.released = c.release_time;
      e.done = 0;
      slots[slot_key].items.push_back(e);
    endfunction

    // writers and their last data per address in one part of a cycle
    function void part_writes(design_cycle c, int part, ref logic [PORTS-1:0] writers[int],
                              ref logic [63:0] port_data[int], ref int write_flits);
      foreach (c.flits[i]) begin
        request r;
        r = c.flits[i];
        if (r.opcode != 2'd2 || r.part != part) begin
          continue;
        end
        if (!writers.exists(int'(r.addr))) begin
          writers[int'(r.addr)] = '0;
        end
        writers[int'(r.addr)][r.port] = 1'b1;
        port_data[int'(r.addr) * 4 + r.port] = r.data;
        write_flits++;
      end
    endfunction

    // possible kept values of one address, grouped by the orders that give them
    function word_state kept_state(design_cycle c, int addr, logic [PORTS-1:0] writers,
                                   ref logic [63:0] port_data[int]);
      word_state state;
      state = new(c.gid);
      if ($countones(writers) == 1) begin
        for (int p = 0; p < PORTS; p++) begin
          if (writers[p]) begin
            state.values.push_back(make_value(1, port_data[addr * 4 + p], -1, '1));
          end
        end
        return state;
      end
      for (int k = 0; k < ORDERS; k++) begin
        logic [63:0] data;
        bit found;
        data = port_data[addr * 4 + order_winner(order_code(k), writers)];
        found = 0;
        foreach (state.values[i]) begin
          word_value value;
          value = state.values[i];
          if (value.data == data) begin
            value.orders = value.orders | (ORDERS'(1) << k);
            found = 1;
          end
        end
        if (!found) begin
          logic [ORDERS-1:0] single;
          single = '0;
          single[k] = 1'b1;
          state.values.push_back(make_value(1, data, c.gid, single));
        end
      end
      if (state.values.size() == 1) begin
        state.values[0].tag = -1;
      end
      return state;
    endfunction

    function void close_ready();
      int lowest;
      if (!started) begin
        return;
      end
      forever begin
        lowest = count[0];
        for (int p = 1; p < PORTS; p++) begin
          if (count[p] < lowest) begin
            lowest = count[p];
          end
        end
        if (lowest <= next_close) begin
          break;
        end
        close_cycle(next_close);
        next_close++;
      end
    endfunction

    // a cycle closed by every port: commit its kept writes and release the next
    function void close_cycle(int rel);
      design_cycle c;
      design_cycle following;
      word_state states[int];
      int write_flits;
      c = open_cycle(rel);
      write_flits = 0;
      for (int part = 0; part <= c.part; part++) begin
        logic [PORTS-1:0] writers[int];
        logic [63:0] port_data[int];
        int read_addr[int];
        int read_pair[int];
        writers.delete();
        port_data.delete();
        read_addr.delete();
        read_pair.delete();
        part_writes(c, part, writers, port_data, write_flits);
        foreach (c.flits[i]) begin
          request r;
          r = c.flits[i];
          if (r.part == part && r.opcode == 2'd1) begin
            read_addr[int'(r.addr)] = 1;
            read_pair[int'(r.addr) * 4 + r.port] = 1;
          end
        end
        foreach (read_addr[a]) begin
          if (!writers.exists(a)) begin
            read_allocs_min++;
          end
        end
        read_allocs_max += read_addr.num();
        reads_issued_min += read_addr.num();
        reads_issued_max += read_pair.num();
        writes_issued += writers.num();
        writes_dropped -= writers.num();
        foreach (writers[a]) begin
          word_state state;
          state = kept_state(c, a, writers[a], port_data);
          // a write after a split is kept over one before it
          states[a] = state;
        end
      end
      writes_dropped += write_flits;
      foreach (states[a]) begin
        history[a].push_back(states[a]);
      end
      c.complete = 1;
      cycles_closed++;
      following = open_cycle(rel + 1);
      following.released = 1;
      following.release_time = now;
      while (following.waiting.size() > 0) begin
        expect_read(following, following.waiting.pop_front());
      end
    endfunction

    // the first flit of every cycle up to gid has entered the window by now
    function void bound_cycles(int gid, realtime when);
      for (int g = gid; g >= base_gid; g--) begin
        design_cycle c;
        if (!cycles.exists(g)) begin
          break;
        end
        c = cycles[g];
        if (c.bounded) begin
          break;
        end
        c.bounded = 1;
        if (c.opened) begin
          allowed[g] &= orders_between(c.first_accept, when);
          if ($countones(allowed[g]) > 1) begin
            ambiguous_cycles++;
          end
        end
        if (allowed[g] == '0) begin
          error($sformatf("cycle %0d: no single priority order explains its kept writes", c.number));
        end
      end
    endfunction

    // reply flit taken from a port
    function void reply(int port, logic [127:0] flit, realtime when);
      logic [15:0] number;
      logic [15:0] rel;
      int gid;
      int addr;
      longint slot_key;
      reply_slot slot;
      expectation chosen;
      realtime start;
      replies++;
      if (flit[1:0] != 2'd1 || flit[15:2] != '0 || flit[63:44] != '0) begin
        error($sformatf("port %0d: reply flit format %032h", port, flit));
      end
      if (!started) begin
        error($sformatf("port %0d: reply before every port presented its first flit: %032h", port, flit));
        return;
      end
      number = flit[31:16];
      addr = int'(flit[43:32]);
      rel = number - cycle_a;
      gid = base_gid + int'(rel);
      slot_key = (longint'(gid) << 16) | longint'(port * 4096 + addr);
      if (!slots.exists(slot_key)) begin
        if (cycles.exists(gid) && waiting_read(cycles[gid], port, addr)) begin
          error($sformatf("port %0d: reply for cycle %0d address %03h before cycle %0d closed",
                          port, number, addr, 16'(number - 1)));
        end else begin
          error($sformatf("port %0d: reply for cycle %0d address %03h that the port did not read",
                          port, number, addr));
        end
        return;
      end
      slot = slots[slot_key];
      bound_cycles(gid, when);
      chosen = null;
      foreach (slot.items[i]) begin
        if (!slot.items[i].done && chosen == null) begin
          chosen = slot.items[i];
        end
      end
      foreach (slot.items[i]) begin
        if (!slot.items[i].done && could_be(slot.items[i].source, flit[127:64])) begin
          chosen = slot.items[i];
          break;
        end
      end
      if (chosen == null) begin
        error($sformatf("port %0d: second reply for cycle %0d address %03h", port, number, addr));
        return;
      end
      chosen.done = 1;
      if (!observe(chosen.source, flit[127:64])) begin
        error($sformatf("port %0d: cycle %0d address %03h read %016h, expected %s",
                        port, number, addr, flit[127:64], describe(chosen.source)));
        return;
      end
      trim(addr, chosen.source);
      if (gid - 1 > bank_proof[addr % 16]) begin
        bank_proof[addr % 16] = gid - 1;
      end
      start = (chosen.accepted > chosen.released) ? chosen.accepted : chosen.released;
      if (when - start > latency_max) begin
        latency_max = when - start;
      end
      if (latency_limit > 0 && when - start > latency_limit) begin
        error($sformatf("port %0d: cycle %0d address %03h replied %0.3f ns after its release",
                        port, number, addr, when - start));
      end
    endfunction

    function bit could_be(word_state state, logic [63:0] data);
      foreach (state.values[i]) begin
        if (value_live(state.values[i]) && (!state.values[i].known || state.values[i].data === data)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit waiting_read(design_cycle c, int port, int addr);
      foreach (c.waiting[i]) begin
        if (c.waiting[i].port == port && int'(c.waiting[i].addr) == addr) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a read saw this state, so every earlier write of the word has committed
    function void trim(int addr, word_state source);
      int index;
      index = -1;
      foreach (history[addr][i]) begin
        if (history[addr][i] == source) begin
          index = i;
        end
      end
      for (int i = 0; i < index; i++) begin
        void'(history[addr].pop_front());
      end
    endfunction

    // datapath reset: replies in flight are lost, writes not proven are uncertain
    function void datapath_reset(realtime when);
      // add the writes from before a split, which issue without waiting for the continuation
      foreach (cycles[g]) begin
        design_cycle c;
        c = cycles[g];
        foreach (c.overlay[a]) begin
          int place;
          place = history[a].size();
          foreach (history[a][i]) begin
            if (history[a][i].cycle == g && place == history[a].size()) begin
              place = i;
            end
          end
          // a closed cycle whose state a read has trimmed away is settled already
          if (place < history[a].size() || !c.complete) begin
            history[a].insert(place, c.overlay[a]);
          end
        end
      end
      foreach (cycles[g]) begin
        if (!cycles[g].bounded) begin
          cycles[g].bounded = 1;
          if (cycles[g].opened) begin
            allowed[g] &= orders_between(cycles[g].first_accept, when);
          end
        end
      end
      foreach (slots[k]) begin
        reply_slot slot;
        slot = slots[k];
        foreach (slot.items[i]) begin
          if (!slot.items[i].done) begin
            replies_lost++;
          end
        end
      end
      slots.delete();
      cycles.delete();
      for (int a = 0; a < WORDS; a++) begin
        int base;
        base = 0;
        foreach (history[a][i]) begin
          if (history[a][i].cycle < bank_proof[a % 16]) begin
            base = i;
          end
        end
        for (int i = 0; i < base; i++) begin
          void'(history[a].pop_front());
        end
        if (history[a].size() > 1) begin
          word_state state;
          state = new(-1);
          foreach (history[a][i]) begin
            foreach (history[a][i].values[j]) begin
              if (value_live(history[a][i].values[j]) && !has_value(state, history[a][i].values[j])) begin
                state.values.push_back(history[a][i].values[j]);
              end
            end
          end
          history[a].delete();
          history[a].push_back(state);
        end
      end
      epoch++;
      clear_epoch();
    endfunction

    function bit has_value(word_state state, word_value value);
      foreach (state.values[i]) begin
        if (state.values[i].known == value.known && state.values[i].data == value.data &&
            state.values[i].tag == value.tag && state.values[i].orders == value.orders) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // replies still owed
    function int outstanding();
      int total;
      total = 0;
      foreach (slots[k]) begin
        reply_slot slot;
        slot = slots[k];
        foreach (slot.items[i]) begin
          if (!slot.items[i].done) begin
            total++;
          end
        end
      end
      foreach (cycles[g]) begin
        total += cycles[g].waiting.size();
      end
      return total;
    endfunction

    function void report_missing(int limit);
      int shown;
      shown = 0;
      foreach (slots[k]) begin
        reply_slot slot;
        slot = slots[k];
        foreach (slot.items[i]) begin
          if (!slot.items[i].done) begin
            if (shown < limit) begin
              error($sformatf("port %0d: no reply for cycle %0d address %03h",
                              int'(k[13:12]), 16'(cycle_a + 16'(int'(k >> 16) - base_gid)), int'(k[11:0])));
            end else begin
              errors++;
            end
            shown++;
          end
        end
      end
      foreach (cycles[g]) begin
        if (cycles[g].waiting.size() > 0) begin
          error($sformatf("cycle %0d never closed but has reads", cycles[g].number));
        end
      end
    endfunction

    // counters that are exact at any time, for a snapshot taken while accesses still wait
    function void check_exact_counters(logic [31:0] value[8]);
      if (value[4] != 32'(stamp_mismatch)) begin
        error($sformatf("STAMP_MISMATCH %0d, expected %0d", value[4], stamp_mismatch));
      end
      if (value[6] != 32'(cycles_closed)) begin
        error($sformatf("CYCLES_CLOSED %0d, expected %0d", value[6], cycles_closed));
      end
      if (value[7] != 32'(bad_opcode)) begin
        error($sformatf("BAD_OPCODE %0d, expected %0d", value[7], bad_opcode));
      end
    endfunction

    // counters read from a snapshot, in register order from READS_ISSUED
    function void check_counters(logic [31:0] value[8]);
      longint reads_merged_min;
      longint reads_merged_max;
      reads_merged_min = read_flits - read_allocs_max;
      reads_merged_max = read_flits - read_allocs_min;
      if (value[0] < reads_issued_min || value[0] > reads_issued_max) begin
        error($sformatf("READS_ISSUED %0d outside %0d to %0d", value[0], reads_issued_min, reads_issued_max));
      end
      if (value[1] != 32'(writes_issued)) begin
        error($sformatf("WRITES_ISSUED %0d, expected %0d", value[1], writes_issued));
      end
      if (value[2] < reads_merged_min || value[2] > reads_merged_max) begin
        error($sformatf("READS_MERGED %0d outside %0d to %0d", value[2], reads_merged_min, reads_merged_max));
      end
      if (longint'(value[0]) + longint'(value[2]) < read_flits) begin
        error($sformatf("READS_ISSUED + READS_MERGED %0d below %0d read flits",
                        longint'(value[0]) + longint'(value[2]), read_flits));
      end
      if (value[3] != 32'(writes_dropped)) begin
        error($sformatf("WRITES_DROPPED %0d, expected %0d", value[3], writes_dropped));
      end
      if (value[4] != 32'(stamp_mismatch)) begin
        error($sformatf("STAMP_MISMATCH %0d, expected %0d", value[4], stamp_mismatch));
      end
      if (!splits_free && (value[5] < 32'(splits) || value[5] > 32'(splits + splits_optional))) begin
        error($sformatf("SPLITS %0d, expected %0d to %0d", value[5], splits, splits + splits_optional));
      end
      if (value[6] != 32'(cycles_closed)) begin
        error($sformatf("CYCLES_CLOSED %0d, expected %0d", value[6], cycles_closed));
      end
      if (value[7] != 32'(bad_opcode)) begin
        error($sformatf("BAD_OPCODE %0d, expected %0d", value[7], bad_opcode));
      end
    endfunction
  endclass

endpackage
