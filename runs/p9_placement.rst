P9 to P11: the 36-entry block in the 274.32 um outline
====================================================

These runs take the release 1.1 netlist (36 entries, per-address order, 17 scan ports) through
the flow in the build folder of a working checkout, to decide the floorplan before the release
run. Synthesis gives 144,959 cells, 29,741 um2 and 18,485 flops (RTL of d663863; the converse
link assertion of 5c0dd3a changes no cell). Placement ran on 8 threads, the other stages on 4.

P9: the floorplan of release 1.0 in the new outline
---------------------------------------------------

The floorplan stage fixes the 274.32 um box with the notch from (141.48, 141.48) and reports the
starting utilisation that the netlist gives in it::

    Die 274.32 x 274.32 um, notch from (141.48, 141.48), L area 57605 um2
    Starting utilisation 51.1% of the L (target 52%)

The banks stand where they stood in release 1.0, on the bottom edge and the left edge, and the
ingress macro pairs were centred on their ports' pins, as in release 1.0. Placement at
5c0dd3a gave 53.6% of the L, 17 chains of 320 to 1,148 flops, and -4.64 ps (TNS -12.96 ps) at SS
with ideal clocks. The repair had reached +1.1 ps before the last legalisation, so detailed
placement now repairs to a 10 ps margin first (78ca04d), which gave +6.41 ps and no TNS.

The clock tree stage then read -25.90 ps after the tree and its setup repair stalled at
-14.68 ps for over 1,500 iterations, so the run was stopped after 45 minutes. The worst paths
ended at ``u_window.port_offset`` and ``u_window.order_table``. A trial of the tree on the same
placement showed the path behind them::

    g_ingress[0].u_ingress.queue_head[1]/QN  ...  place22546/Y (BUFx5)  13.4 fF  155.5 ps  ...
    XOR2x2 (address compare) ... AND3x1 ... take ... u_window.port_offset[13]/D   slack -91.76

The flit that an ingress FIFO presents is compared with every window entry and taken or held in
the same cclk cycle, and port 0's pair stood 100 um up the notch edge, about 180 um from the
window's registers.

P10: ingress macros at the inner corner
---------------------------------------

The ingress pairs now stand next to the inner corner, ports 1 and 2 nearest to it and ports 0
and 3 beyond them, 10.8 um apart (``flow/macros.tcl`` at 72f85a4). The lclk side keeps the
slack, since its port registers have 550 ps after the 450 ps link input delay.

.. list-table::
   :header-rows: 1

   * - figure
     - P9 (pairs on the pins)
     - P10 (pairs at the corner)
   * - placed WNS, TNS at SS, ideal clocks
     - +6.41 ps, 0
     - +7.93 ps, 0
   * - utilisation of the L
     - 53.6%
     - 53.7%
   * - ingress registers, mean place
     - (166.6, 159.2) um
     - (155.6, 152.7) um
   * - clock tree stage: after the tree, after repair
     - -25.90 ps, stopped at -14.68 ps after 45 min
     - -30.06 ps, -3.74 ps (one endpoint); hold +7.74 ps; 14.4 min, 3.4 GB
   * - clock pin slew at TT
     - \-
     - 2 of 18,528 pins over 60 ps, worst 73.7 ps at bank 14's clock pin

The register places of each unit (``placed_units.rpt``, mean and the middle 80% in x and y)
show the window and scheduler between the ingress pairs and the banks:

.. code-block:: text

   unit         registers          mean (um)      x, middle 80%      y, middle 80%
   u_window         5098    104.7,   115.0     57.2 to   159.5     54.1 to   178.1
   u_scheduler       928     74.5,   121.9     25.7 to   120.6     63.3 to   182.4
   u_xbar_rsp        784     95.2,   102.2     61.4 to   130.1     70.1 to   135.1
   g_ingress        1784    155.6,   152.7    116.9 to   201.8    107.3 to   208.0
   g_reply          6784    164.1,   164.4     76.3 to   249.5     74.4 to   252.6
   g_bank           2224     66.8,    92.9     18.7 to   200.7     22.5 to   217.2

Global route on P10 overflowed. After its 30 congestion iterations 837 gcells were over
capacity, 441 of them with no horizontal capacity left, and the router stopped in its third
extra iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (380, 63) usage=65535 limit=3300

The congestion lies in vertical strips along the bank channels of the bottom row and the lower
left column, where the banks' M4 pins are reached horizontally, and at the ingress pairs. M6,
the upper horizontal layer, is cut every 2.7 um by the stacks from the M5 straps to the M8
mesh. Global placement placed for timing only, so the channels filled with logic.

P11: routability-driven global placement and the fourth clock structure
-----------------------------------------------------------------------

Global placement now places for routability as well as timing (``flow/global_place.tcl``,
0282c47), and the clock tree stage builds the fourth tck structure (``runs/cts_tck.rst``,
merged at 911bff7). The placer's own congestion estimate changed little (inflated area +0.00%
in every routability iteration), and the register places are those of P10 within a few um.

.. list-table::
   :header-rows: 1

   * - stage
     - P11
   * - detailed placement
     - WNS +5.96 ps, TNS 0 at SS with ideal clocks
   * - clock tree
     - -30.26 ps after the tree; after repair setup +0.10 ps, hold +8.65 ps; 11.4 min, 3.3 GB;
       0 of 18,528 clock pins over 60 ps at TT (worst 49.5 ps)
   * - clock report at the clock tree stage (SS, estimates)
     - cclk 271.4 / 29.9 ps, lclk 266.1 / 41.0 ps, pclk 276.9 / 11.0 ps (insertion / skew);
       tck 309.2 / 46.7 ps in shift and 284.7 / 11.0 ps in capture; CLOCK REPORT PASS
   * - global route
     - no overflow after 27 extra iterations (25 min); M2 53.7%, M3 56.4%, M4 39.6%, M5 34.3%,
       M6 16.8%, M7 9.3% used; 1,633,898 um of wire, 140,783 nets
   * - timing at global route
     - before repair setup -170.47 ps (TNS -44,442 ps), hold -66.47 ps; setup after repair
       +10.88 ps (the stage aims at +27 ps and reports RSZ-0062); hold repair found 1,552
       endpoints, held its worst at -29.5 ps from its 40th to its 1,550th iteration while TNS
       fell to -459.7 ps, then closed to +10.00 ps with 1,031 buffers; after the reroute setup
       -13.12 ps and hold +8.51 ps; stopped in the second setup repair (see below)

The tck segments of P11 at the clock tree stage, in ps:

.. code-block:: text

   mode     controller  pin to gate    gate, merge                     tree registers    in all
   shift    cclk               53.9           49.8    158.8 / 171.6 / 188.7     17211     292.4  within budget
   shift    lclk               53.9           41.9    172.4 / 182.2 / 213.4       958     309.2  tree over 210.0
   shift    pclk               14.4           40.6    218.7 / 224.6 / 229.7       322     284.7  tree over 210.0
   capture  pclk               14.4           40.6    218.7 / 224.6 / 229.7       322     284.7  tree over 210.0

The lclk tree is 3.4 ps over its segment budget, and pclk's holds the balance buffers that line it
up with the cclk tree; every total is within the 330 ps budget and the 350 ps bar.

The hold repair of P11's global route kept one endpoint at -29.5 ps for about 1,500
iterations. The stage log, read again in full, shows that the repair then fixed it and ended at
+10.00 ps with 1,031 hold buffers; the first reading, taken from the part of the log where WNS
and TNS stood still, called it a stall, and that was wrong. The stage was stopped in its second
setup repair at the end of the session, so P11 left no global-route database; run P13 reruns
the same stage with the same inputs (``runs/p13_route.rst``). The worst endpoint is a
crossing that shift mode times on tck: the pclk register ``u_apb.order_data[2]`` launches
through the pclk tree (160.3 ps at FF on the clock tree database) and the cclk register
``u_apb.priority_order[2]`` captures through the cclk trunks, with one OAI21 between them.
On the clock tree database at FF, with placement estimates, the path reads -38.0 ps in shift::

   tck (in)                                   6.7
   tck_route_0/Y (BUFx16f)                   21.4
   u_occ_cclk.u_tck_gate.u_icg/GCLK          78.9    136 um of tck route on M7
   ... cclk trunks and leaf                  249.3   u_apb.priority_order[2]/CLK (capture)

   tck (in) ... u_pclk_mux.u_merge.u_or/Y    27.4
   8 balance buffers (BUFx4f)                93.7
   ... pclk trunk and leaf                  160.3   u_apb.order_data[2]/CLK (launch)
   QN, OAI21x1                              224.8   data arrival, required 262.9

The stage balances the pclk tree against the cclk tree at SS, by their mean tck arrivals, with
a chain of buffers at the pclk merge. The cclk side's tck now runs through 136 um of wire before
its gate, whose delay changes little from SS to FF, while the pclk side's buffers run about half
as fast again at FF. The trees that are level at SS are therefore about 90 ps apart at FF for
this pair, which leaves a hold miss of some tens of ps on each pclk-to-cclk crossing in shift.
Two changes fit the cause and would spare the repair its buffers: give the pclk mux its tck
from the far end of the tck route, so that both sides carry the same wire, or balance the trees
at both corners. Neither has been run, since the repair closes these paths.

P12: bank registers held beside their pins (not taken)
------------------------------------------------------

In P10 and P11, 75 registers of banks 6 and 7 lay in the channel of banks 2 and 3, 170 um from
their pins. P12 placed each bank's registers beside its own pins before global placement and held
them there (a change to ``flow/global_place.tcl`` in a trial branch). An exclusive region for
them, tried first, stopped global placement at once::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the registers held in place, P12 gave +6.25 ps placed and -0.42 ps after the clock tree, and
global route needed 28 extra iterations to reach no overflow, as P11 needed 27. Setup before the
global route's repair was -248.74 ps against P11's -170.47 ps, since the paths from the centre
to the banks lost the freedom to meet halfway. P12 was stopped in that repair and not taken.

The scan shift simulation (``scripts/scan_shift.sh --fault``, scripts of 9430c7f)
passed on P11's detailed placement: 17 chains and 18,485 flops flushed in 1,404 shift cycles,
5,383 bits checked, and the netlist with two scan inputs of chain 0 swapped failed as it must::

    SCAN SHIFT PASS: 17 chains, 18485 flops, 5383 bits checked

Not run on these databases: detailed route, extraction, sign-off and the IR-drop analysis. Every figure above is an estimate of the placement or the global route.
