P19 and P20: hold margin on the clock paths before the detailed route
=====================================================================

P18's ECO stage was left with 742 hold endpoints and 412 hold buffers to route, more than its
route sessions can route (``p18_route.rst``). Its extraction read 2 to 43 ps (median 17 ps) less
hold slack than the global route's estimate on the same paths, and the misses lay where launch and
capture clocks part: between taps of the cclk tree and between the three trees. P19 and P20 give
the hold repair of the clock tree and global route stages a margin there, by a clock derate that
applies only while hold is repaired; setup and every report keep the constraints' derates (0.95
and 1.05). Figures are the flow's own: placement and global-route estimates, SS and FF in one
session.

Both runs are on the RTL of 7738af6. The build folder was empty at the start, so P19 rebuilt the
flow from synthesis; its detailed placement read +6.92 ps, P17's figure, and P20 starts from that
placement. Neither run went on to the detailed route: at 3 h 52 min alone on the machine (P18) it
did not fit in the time left.

Where the estimate errs
-----------------------

An own session on P19's clock tree database, with the clock tree stage's estimate (trunks priced
on M6 and M7 at their width), read each tap's mean clock arrival at SS and FF:

.. list-table::
   :header-rows: 1

   * - tree
     - taps
     - mean at FF, estimate (P19)
     - mean at FF, extracted (P18's routed database)
   * - cclk
     - 64
     - 141.2 to 153.8 ps (12.6 ps apart), about 148
     - 162.4 to 204.1 ps (41.7 ps apart), tree 197.1
   * - lclk
     - 4
     - 129.8 to 132.4 ps, about 131
     - 163.1 to 167.3 ps, tree 164.3
   * - pclk
     - 4
     - 144.7 to 151.3 ps, about 148
     - 144.8 to 155.0 ps, tree 152.5

The extraction reads each tree later by about 49, 33 and 4 ps at FF: cclk has three trunk levels
from its merge to the taps, lclk one long one and pclk one short one. That is about 40% of the
estimated delay from the clock pins to the taps (tap inputs at about 105 to 118 ps for cclk and
81 to 95 ps for lclk at FF). The P18 and P19 clock trees are the same structure on the same
placement, built by the same stage; the cclk and lclk figures are compared across the two runs,
not on one database.

Why the trunks read so much slower when extracted is not settled. An attempt to measure it, a
detailed route of the 1,207 clock nets alone on P19's clock tree database with every other net
removed, to extract them and compare, held 31.6 GB resident and had printed no pass after 55
minutes (at ``-verbose 0``); it was stopped. The detailed route's memory therefore does not follow
the signal nets (``route_memory.rst``).

P19: every clock path at 0.88 and 1.12
--------------------------------------

Flow 86caa3e. During the hold repair every clock cell and net delay is derated to 0.88 early and
1.12 late.

- Clock tree stage: 14.1 min, 3.7 GB, 8 threads. Tap steps and tree balance as P18's (cclk taps
  249.5 to 265.0 ps at SS after two steps; trees at 263.0, 258.5 and 263.3 ps). Under the derate
  hold read -47.92 ps (TNS -42,026 ps) on 5,268 endpoints before repair; 9,919 hold buffers
  (P18: 5,596), area +2.3%. After repair, on the constraints' derates: setup +0.21 ps, hold
  +12.62 ps; no register clock pin over 60 ps at TT (worst 38.9 ps).
- Global route: 90 min (5,404 s), 6.0 GB, 12 threads. The first route needed 29 extra iterations
  and then, after the router dropped the trunk rule on ``clock_trunk_cclk_0_0`` (GRT-0273), 9 more,
  to end without overflow (P18: 13). M2 at 53.4% and M3 at 56.2% of their resources; 1,622,416 um.
  Before repair setup -227.89 ps (P18: -57.3 ps) and hold +2.83 ps. The repair inserted 957
  buffers for slew, 142 for setup and 1,426 hold buffers (hold -28.81 ps under the derate on
  1,038 endpoints). After repair setup +27.22 ps and hold +12.83 ps, no overflow.
- All 11,346 hold buffers are ``BUFx2_ASAP7_75t_R`` (one ``_SL``), spread over the core.

The margin costs 4,323 more hold buffers than P18 at the clock tree stage, and enough congestion to cost a trunk its rule.
A path between two leaf clusters of one tap also gets 7% of its unshared clock path, though the
estimate there was not seen to err.

P20: the clock network above the leaves at 0.80 and 1.20
--------------------------------------------------------

Flow 8f34864. During the hold repair only the clock network above the leaf buffers is derated:
every buffer of a clock net that drives no register clock pin (port buffers, tck's route, trunk,
tap and balance buffers; 173 of them) and its net (182), to 0.80 early and 1.20 late, so that a
path between taps or trees gets 15% of the trunk path that launch and capture do not share and a
path between leaf clusters of one tap gets none.

- Clock tree stage: under the derate hold read -63.86 ps (TNS -61,846 ps) on 5,107 endpoints;
  11,689 hold buffers. After repair setup +0.21 ps and hold +11.20 ps.
- Global route: 64.8 min (3,888 s), 6.3 GB, 12 threads. No overflow after 25 extra iterations,
  with the trunk rule kept on every trunk; M2 at 53.6% and M3 at 56.6% of their resources;
  1,641,384 um. Before repair setup -152.05 ps and hold +6.63 ps. The repair inserted 1,075
  buffers for slew, 101 for setup and 758 hold buffers (hold -6.34 ps under the derate on 739
  endpoints). After repair setup +27.07 ps and hold +11.59 ps, no overflow.

P20's global route is the one of the two to route next: it kept every trunk's rule and needed 13
fewer extra iterations than P19's, for 1,100 more hold buffers in all.

Reading
-------

Neither margin is proven against an extraction: that needs the detailed route, its extraction
and the ECO stage's residue on one of these layouts. What the two runs show is the price at the
clock tree stage: 4,323 (P19) and 6,093 (P20) more hold buffers than P18's 5,596. Which paths
those buffers sit on was not counted.
