R4: fourth full sign-off run
============================

Run R4 is the fourth ``make signoff`` on the routed block. It started from a clean clone of
commit 379fce4 with an empty build folder and an empty HOME. The clone was moved during the run,
each time before the first stage whose inputs changed:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - why the clone moved, and from which stage the run went on
   * - 379fce4
     - first start, with hold repaired to 20 ps at global route; stopped in global route, where
       the repair had found 13,948 endpoints under the margin and had inserted 1,223 hold buffers
       in 15 minutes with the worst still at +7.7 ps
   * - af4553a
     - hold repaired to 10 ps at global route again, as in R3; the run went on from global route
   * - 3828a8c
     - the ECO stage's threshold-voltage swaps, its route in rounds and its rule check (3319210),
       written and tried on R3's routed database while R4 routed; make was stopped once the
       detailed route database was written, and the run went on from the ECO stage's extraction
   * - aa3b903
     - R4's own hand-off views (``make handoff-update`` in the clone, after the final stage) and
       the routing and drc rows out of ``signoff/pending``, before the sign-off command started
       and the own steps ran

Every stage up to the clock tree ran once, at 379fce4, whose inputs to those stages are R3's (the
clock tree database is byte for byte R3's). Global and detailed route ran once with the inputs of
af4553a, which are R3's: global route reached R3's figures, and detailed route R3's marker counts
in every pass. The ECO, mesh and final stages ran at 3828a8c, and the hand-off views, the
sign-off command and the own steps at aa3b903, whose flow and scripts are the same. Stages ran at
pinned thread counts: 8 for placement and the clock tree, 12 for global and detailed route, 8 for
the ECO stage, 4 for the rest.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - synthesis to clock tree
     - as R3: 119,756 cells, 27,149 um2 after synthesis; the clock tree database equals R3's;
       clock tree 9.0 minutes, 2.9 GB
   * - global route
     - as R3: -129.2 ps setup and -5.7 ps hold before repair, +19.1 ps and +10.0 ps after; no
       overflow; 44.9 minutes (beside the ECO trials), 4.9 GB
   * - detailed route
     - as R3: 8 passes to 0 markers (43,782, 7,137, 5,415, 236, 16, 10, 2, 0), 1 h 24 min on
       12 threads, peak 42.9 GB
   * - ECO
     - residue on its own extraction: 0 markers, 0 slew and capacitance violations, setup
       +14.7 ps, hold +1.2 ps, 0 clock pins over 70 ps at SS (as R3). Threshold-voltage swaps:
       24 ``BUFx2`` and 1 ``BUFx5`` from LVT to RVT in one pass, each with at least 40 ps of
       setup slack on every pin; hold +4.4 ps, setup +14.7 ps. No hold buffer, since +4.4 ps is
       above the 4 ps floor; no new or moved cell, no net rerouted, nothing for the rule check
       to look at. 4.0 minutes, 5.2 GB
   * - mesh
     - every V7 array redrawn with 20 rows; no new stack was needed; 2.3 minutes
   * - final
     - DEF, GDS and SPEF written

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run signoff/dms_home.toml --record -j 12``)
beside the own steps. Its verdict:

.. code-block:: text

   SIGNOFF PASS dms_home: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   MAKE SIGNOFF FAIL: 1 of 11 steps failed, logs in .../build/signoff-scripts (clock-report)

The worst paths of each mode, corner and check are in ``r4_worst_paths.txt``, the capture-mode
paths of each domain in ``r4_capture.txt``, the routed picture in ``routed.png`` and the drop map
in ``ir_map_r4.png``.

.. list-table:: WNS and hold WNS in ps, extracted
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +14.8 / +27.2
     - +152.6 / +13.0
     - +209.3 / +4.4
   * - shift
     - +259.3 / +27.2
     - +434.9 / +13.0
     - +534.5 / +4.4
   * - capture
     - +14.8 / +27.2
     - +152.6 / +13.0
     - +209.3 / +4.4

TNS is 0 in every mode and corner. Hold at FF is +4.4 ps, as the ECO session read after its
swaps; R3's +8.0 ps came from the 60 hold buffers that R4 did without.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack, electrical, clocks
     - pass: setup and hold in every mode and corner, data slew, and clock pin slew at TT
   * - routing
     - pass: 0 violations, 0 opens and 0 shorts on 120,568 signal nets; 57.6 minutes
   * - drc
     - pass in the 146 windows that the deck ran on; no M2.S.6 or M3.S.6 marker
   * - ir
     - pass: VDD 2.24% (14.1 mV, at 228, 129 um), VSS 2.57% (16.2 mV, at 257, 20 um)
   * - rebuilt
     - pass, 15 of 15, against the views committed at aa3b903
   * - power
     - 108.1 mW at SS on the bench workload, macros 59.6 mW, leakage 4.7 mW
   * - mutants
     - pass: 93.3% of all (28 of 30) and 95% of control mutants (19 of 20)
   * - record
     - the command wrote 22 figures to ``signoff.csv``, not compared
   * - size, structure, design, bench, equiv, coverage, rtl, lvs, gatesim, placement, grid,
       macros, parasitics, corners, crossings, exceptions, constrained, sdc, goals
     - pass; 119,732 cells synthesised, 119,354 placed, 99,220 without buffers and ties; die
       70,586 um2

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - result
   * - scan-shift
     - pass: 16 chains flush; the swapped netlist fails as it must
   * - fourstate, pulse
     - pass on the RTL, and each fails on its bad input as it must
   * - pulse-netlist
     - pass on R4's final netlist
   * - capture-ss, capture-ff
     - pass: 0 of 6 sections negative (cclk, lclk and the pclk domain on tck); at FF the worst
       hold is +5.5 ps (cclk), +4.4 ps (lclk) and +6.8 ps (tck)
   * - clock-report
     - fail on tck: 387.9 ps in shift and 351.4 ps in capture against 350 ps
   * - gray-skew
     - pass, worst 53.6 ps (egress port 1 read pointer)
   * - slvt-share
     - pass, 7.8%
   * - floorplan
     - pass, 21 of 21

.. list-table:: Insertion delay and skew (SS, extracted, late arrivals with derate)
   :header-rows: 1

   * - mode
     - clock
     - insertion (ps)
     - skew (ps)
   * - func, capture
     - cclk
     - 302.0
     - 40.4
   * - func, capture
     - lclk
     - 286.1
     - 69.4
   * - func
     - pclk
     - 252.3
     - 9.2
   * - shift
     - tck
     - 387.9 (over 350)
     - 69.4
   * - capture
     - tck
     - 351.4 (over 350)
     - 9.3

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - ECO stage
     - 60 hold buffers and 1 slew buffer, 335 nets rerouted
     - 25 buffers swapped to RVT, no cell added, no net rerouted
   * - hold at FF
     - +8.0 ps
     - +4.4 ps
   * - routing check
     - 146 violations at ECO-rerouted nets
     - pass
   * - DRC
     - 13 M2.S.6 and 44 M3.S.6 at ECO-rerouted nets
     - pass
   * - setup at SS
     - +14.8 ps
     - +14.8 ps
   * - tck insertion, shift and capture
     - 388.0 and 351.4 ps
     - 387.9 and 351.4 ps
   * - verdict of the sign-off command
     - SIGNOFF FAIL (routing failed, drc open)
     - SIGNOFF PASS (28 passed)

What R4 did not run or check
----------------------------

The deck ran on 146 of the 729 windows, as in R3. ``signoff run --release`` was not run on R4.
The ECO stage's rule check and its further rounds did not run on R4, since it routed no net; they
ran on R3's database only (``eco_route.rst``). Swapping scan flops to RVT, which would also raise
the hold of paths from one flop's output straight into the next flop's scan input, was left out
after its trial on R3's database read a worst setup slack of -4,506.7 ps that was not explained.
