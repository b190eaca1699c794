Design review
=============

The plan was reviewed before design work against the requirements, with each
fault shown by a failing case. Findings R1 to R12 come from that review. The
window and reset rules were reviewed again after they changed, and that review
gave findings S1 to S6. The per-address order between design cycles
(``ADDRESS_ORDER``, see :doc:`window`, Per-address order) was reviewed from
:doc:`window` and :doc:`interface` before it is built, and that review gave
findings T1 to T9. Release 1.1 builds that order at 36 entries, and its plan
was reviewed for faults at limits, errors, mode changes and budgets, which gave
findings V1 to V5. A second review of the reset outcome and the per-address
order, from the requirements and :doc:`interface`, :doc:`window`,
:doc:`resets` and :doc:`plan` alone, gave findings W1 to W8. A review of the
window of four design cycles, in which a read is granted only once its own
cycle has closed, from the requirements and the plan documents alone, gave
findings X1 to X9. The rules of :doc:`interface`, :doc:`window` and
:doc:`resets` include every fix below. Design cycles of other than 16
addresses stay below the throughput target, as row X2 states.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port 0 reads X and port 1 writes X in cycle A, and port 2 writes X in
       cycle A+1 while port 0 has no egress credit. The write of A+1 issues
       first, so the read returns the value of A+1 and X ends with the value
       of A.
     - high
     - A write of A+1 issues only after every read and write of A has issued.
     - Murphi message model (model/murphi/window_messages.m), testbench run
       test=ordering with link0_rsp_ready held low
   * - R2
     - Ports 0 to 2 close A without writes while port 3 still holds a write of
       X for A. A read of X in A+1 sees no pending write of A and returns the
       old value.
     - high
     - A read of A+1 issues only after A has closed and every write of A has
       issued.
     - Murphi message model with one port a cycle behind, testbench run
       test=ordering with port 3 one design cycle late
   * - R3
     - A read of X matches an entry in the compare stage while that entry's
       read is granted and the entry freed, so the read gets no reply or the
       update writes an entry that another address has just taken.
     - high
     - An entry lives until its cycle has closed and all its accesses have
       issued. The update sees the same clock's grants and frees, an entry
       freed in a clock is not allocated in it, and a cycle closes only when
       its last flits have passed the update.
     - Murphi pipeline model (model/murphi/window_pipeline.m), testbench run
       test=race (two ports read one
       address at offsets of 0 to 6 cclk cycles, with and without a write,
       with credit withheld)
   * - R4
     - Port 0 reads X twice in one cycle and gets one reply or two, depending
       on whether the first read has already issued.
     - high
     - A read is granted only once its cycle has closed, or its entry has
       been sealed by a split, and neither kind of entry takes more merges.
       Every read of the address in the cycle has then joined the entry, so
       a port gets exactly one reply per address it reads in a design cycle,
       or one from each part of a split cycle.
     - testbench runs test=ordering (credit held and free, same-bank traffic
       on and off) and test=race (two ports read one address from 4 link
       clocks apart to 40, one bank read at every offset), the assertion in
       ``dms_window``
       that a read is granted only after closure or a seal. Murphi runs
       ``messages_early_read`` and ``pipeline_early_read``, which must fail
   * - R5
     - An all-read load needs one reply flit per lclk cycle per port. A
       four-flit two-clock egress FIFO carries about 0.7 flit per cycle, and
       about 0.3 with issue-time credits, so the block delivers 1.2 to 2.8
       requests per cycle against four.
     - high, conflicts with the requirement
     - The egress FIFO holds 16 reply flits, which covers the credit loop of
       about 14 to 16 cclk cycles. :doc:`plan` and the README state the
       departure from the requirement's four entries.
     - testbench run test=workload (sustained all-read load, at least 4.0
       requests per lclk cycle)
   * - R6
     - With 32 entries and the next cycle allowed half of them, a cycle of 19
       distinct write addresses splits, and a later read of that cycle
       returns a value written earlier in it.
     - medium
     - The capacity and the read results in a split cycle are specified, and
       splits are counted. S2 then set the capacity, under which a cycle of
       19 distinct addresses no longer splits.
     - testbench run test=split (at the limit SPLITS stays 0, one address over
       it the results follow the split rule)
   * - R7
     - cclk_rst_n alone in mid-traffic resets one side of a FIFO whose other
       pointer stands at 100, so stale flits are replayed, port counts
       restart one cycle apart, and ready falls late enough to accept flits in
       reset.
     - high
     - A cclk or lclk reset clears the datapath of both domains and both
       sides of every FIFO, the link handshakes fall before it, and the port
       counts and window restart from the stamps.
     - testbench runs test=resets and test=reset_sweep (each reset alone and
       together at the minimum length, in mid-traffic, from a random start
       state, in each cycle of a transfer between clocks, and with an access in
       the first cycle after release)
   * - R8
     - After the launch and capture pulses the controller returns to tck, so
       the tck edge that captures the pclk domain gives every cclk and lclk
       flop a third edge, and STA times a cclk to tck path against 8 ps.
     - high
     - The tck gate opens again only when scan_en rises, and the capture SDC
       stops tck at the tck gate's output, with the reason beside it.
     - tests/pulse (2, 2 and 1 edges at the cclk, lclk and pclk roots for every
       sequence), capture-mode timing per domain (scripts/capture_report.tcl)
   * - R9
     - A PRIORITY write that swaps two ranks is seen half-written by cclk and
       gives a tie, and a change within a cycle makes the kept write depend on
       arrival time. A one-cycle cclk event is counted in pclk about one time
       in ten.
     - medium
     - The order crosses by handshake into a cclk shadow and applies from the
       first flit of a design cycle. The counters live in cclk and are read
       through a handshaked snapshot.
     - testbench run test=priority (order rewritten every few cycles under
       conflicting writes, with pclk_rst_n pulses), crossings check
   * - R10
     - With tck entering at a corner of the block, the path from the tck pin
       through the controllers to the farthest flops is about 390 um, over the
       350 ps insertion target on one unbranched M7 line.
     - high
     - The tck and other bottom-edge pins sit in a gap of the bank row below
       the inner corner, clock trunks run on M6 and M7 with a non-default
       rule, and the controllers and trunk buffers may use LVT or SLVT cells.
     - insertion delay and skew report per clock and mode at the slow corner
       (scripts/clock_report.tcl). Run P7 at global route: cclk 323.5 ps, lclk
       325.7 ps, pclk 288.2 ps, skew at most 79.0 ps, and tck 443.6 ps in shift
       mode (open)
   * - R11
     - Choosing four of the entries with different banks and disjoint masks,
       then the issue mux, crossbar and a 190 um wire, takes about 1 ns at SS
       against about 880 ps.
     - medium
     - A pre-selection stage registers one candidate per slot, the grant cycle
       settles only the per-bank grant, masks and credits, and the crossbar and
       wire have their own stage.
     - placed timing at SS on the paths from the window entries to the input
       registers of banks 7 and 15 (run P4: +13.6, +50.4 and +72.6 ps)
   * - R12
     - Without ``-ignore_clock_latency``, about 100 ps of difference between the
       cclk and lclk trees lets a Gray pointer bit take about 1.05 ns while
       every check passes.
     - low
     - Crossings use ``set_max_delay -ignore_clock_latency`` of at most
       0.952 ns.
     - Gray pointer bus skew report in every mode (open: not written yet);
       the bounds themselves pass ``signoff run --early`` (run P4)
   * - S1
     - After a reset, a port whose first flit carries an earlier stamp than the
       window's first cycle never matches it, and the block hangs.
     - high
     - The window waits for the first flit of every port and starts at the
       earliest of the four stamps, modulo 2\ :sup:`16`. A port with a later
       first stamp counts the cycles before it as closed.
     - Murphi message model, testbench run test=resets with different first
       stamps on the ports
   * - S2
     - A design cycle of up to 32 addresses, which the first plan meant to
       hold, splits when the next cycle has taken half of the 32 entries.
     - medium
     - Later cycles hold at most a third of the entries while the oldest is
       open. At the 36 entries built that is 12, so the guarantee is 24
       distinct addresses, and a cycle of 25 to 36 addresses can split. 48
       entries would keep 32 whole, and 36 is the smallest size that
       sustains four requests per lclk cycle on the measured streams
       (:doc:`plan`, Window size).
     - testbench run test=split (24 addresses without a split, and 25, 28
       and 37 under the split rule)
   * - S3
     - A reset asserted asynchronously into synchronously reset flops reaches
       them at an untimed moment, and a bank can write a wrong row.
     - high
     - Each reset synchroniser is followed by two plain flops in its own clock,
       so the reset reaches the logic on a clock edge and is timed.
     - setup and hold of the reset paths in func mode, testbench run
       test=reset_sweep with memory compared after release, tests/fourstate
   * - S4
     - With writes in the load, a window of two design cycles stalls at every
       cycle barrier and cannot sustain four requests per cycle.
     - high
     - The window holds four design cycles. A and A+1 issue, A+2 and A+3
       take the flits that arrive while A finishes, and later cycles are
       capped at ``WINDOW_ENTRIES``/3 while the oldest is open. At 36
       entries the all-read, all-write and mixed streams of 16 addresses per
       design cycle sustain 4.00 requests per lclk cycle over 4,000 lclk
       cycles after 3,000 of warm-up. Design cycles of other sizes give
       less (X2).
     - testbench runs test=throughput (all-write and mixed streams) and
       test=workload (all-read)
   * - S5
     - A cclk reset alone clears the priority shadow, so later cycles resolve
       writes with the default order while PRIORITY still reads the
       programmed one.
     - high
     - After a cclk datapath reset the shadow asks the pclk side to send the
       order again, and ready stays low until the shadow holds a valid order.
     - testbench run test=priority with a non-default order and conflicting
       writes after a cclk reset
   * - S6
     - A cclk reset lowers the link handshake outputs asynchronously, so the
       link controller can sample ready or reply valid as it changes.
     - high
     - The reset request is synchronised into lclk, and ready and reply valid
       fall on an lclk edge before either datapath is reset.
     - testbench run test=resets with an assertion that the handshake outputs
       change only on lclk edges, tests/fourstate

   * - T1
     - Port 0 writes X and Y in cycle 0. Port 1 fills its egress FIFO in
       cycle 1 with its replies held, and in cycle 2 reads X while port 0
       writes X. Port 2 writes Y in cycle 3. With ``ADDRESS_ORDER`` set the
       write of Y has no link and issues once cycle 3 closes, while the write
       of X waits for the held read. A cclk reset then leaves the write of Y
       of cycle 3 in memory and loses the write of X of cycle 2, against
       "Design cycles in order" in :doc:`interface`.
     - high
     - Decided in :doc:`interface`. "Design cycles in order" holds in normal
       operation, and Memory after a reset states the outcome of a reset in
       mid-traffic word by word, what a reply proves and how the link
       controller replays. The block is built with ``ADDRESS_ORDER`` at 1.
     - testbench run test=resets, reset between cycles at lags of 0, 20 and
       40 link clocks and with the held replies let go 0 to 3 clocks after
       the reply of cycle 3, each word checked against the stated outcome and
       the replies received before the reset. ``tests/resets/run.sh`` shows
       it fail on ``tests/resets/write_overtakes.patch`` (a write of A+1 that
       ignores its link) and with the proof taken as m - 1. Murphi runs
       ``pipeline_reset_two`` and ``pipeline_reset_split``
   * - T2
     - After a split of A, the entry of X in A+1 is linked to the sealed
       entry of X. The continuation write of X allocates as the sealed entry
       frees, so the drop of the old link and the new link from the second
       way of making a link meet in one update. If the drop won, a read or
       write of X in A+1 could reach the bank before the continuation write.
     - medium
     - The update applies the new link after the drop, so it is kept, as the
       RTL already did. :doc:`window` now states it.
     - testbench run test=split, link of A+1 across a split with the
       continuation from 8 link clocks before to 7 after the release of the
       sealed read of X, one split each. It fails when the drop wins, at one
       link clock before the release.
   * - T3
     - A flit is compared in the clock in which its older entry frees, at a
       cycle boundary in a streaming load. If its link were written in the
       update clock, it would name a free index that a later allocation gives
       to another address.
     - medium
     - A link from the compare is written only if its older entry is still
       valid in the update clock, as the RTL already did. :doc:`window` now
       gives the clocks of a free, its next allocation and the drop of its
       links. The suggested address check in the ready flags is not added,
       because it lengthens the ready-flag path. An assertion in the window
       checks the property instead.
     - testbench run test=race, link compared as its target frees at lags of
       0 to 7 link clocks, then a write of W in A+2 that can take the freed
       index; in every
       run with the rule, an assertion in ``dms_window`` that a link of a
       valid entry to a valid entry names the entry of the same address and
       the cycle before, which fails with the drop removed
   * - T4
     - The entry of X in A+1 has a read only, issues and frees while X of A
       waits for credit. A write of W in A+2 takes the freed index and could
       inherit its link to X of A.
     - low
     - An allocation writes both link fields from its own compare, and the
       link of a free entry is never read, as the RTL already did.
       :doc:`window` now states it.
     - testbench run test=race, newer entry frees first, W sent 10 to 25 link
       clocks after the read of A+1; the link assertion of T3
   * - T5
     - Every access of A+1 issues and A+1 finishes while A waits for an egress
       credit. The specification did not say how A then advances, when the
       priority order latched for A+1 is released, or how the cap on later
       cycles applies.
     - low
     - :doc:`window` now states the rule as built: A advances by at most one
       every second clock, each cycle's latched order is released as the
       cycle is passed, and the cap counts A+1 only while A is open, A+2
       only while A+1 is open and A+3 only while A+2 is open.
     - testbench run test=race, cycle A+1 finishes before A with four release
       times, then cycles 3 and 4, counters exact
   * - T6
     - :doc:`interface` and :doc:`plan` do not name the option, although the
       outcome of a reset (T1) depends on it, and the entry width and flop
       counts are given for the setting 0 and 28 entries only.
     - low
     - :doc:`interface` and :doc:`plan` say that the block is built and
       handed over with ``ADDRESS_ORDER`` at 1, and that 0 selects the
       whole-cycle order. :doc:`plan` gives its cost and throughput, and :doc:`window` the link
       width as the bits of an entry index. :doc:`protocol_models` already
       says which model covers the links.
     - document review
   * - T7
     - The window note said that sealed entries are never linked, but a link
       made before the split, or in its clock, stays on an entry that is then
       sealed. A continuation write of X and a new read of X in A+1 can meet
       in the clock after the split.
     - low
     - The rule stays safe, because both rows for A+1 wait until no sealed
       entry exists. The sentence in :doc:`window` is corrected.
     - testbench run test=split, link of A+1 across a split with port 1's read
       of X 0 to 8 link clocks after the continuation write
   * - T8
     - Port 0 presents a write of X in A+2 and port 3 a write of X in A+1 in
       one clock, with the later cycles one entry below their cap, so the
       room rule takes port 0's flit and holds port 3's. The link must not
       name port 3's reserved entry, and must be made when that flit
       allocates.
     - low
     - No change. The same-clock link is taken only from a flit that
       allocates in the update stage, and the second way of making a link
       covers port 3's later allocation.
     - testbench run test=race, older flit refused in the clock of the newer
       at four release times, and X written in A and A+1 and read in A+2 in
       one clock
   * - T9
     - After a reset with first stamps 10 on port 0 and 11 on the other
       ports, port 1 reads X in cycle 11 before port 0 writes X in cycle 10.
       The read needs the link from the second way of making a link in the
       first clocks after the start.
     - low
     - No change.
     - testbench run test=race, first accesses across two cycles after a
       cclk or lclk reset of minimum length, with the write 0 to 7 link
       clocks after port 0's first flit
   * - V1
     - Port 0 writes 16 words of bank 5 in cycle 10, and port 1 reads a word
       of bank 3 in cycle 11. Under the per-address order the read is granted
       once cycle 10 closes, beside the first bank 5 write, and its reply can
       reach port 1 while the last writes of cycle 10 still queue. An lclk
       reset then loses them, although the link controller holds a reply of
       cycle 11, which under the whole-cycle order proved cycle 10 complete.
     - high
     - :doc:`interface` states what a reply of cycle m proves (every kept
       write of cycle m - 2 and earlier has been written, k = 2 from the
       window's rules) and that the link controller replays the writes of
       every later cycle.
     - testbench run test=resets, case "reply before writes" (V1 as stated,
       and with a read of the last bank 5 word held, which leaves 15 of 16
       writes queued at the reply) and the T1 case, both failing with the
       proof taken as m - 1. Murphi run ``pipeline_reset_proof_one``, which
       must fail
   * - V2
     - The datapath reset falls just before the cclk edge at which a bank
       input register loads a write, so some of its flops load and some
       clear, and the SRAM writes a word that no cycle wrote.
     - none
     - No change. Each reset synchroniser is followed by two plain flops,
       every datapath flop uses its reset synchronously, and the link
       handshakes close before either datapath reset, so assertion is a timed
       path and a write is written in full or lost.
     - test=resets and test=reset_sweep, and setup and hold of the reset
       paths in func and capture
   * - V3
     - After a split of cycle A, a sealed write of X from a lower-ranked port
       issues without waiting for A to close. The continuation's write of X,
       which is kept over it, is lost in a reset, and X holds a write that is
       not the kept write of any cycle.
     - medium
     - :doc:`interface` names the writes from before a split that the write
       after it would have replaced among the values that a word can hold.
     - testbench run test=resets, case "reset after split" (35 reads split
       the cycle, X keeps port 3's write from before the split). Murphi run
       ``pipeline_reset_split`` and ``pipeline_reset_split_write``, which
       must fail
   * - V4
     - R4's tck segments add to 120 + 62 + 216 = 398 ps. With the inner corner
       141.5 um above the bottom edge, a pin straight under the controllers
       still costs about 87 ps at R4's 0.63 ps/um, 365 ps in all.
     - medium
     - A budget of 330 ps at the clock tree stage: at most 55 ps from the pin
       to the tck gate on a buffered M7 route, 62 ps through gate and merge,
       and 210 ps in the tree, with placed trunk buffers on M6 and M7.
     - ``scripts/clock_report.tcl`` by segment after the clock tree stage and
       on the release run (``runs/cts_tck.rst``)
   * - V5
     - Growing the 265.68 um box to 276.48 um grows the notch from 132.84 to
       138.24 um, so the link controller must grow, or a gap opens at every
       link pin, in all eight slices.
     - medium
     - The notch keeps its 132.84 um size and pin order, and only the arms
       grow: a 274.32 um box (75,252 um2) with an L of 57,606 um2.
     - goal ``die_area_um2`` and the floorplan check items ``outline.box``
       and ``outline.notch``, with ``pins.order``
   * - W1
     - A write of cycle 21 to Y, with no link, is granted and written while
       cycle 20 waits for a credit, so cycle 21 finishes first. A reset then
       leaves Y with cycle 21's value, which the outcome as first stated did
       not allow, since cycle 21 was no longer in flight. A write granted in
       the three cclk cycles before the reset is lost in front of its bank.
       The list also allowed cycle n + 1's write of X with cycle n's write
       of X lost.
     - medium
     - :doc:`interface` states the outcome word by word: all kept writes of
       the cycles before n\ :sub:`0` (the oldest cycle with a kept write not
       yet in its bank), followed by the earliest of its later kept writes in
       cycle order.
     - testbench run test=resets, T1 case with the held replies let go after
       the reply of cycle 3. Murphi runs ``pipeline_reset_in_flight`` and
       ``pipeline_reset_granted``, which must fail on the first statement
   * - W2
     - Port 0's reply to a read of X in cycle 10 waits in its egress FIFO
       when cycle 11's write of X lands and a reply of 11 arrives on another
       port. After a reset, the same read sent again returns cycle 11's data.
     - medium
     - :doc:`interface` states when a read sent again returns the design
       cycle value, and that each replayed cycle is sent as a cycle of its
       own with its original ports and last bits.
     - none at the ports, since the rule binds the link controller
   * - W3
     - PRIORITY changes after cycle 40 opens, a reply of 41 shows port 0's
       write of X, and a reset follows. The replayed cycle 40 runs under the
       new order and keeps port 1's write instead.
     - low
     - :doc:`interface` states that a replay reproduces the earlier outcome
       only under the order that each cycle used, and to replay from before
       the change otherwise.
     - none at the ports, since the rule binds the link controller
   * - W4
     - An all-write load gives no reply, so the replay point never moves and
       the link controller's record of writes has no bound.
     - low
     - :doc:`interface` asks for a read in every N design cycles where a
       bounded record is needed.
     - none at the ports, since the rule binds the link controller
   * - W5
     - The link assertion checks that a link names the entry of its address
       in the cycle before, but a link that is never made (a port running
       behind brings the older cycle's write after the newer entry exists)
       passes it, and only a test that lines up that timing sees the wrong
       read.
     - low
     - ``dms_window`` also asserts the converse in every clock: an entry with
       an unsealed entry of its address in the cycle before links to it.
     - the assertion in every testbench run. On
       ``tests/faults/missing_link.patch`` (no link of the second way) it
       fails 8 of 12 runs. test=race, the cases of T8 and T9, where a port
       runs a cycle behind
   * - W6
     - :doc:`plan` still gave 28 entries, a 19-address limit, 16 chains and
       the per-address order as not built, against :doc:`interface` and
       :doc:`window`.
     - medium
     - :doc:`plan` gives the window capacity, throughput, outline and scan for
       36 entries and ``ADDRESS_ORDER`` at 1.
     - none, a document fix
   * - W7
     - The interface's summary of the per-address order said that an access
       of n + 1 waits for n's accesses to its address and the closure of n,
       but a read does not wait for n's read, a write also waits for its own
       cycle to close, and after a split every access waits for the sealed
       entries.
     - low
     - :doc:`interface` words the rule as :doc:`window` does.
     - none, a document fix
   * - W8
     - "Is in memory" where a later write can replace the word, "never
       returns to an older value" though the replay breaks it, "oldest
       unfinished cycle" beside the window's A, and "accepted" undefined.
     - low
     - :doc:`interface` says "has been written to its bank", scopes the
       claim to the memory as the reset leaves it, uses A, and defines an
       accepted flit as one transferred at the port.
     - none, a document fix
   * - X1
     - Port 0 sends a read of X in cycle 5 without the last bit and waits for
       its reply before it sends the write of X with the last bit, while
       ports 1 to 3 close cycle 5. The read is granted only once cycle 5 has
       closed, which needs port 0's last flit, so the port and the block wait
       for each other for good. A link controller that holds a port's 17th
       read of one cycle until one of 16 outstanding replies returns
       deadlocks in the same way.
     - high
     - No change to the design, because the reads of one address in one
       design cycle share one bank read, so no read can be answered before
       every port has closed its cycle. :doc:`interface` (Design cycles)
       states that a reply of cycle n is sent only after every port has
       closed n, except for the part of a cycle before a split, and that the
       link controller must never hold back a flit of cycle n, nor limit its
       outstanding reads of a cycle, to wait for a reply of that cycle.
     - a check in every testbench run that a reply of cycle n is presented
       only after the last flit of n has been accepted on every port,
       leaving out cycles over the design-cycle limit. With the read of A
       made ready before its cycle closes, test=ordering and test=race fail
       on it. On the built window they pass with 4,502 and 5,200 replies
       checked
   * - X2
     - Every port sends one write per lclk cycle to four distinct banks, each
       flit with the last bit, so every design cycle holds 4 requests.
       Cycle A advances at most once every second clock, so the window takes
       about 2 requests per lclk cycle, while :doc:`plan` claimed 4.0 without
       naming a design-cycle size.
     - medium
     - No change to the design. :doc:`plan` (Throughput and the target row)
       claims 4.0 for design cycles of 16 addresses, one in each bank, and
       gives the all-read rates at other sizes: 1.68, 2.80, 3.60 and 4.00 at
       4, 8, 12 and 16 addresses, and 2.38 and 2.44 at 20 and 24, where two
       addresses share a bank. Without bank conflicts a cycle of 24
       addresses would keep about 39 entries valid by Little's law, against
       36 (an estimate).
     - the rate table in :doc:`plan`, Throughput. test=throughput and
       test=workload hold the 16-address loads to 4.0
   * - X3
     - Cycle 10 holds 16 writes, granted in clocks 4 to 7, and port 1 closes
       cycles 10 to 12 in clocks 0 to 2. Port 0's read of cycle 12, accepted
       before clock 2, waits until cycle 12 has become A+1 and is in the
       egress FIFO in clock 19, where :doc:`window` (Pipeline) gave 13.
     - medium
     - :doc:`window` and :doc:`plan` (Pipeline) give the 11 cclk cycles from
       the last flit only for a read whose cycle is A or A+1 by then and,
       under the per-address order, whose address has no write pending in A.
       "Or after it" is dropped, because a flit accepted after the last flit
       of a cycle belongs to a later cycle.
     - none, a document fix. test=ordering checks the read latency of an
       idle block
   * - X4
     - This record gave the answered mask of R4, 28 entries in S2, S4 as
       open at every size, a read of A+1 waiting for A to close, 4.00 for the
       three-cycle window, no A+3 in the cap of T5 and ``ADDRESS_ORDER`` at 0
       in T6.
     - medium
     - Rows R4, S2, S4, T5 and T6 and the tables below state the four-cycle
       window.
     - none, a document fix
   * - X5
     - :doc:`plan` rejected 48 entries for 139,030 cells against a limit of
       100,000 and for the 16 scan chains, against its own ceiling of 290,000
       cells and its 17 chains, and gave the synthesis totals of the
       three-cycle window as those of the built design.
     - medium
     - :doc:`plan` (Window size) takes 36 entries as the smallest size that
       sustains the target on the measured streams, and gives what 48 would
       cost and give. The four-cycle window synthesises to 146,451 cells.
       The flop totals, chain fill and starting utilisation are marked as
       those of the three-cycle window's netlist.
     - yosys ``stat`` of the flow's synthesis. The flop totals and chain
       fill of the four-cycle window wait for its scan stage run
   * - X6
     - Cycle A has closed with 24 entries that wait for port 0's credits, A+1
       is open and empty, and A+2 and A+3 hold 12. A+1 gets no entry until A
       drains, although :doc:`plan` said that the oldest open cycle can
       always have two thirds of the window.
     - low
     - :doc:`plan` gives the guarantee for cycle A, as :doc:`window` does.
     - none, a document fix
   * - X7
     - :doc:`window` released a cycle's priority latch when the cycle
       finishes in one place and as the cycle is passed in another. The two
       differ when A+1 finishes before A.
     - low
     - One statement, as built: the latch is released as A advances beyond
       the cycle. Neither reading was unsafe, because a finished cycle takes
       no more flits.
     - none, a document fix
   * - X8
     - Port 0 reads X before and after a split of its cycle and gets two
       replies, while :doc:`interface` (Reads, and the row for one port that
       reads one address more than once) promised exactly one.
     - low
     - Both name one reply from each part of a split cycle.
     - none, a document fix
   * - X9
     - A refused capped flit stays in the room count while it is presented
       again, so with four ports presenting capped accesses port 3 is
       refused from 5 entries, 7 below the cap of 12, where :doc:`window`
       said a few.
     - low
     - :doc:`window` says up to seven entries. No change to the design,
       because the check never lets the cap be exceeded and limits only how
       far the ports run ahead while A is open.
     - testbench run test=split, room for later cycles (port p alone places
       exactly ``ENTRIES``/3 - p)

Reviewed changes
----------------

The per-address order changes the rules that fix R1 and R2, and the window
of four design cycles changes those that fix R4 and S4. The rows below give
what the reviews of them had to work through, the findings that answer each
part and what covers it. The review worked from :doc:`window` and
:doc:`interface`, without the RTL, the testbench or the models, so the
dispositions that say "as the RTL already did" were checked against the RTL
and by the testbench runs in their rows.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - change
     - rules it replaces or adds
     - findings
     - covered by
   * - A+1 waits for the linked entry of A instead of the whole of A
     - Replaces the fixes of R1 and R2 for cycle A+1. A read of A+1 waits
       for A+1 to close, and so for A, a write of A+1 for A+1 to close and
       its own read, and both for every sealed entry. The speculative grant
       is not used.
       The accesses of one cycle then take effect before those of the next
       only address by address.
     - T1, T5, T6, V1, V3, W1, W7
     - Murphi runs ``pipeline_address_one``, ``pipeline_address_pools``,
       ``pipeline_address_two``, ``pipeline_address_same_bank``,
       ``pipeline_open_read`` and the reset runs (:doc:`protocol_models`).
       Every testbench run, at 36 entries with the rule built.
   * - a link is made by the flit that allocates second
     - New. The link comes from the insertion compare, from an older flit that
       allocates in the same update clock, or from an older flit that finds
       the newer entry after it exists (a port that runs behind).
     - T2, T7, T8, T9
     - Murphi runs ``pipeline_address_late``, ``pipeline_late_link`` and
       ``pipeline_clock_link``. Testbench runs test=race and test=split, the
       cases of their findings.
   * - a link is dropped in the clock after its older entry frees
     - New. Relies on a freed entry not being valid again until its links
       have been cleared, so that a link never points at another address.
     - T3, T4
     - Murphi invariant "a link points at the entry of its address in the
       cycle before", in every per-address run, and run
       ``pipeline_stale_link``, which keeps the link and must fail. The same
       property as an assertion in ``dms_window`` in every testbench run with
       the rule.
   * - the window holds four design cycles, and a read waits for its own
       cycle to close
     - Replaces the answered mask of R4 and the three cycles of S4. A read of
       A waits for A to close or for its entry to be sealed, A+2 and A+3
       gather flits only, and a flit of A or A+3 takes no link across the
       alias of their tags. A reply of cycle n then follows the closure of n
       on every port, which binds the link controller.
     - T5, X1, X2, X3, X9
     - Murphi runs ``messages_early_read``, ``pipeline_early_read`` and
       ``pipeline_tag_alias``, which must fail, and ``messages_four``,
       ``pipeline_three_cycles`` and ``pipeline_address_four``. Testbench runs test=race (read combining)
       and test=throughput, and the closure check of X1 in every run.

Checks at the built size
------------------------

The review of the per-address order left two parts to the runs at the size
that the rule needs. Both have been run at 36 entries with the rule.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - change
     - what was checked
     - result
   * - the ready flags select the linked entry's pending flags through its
       index, and the insertion compare finds the older and newer entries
     - Timing at SS of the index selection, which feeds the registered ready
       flags, and of the extra compares in the insertion stage.
     - run P8, placement estimates: +98.05 ps into the ready flags and
       +0.16 ps into the registered compare. The release runs' timing is in
       ``runs/``
   * - 36 entries with the rule
     - Throughput, cell count, scan chain fill and fit in the outline.
     - testbench: 4.00 requests per lclk cycle on reads, writes and the mix,
       on design cycles of 16 addresses, with the four-cycle window.
       Synthesis of the four-cycle window: 146,451 cells. The flop count
       (18,485 in 17 chains of at most 1,148 flops) and the starting
       utilisation of 51.1% in the 274.32 um box of V5 are of the
       three-cycle window's netlist (runs P9 to P11,
       ``runs/p9_placement.rst``)
