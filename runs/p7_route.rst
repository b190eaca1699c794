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

Detailed route
--------------

Detailed routing ran its 20 passes in 1 h 43 min on 12 threads, with a peak of 41.9 GB. The
markers after each pass were:

.. code-block:: text

   42,267  7,181  5,532  242  16  5  1  1  1  1  1  1  1  1  1  1  1  1  1  1

The marker left is one short on M4 between ``link0_req_flit[125]`` and a pin of
``g_ingress[0].u_ingress.u_ram_high.u_ram``. The final stage then placed 738,784 fillers and
wrote the DEF and GDS.

Sign-off groups on the routed database
--------------------------------------

``signoff run`` ran on this database in three parts (``--only``, with the committed
configuration of 4d46808 and 1fbb14c), as the first look at a routed layout. These runs are no
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - slack
     - setup -41.9 ps in func and capture at SS (``u_scheduler.issue_addr[0]`` to
       ``g_bank[15].u_bank.access_wdata[10]``), 40 endpoints, TNS -287 ps; shift meets
       setup; hold is met everywhere, worst +1.3 ps at FF
   * - electrical
     - 456 pins over the 320 ps slew limit at SS (worst 405.8 ps), on 78 nets, most of them
       placement buffers with over 100 loads and the scan enable
   * - clocks
     - 22 clock pins over 60 ps at TT (worst 69.1 ps at ``g_bank[6].u_bank.access_valid``)
   * - drc
     - 253 markers of M6.W.2 (M6 shapes at most 0.64 um tall) in the 146 windows that the
       deck ran on, one at each stack of vias from M5 to M8: pdngen fills the 1.6 um M8
       strap width with 20 cut rows, which leaves M6 pads 1.5 um tall
   * - structure
     - 145 constant outputs and 158 unread inputs, all of them fixed or reserved flit bits
       and APB bits that the interface ignores; they are now listed under ``[[allow]]``
   * - power, ir
     - 204.85 mW; static drop 16.75% on VSS and 15.16% on VDD against 3%
   * - lvs, equiv, rtl, crossings, placement, macros, grid, size, antenna, corners,
       parasitics, sdc, constrained, exceptions
     - pass

IR drop
-------

Of the 204.85 mW, 123 mW are the macros: the platform's views give every macro clock pin
1.345 pJ an edge, 2.83 mW a bank and 5.52 mW a FIFO macro, and sign-off adds
``macro_mw`` (3 mW and 1 mW) on top. The specification's load is 56 mW in all.

Trial analyses with OpenROAD's PSM on the routed database, with sign-off's layer resistances,
the same workload power per cell and the same kind of feed points, separated the causes. They
are not sign-off figures.

.. list-table:: Worst static drop (mV, and % of 0.63 V)
   :header-rows: 1

   * - grid
     - macro load
     - VSS
     - VDD
   * - as built (one strap of each rail in 20 um on M8 and M9)
     - Liberty and ``macro_mw``
     - 95.3 (15.1%)
     - \-
   * - as built
     - ``macro_mw`` only
     - 35.5 (5.6%)
     - 31.6 (5.0%)
   * - three straps of each rail in 20 um on M8 and M9
     - Liberty and ``macro_mw``
     - 54.0 (8.6%)
     - \-
   * - three straps
     - ``macro_mw`` only
     - 15.9 (2.5%)
     - 12.9 (2.0%)
   * - three straps, stack vias cut to eight rows
     - ``macro_mw`` only
     - 17.7 (2.8%)
     - 16.0 (2.5%)

The M9 straps carry most of the drop: only the straps under a pad are fed, and the bumps of one
rail are 71 to 100 um apart. The worst point left is bank 7 in the bottom right corner, about
45 um from the nearest bump column.

Fixes
-----

- ECO stage (``flow/eco.tcl``) on the routed database: extract, repair slew and capacitance,
  setup and hold on the extracted wires, upsize the clock leaf buffers whose sinks are slower
  than 70 ps at SS, legalise the changed cells with the others locked, and reroute only the
  nets that changed and the nets with a router marker. On this database it found 78 slew nets
  (76 buffers), 56 setup endpoints (12 cells resized, estimated WNS +6.4 ps) and 6 hold
  buffers, and 206 nets to reroute. The clock step, added after that run, picked 3 leaf buffers
  in a trial on the same database. Its detailed route was stopped by the
  machine's memory limit, so it has no result on this database.
- Mesh stage (``flow/mesh.tcl``): two more straps of each rail in every 20 um on M8 and M9,
  joined to M9 only, and the stack vias cut to eight rows.
- Macro views without internal power (``scripts/macro_views.py``), so that the analysis takes
  the specification's 3 mW and 1 mW.

These stages ran first in run R1.
