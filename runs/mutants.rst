Mutant survivors
================

At a release the mutants check counts the design's own testbench (``dms_home_tb``) alone,
against the same bars as in CI: 26 of the 30 mutants drawn over all modules (85%) and 14 of the
20 in control logic (70%). The test-mode bench (``dms_home_scan_tb``) counts in CI but not
there. Both runs below use the default draw and ``--only mutants`` or
``--only bench,coverage,mutants``.

Before
------

Run ``build/mut-dev/base`` on the committed testbench:

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught
   note: all: 73.3% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

The own bench missed eight of the 30:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - change
     - caught before by
   * - 9
     - ``u_occ_lclk.capture_n`` stuck at 1
     - test-mode bench only
   * - 13
     - fast gate enable of ``u_occ_cclk`` stuck at 1
     - test-mode bench only
   * - 14
     - ``u_pclk_mux.test_enable`` inverted
     - test-mode bench only
   * - 15
     - functional pclk gate output inverted at the OR of ``u_pclk_mux``
     - test-mode bench only
   * - 23
     - one port's term of ``capped_presented`` stuck at 1 in ``dms_window``
     - none
   * - 24
     - reset value of ``snapshot_ack`` inverted in ``dms_apb``
     - none
   * - 27
     - ``later_count[1]`` bit 6 inverted in ``dms_window``
     - none
   * - 28
     - ``running & ~shift & closed[0]`` stuck at 0 in ``next_read_clear_q``
     - none

Mutant 108 (``u_occ_cclk.tck_open`` stuck at 1) was the only control mutant that the own bench
missed.

Tests added
-----------

All of them are in ``tb/dms_home_tb.sv``.

- APB output timing, in every run: ``apb_prdata`` and ``apb_pslverr`` must change only on a
  rising pclk edge, or on a rising tck edge in test mode. The link handshake check follows tck
  in test mode in the same way.
- Room for later cycles, in ``test=split``: port 3 holds cycle A open while port p (0 to 2)
  sends reads of new addresses in A+1, followed by a reserved-opcode flit. By the room rule
  of the window, port p alone places exactly ENTRIES/3 - p such entries (9, 8 and 7 at 28
  entries) and never one more. BAD_OPCODE shows whether the marker behind the reads was
  taken.
- Window rate, in ``test=throughput``: the conflict-free read streams are run with lclk
  over-driven at 0.6 ns, so that the ingress FIFOs stay full and the window sets the rate.
  The window must take at least 3.95 requests per cclk cycle. It takes 3.998.
- Capture, as a new run ``test=capture``: functional traffic with tck running, which the
  block must ignore, then entry into shift by the tester rules with a reply waiting on port 0
  and its reply ready raised as test_mode rises, and one capture with an APB read of ID in its
  setup phase. No handshake output may move before a tck edge, and the pclk capture pulse must
  register the read. The run ends in test mode.

A first version of the test-mode run (``test=scan``) also ran link and APB traffic on tck
pulses in shift and checked that each capture advanced a read by exactly two core cycles. It
caught 28 of 30 with the own bench alone (``build/mut-dev/after-scan``), but it failed the
gate-level simulation on the final netlist (``build/mut-dev/gatesim-scan``):

.. code-block:: text

   fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL

The final netlist has its scan chains stitched, so every clock edge with scan_en high shifts
the chains instead of running the logic. Only a capture means the same on the RTL and on that
netlist, so ``test=capture`` gives no tck pulse in shift. Traffic in shift stays in the
test-mode bench, which the gate-level simulation does not run.

The run ``test=capture`` toggles tck, and the bench check then needs a tck period in
``design.json``. The figures with the new run first came from a copy of the configuration and
of ``design.json`` in ``build/mut-dev/cfg`` that adds ``"+test=capture"`` to the bench runs and
sets tck's ``period_ns`` to 10.0. Commit 1fbb14c makes that change in ``design.json``, and a
``--only mutants`` run on it gave the same result: 90.0% by the own bench over all modules,
95.0% in control logic, with survivors 24 and 28.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - own bench, all
     - own bench, control
     - both benches, all
   * - ``build/mut-dev/base`` (before)
     - 22 of 30 (73.3%)
     - 19 of 20 (95%)
     - 26 of 30
   * - ``build/mut-dev/after`` (committed ``design.json``)
     - 25 of 30 (83.3%)
     - 19 of 20 (95%)
     - 28 of 30
   * - ``build/mut-dev/after-capture`` (with ``test=capture``)
     - 27 of 30 (90.0%)
     - 19 of 20 (95%)
     - 28 of 30

The APB timing check catches mutant 15, and the room test catches 23 and 27 in ``test=split``.
``test=capture`` catches 9 and 14. Mutants 13 and 108 change only the number of fast pulses in
a capture, which the own bench cannot see without shifting, so they stay with the test-mode
bench. Every run passes with no mutant, and with ``test=capture`` every run also passes on the
synthesised and the final netlist from all four starts (``build/mut-dev/gatesim-capture``).
Coverage by the own bench alone is 100% of lines and 98.4% of branches with ``test=capture``
(97.9% and 95.1% without). All twelve runs together simulate in 3.1 s (``rtl_simulation_s``).

Still open
----------

- Mutant 24 sets ``snapshot_ack`` during a cclk datapath reset. It changes only how long
  STATUS[3] stays high when a snapshot overlaps a cclk or lclk reset, whose values the
  specification leaves undefined. No check that the specification supports can see it.
- Mutant 28 keeps every read of A+1 speculative. The speculative grant still holds the
  barrier, so the outcome is unchanged and the read waits at most until A has finished.
  Neither the all-read nor the mixed stream rate moves (3.998 requests per cclk cycle and
  2.160 per lclk cycle with and without it). That mixed stream ran dry before its window ended
  (``runs/write_throughput.rst``), so the mixed figure could not move; the mutant has not been
  run against the longer stream.
- Mutants 13 and 108 are caught only by the test-mode bench.

Mutant 91, a shared address at a split
--------------------------------------

A later draw, on the RTL of commit 4068878, leaves one control mutant that neither bench
catches:

.. code-block:: text

   91,control,survived,,"rtl/dms_window.sv:391: '~lower_taken[p]' stuck at 1, in the logic of u_window.split_want"

The inverter that it sticks belongs to port 2's term of ``split_want``. The terms of the other
ports and the ``allocator`` flags keep theirs. With the mutant, port 2 asks for a split when
its flit of cycle A needs a new entry and has no candidate, even when a lower port presents the
same address in that clock and allocates the entry for both. In this draw the other survivors
are 23 and 27 (24 and 28 of the earlier draw above), and the test-mode bench alone catches 13
and 111 (108 above).

The mutant is equivalent. A lower port can only allocate with a candidate, since ``alloc_ok``
of a flit of A is ``cand_valid`` (A is never capped). The candidate of this clock was chosen
in the clock before among entries that were not valid, not being allocated, and not the
present candidate of a port that presented a flit. It is therefore not valid in this clock.
Nor can the update stage be allocating it, because each allocation in the update stage uses
the candidate of a port that presented a flit in the clock before, which was withheld. So
whenever ``lower_taken[2]`` is high the window has a free entry, ``window_full`` is low and
``split_now`` does not change. The same argument holds for every port. No stale candidate
exists in this design, and no test can tell the mutant apart. It stays listed as a survivor.

The sign-off's own proof of the mutant works on the whole design and stops undecided
(``mutants/proofs/proof91.log`` and ``spread91.log`` of the run below). The window alone
closes quickly. You can repeat the proof on a copy of ``rtl/dms_window.sv`` outside the
repository with these lines added after ``assign in_take = take;``:

.. code-block:: systemverilog

   logic split_want_mutant;
   logic split_now_mutant;
   logic initialized = 1'b0;

   always_comb begin
     split_want_mutant = split_want | (admit[2] & need[2] & ~alloc_ok[2] & flit_oldest[2]);
     split_now_mutant = split_want_mutant & window_full & ~seal_apply & ~any_sealed;
   end

   always_ff @(posedge cclk) begin
     initialized <= 1'b1;
   end

   always_comb begin
     if (~initialized) begin
       assume (cclk_reset);
     end else begin
       assert (split_now_mutant == split_now);
     end
   end

SymbiYosys (``mode prove``, ``depth 3``, ``smtbmc yices``) reads it with
``read_slang --top dms_window -G ENTRIES=28 dms_pkg.sv dms_window.sv``, then ``prep``,
``async2sync`` and ``dffunmap``. Every input of the window is free in the proof, so it covers
any behaviour of the ingress, scheduler and APB shadow. Because the shadow equals
``split_now`` in every reachable state, the mutated window follows the same states and gives
the same outputs.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - shadow
     - result
   * - port 2's term without ``~lower_taken``, yices and z3
     - pass, k-induction, 4 s
   * - every port's term without ``~lower_taken``
     - pass, k-induction
   * - shadow without ``window_full`` (must fail)
     - assertion fails at step 10
   * - shadow without ``~any_sealed`` (must fail)
     - assertion fails at step 12, after a full window and a split

New case
~~~~~~~~

The bench had never presented one address from several ports at a full window. The new task
``shared_split`` in ``test=split`` builds that case from the rules in the Split section of
Window and scheduler. Port 0 fills its egress FIFO with its reply ready low, then sends reads
of 28 new addresses in cycle A, which fill the window and wait for credit. Ports 0, 1 and 2
then read X and port 3 writes X, a new address, all in one clock. The window must split A
exactly once while the replies are held (SPLITS rises by 1, and no second split starts over the
sealed entries). Once port 0's reply ready rises, the continuation takes the four flits, every
reading port must get exactly one reply carrying the word from before the cycle, and the
counters must stay within the reference model's ranges. The case takes 1.7 us of simulated
time.

An instrumented copy of the window outside the repository showed the four flits of X in the
split clock (``admit`` and ``need`` 1111, port 0 equal to ports 1 to 3). It counted 1744 clocks
in which flits of one address from several ports waited at a full window, where the bench
before the case had none, and one clock in which port 2's mutated term was true. In that
clock the window had a free entry, as the argument requires.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - RTL, ``test=split``
     - result
   * - committed RTL
     - BENCH PASS
   * - mutant 91 applied by hand to a copy (port 2's term)
     - BENCH PASS, and every other run passes
   * - ``split_now`` without ``~any_sealed`` (a second split over sealed entries)
     - BENCH FAIL, "four ports meet one new address at a split, replies held: SPLITS rose by
       45, expected 1"

The case cannot catch mutant 91, which is equivalent. It closes the gap in the bench next to
the mutant's term and checks that one address from every port at a split gives one split and
one reply per reading port.

Scores
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - run
     - own bench, all
     - own bench, control
     - both benches, all
     - both benches, control
   * - ``build/signoff-base``, commit 4068878 (before)
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
   * - ``build/signoff-check``, commit 689ea6c (after)
     - 27 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20

Both runs use the default draw and give the same 30 and 20 mutants with the same verdicts. The
run before used ``--only lock,design,bench,mutants`` on an export of commit 4068878.
``build/signoff-bench`` (``--only lock,design,bench``) on 689ea6c passes all twelve runs, and
``build/signoff-check`` adds coverage at 100% of lines and 98.8% of branches. The lock check
was not applicable in this worktree. Gate-level simulation of the new case was not run.

Still open after this draw:

- Mutant 91 is equivalent, as shown above. An assertion of the candidate rule in the window
  would check it in every run.
- Mutants 23 and 27 are the same as 24 and 28 above.
- Mutants 13 and 111 are caught only by the test-mode bench.

Release 1.1 draw
----------------

The draw on the window of 36 entries with the per-address order, with the new reset cases of
``test=resets`` in the bench, gives these figures (``signoff run signoff/dms_home.toml --only
design,bench,coverage,mutants -v -j 4``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - both benches
     - own bench alone
   * - all modules
     - 28 of 30 (93.3%)
     - 27 of 30 (90.0%)
   * - control logic
     - 19 of 20 (95%)
     - 18 of 20 (90.0%)

Mutants 10, 12 and 94 were set aside by the rule on RAM pins and redrawn, and 97 was proved
equivalent. The test-mode bench alone catches 13 and 110. Three survive:

.. code-block:: text

   26,all,survived,,"rtl/dms_apb.sv:302: bit 0 of a constant inverted in 'if (cclk_reset) begin', in the logic of u_apb.snapshot_ack"
   31,all,survived,,"rtl/dms_window.sv:575: bit 2 of '~issued' stuck at 1 in 'reply_now & ~issued', in the logic of u_window.entry_valid_d (Yosys's $and, pin B, bit 2 of 4)"
   91,control,survived,,"rtl/dms_window.sv:416: '~lower_taken[p]' stuck at 1, in the logic of u_window.split_want"

Mutant 26 is mutant 24 of the first draw, and 91 is the equivalent mutant shown above.

Mutant 31 is new. It acts only on the free term of one entry, so that when the read granted
to a closed or sealed entry is the last access that the entry holds and port 2 is among its
ports, the entry frees one clock later. The reply mask itself is cleared as usual, so port 2
gets exactly one reply. In that extra clock the entry takes no flit, because its cycle is closed
or the entry is sealed, and a link made to it is written only while it is valid in the update
clock. The mutant therefore only moves the freeing of the entry, the end of its cycle and the
next allocation of the entry by one clock. The interface leaves that timing free, and one entry
out of 36 does not lower any stream rate, so no test that the specification supports can catch
it. It stays listed as a survivor.

Four-cycle window draw
----------------------

The draw on the window that holds four design cycles and grants a read only once its cycle has
closed (``signoff run signoff/dms_home.toml --only mutants``, default draw) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - both benches
     - own bench alone
   * - all modules
     - 28 of 30 (93.3%)
     - 27 of 30 (90.0%)
   * - control logic
     - 19 of 20 (95%)
     - 18 of 20 (90.0%)

Mutants 10, 12 and 94 were set aside by the rule on RAM pins, and 97 was proved equivalent.
The test-mode bench alone catches 13 and 110. Three survive:

.. code-block:: text

   25,all,survived,,"rtl/dms_apb.sv:317: bit 0 of a constant inverted in 'if (cclk_reset) begin', in the logic of u_apb.snapshot_ack"
   30,all,survived,,"rtl/dms_window.sv:734: '(q != p) & ~s3_oldest[p] & s3_valid[q] & s3_allocator[q] & (s3_addr[q] == s3_addr[p]) & (s3_tag[q] == s3_tag[p] - 2'd1)' stuck at 0 in 'if ((q != p) & ~s3_oldest[p] & s3_valid[q] & s3_allocator[q] & (s3_addr[q] == s3_addr[p]) & (s3_tag[q] == s3_tag[p] - 2'd1)) begin', in the logic of u_window.g_address_order.link_found"
   91,control,survived,,"rtl/dms_window.sv:432: '~lower_taken[p]' stuck at 1, in the logic of u_window.split_want"

Mutant 25 is mutant 24 of the first draw, and 91 is the equivalent mutant shown above. Neither
gets a new test.

Mutant 30 is new. The check mutates one copy of the unrolled term, the one for a newer flit on
port 1 and an older flit on port 2 (``~s3_oldest[1]``, ``s3_valid[2]`` and
``s3_allocator[2]`` in ``mutants/mutated.v``). When port 2's flit of cycle n and port 1's flit
of cycle n + 1 both allocate an entry of address X in one update clock, port 1's entry then
gets no link. Neither of the two ways under Links makes it, because neither flit's compare saw
an entry of X in the other cycle. The entry of n + 1 waits only for its closure, so its read
can reach the bank before the write of X of cycle n and return the word from before cycle n,
and its write can overtake the read or write of X of cycle n. The window's assertion that an
entry with an older entry of its address is linked to it would fail, but mutants run without
assertions, so only the ports can show it.

The case "older write in the clock of the newer read" in ``test=race`` started its ports one
cycle apart after a reset, so that the first flits of cycles n and n + 1 on X enter in one
clock, but only with port 0 newer and port 1 older. It now runs every ordered pair of ports,
with a write of X and with a read and a write of X in cycle n, and the model checks each read.
A copy of the window with the term stuck at 0 for that pair alone fails only in the rounds of
port 1 after port 2:

.. code-block:: text

   [43432.001 ns] older write in the clock of the newer read, port 1 after port 2, round 0
   ERROR model 43453.001 ns: port 1: cycle 47495 address 58a read d30000d51667758a, expected d20000d61a4a858a
   [43602.001 ns] older write in the clock of the newer read, port 1 after port 2, round 1
   ERROR model 43624.001 ns: port 1: cycle 17908 address 591 read d30000d7a49be591, expected d20000d8a6324591

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - RTL, ``test=race``
     - result
   * - working tree
     - BENCH PASS
   * - term stuck at 0 for port 1 after port 2 (mutant 30)
     - BENCH FAIL, both rounds of that pair
   * - term stuck at 0 for every pair, bench before the change
     - BENCH FAIL, in both rounds of port 0 after port 1 and in the case "read of A+1 while A
       is open"

The mutated copies drop the RTL assertions, as the mutants check does. The run grows from 52 to
56 us of simulated time for the 22 added rounds.

With the new case, ``signoff run --only lock,design,bench,coverage,mutants`` at 147812a (the
same draw) catches 29 of 30 over all modules (96.7%, 93.3% by the design's own bench alone) and
19 of 20 in control logic (95%, 90.0% by the own bench alone). Mutant 30 is caught.

Still open after this draw:

- Mutant 25 is the same as 24 above, and 91 stays equivalent.
- Mutants 13 and 110 are caught only by the test-mode bench.
