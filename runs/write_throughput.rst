Write throughput
================

The block reaches four requests per lclk cycle on reads, but not on writes. A write of a
design cycle waits for that cycle to close, and with the order as built (whole-cycle order) the
accesses of the next cycle wait for the whole of the older one. This record gives three
attempts at the write figures, each measured with the testbench's ``test=throughput``. The
per-address order of the second attempt has been through a design review, which left finding T1
open (a reset shows that design cycles no longer take effect in order), so it stays off in the
block as built (``ADDRESS_ORDER`` = 0). The last sections give the review, the whole testbench
with the rule, and placement at 36 entries with the rule.

Measurement
-----------

Every figure below comes from ``tests/throughput/run.sh ENTRIES ORDER`` at commit bf9c4eb
(RTL of bc046b6), which builds the testbench at a window size and ordering rule and runs
``test=throughput`` on it. The all-read figure is ``test=workload`` on the same build. A
monitor bound into the window reports the occupancy, the write-entry lifetime from allocation to
closure and from closure to release, and why a presented flit waits.

.. list-table::
   :header-rows: 1

   * - stream
     - design cycle
     - figure
   * - all reads (``test=workload``)
     - 4 reads a port (8 at 48 entries)
     - ``requests_per_cycle``, per lclk cycle over 2,000 cycles
   * - all writes
     - 4 writes a port, every word once
     - ``requests_per_cycle_writes``, over 900 cycles
   * - mixed
     - 4 accesses a port, every second one a write (8 at 48 entries)
     - ``requests_per_cycle_mixed``, over 1,000 cycles

The mixed stream first read 2.16 at 28 entries because it held 2,560 requests, fewer than its
window can take at four a cycle, and ran dry (commit 0994ec2). It now holds 5,120, and a stream
that runs out inside its window fails the run::

    ERROR bench 3457.001 ns: requests_per_cycle_mixed: the stream ran out inside its measurement window
    FIGURE requests_per_cycle_mixed 2.160

On the same RTL the corrected stream reads 3.364, so the open figure of 2.16 was the bench's.

Attempt 1: third design cycle and speculative pre-selection
-----------------------------------------------------------

This is the window as built: three design cycles, later cycles capped at ``ENTRIES``/3 while
the oldest is open, and an A+1 access pre-selected speculatively in the round of A's last
access. Its rule is the table under Ordering in ``doc/window.rst``.

.. list-table::
   :header-rows: 1

   * - entries
     - all reads
     - all writes
     - mixed
     - write entry: to closure, to release (cclk)
     - flits held by
   * - 28
     - 4.000
     - 2.498
     - 3.364
     - 3.75, 5.50
     - no free entry
   * - 36
     - 4.000
     - 3.547
     - 3.772
     - 1.50, 6.00
     - a fourth cycle
   * - 40
     - 4.000
     - 3.547
     - 3.772
     - 1.50, 6.00
     - a fourth cycle
   * - 48
     - 4.000
     - 3.547
     - 3.788
     - 1.50, 6.00
     - a fourth cycle

At 28 entries the window is full: a write entry lives 9.25 cclk cycles, and at four requests
per lclk cycle (3.81 per cclk cycle) that needs 35 valid entries. From 36 entries on the window
has room, and the flits wait because their cycle is A+3. A write of A+1 waits for every access
of A, so A finishes late and the third cycle never frees in time. No size reaches four.

Attempt 2: per-address order
----------------------------

An entry of A+1 is linked to the entry of its own address in A, and waits for that entry's
accesses instead of for all of A. The read of A+1 still waits for A to close, and the write of
A+1 for A+1 to close and its own read. The flit that allocates second makes the link, also when
a port that runs behind brings the older cycle's flit after the newer entry exists. The rule is
``ADDRESS_ORDER`` = 1, described in ``doc/window.rst`` under Per-address order and Links.

.. list-table::
   :header-rows: 1

   * - entries
     - all reads
     - all writes
     - mixed
     - write entry: to closure, to release (cclk)
     - flits held by
   * - 28
     - 4.000
     - 2.938
     - 4.000
     - 3.00, 4.50
     - no free entry
   * - 32
     - 4.000
     - 3.956
     - 4.000
     - 1.50, 4.50
     - no free entry
   * - 36
     - 4.000
     - 4.000
     - 4.000
     - 1.50, 4.50
     - none that limits
   * - 40
     - 4.000
     - 4.000
     - 4.000
     - 1.50, 4.50
     - none that limits
   * - 48
     - 4.000
     - 4.000
     - 4.000
     - 1.50, 4.50
     - none that limits

The streams use a new set of addresses in every cycle, so no access waits for a link and the
closures are the only order left. Mixed traffic reaches four at 28 entries. All writes do not,
because each write entry still waits for its cycle to close and then takes 4.5 cclk cycles to be
flagged, pre-selected and granted, and 28 entries do not hold that much work.

A quick Yosys run of the window alone (generic gates, RTL of bc046b6) gives the cost of the
links:

.. list-table::
   :header-rows: 1

   * - window
     - gates
     - flops
   * - 28 entries, whole-cycle order
     - 22,690
     - 3,956
   * - 28 entries, per-address order
     - 30,388
     - 4,142
   * - 36 entries, whole-cycle order
     - 28,083
     - 4,820
   * - 36 entries, per-address order
     - 39,144
     - 5,090

The links add 6 flops an entry, and 34% to the window's gates at 28 entries and 39% at 36,
since each entry selects among all the others. The gates are the compare with the older and
newer cycle, the index encoders, the ready flags' selection of the linked entry's flags through
its index, and the link updates. The flow's synthesis and timing of the rule have not been run.
The selection by index adds depth to the ready-flag path, which is registered.

Attempt 3: window size from the write-entry lifetime
----------------------------------------------------

By Little's law the entries that the window needs are the rate times the lifetime. With the
per-address order at full rate a write entry lives 6.0 cclk cycles (1.5 to closure, 4.5 to
release), so four requests per lclk cycle keep 3.81 x 6.0 = 22.9 entries valid. An entry is
also held while it is a port's reserved candidate and while the update stage allocates it,
which is up to 8 more. That makes 31 entries, so 32 falls just short (3.956) and 36 leaves
room. At 28 the same count explains the figure: 2.664 allocations per cclk cycle times 7.5 cycles
is the 20 valid entries measured, and with the 8 held the window is full.

First the allocation was changed, on the idea that one pool runs out while others have room: a
port whose pool had no free entry took the highest free entry of the next pool when that pool
held two. At 28 and 32 entries every figure stayed the same (2.938 and 3.956 all writes), and
the monitor showed why: the flits wait when the whole window is taken, valid, reserved or being
allocated, and the pools empty together under the rotation. The change was taken out again.

The cap on later cycles was not the limit in any stream: the monitor counted no flit held by it,
because the ports run in step. The cap stays at ``ENTRIES``/3, which sets the largest design
cycle that never splits (24 addresses at 36 entries, 19 at 28).

The size chosen from the lifetime is 36 entries with the per-address order: four requests per
lclk cycle on all three streams, and every testbench run passes at that size with the rule on
(``+window_entries=36``). With the whole-cycle order 36 entries give 3.547 all writes and 3.772
mixed, as 48 do. The window alone grows from 22,690 gates and 3,956 flops to 39,144 gates and
5,090 flops, of which 11,061 gates and 270 flops are the links. The block's flops would rise
from 17,258 to about 18,400, still within 16 chains of 1,200. The RTL keeps 28 entries and the
whole-cycle order until the rule has been reviewed, so the size and the rule change together.

Checks with the rule on and off
-------------------------------

These checks ran at commit bf9c4eb and 54ab2dd, before the review.

.. list-table::
   :header-rows: 1

   * - check
     - rule off (as built)
     - rule on (``DMS_ADDRESS_ORDER``)
   * - ``signoff run --only lock,design,bench`` at 28 entries
     - PASS, 18 of 18 items (writes 2.498, mixed 3.364)
     - PASS, 18 of 18 items (writes 2.938, mixed 4)
   * - every testbench run at 36 entries (``tests/throughput`` build)
     - all 12 pass
     - all 12 pass
   * - Yosys equivalence of the window with the previous RTL
     - proven (8,195 cells)
     - 84 points differ, as they must
   * - Murphi models (``make model`` at 54ab2dd)
     - the 26 runs of the rule as built: 12 pass, 14 fail as they must
     - 5 per-address runs pass, and the 4 with a link part removed fail as
       they must (35 runs in 1,749 s on 3 threads)

Lock was not applicable in these runs (no locked folder beside the worktree).

Review
------

A review of the per-address order, from the window note and the interface alone, gave nine
findings, T1 to T9 in ``doc/design_review.rst``, where each has its row with the disposition and
what covers it. T1 is an error and stays open. With the rule, an access of A+1 to an address that
A does not hold waits only for closure, so a write of cycle n + 1 can reach its bank while an
access of cycle n to another address waits for an egress credit. The ports cannot tell in normal
operation, but a cclk or lclk reset clears the window and keeps the memory, and the memory then
holds the write of cycle n + 1 without that of cycle n. This breaks "Design cycles in order" in
the interface. Either the interface states the per-address order and what a reset leaves in
memory, which is for the emulator's use of the memory to allow, or the rule is not used.

T2 to T5 and T7 to T9 asked what the RTL does where the window note was silent (a link moved
across a split, a link written as its target frees, a newer entry that frees first, A+1
finishing before A, flits refused by the room rule, the first flits after a reset). The RTL
already did the safe thing in each case, and the window note now states it. T6 asked the
interface and the plan to name the option, which they now do. For every finding with a
sequence the testbench has a case of its own, and an assertion in ``dms_window`` checks in every
clock that a link names the entry of its address in the cycle before.

Testbench with the rule
-----------------------

``tests/throughput/bench.sh ENTRIES ORDER [GROUPS]`` copies the committed tree, sets the window
size and, for order 1, the define ``DMS_ADDRESS_ORDER`` in the copy, gives every bench run
``+window_entries``, and runs ``signoff run --only GROUPS`` (default ``design,bench``), the
four-state run and the pulse sequences on the copy. Every run of ``design.json`` is in it, and
``coverage`` and ``mutants`` also run the test-mode bench.

.. list-table::
   :header-rows: 1

   * - run
     - 36 entries, rule on
     - 28 entries, rule on
     - 28 entries, rule off
   * - ``test=workload``, ``throughput``, ``random`` (3 seeds), ``ordering``
     - pass
     - pass
     - pass
   * - ``test=race`` (with the cases of T3 to T5, T8 and T9)
     - pass
     - pass
     - pass
   * - ``test=split`` (with the cases of T2 and T7)
     - pass
     - pass
     - pass
   * - ``test=priority``, ``reset_sweep``, ``capture``
     - pass
     - pass
     - pass
   * - ``test=resets`` (with the case of T1)
     - **fail**, T1 at lags 20 and 40
     - **fail**, T1 at lags 20 and 40
     - pass
   * - four-state run, and the run without resets that must fail
     - pass, fails as it must
     - pass, fails as it must
     - pass, fails as it must
   * - pulse sequences with their fault modes
     - pass
     - pass
     - pass
   * - figures: all reads, all writes, mixed
     - 4.000, 4.000, 4.000
     - 4.000, 2.938, 4.000
     - 4.000, 2.498, 3.364

Every column ran at commit e624331 (``tests/throughput/bench.sh 36 1``, ``28 1`` and ``28 0``),
and the same results came from the runs at 73de487, whose T2 and T7 cases were weaker. The
failing run stays in: with the rule on, ``test=resets`` reports::

    finding T1: reset between cycles, lag 20: X holds the write of cycle 0, Y of cycle 3
    ERROR bench 11980.001 ns: finding T1: reset between cycles, lag 20: the write of Y in cycle 3 is in memory and the write of X in cycle 2 is not

At lag 0 the reset comes before the write of Y issues, and both words keep cycle 0. With the rule
off every lag keeps cycle 0 in both words. Before the review cases were added (commit a62deba),
``signoff run --only design,bench,coverage,mutants`` at 36 entries with the rule passed every
item: 12 of 12 bench runs, coverage 100% of lines and 98.9% of branches, and mutants 28 of 30
and 19 of 20 caught. With the review cases (e624331) the same run at 36 entries with the rule
gives no coverage or mutant figure, because both checks first need every run to pass and
``test=resets`` fails on T1. With the rule off at 28 entries, the block as built, the same groups
pass at e58a131 with the review cases: 12 of 12 bench runs, coverage 100% of lines and 98.8% of
branches, and mutants 28 of 30 and 19 of 20 caught.

Three faults of the link rules were put into copies of the RTL of 62bc392 (the RTL of e624331)
at 28 entries with the rule on, to see whether the assertion and the review cases find them:

.. list-table::
   :header-rows: 1

   * - fault
     - bench runs that fail on it
   * - a link is kept after its older entry frees
     - 8 of 12, first ``window entry 15 linked to entry 6 of another address or cycle``
   * - a link from the compare is written without the check that its older entry is still
       valid (T3)
     - none
   * - the drop of a link wins over a new link from the second way of making one in the same
       clock (T2)
     - ``test=split`` with the T2 cases of e624331:
       ``port 1: cycle 1 address ce0 read d300004ac48a7ce0, expected d000004bfff50ce0``
       (T2 at lag -1); none with the cases of 73de487 and 89ca908

The second fault cannot be found, because it changes no outcome: the link written to a freed
entry in g + 1 is dropped at the end of g + 2, before the entry can be valid again in g + 4. The
check in the update is a second guard. The first T2 cases never brought the continuation's
compare into the clock in which the sealed read of X is granted, so the third fault passed them.
From e624331 the continuation is sent from 8 link clocks before to 7 after the release of the
sealed read, and at one link clock before it the read of A+1 passes the continuation write when
the drop wins.

Placement at 36 entries
-----------------------

Run P8 is the flow through detailed placement in the worktree's own build folder, with the new
flow variable ``WINDOW_ADDRESS_ORDER``, which passes the top parameter to synthesis and is unset
for the block as built::

    make place WINDOW_ENTRIES=36 WINDOW_ADDRESS_ORDER=1 FLOW_PLACE_THREADS=3 FLOW_THREADS=3
    make check-floorplan WINDOW_ENTRIES=36 WINDOW_ADDRESS_ORDER=1

Synthesis ran at 73de487 and the later stages at e624331, whose RTL and flow are the same. The
check-floorplan call was made without ``FLOW_PLACE_THREADS=3``, so it placed the design again
with 8 threads on one core; its figures are the same as those of the first placement.

.. list-table::
   :header-rows: 1

   * - figure
     - P8: 36 entries, per-address order
     - block as built: 28 entries, whole-cycle order
   * - cells, synthesis and placed
     - 144,958 and 130,646
     - 120,116 and 119,285 (R2)
   * - flops
     - 18,485 scan flops (``check-floorplan``)
     - 17,258 (synthesis, P4)
   * - die as the floorplan sizes it at 52%
     - 276.48 um square, 76,441 um2, L of 57,219 um2
     - 265.68 um square, 70,586 um2 (R2)
   * - utilisation of the L after placement
     - 53.9% (17,714 um2 cells and taps, 13,108 um2 macros)
     - 56.0% (R2)
   * - the same cells in the outline's L of 52,832 um2
     - 58.3% after placement, 55.8% at synthesis (with the scan estimate) against the 52% start
     - \-
   * - scan chains
     - 16 chains of 320 to 1,230 flops; 14 cclk chains of 1,229 or 1,230
     - 16 chains of 320 to 1,148 (R2)
   * - placed WNS and TNS at SS, ideal clocks
     - -2.04 ps and -10.18 ps, worst at ``u_window.port_count[12]``
     - -1.47 ps and -3.66 ps (detailed placement log of run R3, in progress)

The block does not fit the outline with the rule at 36 entries. The floorplan sizes the L from
the netlist at the specification's 52% starting utilisation, and the die then comes to
76,441 um2 against the goal of 70,586 um2 in the limits. Held to the outline, the start would be
55.8% instead of 52%. The cclk domain also needs 17 chains of at most 1,200 flops, so the 16
chains hold up to 1,230 and ``check-floorplan`` fails ``scan.chains``::

    FAIL  scan.chains              16 chains, 320 to 1230 flops, {chain 0 holds 1229 flops} ...
    [WARNING FLW-0100] The domains need 17 chains of at most 1200 flops, more than 16

The placement stage repairs setup to a margin of 0 ps, so -2.04 ps does not hold within it, by
about as much as the block as built misses at the same stage. The worst paths end at the
window's port counts, not at the links. ``scripts/link_paths.tcl`` reports the paths of the
links on the placed database (it fails on a database without links, such as R2's)::

    FLOW_DB_IN=build/flow/db/3_detail_place.odb SDC_FILE=constraints/dms_home_flow.sdc \
      openroad -exit -no_init -threads 2 scripts/link_paths.tcl

.. list-table::
   :header-rows: 1

   * - paths
     - worst placed slack at SS
   * - into the registered ready flags, through the index selection
     - +98.05 ps (``write_ready_q[29]``)
   * - from the link flops
     - +135.26 ps
   * - into the registered compare of the older and newer entries
     - +0.16 ps (``s3_older_found[3]``)

The index selection has room at placement, and the extra compare in the insertion stage is at
the margin. Neither has been seen after the clock tree or routing.

Open
----

- Finding T1 is open. The rule cannot be built until the interface states the order it gives
  and the outcome of a reset, or the emulator is shown not to rely on the whole-cycle order.
- At 36 entries the block does not fit the outline at the 52% start (76,441 um2 against
  70,586 um2), and the cclk scan chains hold up to 1,230 flops against 1,200 (run P8).
- Placed WNS at SS is -2.04 ps against the placement stage's 0 ps margin, worst at the window's
  port counts (run P8). The timing of the index selection in the ready flags and of the extra
  compares at 36 entries has been seen only at placement, not after the clock tree or routing.
- Gate-level simulation was not run with the rule, and coverage and mutants give no figure with
  the rule while ``test=resets`` fails on T1.
- The remaining write lifetime is the wait for closure and 4.5 cclk cycles from closure to
  release, of which the registered ready flags and the pre-selection take two.
