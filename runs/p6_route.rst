P6: shorter clock roots and a lighter M2
========================================

This run rebuilds the clock tree and global route of P5 on the same placement (RTL 46f4eaa)
with three changes from flow commit b94fb3b, and then routes in detail. Every stage ran on 8
threads. Timing in the stages is at SS and FF together, with 5% derates and the flow
constraints, on wire estimates, so the figures are estimates and rest on the typical-only SRAM
views.

Cause
-----

The clock path to the latest cclk flop in P5 (``report_checks -format full_clock_expanded`` on
the globally routed database) showed two buffers that the tree builder put between the cclk
pin and the one clock gate beside it::

     2    7.0   35.6   15.4   15.4 ^ cclk (in)
     1    2.6   10.6   22.1   37.4 ^ clkbuf_0_cclk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.4    8.7   16.9   54.7 ^ clkbuf_1_0__f_cclk/Y (BUFx16f_ASAP7_75t_SL)
     1    8.4   48.5   29.9   85.0 ^ u_occ_cclk.u_fast_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     1    2.5   13.7   27.6  117.3 ^ u_occ_cclk.u_merge.u_or/Y (OR2x6_ASAP7_75t_SL)

The lclk and pclk pins had the same pair. Below the merge the tree has eight levels and takes
about 237 ps to the leaves. Three trial trees with larger sink clusters (30, 40 and 60 sinks,
5 to 6 levels) gave 377 to 396 ps for cclk at the tree stage against 371.5 ps for the stock
clustering, because the fewer levels drove longer wires, so the clustering was left as it was.

Fixes
-----

- After the tree is built, the stage connects each functional clock gate to its pin and
  removes the buffers between them, and the controller gates become ``ICGx4`` (SLVT).
- ``repair_clock_inverters`` runs before the tree, for the lclk controller's falling-edge
  ``tck_open`` flop, which saw 380 ps of slew in P5.
- Global route reserves 50% of M2 and 35% of M3 (25% of M4 to M7), in place of 25% on every
  layer, because 18,706 of the 62,389 markers after P5's first detailed-route pass were M2
  end-of-line keep-outs at the cell pins.

Results at global route
-----------------------

.. list-table:: Slack over SS and FF (ps)
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - after the tree, before repair
     - -246.7
     - -1,741
     - -102.2
     - -36,793
   * - end of 4_cts (7,350 hold buffers)
     - -47.2
     - -47.2
     - +1.1
     - 0
   * - global route, before repair
     - -70.6
     - -4,759
     - -2.8
     - -3.0
   * - global route, after repair (108 hold buffers)
     - +0.1
     - 0
     - +10.0
     - 0

No slew, capacitance or fanout miss is left at global route (30 in P5). The router met every
layer without overflow, and M2 demand fell by 22% (419,599 to 325,152) for 2% more wire
(1,301,054 um)::

    M2              663637        325152           49.00%             0 /  0 /  0
    M3             1147130        575788           50.19%             0 /  0 /  0
    Total          5966259       1840134           30.84%             0 /  0 /  0

``scripts/clock_report.tcl`` on the globally routed database (SS, late arrivals with the 5%
derate, clock wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - insertion P5 (ps)
     - insertion P6 (ps)
     - skew P6 (ps)
     - verdict
   * - func, capture
     - cclk
     - 354.8
     - 310.2
     - 55.9
     - pass
   * - func, capture
     - lclk
     - 336.4
     - 293.2
     - 61.2
     - pass
   * - func
     - pclk
     - 337.9
     - 286.2
     - 2.6
     - pass
   * - shift
     - tck
     - 414.0
     - 403.2
     - 69.5
     - fail
   * - capture
     - tck
     - 405.4
     - 388.2
     - 2.6
     - fail

tck still misses 350 ps. It reaches the merge about 165 ps after its pin, after 120 um of wire
and the tck gate, and then takes the same 238 ps tree as cclk. Meeting the target needs a
trunk of the plan's kind on M6 and M7 from the tck pin and a shallower cclk tree below the
merge. The tree builder does not build either: its trunk is buffered again unless the stage
places its own trunk buffers and builds only the leaf nets (``-clk_nets``).

Detailed route, first attempt
-----------------------------

Detailed routing started on this database with the P5 settings (8 threads, up to 64 passes).
The first pass ended with 54,143 markers (62,389 in P5), and the passes after it took 42, 33,
21, 13, 11 and 10 minutes::

    54143  14499  12870  4685  3236  2571  2203  1956  1763

The count fell by only a tenth a pass from the seventh pass on. The marker report of pass 5
(``-drc_report_iter_step 5``) put 2,425 of its 2,600 markers on clock nets, all of them
``Rect Only``, for example::

    violation type: Rect Only
        srcs: net:clknet_8_49_0_core_cclk
        bbox = (120.1770, 64.3560) - (120.2010, 64.3920) on Layer M4

The trunk rule doubled the wire width, and where a double-width trunk meets a via or a pin of
default width the merged shape is not a rectangle, which ASAP7's M2 to M7 forbid. The router
cannot remove such a shape, only move it. The run was stopped in its tenth pass, at 1,763
markers (M4 837, M5 621 and M2 195 of them rect-only), with 41 GB of peak memory.

The fix keeps the double spacing and drops the double width (flow commit 4d46808), so the
trunks are still kept apart from signals but every clock wire has the default width. The stage
now also stops after 20 passes and runs on 12 threads, and any markers left then go to an ECO
stage on the routed database. Run P7 (``p7_route``) rebuilds the clock tree and global route
with the new rule and routes them.
