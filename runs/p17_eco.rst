P17: the ECO stage on the release RTL
=====================================

P17's routed database (``5_detail_route.odb``, ``p16_layout.rst``) was the trial for the release
run of release 1.1 until the clock trunks were widened (run P18). This record gives the ECO stage's runs on it, the trial sign-off that changed the
final stage, and the changes that they led to. Figures are the flow's own (its extraction with
the platform's rules, SS and FF in one session) unless a sign-off run is named.

The first ECO
-------------

The ECO stage as it stood at c615e1e found 6 router markers, setup +0.75 ps, hold -18.9 ps (TNS
-2,234 ps) and 11 clock pins over 70 ps. It swapped 14 ``BUFx2`` to RVT, inserted 173 hold
buffers and changed 507 cells in all, and its route session, which held every other net as
special shapes, routed the 1,781 nets around them to 6 router markers. Its rule check then found
171 violations between the routed nets and others (corner spacing on M3 and M4, end-of-line
keep-out), which its one round leaves.

Trial sign-off
--------------

``signoff run signoff/dms_home.toml --only gatesim,logic,layout,decks,timing,goals`` on the final
layout of that ECO (build folder ``signoff-p17a``), stopped after 49 minutes once its netlist
checks had failed: ``size``, ``placement`` and ``grid`` passed; ``rtl``, ``structure``,
``crossings``, ``equiv`` and the final-netlist part of ``gatesim`` stopped because the netlist
reader met an instance and a net of one name (``clock_trunk_cclk_0``). The procedure that places the
scan enable tree, tck's route and the clock trunks names each buffer's output net after the
buffer, 436 nets in all. The final stage now renames those nets (7a771db); the next trial run
(``signoff-p17b``, stopped after 11 minutes to free the machine) passed ``structure`` and
``equiv`` on the renamed netlist.

What the ECO stage read on the routed database
----------------------------------------------

The ECO stage's sessions on P17 read the extraction of the routed database with 436 nets partly
annotated: the nets that bore an instance's name (the clock trunks, tck's route and the scan
enable tree, named by the procedure that places them), whose inner nodes the SPEF names after
the net and OpenSTA then looked for as pins of the instance (``STA-1652``, 984 times;
``report_parasitic_annotation``: 436 drivers partly annotated). Every figure that those sessions
gave is wrong where a clock trunk is on the path: they read setup +0.75 ps, hold -18.9 ps, and
the mean tck arrival of the cclk, lclk and pclk trees at 202.1, 211.5 and 259.7 ps at SS.

With the nets renamed and the database extracted again (own sessions, the flow's constraints,
both corners; the rename now runs before the detailed route, ``flow/net_names.tcl``), P17's routed
database reads setup -7.0 ps (TNS -50 ps) and hold -14.1 ps (TNS -588 ps), and no driver on a
routed net is left unannotated. Mean tck arrival of each tree at SS:

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - balance buffers
     - clock tree stage
     - routed, extracted
   * - cclk
     - 17,098
     - 0
     - 275.0
     - 304.6
   * - lclk
     - 958
     - 4
     - 275.6
     - 293.6
   * - pclk
     - 323
     - 8
     - 279.6
     - 286.4

So the trees leave the clock tree stage within 18 ps of one another at SS on the extraction. The
hold misses lie inside the cclk tree: of the 146 paths under zero in the cclk domain (down to
-10.7 ps, ``g_ingress[1].u_ingress.read_gray[2]`` into ``u_sync_write.q[4]/SI``), 128 run from a
register of one tap into a register of another tap whose mean arrival at FF is 7.6 to 23.3 ps
later, 3 stay in one tap, and 15 end at SRAM address pins. The clock tree stage balanced the 64
taps on estimates; on the extraction they read 167.4 to 204.0 ps at FF. On the worst path the
trunk net from ``clock_trunk_cclk_3`` to ``clock_trunk_cclk_3_2`` takes 31.0 ps at FF on the
global route's estimate and 59.4 ps extracted, and the leaf below it 22.6 and 38.8 ps, while the
launching branch reads about as estimated. Across the hold paths under 8 ps that both views list,
the extraction reads 2 to 43 ps (median 17 ps) less slack than the global route's estimate, and
the global route repairs hold to a 10 ps margin.

The ECO stage at 7a771db, which judged its rebalance on the misread extraction, took 4 of the
pclk chain's 8 balance buffers out; on the final layout's extraction the trees then read cclk
304.2, lclk 293.6 and pclk 226.7 ps at SS, the cause of the shift hold misses that sign-off found
(below). The stage now stops on an extraction that leaves a routed driver unannotated or partly
annotated, and balances on the extraction at FF, where hold binds: first the taps of each tree,
then the three trees, each to the target that needs fewest balance buffers taken out or put in.

The route with the other nets held
----------------------------------

With every other net held as special shapes, the route session routed the 23 nets to 6 router
markers (91 after the first pass, 6 from the fourth of 20 passes; 21 min, 15.2 GB), and the rule
check found 16 violations in 63 tiles: 9 corner spacing on M2 and M3, 6 end-of-line keep-out on
M4 and M5 and one end-of-line spacing on M4. That is one violation for about one routed net in two, as
on R3 (146 for 335 nets); the router skips the corners of special shapes.

The 6 router markers are ``Rect Only`` on M6 at two stacks from M5 to M7 of the wide clock trunks
``clock_trunk_cclk_1`` and ``clock_trunk_lclk``, the same 6 that the detailed route left after
20 passes. Routing those two nets again in the ECO does not change them.

Clock pins over the slew limit
------------------------------

The 11 clock pins over 70 ps at SS are ``u_apb.snapshot`` registers that the leaf buffer
``clkbuf_3_6_0_clock_trunk_pclk_3`` (``BUFx12f``) drives from 26.2 um away. In own sessions on the
routed database and its extraction they read 133.0 ps at TT and 133.7 ps at SS, against the 60 ps
at TT of the specification; no other register clock pin is over 45 ps at TT. The ECO stage
upsized that buffer to ``BUFx16f``, which leaves the wire as long. It now puts a leaf buffer at
the centre of such pins where their driver stands more than ``eco_clock_reach`` (10 um) away,
and upsizes the driver only where it is nearer, before the hold repair, since either moves the
arrival at those registers. On P17 that is ``eco_clkbuf_040274``; the slew that it gives is for
the extraction of the final layout to show.

Setup without a reroute
-----------------------

The setup repair resized one ``XOR2x2`` to SLVT and swapped its input pins, which took its nets
into the reroute. It now swaps cells on the paths under the 5 ps setup margin to SLVT where each
of their pins keeps 15 ps of hold slack (``eco_swap_hold_margin``), and runs ``repair_timing``
only while a path fails; a swap between the platform's flavours no longer counts as a changed
cell. On P17 one swap took setup from +0.75 to +7.22 ps, with hold at +7.21 ps. The repair then
changed one cell, the new leaf buffer, and listed 14 nets to reroute: the two trunks with router
markers, the 9 nets whose M1 or M2 wires cross the new buffer, its two nets and the net that
now drives the pclk trunk.

Routes tried for the changed nets
---------------------------------

Each ran on the repaired database of the 23 nets above unless stated, at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - route session
     - result
   * - other nets held as special shapes (the stage as committed)
     - 6 router markers (91 after the first pass), 21 min, 15.2 GB; the rule check found 16
       violations
   * - the same, the routed nets at twice the minimum spacing for the session
     - 887 router markers after the first pass and about 660 after the second (most where the
       wider spacing meets pins); stopped
   * - the same, at each layer's corner spacing and end-of-line keep-out (0.02 um on M2, 0.026
       on M3, 0.048 on M4 and M5, 0.064 on M6 and M7)
     - 897 router markers after the first pass; stopped
   * - every net regular with its wire and guides, the changed nets without a wire
     - track assignment on every net, first pass 58 min and 1,004 markers at 46 GB; stopped in
       the second pass

On the flow's sample design on the ASAP7 platform (its own route, 5 and then 31 nets' wires
taken up), a detailed route with every net regular routed the nets without a wire among the
routed ones, whether the other nets kept their guides or lost them; afterwards 24 and 22 wires
differed from the sample's own route, fewer than the 31 taken up, and ``drt::check_drc`` found
the same 5 violations as on the sample's own route, none new.

The ECO stage at 818ceeb
------------------------

``make final`` from P17's routed database with the stage at 818ceeb (8 threads):

- repair session, 8.0 min, 5.9 GB: 4 balance buffers out of the pclk chain, hold +4.55 ps; one
  leaf buffer ``eco_clkbuf_040274`` for the 11 slow ``u_apb.snapshot`` clock pins (26.2 um from
  their driver); 4 ``BUFx2`` swapped to RVT (hold +7.21 ps) and one cell to SLVT (setup
  +7.22 ps); no hold buffer; 1 new cell and 14 nets to reroute;
- route session with the other nets held, 23.7 min, 14.1 GB: 103 router markers after the first
  pass and 6 after the last, the same 6 ``Rect Only`` markers on the two trunks;
- rule check, 4.7 min: 46 tiles around the 14 nets, 0 violations between a routed net and
  another;
- mesh and final stages as before, with 436 nets renamed.

So at this residue the route session holds: every route that left violations on P17 and R3 had
taken up signal nets across changed cells and their neighbours by the hundred (335 to 1,781
nets), and the stage now takes up none for a swap. A residue that needs hold buffers or resized
cells by the hundred would still meet the router's blind spot; the incremental route of the table
above is the way round it that the sample design supports, at about an hour a pass on this block.

Trial sign-off of the layout
----------------------------

``signoff run signoff/dms_home.toml --only gatesim,logic,layout,decks,timing,goals -j 6`` (build
folder ``signoff-p17c``) on the final layout of the ECO at 7a771db (the rebalanced tree, the 23
nets routed with the others held, 16 rule violations left by the ECO route). Its final stage
wrote the layout again while the run went on; the run had copied the database and cut the GDS
into its DRC windows before that.

- Passed: ``size`` (122,166 cells), ``structure``, ``equiv``, ``rtl`` and ``gatesim`` (24 of
  24) on the renamed netlist, ``placement``, ``lvs`` (the GDS traced to the cells' pins; the kit
  has no LVS deck) and ``crossings`` (15 of 15).
- ``drc`` failed, 3 of 8 items, on the 157 windows of 784 that it checks:

  - ``M2.S.6`` (1), ``M3.S.6`` (6) and ``M4.S.2`` (2) at the ECO route's corner-spacing and
    end-of-line violations, the same places as the stage's rule check;
  - ``M6.W.3`` (36) and ``M7.W.3`` (28), a width that is an even multiple of the minimum: the
    line ends of the clock trunks, which the trunk rule drew at twice the minimum width
    (64 nm) on M6 and M7.

- ``grid``, ``macros``, ``power``, ``parasitics`` and ``corners`` passed.
- ``electrical`` failed on one item: the ports ``cclk``, ``lclk`` and ``pclk`` meet logic (the
  clock controllers' gates) with no buffer between.
- ``slack`` failed, 67 of 78 items, on the layout of this ECO:

  .. code-block:: text

     setup func SS     -6.6 ps  19 endpoints  g_ingress[3].u_ingress.queue_head[2] to u_window.port_count[62]
     hold  func FF    -10.7 ps 145 endpoints  g_ingress[1].u_ingress.read_gray[2] to u_sync_write.q[4]/SI
     hold  shift SS   -14.4 ps   2 endpoints  u_apb.snapshot_request to u_apb.u_sync_request.stage_first[1]
     hold  shift TT   -32.8 ps   6 endpoints  the same path
     hold  shift FF   -46.1 ps 165 endpoints  the same path
     output hold shift TT -1.2 ps, FF -18.5 ps (34 of 427)  u_apb.prdata[27] to apb_prdata[27]

  The same setup and func hold misses appear in capture and ``scan_switch``. The ECO session had
  read setup +0.75 ps and hold +7.21 ps on its partly annotated extraction (above). An own session
  on the final layout's extraction, with the flow's constraints, gives sign-off's worst shift hold
  (-46.1 ps at FF on the same path) and the trees' means above: the rebalance had taken the pclk
  tree 78 ps ahead of the cclk tree at SS, which the paths from pclk registers into cclk
  synchronisers and to the APB outputs lose in shift.
- ``routing``, ``ir`` and the checks after them had not ended when this record was written, nor
  had the timing and routing groups of the run on the 818ceeb layout (``signoff-p17d``).

What these ask of the back end before the release run: a rebalance bounded by the hold of the
paths in both directions between the trees, timed on parasitics extracted after it; an ECO setup
margin that covers the gap between the flow's extraction and sign-off's; and buffers at the
functional clock ports.

``make handoff`` on P17's final layout of the ECO at 818ceeb first refused the abstract: its check of the notch compared
the clipped obstructions' own edge, written as 141.58 um, with 141.48 + 0.1 in floating point.
With the edge rounded (3753814) it wrote the LEF, nine Liberty views, three SDCs, the pin table,
the netlists, SPEF per corner and the GDS, and its two own faults (a swapped pin order file, a
wire planted in the notch) failed as they must. Those views are P17's and were not committed.

The trunk rule now draws three times the minimum width (96 nm, settings of the clock tree
stage). That changes the flow from the clock tree stage on, so P17's routed database is no
longer the one that the release run rebuilds: the next trial, P18, runs from P17's placement with
the new trunks.

P18: the clock tree stage with the wider trunks
-----------------------------------------------

P18 runs the flow of 3753814 from P17's placement (every key up to the detailed placement
unchanged), in the main checkout's build folder. The clock tree stage (17.6 min, 3.3 GB) balances
the mean tck arrival to cclk 263.0, lclk 258.5 and pclk 263.3 ps (P17: 275.0, 275.6 and 279.6 ps,
the lower resistance of the wider trunks priced in), inserts 5,596 hold buffers (P17: 6,047) and
leaves setup at +0.51 ps and hold at +8.85 ps (P17: -0.88 and +8.75 ps). Its clock report (SS,
placement estimates):

.. code-block:: text

   mode     clock registers  insertion      skew
   func     cclk      17098   257.4 ps   26.2 ps
   func     lclk        958   227.4 ps   19.2 ps
   func     pclk        323   264.7 ps   13.1 ps
   shift    tck       18379   275.3 ps   26.8 ps
   capture  tck         323   272.4 ps   13.1 ps

   tck by segment, shift: pin to gate, gate and merge, tree least / mean / latest, in all
   cclk   50.9   49.6   148.5 / 162.6 / 174.8   275.3
   lclk   50.9   41.6   156.0 / 166.5 / 175.2   267.7
   pclk   14.4   40.6   204.4 / 210.7 / 217.5   272.5   tree over 210.0
   CLOCK REPORT PASS: 7 clocks within 350.0 ps insertion and 80.0 ps skew

P18's global route, detailed route, ECO and final stages, its trial sign-off and its hand-off
views are still to run; the release run is to rebuild those views from one clean commit.
