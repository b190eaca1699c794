P13 and P14: global route of the 36-entry block
===============================================

P13: P11's global route, run to its end
---------------------------------------

P13 is the global-route stage of P11, run again on P11's clock tree database with the same
inputs (commit a883607 for the stage, 12 threads). It repeated P11's figures at every point that
P11 reached, and ran to its end:

.. list-table::
   :header-rows: 1

   * - step
     - P13
   * - global route
     - no overflow after 27 extra iterations
   * - before repair
     - setup -170.47 ps (TNS -44,442 ps), hold -66.47 ps (TNS -10,522 ps, 1,552 endpoints)
   * - first repair
     - setup +10.88 ps; hold +10.00 ps with 1,031 hold buffers
   * - after the reroute
     - setup -13.12 ps, hold +8.51 ps
   * - after the second repair
     - setup +3.68 ps, hold +10.00 ps, TNS 0; 5 pins over the slew limit, worst by 9.3 ps
   * - stage
     - 1 h 49 min, 5.9 GB

Sessions with one corner loaded on the same global routes read setup -170.47 ps at SS and hold
-66.00 ps at FF before repair, so the stage's session with both corners loaded judged them as
sign-off does.

Where the clock went
--------------------

At the clock tree stage the same database read +0.10 ps of setup and +8.65 ps of hold, in the
stage's own session and in sessions with one corner loaded. The worst hold path at FF at global
route showed why the two stages differ: three stages of the tck route and the cclk trunks
took about twice their price at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - stage of the tree, FF
     - clock tree stage (wide M6 and M7 price)
     - global route
   * - ``tck_route_0`` to the cclk tck gate
     - 28.2 ps
     - 50.6 ps
   * - ``clock_trunk_cclk_2`` to ``clock_trunk_cclk_2_3``
     - 28.9 ps
     - 57.7 ps
   * - ``clock_trunk_cclk_3`` to ``clock_trunk_cclk_3_0``
     - 51.0 ps
     - 113.2 ps

The guides of the global route put these nets on M4 and M5 (for example 99 um of M4 and 131 um of
M5 for ``clock_trunk_cclk_3``, 137 um of M5 for ``tck_route_0``) and none on M6 or M7. The router
gives the clock layers, then M4 to M7, to every clock net that drives no register, and the
trunk rule widens only M6 and M7, so the trunks ran at the default width at 20 ohm/um, where the
clock tree stage prices them at twice the width on M6 and M7 (about 6 ohm/um). The structure that
the clock tree stage planned, and that V4 asks for (trunks and tck's route on M6 and M7 with wide
wires), was therefore not what the router drew, and the global route's repair spent 1,031 hold
buffers and most of its 1 h 49 min on the skew that its estimate of those trunks gave. P13's
extraction after the final stage (below) found the clock faster than either estimate, so the
global route's estimate of these M4 and M5 wires was pessimistic as well as unlike the plan.

P14: clock branches on M6 and M7
--------------------------------

``flow/settings.tcl`` now gives the clock nets above the leaves M6 and M7
(``clock_branch_layer_bottom``), which ``flow/corners.tcl`` passes to the router for the clock
tree, global route and ECO stages. The leaves keep the signal layers.

Sessions of their own on P11's clock tree database tried the global route with the clock
branches on M6 and M7, at three reserves of those layers (SS alone, before repair):

.. list-table::
   :header-rows: 1

   * - reserve of M6 and M7
     - global route
     - setup at SS
     - wire
   * - a quarter (as before)
     - overflow left after 29 extra iterations; the router dropped the trunk rule of
       ``clock_trunk_cclk_2_3`` and ``clock_trunk_cclk_0_1_1`` and stopped (GRT-0116)
     - \-
     - \-
   * - a tenth
     - no overflow after 26 extra iterations; M6 15.6%, M7 8.0% used
     - -160.29 ps
     - 1,612,893 um
   * - none
     - no overflow after 15 extra iterations; M6 15.5%, M7 7.1% used
     - -73.98 ps
     - 1,577,517 um

With no reserve the guides put ``clock_trunk_cclk_3`` on 99 um of M6 and 131 um of M7,
``tck_route_0`` on 140 um of M7 and 19 um of M6, and the leaf net of ``clkbuf_leaf_14`` on M1 to
M4, as intended. The worst path before repair is a recovery check of ``u_occ_lclk.tck_open`` from
``scan_en`` through a NAND2x1 with a 383 ps transition, which the stage's slew repair addresses.
P14 takes the flow with no reserve on M6 and M7.

P14's global route (commit f0503bc, on P11's clock tree database, which the clock tree stage
rebuilt with the same figures):

.. list-table::
   :header-rows: 1

   * - step
     - P13 (branches on M4 to M7)
     - P14 (branches on M6 and M7)
   * - global route
     - no overflow after 27 extra iterations
     - no overflow after 15 extra iterations; M2 51.7%, M3 54.0%, M6 15.5%, M7 7.1%
   * - wire
     - 1,633,898 um
     - 1,577,517 um
   * - before repair
     - setup -170.47 ps, hold -66.47 ps (1,552 endpoints)
     - setup -73.98 ps (TNS -11,242 ps), hold -6.45 ps (TNS -121 ps)
   * - first repair
     - setup +10.88 ps; 1,031 hold buffers
     - setup +15.47 ps (80 buffers, 1,009 resized); 519 hold buffers for 460 endpoints
   * - after the reroute
     - setup -13.12 ps, hold +8.51 ps
     - setup +15.47 ps, hold +9.78 ps
   * - after the second repair
     - setup +3.68 ps, hold +10.00 ps; 5 slew violators
     - setup +26.86 ps, hold +10.01 ps, TNS 0; no slew, capacitance or fanout violator
   * - stage
     - 1 h 49 min, 5.9 GB
     - 51 min, 5.4 GB

P13's back end
--------------

P13's database went on through detailed route, the ECO, mesh and final stages while P14 was
prepared, in the same build folder. Its detailed route ran the flow of cf3104b; its ECO, mesh and
final stages ran from the working tree as it moved to f0503bc, with the clock branch range of
f0503bc in the ECO's incremental global route. They serve as a trial of the back end at this
size, not as a record of one commit.

- Detailed route: 0 markers after 6 passes, 1 h 35 min on 12 threads, peak 47,236,412 kB
  (``runs/route_memory.rst``).
- ECO stage, on its own extraction before repair: setup -25.5 ps (TNS -80.7 ps), hold -22.8 ps
  (TNS -3,056 ps), 4 slew violators, 0 router markers, 0 clock pins over 70 ps. Two swap passes
  moved 11 buffers to RVT; the repair then added or changed 833 cells, mostly hold buffers, and
  the route session routed 3,151 nets (1,472 of them across changed cells) to 1 router marker in
  33 min at 40.9 GB. The rule check around those nets (7.8 min) left 713 violations after its one
  round: 566 corner spacing, 144 end-of-line keep-out, 2 metal spacing and 1 short, on M2 (185),
  M3 (386), M4 (110) and M5 (32). R3's ECO left 146 of the same kinds for 61 cells.
- Mesh and final stages: 2.8 and 0.7 min; every V7 array redrawn, no new stack needed.

The ECO route is the open item of the back end: at P13's hold residue it leaves corner-spacing
violations at the rerouted nets. P14's global route reads hold +10.0 ps with the trunks where the
extraction will find them, which should leave the ECO less to do; whether it does is for P14's
detailed route to show.

P13's final layout, extracted by the flow's ``flow/spef.tcl`` (the platform's RCX rules) and timed
in sessions with one corner each (flow database and constraints of each mode):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - FF hold
   * - func
     - -17.37 ps (TNS -46.06 ps)
     - +8.15 ps
   * - shift
     - not run
     - +8.15 ps (setup at FF +697.2 ps)
   * - capture
     - not run
     - +8.15 ps

``scripts/clock_report.tcl`` on the same database and parasitics (SS):

.. code-block:: text

   mode     clock registers  insertion      skew  verdict
   func     cclk      17211   222.6 ps   47.9 ps  pass
   func     lclk        958   204.1 ps   16.2 ps  pass
   func     pclk        322   256.2 ps   19.1 ps  pass
   shift    tck       18491   263.4 ps   81.7 ps  FAIL
   capture  tck         322   263.4 ps   19.1 ps  pass

   tck by segment: pin to gate, gate and merge, tree least / mean / latest, in all
   shift    cclk   35.4   43.9   102.4 / 123.4 / 150.4   229.7
   shift    lclk   35.4   35.8   136.7 / 140.6 / 153.0   224.2
   shift    pclk   13.9   40.4   190.1 / 200.5 / 209.1   263.4
   CLOCK REPORT FAIL: 1 of 7 clocks over 350.0 ps insertion or 80.0 ps skew

Every insertion is within 350 ps, tck's at 263.4 ps against 309.2 ps at the clock tree stage, but
tck's skew in shift is 81.7 ps against 80. The clock tree stage balanced the pclk tree to the
cclk tree's mean arrival at SS on its estimate (279.6 against 275.3 ps). Extracted, the cclk
side, whose delay is more in wire, came out 72.6 ps faster (202.7 ps mean), and the pclk side,
whose balance chain of eight BUFx4f is all cells, 24.8 ps faster (254.8 ps): pclk's latest
register (263.4 ps) against cclk's earliest (181.7 ps) makes the skew. With the trunks on wide
M6 and M7 in P14 the cclk side may come out faster still. At the clock tree stage the skew in
shift read 46.7 ps, so the gap is between the estimate and the extraction, not in the balance's
aim. Two changes fit: price the clock wires at the clock tree stage nearer to what extraction
gives, so that the balance lands where the extraction will, or take balance buffers out of the
pclk chain on the routed database by the extracted figures, as a scripted ECO step. Neither has
been run.

A detailed route of the whole ECO'd design
------------------------------------------

To see whether the router, left to route the ECO's changed nets with every other net as a
regular net, avoids those violations, one session ran ``detailed_route`` (12 threads, the flow's
layers, 20 passes allowed) on P13's repaired ECO database, in which 3,139 changed nets had no wire
and every other net kept its route. The router did not keep to the changed nets: its first pass
visited the whole design, as release 1.0's first ECO had found.

.. list-table::
   :header-rows: 1

   * - pass
     - markers after the pass
     - time
     - memory, router's count
   * - 0
     - 8,241
     - 23.7 min
     - peak 46.8 GB
   * - 1
     - 1,248
     - 21.8 min
     - peak 47.7 GB

It was stopped in its third pass, at the end of the session, so whether it ends clean is not
known. It costs about as much as the detailed route itself, at the same memory.
