-- Request window pipeline model

const
  PORTS: 2;
  ADDRS: 1;
  CYCLES: 2;
  ACCESSES: 2;
  ENTRIES: 4;
  POOL: 2;
  LATER_LIMIT: 1;
  SEGMENTS: 1;
  EGRESS_DEPTH: 1;
  FIRST_STAMP: 65535;
  STAMPS: 65536;
  DATA_MAX: CYCLES * PORTS * ACCESSES;

  -- Addresses share bank 0 when 1, else address a is in bank a.
  SAME_BANK: 0;

  -- The shadow priority order may change between clocks when 1. When 0 it
  -- keeps the order that the run starts with.
  SWAP: 1;

  -- Clocks in which a port with flits left may present none, in the whole run.
  -- This bounds the offsets between the ports' flits.
  BUBBLES: 3;

  -- Accesses that a port sends in the whole run. Below CYCLES * ACCESSES it
  -- bounds the runs with many cycles and addresses.
  RUN_ACCESSES: CYCLES * ACCESSES;

  -- Clocks in which the environment offers every flit and credit that it can
  -- without any access being taken or granted.
  STALL_LIMIT: 24;

  -- Rule variants. 0 is the design as built. Each other value removes one
  -- stall or bypass, and the model must then fail.
  --   1  the insertion compare has no bypass of the update stage
  --   2  a read of A issues at any time and a read of A+1 once A has closed,
  --      as first built, not once its own cycle has closed
  --   3  an entry that the update stage allocates can be offered again
  --   4  a speculative candidate of A+1 wins without the barrier check
  --   5  a write of A+1 does not wait for its own read
  --   6  a cycle closes when its last flits pass the insertion compare
  --   7  a split is an error (shows that a split run reaches its splits)
  --   8  an older flit that allocates after the newer entry exists makes no link
  --   9  flits that allocate in the same clock, or one clock apart, make no link
  --  10  a read of A+1 waits for its link but not for A to close
  --  11  a link is kept after its older entry frees
  --  12  a write of A+1 does not wait for the write of its linked entry
  --  13  a flit of A looks for an older entry, and one of A+3 for a newer one
  VARIANT: 0;

  -- Ordering between cycles: 0 waits for the whole older cycle, 1 waits
  -- only for the entry of the same address in the cycle before (the link).
  ADDRESS_ORDER: 0;

  -- A cclk or lclk reset may come once, at any clock boundary, when 1. It
  -- ends the run, after the memory has been checked against the interface.
  RESETS: 0;

  -- A reply of cycle m proves every kept write of cycle m - PROOF_DISTANCE
  -- and earlier.
  PROOF_DISTANCE: 2;

  -- A reset loses the writes in the bank input registers when 1. When 0
  -- they are all written.
  RESET_LOSES: 1;

  -- Memory after a reset. n0 is the oldest cycle in flight.
  --   0  n0 has a kept write not yet in its bank, and a word holds its value
  --      from before n0 or a write of n0 or a later cycle
  --   1  as first written: n0 has an access not yet granted, and a word
  --      holds its value from before n0 or a write of a cycle in flight
  --   2  n0 as in 1, a word as in 0
  --   3  as 0, without the write before a split that a later part replaces
  MEMORY_CLAIM: 0;

  -- The order checks at each grant. The runs that show a memory check
  -- failing on its own turn them off with 0.
  ORDER_CHECKS: 1;

type
  port_t: 0..PORTS-1;
  slot_t: 0..PORTS-1;
  addr_t: 0..ADDRS-1;
  cycle_t: 0..CYCLES;
  access_t: 0..ACCESSES;
  entry_t: 0..ENTRIES-1;
  pick_t: 0..ENTRIES;
  count_t: 0..ENTRIES;
  segment_t: 0..SEGMENTS-1;
  data_t: 0..DATA_MAX;
  stamp_t: 0..STAMPS-1;
  tag_t: 0..3;
  owed_t: 0..EGRESS_DEPTH;
  stall_t: 0..STALL_LIMIT;
  choice_t: 0..(4 * ADDRS + 1);
  opcode_t: enum { EMPTY, READ, WRITE };
  start_t: enum { START_WAIT, START_LOAD, START_RUN };
  expect_t: enum { NONE, WAITING, ANSWERED };
  mask_t: array [port_t] of boolean;
  entry_set: array [entry_t] of boolean;

  flit_t: record
    valid: boolean;
    opcode: opcode_t;
    addr: addr_t;
    last: boolean;
    cycle: cycle_t;
    data: data_t;
  end;

  entry_rec: record
    valid: boolean;
    sealed: boolean;
    cycle: cycle_t;
    segment: segment_t;
    addr: addr_t;
    reply: mask_t;
    wpend: boolean;
    writer: port_t;
    wdata: data_t;
    after: boolean;
    before: entry_t;
  end;

  stage3_rec: record
    valid: boolean;
    read: boolean;
    write: boolean;
    last: boolean;
    cycle: cycle_t;
    segment: segment_t;
    addr: addr_t;
    data: data_t;
    target: entry_set;
    allocator: boolean;
    alloc: pick_t;
    group: mask_t;
    same: mask_t;
    beats: mask_t;
    older_found: boolean;
    older: entry_t;
    newer_found: boolean;
    newer: entry_t;
    oldest: boolean;
  end;

  bank_rec: record
    valid: boolean;
    addr: addr_t;
    data: data_t;
  end;

  candidate_rec: record
    valid: boolean;
    entry: entry_t;
    write: boolean;
    spec: boolean;
    oldest: boolean;
    addr: addr_t;
    mask: mask_t;
    wdata: data_t;
    cycle: cycle_t;
  end;

var
  -- link side
  position: array [port_t] of cycle_t;
  sent: array [port_t] of access_t;
  used: array [port_t] of 0..CYCLES * ACCESSES;
  bubbles: array [port_t] of 0..BUBBLES;
  ingress: array [port_t] of flit_t;
  owed: array [port_t] of owed_t;
  priority_first: port_t;
  stall: stall_t;

  -- window
  start_state: start_t;
  oldest: cycle_t;
  port_count: array [port_t] of cycle_t;
  done_count: array [port_t] of cycle_t;
  later_count: array [1..3] of count_t;
  order_table: array [tag_t] of port_t;
  order_latched: array [tag_t] of boolean;
  seal_apply: boolean;
  no_sealed: boolean;
  next_read_clear: boolean;
  next_write_clear: boolean;
  finish: boolean;
  rotate: 0..3;
  alloc_valid: array [port_t] of boolean;
  alloc_entry: array [port_t] of entry_t;
  entry: array [entry_t] of entry_rec;
  stage3: array [port_t] of stage3_rec;

  -- scheduler
  candidate: array [slot_t] of candidate_rec;
  credit_ok: array [port_t] of boolean;

  -- banks and reference
  bank: array [slot_t] of bank_rec;
  reset_done: boolean;
  memory: array [addr_t] of data_t;
  base: array [addr_t] of data_t;
  ref_first: array [cycle_t] of port_t;
  ref_segment: array [cycle_t] of segment_t;
  last_write: array [cycle_t] of array [segment_t] of array [port_t] of array [addr_t] of data_t;
  expect: array [port_t] of array [cycle_t] of array [segment_t] of array [addr_t] of expect_t;
  bank_read: array [cycle_t] of array [segment_t] of array [addr_t] of boolean;

-- cycles and tags

function stamp_of(c: cycle_t): stamp_t;
begin
  return (FIRST_STAMP + c) % STAMPS;
end;

function cycle_of(s: stamp_t): cycle_t;
begin
  return (s + STAMPS - FIRST_STAMP) % STAMPS;
end;

function tag_of(c: cycle_t): tag_t;
begin
  return stamp_of(c) % 4;
end;

function offset(c: cycle_t): stamp_t;
begin
  return (stamp_of(c) + STAMPS - stamp_of(oldest)) % STAMPS;
end;

function slot_of(c: cycle_t): tag_t;
begin
  return (tag_of(c) + 4 - tag_of(oldest)) % 4;
end;

function bank_of(a: addr_t): addr_t;
begin
  if SAME_BANK = 1 then
    return 0;
  end;
  return a;
end;

function data_of(p: port_t; c: cycle_t; k: access_t): data_t;
begin
  return 1 + (c * PORTS + p) * ACCESSES + k;
end;

function cycle_of_data(d: data_t): cycle_t;
begin
  return ((d - 1) / ACCESSES) / PORTS;
end;

-- Offset k after A is closed when every port's update-stage count has passed it.
function closed(k: tag_t): boolean;
begin
  for p: port_t do
    if offset(done_count[p]) <= k then
      return false;
    end;
  end;
  return true;
end;

function rank(first: port_t; p: port_t): port_t;
begin
  if p = first then
    return 0;
  end;
  return 1;
end;

-- reference

function winner(c: cycle_t; s: segment_t; a: addr_t): data_t;
var
  best: data_t;
  best_rank: 0..PORTS;
begin
  best := 0;
  best_rank := PORTS;
  for p: port_t do
    if last_write[c][s][p][a] != 0 & rank(ref_first[c], p) < best_rank then
      best := last_write[c][s][p][a];
      best_rank := rank(ref_first[c], p);
    end;
  end;
  return best;
end;

function image(c: cycle_t; s: segment_t; a: addr_t): data_t;
var
  value: data_t;
begin
  value := base[a];
  for i: cycle_t do
    if i <= c & !isundefined(ref_first[i]) then
      for j: segment_t do
        if (i < c | j < s) & winner(i, j, a) != 0 then
          value := winner(i, j, a);
        end;
      end;
    end;
  end;
  return value;
end;

-- memory

procedure store(a: addr_t; d: data_t);
begin
  if RESETS = 1 & memory[a] != 0 then
    assert cycle_of_data(d) >= cycle_of_data(memory[a]) "a word returns to an older cycle's value";
  end;
  memory[a] := d;
end;

-- A kept write of cycle c is not yet in its bank.
function unwritten(c: cycle_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c & entry[e].wpend then
      return true;
    end;
  end;
  for p: port_t do
    if stage3[p].valid & stage3[p].write & stage3[p].cycle = c
       & stage3[p].data = winner(c, stage3[p].segment, stage3[p].addr) then
      return true;
    end;
    if ingress[p].valid & ingress[p].opcode = WRITE & ingress[p].cycle = c then
      return true;
    end;
  end;
  for sl: slot_t do
    if bank[sl].valid & cycle_of_data(bank[sl].data) = c then
      return true;
    end;
  end;
  return false;
end;

-- Cycle c has an access that is not yet granted.
function ungranted(c: cycle_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c
       & (entry[e].wpend | exists q: port_t do entry[e].reply[q] endexists) then
      return true;
    end;
  end;
  for p: port_t do
    if stage3[p].valid & (stage3[p].read | stage3[p].write) & stage3[p].cycle = c then
      return true;
    end;
    if ingress[p].valid & ingress[p].opcode != EMPTY & ingress[p].cycle = c then
      return true;
    end;
  end;
  return false;
end;

function in_flight(c: cycle_t): boolean;
begin
  if MEMORY_CLAIM = 0 | MEMORY_CLAIM = 3 then
    return unwritten(c);
  end;
  return ungranted(c);
end;

-- Word a may hold d after a reset whose oldest cycle in flight is n0.
function allowed(a: addr_t; d: data_t; n0: cycle_t): boolean;
begin
  if d = image(n0, 0, a) then
    return true;
  end;
  for c: cycle_t do
    if !isundefined(ref_first[c]) then
      for s: segment_t do
        if d != 0 & d = winner(c, s, a) then
          if (MEMORY_CLAIM = 0 | MEMORY_CLAIM = 2) & c >= n0 then
            return true;
          end;
          if MEMORY_CLAIM = 3 & c >= n0
             & !(exists later: segment_t do later > s & winner(c, later, a) != 0 endexists) then
            return true;
          end;
          if MEMORY_CLAIM = 1 & ungranted(c) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- pending accesses of the linked entry of the cycle before

function older_write(e: entry_t): boolean;
begin
  return entry[e].after & entry[entry[e].before].valid & entry[entry[e].before].wpend;
end;

function older_read(e: entry_t): boolean;
begin
  return entry[e].after & entry[entry[e].before].valid
    & exists q: port_t do entry[entry[e].before].reply[q] endexists;
end;

-- ports

function decode_opcode(k: choice_t): opcode_t;
begin
  if k = 1 then
    return EMPTY;
  elsif (k - 2) % 2 = 0 then
    return READ;
  end;
  return WRITE;
end;

function decode_addr(k: choice_t): addr_t;
begin
  if k <= 1 then
    return 0;
  end;
  return ((k - 2) / 2) % ADDRS;
end;

function decode_last(k: choice_t): boolean;
begin
  return k = 1 | (k - 2) / (2 * ADDRS) = 1;
end;

function can_send(p: port_t; k: choice_t): boolean;
var
  op: opcode_t;
begin
  if position[p] = CYCLES then
    return k = 0;
  end;
  if k = 0 then
    return bubbles[p] < BUBBLES | (ingress[p].valid & start_state != START_RUN);
  end;
  op := decode_opcode(k);
  if op = EMPTY then
    return sent[p] = 0;
  end;
  if RUN_ACCESSES < CYCLES * ACCESSES & used[p] = RUN_ACCESSES then
    return false;
  end;
  return sent[p] < ACCESSES & (sent[p] = ACCESSES - 1 -> decode_last(k));
end;

function quiet(): boolean;
begin
  if reset_done then
    return true;
  end;
  for sl: slot_t do
    if bank[sl].valid then
      return false;
    end;
  end;
  for p: port_t do
    if position[p] != CYCLES | ingress[p].valid | stage3[p].valid | owed[p] != 0 then
      return false;
    end;
  end;
  for e: entry_t do
    if entry[e].valid then
      return false;
    end;
  end;
  return start_state = START_RUN & oldest = CYCLES;
end;

-- Retire the cycle that the window finishes: its reads all have replies.
procedure retire(c: cycle_t);
begin
  if !isundefined(ref_first[c]) then
    for a: addr_t do
      for s: segment_t do
        if winner(c, s, a) != 0 then
          base[a] := winner(c, s, a);
        end;
      end;
    end;
  end;
  for s: segment_t do
    for p: port_t do
      for a: addr_t do
        assert expect[p][c][s][a] != WAITING "read without a reply";
        expect[p][c][s][a] := NONE;
        last_write[c][s][p][a] := 0;
      end;
    end;
    for a: addr_t do
      bank_read[c][s][a] := false;
    end;
  end;
  undefine ref_first[c];
  undefine ref_segment[c];
end;

ruleset start0: 0..1; start1: 0..1; first: port_t do
  startstate "reset"
    position[0] := start0 % CYCLES;
    position[1] := start1 % CYCLES;
    for p: port_t do
      sent[p] := 0;
      undefine used[p];
      if RUN_ACCESSES < CYCLES * ACCESSES then
        used[p] := 0;
      end;
      bubbles[p] := 0;
      undefine ingress[p];
      ingress[p].valid := false;
      owed[p] := 0;
      credit_ok[p] := true;
      port_count[p] := 0;
      done_count[p] := 0;
      alloc_valid[p] := false;
      undefine alloc_entry[p];
      undefine stage3[p];
      stage3[p].valid := false;
      undefine candidate[p];
      candidate[p].valid := false;
      undefine bank[p];
      bank[p].valid := false;
    end;
    reset_done := false;
    priority_first := first;
    stall := 0;
    start_state := START_WAIT;
    oldest := 0;
    later_count[1] := 0;
    later_count[2] := 0;
    later_count[3] := 0;
    undefine order_table;
    for t: tag_t do
      order_latched[t] := false;
    end;
    seal_apply := false;
    no_sealed := true;
    next_read_clear := false;
    next_write_clear := false;
    finish := false;
    rotate := 0;
    for e: entry_t do
      undefine entry[e];
      entry[e].valid := false;
    end;
    for a: addr_t do
      memory[a] := 0;
      base[a] := 0;
    end;
    undefine ref_first;
    undefine ref_segment;
    for c: cycle_t do
      for s: segment_t do
        for p: port_t do
          for a: addr_t do
            last_write[c][s][p][a] := 0;
            expect[p][c][s][a] := NONE;
          end;
        end;
        for a: addr_t do
          bank_read[c][s][a] := false;
        end;
      end;
    end;
  end;
end;

-- The link drains replies and the shadow order changes between any two
-- clocks, since both come from other clock domains.
ruleset p: port_t do
  rule "link drains a reply"
    owed[p] > 0
  ==>
  begin
    owed[p] := owed[p] - 1;
    stall := 0;
  end;
end;

rule "shadow order changes"
  SWAP = 1 & !quiet()
==>
begin
  priority_first := 1 - priority_first;
end;

-- One cclk clock. The environment chooses, for each port, the next flit that
-- the ingress presents once the present one is taken (0 presents none).
ruleset k0: choice_t; k1: choice_t do
  rule "clock"
    !quiet()
    & can_send(0, k0) & can_send(1, k1)
  ==>
  var
    running: boolean;
    shift: boolean;
    oldest_tag: tag_t;

    -- entry flags
    e_slot: array [entry_t] of tag_t;
    e_closed: array [entry_t] of boolean;
    e_oldest: array [entry_t] of boolean;
    e_reading: array [entry_t] of boolean;
    read_ready: array [entry_t] of boolean;
    write_ready: array [entry_t] of boolean;
    speculative: array [entry_t] of boolean;
    oldest_read: array [entry_t] of boolean;
    oldest_write: array [entry_t] of boolean;

    -- insertion compare
    f_read: mask_t;
    f_write: mask_t;
    f_access: mask_t;
    f_oldest: mask_t;
    f_newest: mask_t;
    f_capped: mask_t;
    admit: mask_t;
    sealed_off: mask_t;
    need: mask_t;
    target_next: array [port_t] of entry_set;
    peer_equal: array [port_t] of mask_t;
    bypass: boolean;
    older_found: mask_t;
    older_at: array [port_t] of entry_t;
    newer_found: mask_t;
    newer_at: array [port_t] of entry_t;
    link_found: mask_t;
    link_at: array [port_t] of entry_t;
    alloc_now: entry_set;
    window_full: boolean;
    any_sealed: boolean;
    inflight: array [1..3] of count_t;
    later_used: 0..ENTRIES * 3;
    room_ok: mask_t;
    alloc_ok: mask_t;
    lower_taken: mask_t;
    take: mask_t;
    allocator: mask_t;
    split_want: boolean;
    split_now: boolean;
    order_now: port_t;
    beats: array [port_t] of mask_t;

    -- update stage
    target: array [port_t] of entry_set;
    exist_write: boolean;
    exist_writer: port_t;
    group_win: boolean;
    write_win: mask_t;

    -- scheduler
    cand_read: array [slot_t] of boolean;
    cand_ok: array [slot_t] of boolean;
    conflict: array [slot_t] of array [slot_t] of boolean;
    ahead: array [slot_t] of array [slot_t] of boolean;
    round_read: entry_set;
    round_write: entry_set;
    other_reads: boolean;
    other_writes: boolean;
    settled: array [slot_t] of boolean;
    settled_win: array [slot_t] of boolean;
    oldest_writes_win: boolean;
    oldest_all_win: boolean;
    spec_ok: boolean;
    win: array [slot_t] of boolean;
    grant_read: entry_set;
    grant_write: entry_set;
    reply_granted: mask_t;
    pick: array [slot_t] of candidate_rec;
    fits: boolean;
    ready: boolean;
    preferred: boolean;
    chosen: pick_t;
    chosen_preferred: pick_t;

    -- next state
    next_entry: array [entry_t] of entry_rec;
    next_alloc_valid: array [port_t] of boolean;
    next_alloc_entry: array [port_t] of pick_t;
    issued: mask_t;
    wrote: boolean;
    released: boolean;
    allocated: boolean;
    held: entry_set;
    avail: entry_set;
    pool: 0..1;
    progress: boolean;
    taken_segment: array [port_t] of segment_t;
    count_now: array [port_t] of cycle_t;
    occupied: 0..ENTRIES + PORTS;
    c: cycle_t;
    s: segment_t;
    a: addr_t;
    kk: choice_t;
  begin
    -- write the bank input registers of the last clock
    for sl: slot_t do
      if bank[sl].valid then
        store(bank[sl].addr, bank[sl].data);
      end;
      undefine bank[sl];
      bank[sl].valid := false;
    end;

    running := start_state = START_RUN;
    shift := finish;
    oldest_tag := tag_of(oldest);
    progress := false;
    count_now := port_count;

    -- entry flags as the window outputs them
    for e: entry_t do
      e_slot[e] := 0;
      e_closed[e] := false;
      e_oldest[e] := false;
      e_reading[e] := false;
      read_ready[e] := false;
      write_ready[e] := false;
      speculative[e] := false;
      if entry[e].valid then
        e_slot[e] := slot_of(entry[e].cycle);
        e_closed[e] := closed(e_slot[e]);
        e_oldest[e] := e_slot[e] = 0;
        e_reading[e] := exists q: port_t do entry[e].reply[q] endexists;
        if e_reading[e] then
          if e_slot[e] = 0 then
            read_ready[e] := entry[e].sealed | ((closed(0) | VARIANT = 2) & no_sealed);
          end;
          if e_slot[e] = 1 & ADDRESS_ORDER = 0 then
            read_ready[e] := closed(1) | (VARIANT = 2 & closed(0));
            speculative[e] := !next_read_clear;
          end;
          if e_slot[e] = 1 & ADDRESS_ORDER = 1 then
            if VARIANT = 10 then
              read_ready[e] := no_sealed & !older_write(e);
            elsif VARIANT = 2 then
              read_ready[e] := closed(0) & no_sealed & !older_write(e);
            else
              read_ready[e] := closed(1) & no_sealed & !older_write(e);
            end;
          end;
        end;
        if entry[e].wpend & (!e_reading[e] | VARIANT = 5) then
          if e_slot[e] = 0 then
            write_ready[e] := !e_reading[e] & (entry[e].sealed | (closed(0) & no_sealed));
          end;
          if e_slot[e] = 1 & ADDRESS_ORDER = 0 then
            write_ready[e] := closed(1);
            speculative[e] := !next_write_clear;
          end;
          if e_slot[e] = 1 & ADDRESS_ORDER = 1 then
            write_ready[e] := closed(1) & no_sealed & (!older_write(e) | VARIANT = 12) & !older_read(e);
          end;
        end;
      end;
      oldest_read[e] := e_oldest[e] & e_reading[e];
      oldest_write[e] := e_oldest[e] & entry[e].valid & entry[e].wpend;
    end;

    -- insertion compare
    for p: port_t do
      f_read[p] := ingress[p].valid & ingress[p].opcode = READ;
      f_write[p] := ingress[p].valid & ingress[p].opcode = WRITE;
      f_access[p] := f_read[p] | f_write[p];
      f_oldest[p] := running & offset(port_count[p]) = 0;
      f_newest[p] := running & offset(port_count[p]) = 3;
      f_capped[p] := running & ((offset(port_count[p]) = 1 & !closed(0)) | (offset(port_count[p]) = 2 & !closed(1))
                                | (offset(port_count[p]) = 3 & !closed(2)));
      admit[p] := running & ingress[p].valid & offset(port_count[p]) < 4;
      sealed_off[p] := seal_apply & f_oldest[p];
    end;
    for p: port_t do
      for e: entry_t do
        target_next[p][e] := f_access[p] & entry[e].valid & !entry[e].sealed & !sealed_off[p]
          & entry[e].cycle = port_count[p] & entry[e].addr = ingress[p].addr;
      end;
      bypass := false;
      for q: port_t do
        if VARIANT != 1 & f_access[p] & stage3[q].valid & stage3[q].allocator & !sealed_off[p]
           & tag_of(stage3[q].cycle) = tag_of(port_count[p]) & stage3[q].addr = ingress[p].addr then
          bypass := true;
          target_next[p][stage3[q].alloc] := true;
        end;
        peer_equal[p][q] := q != p & f_access[p] & f_access[q]
          & port_count[q] = port_count[p] & ingress[q].addr = ingress[p].addr;
      end;
      need[p] := f_access[p] & !bypass & !(exists e: entry_t do
        entry[e].valid & !entry[e].sealed & !sealed_off[p] & entry[e].cycle = port_count[p]
        & entry[e].addr = ingress[p].addr endexists);
    end;

    -- entries of the flit's address one cycle before and after, found by tag
    -- The tags of A and A+3 are one apart, so a flit of A looks for no older
    -- entry and a flit of A+3 for no newer one.
    for p: port_t do
      older_found[p] := false;
      newer_found[p] := false;
      undefine older_at[p];
      undefine newer_at[p];
      if ADDRESS_ORDER = 1 & f_access[p] then
        for e: entry_t do
          if entry[e].valid & entry[e].addr = ingress[p].addr then
            if !entry[e].sealed & (tag_of(entry[e].cycle) + 1) % 4 = tag_of(port_count[p])
               & (!f_oldest[p] | VARIANT = 13) then
              assert !older_found[p] "two older entries of one address";
              older_found[p] := true;
              older_at[p] := e;
            end;
            if tag_of(entry[e].cycle) = (tag_of(port_count[p]) + 1) % 4 & (!f_newest[p] | VARIANT = 13) then
              assert !newer_found[p] "two newer entries of one address";
              newer_found[p] := true;
              newer_at[p] := e;
            end;
          end;
        end;
        for q: port_t do
          if VARIANT != 9 & stage3[q].valid & stage3[q].allocator & stage3[q].addr = ingress[p].addr then
            if (tag_of(stage3[q].cycle) + 1) % 4 = tag_of(port_count[p]) & (!f_oldest[p] | VARIANT = 13) then
              older_found[p] := true;
              older_at[p] := stage3[q].alloc;
            end;
            if tag_of(stage3[q].cycle) = (tag_of(port_count[p]) + 1) % 4 & (!f_newest[p] | VARIANT = 13) then
              newer_found[p] := true;
              newer_at[p] := stage3[q].alloc;
            end;
          end;
        end;
      end;
    end;

    -- room for cycles after the oldest open one
    for k: 1..3 do
      inflight[k] := 0;
      for p: port_t do
        if stage3[p].valid & stage3[p].allocator & slot_of(stage3[p].cycle) = k then
          inflight[k] := inflight[k] + 1;
        end;
      end;
    end;
    later_used := 0;
    if !closed(0) then
      later_used := later_used + later_count[1] + inflight[1];
    end;
    if !closed(1) then
      later_used := later_used + later_count[2] + inflight[2];
    end;
    if !closed(2) then
      later_used := later_used + later_count[3] + inflight[3];
    end;
    for p: port_t do
      room_ok[p] := later_used + p + 1 <= LATER_LIMIT;
    end;

    -- take and allocation
    for e: entry_t do
      alloc_now[e] := false;
    end;
    for p: port_t do
      if stage3[p].valid & stage3[p].allocator then
        alloc_now[stage3[p].alloc] := true;
      end;
    end;
    window_full := forall e: entry_t do entry[e].valid | alloc_now[e] endforall;
    any_sealed := exists e: entry_t do entry[e].valid & entry[e].sealed endexists;
    split_want := false;
    for p: port_t do
      alloc_ok[p] := alloc_valid[p] & (!f_capped[p] | room_ok[p]);
    end;
    for p: port_t do
      lower_taken[p] := false;
      for q: port_t do
        if q < p & peer_equal[p][q] & admit[q] & alloc_ok[q] then
          lower_taken[p] := true;
        end;
      end;
      take[p] := admit[p] & (!need[p] | lower_taken[p] | alloc_ok[p]);
      allocator[p] := admit[p] & need[p] & !lower_taken[p] & alloc_ok[p];
      if admit[p] & need[p] & !lower_taken[p] & !alloc_ok[p] & f_oldest[p] then
        split_want := true;
      end;
    end;
    split_now := split_want & window_full & !seal_apply & !any_sealed;
    assert !(VARIANT = 7 & split_now) "split reached";

    -- write priority of each flit's cycle
    for p: port_t do
      if running & order_latched[tag_of(port_count[p])] then
        order_now := order_table[tag_of(port_count[p])];
      else
        order_now := priority_first;
      end;
      for w: port_t do
        beats[p][w] := w = p | rank(order_now, p) < rank(order_now, w);
      end;
    end;

    -- reference: record taken flits in the order of the insertion compare
    for p: port_t do
      undefine taken_segment[p];
      if take[p] then
        progress := true;
        c := port_count[p];
        if isundefined(ref_first[c]) then
          ref_first[c] := priority_first;
          ref_segment[c] := 0;
        end;
        s := ref_segment[c];
        taken_segment[p] := s;
        if f_access[p] then
          a := ingress[p].addr;
          if f_read[p] & expect[p][c][s][a] = NONE then
            expect[p][c][s][a] := WAITING;
          end;
          if f_write[p] then
            last_write[c][s][p][a] := ingress[p].data;
          end;
        end;
      end;
    end;
    if split_now then
      assert (exists e: entry_t do entry[e].valid & e_oldest[e] endexists)
        | (exists q: port_t do stage3[q].valid & stage3[q].allocator & slot_of(stage3[q].cycle) = 0 endexists)
        "split of a cycle that holds no entry";
      assert ref_segment[oldest] < SEGMENTS - 1 "more splits than the model holds";
      occupied := 0;
      for e: entry_t do
        if entry[e].valid & e_oldest[e] & entry[e].segment = ref_segment[oldest] then
          occupied := occupied + 1;
        end;
      end;
      for q: port_t do
        if stage3[q].valid & stage3[q].allocator & stage3[q].cycle = oldest then
          occupied := occupied + 1;
        end;
      end;
      if ref_segment[oldest] = 0 then
        assert occupied + 1 > ENTRIES - LATER_LIMIT "cycle within the limit splits";
      end;
      ref_segment[oldest] := ref_segment[oldest] + 1;
    end;

    -- update stage targets and write merge
    for p: port_t do
      for e: entry_t do
        target[p][e] := false;
      end;
      if stage3[p].valid then
        target[p] := stage3[p].target;
        if stage3[p].allocator then
          target[p][stage3[p].alloc] := true;
        end;
        for q: port_t do
          if stage3[p].group[q] & stage3[q].valid & stage3[q].allocator then
            target[p][stage3[q].alloc] := true;
          end;
        end;
      end;
      if stage3[p].valid & (stage3[p].read | stage3[p].write) then
        assert exists e: entry_t do target[p][e] endexists "access with no entry in the update stage";
      end;
      for e: entry_t do
        for f: entry_t do
          assert !(target[p][e] & target[p][f] & e != f) "flit merges into two entries";
        end;
      end;
    end;
    for p: port_t do
      write_win[p] := false;
      if stage3[p].valid & stage3[p].write then
        exist_write := false;
        exist_writer := 0;
        for e: entry_t do
          if target[p][e] & entry[e].valid & entry[e].wpend then
            exist_write := true;
            exist_writer := entry[e].writer;
          end;
        end;
        group_win := true;
        for q: port_t do
          if stage3[p].same[q] & stage3[q].valid & stage3[q].write & !stage3[p].beats[q] then
            group_win := false;
          end;
        end;
        write_win[p] := group_win & (!exist_write | stage3[p].beats[exist_writer]);
      end;
    end;

    -- pre-selection, one pool of entries per slot
    for sl: slot_t do
      chosen := ENTRIES;
      chosen_preferred := ENTRIES;
      for i: 0..POOL-1 do
        fits := entry[i * PORTS + sl].valid
          & forall q: port_t do !entry[i * PORTS + sl].reply[q] | credit_ok[q] endforall;
        ready := ((read_ready[i * PORTS + sl] & fits) | write_ready[i * PORTS + sl])
          & !(candidate[sl].valid & candidate[sl].entry = i * PORTS + sl);
        preferred := ready & (oldest_read[i * PORTS + sl] | oldest_write[i * PORTS + sl]);
        if ready & chosen = ENTRIES then
          chosen := i * PORTS + sl;
        end;
        if preferred & chosen_preferred = ENTRIES then
          chosen_preferred := i * PORTS + sl;
        end;
      end;
      if chosen_preferred != ENTRIES then
        chosen := chosen_preferred;
      end;
      undefine pick[sl];
      pick[sl].valid := chosen != ENTRIES;
      if chosen != ENTRIES then
        pick[sl].entry := chosen;
        pick[sl].write := write_ready[chosen];
        pick[sl].spec := speculative[chosen];
        pick[sl].oldest := oldest_read[chosen] | oldest_write[chosen];
        pick[sl].addr := entry[chosen].addr;
        pick[sl].mask := entry[chosen].reply;
        pick[sl].cycle := entry[chosen].cycle;
        if write_ready[chosen] then
          pick[sl].wdata := entry[chosen].wdata;
        end;
      end;
    end;

    -- grant among the registered candidates
    for sl: slot_t do
      cand_read[sl] := candidate[sl].valid & !candidate[sl].write;
      cand_ok[sl] := candidate[sl].valid & (candidate[sl].write
        | forall q: port_t do !candidate[sl].mask[q] | credit_ok[q] endforall);
    end;
    for i: slot_t do
      for j: slot_t do
        ahead[i][j] := (i + 2 - rotate % 2) % 2 < (j + 2 - rotate % 2) % 2;
        conflict[i][j] := i != j & candidate[i].valid & candidate[j].valid
          & (bank_of(candidate[i].addr) = bank_of(candidate[j].addr)
             | (cand_read[i] & cand_read[j] & exists q: port_t do candidate[i].mask[q] & candidate[j].mask[q] endexists));
      end;
    end;
    for e: entry_t do
      round_read[e] := cand_read[e % PORTS] & candidate[e % PORTS].entry = e;
      round_write[e] := candidate[e % PORTS].valid & candidate[e % PORTS].write & candidate[e % PORTS].entry = e;
    end;
    other_reads := exists e: entry_t do oldest_read[e] & !round_read[e] endexists;
    other_writes := exists e: entry_t do oldest_write[e] & !round_write[e] endexists;
    for sl: slot_t do
      settled[sl] := cand_ok[sl] & !candidate[sl].spec;
    end;
    for j: slot_t do
      settled_win[j] := settled[j];
      for i: slot_t do
        if settled[i] & ahead[i][j] & conflict[i][j] then
          settled_win[j] := false;
        end;
      end;
    end;
    oldest_writes_win := !other_writes;
    oldest_all_win := !other_writes & !other_reads;
    for sl: slot_t do
      if candidate[sl].valid & candidate[sl].oldest & !settled_win[sl] then
        oldest_all_win := false;
        if candidate[sl].write then
          oldest_writes_win := false;
        end;
      end;
    end;
    for j: slot_t do
      if candidate[j].valid & candidate[j].write then
        spec_ok := oldest_all_win;
      else
        spec_ok := oldest_writes_win;
      end;
      spec_ok := spec_ok | VARIANT = 4;
      spec_ok := cand_ok[j] & candidate[j].spec & spec_ok;
      for i: slot_t do
        if cand_ok[i] & conflict[i][j] then
          spec_ok := false;
        end;
      end;
      win[j] := settled_win[j] | spec_ok;
    end;
    for e: entry_t do
      grant_read[e] := win[e % PORTS] & !candidate[e % PORTS].write & candidate[e % PORTS].entry = e;
      grant_write[e] := win[e % PORTS] & candidate[e % PORTS].write & candidate[e % PORTS].entry = e;
    end;

    -- banks: each granted access reaches its bank in grant order
    for i: slot_t do
      for j: slot_t do
        if i < j & win[i] & win[j] then
          assert bank_of(candidate[i].addr) != bank_of(candidate[j].addr) "two slots win one bank";
          if cand_read[i] & cand_read[j] then
            assert !(exists q: port_t do candidate[i].mask[q] & candidate[j].mask[q] endexists) "two replies to one port in one clock";
          end;
        end;
      end;
    end;
    for p: port_t do
      reply_granted[p] := false;
    end;
    for sl: slot_t do
      if win[sl] then
        progress := true;
        c := candidate[sl].cycle;
        a := candidate[sl].addr;
        assert entry[candidate[sl].entry].valid "grant of a free entry";
        s := entry[candidate[sl].entry].segment;
        if candidate[sl].write then
          assert entry[candidate[sl].entry].wpend "write granted twice";
          for e: entry_t do
            if ORDER_CHECKS = 1 & entry[e].valid & (entry[e].cycle < c | (entry[e].cycle = c & entry[e].segment < s))
               & (ADDRESS_ORDER = 0 | entry[e].addr = a) then
              assert !entry[e].wpend | grant_write[e] "write overtakes a write of an earlier cycle";
              assert !(exists q: port_t do entry[e].reply[q] & !(grant_read[e] & candidate[e % PORTS].mask[q]) endexists)
                "write overtakes a read of an earlier cycle";
            end;
          end;
          for q: port_t do
            assert !(ORDER_CHECKS = 1 & stage3[q].valid & (stage3[q].read | stage3[q].write) & stage3[q].cycle < c
                     & (ADDRESS_ORDER = 0 | stage3[q].addr = a))
              "write overtakes an access of an earlier cycle in the update stage";
            assert port_count[q] > c | entry[candidate[sl].entry].sealed "write of a cycle that is still open";
          end;
          assert candidate[sl].wdata = winner(c, s, a) "write is not the winning write";
          if RESETS = 1 then
            bank[sl].valid := true;
            bank[sl].addr := a;
            bank[sl].data := candidate[sl].wdata;
          else
            memory[a] := candidate[sl].wdata;
          end;
        else
          for q: port_t do
            assert port_count[q] >= c "read of B while A is open";
          end;
          for e: entry_t do
            if entry[e].valid & (entry[e].cycle < c | (entry[e].cycle = c & entry[e].segment < s))
               & (ADDRESS_ORDER = 0 | entry[e].addr = a) then
              assert !entry[e].wpend | grant_write[e] "read of B while A has a write to issue";
            end;
          end;
          assert memory[a] = image(c, s, a) "read does not see pre-cycle contents";
          assert !bank_read[c][s][a] "two bank reads of one address in one cycle";
          bank_read[c][s][a] := true;
          if RESETS = 1 then
            for e: entry_t do
              assert !(entry[e].valid & entry[e].wpend & entry[e].cycle + PROOF_DISTANCE <= c & !grant_write[e])
                "a reply proves a write that has not issued";
            end;
            for q: port_t do
              assert !(stage3[q].valid & stage3[q].write & stage3[q].cycle + PROOF_DISTANCE <= c)
                "a reply proves a write that has not issued";
              assert !(ingress[q].valid & ingress[q].opcode = WRITE & ingress[q].cycle + PROOF_DISTANCE <= c)
                "a reply proves a write that has not issued";
            end;
          end;
          for q: port_t do
            if candidate[sl].mask[q] then
              assert expect[q][c][s][a] = WAITING "reply that the port does not expect";
              expect[q][c][s][a] := ANSWERED;
              reply_granted[q] := true;
            end;
          end;
        end;
      end;
    end;

    -- older entry of each allocation: a peer that allocates now, else the compare
    for p: port_t do
      link_found[p] := false;
      undefine link_at[p];
      if ADDRESS_ORDER = 1 & stage3[p].valid & stage3[p].allocator then
        if stage3[p].older_found then
          if entry[stage3[p].older].valid then
            link_found[p] := true;
            link_at[p] := stage3[p].older;
          end;
        end;
        for q: port_t do
          if VARIANT != 9 & q != p & stage3[q].valid & stage3[q].allocator & (!stage3[p].oldest | VARIANT = 13)
             & stage3[q].addr = stage3[p].addr & (tag_of(stage3[q].cycle) + 1) % 4 = tag_of(stage3[p].cycle) then
            link_found[p] := true;
            link_at[p] := stage3[q].alloc;
          end;
        end;
      end;
    end;

    -- entry update: grants first, then merges and allocation
    for e: entry_t do
      next_entry[e] := entry[e];
      if ADDRESS_ORDER = 1 & VARIANT != 11 & entry[e].valid & entry[e].after then
        if !entry[entry[e].before].valid then
          next_entry[e].after := false;
          undefine next_entry[e].before;
        end;
      end;
      allocated := false;
      for p: port_t do
        if stage3[p].valid & stage3[p].allocator & stage3[p].alloc = e then
          assert !entry[e].valid "allocation of an entry in use";
          allocated := true;
          undefine next_entry[e];
          next_entry[e].valid := true;
          next_entry[e].sealed := false;
          next_entry[e].cycle := stage3[p].cycle;
          next_entry[e].segment := stage3[p].segment;
          next_entry[e].addr := stage3[p].addr;
          next_entry[e].wpend := false;
          next_entry[e].after := link_found[p];
          if link_found[p] then
            next_entry[e].before := link_at[p];
          end;
          for q: port_t do
            next_entry[e].reply[q] := false;
          end;
        end;
      end;
      for p: port_t do
        if ADDRESS_ORDER = 1 & VARIANT != 8 & stage3[p].valid & stage3[p].allocator
           & stage3[p].newer_found then
          if stage3[p].newer = e & entry[e].valid then
            next_entry[e].after := true;
            next_entry[e].before := stage3[p].alloc;
          end;
        end;
      end;
      for q: port_t do
        issued[q] := grant_read[e] & candidate[e % PORTS].mask[q];
        if issued[q] then
          next_entry[e].reply[q] := false;
        end;
      end;
      for p: port_t do
        if stage3[p].valid & stage3[p].read & target[p][e] then
          assert next_entry[e].valid "merge into a free entry";
          assert next_entry[e].cycle = stage3[p].cycle & next_entry[e].addr = stage3[p].addr
            & next_entry[e].segment = stage3[p].segment "merge into an entry of another address or cycle";
          next_entry[e].reply[p] := true;
        end;
      end;
      wrote := false;
      for p: port_t do
        if write_win[p] & target[p][e] then
          assert next_entry[e].valid "merge into a free entry";
          assert next_entry[e].cycle = stage3[p].cycle & next_entry[e].addr = stage3[p].addr
            & next_entry[e].segment = stage3[p].segment "merge into an entry of another address or cycle";
          assert !grant_write[e] "write merges while the entry's write is granted";
          wrote := true;
          next_entry[e].writer := p;
          next_entry[e].wdata := stage3[p].data;
        end;
      end;
      next_entry[e].wpend := (entry[e].valid & entry[e].wpend & !grant_write[e]) | wrote;
      if !next_entry[e].wpend & next_entry[e].valid then
        undefine next_entry[e].writer;
        undefine next_entry[e].wdata;
      end;
      released := entry[e].valid & (e_closed[e] | entry[e].sealed)
        & !(exists q: port_t do next_entry[e].reply[q] endexists) & !next_entry[e].wpend;
      if released & !allocated then
        undefine next_entry[e];
        next_entry[e].valid := false;
      end;
      if next_entry[e].valid then
        next_entry[e].sealed := (entry[e].valid & entry[e].sealed)
          | (seal_apply & tag_of(next_entry[e].cycle) = oldest_tag);
      end;
    end;

    -- allocation candidates for the next clock
    for e: entry_t do
      held[e] := false;
    end;
    for p: port_t do
      if ingress[p].valid & alloc_valid[p] then
        held[alloc_entry[p]] := true;
      end;
    end;
    for e: entry_t do
      if VARIANT = 3 then
        avail[e] := !entry[e].valid & !held[e];
      else
        avail[e] := !entry[e].valid & !alloc_now[e] & !held[e];
      end;
    end;
    for p: port_t do
      pool := (p + rotate / 2) % 2;
      next_alloc_entry[p] := ENTRIES;
      for i: 0..POOL-1 do
        if avail[i * PORTS + pool] & next_alloc_entry[p] = ENTRIES then
          next_alloc_entry[p] := i * PORTS + pool;
        end;
      end;
      next_alloc_valid[p] := next_alloc_entry[p] != ENTRIES;
    end;

    -- registered barrier flags
    seal_apply := split_now;
    no_sealed := !any_sealed;
    next_read_clear := running & !shift & closed(0) & !(exists e: entry_t do oldest_write[e] endexists);
    next_write_clear := running & !shift & closed(0) & !(exists e: entry_t do oldest_write[e] | oldest_read[e] endexists);
    finish := running & !shift & closed(0) & !(exists e: entry_t do entry[e].valid & e_oldest[e] endexists);

    -- port counts, cycle A and per-cycle order
    if start_state = START_WAIT then
      if forall q: port_t do ingress[q].valid endforall then
        c := ingress[0].cycle;
        for q: port_t do
          if (stamp_of(c) + STAMPS - stamp_of(ingress[q].cycle)) % STAMPS >= 1
             & (stamp_of(c) + STAMPS - stamp_of(ingress[q].cycle)) % STAMPS <= 32767 then
            c := ingress[q].cycle;
          end;
        end;
        oldest := c;
        start_state := START_LOAD;
      end;
    elsif start_state = START_LOAD then
      for q: port_t do
        port_count[q] := ingress[q].cycle;
        done_count[q] := ingress[q].cycle;
      end;
      start_state := START_RUN;
    else
      for t: tag_t do
        if (exists q: port_t do take[q] & tag_of(port_count[q]) = t endexists) & !order_latched[t] then
          order_table[t] := priority_first;
          order_latched[t] := true;
        end;
        if shift & oldest_tag = t then
          order_latched[t] := false;
          undefine order_table[t];
        end;
      end;
      for q: port_t do
        if VARIANT = 6 then
          if take[q] & ingress[q].last then
            done_count[q] := done_count[q] + 1;
          end;
        elsif stage3[q].valid & stage3[q].last then
          done_count[q] := done_count[q] + 1;
        end;
      end;
      for q: port_t do
        if take[q] & ingress[q].last then
          port_count[q] := port_count[q] + 1;
        end;
      end;
      if shift then
        progress := true;
        retire(oldest);
        oldest := oldest + 1;
        later_count[1] := later_count[2] + inflight[2];
        later_count[2] := later_count[3] + inflight[3];
        later_count[3] := 0;
      else
        later_count[1] := later_count[1] + inflight[1];
        later_count[2] := later_count[2] + inflight[2];
        later_count[3] := later_count[3] + inflight[3];
      end;
    end;

    -- stage 3 registers
    for p: port_t do
      undefine stage3[p];
      stage3[p].valid := take[p];
      if take[p] then
        stage3[p].read := f_read[p];
        stage3[p].write := f_write[p];
        stage3[p].last := ingress[p].last;
        stage3[p].cycle := count_now[p];
        stage3[p].segment := taken_segment[p];
        stage3[p].addr := ingress[p].addr;
        if f_write[p] then
          stage3[p].data := ingress[p].data;
        end;
        stage3[p].target := target_next[p];
        stage3[p].allocator := allocator[p];
        if allocator[p] then
          stage3[p].alloc := alloc_entry[p];
        end;
        for q: port_t do
          stage3[p].group[q] := q < p & need[p] & peer_equal[p][q];
        end;
        stage3[p].same := peer_equal[p];
        stage3[p].beats := beats[p];
        stage3[p].older_found := older_found[p];
        if older_found[p] then
          stage3[p].older := older_at[p];
        end;
        stage3[p].newer_found := newer_found[p];
        if newer_found[p] then
          stage3[p].newer := newer_at[p];
        end;
        stage3[p].oldest := f_oldest[p];
      end;
    end;

    -- commit the window
    entry := next_entry;
    for p: port_t do
      alloc_valid[p] := next_alloc_valid[p];
      if next_alloc_valid[p] then
        alloc_entry[p] := next_alloc_entry[p];
      else
        undefine alloc_entry[p];
      end;
    end;
    rotate := (rotate + 1) % 4;

    -- commit the scheduler
    for sl: slot_t do
      candidate[sl] := pick[sl];
    end;
    for q: port_t do
      if reply_granted[q] then
        credit_ok[q] := owed[q] + 1 < EGRESS_DEPTH;
      else
        credit_ok[q] := owed[q] < EGRESS_DEPTH;
      end;
    end;
    if reply_granted[0] then
      assert owed[0] < EGRESS_DEPTH "egress FIFO overflow";
      owed[0] := owed[0] + 1;
    end;
    if reply_granted[1] then
      assert owed[1] < EGRESS_DEPTH "egress FIFO overflow";
      owed[1] := owed[1] + 1;
    end;

    -- ingress: a taken or absent flit is replaced by the chosen one
    for q: port_t do
      if q = 0 then
        kk := k0;
      else
        kk := k1;
      end;
      if !ingress[q].valid | take[q] then
        undefine ingress[q];
        ingress[q].valid := false;
        if kk = 0 & position[q] != CYCLES then
          bubbles[q] := bubbles[q] + 1;
        end;
        if kk != 0 then
          ingress[q].valid := true;
          ingress[q].opcode := decode_opcode(kk);
          ingress[q].addr := decode_addr(kk);
          ingress[q].last := decode_last(kk);
          ingress[q].cycle := position[q];
          if ingress[q].opcode = WRITE then
            ingress[q].data := data_of(q, position[q], sent[q]);
          end;
          if RUN_ACCESSES < CYCLES * ACCESSES & ingress[q].opcode != EMPTY then
            used[q] := used[q] + 1;
          end;
          if ingress[q].last then
            position[q] := position[q] + 1;
            sent[q] := 0;
          else
            sent[q] := sent[q] + 1;
          end;
        end;
      end;
    end;

    -- Count clocks without progress in which the environment held nothing
    -- back: every port that has flits left presents one, and the link drains
    -- every reply.
    if progress then
      stall := 0;
    elsif (forall q: port_t do position[q] = CYCLES | ingress[q].valid endforall)
          & (forall q: port_t do owed[q] = 0 endforall) then
      assert stall < STALL_LIMIT "no progress with a willing link (deadlock)";
      stall := stall + 1;
    end;
  end;
end;

-- A cclk or lclk reset between two clocks. Each write in a bank input
-- register is written in full or lost, and the run ends with the memory
-- checked.
ruleset keep: 0..3 do
  rule "cclk or lclk reset"
    RESETS = 1 & !reset_done
    & (keep % 2 = 1 -> bank[0].valid) & (keep / 2 = 1 -> bank[1].valid)
    & (RESET_LOSES = 0 -> (bank[0].valid -> keep % 2 = 1) & (bank[1].valid -> keep / 2 = 1))
  ==>
  var
    n0: cycle_t;
    found: boolean;
  begin
    -- write the kept bank input registers
    for sl: slot_t do
      if bank[sl].valid & (keep / (1 + sl)) % 2 = 1 then
        store(bank[sl].addr, bank[sl].data);
        undefine bank[sl];
        bank[sl].valid := false;
      end;
    end;

    -- find the oldest cycle in flight
    n0 := CYCLES;
    found := false;
    for c: cycle_t do
      if !found & c < CYCLES & in_flight(c) then
        n0 := c;
        found := true;
      end;
    end;

    -- check every word
    for a: addr_t do
      assert allowed(a, memory[a], n0) "a word after the reset holds a value outside the stated set";
    end;

    -- clear the window and the pipeline, keep the memory
    reset_done := true;
    for p: port_t do
      position[p] := CYCLES;
      undefine sent[p];
      undefine used[p];
      undefine bubbles[p];
      undefine ingress[p];
      ingress[p].valid := false;
      owed[p] := 0;
      undefine credit_ok[p];
      undefine port_count[p];
      undefine done_count[p];
      undefine alloc_valid[p];
      undefine alloc_entry[p];
      undefine stage3[p];
      stage3[p].valid := false;
      undefine candidate[p];
      candidate[p].valid := false;
      undefine bank[p];
      bank[p].valid := false;
    end;
    undefine priority_first;
    undefine stall;
    undefine start_state;
    undefine oldest;
    undefine later_count;
    undefine order_table;
    undefine order_latched;
    undefine seal_apply;
    undefine no_sealed;
    undefine next_read_clear;
    undefine next_write_clear;
    undefine finish;
    undefine rotate;
    for e: entry_t do
      undefine entry[e];
      entry[e].valid := false;
    end;
    base := memory;
    undefine ref_first;
    undefine ref_segment;
    undefine last_write;
    undefine expect;
    undefine bank_read;
  end;
end;

rule "finished"
  quiet()
==>
begin
end;

-- properties

invariant "one entry per address, cycle and segment"
  forall e: entry_t do forall f: entry_t do
    (e < f & entry[e].valid & entry[f].valid) ->
    !(entry[e].cycle = entry[f].cycle & entry[e].addr = entry[f].addr
      & entry[e].segment = entry[f].segment)
  endforall endforall;

invariant "entries belong to cycles A to A+3"
  forall e: entry_t do
    entry[e].valid -> (entry[e].cycle >= oldest & offset(entry[e].cycle) <= 3)
  endforall;

invariant "memory holds the last winning writes"
  quiet() -> forall a: addr_t do memory[a] = base[a] endforall;

invariant "a link points at the entry of its address in the cycle before"
  forall e: entry_t do
    (entry[e].valid & ADDRESS_ORDER = 1 & entry[e].after & entry[entry[e].before].valid) ->
    (entry[entry[e].before].addr = entry[e].addr & entry[entry[e].before].cycle + 1 = entry[e].cycle)
  endforall;
