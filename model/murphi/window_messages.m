-- Request window message model

const
  PORTS: 2;
  ADDRS: 2;
  CYCLES: 3;
  ACCESSES: 2;
  ENTRIES: 3;
  LATER_CAP: 1;
  SEGMENTS: 2;
  RESETS: 1;
  FIRST_STAMP: 65535;
  STAMPS: 65536;
  DATA_MAX: CYCLES * PORTS * ACCESSES;

  -- Rule variants. 0 is the rule set of the specification. Each other value
  -- restores one rule as first written, and the model must then fail.
  --   1  a write of A+1 waits only for the issue of A's writes (plan, R1)
  --   2  a read of A+1 waits only for the issue of A's writes (plan, R2)
  --   3  a read of A issues before its cycle closes, as first built
  --   4  a continuation write waits only for its cycle to close (split rule)
  --   5  a write of A+1 issues without waiting for its own entry's read
  --   6  the first stamps are compared as plain numbers, not modulo 2^16
  --   7  the share of later cycles is lifted as soon as A closes
  --   8  a split is an error (shows that a split run reaches its splits)
  VARIANT: 0;

  -- Flit scripts. 0 lets each port send any flit. 1 and 2 hold the ports to
  -- the flit sequences of the findings on the share of later cycles and on
  -- continuation writes, with every other choice still free.
  SCRIPT: 0;

  -- The rules make progress except the one at the end, so the state graph has
  -- no cycle and the stuck-state check already proves that the end is reached.
  -- The liveness property repeats it where the run is small enough.
  PROGRESS: 1;

type
  port_t: 0..PORTS-1;
  addr_t: 0..ADDRS-1;
  cycle_t: 0..CYCLES;
  access_t: 0..ACCESSES;
  entry_t: scalarset(ENTRIES);
  count_t: 0..ENTRIES;
  segment_t: 0..SEGMENTS-1;
  data_t: 0..DATA_MAX;
  stamp_t: 0..STAMPS-1;
  reset_t: 0..RESETS;
  opcode_t: enum { EMPTY, READ, WRITE };
  expect_t: enum { NONE, WAITING, ANSWERED };
  mask_t: array [port_t] of boolean;

  flit_t: record
    valid: boolean;
    opcode: opcode_t;
    addr: addr_t;
    last: boolean;
    stamp: stamp_t;
    data: data_t;
  end;

  entry_rec: record
    valid: boolean;
    cycle: cycle_t;
    segment: segment_t;
    addr: addr_t;
    reply: mask_t;
    read_pending: boolean;
    write_pending: boolean;
    wdata: data_t;
    writer: port_t;
    sealed: boolean;
  end;

var
  -- link side: script position and ingress head of each port
  position: array [port_t] of cycle_t;
  sent: array [port_t] of access_t;
  head: array [port_t] of flit_t;
  egress: array [port_t] of boolean;
  resets: reset_t;

  -- window
  started: boolean;
  oldest: cycle_t;
  count: array [port_t] of cycle_t;
  first_port: array [cycle_t] of port_t;
  segment: array [cycle_t] of segment_t;
  entry: array [entry_t] of entry_rec;

  -- banks and reference
  memory: array [addr_t] of data_t;
  base: array [addr_t] of data_t;
  last_write: array [cycle_t] of array [segment_t] of array [port_t] of array [addr_t] of data_t;
  expect: array [port_t] of array [cycle_t] of array [segment_t] of array [addr_t] of expect_t;
  bank_read: array [cycle_t] of array [segment_t] of array [addr_t] of boolean;

-- stamps and cycles

function stamp_of(c: cycle_t): stamp_t;
begin
  return (FIRST_STAMP + c) % STAMPS;
end;

function cycle_of(s: stamp_t): cycle_t;
begin
  return (s + STAMPS - FIRST_STAMP) % STAMPS;
end;

function earlier(a: stamp_t; b: stamp_t): boolean;
var
  d: 0..STAMPS-1;
begin
  if VARIANT = 6 then
    return a < b;
  end;
  d := (b + STAMPS - a) % STAMPS;
  return d >= 1 & d <= 32767;
end;

-- Distance of cycle c after the oldest cycle, modulo the stamp range, as the
-- window computes it from counts.
function offset(c: cycle_t): stamp_t;
begin
  return (stamp_of(c) + STAMPS - stamp_of(oldest)) % STAMPS;
end;

function closed(c: cycle_t): boolean;
begin
  for p: port_t do
    if count[p] <= c then
      return false;
    end;
  end;
  return true;
end;

function data_of(p: port_t; c: cycle_t; k: access_t): data_t;
begin
  return 1 + (c * PORTS + p) * ACCESSES + k;
end;

-- reference

function rank(first: port_t; p: port_t): port_t;
begin
  if p = first then
    return 0;
  end;
  return 1;
end;

function winner(c: cycle_t; s: segment_t; a: addr_t): data_t;
var
  best: data_t;
  best_rank: 0..PORTS;
begin
  best := 0;
  best_rank := PORTS;
  for p: port_t do
    if last_write[c][s][p][a] != 0 & rank(first_port[c], p) < best_rank then
      best := last_write[c][s][p][a];
      best_rank := rank(first_port[c], p);
    end;
  end;
  return best;
end;

-- Contents that a read of segment s of cycle c must see. Finished cycles are
-- already folded into base.
function image(c: cycle_t; s: segment_t; a: addr_t): data_t;
var
  value: data_t;
begin
  value := base[a];
  for i: cycle_t do
    if i >= oldest & i <= c & !isundefined(first_port[i]) then
      for j: segment_t do
        if (i < c | j < s) & winner(i, j, a) != 0 then
          value := winner(i, j, a);
        end;
      end;
    end;
  end;
  return value;
end;

-- window queries

function has_entry(c: cycle_t; a: addr_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & !entry[e].sealed & entry[e].cycle = c & entry[e].addr = a then
      return true;
    end;
  end;
  return false;
end;

function any_free(): boolean;
begin
  for e: entry_t do
    if !entry[e].valid then
      return true;
    end;
  end;
  return false;
end;

-- Oldest cycle that some port has not closed.
function open_cycle(): cycle_t;
begin
  for c: cycle_t do
    if c >= oldest & c < CYCLES & !closed(c) then
      return c;
    end;
  end;
  return CYCLES;
end;

function entries_after(c: cycle_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid & entry[e].cycle > c then
      n := n + 1;
    end;
  end;
  return n;
end;

function entries_in(c: cycle_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function sealed_present(): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].sealed then
      return true;
    end;
  end;
  return false;
end;

function writes_pending(c: cycle_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c & entry[e].write_pending then
      return true;
    end;
  end;
  return false;
end;

function accesses_pending(c: cycle_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c & (entry[e].read_pending | entry[e].write_pending) then
      return true;
    end;
  end;
  return false;
end;

function entries_of(c: cycle_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = c then
      return true;
    end;
  end;
  return false;
end;

-- A flit of port p with opcode op and address a needs an entry that it does
-- not have.
function needs_entry(p: port_t; op: opcode_t; a: addr_t): boolean;
begin
  return op != EMPTY & !has_entry(count[p], a);
end;

-- The window update can take that flit now.
function acceptable(p: port_t; op: opcode_t; a: addr_t): boolean;
var
  c: cycle_t;
begin
  c := count[p];
  if offset(c) > 3 then
    return false;
  end;
  if !needs_entry(p, op, a) then
    return true;
  end;
  if !any_free() then
    return false;
  end;
  if VARIANT = 7 then
    if c != oldest & !closed(oldest) & entries_after(oldest) >= LATER_CAP then
      return false;
    end;
  elsif c > open_cycle() & entries_after(open_cycle()) >= LATER_CAP then
    return false;
  end;
  return true;
end;

-- issue barriers

function read_ready(e: entry_t): boolean;
var
  c: cycle_t;
begin
  c := entry[e].cycle;
  if !entry[e].read_pending then
    return false;
  end;
  if c = oldest then
    if VARIANT = 3 then
      return entry[e].sealed | !sealed_present();
    end;
    return entry[e].sealed | (closed(c) & !sealed_present());
  end;
  if offset(c) = 1 then
    if VARIANT = 2 then
      return !writes_pending(oldest);
    end;
    if VARIANT = 3 then
      return closed(oldest) & !writes_pending(oldest);
    end;
    return closed(c) & !writes_pending(oldest);
  end;
  return false;
end;

function write_ready(e: entry_t): boolean;
var
  c: cycle_t;
begin
  c := entry[e].cycle;
  if !entry[e].write_pending then
    return false;
  end;
  if entry[e].sealed then
    return !entry[e].read_pending;
  end;
  if c = oldest then
    if VARIANT = 4 then
      return closed(c) & !entry[e].read_pending;
    end;
    return closed(c) & !entry[e].read_pending & !sealed_present();
  end;
  if offset(c) = 1 then
    if VARIANT = 1 then
      return closed(c) & !entry[e].read_pending & !writes_pending(oldest);
    end;
    if VARIANT = 5 then
      return closed(c) & !accesses_pending(oldest);
    end;
    return closed(c) & !entry[e].read_pending & !accesses_pending(oldest);
  end;
  return false;
end;

function credits(e: entry_t): boolean;
begin
  for p: port_t do
    if entry[e].reply[p] & egress[p] then
      return false;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for p: port_t do
    if position[p] != CYCLES | head[p].valid | egress[p] then
      return false;
    end;
  end;
  for e: entry_t do
    if entry[e].valid then
      return false;
    end;
  end;
  return started & oldest = CYCLES;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure clear_window();
begin
  started := false;
  undefine oldest;
  undefine count;
  undefine first_port;
  undefine segment;
  for e: entry_t do
    clear_entry(e);
  end;
  for p: port_t do
    egress[p] := false;
  end;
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

-- Merge the flit at the head of port p into entry e of cycle c, segment s.
procedure merge(e: entry_t; p: port_t; c: cycle_t; s: segment_t);
var
  a: addr_t;
begin
  a := head[p].addr;
  assert entry[e].segment = s "merge into an entry of another segment";

  if head[p].opcode = READ then
    if expect[p][c][s][a] = NONE then
      expect[p][c][s][a] := WAITING;
    end;
    if !entry[e].reply[p] then
      entry[e].reply[p] := true;
      entry[e].read_pending := true;
    end;
  else
    last_write[c][s][p][a] := head[p].data;
    if !entry[e].write_pending
       | entry[e].writer = p
       | rank(first_port[c], p) < rank(first_port[c], entry[e].writer) then
      entry[e].write_pending := true;
      entry[e].wdata := head[p].data;
      entry[e].writer := p;
    end;
  end;
end;

-- Window update of the flit in head[p]. A flit that opens a cycle stores the
-- priority order, first port first.
procedure take(p: port_t; first: port_t);
var
  c: cycle_t;
  a: addr_t;
  s: segment_t;
  found: boolean;
begin
  c := count[p];
  assert head[p].stamp = stamp_of(c) "window count differs from the port's stamp";
  if isundefined(first_port[c]) then
    first_port[c] := first;
    segment[c] := 0;
  end;
  s := segment[c];

  if head[p].opcode != EMPTY then
    a := head[p].addr;
    found := false;
    for e: entry_t do
      if !found & entry[e].valid & !entry[e].sealed & entry[e].cycle = c & entry[e].addr = a then
        found := true;
        merge(e, p, c, s);
      end;
    end;
    for e: entry_t do
      if !found & !entry[e].valid then
        found := true;
        entry[e].valid := true;
        entry[e].cycle := c;
        entry[e].segment := s;
        entry[e].addr := a;
        entry[e].sealed := false;
        entry[e].read_pending := false;
        entry[e].write_pending := false;
        for q: port_t do
          entry[e].reply[q] := false;
        end;
        merge(e, p, c, s);
      end;
    end;
    assert found "no entry for an accepted flit";
  end;

  if head[p].last then
    count[p] := c + 1;
  end;
  undefine head[p];
  head[p].valid := false;
end;

-- Seal every entry of cycle A.
procedure split(first: port_t);
begin
  assert VARIANT != 8 "split reached";
  if isundefined(segment[oldest]) then
    first_port[oldest] := first;
    segment[oldest] := 0;
  end;
  if segment[oldest] = 0 then
    assert entries_in(oldest) + 1 > ENTRIES - LATER_CAP "cycle within the limit splits";
  end;
  assert segment[oldest] < SEGMENTS - 1 "more splits than the model holds";
  for e: entry_t do
    if entry[e].valid & entry[e].cycle = oldest then
      entry[e].sealed := true;
    end;
  end;
  segment[oldest] := segment[oldest] + 1;
end;

-- Free every entry whose cycle has closed (or that is sealed) and whose
-- accesses have all issued, then retire finished cycles and fold them into
-- the reference image. The model does this at once after every step.
procedure settle();
var
  c: cycle_t;
begin
  for e: entry_t do
    if entry[e].valid & !entry[e].read_pending & !entry[e].write_pending
       & (entry[e].sealed | closed(entry[e].cycle)) then
      clear_entry(e);
    end;
  end;
  while started & oldest < CYCLES & closed(oldest) & !entries_of(oldest) do
    c := oldest;
    if !isundefined(first_port[c]) then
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
    undefine first_port[c];
    undefine segment[c];
    oldest := oldest + 1;
  end;
end;

-- start: each port begins at cycle 0 or 1, so its first stamp is earlier or
-- later than the other's, across the stamp wrap from 65535 to 0

ruleset start0: 0..1; start1: 0..1 do
  startstate "reset"
    for a: addr_t do
      memory[a] := 0;
      base[a] := 0;
    end;
    position[0] := start0 % CYCLES;
    position[1] := start1 % CYCLES;
    for p: port_t do
      sent[p] := 0;
      undefine head[p];
      head[p].valid := false;
    end;
    resets := 0;
    clear_window();
  end;
end;

-- link ports

-- Flit k of cycle c of port p in a script.
function scripted(p: port_t; c: cycle_t; k: access_t; op: opcode_t; a: addr_t; last: boolean): boolean;
begin
  if SCRIPT = 1 then
    -- p0: read 0 | empty | write 0, write 1
    -- p1: empty | read 0, read 1 | empty
    if p = 0 then
      if c = 0 then
        return op = READ & a = 0 & last;
      elsif c = 1 then
        return op = EMPTY;
      end;
      return op = WRITE & a = k & (last = (k = 1));
    end;
    if c = 1 then
      return op = READ & a = k & (last = (k = 1));
    end;
    return op = EMPTY;
  end;
  if SCRIPT = 2 then
    -- p0: read 0
    -- p1: write 1, write 2, write 3, write 0
    if p = 0 then
      return op = READ & a = 0 & last;
    end;
    return op = WRITE & a = (k + 1) % ADDRS & (last = (k = 3));
  end;
  return true;
end;

function can_send(p: port_t; op: opcode_t; a: addr_t; last: boolean): boolean;
begin
  return position[p] < CYCLES & !head[p].valid
    & (op = EMPTY -> last & a = 0 & sent[p] = 0)
    & (op != EMPTY -> sent[p] < ACCESSES & (sent[p] = ACCESSES - 1 -> last))
    & scripted(p, position[p], sent[p], op, a, last);
end;

procedure send(p: port_t; op: opcode_t; a: addr_t; last: boolean);
begin
  head[p].valid := true;
  head[p].opcode := op;
  head[p].last := last;
  head[p].stamp := stamp_of(position[p]);
  if op = EMPTY then
    undefine head[p].addr;
  else
    head[p].addr := a;
  end;
  if op = WRITE then
    head[p].data := data_of(p, position[p], sent[p]);
  else
    undefine head[p].data;
  end;
  if last then
    position[p] := position[p] + 1;
    sent[p] := 0;
  else
    sent[p] := sent[p] + 1;
  end;
end;

-- Each port presents its first flit and the window waits for all of them.
ruleset p: port_t; op: opcode_t; a: addr_t; last: boolean do
  rule "port presents first flit"
    !started & can_send(p, op, a, last)
  ==>
  begin
    send(p, op, a, last);
  end;
end;

-- The link may hold a reply, and so the credit, for as long as it likes.
ruleset p: port_t do
  rule "link takes reply"
    egress[p]
  ==>
  begin
    egress[p] := false;
  end;
end;

-- window update

rule "window starts"
  !started & forall p: port_t do head[p].valid endforall
==>
var
  first: stamp_t;
begin
  first := head[0].stamp;
  for p: port_t do
    if earlier(head[p].stamp, first) then
      first := head[p].stamp;
    end;
  end;
  started := true;
  oldest := cycle_of(first);
  for p: port_t do
    count[p] := cycle_of(head[p].stamp);
  end;
  settle();
end;

-- The ingress FIFO is per port and a port does nothing else while its flit
-- waits, so after the start a flit is sent and taken in one step. The shadow
-- priority order can change at any time, so the order that a cycle stores
-- when its first flit enters is a free choice.
ruleset p: port_t; first: port_t do
  rule "window takes first flit"
    started & head[p].valid & acceptable(p, head[p].opcode, head[p].addr)
    & (first = 0 | isundefined(first_port[count[p]]))
  ==>
  begin
    take(p, first);
    settle();
  end;

  rule "window splits cycle at first flit"
    started & head[p].valid & offset(count[p]) = 0
    & needs_entry(p, head[p].opcode, head[p].addr)
    & !any_free() & !sealed_present()
    & (first = 0 | isundefined(first_port[oldest]))
  ==>
  begin
    split(first);
    settle();
  end;
end;

ruleset p: port_t; op: opcode_t; a: addr_t; last: boolean; first: port_t do
  rule "window takes flit"
    started & can_send(p, op, a, last) & acceptable(p, op, a)
    & (first = 0 | isundefined(first_port[count[p]]))
  ==>
  begin
    send(p, op, a, last);
    take(p, first);
    settle();
  end;
end;

-- Cycle A needs an entry for the next flit of port p and none is free.
ruleset p: port_t; a: addr_t; first: port_t do
  rule "window splits cycle"
    started & offset(count[p]) = 0 & needs_entry(p, READ, a)
    & (can_send(p, READ, a, false) | can_send(p, READ, a, true)
       | can_send(p, WRITE, a, false) | can_send(p, WRITE, a, true))
    & !any_free() & !sealed_present()
    & (first = 0 | isundefined(first_port[oldest]))
  ==>
  begin
    split(first);
    settle();
  end;
end;

-- scheduler and banks

-- A bank serves its accesses in issue order at a fixed latency, so the model
-- applies each access to memory when it issues.
ruleset e: entry_t do
  rule "read issues"
    entry[e].valid & read_ready(e) & credits(e)
  ==>
  var
    c: cycle_t;
    s: segment_t;
    a: addr_t;
  begin
    c := entry[e].cycle;
    s := entry[e].segment;
    a := entry[e].addr;
    for i: cycle_t do
      if i < c & offset(i) <= 3 then
        assert closed(i) & !writes_pending(i) "read of B while A is open or has a write to issue";
      end;
    end;
    assert memory[a] = image(c, s, a) "read does not see pre-cycle contents";
    assert !bank_read[c][s][a] "two bank reads of one address in one cycle";
    bank_read[c][s][a] := true;
    for q: port_t do
      if entry[e].reply[q] then
        assert expect[q][c][s][a] = WAITING "reply that the port does not expect";
        expect[q][c][s][a] := ANSWERED;
        egress[q] := true;
        entry[e].reply[q] := false;
      end;
    end;
    entry[e].read_pending := false;
    settle();
  end;

  rule "write issues"
    entry[e].valid & write_ready(e)
  ==>
  var
    c: cycle_t;
    s: segment_t;
    a: addr_t;
  begin
    c := entry[e].cycle;
    s := entry[e].segment;
    a := entry[e].addr;
    for f: entry_t do
      if entry[f].valid & (entry[f].cycle < c | (entry[f].cycle = c & entry[f].segment < s)) then
        assert !entry[f].read_pending & !entry[f].write_pending "write overtakes an access of an earlier cycle";
      end;
    end;
    assert entry[e].wdata = winner(c, s, a) "write is not the winning write";
    memory[a] := entry[e].wdata;
    entry[e].write_pending := false;
    undefine entry[e].wdata;
    undefine entry[e].writer;
    settle();
  end;

end;

-- reset

rule "reset"
  resets < RESETS & forall p: port_t do position[p] < CYCLES endforall
==>
begin
  resets := resets + 1;
  for a: addr_t do
    base[a] := memory[a];
  end;
  for p: port_t do
    undefine head[p];
    head[p].valid := false;
  end;
  clear_window();
end;

rule "finished"
  quiet()
==>
begin
end;

-- properties

invariant "one entry per address, cycle and segment"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].valid & entry[f].valid) ->
    !(entry[e].cycle = entry[f].cycle & entry[e].addr = entry[f].addr
      & entry[e].segment = entry[f].segment)
  endforall endforall;

invariant "entries belong to cycles A to A+3"
  forall e: entry_t do
    entry[e].valid -> (entry[e].cycle >= oldest & offset(entry[e].cycle) <= 3)
  endforall;

invariant "only cycle A is sealed"
  forall e: entry_t do
    (entry[e].valid & entry[e].sealed) -> entry[e].cycle = oldest
  endforall;

invariant "memory holds the last winning writes"
  quiet() -> forall a: addr_t do memory[a] = base[a] endforall;

liveness "every cycle completes"
  PROGRESS = 0 | quiet();
