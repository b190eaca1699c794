R3: third full sign-off run and release 1.0
===========================================

Run R3 is the third ``make signoff`` on the routed block and the release run of 1.0. It started
from a clean clone of commit a62deba with an empty build folder and an empty HOME. The clone was
moved during the run, each time before the first stage whose inputs changed:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - why the clone moved, and from which stage the run went on
   * - 5d49953
     - first start; stopped in synthesis for the flow constraints of the next row
   * - a62deba
     - the flow constraints time the functional ports on tck as well; the clone was made again
       and the run started from synthesis with an empty build folder
   * - c82a89c
     - the clock tree stage's first result left a register of ingress port 0 on the lclk trunk,
       115 um from its driver, at 280.5 ps of clock slew at TT; stopped in global route, and the
       run went on from the clock tree stage
   * - b45045e
     - the trunk check of c82a89c counted the tree builder's dummy loads and moved the registers of
       292 leaf nets; stopped in the clock tree stage and started again there
   * - b5e3b1e, 0538eb0
     - the ECO stage's route session and an 8 ps hold margin, during global route; no stage that
       had run reads them
   * - e900e87
     - the deck found M7.S.1 markers at the mesh stage's V7 arrays (below); the run went on from
       the mesh stage
   * - 282353b
     - the open items of R3 in ``signoff/pending``, before the sign-off command started; the
       release commit

Every stage before the clock tree ran once, at a62deba. The clock tree, global route, detailed
route and ECO stages ran once with the inputs of 0538eb0, and the mesh and final stages, the
hand-off views, the sign-off command and the own steps ran at e900e87 or 282353b, whose flow and
scripts are the same. Stages ran at pinned thread counts: 8 for placement and the clock
tree, 12 for global and detailed route, 8 for the ECO stage, 4 for the rest.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - synthesis
     - 119,756 cells, 27,149 um2
   * - clock tree
     - every SRAM clock pin on a leaf buffer of its own (32 buffers), one register moved off a
       trunk net, 7,407 hold buffers; setup -18.4 ps and hold +6.8 ps after repair on estimates;
       0 of 17,386 clock pins over 60 ps at TT on estimates (worst 49.9 ps, an SRAM clock pin);
       8.4 minutes, 2.9 GB
   * - global route
     - before repair -129.2 ps setup and -5.7 ps hold; -1.8 ps after the first repair and reroute;
       +19.1 ps setup and +10.0 ps hold after the second; no overflow, no slew or capacitance
       violator; 40.6 minutes, 4.9 GB
   * - detailed route
     - 8 passes to 0 markers (43,782, 7,137, 5,415, 236, 16, 10, 2, 0), 1 h 20 min on 12 threads,
       peak 43.7 GB
   * - ECO
     - residue on its own extraction: 0 markers, 0 slew and capacitance violations, setup
       +14.7 ps, hold +1.2 ps, 0 clock pins over 70 ps at SS; repair added 60 hold buffers and
       1 slew buffer (61 cells, 4.3 minutes, 5.3 GB); the route session routed 335 nets
       (214 across the changed cells) to 0 markers in 6 passes (1,227, 201, 80, 7, 7, 0),
       12.8 minutes, 23.7 GB
   * - mesh
     - every V7 array redrawn with 20 rows (1,514 VSS, 1,462 VDD); no new stack was needed
   * - final
     - DEF, GDS and SPEF written

Mesh stage and the deck
-----------------------

The first mesh stage of R3 (0538eb0) redrew every V7 array with 20 rows and also widened its M7
pad from one cut (32 nm) to 54 nm. A sign-off run with the release bars on that layout found no
V7.M7.EN.1 marker, but 36 M7.S.1 markers (M7 spacing, 32 nm) where routed M7 wires ran 25 nm
beside the widened pads, for example the wire of net ``_003975_`` at x = 65.344 um beside the pad
that ends at 65.319 um. The pads keep their width of one cut since e900e87, and get their 11 nm of
V7.M7.EN.1 at the two ends of the array only. The run went on from the mesh stage.

The same run found 13 M2.S.6 and 44 M3.S.6 markers (corner-to-corner spacing, 20 nm) in the lower
left of the die. At the two markers looked at, (22.38, 38.75) on M2 and (25.70, 41.50) on M3, a
net rerouted by the ECO stage (``net20302``, ``net20296``) stood beside a net that it held in
place (``_063373_``, ``net19980``); the other markers were not looked at one by one. The
route session holds the other nets as special shapes, and the router keeps its spacing to them
but not its corner spacing. A route session that kept the held nets as ordinary routed nets
without guides did not have this gap, but it reached 20 GB and 10% of its first pass after
3.6 minutes, about ten times slower, and was stopped. These markers are open in
``signoff/pending``. Rerouting the held neighbours of every new wire in a second round, or a route
session over the whole design at about 44 GB, would remove them.

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run signoff/dms_home.toml --record -j 12``)
beside the own steps. Its verdict:

.. code-block:: text

   SIGNOFF FAIL dms_home (not signed off): 26 passed; failed: routing; open: drc; not applicable:
     lock, frozen, antenna, levels, faults, record
   MAKE SIGNOFF FAIL: 2 of 11 steps failed (command, clock-report)
 ``signoff run signoff/dms_home.toml --release -j 6`` ran on the same final
database at the same time, from 282353b. Both judged func, shift and capture at SS, TT and FF,
and their figures are the same; the worst paths of each mode, corner and check are in
``r3_worst_paths.txt``, the capture-mode paths of each domain in ``r3_capture.txt``, the routed
picture in ``routed.png`` and the drop map in ``ir_map_r3.png``.

.. list-table:: WNS, TNS and hold WNS in ps, extracted
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +14.8 / +28.9
     - +153.5 / +15.3
     - +209.9 / +8.0
   * - shift
     - +259.2 / +28.9
     - +434.9 / +15.3
     - +534.5 / +8.0
   * - capture
     - +14.8 / +28.9
     - +153.5 / +15.3
     - +209.9 / +8.0

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack, electrical, clocks
     - pass: setup and hold in every mode and corner, data slew, and clock pin slew at TT
       (worst 25.8 ps)
   * - routing
     - fail: 0 opens and 0 shorts, but 146 violations, 136 of them corner spacing on M2 to M4,
       every one between a net that the ECO stage rerouted and one that it held (see above)
   * - drc
     - fail: 13 M2.S.6 and 44 M3.S.6 in the 146 windows that the deck ran on, from the same
       cause; 0 V7.M7.EN.1 and 0 M7.S.1
   * - ir
     - pass: VDD 2.24% (14.1 mV at ``clkbuf_macro_30``), VSS 2.57% (16.2 mV at
       ``g_bank[7]``)
   * - power
     - 108.1 mW at SS on the bench workload, macros 59.6 mW, leakage 4.7 mW
   * - record
     - the command wrote 22 figures to ``signoff.csv``; the release run, started before that,
       compared with R2's row and failed on the mixed throughput and the setup slack
   * - size, structure, design, bench, equiv, coverage, rtl, lvs, gatesim, placement, grid,
       macros, parasitics, corners, crossings, mutants, exceptions, constrained, sdc, goals,
       rebuilt
     - pass

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - result
   * - scan-shift
     - pass: 16 chains of 320 to 1,148 flops flush; the swapped netlist fails as it must
   * - fourstate, pulse
     - pass on the RTL, and each fails on its bad input as it must
   * - pulse-netlist
     - pass on R3's final netlist (``pulse.rst``)
   * - capture-ss, capture-ff
     - pass: 0 of 4 sections negative (cclk and lclk); the pclk domain on tck, reported since
       bcb7679, was run on the same database by hand and passes (``r3_capture.txt``)
   * - clock-report
     - fail on tck: 388.0 ps in shift and 351.4 ps in capture against 350 ps
   * - gray-skew
     - pass, worst 53.6 ps (egress port 1 read pointer)
   * - slvt-share
     - pass, 7.8%
   * - floorplan
     - pass, 21 of 21; 56.0% of the L after repair

.. list-table:: Insertion delay and skew (SS, extracted, late arrivals with derate)
   :header-rows: 1

   * - mode
     - clock
     - insertion (ps)
     - skew (ps)
   * - func, capture
     - cclk
     - 302.6
     - 40.8
   * - func, capture
     - lclk
     - 286.2
     - 68.8
   * - func
     - pclk
     - 252.3
     - 9.2
   * - shift
     - tck
     - 388.0 (over 350)
     - 68.8
   * - capture
     - tck
     - 351.4 (over 350)
     - 9.3

In capture mode tck reaches the pclk domain through the pclk mux and the balance buffers that the
clock tree stage puts at the pclk tree's merge, so that its tck arrival in shift matches the other
trees. Each balance step adds about 15 ps; one step fewer would bring capture under 350 ps
without moving the shift-mode skew, whose earliest register is on the lclk tree. Shift mode stays
over on the cclk and lclk trees.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup at SS, func and capture
     - -16.2 ps, 1 endpoint
     - +14.8 ps
   * - hold
     - -1.5 ps (FF, func and capture), -8.5 ps (FF, shift)
     - +8.0 ps (FF, every mode)
   * - data slew over 320 ps
     - 9 pins at FF, worst 324.7 ps
     - 0
   * - clock pins over 60 ps at TT
     - 31, worst 88.8 ps
     - 0, worst 25.8 ps
   * - static IR drop
     - VDD 2.16%, VSS 2.56%
     - VDD 2.24%, VSS 2.57%
   * - routing check
     - pass
     - 146 violations at ECO-rerouted nets
   * - DRC
     - 208 V7.M7.EN.1
     - 13 M2.S.6 and 44 M3.S.6 at ECO-rerouted nets
   * - tck insertion, shift and capture
     - 412.8 and 392.7 ps
     - 388.0 and 351.4 ps
   * - cells, synthesised and placed
     - 120,116 and 119,285
     - 119,732 and 119,415

What R3 did not run or check
----------------------------

The deck ran on 146 of the 729 windows. The corner-spacing markers were traced to the ECO route
session at two markers by hand and for all 146 routing violations by net name; the other deck
markers were not traced one by one. The sign-off command ran with a row for the deck's markers,
so drc is open in its verdict, but with none for the routing check's, which was added after the
run. The release run compared its figures with R2's row in ``signoff.csv``, since it started
before the command wrote R3's.
