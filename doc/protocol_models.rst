Protocol models
===============

The request window is checked with two Murphi models under ``model/murphi``.
The message model (``window_messages.m``) holds the window rules as atomic
steps: a flit enters, an access issues, a reply leaves. The pipeline model
(``window_pipeline.m``) follows ``dms_window`` and ``dms_scheduler`` clock by
clock, with their registers, flags, candidates and bypasses. Both models use
two ports, the smallest number at which requests meet on one address, and
check ownership, data, order and deadlock.

You run them with ``make -C model model``. Each run sets the model's
constants, generates a verifier with rumur (Debian package ``rumur``),
compiles it with ``cc -O2 -mcx16`` and runs it on four threads within 300 s.
A run that finds an error, runs out of time or cannot be built fails the
target. The rule variants below must fail, so a variant that passes, or fails
on a different property, also fails the target. The verifiers and their logs
are placed in ``build/model``, and every error trace is kept in the log of its
run.

Message model
-------------

Each port sends its flits of 1 to 4 design cycles, with up to two accesses a
cycle. A flit is a read or write of one address, with or without the last bit,
or an empty flit with the last bit. Each write carries a value that identifies
its port, cycle and position, so a wrong winner or a write in the wrong order
shows in memory. The model explores every choice of flits, every interleaving
of the window, the issue and the link, every priority order per cycle, both
start stamps (65535 and 0, across the wrap), and a reset at any point with the
ports then restarting from their own positions.

The window holds cycle A, the port counts, and entries with reply mask, read
pending, write pending, writer, write data and sealed bit.
Each bank serves its accesses in issue order at a fixed latency, so an access
is applied to memory when it issues. The egress FIFO of
each port holds one reply, and the link may hold it for any time.

A reference beside the window records each accepted flit and the priority
order of its cycle. A message that the reference does not expect is an error:

- A read must return the contents before its cycle, with the writes of earlier
  cycles and of the part of its own cycle before a split.
- A write must be the winner of its address and cycle (or part of a split
  cycle), and memory must hold the last winners at the end.
- A reply must go to a port that is waiting for it. When a cycle finishes,
  every port that read an address in it has had exactly one reply.
- An address is read from its bank once in each cycle, or in each part of a
  split cycle.
- No write issues while an access of an earlier cycle, or of the part before
  a split, is pending (R1). No read issues while an earlier cycle is open or
  has a write to issue (R2).
- At most one entry holds one address of one cycle and part, every entry
  belongs to A, A+1, A+2 or A+3, and only entries of A are sealed.
- A cycle of at most ``WINDOW_ENTRIES`` - ``WINDOW_ENTRIES``/3 distinct
  addresses never splits (R6).
- No state is stuck before every cycle has finished. Every rule but the last
  makes progress, so the state graph has no cycle and this also proves that
  the end is reached from every state, whatever the link withholds for a
  finite time. One run also checks it as a liveness property.

Pipeline model
--------------

One rule is one cclk clock. In each clock every port may present its next flit
in its ingress register, which holds until ``in_take``, and between clocks the
link may drain a reply and the shadow priority order may change. The model
holds every register of the window and scheduler that affects the rules:

- entries (valid, sealed, cycle, address, reply mask, write
  pending, writer, write data)
- the update-stage registers of each port (flit, target set, allocator flag,
  reserved entry, same-clock group and peer masks, rank table)
- the start state, cycle A, the insertion and update-stage counts of each
  port, the later-cycle counts, the per-tag order table and latch
- the registered flags ``seal_apply``, no sealed entry, next read clear, next
  write clear and finish
- the reserved allocation candidate of each port and the rotation
- the pre-selected candidate of each slot and the registered credit flags.

It applies the RTL's logic in the RTL's order: the insertion compare against
the entries and the update stage (bypass), the same-clock peer compare, the
room rule, the split decision, the update stage with the grant applied first,
the release of entries, the reservation of the next candidates from entries
that are neither valid, allocated nor held, pre-selection that skips the
present candidate, and the grant with the settled and speculative rules. The
pipeline model has no stall or bypass that the RTL lacks. It checks the same
properties as the message model, with these additions:

- No two slots win one bank, and the reads granted in one clock have disjoint
  reply masks.
- No allocation reaches an entry in use, so an entry that frees in a clock is
  not allocated in it, and no merge reaches a free entry or one of another
  address or cycle.
- A write merge never meets a write grant of its entry in the same clock.
- A reply is granted only into a free egress place.
- Deadlock is a safety check: in 24 clocks in which every port that has flits
  presents one and the link holds no reply back, some flit must be taken or
  some access granted.

The pipeline model was written from the first complete version of
``dms_window.sv`` and ``dms_scheduler.sv``, and it follows their stages:
insertion compare and take in one clock, update in the next, pre-selection in
the clock after, grant in the one after that. It found no error in that
version at the sizes below. The RTL has since changed in ways that the model
does not yet follow, so its results do not cover them:

- The ready and speculative flags are registered one clock ahead of
  pre-selection and masked with the previous clock's grants, and the cycle A
  preference of pre-selection uses the entries of the previous clock.
- A kept write whose data arrives late holds the entry's write back for a
  clock (``entry_data_late``).
- The room for later cycles is counted from the flits presented and
  registered, and the port and done offsets are kept as saturated levels.

These change when a flag is seen and are the first work on the model. The
rest of this note describes the model as it is. The model differs from the
RTL only as listed under "What the models leave out", and in two places of
form: the port offsets are computed from the counts instead of being kept in
registers of their own, and idle fields (free entries, empty stage registers, unlatched
order entries) are left undefined so that states that differ only there are
merged.

Per-address order
~~~~~~~~~~~~~~~~~

The constant ``ADDRESS_ORDER`` selects the per-address rule of :doc:`window`
in the pipeline model. Each entry then holds a link (``after``, ``before``),
and each update-stage register holds the older and newer entries that the
insertion compare found. The model makes and drops links as the RTL does: from
the compare, from an older flit that allocates in the same update clock, from
an older flit that finds the newer entry, and dropped in the clock after the
older entry frees. The compare finds the older and newer entries by tag, as
the RTL does, so a flit of A takes no older entry and a flit of A+3 no newer
one. Its ready flags for A+1 are those of the per-address table. The order checks at a grant then apply to earlier accesses of the same
address only, and the data checks are the same as for the rule as built. The
model also checks that no flit finds two older or two newer entries of its
address.

The ready flags of the model are not registered (see above), so the links and
waits are checked against flags one clock younger than the RTL's. The message
model is not changed. It still checks the whole-cycle order, so it does not
cover the per-address rule.

Reset and memory
~~~~~~~~~~~~~~~~

With ``RESETS`` set, a cclk or lclk reset can come once in a run, between any
two clocks. It clears the window, the scheduler, the ingress registers and the
egress FIFOs and keeps the memory, as :doc:`interface` gives under Resets, and
the run ends there. A granted write then waits one clock in a bank input
register before it reaches memory, and the reset either writes it in full or
loses it. The RTL holds a write for two clocks in the issue and bank input
registers, and one register is enough to show the loss. The runs check the
statements of :doc:`interface` under Memory after a reset:

- At the reset, every word holds its value from before n\ :sub:`0`, the kept
  write of cycle n\ :sub:`0` or a later cycle, or a write from before a split
  that a later part replaces. n\ :sub:`0` is the oldest cycle with a kept
  write that is still in an entry, in the update stage, in an ingress
  register or in a bank input register that the reset loses.
- No write stores a value of an older cycle than the one that its word holds.
  This is checked on every write to memory.
- When a read of cycle m is granted, no write of cycle m - 2 or earlier is
  still in an entry, in the update stage or in an ingress register. The reply
  reaches the egress FIFO four clocks after a write granted in its clock
  reaches its bank, so the check is made at the grant.

The constants ``MEMORY_CLAIM`` and ``PROOF_DISTANCE`` select the statement
that is checked, and ``RESET_LOSES`` = 0 makes the reset write every bank
input register. The order checks at each grant stay on. The run that must show
the per-word check failing by itself turns them off with ``ORDER_CHECKS`` = 0,
because they would otherwise stop it at the earlier grant.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 10

   * - run
     - size
     - states
     - time (s)
   * - messages_data
     - 1 address, 3 cycles, 3 entries, later share 1
     - 3,161,566
     - 78
   * - messages_four
     - 1 address, 4 cycles, 1 access a cycle, 3 entries, later share 1
     - 355,110
     - 10
   * - messages_owner
     - 2 addresses, 2 cycles, 3 entries, later share 1
     - 5,068,654
     - 143
   * - messages_split
     - 2 addresses, 2 cycles, 2 entries, later share 1
     - 2,179,694
     - 51
   * - messages_reset
     - 1 address, 2 cycles, 3 entries, one reset, liveness
     - 90,904
     - 6
   * - messages_share
     - script of finding 1 (below), 3 entries, later share 1
     - 649
     - 0
   * - messages_continuation
     - script of finding 2 (below), 4 addresses, 3 entries
     - 149
     - 0
   * - pipeline_one_address
     - 1 address, 2 cycles, 2 entries, later limit 0
     - 4,456,629
     - 141
   * - pipeline_order_change
     - as above, shadow order changes between clocks
     - 3,456,012
     - 112
   * - pipeline_pools
     - 1 address, 2 cycles, 4 entries in 2 pools, later limit 1
     - 1,418,501
     - 62
   * - pipeline_two_addresses
     - 2 addresses in 2 banks, 2 cycles, 1 access a cycle, 2 entries
     - 668,696
     - 32
   * - pipeline_same_bank
     - as above, both addresses in one bank
     - 690,372
     - 34
   * - pipeline_three_cycles
     - 1 address, 3 cycles, 1 access a cycle, 2 entries, later limit 0
     - 1,618,880
     - 51
   * - pipeline_split
     - 3 addresses, 1 cycle, 2 entries, later limit 0
     - 994,574
     - 74
   * - pipeline_address_one
     - per-address order, 1 address, 2 cycles, 2 entries, later limit 0
     - 4,212,206
     - 140
   * - pipeline_address_late
     - per-address order, 1 address, 3 cycles, 1 access a cycle, 2 entries,
       later limit 1
     - 1,522,257
     - 48
   * - pipeline_address_pools
     - per-address order, 1 address, 2 cycles, 4 entries in 2 pools, later
       limit 1
     - 1,263,079
     - 50
   * - pipeline_address_two
     - per-address order, 2 addresses in 2 banks, 2 cycles, 1 access a cycle,
       2 entries
     - 663,064
     - 32
   * - pipeline_address_same_bank
     - as above, both addresses in one bank
     - 685,822
     - 34
   * - pipeline_address_four
     - per-address order, 1 address, 4 cycles, 1 access a cycle and 2 in
       the run per port, 2 entries, later limit 1
     - 989,850
     - 38
   * - pipeline_reset_two
     - per-address order and a reset, 2 addresses in 2 banks, 3 cycles, 1
       access a cycle and 2 in the run per port, 2 entries
     - 1,879,511
     - 120
   * - pipeline_reset_split
     - per-address order and a reset, 3 addresses, 1 cycle, 2 entries, later
       limit 0
     - 995,871
     - 88
   * - whole target
     - 46 runs
     -
     - 2,983 on 3 threads

The times come from one run of the whole target on three threads.

The table gives the runs that must pass. Each run that must fail stops on
its first error, in under three minutes on one thread, and is listed with its
case below. Every message run allows two accesses per port and cycle (one in
the four-cycle run, four in the continuation script). Every pipeline run
allows a port to present no flit in at most 2 clocks of the run (1 in the runs
with 4 entries or 4 cycles, a changing order, a split or a reset), which
bounds the offset between the ports' flits. The sizes were cut to these
values to keep each run under five minutes. The reset run with two addresses
and three cycles, and the per-address run with four cycles, also let each
port send at most two accesses in the run (``RUN_ACCESSES``), and empty flits
otherwise. Without
that limit it reached 10,594,851 states in 486 s on three threads, and with
the limit and 2 bubbles 7,267,569 states in 331 s.

Two runs in which a split is made an error (``messages_split_reached``,
``pipeline_split_reached``) must fail, which shows that the split runs reach
their splits. The rule variants under "Findings" and the counterexamples show
the same for the speculative grant, the read before closure, the tags of four
cycles and the share of later cycles.

What the models leave out
-------------------------

- Two ports, two slots and two pools instead of four. The pool of port p is
  (p + r) modulo 2 and the slot priority rotates modulo 2. The room rule keeps
  the RTL's reserve of p + 1 entries for port p.
- At most 4 entries, 1 to 4 design cycles and 1 to 4 addresses. The split and
  later-cycle share are checked with tiny windows and a share set by a
  constant (``LATER_CAP``, ``LATER_LIMIT``) where ``ENTRIES``/3 would be 0.
- The egress FIFO holds one reply, and the link returns its credit at any
  time. The 16-entry FIFO, the pointer synchronisers and the clock ratio are
  not modelled.
- The bank path (issue register to reply builder) is a fixed delay that keeps
  issue order, so the models apply an access at its grant.
- The message model frees an entry and finishes a cycle in the step that
  allows it. The delays between them are covered by the pipeline model.
- The pipeline model's reset ends the run, so restart after a reset is
  covered by the message model only, and ``order_valid`` is always high. The
  reset takes effect between two clocks, so the clocks between the ports
  closing and the cclk datapath reset are covered as clocks in which the link
  sends nothing.
- In the reset runs the bank path is one register, and replies have none. A
  reply is checked at its grant, which the RTL's longer reply path allows.
- The reset runs do not replay flits after the reset, so the replay rule of
  :doc:`interface` is not checked.
- A port sends an empty flit only as the whole of a cycle, and sets the last
  bit on its second access of a cycle at the latest.
- A port's stamps always equal its count, so STAMP_MISMATCH never counts. The
  reserved opcode and an empty flit without the last bit are not sent. The
  event counters are not modelled.
- The pipeline runs bound the clocks in which a port presents no flit, so
  offsets of more than 2 clocks between ports come only from the window's
  own stalls.

Decisions for the specification
-------------------------------

The rules left these points open. The models assume them, and the RTL does
the same.

- A sealed entry frees as soon as its accesses have issued, before its cycle
  closes. Without that, a split window cannot free an entry while A is open,
  and the split cycle deadlocks.
- A split seals entries of A whose accesses then issue at once, without
  waiting for A to close, and free. This is how a window full of entries of
  an open A makes room.
- The part of a cycle after a split is a new cycle for merges and replies: a
  port that reads an address before and after the split gets two replies, and
  a write after the split is kept over one before it, whatever the ranks.
- A flit belongs to the part before a split when the window takes it in or
  before the clock in which the split is decided. Entries allocated in the
  next clock by those flits are sealed with the others.
- A read joins at the update stage, and an entry's read is granted only once
  its cycle has closed or the entry is sealed. No read joins after the grant,
  so the granted mask, which was pre-selected, is the entry's whole mask.
- A cycle's priority order is taken in the clock that accepts its first flit,
  and every flit of the cycle in that clock uses the same order.
- A cycle that gets no flit before it closes (a port starting later than A)
  still finishes, and cycle A advances past it.
- The window counts are loaded from the first stamps in the clock after A is
  chosen, and flits are accepted from the clock after that.

Findings
--------

Each finding is a case in which the rules as first written fail. The fixed
rule is the one to specify, and the RTL already follows each one. The failing
rule stays in the model as a ``VARIANT`` value, and ``make model`` runs it and
requires it to fail.

1. The share of later cycles must apply to every cycle after the oldest open
   cycle, not only while A is open. When A has closed but still waits for a
   credit, A+2 can take every free entry. When A then finishes, A+1 becomes A
   with too few entries and splits below the stated limit. Fixed rule: the
   cycles after the oldest open cycle together hold at most
   ``WINDOW_ENTRIES``/3 entries. Variant 7, run ``messages_share_open``.
2. A write in the continuation of a split cycle must wait until every sealed
   entry has issued and freed, as its reads do. A continuation write of an
   address whose sealed entry still waits for a read credit otherwise reaches
   the bank first, so the sealed read returns the value written after the
   split. Variant 4, run ``messages_continuation_free``.
3. A write of A+1 must wait for its own entry's read, as a write of A does.
   Otherwise a speculative grant of the write in the round of A's last access
   overtakes the read of A+1, which then returns the new value. Variant 5 of
   the pipeline model, run ``pipeline_own_read``. (The message model cannot
   reach this case, because it finishes A in the step of A's last issue.)

The per-address rule was written with its links as :doc:`window` gives them,
and the model found no error in it at the sizes above. Each of these variants
removes one part of it and must fail:

4. Variant 8, run ``pipeline_late_link``: an older flit that allocates after
   the newer entry exists makes no link. The write of A+1 then issues once
   A+1 has closed, ahead of the late read of A to its address, which waits
   for a credit.
5. Variant 9, run ``pipeline_clock_link``: flits that allocate in the same
   clock, or one clock apart through the update-stage bypass, make no link.
   The write of A+1 then overtakes the write of A to its address.
6. Variant 10, run ``pipeline_open_read``: a read of A+1 waits for its link but
   not for A to close. It issues before the write of A to its address has
   arrived, when there is nothing to link to yet.
7. Variant 11, run ``pipeline_stale_link``: a link is kept after its older
   entry frees. The entry is allocated again to another cycle, and the
   invariant that a link points at the entry of its address in the cycle
   before fails.

The statements of :doc:`interface` under Memory after a reset were first
checked as they were written, and the model found two errors in them. The
interface now gives the fixed statements. The RTL is not changed, since it
does what the fixed statements say.

8. ``MEMORY_CLAIM`` = 1 with ``RESET_LOSES`` = 0, run
   ``pipeline_reset_in_flight``: as first written, a word held its value from
   before n\ :sub:`0` or the kept write of a cycle still in flight. Under the
   per-address order a cycle can have all its accesses granted while an older
   one still waits. Port 1's read of cycle 1 waits for a credit, port 0's
   write of cycle 2 to another address is granted and stored, and after the
   reset the word holds a write of cycle 2, which is no longer in flight.
   Fixed statement: a word holds the kept write of cycle n\ :sub:`0` or of any
   later cycle.
9. ``MEMORY_CLAIM`` = 2, run ``pipeline_reset_granted``: as first written, a
   cycle was in flight while one of its accesses had not been granted. The
   reset clears the registers in front of the banks, so a granted write can be
   lost. The only write of cycle 0 is granted and lost, and the word keeps its
   value from before cycle 0 although no cycle was in flight. Fixed statement:
   a cycle is in flight while one of its kept writes has not been written into
   its bank.

Each of these variants breaks one rule or statement that the reset runs rely
on and must fail:

10. ``PROOF_DISTANCE`` = 1, run ``pipeline_reset_proof_one``: a reply of cycle
    m is taken to prove the writes of cycle m - 1. Port 0's read of cycle 2
    to Y is granted while its write of cycle 1 to X still waits for port 1's
    read of cycle 1, which waits for a credit.
11. Variant 12 with ``ORDER_CHECKS`` = 0, run ``pipeline_reset_write_order``:
    a write of A+1 does not wait for the write of its linked entry. The two
    writes of X become candidates in one clock, the write of cycle 1 wins,
    and the write of cycle 0 then returns X to the older cycle's value.
12. ``MEMORY_CLAIM`` = 3, run ``pipeline_reset_split_write``: the statement
    without the write from before a split. A write of Y before the split is
    stored, and the reset comes before the write of Y after the split.

A read waits for its cycle to close, and the window holds four cycles. Each
of these variants restores the rule that these replace and must fail:

13. Variant 3 of the message model, run ``messages_early_read``, and variant 2
    of the pipeline model, run ``pipeline_early_read``: a read of A issues at
    any time and a read of A+1 once A has closed. A read of the same address
    in the same cycle that joins after the grant, from either port, re-arms
    the entry, and the address is read from its bank a second time.
14. Variant 13, run ``pipeline_tag_alias``: the insertion compare looks for
    the older and newer entries by tag alone. With A and A+3 in the window,
    a flit of A+3 takes the entry of A of its address as its newer entry and
    links it, and the invariant that a link points at the entry of its
    address in the cycle before fails.

Counterexamples as testbench cases
----------------------------------

Each case is given for ports 0 and 1 of the block, with address X (and Y, Z,
T in other banks where named). "Cycle n" is the design cycle of the flit,
and L marks the last bit. Credit withheld means that the port's
``linkK_rsp_ready`` is held low with its egress FIFO full until the case says
otherwise. Every case also checks that each port gets exactly one reply per
address read in a cycle, and the final memory.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - case (run)
     - flits
     - expected outcome
   * - R1 write of B before A (``messages_r1``)
     - port 0 starts at cycle 0, port 1 at cycle 1. Port 0: cycle 0 read X L,
       cycle 1 write X L. Port 1: cycle 1 empty L. Port 0 credit withheld,
       then released.
     - the read returns the old X, then X holds port 0's cycle 1 value
   * - R2 read of B while A is open (``messages_r2``)
     - model trace: port 0 starts at cycle 0 with empty L, port 1 at cycle 1
       with read X. Directed test: both ports run cycle 0 to 2, port 0 sends
       its cycle 1 write X L several clocks late, port 1 sends cycle 1 empty L
       and cycle 2 read X L at once
     - port 1's read is granted only after port 0's cycle 1 write has passed
       the update stage and issued, and returns port 0's cycle 1 value
   * - R4 repeated read (``messages_early_read``)
     - port 1: cycle 0 read X, then read X L some clocks later. Port 0: cycle
       0 empty L
     - the first read waits for the cycle to close. One bank read, one reply
       to port 1, READS_MERGED counts the second read
   * - start across the stamp wrap (``messages_stamp``)
     - port 0 first stamp 65535, port 1 first stamp 0: both empty L
     - A is 65535, port 1 counts as having closed it, both cycles close. A
       plain compare picks 0 and port 0's flits never enter
   * - finding 1 (``messages_share_open``)
     - port 0 starts at cycle 0, port 1 at cycle 1, window of 3 entries with a
       share of 1. Port 0: cycle 0 read X L (credit withheld), cycle 1 empty
       L, cycle 2 write X, write Y L. Port 1: cycle 1 read X, read Y L, cycle
       2 empty L. Credit released after port 0's cycle 2 flits are taken.
     - SPLITS stays 0. With the rule as first written, cycle 1 splits with
       two addresses. At full size (36 entries): cycle A of one address held
       by credit, A+1 of 24 addresses from a lagging port, A+2 of 12 or more
       addresses
   * - finding 2 (``messages_continuation_free``)
     - window of 3 entries, no later share. Port 0: cycle 0 read X L (credit
       withheld). Port 1: cycle 0 write Y, write Z, write T, write X L. The
       write of T splits the cycle, Y and Z issue and free, T and X form the
       continuation. Credit released after port 1's last flit.
     - port 0's read returns the old X, X ends with port 1's value, SPLITS
       is 1
   * - bypass (``pipeline_no_bypass``)
     - port 1: cycle 0 read X, then read X L in the next clock, so that the
       second is compared while the first is in the update stage. Port 0:
       cycle 0 empty L
     - one entry, one reply to port 1
   * - read before closure (``pipeline_early_read``)
     - cycle 0, same clocks for both ports: port 0 read X and port 1 write
       X, then port 0 read X L and port 1 read X L, with port 1's read
       following port 0's by 0 to 7 clocks. Then cycle 1 empty L on both
     - one bank read, each port gets one reply with the old X, X ends with
       port 1's write
   * - entry reserved twice (``pipeline_reoffer``)
     - cycle 0: port 0 empty L, port 1 read X L. Cycle 1: port 0 read X,
       then read X L, port 1 empty L, back to back so that both ports hold a
       reservation while port 0's first read allocates
     - no entry is allocated twice, each read gets its reply
   * - speculative barrier (``pipeline_no_barrier``)
     - whole-cycle order. Cycle 0: port 0 empty L, port 1 read X L (credit
       withheld). Cycle 1: port 0 empty L, port 1 read X L. Cycle 2: port 0
       empty L, port 1 write X L, so that the cycle 2 write is pre-selected as
       speculative while the cycle 1 read waits for its credit
     - the cycle 2 write issues after the cycle 1 read, which returns the old
       X, and X ends with port 1's cycle 2 value
   * - finding 3 (``pipeline_own_read``)
     - cycle 0: port 0 read X L, port 1 empty L. Cycle 1: port 0 write X L,
       port 1 read X L, presented in the clock after cycle 0's flits
     - port 1's reply carries the value before cycle 1 (the old X), then X
       holds port 0's value
   * - close at the update stage (``pipeline_early_close``)
     - cycle 0: port 0 empty L, port 1 read X L in the same clock
     - port 1 gets one reply. If the cycle closed at the insertion compare,
       it would finish before the read's entry exists and the read would
       never be answered
   * - late link (``pipeline_late_link``)
     - both ports: cycle 0 read X L (credits withheld). Cycle 1: port 0 empty
       L, port 1 read X L, taken after port 0's cycle 2 write X L has been
       placed. The same link covers a late older write: both ports cycle 0
       empty L, cycle 1 port 0 empty L and port 1 write X L, taken after port
       0's cycle 2 read X L
     - port 1's cycle 1 read returns the old X, and X ends with port 0's
       cycle 2 value. In the second form port 0's read returns port 1's cycle
       1 value
   * - link in one clock (``pipeline_clock_link``)
     - cycle 0: port 0 read X L, port 1 write X L, taken in one clock. Cycle
       1: port 0 write X L, port 1 empty L, with port 0's write compared in
       the next clock, while the cycle 0 entry is in the update stage. The
       same link covers a read: port 0 starts at cycle 1 with read X L, port 1
       at cycle 0 with write X L, both taken in the first clock
     - the cycle 0 read returns the old X, and X ends with port 0's cycle 1
       value. In the second form port 0's read returns port 1's cycle 0
       value
   * - read while A is open (``pipeline_open_read``)
     - port 0 starts at cycle 1 with read X L, port 1 at cycle 0 with read X,
       then write X L some clocks later
     - port 1's read returns the old X, port 0's read returns port 1's value
   * - finding 8, cycle in flight (``pipeline_reset_in_flight``)
     - cycle 0: port 0 empty L, port 1 read X L (credit withheld). Cycle 1:
       port 0 empty L, port 1 read X L. Cycle 2: port 0 write Y L, port 1
       empty L. cclk reset after the write of Y has reached its bank, while
       port 1's read of cycle 1 still waits
     - Y holds port 0's cycle 2 value after the reset, with n\ :sub:`0` =
       1. The port 1 read of cycle 1 gets no reply
   * - finding 9, granted write lost (``pipeline_reset_granted``)
     - cycle 0: port 0 empty L, port 1 write X L. Cycles 1 and 2: empty L on
       both ports. cclk reset taking effect at each offset from 0 to 3 cclk
       cycles after the write's grant
     - X holds its old value or port 1's cycle 0 value. The old value shows
       that the write was granted but not written, so n\ :sub:`0` = 0
   * - proof of a reply (``pipeline_reset_proof_one``)
     - cycle 0: port 0 empty L, port 1 read X L (credit withheld). Cycle 1:
       port 0 write X L, port 1 read X L. Cycle 2: port 0 read Y L, port 1
       empty L. cclk reset after port 0's reply of cycle 2, with port 1's
       credit still withheld
     - port 0 gets its reply of cycle 2 before X is written. After the reset
       X holds its old value, which the reply of cycle 2 allows (it proves
       cycle 0 only)
   * - write order of one word (``pipeline_reset_write_order``)
     - cycle 0: port 0 read X L, port 1 write X L. Cycle 1: port 0 write X
       L, port 1 empty L. Cycle 2: empty L on both ports, all flits back to
       back
     - port 0's read returns the old X, and X then holds port 1's cycle 0
       value and then port 0's cycle 1 value, never the reverse
   * - split write before a reset (``pipeline_reset_split_write``)
     - window of 2 entries. Cycle 0: port 0 read X, then write Y L. Port 1
       write Y, then read Z L, which splits the cycle. cclk reset after port
       1's write of Y has reached its bank and before port 0's write of Y
     - Y holds port 1's value, which port 0's write after the split would
       have replaced

The testbench runs each case at the size of the block. Ports 2 and 3 close
the cycles of a case with empty flits, start with port 1 where it starts
later, and add the addresses that a case needs at full size. A withheld
credit is a reply ready held low after a cycle of 17 reads, which fills the
egress FIFO of 16 replies and its output register. A case whose flits must
enter in consecutive clocks is also run from a start after a cclk reset,
because the flits then wait in the ingress FIFOs until every port has
presented one. Each case prints its name as a progress line, and the lines
below give the run and the cases that reproduce each counterexample.

- R1 write of B before A is reproduced in ``test=ordering`` by "R1 from the start, reply held" and "R1 from the start, egress full".
- R2 read of B while A is open is reproduced in ``test=ordering`` by "R2 late write, lag 0" to "lag 9" (directed test) and "R2 from the start, lag 0" and "lag 5" (model trace).
- R4 repeated read is reproduced in ``test=ordering`` by "R4 second read after the reply or 60 clocks", in which READS_ISSUED and READS_MERGED must each rise by exactly one.
- Start across the stamp wrap is reproduced in ``test=reset_sweep`` by "start across the stamp wrap", which must count four closed cycles.
- Finding 1 is reproduced in ``test=split`` by "finding 1: later share while A waits for credit", with 24 addresses in A+1 (the design-cycle limit at 36 entries) and 12 offered in A+2.
- Finding 2 is reproduced in ``test=split`` by "finding 2: continuation write behind a sealed read", in which 35 writes fill the window beside the read of X.
- Bypass is reproduced in ``test=race`` by "bypass from the start", in which READS_ISSUED and READS_MERGED must each rise by exactly one.
- Read before closure is reproduced in ``test=race`` by "re-arm at grant, offset 0" to "offset 7", which must give one bank read at every offset.
- Entry reserved twice is reproduced in ``test=race`` by "entry reserved twice from the start".
- Speculative barrier is reproduced in ``test=race`` by "speculative barrier, offset 0" to "offset 7" and "speculative barrier, port 1 egress full".
- Finding 3 is reproduced in ``test=race`` by "own read before a write of A+1 from the start" and "own read before a write of A+1, egress full", the rounds that reach the hazard, because with free credit both reads issue before the write of cycle 1 is ready.
- Close at the update stage is reproduced in ``test=ordering`` by the reads of port 1 in "idle read latency".
- Late link is reproduced in ``test=race`` by "late older write from the start" and "late older write, lag 1" to "lag 7", and in ``test=ordering`` by "R2 late write, lag 0" to "lag 9".
- Link in one clock is reproduced in ``test=race`` by "older write in the clock of the newer read, round 0" and "round 1".
- Read while A is open is reproduced in ``test=race`` by "read of A+1 while A is open from the start, lag 0" to "lag 15".

- Finding 8, cycle in flight, is reproduced in ``test=resets`` by "finding 8: cycle in flight, write of cycle c + 2 stored". Port 1's egress is first filled with 16 replies, so that its read of X in cycle c takes the last place and its read of X in cycle c + 1 waits. After the reset Y must hold port 0's write of cycle c + 2, and port 1 must have had no reply of the case.
- Finding 9, granted write lost, is reproduced in ``test=resets`` by "finding 9: granted write lost, step 0" to "step 15". The reset pin falls half a cclk period later in each step, and each step prints the offset of the cclk datapath reset from the write's grant, which the bench estimates from the ports. It takes the grant ten cclk edges after the first edge that follows the acceptance of the cycle, and the datapath reset three edges after the first edge that follows the lclk edge after the ports close. X must hold its old value or port 1's write, the steps must reach offsets 0 to 3, and some must lose the write while others store it.
- Proof of a reply is reproduced in ``test=resets`` by "proof of a reply: reply of cycle c + 2 before the write of cycle c + 1", with port 1's egress filled as for finding 8. After the reset X must hold its old value, and with ``+proof_distance=1`` the case fails.
- Write order of one word is reproduced in ``test=resets`` by "write order of one word, step 0" to "step 12" and "write order of one word from the start, step 0" to "step 12". The reset pin falls one cclk period later in each step, so that the reset sweeps over both writes. X must hold the old value in the first step and port 0's cycle c + 1 value in the last three, and no step may hold an older value than a step at least three periods earlier.
- Split write before a reset is reproduced in ``test=resets`` by "split write before a reset". Port 2's reads of 34 addresses fill the window beside port 0's read of X and port 1's write of Y, so that port 1's read of Z splits the cycle. Ports 2 and 3 close the cycle only after the reset, so port 0's write of Y after the split cannot issue before it, and Y must hold port 1's write.

The T1, V1 and V3 cases of ``test=resets`` check the same statements of :doc:`interface` on sequences of their own, but none of them drives one of the sequences above.

The stale link (``pipeline_stale_link``) has no testbench case. In the RTL a
stale link would only hold an access of A+1 back until its cycle became A, so
it shows in no reply or memory word, and the model's invariant covers it.
