P16: the mended RTL and the scan enable tree
=============================================

P16 takes the RTL with the three mends of release 1.1 (four design cycles in the window, reads
granted once their cycle has closed, APB wait states during a pclk reset) through the flow, with
the scan enable network built as a tree. It ran in the main checkout's build folder from an empty
folder, at commits 82dc101 (flow and constraints) and 7794a40 (RTL), with the flow's pinned thread
counts. All figures are the flow's own, at SS unless stated, on placement or global-route
estimates, and rest on the typical-only macro views.

P16 is a trial, not the release 1.1 layout. After it started, the four-state simulation (Icarus)
failed to compile the window, which selected bits of a packed two-dimensional array with a loop
index. The level flags of each flit are now formed in a generate loop, with the same logic, so
the RTL of the release differs from P16's in that statement and the flow has to run again from
synthesis for the release.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - netlist
     - cells
     - cell area (um2)
   * - RTL before the mends, same flow
     - 145,251
     - 29,764
   * - mended RTL
     - 146,451
     - 29,871

The window itself lost 144 answered-mask flops and gained the fourth cycle's counts, so the
window alone is slightly smaller (44,785 to 44,577 cells in a stand-alone RVT mapping).

Scan enable chain
-----------------

Sign-off did not time ``scan_en`` in any mode, so the new mode ``scan_switch`` bounds every path
from the pin to 0.7 ns. On the placed database of the RTL before the mends, the paths to the SE
pins were far over that bound:

.. code-block:: text

   SE pins, worst delay from the pin     3,718 ps at SS, 3,176 ps at FF (placed)
                                         2,699 ps at SS, 1,860 ps at FF (after the resize stage)
   SE pins over the 320 ps slew limit    1,746 (placed), worst 2,038 ps

The cause is timing-driven global placement. It keeps the buffers that its virtual repair puts on
``scan_enable_flops``, 239 of them in a chain of 20 stages, and the flow's SDC gave ``scan_en``
4 ns of input delay on a 10 ns tck, so nothing asked for a short network.

The fix is ``flow/scan_enable.tcl``, sourced at the start of the resize stage. It removes the
placement buffers behind ``scan_enable_root`` and splits the 18,373 SE pins into quarters by
count until a part holds at most 80 pins, with a BUFx12f at the centre of each part, as the
clock trunks are laid (``flow/partition.tcl`` now holds the splitting procedures for both). The
flow's SDC also times ``scan_en`` from the falling tck edge, 1 ns ahead of the next rising edge,
so that every later repair keeps the tree within the gap of tester rule 5.

.. code-block:: text

   Laid the scan enable tree: 18373 SE pins, 341 buffers on 5 levels below the root, 231 placement buffers removed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - worst SE arrival from the pin (SS)
     - slack
   * - global placement, tree only (trial session)
     - 490 ps
     - not judged
   * - detailed placement (flow SDC)
     - 446 ps
     - +179.7 ps
   * - clock tree (``scan_switch`` SDC, 0.7 ns bound, own session)
     - 483.4 ps, setup 70.1 ps
     - +146.5 ps

The worst path at the clock tree stage runs through the port buffer (BUFx2, 193 ps of slew
into four loads), the root and five tree levels; the leaf nets carry 72 pins and 90 fF.

Placement, clock tree and global route
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - result
   * - detailed placement
     - setup +7.45 ps, TNS 0 (ideal clocks); 54.0% of the L; the floorplan check passes 23 of 23
   * - clock tree
     - tck balanced to 277.8 (cclk), 273.0 (lclk) and 274.5 ps (pclk) at the merges; setup
       -353.1 ps and hold -26.4 ps before repair (worst at the cclk controller's tck gate
       enable, behind the new falling-edge constraint), +0.83 ps and +9.34 ps after; clock pin
       slew at TT 50.1 ps at worst; 19 min, 3.3 GB
   * - global route
     - no overflow after 14 extra iterations, 1,592,200 um of wire; setup -128.9 ps (TNS
       -10,222 ps) and hold -18.5 ps before repair; 718 buffers for 402 slew and 3
       capacitance violations; +27.22 ps and +10.01 ps after, TNS 0; 48 min, 5.35 GB

The global route reads worse before repair than P14's (-74.0 ps and -6.5 ps) and the same after
it (+26.9 ps and +10.0 ps).

Clock report at the clock tree stage (SS, placement estimates, clock wires on M5):

.. code-block:: text

   mode     clock registers  insertion      skew
   func     cclk      17098   271.2 ps   28.8 ps
   func     lclk        958   244.1 ps   31.4 ps
   func     pclk        323   279.9 ps   19.3 ps
   shift    tck       18379   292.1 ps   34.5 ps
   capture  tck         323   287.3 ps   19.3 ps

   tck by segment, shift: pin to gate, gate and merge, tree least / mean / latest, in all
   cclk   53.6   50.8   158.9 / 173.6 / 187.7   292.1
   lclk   53.6   43.8   160.2 / 176.3 / 191.6   289.0
   pclk   14.0   40.4   213.6 / 222.5 / 232.9   287.3   tree over 210.0

Every tck figure is within the 330 ps that the V4 budget gives in all. The pclk tree is 22.9 ps
over its segment budget of 210 ps, because it holds the balance chain that brings the pclk
merge to the cclk tree's mean; its pin-to-gate segment is 41 ps under budget.

Not run or open
---------------

- The detailed route of this global route was stopped after 45 minutes, in its first pass at
  35 GB, because the release RTL synthesises to a different netlist (146,569 cells against
  146,451) and run P17 took the machine. The ECO, final stage and extraction were not run on P16.
- ``scan_switch`` has been timed only in an own session on estimated wires; sign-off times it on
  the extracted layout.
- The paths through the asynchronous set of ``tck_open`` and the clear of ``stopped_last`` are
  not timed by STA (``doc/clocking.rst``, Timing constraints).

P17
---

P17 runs the same flow on the RTL of 7738af6, as the trial whose views the release run must
rebuild. Its synthesis gives 146,569 cells (29,884 um2). The scan enable tree has 341 buffers
in place of 233 placement buffers. Detailed placement reads +6.92 ps. At the clock tree stage
tck is balanced to 275.0, 275.6 and 279.6 ps at the merges, and repair leaves setup at -0.88 ps
and hold at +8.75 ps (-328.6 ps and -30.9 ps before), with the clock pin slew at TT 49.1 ps at
worst. Its first global route was stopped at the end of a session, in repair, and the stage
was run again from the clock tree database with the same inputs.

Global route: no overflow after 13 extra iterations, 1,594,041 um of wire. Before repair setup
reads -92.22 ps (TNS -15,481 ps) and hold -46.22 ps (TNS -979 ps). Repair inserts 866 buffers
for 486 slew and 5 capacitance violations, 122 buffers for setup and 757 hold buffers; after the
reroute setup and hold read +4.86 ps and +4.07 ps, and after the second repair +27.19 ps and
+10.01 ps, TNS 0. 61 min on 12 threads, 5.40 GB.

Detailed route, 12 threads: 6 router markers left after the 20 passes that the settings allow,
for the ECO stage. 3 h 44 min (13,466 s) and a peak of 48,372,816 kB, 98% of the machine's
memory, with nothing else running:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 20
   * - markers after it
     - 35,111
     - 7,919
     - 5,966
     - 329
     - 85
     - 19, 19, 13, 10, then 6
   * - minutes
     - 49.7
     - 75.5
     - 48.7
     - 23.8
     - 4.0
     - 1 to 5 each

The marker counts follow R4's (43,782, 7,137, 5,415, 236, 16), but the first three passes took
two to three times as long as P13's (24.6, 34.1 and 22.5 min, ``route_memory.rst``). The cause was
not looked into; the memory in use stayed between 39 and 46 GB, against 34 to 41 GB on P13.

ECO stage, on its own extraction of the routed database (flow estimates, not sign-off): the
residue before repair is 6 router markers, no slew or capacitance violation, setup +0.75 ps,
hold -18.9 ps (TNS -2,234 ps) and 11 clock pins over 70 ps. Two swap passes move 14 ``BUFx2`` to
RVT; the repair then gives 507 new or changed cells, and its route sessions route 1,781 nets
(762 across changed cells, 6 at markers) to 6 router markers in about 35 min. Its rule check
found 171 violations between the routed nets and others, mostly corner spacing on M3 and M4,
which its one round leaves. The stage was stopped in the mesh stage at the end of a session.
What the ECO stage became on this database is in ``p17_eco.rst``.

P17's clock report at the clock tree stage (SS, placement estimates) and its ``scan_switch``
bound, in own sessions on ``4_cts.odb``:

.. code-block:: text

   mode     clock registers  insertion      skew
   shift    tck       18379   289.3 ps   29.4 ps
   capture  tck         323   289.3 ps   12.1 ps

   tck by segment, shift: pin to gate, gate and merge, tree least / mean / latest, in all
   cclk   53.8   50.5   155.7 / 170.9 / 180.6   284.9
   lclk   53.8   42.5   170.5 / 180.0 / 192.1   288.4
   pclk   14.4   40.6   222.2 / 227.2 / 234.3   289.3   tree over 210.0

   scan_switch, worst SE pin: arrival 493.7 ps, required 630.4 ps, slack +136.7 ps
