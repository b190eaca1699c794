Interface
=========

The home node presents four link ports, an APB3 register port, clocks,
resets and test inputs. The link controller sends each port's reads and writes
as request flits, grouped into design cycles, and receives read data as reply
flits. This page gives every rule that you can observe at the ports and
registers. Rules that hold only inside the block are in :doc:`window`.

Ports
-----

K is the link port number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``linkK_req_valid``
     - in
     - 1
     - lclk
     - request flit present
   * - ``linkK_req_flit``
     - in
     - 128
     - lclk
     - request flit
   * - ``linkK_req_ready``
     - out
     - 1
     - lclk
     - the port accepts a flit
   * - ``linkK_rsp_valid``
     - out
     - 1
     - lclk
     - reply flit present
   * - ``linkK_rsp_flit``
     - out
     - 128
     - lclk
     - reply flit
   * - ``linkK_rsp_ready``
     - in
     - 1
     - lclk
     - the link controller accepts a reply
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete, low only around a pclk reset (see Resets)
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error response
   * - ``cclk``
     - in
     - 1
     -
     - core clock, 1.05 GHz
   * - ``lclk``
     - in
     - 1
     -
     - link clock, 1.0 GHz, asynchronous to cclk
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous
   * - ``tck``
     - in
     - 1
     -
     - scan clock, 100 MHz
   * - ``cclk_rst_n``, ``lclk_rst_n``, ``pclk_rst_n``
     - in
     - 1
     - async
     - active-low resets, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_en``
     - in
     - 1
     - tck
     - scan shift enable
   * - ``scan_in``
     - in
     - 17
     - tck
     - scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - tck
     - scan chain outputs

Link transfers
--------------

A flit is transferred on a rising edge of lclk at which valid and ready are
both high. The rules below apply to each port on its own, for requests and
replies alike.

- ``linkK_req_ready`` does not depend on ``linkK_req_valid`` in the same
  cycle. The block accepts any flit that is valid while ready is high and
  places no rule on valid or the flit between transfers.
- ``linkK_req_ready`` goes low when the port's ingress FIFO of 64 flits holds
  more than 61, while a cclk or lclk reset is in force, and after such a reset
  until the priority order has reached the cclk side. A pclk reset alone does
  not lower it. The FIFO count is seen in lclk through the read pointer's
  synchroniser, so ready can stay low for a few cycles after the FIFO drains.
- Once ``linkK_rsp_valid`` is high, it stays high and ``linkK_rsp_flit`` stays
  unchanged until the transfer. The only exception is a cclk or lclk reset,
  which lowers ``linkK_rsp_valid`` on an lclk edge and discards the reply.
- ``linkK_rsp_ready`` can be low for any time. Up to 16 replies wait in the
  port's egress FIFO, and reads for that port are then held back. A design
  cycle finishes only when its reads are answered, so a port whose reply
  ready stays low stalls every port after a while.

Flits
-----

.. list-table:: Request flit
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - contents
   * - [1:0]
     - opcode
     - 0 empty, 1 read, 2 write, 3 reserved
   * - [2]
     - last
     - last flit of the port's design cycle
   * - [15:3]
     - reserved
     - ignored
   * - [31:16]
     - stamp
     - design cycle of the flit
   * - [43:32]
     - address
     - word address (bank address[3:0], row address[11:4])
   * - [63:44]
     - reserved
     - ignored
   * - [127:64]
     - data
     - write data, ignored unless the opcode is write

.. list-table:: Reply flit
   :header-rows: 1
   :widths: 16 22 62

   * - bits
     - field
     - contents
   * - [1:0]
     - opcode
     - 1
   * - [15:2]
     - zero
     - 0
   * - [31:16]
     - cycle
     - design cycle of the read, as counted by the block
   * - [43:32]
     - address
     - word address of the read
   * - [63:44]
     - zero
     - 0
   * - [127:64]
     - data
     - read data

An empty flit carries no access. With the last bit set it closes the port's
design cycle, and with the last bit clear it has no effect beyond the stamp
check. A flit with the reserved opcode is treated as empty and counted in
BAD_OPCODE. Writes are posted and get no reply.

Design cycles
-------------

Each port sends the flits of one design cycle, then those of the next, and
sets the last bit on the final flit of each cycle. A port with nothing to do in
a cycle sends an empty flit with the last bit set. A design cycle closes only
when all four ports have closed it, so every port must close every cycle.

A reply of cycle n is sent only after every port has closed n, that is, after
the flit of n with the last bit has been accepted on all four ports. The one
exception is the part of a cycle before a split (see Capacity and splits). The
link controller must therefore never hold back a flit of cycle n, the flit
with the last bit included, until it has a reply of cycle n. Nor may it limit
a port's outstanding reads of one cycle so that the port waits for a reply of
that cycle before it sends the rest of the cycle. A port that waits in either
way stalls the block for good, because the block waits for the flit and the
cycle never closes.

The block keeps a cycle count for each port. The count advances by one after
each flit with the last bit set, and it decides the design cycle of every flit.
A flit whose stamp differs from its port's count is counted in STAMP_MISMATCH
and is served in the cycle of the count. The cycle field of a reply is the
count, which equals the stamp in steady state. Stamps and counts are 16 bits
and wrap. Stamp a is earlier than stamp b when (b - a) mod 2\ :sup:`16` lies
in 1 to 32,767.

The block holds the oldest unfinished cycle (A) and the three after it. Flits
of later cycles wait in their port's ingress FIFO. A port that runs ahead of the
others fills its own FIFO and then sees ready low, without stalling the other
ports.

Start after reset
~~~~~~~~~~~~~~~~~

After a cclk or lclk reset the block waits until every port has presented its
first flit. Cycle A is then the earliest of the four first stamps. A port whose
first stamp S is later than A counts as having closed every cycle from A to
S - 1, and its count starts at S. The first flit of a port is therefore never
a stamp mismatch, and from then on each port's count advances on its last bits
as above. The four first stamps must lie within 32,767 of each other. A flit
accepted in the first lclk cycle after ready rises is served as a first flit.

Reads
-----

A read returns the word as it stood before its design cycle, with every kept
write of earlier cycles and none of its own cycle. Its reply comes only once
the cycle has closed (see Design cycles). Each port gets exactly one reply for
each address that it reads in a design cycle, however many reads of that
address it sends, or one from each part of a cycle that splits (see Capacity
and splits). When several ports read one address in a cycle, each of them gets
its own reply flit with the same data. The block reads the bank once
for all the reads of one address in one design cycle, whatever their arrival
order, unless the cycle splits (see Capacity and splits). A word that has
never been written since power-up reads as undefined data.

Writes
------

Of the writes to one address in one design cycle, one is kept and the others
are dropped and counted in WRITES_DROPPED. The rules are:

- Between writes of different ports, the port ranked earlier in the priority
  order in force for that cycle wins.
- Between two writes of one port, the later one wins.
- The kept write is seen by every read of a later design cycle.

The priority order in force for a design cycle is the order that the cclk side
holds when the first flit of that cycle enters the window. Every design cycle
uses one order for all its writes. After you write PRIORITY, STATUS[0] reads 0
until the new order has reached the cclk side and then reads 1. Every design
cycle whose flits are all accepted after you have read STATUS[0] as 1 uses the
new order. A cycle that opened before the PRIORITY write uses the old order,
and a cycle that opens while the order is in transit can use either.

Design cycles in order
----------------------

In normal operation the design cycles take effect in order. A read of cycle
n + 1 sees the kept writes of cycle n and of every earlier cycle. A read of
cycle n never sees a write of cycle n + 1, however late the read is served.

Inside the block the order is kept for each address (:doc:`window`,
Per-address order). A read of cycle n + 1 waits for cycle n + 1 to close,
and so for cycle n, and for cycle n's write of its address. A write of cycle
n + 1 waits for cycle n + 1 to close, for its own read, and for cycle n's read
and write of its address. After a split of cycle n, every access of cycle
n + 1 also waits for the accesses of cycle n from before the split, at every
address. An access of cycle n + 1 does not wait for cycle n's accesses to
other addresses. The ports cannot tell this
from a whole-cycle order while the block runs. It shows only after a cclk or
lclk reset in mid-traffic, as given below.

Memory after a reset
--------------------

A cclk or lclk reset clears the window and the FIFOs and keeps the memory (see
Resets). A write counts as written when it has reached its bank. The registers
between the scheduler and the banks are cleared too, so a write granted in the
last few cclk cycles before the cclk datapath is reset can be lost. Let n\ :sub:`0` be the oldest design cycle that has
a kept write not yet written when the cclk datapath is reset. Each word then
holds the value that results from all its kept writes of the cycles before
n\ :sub:`0`, followed by some of its kept writes of the cycles from
n\ :sub:`0` on, always the earliest ones in cycle order. Within a cycle that
split, the writes from before the split come before those after it, so a word
can hold a write from before the split that the write after it would have
replaced. When no kept write is waiting, every word holds its last kept write.

It follows that, until the next write reaches it, a word never holds an older
cycle's value once a newer one has been written. Words of different addresses
can stop at different cycles, so the memory can hold the write of cycle n + 1
to one address while the write of cycle n to another address is lost.

A reply tells you which writes have been written. When you have received a reply
of cycle m (its cycle field), every kept write of cycle m - 2 and of every
earlier cycle has been written to its bank, and a write of the same word in a
later cycle may since have replaced it. The figure 2 follows from the window's
rules. A read of cycle m is granted only while cycle m - 1 or m is the window's
oldest cycle A, so every access of cycle m - 2 has been granted before it, and a
granted write reaches its bank at least four cclk cycles before a read granted
in the same clock reaches the egress FIFO. Cycle m - 1 gives no such proof,
because a read of m waits only for the closures of m - 1 and m and for the
write of its own address. For the word that it read, the reply of m also
proves the writes of cycle m - 1 and earlier.

Under the whole-cycle order (``WINDOW_ADDRESS_ORDER`` 0) every word stops at one
cut: every kept write of the cycles before some cycle n\ :sub:`0`, some of the
kept writes of n\ :sub:`0`, and none of later cycles. A reply of cycle m then
proves the writes of cycle m - 1 and earlier.

Replay after a reset
~~~~~~~~~~~~~~~~~~~~

A flit is accepted when it is transferred at the port (see Link transfers).
Flits accepted before a reset can be lost, so after a cclk or lclk reset the
link controller must replay, in cycle order, the writes of every cycle after
m - 2, where m is the newest cycle of which a reply was received. Send each
replayed cycle as a design cycle of its own, with its original ports and last
bits, because two cycles merged into one would let the port ranks pick the kept
write instead of the cycle order. The replay then restores every word to the
value that the design cycles define, provided that each replayed cycle runs
under the priority order that it used before the reset. A PRIORITY write, or a
pclk reset, whose new order takes effect within the replayed cycles makes their
outcome that of the new order, so replay from the cycle before the order
changed if you need the earlier outcome.

Replies that were waiting in the egress FIFOs are lost in the reset, and a read
cannot in general be sent again. A read of cycle k to a word X that is sent
again returns the value that the design cycles define only if no write to X of
cycle k or later was accepted before the reset, and only once the replayed
writes of the cycles before k have been sent. Otherwise take the value from your
own record of the writes, or treat the read as lost. The same holds under a
whole-cycle order.

Writes get no reply, so the replay point moves only with reads. If you need a
bounded record of the writes, send at least one read in every N design cycles
(any address serves), and keep the writes of the cycles after the newest such
reply less 2.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two or more ports read one address in one cycle
     - each port gets one reply with the word from before the cycle, from one
       bank read unless the cycle splits, and the order of the replies between
       ports is free
   * - one port reads one address more than once in one cycle
     - one reply, or one from each part of a cycle that splits
   * - read and write of one address in one cycle, from any ports, in any
       arrival order
     - the read returns the word from before the cycle, and the kept write is
       seen from the next cycle
   * - two writes of one address in one cycle from different ports
     - the earlier-ranked port's data is kept
   * - two writes of one address in one cycle from one port
     - the later write's data is kept
   * - write of cycle n and read of cycle n + 1 to one address
     - the read returns the kept write of cycle n
   * - read of cycle n and write of cycle n + 1 to one address
     - the read returns the word from before cycle n
   * - replies on one port
     - order free, across design cycles too. A reply is matched to its read by
       its cycle and address fields, and a port gets at most one reply per
       lclk cycle
   * - accesses to one bank
     - served one per cclk cycle in issue order, with order and latency free
       and the outcome fixed by the rules above
   * - PRIORITY written during traffic
     - each design cycle uses the old or the new order for all its writes, as
       given under Writes
   * - SNAPSHOT written during traffic
     - every counter is copied as it stood at one cclk edge
   * - writes of one address before and after a split of its cycle
     - the write after the split is kept (see below)

Capacity and splits
-------------------

A design cycle of up to 24 distinct addresses never splits. This is the
design-cycle limit of the block, with ``WINDOW_ENTRIES`` at its default of 36.
A larger cycle can split when it needs a window entry and none is free. Whether
a cycle of 25 to 36 distinct addresses splits depends on how many entries the
later cycles hold at that moment, and a cycle of more than 36 always splits.
Each split is counted in SPLITS, and a cycle can split more than once.

At a split, the cycle's accesses that have entered the window so far complete
as usual. Their reads return the word from before the cycle and their kept
writes are written. The accesses of the cycle after the split behave as if
they formed a cycle of their own that follows directly:

- A read after the split returns the word with the writes of that cycle that
  came before the split.
- A port that reads an address before and after the split gets one reply from
  each part.
- Writes after the split follow the usual rules among themselves. When an
  address is written both before and after the split, the write after the
  split is kept, whatever the ranks of the ports.

The split point depends on timing inside the block and is visible only
through SPLITS. To check exact results, keep every design cycle within the
design-cycle limit.

Registers
---------

The APB3 port has 12-bit byte addresses with word-aligned registers.
``apb_paddr[1:0]`` is ignored. Out of reset every transfer completes without
wait states, and ``apb_pready`` is low only around a pclk reset, as given under
Resets. ``apb_pslverr`` is set in the completing cycle of a transfer to an
unmapped address (0x030 to 0xFFC) and of a PRIORITY write that is not a
permutation. Reads of unmapped addresses and of SNAPSHOT return 0, and writes
to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x444D_5301
     - block identifier
   * - 0x004
     - PRIORITY
     - RW
     - 0x0000_00E4
     - [1:0] port of rank 0 (highest), [3:2] rank 1, [5:4] rank 2, [7:6]
       rank 3, with [31:8] read as 0. Bits [31:8] of a write are ignored. A
       write whose bits [7:0] are not a permutation of the four ports gets
       pslverr and is ignored
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] PRIORITY loaded in cclk with no transfer pending, [1] cclk datapath
       out of reset, [2] lclk datapath out of reset, [3] snapshot busy
   * - 0x00C
     - SNAPSHOT
     - WO
     -
     - write 1 to bit 0 to copy every counter into the snapshot registers
   * - 0x010
     - READS_ISSUED
     - RO
     - 0
     - bank reads issued
   * - 0x014
     - WRITES_ISSUED
     - RO
     - 0
     - bank writes issued
   * - 0x018
     - READS_MERGED
     - RO
     - 0
     - reads that joined an existing entry or added nothing
   * - 0x01C
     - WRITES_DROPPED
     - RO
     - 0
     - writes that lost to a higher-ranked or a later write
   * - 0x020
     - STAMP_MISMATCH
     - RO
     - 0
     - flits whose stamp differs from their port's count
   * - 0x024
     - SPLITS
     - RO
     - 0
     - design cycles split for lack of an entry
   * - 0x028
     - CYCLES_CLOSED
     - RO
     - 0
     - design cycles closed
   * - 0x02C
     - BAD_OPCODE
     - RO
     - 0
     - flits with the reserved opcode

STATUS reads 0x7 when all three domains are out of reset, the order is loaded
and no snapshot is in progress. Its bits [31:4] read as 0.

The counters are 32 bits wide, wrap, and count in cclk. Several events of one
kind in one cclk cycle all count. They are cleared by a cclk or lclk reset
only. The counter registers read over APB show the last snapshot. A write of 1
to SNAPSHOT sets STATUS[3] until every counter has been copied, and you read
the counters after STATUS[3] has returned to 0. A SNAPSHOT write while
STATUS[3] is 1 is ignored. A pclk reset clears the snapshot registers but not
the counters. The outcome of a snapshot that overlaps a cclk or lclk reset is
given in :doc:`resets`.

For a load whose design cycles stay within the design-cycle limit,
WRITES_ISSUED equals the number of addresses written per cycle, summed over
the cycles, and WRITES_DROPPED is the number of writes less WRITES_ISSUED.
STAMP_MISMATCH, CYCLES_CLOSED and BAD_OPCODE are exact for any load. On the
same load, READS_ISSUED equals the number of distinct addresses read per
cycle, summed over the cycles, whatever the arrival order. READS_MERGED is the
number of read flits less READS_ISSUED when no address is both read and
written in one cycle. Otherwise a read that joins the entry of a write is
counted in READS_MERGED as well, which depends on the arrival order, and
READS_ISSUED plus READS_MERGED is at least the number of read flits. A cycle
that splits reads each address once in each part that reads it, so on any
load READS_ISSUED lies between the number of distinct addresses read per
cycle, summed over the cycles, and the number of read flits.

Resets
------

Each reset pin is active low and asserted asynchronously. Inside the block it
is synchronised, so it takes effect on clock edges a few cycles after the pin
falls. All clocks must run while a reset is in force. The minimum length of
each reset, and the cycle counts of the sequences below, are given in
:doc:`resets`.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect at the ports
   * - ``cclk_rst_n`` or ``lclk_rst_n`` alone
     - ``linkK_req_ready`` and ``linkK_rsp_valid`` fall on an lclk edge on
       every port, and only then are the datapaths reset, cclk first and then
       lclk. Flits in the ingress FIFOs and the window, and replies in the
       egress FIFOs, are lost. A write is either written in full or lost. The
       counters are cleared, the port counts restart as under Start after
       reset, and the cclk side asks for the priority order again. The memory
       contents and the APB registers are kept. On release the lclk datapath
       leaves reset first and the cclk datapath follows. Ready rises when both
       are out of reset and the order has been loaded again
   * - ``pclk_rst_n`` alone
     - the APB registers and snapshot registers return to their reset values,
       and the order (0xE4 after the reset) is sent to the cclk side again,
       taking effect as a PRIORITY write does. Link traffic, the counters and
       the cclk side are not affected. ``apb_pready`` is 0 at every rising
       pclk edge from the third after the pin falls until the APB logic is out
       of reset. A transfer that completes on the first or second edge after
       the pin falls is served as usual, and the reset then returns the
       registers to their reset values. A transfer that is in its access phase
       later waits, and completes and takes effect after the reset. Counting
       the first rising pclk edge after the release as edge 1, ``apb_pready``
       rises after edge 5, so a transfer completes on edge 6 at the earliest,
       or on edge 7 when the release meets edge 1 within the synchroniser's
       recovery time
   * - all together
     - as for cclk and lclk, with the APB registers at their reset values and
       the APB port as for ``pclk_rst_n`` alone

No link port accepts a transfer while the datapath behind it is in reset. A
flit accepted before ready falls can be lost in the reset.

Test inputs
-----------

``test_mode`` is static. It is 0 in functional operation and 1 in the shift
and capture modes. It changes only while no functional traffic is running,
with scan_en high and tck held low, as the tester rules of :doc:`clocking`
require. In test mode every synchronised reset is held inactive, so after test
mode you apply all three resets before functional traffic. ``scan_en`` must be
0 in functional operation. In test mode it selects shift (1) or capture (0).

The 17 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on the
rising edge of tck. Each chain lies within one clock domain and holds at most
1,200 flops. The chains are stitched in the layout, so ``scan_out`` is driven
low in the RTL. The capture pulse sequence and the tester rules are in
:doc:`clocking`.
