P5: clock tree and routing
==========================

This run takes the 28-entry window from synthesis through the flow's own clock tree, global
route and detailed route stages (``make cts``, ``make route-global``, ``make route``). The RTL is
that of commit 46f4eaa and the flow that of commits 48d25b0 and 308f0a2. Placement was rebuilt
first, because the RTL had changed since P4, and ended at -1.6 ps of setup slack with ideal
clocks. Every stage ran on 8 threads. Timing in the stages is at SS and FF together, with 5%
derates and the flow constraints, on wire estimates (placement, then global route), so the
figures are estimates and rest on the typical-only SRAM views.

Clock tree
----------

The stage first places each clock controller beside its clock pin. Global placement had left the
gates of both controllers at the bottom edge, by the tck and test pins, while their merge cells
stood at the inner corner, so cclk ran about 160 um down to its gate and back up before its tree
started. The gates become ``ICGx2`` and the merge ``OR2x6``, both SLVT. The 32 clock pins of the
24 macros are taken off their nets before the tree is built and hung afterwards on the leaf net of the
nearest register of the same clock. The tree builder reported::

    Total number of Clock Roots: 11.
    Total number of Buffers Inserted: 2503.
    Total number of Sinks: 17264.

In shift mode tck reaches every register through the cclk, lclk and pclk trees, which the
builder balances each on its own. The stage therefore delays the shorter trees at their roots
until the mean tck arrival of each is within 10 ps of the latest::

    Balance step 0: mean tck arrival u_occ_cclk.u_merge.u_or 412.8, u_occ_lclk.u_merge.u_or 387.7, u_pclk_mux.u_merge.u_or 253.6
    Balance step 11: mean tck arrival u_occ_cclk.u_merge.u_or 412.8, u_occ_lclk.u_merge.u_or 408.6, u_pclk_mux.u_merge.u_or 414.5

Before the balance, a trial tree on the P4 database missed hold by up to 340 ps on paths between
domains (``u_apb.u_sync_request.stage_first[1]``), which shift mode times on tck. After it the
worst hold miss was 47 ps, at an SRAM data input, and hold repair inserted 7,457 buffers. The
431 clock nets that drive no register carry the ``clock_trunk`` rule (double width and spacing).

.. list-table:: Slack over SS and FF (ps)
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - after the tree
     - -220.4
     - -1,712
     - -111.1
     - -37,567
   * - after the balance
     - -220.4
     - -1,715
     - -46.7
     - -37,243
   * - after repair (end of 4_cts)
     - -20.1
     - -21.3
     - +3.5
     - 0
   * - global route, before repair
     - -43.7
     - -2,158
     - -4.5
     - -14.5
   * - global route, after repair
     - +0.1
     - 0
     - +9.9
     - 0

The setup miss left by the tree stage was one path, the cclk controller's enable into its fast
gate (``u_occ_cclk.u_fast_gate.u_icg/ENA``, ``RSZ-0062``): the enable logic stayed at the bottom
edge when the controller moved. Repair at global route closed it.

Insertion delay and skew
------------------------

``scripts/clock_report.tcl`` on the globally routed database (placement wire estimate, clock
wires on M5), late arrivals at SS with the 5% derate, from the clock pin to the flops:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - flops
     - insertion (ps)
     - skew (ps)
     - SRAM clock pins (ps)
     - verdict
   * - func, capture
     - cclk
     - 15,965
     - 354.8
     - 55.9
     - 336.9 to 369.4
     - fail
   * - func, capture
     - lclk
     - 958
     - 336.4
     - 61.3
     - \-
     - pass
   * - func
     - pclk
     - 322
     - 337.9
     - 2.7
     - \-
     - pass
   * - shift
     - tck
     - 17,245
     - 414.0
     - 68.1
     - 396.1 to 428.6
     - fail
   * - capture
     - tck
     - 322
     - 405.4
     - 2.7
     - \-
     - fail

Skew is within 80 ps everywhere. Insertion delay misses 350 ps for cclk by 5 ps and for tck by
64 ps, as review finding R10 foresaw. tck adds about 60 ps to cclk's insertion on its way from the
bottom edge to the controllers. The
lclk and pclk trees were delayed to the cclk tree's arrival by the balance, so their insertion
follows cclk's. The script's first run, on the database before the tree, failed every clock
(50,617 ps for cclk), as it must.

Global route
------------

The global router met every layer without overflow::

    Total          6532823       1817431           27.82%             0 /  0 /  0

M3 is the busiest layer at 45.8%, then M2 at 41.9%. Repair on the routed estimates inserted 212
buffers for 141 slew misses and 109 hold buffers. The block then holds 120,386 cells (8.4% SLVT)
of 16,219 um2, or 29,328 um2 with the macros, against 27,047 um2 at synthesis. Thirty slew
misses are left, the worst on the
clock pin of ``u_occ_lclk.tck_open`` (380 ps against 320), whose tck branch the tree builder did
not buffer.

Detailed route
--------------

Detailed routing started on the globally routed database, with no overflow and timing met, on
8 threads. Its first pass took 33 minutes and 39 GB and ended with::

    [INFO DRT-0199]   Number of violations = 62389.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4429    157   1197     25    656     89    449      0     38      0     14
    eolKeepOut           0  18706      0   1941      0   1405      0    253      0     20      0      2

Most markers lie on M2 (end-of-line keep-out, 18,706), the layer of the cell pins, where the
hold buffers and the placement at 62% density crowd the pin access. The wire length was
1,052,633 um with 1,452,300 vias.

The second pass took 41 minutes and cut the markers to a quarter::

    [INFO DRT-0199]   Number of violations = 16789.
    Short                0    589     13    324      0    104      0      1      0      1      0      0
    eolKeepOut           0   4314      0    581      0    330      0     33      0      3      0      0

The router was still converging in its third pass of at most 64, using 40 of the machine's 47
GB, when the run was stopped at 70% of that pass (38,469 markers counted so far in it), so that
the CI run could be checked before landing. Detailed routing of this placement is the next run
(``make route``, log ``build/flow/logs/5_detail_route.log``). ``make final`` then places the fillers and writes
``build/flow/db/6_final.odb`` and ``build/flow/final/dms_home.gds``, the files that sign-off
reads. The final stage has run only on the P4 placement, where it streamed the GDS with the two
macro views left empty as allowed.

Open items
----------

- Insertion delay misses 350 ps for cclk (354.8 ps) and for tck (414.0 ps in shift, 405.4 ps in
  capture). The cclk tree needs fewer levels or stronger buffers, and tck a trunk on M6 and M7
  from the bottom pin to the controllers, whose wires the estimate prices at M5.
- The controllers' enable logic stays where global placement put it. It should move with the
  gates, so that the enable path into ``u_occ_cclk.u_fast_gate.u_icg/ENA`` does not depend on
  repair at global route.
- The clock pin of ``u_occ_lclk.tck_open`` sees 380 ps of slew. The inverter that makes its
  falling-edge clock stands far from it, and the tree builder does not buffer behind an
  inverter. Cloning the inverter next to the flop before the tree (``repair_clock_inverters``)
  should cure it.
- The first routing pass used 39 GB for 120,386 cells and took 33 minutes. The crowding on M2
  points at the 62% placement density and the hold buffers.

Not checked
-----------

Extracted timing, sign-off in any mode, the clock slew at every tree pin, DRC and LVS of the GDS,
IR drop and antennas have not been run on this layout, and the routed database, the final
database and the GDS do not exist yet. The clock report was run at SS on wire estimates only,
and hold at FF rests on both corners loaded in one session.
