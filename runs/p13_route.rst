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
buffers and most of its 1 h 49 min on the skew that the slower trunks gave.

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
