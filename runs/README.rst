Runs
====

Each row is one run of the flow on the committed RTL. Figures are at the SS corner with ideal
clocks, 5% derates and the specification's uncertainties, so they are placement estimates and
rest on the typical-only SRAM views (with their 10% derate). From P5 on, the clocks are
propagated, hold is worst over SS and FF, and the figures are those of the last stage with wire
estimates. A dash means not run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - window
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells (synthesis, placed)
     - cell area (um2)
   * - P1
     - flow 7fc2a8b
     - 48
     - detailed placement
     - -514.4 (cclk -190.4)
     - -371,873
     - \-
     - \-
     - \-
     - 139,030, -
     - 29,844
   * - P2
     - flow 17f499e
     - 48
     - detailed placement
     - -5.3
     - -103
     - \-
     - \-
     - \-
     - 144,377, -
     - 29,843
   * - P3
     - flow e2e63e4
     - 32
     - detailed placement, trial global route
     - -3.3
     - \-
     - \-
     - 8 (trial)
     - \-
     - 123,166, -
     - 27,564
   * - P4
     - 75aa969
     - 28
     - detailed placement
     - -3.9
     - -8.6
     - \-
     - \-
     - \-
     - 119,191, 108,513
     - 27,047
   * - P5
     - 46f4eaa, flow 308f0a2
     - 28
     - global route; detailed route stopped in pass 3 (16,789 markers after pass 2)
     - +0.1
     - 0
     - +9.9
     - 0
     - \-
     - 118,727, 120,386
     - 29,328
   * - P6
     - 46f4eaa, flow b94fb3b
     - 28
     - global route; detailed route stopped in pass 10 (1,763 markers, rect-only on trunks)
     - +0.1
     - 0
     - +10.0
     - 0
     - \-
     - 118,727, 120,292
     - 29,316
   * - P7
     - 46f4eaa, flow 4d46808
     - 28
     - final (20 detailed-route passes, 1 marker left)
     - -1.0
     - -1.0
     - +10.0
     - 0
     - 1 marker
     - 118,727, 120,292
     - 29,316
   * - R1
     - 5c47110 (clean checkout)
     - 28
     - final, ``make signoff``; SIGNOFF FAIL
     - -43.2 (extracted)
     - -302.4
     - +1.6
     - 0
     - 1 marker; GDS: 253 M6.W.2
     - 118,727, -
     - \-
   * - R2
     - bc534be to b121714 (clean clone)
     - 28
     - final, ``make signoff``; ECO stopped in its reroute; SIGNOFF FAIL
     - -16.2 (extracted)
     - -16.2
     - -8.5 (FF, shift)
     - 0
     - 0 markers; GDS: 208 V7.M7.EN.1
     - 120,116, 119,285
     - 16,200
   * - P8
     - e624331, ``WINDOW_ENTRIES=36 WINDOW_ADDRESS_ORDER=1``
     - 36, per-address order
     - detailed placement; die sized by the flow at 276.48 um square, over the outline
     - -2.0
     - -10.2
     - \-
     - \-
     - \-
     - 144,958, 130,646
     - 29,741
   * - R3
     - a62deba to 282353b (clean clone)
     - 28
     - final, ``make signoff``, release run of 1.0; SIGNOFF FAIL
     - +14.8 (extracted)
     - 0
     - +8.0 (FF)
     - 0
     - 0 markers from the router; routing check: 146 corner-spacing and end-of-line
       violations at ECO-rerouted nets; GDS: 13 M2.S.6, 44 M3.S.6
     - 119,732, 119,415
     - 16,215
   * - R4
     - 379fce4 to aa3b903 (clean clone)
     - 28
     - final, ``make signoff``; SIGNOFF PASS, clock report failing on tck
     - +14.8 (extracted)
     - 0
     - +4.4 (FF)
     - 0
     - 0 markers from the router; routing check: 0 violations; GDS: pass
     - 119,732, 119,354
     - 16,210
   * - P9
     - 5c0dd3a to 78ca04d
     - 36, per-address order
     - clock tree, stopped in setup repair; 274.32 um box, ingress pairs on their pins
     - +6.4 placed; -14.7 in the tree's repair
     - 0 placed
     - \-
     - \-
     - \-
     - 144,959, 130,432
     - 29,741
   * - P10
     - 72f85a4
     - 36, per-address order
     - global route, stopped on overflow (837 gcells); ingress pairs at the inner corner
     - +7.9 placed; -3.7 after the tree
     - -3.7
     - +7.7
     - 837 gcells
     - \-
     - 144,959, 131,546
     - 29,741
   * - P11
     - 911bff7
     - 36, per-address order
     - global route, stopped in its second setup repair; routability-driven placement, fourth clock structure
     - +6.0 placed; +0.1 after the tree; -170.5 before and +10.9 after the global route's setup repair, -13.1 after its reroute
     - 0 placed
     - +8.7 (tree); +8.5 at global route after its reroute
     - 0 (27 extra iterations)
     - \-
     - 144,959, 131,441
     - 29,741
   * - P12
     - trial branch on 911bff7
     - 36, per-address order
     - global route, stopped in repair; bank registers held beside their pins (not taken)
     - +6.3 placed; -0.4 after the tree; -248.7 before the global route's repair
     - 0 placed
     - +9.5 (tree)
     - 0 (28 extra iterations)
     - \-
     - 144,959, 132,133
     - 29,741
   * - P13
     - a883607 (global route), cf3104b (detailed route), working tree to f0503bc (ECO, final)
     - 36, per-address order
     - final; P11's global route run to its end, then the back end as a trial
     - +3.7 at global route; -17.4 extracted (own RCX, func, SS)
     - -46.1 extracted
     - +10.0 at global route; +8.2 extracted (FF, every mode)
     - 0 (27 extra iterations)
     - 0 markers from the router; ECO rule check: 713 violations (566 corner spacing, 144
       end-of-line, 2 spacing, 1 short) at ECO-rerouted nets
     - 144,959, 140,335 at global route
     - 29,741
   * - P14
     - f0503bc
     - 36, per-address order
     - global route; clock branches on M6 and M7, no reserve there
     - +26.9 at global route
     - 0
     - +10.0 at global route
     - 0 (15 extra iterations)
     - \-
     - 144,959, 140,335 at global route
     - 29,741
   * - P16
     - 82dc101 (flow), 7794a40 (RTL)
     - 36, per-address order, four design cycles, reads after closure
     - global route, then detailed route; scan enable tree
     - +7.45 placed; +0.83 after the tree; -128.9 before and +27.2 after the global route's repair
     - 0
     - +9.34 (tree); +10.01 at global route
     - 0 (14 extra iterations)
     - \-
     - 146,451, 142,591 at global route
     - 29,871
   * - P17
     - 7738af6
     - 36, per-address order, four design cycles, reads after closure
     - final, with the ECO stage of 818ceeb; trial sign-off groups
     - +6.92 placed; -0.88 after the tree's repair (-328.6 before); -92.2 before and +27.2
       after the global route's repair; -7.0 routed (extracted again with the nets renamed)
     - 0
     - +8.75 (tree); +10.01 at global route; -14.1 routed (the same); the ECO sessions' own
       readings were wrong (``p17_eco.rst``)
     - 0 (13 extra iterations)
     - 6 ``Rect Only`` markers from the router on two trunks; ECO rule check: 0 violations
       around its 14 rerouted nets
     - 146,569, -
     - 29,884
   * - P18
     - 6ca636f (flow), 7738af6 (RTL)
     - 36, per-address order, four design cycles, reads after closure
     - detailed route, from P17's placement, with the trunks at three times the minimum width,
       the clock ports buffered and the nets renamed before the detailed route
     - +0.51 after the tree's repair (-322.3 before); -57.3 before and +27.5 after the global
       route's repair
     - 0
     - +8.85 (tree); -4.3 before and +10.00 after the global route's repair
     - 0 (13 extra iterations)
     - 0 router markers after 8 passes
     - 146,569, -
     - 29,884
   * - P19
     - 86caa3e (flow), 7738af6 (RTL)
     - 36, per-address order, four design cycles, reads after closure
     - global route, from synthesis; hold repaired with every clock path derated to 0.88 and
       1.12
     - +6.92 placed; +0.21 after the tree's repair; -227.89 before and +27.22 after the global
       route's repair
     - 0
     - +12.62 (tree, 9,919 hold buffers); +2.83 before and +12.83 after the global route's
       repair (1,426 more)
     - 0 (29 and then 9 extra iterations; trunk rule dropped on one trunk, GRT-0273)
     - \-
     - 146,569, -
     - \-
   * - P20
     - 8f34864 (flow), 7738af6 (RTL)
     - 36, per-address order, four design cycles, reads after closure
     - global route, from P19's placement; hold repaired with the clock network above the leaves
       derated to 0.80 and 1.20
     - +0.21 after the tree's repair; -152.05 before and +27.07 after the global route's repair
     - 0
     - +11.20 (tree, 11,689 hold buffers); +6.63 before and +11.59 after the global route's
       repair (758 more)
     - 0 (25 extra iterations; every trunk kept its rule)
     - \-
     - 146,569, -
     - \-

From R1 on, the figures are the sign-off command's, with extracted parasitics. P8 is a trial of
the per-address order, before it was built. P9 to P11 take the release 1.1 block through the
flow in a working checkout's build folder (``p9_placement.rst``), with placement estimates.

Records:

- :doc:`p1_first_placement`: the first placement at 48 entries and what it showed.
- :doc:`window_size`: the cell counts and throughput that set the window to 28 entries.
- :doc:`p4_placement`: the placement of the 28-entry window, the run behind the README's figures.
- :doc:`pulse`: the clock controller pulse-sequence simulation.
- :doc:`p5_clock_tree`: the clock tree, insertion delay and skew, and routing.
- :doc:`p6_route`: shorter clock roots, a lighter M2 and the detailed route.
- :doc:`p7_route`: the clock trunks at the default width, the detailed route, and the first
  sign-off groups on a routed database.
- :doc:`r1_signoff`: the first full ``make signoff`` from a clean checkout.
- :doc:`r1_estimate_gap`: the gap between R1's global-route estimates and its extraction, which
  set the margins of R2's global route.
- :doc:`ir_drop`: why R1's static drop was twice the trial figures, and the grid fix.
- :doc:`cts_tck`: the three clock tree structures tried for tck, with the leaf sizing.
- :doc:`write_throughput`: the write throughput attempts, the per-address order, its review,
  the testbench with it and its placement (P8).
- :doc:`r2_signoff`: the second full ``make signoff``, with the ECO stage on the way.
- :doc:`mutants`: the mutants that the design's own testbench missed, and the tests added.
- :doc:`p9_placement`: the release 1.1 block through placement, the clock tree and global route
  (P9 to P12).
- :doc:`route_memory`: the memory of the detailed route at each thread count.
- :doc:`p13_route`: P11's global route run to the end, the clock branches on M6 and M7 (P14).
- :doc:`p16_layout`: the mended RTL with the scan enable tree.
- :doc:`p17_eco`: the ECO stage on P17's routed database: the partly annotated extraction and
  what it hid, the taps and trees balanced again, the net names, and the ECO route among the
  routed nets.
- :doc:`p18_route`: P18, the clock tree stage to the detailed route with the port buffers, the
  wider trunks and the renamed nets.
- :doc:`p19_hold_margin`: P19 and P20, hold margin by a clock derate during the pre-route hold
  repair, and where the estimate of the clock trees errs.
- :doc:`eco_route`: the trials on R2's routed database that made the ECO stage route only the
  changed nets, and those on R3's that gave it the rule check and the threshold-voltage swaps.
- :doc:`r3_signoff`: the third full ``make signoff``, the release run of 1.0.
- :doc:`r4_signoff`: the fourth full ``make signoff``, with an ECO stage that swaps threshold
  voltages and reroutes nothing.

The placed picture is ``placed.png`` and the timing excerpt ``placed_timing.txt`` (the head of the
placed timing report), both from P16, the mended 36-entry block in the 274.32 um outline.
The routed picture is ``routed.png``, the drop map ``ir_map_r4.png``, the worst paths
``r4_worst_paths.txt`` and the capture-mode paths ``r4_capture.txt``, all from R4 (the excerpts
written by ``scripts/worst_paths.py`` and ``scripts/capture_excerpt.py``); ``ir_map_r3.png``,
``r3_worst_paths.txt`` and ``r3_capture.txt`` are R3's; ``ir_map_r2.png`` and
``r2_worst_paths.txt`` are R2's; ``ir_map.png``, ``r1_worst_paths.txt`` and
``r1_func_ss_setup.txt`` are R1's. ``signoff.csv`` is written by ``signoff run --record``, here
in run R4.
