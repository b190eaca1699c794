Integration
===========

The home node is a hard block in the shape of an L. The link controller fills
the notch at its upper right, and the four link ports leave the block on the
two notch edges, so that their wires to the link controller stay short. The
chip holds eight of these blocks, one for each slice of design memory.

The block is not signed off against the whole specification. The views
described here were built from the final database of run R4, the sign-off run
after release 1.0, which misses the targets listed under `Open items`_. The
outline, notch, pins, test ports and reset outcome below are those of release
1.1, whose views follow from its release run.

Outline and notch
-----------------

The block's bounding box is a square of 274.32 um. The notch is its upper
right corner, a square of 132.84 um from (141.48, 141.48) um to the corner,
and the L holds the rest, 57,606 um\ :sup:`2`. The notch has the size of
release 1.0 and the pins on its edges keep their order and their places
relative to the notch, so the link controller is unchanged. Release 1.1 grows
only the two arms, by 8.64 um each. You place the block in its own orientation
(R0) with the notch against the link controller.

The standard-cell rows end at the notch edges, and the M1 and M2 rails along
the notch's lower edge are centred on it, so the upper half of each rail
(9 nm) lies inside the notch. The block therefore keeps a band of 0.1 um along
both notch edges. Everything from (141.58, 141.58) um to the corner is free
on every layer:

* The LEF obstructs each layer over the L and the band, and has no
  obstruction or pin shape beyond them.
* The GDS has no shape on any of the kit's layers beyond the band.
  ``make handoff`` checks both, and shows the GDS check fail on a copy of the
  layout with a wire planted in the notch.
* The GDS also carries two layers that are not masks. The die area (235/0)
  covers the whole square, and the placement blockage that the stream-out
  writes (31/0) covers the notch.

The kit's technology LEF has no overlap layer, so the LEF's ``SIZE`` is the
whole square and only the obstructions describe the L. A placer that reads the
LEF sees the square as taken: place the block and the link controller as fixed
macros.

Pins
----

The pins lie on three edges in the order of the pin order file
(``handoff/pins/dms_home.pins``, a copy of ``flow/dms_home.pins``), which
is written to match the link controller's pins. Each pin is a shape of the
layer's width, 0.3 um long, inside the outline and touching its edge. The
places below are the centres of the first and last pin shapes of each edge,
in the order of the file, as the pin stage of release 1.1 places them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 10 34

   * - edge
     - layer
     - first to last pin (um)
     - pitch
     - pins
   * - notch, vertical edge (x = 141.48 um)
     - M6
     - y = 272.272 down to 172.240
     - 0.192 um
     - link ports 0 and 1, then ``cclk_rst_n`` and ``cclk`` (522 pins)
   * - notch, horizontal edge (y = 141.48 um)
     - M7
     - x = 143.504 to 243.536
     - 0.192 um
     - ``lclk`` and ``lclk_rst_n``, then link ports 2 and 3 (522 pins)
   * - bottom edge, gap of the bank row (y = 0)
     - M7
     - x = 97.232 to 173.392
     - 0.640 um
     - ``scan_en``, ``scan_in[0:16]``, the APB inputs, ``pclk_rst_n``,
       ``tck`` (x = 139.472 um, under the clock controllers), ``pclk``,
       ``test_mode``, the APB outputs and ``scan_out[0:16]`` (120 pins)

Within each link port the order is ``req_valid``, ``req_flit[0:127]``,
``req_ready``, ``rsp_valid``, ``rsp_flit[0:127]``, ``rsp_ready``.
``handoff/pins/dms_home_pins.csv`` gives every signal pin with its direction,
edge, layer and the centre of its shape. ``make handoff`` writes it from the
placed design and fails if a pin is missing from the order file, lies on
another edge or layer, or stands out of order. It also shows the check fail
on an order file in which ``cclk`` and ``cclk_rst_n`` are swapped. If you
change the link controller's pin order, the pin order file and the block's
layout change with it.

Power
-----

The block's supply pins are its M9 straps: vertical, 1.6 um wide, three of
each rail in every 20 um, with VSS and VDD alternating on a 3.33 um pitch.
The first VSS strap is centred 2 um from the left edge. The LEF lists 38 VDD
and 40 VSS straps. Those under the notch stop at y = 131.94 um, the three of
the left arm nearest the notch stop at y = 133.07 um, and the others run the
full height of the block. Horizontal M8 straps
of the same width and pattern lie under them. Every M8 strap reaches down to M5
through via stacks. The block has no other supply.

The chip feeds the block from a flip-chip micro-bump array above it, and the
IR-drop analysis of the block assumes this array. Bumps stand on a 50 um
grid with 16 um pads, VDD and VSS alternating in both directions, so that the
bumps of one rail are 71 um apart. In the block's coordinates the bump
centres lie at x and y = 17 + 50n um, so that each pad covers whole straps of
both rails. Inside the L that gives 11 VDD and 10 VSS bumps, none of them
over the notch. The analysis feeds each rail at eight points along each of its
straps under each of its pads, 1, 3, 5 and 7 um either side of the pad centre,
336 points in all. ``scripts/power_sources.py`` writes these points to
``signoff/dms_home.power.toml`` and refuses a point that is off its strap. If
the chip's bump grid differs, change the script's constants, run it again and
repeat the analysis.

The block is to hold its own static drop within 3% of each rail (18.9 mV at
0.63 V). The drop of the chip's grid down to the bumps adds to the block's,
so the chip's budget for each rail must leave that share to the block. At full
load the macros draw 56 mW (3 mW per bank and 1 mW per FIFO macro). Sign-off
of run R4 gave 108.1 mW for the whole block at SS, and a drop of 2.24% on VDD
(14.1 mV) and 2.57% on VSS (16.2 mV), both within the 3%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - clock
     - frequency
     - source and use
   * - ``cclk``
     - 1.05 GHz
     - core PLL, through the clock controller ``u_occ_cclk``
   * - ``lclk``
     - 1.0 GHz
     - link PLL, the clock of the link controller's port side, through
       ``u_occ_lclk``
   * - ``pclk``
     - 100 MHz
     - the chip's APB clock, through the pclk mux
   * - ``tck``
     - 100 MHz
     - the tester's scan clock, and the slow input of both clock controllers
       and of the pclk mux

The four clocks are asynchronous to each other, and every crossing between
them lies inside the block. The chip's clock tree balances to the block's
clock pins, and the block adds the insertion delay in the table. In release
1.1 tck enters straight under the clock controllers and runs on a buffered
route of its own, and placed trunks feed each domain's leaf clusters; at the
clock tree stage of run P11 (SS, placement estimates) tck reads 309.2 ps in
shift and 284.7 ps in capture, cclk 271.4 ps, lclk 266.1 ps and pclk 276.9 ps.
The table below is release 1.0's until a release 1.1 run is extracted. Its
figures are those of the clock report of run R4 at SS on the extracted layout (late
arrivals with the 5% derate): the latest arrival at a register's clock pin,
counted from the block's clock pin, and the spread between the earliest and
the latest. The timing views give the insertion
delay at each corner as the clock pin's minimum and maximum clock tree path.

.. list-table:: Insertion delay at SS, run R4
   :header-rows: 1
   :widths: 16 12 14 18 40

   * - mode
     - clock
     - registers
     - insertion (ps)
     - skew (ps)
   * - ``func``
     - cclk
     - 16,069
     - 302.0
     - 40.4
   * - ``func``
     - lclk
     - 958
     - 286.1
     - 69.4
   * - ``func``
     - pclk
     - 322
     - 252.3
     - 9.2
   * - ``shift``
     - tck
     - 17,349
     - 387.9
     - 69.4
   * - ``capture``
     - cclk, lclk
     - as in ``func``
     - 302.0, 286.1
     - 40.4, 69.4
   * - ``capture``
     - tck (pclk domain)
     - 322
     - 351.4
     - 9.3

The specification's limit is 350 ps from pin to flop, which tck misses in
shift and capture. The link ports are timed on lclk at the block's pins, and
the link controller must meet the other side of the same budget:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - input delay
     - output delay
   * - ``linkK_*``, on lclk
     - 450 ps
     - 400 ps
   * - ``apb_*``, on pclk
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``, on tck
     - 4.0 ns
     - 4.0 ns

Resets
------

The three resets are active low and can be asserted and released at any time
relative to their clocks, because each is synchronised inside the block.
Every clock must run while a reset is in force. You can reset each domain
alone, and :doc:`interface` gives the effect of each. After power-up, and
after test mode, apply all three. Hold each for at least the length below,
which :doc:`resets` derives.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - pin
     - cycles
     - shortest reset
   * - ``cclk_rst_n``
     - 7 cclk and 10 lclk
     - 17 ns
   * - ``lclk_rst_n``
     - 5 cclk and 9 lclk
     - 14 ns
   * - ``pclk_rst_n``
     - 3 pclk
     - 30 ns
   * - all three together
     - the longest of the three
     - 30 ns

The APB port holds ``apb_pready`` low from the third pclk edge after
``pclk_rst_n`` falls until its logic is out of reset. A transfer then completes
on the sixth rising pclk edge after the release at the earliest
(:doc:`interface`, Resets), so the APB master must accept wait states.

The link ports close within 5.9 ns of the fall of ``cclk_rst_n`` and within
3 lclk cycles of the fall of ``lclk_rst_n``. After a release they open again
once both datapaths are out of reset and the priority order has been loaded
again, which after a short reset can take up to about 50 ns.

A cclk or lclk reset in mid-traffic loses the flits and replies inside the
block and keeps the memory. Release 1.1 keeps the design cycles in order for
each address, so after such a reset the words of different addresses can stop
at different design cycles (:doc:`interface`, Memory after a reset). A reply of
cycle m proves that the writes of cycle m - 2 and earlier have been written,
one cycle less than under the whole-cycle order of release 1.0. The link
controller must therefore keep the writes of the cycles after m - 2 and replay
them in order, each as a design cycle of its own, after the reset.

Link traffic
------------

The window reads the bank once for every address read in a design cycle, so a
read is answered only after every port has sent the flit of its cycle with the
last bit. The link controller must therefore send each port's flits of a
design cycle, the last one included, without waiting for a reply of that
cycle, and must not limit a port's outstanding reads of one cycle in a way
that makes it wait for such a reply. Otherwise the cycle never closes and the
ports stall. The block takes four requests per lclk cycle on design cycles of
16 addresses, one in each bank. Shorter cycles give less, for example 2.80
requests per lclk cycle at 8 addresses (:doc:`plan`, Throughput).

Test
----

``test_mode`` is static and is driven from the chip's test controller, 0 in
functional operation. ``scan_en`` and ``scan_in[16:0]`` come from the tester,
and ``scan_out[16:0]`` go back to it. The block holds 17 scan chains of at
most 1,200 flops, one more than release 1.0, and each chain stays within one
clock domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - test_mode
     - scan_en
     - clocks at the flops
   * - ``func``
     - 0
     - 0
     - cclk, lclk and pclk from their pins
   * - ``shift``
     - 1
     - 1
     - tck at every flop, through both clock controllers and the pclk mux
   * - ``capture``
     - 1
     - 0
     - one launch and one capture pulse of cclk and of lclk, and one tck
       pulse for the pclk domain

A capture starts when ``scan_en`` falls. Each controller closes its tck gate
at once, and its fast gate then passes exactly two whole pulses of its PLL
clock: the launch pulse on the fourth fast edge and the capture pulse on the
fifth after t0, the first falling tck edge after the fall of ``scan_en``.
Both pulses are over within 6.5 fast periods of t0. The chip's test
controller and the tester must keep these rules, which :doc:`clocking`
explains:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - rule
     - requirement
   * - 1
     - Change ``test_mode`` only with ``scan_en`` high and tck held low, and
       give no rising tck edge for 10 ns before and after the change.
   * - 2
     - After ``scan_en`` falls, give at least one falling tck edge.
   * - 3
     - Keep ``scan_en`` low for at least 8 ns after t0.
   * - 4
     - Pulse tck exactly once for the pclk domain while ``scan_en`` is low.
   * - 5
     - Give no tck edge, rising or falling, sooner than 1 ns after
       ``scan_en`` rises or falls.

A tester that changes ``scan_en`` within its port budget of 4 ns after a
rising tck edge, with tck high for half its period, keeps rule 5. Sign-off
times the switch between shift and capture in a mode of its own
(``scan_switch``), which bounds every path from the ``scan_en`` pin to 0.7 ns.
That mode times only paths inside the block and has no hand-off view.

Hand-off views
--------------

``make handoff`` builds the views from the final database
(``build/flow/db/6_final.odb``, or the file that ``HANDOFF_DB`` names) and the
GDS that the final stage wrote beside it (``HANDOFF_GDS``). It writes them to
``build/handoff/``. ``make handoff-update`` copies the text views into
``handoff/``, where they are committed, and sign-off compares the committed
copies with those that a rebuild makes (``[[rebuilt]]`` in
``signoff/dms_home.toml``). Each text view that the scripts write names, in
its first line, the command and script that wrote it.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - contents
   * - ``lef/dms_home.lef``
     - abstract with the pins, the M9 supply straps and the obstructions of
       the L
   * - ``liberty/dms_home_MODE_CORNER.lib``
     - timing model of ``func``, ``shift`` and ``capture`` at ``ss``,
       ``tt`` and ``ff``
   * - ``sdc/dms_home_MODE.sdc``
     - constraints of each mode, standing alone
   * - ``pins/dms_home.pins``, ``pins/dms_home_pins.csv``
     - pin order file and pin table
   * - ``gds/dms_home.gds``
     - layout (built only)
   * - ``netlist/dms_home.v``
     - final netlist without fillers and taps, for timing and simulation
       (built only)
   * - ``netlist/dms_home_power.v``
     - final netlist with every cell and its supply pins, for LVS (built only)
   * - ``spef/dms_home_CORNER.spef``
     - parasitics at SS, TT and FF (built only)
   * - ``logs/``
     - the log of each session (built only)

Each timing view is written by ``write_timing_model`` in an OpenROAD session
of its own, with the cells of one corner and that corner's SPEF loaded. With
several corners in one session the fast view would get the slow corner's
clock-to-output and hide hold misses at the chip level. The view reads the
mode's hand-off SDC with its ``set_driving_cell`` commands left out, because
the model would otherwise carry the driver's delay in every input arc, while
the chip drives the pins with its own cells.

Each SPEF is extracted in its own session, in the way that sign-off extracts
the layout: the kit's single RC model, with the same via resistance per cut.
The kit has no separate minimum and maximum RC, so the three files differ only
in their header. The SRAM and register-file macros have typical views only,
which the SDC derates by 10%, so the macros' share of every SS and FF figure
is an estimate.

The hand-off SDC of each mode is the mode's SDC in ``constraints/``, read
on the extracted layout at SS and written out again by ``write_sdc``. It
holds only plain SDC commands and needs none of the procedures that the mode's
own SDC sources. Its port delays count from the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), as sign-off times them,
so read it on the block's netlist, or at the chip level after
``current_instance`` of the block. The reasons for its exceptions are given
in the SDC files in ``constraints/``, which the written file leaves out.

You use the Liberty view of the mode and corner that you analyse in place of
the block. Its arcs start at the block's pins and include the clock tree. They
give the setup and hold checks of the inputs and the clock-to-output delays of
the outputs. Paths from register to register inside the block are not in the
model.

.. list-table:: Views built from the final database of run R4
   :header-rows: 1
   :widths: 50 25 25

   * - file
     - size
     - committed
   * - ``lef/dms_home.lef``
     - 0.25 MB
     - yes
   * - ``liberty/dms_home_MODE_CORNER.lib``, each of nine
     - 0.74 MB
     - yes
   * - ``sdc/dms_home_func.sdc``, ``sdc/dms_home_capture.sdc``
     - 0.53 MB
     - yes
   * - ``sdc/dms_home_shift.sdc``
     - 0.52 MB
     - yes
   * - ``pins/dms_home.pins``
     - 1.2 kB
     - yes
   * - ``pins/dms_home_pins.csv``
     - 69 kB
     - yes
   * - ``gds/dms_home.gds``
     - 218 MB
     - no
   * - ``netlist/dms_home.v``
     - 14.7 MB
     - no
   * - ``netlist/dms_home_power.v``
     - 66.2 MB
     - no
   * - ``spef/dms_home_CORNER.spef``, each of three
     - 243 MB
     - no

Two runs of ``make handoff`` with the scripts of commit 705bc33 on that
database took 17 and 25 minutes, with one OpenROAD session at a time of up to
2.4 GB. The second run started from an empty ``build/handoff/`` and gave the
same text views as the first. No Liberty view is near 2 MB.

Departures from the requirements
--------------------------------

The requirement asks for four-deep flop FIFOs on the reply ports. Each egress
FIFO holds 16 reply flits instead, because a two-clock FIFO of four flits
carries at most about 0.7 flit per lclk cycle, and the credit loop from a
read's grant to the return of its egress credit is about 15 cclk cycles. The
reasoning is in :doc:`plan`, under Egress FIFO depth.

The request window was planned at 32 entries and is built with 36, the size
that sustains four requests per lclk cycle on reads, writes and a mix
(:doc:`plan`, Throughput). While the oldest design cycle is open, the later
cycles may hold at most 12 entries, so a design cycle of up to 24 distinct
addresses never splits. A cycle of 25 to 36 distinct addresses may split, and
one of more than 36 always splits. Each split is counted in the SPLITS
register, and the ordering across a split is given in :doc:`interface`. The
emulator's design-cycle schedule should therefore give each block at most 24
distinct addresses in one design cycle. Release 1.0's window had 28 entries
and a limit of 19 addresses.

Open items
----------

Every miss that stands between the block and sign-off is listed in
``signoff/pending``, with its figure and the run that measured it. Those that
matter to the chip are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - effect on integration
   * - ``clock_tree``
     - tck insertion delay of 387.9 ps in shift and 351.4 ps in capture,
       against 350 ps, in release 1.0 (run R4); release 1.1's structure reads
       292.1 and 287.3 ps at its clock tree stage (run P16, estimates), to
       be confirmed on the extracted layout of its release run
   * - release 1.1 layout
     - not yet routed or signed off; the views in ``handoff/`` other than the
       pin table are release 1.0's

The views in ``handoff/`` will change when these are repaired, and sign-off
then fails on them until ``make handoff-update`` has been run and the new
views committed.
