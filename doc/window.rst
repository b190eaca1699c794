Window and scheduler
====================

The request window (``dms_window``) holds the accesses of up to four design
cycles in flops, one entry per address and cycle. The scheduler
(``dms_scheduler``) picks up to four entries a cclk cycle, one in each issue
slot, and sends them to the banks through the issue registers. Both run on
cclk. This note gives the rules as they are built, so that you can relate a
waveform to the design cycle rules of :doc:`interface`.

The window takes its size from ``ENTRIES``, which the top sets from
``WINDOW_ENTRIES`` (36). The value must be a multiple of four from 16 to 48,
because entries are grouped in four pools by index modulo 4. Pool s is served
by issue slot s.

A second parameter, ``ADDRESS_ORDER``, selects how an access of one design
cycle waits for the cycle before it. At 1, as built, it waits only for the
older cycle's entry of its own address (see Per-address order). At 0 it waits
for the whole older cycle (see Ordering), as in release 1.0. The top passes
``WINDOW_ADDRESS_ORDER``, whose default is 1 unless the define
``DMS_WHOLE_CYCLE_ORDER`` is set, so that a bench can select the older rule
without overriding a parameter of the top. What the per-address order leaves
in memory after a cclk or lclk reset, and what a reply then proves, is given in
:doc:`interface` under Memory after a reset.

The four design cycles in the window are called A (the oldest unfinished
cycle), A+1, A+2 and A+3. Each entry carries the low two bits of its cycle
number as a tag, which is unique among the four cycles. A cycle is finished
when it has closed and every one of its entries has freed. Cycle A then
advances by one, and the tag of the old A becomes free for the cycle after
A+3. Only A and A+1 issue accesses. A+2 and A+3 gather their flits, so that
the ports keep sending while A finishes (see :doc:`plan`, Throughput).

Pipeline
--------

A flit moves through four window stages, and a read then takes seven more
cclk cycles from its grant to the egress FIFO. The table counts cclk cycles
from the clock in which the window accepts the flit (``in_take`` high).

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - stage
     - work
   * - 0
     - insertion compare
     - The ingress presents its registered flit. The window compares its
       address and cycle with every entry and with the flits in the update
       stage, decides whether it merges or needs a new entry, and asserts
       ``in_take`` if it can be placed. The port count advances here on a last
       bit.
   * - 1
     - window update
     - Merge into the matching entry or allocate the reserved one. Grants of
       this clock are applied to the same entries. The done count of the port
       advances on a last bit.
   * - 2
     - ready flags
     - The new entry is visible. Its ready flags are formed from the entry and
       the barrier flags and registered.
   * - 3
     - pre-selection
     - Each slot picks one candidate from its pool and registers it.
   * - 4
     - grant
     - The slots settle the per-bank grant, the reply masks, the credits and
       the speculative barrier. Granted entries are updated in this clock.
   * - 5
     - issue register
     - ``issue_*`` outputs (grant + 1).
   * - 6
     - bank input register
     - after the request crossbar (grant + 2)
   * - 7
     - SRAM access
     - grant + 3
   * - 8
     - bank output register
     - grant + 4
   * - 9
     - return slot register
     - in ``dms_xbar_rsp`` (grant + 5)
   * - 10
     - reply register
     - grant + 6
   * - 11
     - egress FIFO storage
     - grant + 7

A read therefore reaches the egress FIFO 7 cclk cycles after its grant and 6
after the issue register, within the 8 cycles from issue that the requirements
allow. A read waits for its design cycle to close, and the closure shows in
the ready flags of cycle 2 after the cycle's last flit. Without bank conflicts
or credit waits, a read accepted in cycle 0 with the last flit of its cycle is
in the egress FIFO in cycle 11, provided that its cycle is A or A+1 by then
and, under the per-address order, that the entry of its address in A has no
write pending. An earlier read of the cycle waits for that flit.

The registered ready flags describe the entries as they stood one clock
earlier. An entry whose access was granted in the last clock is therefore
masked from pre-selection for one clock, until its own update shows in the
flags. The barrier flags can only open an access later than the entry state
allows, never earlier.

Insertion compare and bypass
----------------------------

Each of the four presented flits is compared with every entry that is valid,
not sealed and of the flit's cycle. The flit's cycle is its port's count, not
its stamp. The compare covers the full 12-bit address and the 2-bit tag.

An entry that the update stage allocates in the same clock is not yet visible
in the entry flops. The compare therefore also checks each flit against the
four flits in the update stage that allocate, and on a match it adopts their
reserved entry. A flit that matches an existing entry sees every earlier
change to it, because the entry flops are written at the end of the update
stage.

Two ports that present the same new address and cycle in one clock share one
entry. The lower-numbered port that can be placed allocates it and the others
merge into it. A flit that matches nothing and has no entry waits in its
ingress register, and ``in_take`` stays low.

The window accepts a flit only when all of these hold:

- ``order_valid`` is high and the start sequence has finished.
- The flit's cycle is A, A+1, A+2 or A+3.
- An access that needs a new entry has a reserved entry, and the room rule
  below allows it.

Empty flits and flits with the reserved opcode need no entry. The stamp check
and the counters are done on every accepted flit.

Entries
-------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - field
     - bits
     - contents
   * - valid
     - 1
     - entry in use
   * - tag
     - 2
     - low bits of the design cycle number
   * - address
     - 12
     - word address (bank in bits 3:0, row in bits 11:4)
   * - reply mask
     - 4
     - ports waiting for the read. A read is pending while it is not zero.
   * - write pending
     - 1
     - a kept write waits to issue
   * - writer
     - 2
     - port of the kept write
   * - write data
     - 64
     - data of the kept write
   * - sealed
     - 1
     - the entry belongs to the part of a split cycle before the split
   * - after
     - 1
     - with ``ADDRESS_ORDER`` only: the entry is linked to the entry of its
       address in the cycle before
   * - before
     - bits of an entry index (5 at 28 entries, 6 at 36 and 48)
     - with ``ADDRESS_ORDER`` only: index of that older entry

An entry frees when its cycle has closed, or it is sealed, and it has no read
or write pending. A sealed entry can therefore free before its cycle closes.

The write data of a kept write is written into the entry one clock after the
update stage, from a registered copy of the update stage's data. The entry's
write is not ready in that clock, so the scheduler never takes stale data.

Merging
~~~~~~~

A read sets its port's bit in the reply mask, and a read from a port already
in the mask adds nothing. Every read that joins an existing entry is counted
in READS_MERGED. An entry's read is granted only after its cycle has closed
or the entry has been sealed, and neither kind of entry takes more merges, so
every read of the address in the cycle (or in the part before a split) has
joined by then. The entry therefore reads the bank once, and the one reply
mask serves every port that read the address.

A write replaces the kept write when its port ranks earlier in the cycle's
priority order or is the same port. Writes from several ports to one entry in
one clock are resolved by rank among themselves and against the kept write.
Each write that is not kept at the end of the clock, including a kept write
that is replaced, is counted in WRITES_DROPPED.

The priority order of a cycle is latched from ``priority_order`` when the
first flit of that cycle is accepted, and the latch is released as the cycle is
passed, when A advances beyond it.

Allocation
----------

Allocation is reserved one clock ahead, so that the insertion compare only has
to test a registered flag. In every clock each port gets a candidate entry for
the next clock, taken as the lowest free entry of one pool. The pool of port p
is (p + r) modulo 4, where r advances by one every two clocks. Because the four
ports look at four different pools, their candidates never collide.

An entry is not offered as a candidate while it is valid, while it is being
allocated, or while it is the present candidate of a port that presents a
flit. An entry that frees in a clock is therefore never allocated in that
clock, and it can be offered from the clock after. When a pool holds a single
free entry it is offered every other clock, and the rotation lets every port
reach it within eight clocks.

Room for later cycles
~~~~~~~~~~~~~~~~~~~~~

While A is open, the cycles after A together hold at most ``ENTRIES``/3
entries (12 of 36). In general the cap applies to every cycle after the oldest
open cycle, so that when A is closed but still draining, A+1 may grow while
A+2 and A+3 together stay within the cap. This keeps the guarantee across the
step in which A+1 becomes A.

The room check uses a registered count. It holds the entries allocated to
capped cycles, plus one for each capped access presented in the clock before,
which covers the allocations still in the update stage. Port p then needs room
for p + 1 more entries, as if every lower port took one in the same clock. The
check can therefore hold back a later-cycle flit by up to seven entries below
the cap, when all four ports present capped accesses, but it never lets the cap
be exceeded. A cycle that has freed entries is closed
and never capped again, so the counts only grow while they are checked.

Largest design cycle
~~~~~~~~~~~~~~~~~~~~

Cycle A always has ``ENTRIES`` - ``ENTRIES``/3 entries available, so a design
cycle with up to that many distinct addresses never splits. At 36 entries
this is the limit of 24 addresses that :doc:`interface` states. :doc:`plan`
gives the figures for the other sizes and how the size was chosen.

Closure and start
-----------------

Each port keeps two counts: the cycle of its next flit (advanced in the
insertion compare) and the cycle it has finished (advanced in the update
stage). A cycle closes when the finished count of every port has passed it,
so every flit of the cycle has been written into the window first.

After reset the window waits until ``order_valid`` is high and every port
presents a flit. It takes the earliest of the four stamps, compared modulo
2\ :sup:`16`, as cycle A in the next clock, and loads each port's counts from
its own stamp in the clock after. Flits are accepted from the third clock.

Ordering
--------

The ready flags that the window gives to the scheduler apply these rules. A
rule that waits for a set of accesses to empty uses a registered flag, which is
safe because once a cycle has closed its pending sets only shrink.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - access
     - may be granted when
   * - read of A
     - A has closed and no sealed entry exists, or the entry is sealed
   * - write of A
     - its own read has issued, and either the entry is sealed or A has
       closed and no sealed entry exists
   * - read of A+1
     - A+1 has closed and every write of A has issued
   * - write of A+1
     - its own read has issued, A+1 has closed, and every read and write of A
       has issued
   * - any access of A+2 or A+3
     - never, until the cycle has become A+1

A read waits for its own cycle to close so that every read of its address in
the cycle shares one bank read. A write of A+1 waits for its own read because
that read must return the word from before A+1. A bank serves its accesses in
issue order, and the grant never gives one bank to two slots, so these rules
fix every outcome of the interface.

Speculation
~~~~~~~~~~~

The flags "every write of A has issued" and "every access of A has issued" are
registered, and the ready flags built from them are registered again. On their
own they would delay the first access of A+1 by four clocks after the last
access of A. To close that gap the window marks an A+1 read as ready once
A+1 has closed, and an A+1 write once A+1 has closed and its own read has
issued, but flags it speculative while the registered flag is still clear. The
scheduler may then pre-select it in the same round as the last accesses of A.

At grant, a speculative candidate wins only if all of these hold:

- No access of A that the rule waits for is pending outside the round's
  candidates. The window gives the scheduler one vector of the A entries with
  a read pending and one with a write pending for this check.
- Every candidate of A in the round that the rule waits for wins.
- It conflicts with no other eligible candidate of the round.

A speculative candidate never blocks a settled one. One that loses is picked
again later.

Per-address order
~~~~~~~~~~~~~~~~~

With ``ADDRESS_ORDER`` set, the two rows for A+1 in the table above are
replaced by the rows below, and no access is marked speculative. The rows for
A, A+2 and A+3 stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - access
     - may be granted when
   * - read of A+1
     - A+1 has closed, no sealed entry exists, and the linked entry of A, if
       any, has no write pending
   * - write of A+1
     - its own read has issued, A+1 has closed, no sealed entry exists, and
       the linked entry of A, if any, has no read and no write pending

The hazards of R1 and R2 in :doc:`design_review` concern one address: a write
of A+1 must not reach the bank before A's read or write of that address, and a
read of A+1 must not reach it before A's write of it. An access of A+1 to an
address that A does not hold therefore waits only for a closure. The read of
A+1 waits for A+1 to close, and so for A, which can bring a write of the
read's address until it closes. The wait for sealed entries covers a split of
A. A sealed entry can still hold the link of an entry of A+1, made before the
split or in its clock. That entry waits for every sealed entry anyway, and a
continuation entry of its address takes the link over through the second way
of making a link under Links.

Note that the accesses of A+1 to other addresses can take effect while A still
has accesses pending, and A+1 can even finish before A. The ports cannot tell
in normal operation, but a cclk or lclk reset can, because it clears the
window and keeps the memory. :doc:`interface` states the outcome under Memory
after a reset.

Links
^^^^^

An entry holds at most one link, to the entry of its address in the cycle just
before its own. The second of the two flits to allocate makes it, whichever
cycle that flit belongs to:

- A flit that allocates takes the link from the insertion compare: the valid,
  unsealed entry of its address whose tag is one less than its own, or the
  update stage's allocation of that address and cycle. The compare result is
  registered with the flit and applied in the update stage. If a flit of the
  older cycle allocates the older entry in the same update clock, the link
  goes to that entry.
- A flit that allocates also finds the entry of its address whose tag is one
  more than its own, in the entries or in the update stage. The update stage
  then points that newer entry's link at the new entry. This covers a port
  that runs behind and brings the older cycle's flit after the newer entry
  exists.

The tags of A and A+3 are one apart modulo 4, so the tag compare alone would
link an entry of A+3 with an entry of A of the same address. A flit of A
therefore takes no link to an older entry and a flit of A+3 none to a newer
one, since neither has that cycle in the window.

An allocation writes both link fields from its own compare, so a new entry
never keeps the link of the entry that held its index before, and the link of
a free entry is never read. A link from the compare is written only if its
older entry is still valid in the update clock. When the update stage points
an entry at a new older entry (the second way above) in the clock in which its
old link is dropped, the new link is kept.

A link is dropped in the clock after its older entry frees. An entry that
frees at the end of clock g is offered as a candidate in g + 2, taken by a
compare in that clock and valid again from g + 4, while its links are cleared
at the end of g + 1. The link is therefore gone before the entry can hold
another address. A link of an entry of A+2 or A+3 points at the cycle before
it, and once the entry's cycle has become A+1 it is the link that the rule
needs. Each link costs the entry one flop and an entry index (6 flops at 28
entries, 7 at 36), and the ready flags select the older entry's pending flags
through the index.
In every testbench run with the rule, an assertion in the window checks in
each clock that a link of a valid entry to a valid entry names the entry of
the same address and the cycle before.

Cycle A advances by at most one every second clock. When A+1 has finished
before A, it becomes A when A finishes and is passed two clocks later at the
earliest.
The cap on later cycles counts the entries of A+1 only while A is open, those
of A+2 only while A+1 is open and those of A+3 only while A+2 is open.

The insertion compare, the registered ready flags and the grant are otherwise
unchanged, so the flags still describe the entries one clock earlier and can
only open an access later than the entry state allows.

Update and grant in one clock
-----------------------------

The update stage and the grant can touch one entry in the same clock. The
update applies the grant first:

- A read grant clears the reply mask. No read joins the entry in that clock
  or later, because a read is granted only once its cycle has closed or its
  entry is sealed, and neither takes merges. The reply mask that the
  scheduler pre-selected is therefore the entry's whole mask. An assertion in
  the window checks each read grant against this rule.
- A write grant clears write pending. No write can merge in the same clock,
  because a write is only ready once its entry takes no more merges.
- An entry whose last access is granted frees at the end of the clock and is
  not allocated in that clock.

Split
-----

When a flit of A needs a new entry, has none, the window is full (no entry is
free or being allocated) and no sealed entry exists, the window splits A and
counts one in SPLITS. The flit itself waits.

In the next clock every entry of A, including those allocated in that clock,
is sealed, and flits of A compared in that clock ignore all entries of A. From
then on:

- Sealed entries take no more merges. Their reads issue at once, and their
  writes issue once their own read has issued, without waiting for A to
  close.
- Later flits of A form a continuation in new entries as sealed entries free.
- A read or write of the continuation waits until every sealed entry has
  issued and freed. The read then sees the writes before the split, and a
  write after the split is kept over one before it.
- A second split waits until no sealed entry remains.

The continuation's writes wait for the sealed entries as well as its reads.
Without that, a continuation write could reach a bank before a sealed read or
write of the same address that is waiting for egress credit.

Scheduler
---------

Pre-selection
~~~~~~~~~~~~~

Each slot looks at the entries of its pool that have a ready read whose every
reply port has a credit, or a ready write. It skips its present candidate, so
that a candidate that is being granted is never picked twice. Among the rest
it takes the lowest entry of cycle A if there is one, else the lowest entry.
The preference for cycle A uses the entries as they stood one clock earlier,
like the ready flags, and only changes the order in which ready entries are
picked.
It registers the entry index, the access kind, the speculative and cycle A
flags, the address, the reply mask, the write data and the cycle number.

Grant
~~~~~

The grant uses only registered candidates. Two candidates conflict when they
address one bank, or when both are reads and their reply masks share a port.
Priority among the slots rotates by one every clock. A settled candidate wins
if its credits hold and no eligible settled candidate ahead of it conflicts
with it, whether or not that one wins. This keeps the grant to one level of
conflict logic at the cost of an occasional lost slot.

The scheduler returns one grant bit per entry for reads and for writes, and the
granted reply mask of each slot. An entry is only ever served by its own slot,
so the window selects the mask by the entry index modulo 4.

Credits
~~~~~~~

The scheduler counts the replies granted to each port (mod 32). The credits
of port p are 16 - (granted - ``egress_read_count[p]``) mod 32. A read is
granted only if every port in its mask has at least one credit, and the reads
granted in one clock have disjoint masks, so a port gets at most one reply per
cclk cycle. The credit flag of each port is registered and already counts the
grant of the clock in which it is computed, so all 16 entries of the egress
FIFO can be used. The read count it compares with is one clock old, which can
only make it more conservative.

Issue outputs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - contents
   * - ``issue_valid``
     - the slot's candidate was granted
   * - ``issue_write``
     - write access
   * - ``issue_bank``, ``issue_row``
     - address bits 3:0 and 11:4
   * - ``issue_wdata``
     - kept write data
   * - ``issue_mask``
     - reply ports of a read, zero for a write
   * - ``issue_addr``
     - word address
   * - ``issue_cycle``
     - the window's count of the design cycle, carried by the replies
   * - ``issue_select``
     - one flag per slot and bank, set when the slot was granted that bank
   * - ``issue_bank_valid``, ``issue_bank_write``
     - per bank, an access and a write were granted to it

The bank decode is made in the grant cycle and registered with the issue
fields, so the request crossbar takes each bank's enables straight from a flop
and merges the row and write data with an AND-OR of four registered selects.
No address decode then lies on the wire from the centre to the bank input
registers. The crossbar asserts that the selects match ``issue_valid`` and
``issue_bank``.

Signals between window and scheduler
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - signal
     - width
     - meaning
   * - ``entry_addr``
     - 12 each
     - entry address
   * - ``entry_read_ready``
     - 1 each
     - read may be granted (possibly speculative)
   * - ``entry_write_ready``
     - 1 each
     - write may be granted (possibly speculative)
   * - ``entry_speculative``
     - 1 each
     - the ready access of A+1 is conditional on the round's grants
   * - ``entry_oldest_read``
     - 1 each
     - entry of cycle A with a read pending
   * - ``entry_oldest_write``
     - 1 each
     - entry of cycle A with a write pending
   * - ``entry_reply_mask``
     - 4 each
     - ports waiting for the read
   * - ``entry_tag``
     - 2 each
     - low bits of the entry's cycle
   * - ``entry_wdata``
     - 64 each
     - kept write data
   * - ``oldest_cycle``
     - 16
     - cycle number of A, from which the scheduler forms each candidate's cycle
       number
   * - ``grant_read``, ``grant_write``
     - 1 each
     - grant of this clock
   * - ``grant_mask``
     - 4 per slot
     - reply mask granted by the slot

Event outputs
-------------

The window and scheduler give per-clock counts to the APB counters. Each is
registered. A count appears one clock after the stage that causes it, except
``event_cycles_closed``, which appears two clocks after the update stage that
closes the cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - output
     - range
     - counts
   * - ``event_reads_merged``
     - 0 to 4
     - accepted reads that did not allocate an entry
   * - ``event_writes_dropped``
     - 0 to 4
     - writes not kept, and kept writes replaced
   * - ``event_stamp_mismatch``
     - 0 to 4
     - accepted flits whose stamp differs from their port's count
   * - ``event_bad_opcode``
     - 0 to 4
     - accepted flits with the reserved opcode
   * - ``event_split``
     - 0 or 1
     - splits
   * - ``event_cycles_closed``
     - 0 or 1
     - design cycles closed
   * - ``event_reads_issued``
     - 0 to 4
     - bank reads granted
   * - ``event_writes_issued``
     - 0 to 4
     - bank writes granted
