Dunkery-DMS home node
=====================

The home node serves one 32 KiB slice of design memory to the link controller
of the emulation interconnect chip, which carries eight of them. Four link ports
bring reads and writes, each stamped with the design cycle of the emulated
design. A request window gathers each design cycle, merges the reads of one
address into one bank read with a multicast reply, and keeps only the
highest-priority write of each address. A scheduler issues up to four accesses
per clock through a 4x16 crossbar into 16 single-port banks, and the read data
returns through a 16x4 crossbar to four reply builders. Reads see the contents
from before the design cycle, and the cycle's writes then commit. An APB3 port
sets the port priority order and reads the counters.

The block is one level, ``dms_home``, implemented flat in ASAP7 inside an
L-shaped outline around the link controller. Everything seen at its ports and
registers is specified in :doc:`interface`. The window and scheduler rules are
detailed in :doc:`window`, the resets in :doc:`resets` and the clock
controllers and test clocking in :doc:`clocking`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - clock
     - period
     - source
     - contents
   * - ``cclk``
     - 0.952 ns (1.05 GHz)
     - core PLL
     - window, scheduler, crossbars, banks, reply builders, read side of the
       ingress FIFOs, write side of the egress FIFOs, counters, priority
       shadow
   * - ``lclk``
     - 1.000 ns
     - link PLL, asynchronous to cclk
     - port registers, write side of the ingress FIFOs, read side and output
       register of the egress FIFOs
   * - ``pclk``
     - 10 ns
     - asynchronous
     - APB registers and counter snapshot
   * - ``tck``
     - 10 ns
     - tester
     - scan shift of every flop, slow input of both clock controllers, pclk
       domain in test mode

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - test_mode 0, scan_en 0
     - cclk, lclk and pclk, with crossings bounded by ``set_max_delay``
   * - ``shift``
     - test_mode 1, scan_en 1
     - tck through both clock controllers and the pclk test mux to every flop
   * - ``capture``
     - test_mode 1, scan_en 0
     - cclk and lclk at full rate through their controllers, each domain
       reported on its own, and tck for the pclk domain
   * - ``scan_switch``
     - test_mode 1, scan_en free
     - as in ``capture``, with every path from the scan_en pin bounded to
       0.7 ns for the switch between shift and capture (:doc:`clocking`)

Each fast clock passes through its own clock controller (``dms_occ``). In
functional mode it passes the PLL clock. In test mode it passes tck while
scan_en is high, and when scan_en falls it passes exactly one launch and one
capture pulse of the fast clock. Its tck gate opens again only when scan_en
rises, so the tck pulse that captures the pclk domain never reaches a cclk or
lclk flop. The pclk domain takes tck through a static clock mux under
test_mode. :doc:`clocking` gives the pulse sequence and the tester rules.

Every crossing between cclk, lclk and pclk is bounded by
``set_max_delay -ignore_clock_latency`` of one cclk period (0.952 ns), with the
hold check cut. The skew of every Gray pointer bus is reported in every mode
against the same period.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - ingress and egress FIFO pointers
     - Gray code into two-flop synchronisers
   * - ingress macro read data, egress FIFO words
     - held data, qualified by the synchronised pointer
   * - priority order, pclk to cclk
     - request and acknowledge handshake into a cclk shadow register
   * - counters, cclk to pclk
     - handshaked snapshot into pclk registers
   * - resets and reset status
     - reset synchronisers followed by two plain flops, and synchronised
       status (see :doc:`resets`)

Units
-----

SRAMs, clock gates, clock muxes and synchronisers are instantiated only behind
the wrappers ``dms_bank_ram``, ``dms_fifo_ram``, ``dms_clock_gate``,
``dms_clock_or``, ``dms_clock_mux``, ``dms_sync`` and ``dms_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - count
     - function
   * - ``dms_ingress``
     - 4
     - lclk port register and a two-clock FIFO of 64 flits in two
       ``fakeregfile_64x64`` macros (flit[63:0] in the low macro,
       flit[127:64] in the high one) with Gray pointers, read and decoded
       in cclk
   * - ``dms_window``
     - 1
     - request window of ``WINDOW_ENTRIES`` entries (36) in flops, holding up to
       four design cycles, with four insertions per clock, each compared with
       every entry, and a link from each entry to the entry of its address in
       the cycle before
   * - ``dms_scheduler``
     - 1
     - four issue slots with a pre-selection stage, the per-bank grant among
       the slots in one cycle, reply-port and credit rules, and speculative
       pre-selection across the cycle barrier
   * - ``dms_xbar_req``
     - 1
     - 4x16 crossbar from the issue registers to the bank input registers
   * - ``dms_bank``
     - 16
     - ``fakeram_256x64`` behind ``dms_bank_ram``, with input and output
       registers beside its pins
   * - ``dms_xbar_rsp``
     - 1
     - 16x4 crossbar from the bank output registers to the return slots
   * - ``dms_reply``
     - 4
     - builds the reply flit and writes it into the egress FIFO
   * - ``dms_egress``
     - 4
     - two-clock flop FIFO of 16 reply flits, cclk write, lclk read, Gray
       pointers and a registered lclk output
   * - ``dms_apb``
     - 1
     - APB3 register file, priority handshake, counters and snapshot
   * - ``dms_reset``
     - 1
     - reset synchronisers, reset sequencing and the port gate
   * - ``dms_occ``
     - 2
     - clock controllers for cclk and lclk

The banks are interleaved on the low word-address bits, as in the banked
memories of the evaluation models in *Micro-vectorprocessor Architectures*
(section 4, evaluation method). Bank is address[3:0] and row is
address[11:4], so consecutive words fall in different banks and a stream of
sequential addresses keeps all four slots busy.

Pipeline
--------

A request is written into its ingress FIFO in lclk and read out in cclk. The
cclk front end takes three cycles from the FIFO read:

1. The FIFO read data is registered and decoded.
2. The four requests are compared with each other and with every window entry.
   The compare also sees the entries that the previous clock's update is
   writing, so back-to-back requests to one address merge.
3. The window is updated, merging into a matching entry or allocating a free
   one.

In the next cycle the window registers the entry's ready flags. The scheduler
then pre-selects one candidate entry for each slot, registers it, and grants
in the next cycle. From grant the read path is fixed:

.. list-table::
   :header-rows: 1
   :widths: 10 42 48

   * - cycle
     - stage
     - place
   * - -1
     - pre-selection, one candidate per slot, registered
     - centre
   * - 0
     - grant among the four slots per bank, reply masks and credits
     - centre
   * - 1
     - issue register, then request crossbar and wire to the bank
     - centre to bank channel
   * - 2
     - bank input register
     - bank channel
   * - 3
     - SRAM access
     - bank
   * - 4
     - bank output register
     - bank channel
   * - 5
     - return slot register, after the return crossbar
     - centre
   * - 6
     - reply register
     - beside the reply port
   * - 7
     - egress FIFO write
     - beside the reply port

A read is in the egress FIFO 7 cclk cycles after its grant and 6 after its
issue register, within the 8 cycles from issue that the emulator's
design-cycle schedule allows. Up to two more register stages can be added for
wire delay across the L without breaking that limit, but see the credit loop
below before you add one. A candidate whose entry was granted or changed
between pre-selection and grant is dropped in the grant cycle, so a stale
candidate never wins a bank. A read waits for its design cycle to close.
Counted from the clock in which the window accepts the last flit of the
cycle, a read of that cycle without a bank conflict or a credit wait is in the
egress FIFO 11 cclk cycles later (compare, update, ready flags,
pre-selection, grant and the seven stages after it), provided that its cycle
is A or A+1 by then and, under the per-address order, that the entry of its
address in A has no write pending.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 18 38

   * - macro
     - count
     - size (um)
     - clocks
     - use
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - cclk
     - one bank each, single port, pins on one long edge on M4
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - write lclk, read cclk
     - ingress FIFOs, two per port, 1R1W

The kit's behavioural model of the register file has the wrong ports, so the
testbench uses its own models written from the LEF pins. The bank macro has a
typical view only, so its timing is derated by 10% and every figure that
depends on it is an estimate. The macros are placed in R0 or MY only, which
keeps their pins on M4 along a vertical edge. The window, the egress FIFOs and
every pipeline register are flops.

Derivations
-----------

Window capacity
~~~~~~~~~~~~~~~

The window holds the oldest unfinished design cycle A and the three after it.
The cycles after the oldest open cycle together hold at most
``WINDOW_ENTRIES``/3 entries, so cycle A always has the other two thirds.
While A is open these are A+1, A+2 and A+3. The cap still
applies to A+2 and A+3 while a closed A drains, so A+1 keeps its two thirds
when it becomes A (finding 1 in :doc:`protocol_models`). Only A and A+1 issue
accesses. A+1 lets the scheduler work on the next cycle while A finishes, and
A+2 and A+3 take the flits that arrive meanwhile, as derived under
Throughput.

With the 36 entries built, later cycles hold at most 12 entries while A is
open, so cycle A always has 24. That is the design-cycle limit that
:doc:`interface` states with its split rules.

Each entry holds 94 flops (valid 1, cycle tag 2, address 12, reply mask 4,
write pending 1, writer port 2, write data 64, sealed 1, and the link of 1
flop and a 6-bit entry index), and its address is compared with all four
incoming requests every clock. At 36 entries the window holds 3,384 entry
flops and 144 address comparators. The 2-bit tag tells the four cycles apart.

Window size
~~~~~~~~~~~

Every entry costs 94 flops and four address comparators on the insertion
compare, whose fan-out to every entry is a known timing risk, so
``WINDOW_ENTRIES`` is the smallest size that sustains the throughput target.
The size moves in steps of four, because the entries form four pools, one per
issue slot, and the throughput was measured at each size.

The figures below are requests accepted per lclk cycle in RTL simulation,
sustained over 4,000 lclk cycles after 3,000 cycles of warm-up, on
conflict-free streams: four ports with one request each per lclk cycle, and
design cycles of 16 distinct addresses in 16 banks. All-read, all-write and
mixed streams give the same figure at each size, because a read waits for its
cycle to close as a write does. At 16 and 20 entries the design cycles split.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``WINDOW_ENTRIES``
     - later cycles at most
     - cycle that never splits
     - requests per lclk cycle
   * - 16
     - 5
     - 11
     - 1.87
   * - 20
     - 6
     - 14
     - 2.10
   * - 24
     - 8
     - 16
     - 2.40
   * - 28
     - 9
     - 19
     - 2.80
   * - 32
     - 10
     - 22
     - 3.74
   * - 36 (built)
     - 12
     - 24
     - 4.00
   * - 48
     - 16
     - 32
     - 4.00

36 entries is the smallest size that sustains four requests per lclk cycle on
these streams, as derived under Throughput. The block is built with 36 entries
and the per-address order, and its synthesis gives 146,451 cells (yosys
``stat`` of the flow's synthesis).

48 entries would raise the design-cycle limit from 24 to 32 distinct
addresses, but they give no more on the measured streams. They would add 1,128
entry flops and 48 address comparators. By the per-entry figures and the scan
counts below, that is about 18,200 cclk flops (an estimate), more than the
18,000 that 15 chains hold, so the scan ports would widen from 17 chains to
18. The cell count would stay well inside the ceiling of 290,000.

Egress FIFO depth
~~~~~~~~~~~~~~~~~

The requirement asks for four-deep flop FIFOs on the reply ports. The egress
FIFO holds 16 reply flits instead, because four cannot carry the required
throughput (finding R5 in :doc:`design_review`). An all-read load on distinct
banks needs one reply flit per lclk cycle on every port. A two-clock FIFO of
four flits turns round in about 6 cycles on its own pointers, so it carries at
most about 0.7 flit per cycle. With credits taken at issue time it carries
about 0.3, and the block would deliver 1.2 to 2.8 requests per cycle against
four.

A read is granted only with a credit in the egress FIFO of every port in its
reply mask, so the depth must cover the credit loop:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cclk cycles
   * - grant to egress FIFO write
     - 7
   * - write pointer into lclk
     - about 3
   * - lclk output register
     - 1
   * - read pointer back into cclk
     - about 3
   * - credit returned to the scheduler
     - 1
   * - loop
     - about 15

The loop is about 14 to 16 cclk cycles, depending on the synchroniser phases
and on whether one spare stage is added. One flit per lclk cycle is 0.952 flit
per cclk cycle, so a loop of 16 cycles needs 15.2 credits and 16 flits cover
it. With both spare stages the loop is 17 cycles, which needs 16.2 credits and
would cap a port at 0.94 flit per cclk cycle. The second spare stage therefore
needs a deeper egress FIFO.

Read latency
~~~~~~~~~~~~

Without a bank conflict a read takes 6 cclk cycles from its issue register to
the egress FIFO write, 2 cycles inside the limit of 8. The testbench checks
this figure. Latency ahead of the grant depends on the ingress crossing, the
window and the barriers between design cycles, and is not specified.

Throughput
~~~~~~~~~~

The requirement is four requests per lclk cycle on a load without bank
conflicts, which is 4.0 G requests per second. cclk runs 5% above the flit
rate, so this is 3.81 accesses per cclk cycle out of the four slots, and each
ingress FIFO drains one flit per cclk cycle, faster than the port fills it.
The testbench measures three loads: all reads (``test=workload``), all writes
and a mix with every second access a write (both ``test=throughput``). The
sign-off goals hold each of them to at least 4.0 requests per lclk cycle.
A figure taken while the ingress FIFOs fill can hide a shortfall of about 0.1
request per lclk cycle for some 2,000 cycles, so the figures here are
sustained over 4,000 lclk cycles after 3,000 of warm-up.

The figure holds for design cycles of 16 distinct addresses, one in each
bank, which is the shape of every measured load. Shorter design cycles give
less, because cycle A advances at most once every second clock. All-read loads
with every bank distinct give these rates (requests per lclk cycle):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - distinct addresses per design cycle
     - requests per lclk cycle
   * - 4
     - 1.68
   * - 8
     - 2.80
   * - 12
     - 3.60
   * - 16
     - 4.00

A design cycle of more than 16 addresses puts two of them in one bank. On the
same all-read load, 20 and 24 addresses a cycle give 2.38 and 2.44. Even a
load of 24-address cycles arranged so that every four consecutive grants meet
four banks is expected to stay below 4.0. By the Little's-law method below,
its entries live about 8.1 cclk cycles at full rate, which keeps about 31
entries valid, or about 39 with the reserved and update-stage entries, more
than the 36 built. This is an estimate and has not been simulated.

At full rate a design cycle of 16 requests arrives in 4.2 cclk cycles, so
cycle A must advance once every 4.2 cclk cycles. Each cycle stays in the
window from its first accepted flit until A has advanced past it. A read
waits for its cycle to close as a write does, so reads and writes stay alike.
Measured on the conflict-free streams, the stay is 13 cclk cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cclk cycles after the first flit
   * - last flit accepted (four per port, one per clock)
     - 3
   * - cycle closed (update stage, then the done counts)
     - 5
   * - first ready flags
     - 6
   * - first grant, after pre-selection
     - 7
   * - last grant (16 accesses on four slots)
     - 10
   * - finish flag and advance of A
     - 12
   * - earliest first flit of the cycle that takes its place
     - 13

With N cycles held, a cycle can enter only when the cycle N places before it
has left, so the window takes at most N x 16 requests in 13 cclk cycles. For
three cycles that is 48 in 13, 3.69 per cclk cycle or 3.88 per lclk cycle,
and a window of 36 entries holding three cycles sustains 3.88 on writes. For
four it is 64 in 13, more than the four issue slots take, so the slots set
the limit at 4.0 requests per cclk cycle (4.2 per lclk cycle). With lclk
over-driven at 0.6 ns, the window takes 4.00 requests per cclk cycle on all
three loads.

The per-address order (``ADDRESS_ORDER`` = 1, :doc:`window`) lets an access
of A+1 wait only for the entry of its own address in A, and for the closures.
With the whole-cycle order a write of A+1 waits for every access of A, and 36
entries sustain 4.00 all-read, 3.36 all-write and 3.54 mixed.

The window size then follows from Little's law. At full rate a write entry
lives 6.0 cclk cycles under the per-address order, 1.5 to the closure of its
cycle and 4.5 from there to its release, so four requests per lclk cycle keep
3.81 x 6.0 = 22.9 entries valid. An entry is also held while it is a port's
reserved candidate and while the update stage allocates it, up to 8 more,
which makes 31 entries. At 32 entries the ports wait for a free entry in their
own pools while about 10 entries are free in others, and the window sustains
3.74. 36 entries leave room.

The per-address order turns speculative pre-selection off and adds 7 flops to
each entry. Its cost to the reset outcome is stated in :doc:`interface` under
Memory after a reset. The attempts and the measurements are recorded in
``runs/write_throughput.rst``.

Outline
~~~~~~~

The outline is an L: a square bounding box whose upper-right corner is a
notch for the link controller. The notch is 132.84 um square, as in release
1.0, because the link controller is the same in all eight slices and its pins
must meet the block's notch pins in order. Only the two arms grow with the
block.

The L must hold the cells and macros at the 52% starting utilisation. The
macros take 16 x 16.72 x 42.0 + 8 x 8.36 x 28.0 = 13,108 um2. At 36 entries
the placement of the synthesised netlist of the three-cycle window (run P9),
with its scan flops, needs an L of 57,219 um2 at 52%. With a notch of side n
and a box of side s the L is s\ :sup:`2` - n\ :sup:`2`, so

.. math::

   s = \sqrt{A_L + n^2} = \sqrt{57{,}219 + 132.84^2} = 273.6\ \mathrm{um}

On the floorplan's 2.16 um step (where rows, M4 tracks and macro corners meet)
that gives a box of 274.32 um a side, 75,252 um2, with the notch from
(141.48, 141.48) to the upper right corner and an L of 57,606 um2. The flow
fixes this outline and reports the starting utilisation that the netlist gives
in it (51.1% with the scan estimate for the netlist of run P9).

The bank rows set a floor on the side. The left edge holds five bank heights
(the corner row and four pairs), 210 um, and the bottom edge four pairs of
45.4 um, 182 um, with the pin gap. The notch edges must hold 522 pins each,
104 um with their margins, which the 132.84 um notch does.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - notch (upper-right corner, 132.84 um square)
     - no cells, with placement and routing blockage on every layer and the
       power straps stopped at its edges
   * - notch left edge
     - pins of link ports 0 and 1 in the pin order file, and the ingress
       macro pairs of ports 1 and 0 against the edge, next to the inner
       corner and 10.8 um apart
   * - notch bottom edge
     - pins of link ports 2 and 3 in the pin order file, and the ingress
       macro pairs of ports 2 and 3 in the same way
   * - inner corner of the L
     - window, scheduler and both clock controllers, with the cclk, lclk,
       cclk_rst_n and lclk_rst_n pins on the notch edges beside the corner
   * - outer edges of both arms
     - banks in facing pairs (R0 and MY) around a channel of about 12 um that
       holds both banks' input and output registers, four pairs along the
       bottom edge (banks 0 to 7, two on each side of the pin gap) and four
       along the left edge (banks 8 to 15)
   * - between the banks and the centre
     - request and return crossbar logic
   * - bottom edge, in the gap below the inner corner
     - scan, APB, pclk, pclk_rst_n and test_mode pins, with tck straight
       under the clock controllers

The notch edges lie inside the bounding box, so the flow places their pins by
script. Each link port has 260 signal pins, so each notch edge carries 520
link pins and two clock or reset pins. They lie on M6 on the vertical edge and
on M7 on the horizontal one, one pin every third track of 0.064 um, so 522 pins
take 100 um of an edge. With the end margins of 2 um the notch edge must be at
least 104 um long. Read data crosses from the arms to the reply ports at the
notch, which is why the return slots and reply registers have their own stages.

The ingress pairs stand at the inner corner and not beside their ports' pins,
because each FIFO's presented flit is compared with every window entry and
taken or held in the same cclk cycle. With the pairs centred on their pins,
port 0's flit crossed about 180 um to the window's registers and the clock
tree stage could not close that loop (run P9). The lclk side of each port has
the slack instead: its port registers sit at the pins, and the write into the
FIFO macro has the 550 ps that the link input delay leaves.

Power grid
----------

Standard cells take power from M2 rails laid over their M1 rails. M5 straps
run over the cell area and the macros, where they join the macros' M4 power
pins, and tie the rails to a mesh of M8 and M9 straps through stacked vias.
Each rail has three 1.6 um straps in every 20 um on M8 and on M9. The grid
stage lays every M8 strap, each with its stacks down to M5, before routing, so
that routing leaves room for them. With one stacked M8 strap per rail in
20 um, the 0.12 um M5 straps carried the current up to 20 um and the static
drop reached 5.5%. After routing, the mesh stage lays the M9 straps, runs the
straps that lie wholly outside the notch to full length, and adds stacks
where M6 and M7 are still free, with 8, 4 or 2 cut rows. It also cuts each
stack's M5 and M6 via arrays to eight rows, because M6 shapes may be at most
0.64 um tall, and redraws each V7 array with 20 rows, so that M7 encloses every
cut by at least 11 nm (V7.M7.EN.1). The chip feeds the M9 straps from micro-bumps with 16 um
pads on a 50 um grid, VDD and VSS alternating. Signals are routed on M1 to M7
only.

The IR-drop analysis takes 3 mW per bank and 1 mW per FIFO macro at full
load, 56 mW for the macros. The platform's macro views give every clock pin
the same placeholder energy of 1.345 pJ an edge, which would add 67 mW more,
so sign-off reads copies of the views without internal power
(``scripts/macro_views.py``, ``make macro-views``) and takes the macros' load
from ``macro_mw`` alone.

Clock plan
----------

Both clock controllers sit at the inner corner, beside the cclk and lclk pins
on the notch edges. tck enters in the bottom pin gap straight under them and
runs 136 um up on a buffered route of its own on M7. From each controller's
merge, placed trunk buffers on M6 and M7 with wide wires split the domain's
registers into quarters down to taps of at most 320 registers, and the tree
builder makes only the leaf clusters below the taps. Insertion delay is at most
350 ps from the pin to the flop, through the controller, and skew is at most
80 ps in each domain. Both are reported per clock and mode at the slow corner
after the tree is built, tck in shift mode included.

tck passes the most stages, so its insertion is budgeted at the clock tree
stage, before routing, at 330 ps: at most 55 ps from the pin to the tck gate
(136 um at about 0.40 ps/um on M7), 62 ps through the gate and the merge, and
210 ps in the tree. ``scripts/clock_report.tcl`` gives each segment, and
``runs/cts_tck.rst`` the trials of the structure.

The clock tree stage places the lclk controller and the pclk mux beside their
clock pins and the cclk controller 36 um below its pin, at the inner corner
where its registers centre, with the gates as ``ICGx4`` and the merges as
``OR2x6`` (both SLVT), and drives each fast gate straight from its pin. Each
domain's tree starts at its merge, which is put back beside its gates once the
tree is built, because the tree builder moves it to the centre of its
registers. In shift
mode tck reaches every flop through the three merges, so the stage delays the
shorter trees at their merges until their mean tck arrivals agree within
10 ps. Each SRAM clock pin gets a leaf buffer of its own, driven from the
same net as the leaf buffer of the nearest register of its clock, so the
macros are clocked with the flops around them while their 25 fF pins stay
off the registers' leaf nets. A register that the tree builder leaves on a
trunk net, one that also drives clock buffers, moves to a leaf buffer of its
own.

Scan
----

Every functional flop has a synchronous reset and becomes a scan flop (ASAP7
SDFH). Reset synchronisers, the clock controllers' state and clock-gate
enables stay outside the chains. The 17 chains each stay within one clock
domain and hold at most 1,200 flops. They are stitched by placement after
global placement, and ``scan_out`` is driven low until then.

Each domain needs whole chains of its own, so the chain count is the sum over
the domains of their flops divided by 1,200, rounded up. At 36 entries the
window holds 3,384 entry flops. The flop counts in the table come from the
scan stage on the three-cycle window (runs P10 and P11), whose entries also
held a 4-bit answered mask, and predate the four-cycle window.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 36

   * - domain
     - flops at 28 entries
     - flops at 36 entries
     - chains at 36 entries
     - largest groups
   * - cclk
     - 15,963
     - 17,209
     - 15
     - egress storage (4 x 16 x 92 bits), window entries (36 x 94), bank
       registers (16 x 136)
   * - lclk
     - 956
     - 956
     - 1
     - port registers, egress output registers
   * - pclk
     - 320
     - 320
     - 1
     - snapshot registers
   * - total
     - 17,239
     - 18,485
     - 17
     -

In those runs the 15 cclk chains held 1,147 or 1,148 flops each, about 50
below the limit. The scan ports widen from the 16 chains of release 1.0 to 17.

Targets
-------

The targets are the requirement's, at SS, 0.63 V and 100 C with 5% OCV, and
hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - setup uncertainty, 3% of each period
     - cclk 28.6 ps, lclk 30 ps, pclk and tck 300 ps
   * - hold uncertainty
     - 8 ps
   * - link ports, on lclk
     - input delay 450 ps, output delay 400 ps
   * - APB ports, on pclk
     - input and output delay 4.5 ns
   * - scan ports, on tck
     - input and output delay 4.0 ns (40% of the period)
   * - port drive and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - crossings
     - ``set_max_delay`` 0.952 ns, Gray bus skew within 0.952 ns
   * - clock skew
     - at most 80 ps per domain
   * - insertion delay
     - at most 350 ps, pin to flop, through the clock controller
   * - starting utilisation
     - 52%
   * - routing layers
     - signals M1 to M7, power on M8 and M9
   * - SLVT cells
     - at most 25% of cells
   * - static IR drop
     - within 3% per rail, with 3 mW per bank and 1 mW per FIFO macro
   * - cell count
     - at most 290,000 (twice the planned size of about 145,000)
   * - throughput
     - at least 4.0 requests per lclk cycle without bank conflict, on reads,
       writes and a mix, on design cycles of 16 addresses, one in each bank
       (see Throughput)
   * - outline
     - bounding box at most 75,252 um2 (274.32 um square), notch 132.84 um
   * - read latency
     - at most 8 cclk cycles from issue to the egress FIFO
