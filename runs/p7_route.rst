P7: clock trunks at the default width
=====================================

This run repeats P6 from the clock tree on, with flow commit 4d46808: the trunk rule keeps
double spacing at the default width, detailed routing stops after 20 passes, and it runs on
12 threads. The RTL is that of 46f4eaa and the placement that of P5 and P6. Timing in the
stages is at SS and FF together, with 5% derates and the flow constraints, on wire estimates.

Clock tree and global route
---------------------------

The tree stage built the same tree as P6 (the same slack before repair, -246.7 ps setup and
-102.2 ps hold) and inserted 7,350 hold buffers. Global route met every layer without
overflow (M2 48.9%, M3 50.1%, 1,300,204 um of wire), and its repair inserted 212 buffers for
slew and 274 hold buffers.

.. list-table:: Slack over SS and FF (ps)
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - end of 4_cts
     - -48.7
     - -49.0
     - +9.0
     - 0
   * - global route, before repair
     - -68.7
     - -4,988
     - -4.4
     - -11.6
   * - global route, after repair
     - -1.0
     - -1.0
     - +10.0
     - 0

Seventeen inputs of one net's loads (``_215031_/A1`` and others) are left up to 4 ps over the
320 ps slew limit, the same inputs as in P5, and go to the ECO stage.

``scripts/clock_report.tcl`` on the globally routed database (SS, late arrivals with the 5%
derate):

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - insertion P6 (ps)
     - insertion P7 (ps)
     - skew P7 (ps)
     - verdict
   * - func, capture
     - cclk
     - 310.2
     - 323.5
     - 56.2
     - pass
   * - func, capture
     - lclk
     - 293.2
     - 325.7
     - 79.0
     - pass
   * - func
     - pclk
     - 286.2
     - 288.2
     - 3.3
     - pass
   * - shift
     - tck
     - 403.2
     - 443.6
     - 78.9
     - fail
   * - capture
     - tck
     - 388.2
     - 401.8
     - 3.3
     - fail

The same tree now reads 13 to 40 ps slower, because the estimate prices the trunks at the
default width, which has twice the resistance of P6's double width. The lclk skew is 1 ps
inside the limit. Lower trunk resistance without the rect-only shapes needs the trunks on M6
and M7, whose default wires are wider, as the plan draws them. That is the third attempt at
the tck target, together with a trunk from the tck pin.
