Clock tree: tck insertion and clock pin slew
============================================

At R1, tck missed the specification's 350 ps insertion delay, with 406.1 ps in shift and
380.7 ps in capture (SS, extracted). In the same run, 22 of 17,258 clock pins were over the
60 ps slew limit at TT, the worst at 69.1 ps. The runs described here rebuild the clock tree
stage (``flow/cts.tcl``) on R1's detailed placement. R1's databases and keys were copied into
the build folder, so the RTL and placement are those of R1, whose stages up to global route ran
at commit 1fbb14c. Each trial ran the whole stage, including the tree, the tck balance and setup
and hold repair, on 2 threads, except where a row says it was stopped. The committed stage was
run once more at d1bc35a on 4 threads and gave the same figures as trial 7 (log
``build/flow/logs/4_cts.log``).

R1's keys hold 8 threads for the placement stages. If you copy them and run ``make cts`` with
``FLOW_PLACE_THREADS=4``, make reruns placement from ``3_global_place``. The trials therefore ran
the stage's ``openroad`` command directly on R1's ``3_detail_place.odb``.

To measure a trial, run ``scripts/clock_report.tcl`` on the stage's database. It reports at SS,
with propagated clocks, late arrivals with the 5% derate, and placement wire estimates with the
clock wires priced at M5. These estimates read higher than R1's extraction. On R1's own clock
tree database, tck in shift reads 446.8 ps against the 406.1 ps that extraction gave.

Where tck spends its time
-------------------------

In shift mode, tck reaches every register through the tck gate and the merge of one of the
three controllers and then through that controller's tree. The tck balance then delays the
shorter trees at their roots. The first table gives the arrivals at the two controllers on the
committed tree (d1bc35a). The second gives the arrivals at the registers of each tree in shift.
All figures are in ps at SS.

.. list-table::
   :header-rows: 1

   * - controller
     - tck gate input
     - merge output
   * - cclk
     - 120.7
     - 182.5
   * - lclk
     - 129.5
     - 196.7

tck reaches the cclk tck gate after the pin's driver and two tree buffers over about 190 um of
route. The gate, 47 um of wire and the merge add another 62 ps. The cclk tree then spends about
216 ps on average in eight buffer levels.

.. list-table:: tck arrival at the registers in shift, least / mean / latest (ps)
   :header-rows: 1

   * - tree
     - registers
     - R1
     - d1bc35a
   * - cclk
     - 15,965
     - 376.5 / 402.3 / 432.7
     - 388.5 / 398.8 / 429.6
   * - lclk
     - 958
     - 367.9 / 397.3 / 446.8
     - 373.0 / 400.2 / 449.0
   * - pclk
     - 322
     - 398.8 / 400.5 / 402.2
     - 395.9 / 398.1 / 400.1

The latest register in shift is in the lclk tree (``g_ingress[0]`` port registers). That tree
is pulled up to the cclk tree's mean by the balance and spreads over 76 ps. The cclk tree's own
latest register is 14 ps earlier in R1 and 19 ps earlier in d1bc35a.

Capture mode times the pclk registers on tck. The balance delays the pclk tree until its mean
tck arrival is within 10 ps of the latest tree's mean, because shift mode times every register
on tck. Capture therefore follows shift. Shift skew is limited to 80 ps, so capture can pass only
when the latest shift arrival is at most about 430 ps.

Trials
------

The stage can lay its own tck trunk before the tree is built. It puts a buffer at the pin, a
buffer at the centroid of the controllers' tck loads, and repeaters evenly between them. The
tree builder then builds only the three register trees (``-clk_nets``). Commit 374fc44 holds
this code with every option off. To repeat the first six trials, check out 374fc44 and set the
clock tree section of ``flow/settings.tcl`` as the table gives it (``tck_trunk_stages``,
``tck_trunk_buffer``, ``clock_tree_nets``, the tree buffers, the cluster settings and
``balance_ceiling``). The mean is the cclk tree's mean tck arrival after the tree.

.. list-table::
   :header-rows: 1

   * - trial
     - change from R1's stage
     - cclk mean tck (ps)
     - outcome
   * - 1
     - trunk of two BUFx24 with no repeater, register trees only, BUFx12f to BUFx24 tree
       buffers, clusters of 20 within 40 um, BUFx12f leaves
     - 477.4
     - stopped after the tree
   * - 2
     - as 1, clusters of 30, BUFx16f leaves, BUFx16f and BUFx24 tree buffers
     - 476.9
     - stopped after the tree
   * - 3
     - trunk of three BUFx16f, R1's tree buffers, clusters of 12 within 20 um, BUFx12f leaves
     - 405.8
     - stopped after the tree
   * - 4
     - as 3, clusters of 8 within 15 um
     - 408.3
     - full stage, table below
   * - 5
     - trunk of three BUFx16f, R1's tree settings
     - 406.4
     - stopped after the tree
   * - 6
     - as 4, no tree delayed past a mean tck arrival of 320 ps
     - 408.3
     - full stage, table below
   * - 7
     - R1's tree with BUFx12f leaves, no trunk
     - 398.8
     - committed (374fc44, then d1bc35a)

R1's own stage gave a cclk mean tck arrival of 402.3 ps.

.. list-table:: Insertion and skew at the clock tree stage (ps)
   :header-rows: 1

   * - mode
     - clock
     - R1
     - trial 4
     - trial 6
     - trial 7 (d1bc35a)
   * - func, capture
     - cclk
     - 325.6 / 56.2
     - 325.5 / 52.1
     - 325.5 / 52.1
     - 322.5 / 41.1
   * - func, capture
     - lclk
     - 329.0 / 79.0
     - 369.5 / 119.6
     - 333.8 / 119.6
     - 331.2 / 76.1
   * - func
     - pclk
     - 288.6 / 3.3
     - 391.1 / 4.7
     - 299.3 / 4.6
     - 286.6 / 4.3
   * - shift
     - tck
     - 446.8 / 78.9
     - 476.5 / 119.6
     - 440.9 / 123.5
     - 449.0 / 76.0
   * - capture
     - tck
     - 402.2 / 3.4
     - 413.8 / 4.7
     - 322.0 / 4.6
     - 400.1 / 4.2

.. list-table:: Clock pins over 60 ps at TT, and repair, at the end of the stage
   :header-rows: 1

   * - run
     - pins over 60 ps
     - worst (ps)
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - R1
     - 23 of 17,282
     - 65.1
     - -48.7
     - +9.0
     - 7,350
   * - trial 4
     - 2
     - 70.0
     - -0.7
     - +8.1
     - 8,120
   * - trial 6
     - 2
     - 70.0
     - -0.7
     - +8.1
     - 8,056
   * - trial 7 (d1bc35a)
     - 1
     - 61.3
     - -48.7
     - +7.8
     - 7,474

The trunk did not shorten the way to the controllers. Under M5 estimates, each 77 um segment
costs about 18 ps of wire and each BUFx16f 22 to 28 ps, so the trunk's three stages reached the
cclk tck gate at 125.1 ps, against 120.7 ps through the tree builder's two buffers. A single
run of 150 um took 57.5 ps, with a slew of 174 ps at the far buffer. The tree builder's repair
also added a buffer behind the pin buffer. BUFx24 stages mostly took 25 to 28 ps, where BUFx12f
took 20 to 24 ps at these loads. Tighter clusters with BUFx12f leaves cut the TT slew misses
from 23 to 2. In trials 4 and 6, with the trunk and the register trees built alone, the lclk
tree's skew rose to 120 ps. Capping the tck balance (trial 6) brought tck in capture to
322.0 ps. However, it left the pclk registers 124 ps before the latest lclk register in shift,
which breaks the 80 ps skew limit. Trial 7 keeps R1's structure and changes only the leaf
buffer. It is the committed state.

The tck pin was not moved. The bottom gap spans x = 95.2 to 170.5 um and is centred under the
inner corner at x = 132.8 um. tck sits at x = 145.0 um, so the best place in the gap is 12 um
nearer, out of about 190 um of route. That would save a few ps, and it would cost a
35-minute rerun from pin placement.

The tree builder moves each merge
---------------------------------

``clock_tree_synthesis`` moves the driver of each tree, the merge gate of the controller, to
the centre of that tree's sinks. The stage had placed the merges beside their gates.

.. list-table::
   :header-rows: 1

   * - merge
     - placed at (um)
     - after the tree (um)
     - after legalisation (um)
   * - ``u_occ_cclk.u_merge.u_or``
     - 122.5, 162.0
     - 133.5, 129.6
     - 133.4, 129.9
   * - ``u_occ_lclk.u_merge.u_or``
     - 134.7, 127.4
     - 170.7, 166.0, inside the notch
     - 121.2, 166.1
   * - ``u_pclk_mux.u_merge.u_or``
     - 144.5, 5.4
     - 134.4, 12.4
     - 134.4, 12.4

The tck and fast clocks of the cclk and lclk controllers therefore run 47 and 50 um from their
gates to their merges.
For tck, the route climbs from the bottom edge to the cclk controller beside the cclk pin at
y = 162 um and then comes back down to the merge at the inner corner. The lclk merge ends up
beside the cclk controller, and its tree is built from a centre that lies outside the block. This is the likely cause of the lclk tree's spread of 76 to 79 ps,
which sets the latest tck arrival in shift.

Structurally different attempt
------------------------------

Yes for trials 1 to 6. Those runs planned the tck route with placed buffers before the tree
and left only the register trees to the tree builder, which P5 to R1 never did. These trials
did not lower tck in shift, and the change was not kept. The committed change (trial 7) does
not touch the tck structure and does not count. It fixes the clock pin slew and makes the stage
report it.

Next attempt
------------

- Keep each merge beside its gates after the tree. Give the lclk tree a root inside the block,
  because the centre of its sinks lies in the notch. If the lclk tree spread no more than the
  cclk tree, tck in shift would fall by about 20 ps, to the cclk tree's latest register.
- Place the cclk controller at the centre of its sinks (the inner corner, about 133, 130 um),
  where the tree builder puts the merge anyway. The tck route then runs about 142 um from the pin
  in place of about 230, and cclk's gate-to-merge run of 47 um goes away.
- Route the trunks on M6 and M7 (12 ohm/um against 19 on M5). The stage cannot show the gain,
  because its estimate prices every clock wire at M5.
- The cclk tree has eight buffer levels of about 25 ps each. Meeting 350 ps in shift also needs
  a shallower distribution, for example a hand-placed top of the tree on M6 and M7 feeding one
  tree per quadrant.

Not checked
-----------

None of the trial trees was routed or extracted, and sign-off did not run on any of them. All
figures are clock tree stage estimates. The TT slew comes from the stage's own second session
on placement estimates. R1's stage database read 23 pins over 60 ps there, and R1's sign-off
found 22 on the extracted layout. FF was loaded only for hold repair. The effect of trial 7 on
detailed routing and on hold after routing is unknown.

Third attempt: controllers at the inner corner
----------------------------------------------

This attempt moves the start of the tck distribution rather than the tree below it. The cclk
controller is placed 36 um below its pin, at the inner corner, where the cclk registers centre
and where the tree builder had put the cclk merge anyway. The lclk controller already stood
beside the corner. tck therefore runs about 140 um from the bottom edge to both controllers,
without the detour to y = 162 um. After ``clock_tree_synthesis`` the stage puts each merge back
where it stood before the tree, beside its gates. The tree builder had moved the cclk merge
13 um and the lclk merge 70 um (Manhattan), into the notch::

    Moved u_occ_cclk.u_merge.u_or back from (135.5, 125.9) to (123.9, 127.4)
    Moved u_occ_lclk.u_merge.u_or back from (170.0, 161.3) to (134.1, 126.9)
    Moved u_pclk_mux.u_merge.u_or back from (136.4, 10.4) to (144.4, 5.4)

The register trees themselves are as before, with the same clustering, buffers and eight levels
in the cclk tree. The change is commit 72246c2.

The trials ran the stage's ``openroad`` command directly on 3 threads, on the detailed
placement of the full run at commit bc534be, whose clock tree stage and settings are those of
7ab020a. The reference is that run's own clock tree stage on the same placement, run by make on
8 threads. Both were measured with ``scripts/clock_report.tcl`` on the stage
database (SS, placement estimates). On this placement the committed stage gives 439.2 ps for
tck in shift, where R1's placement gave 449.0 ps, and its latest register in shift is still an
lclk register (``g_ingress[0]`` read synchroniser). Trial A ran the code of 72246c2 with one
difference: it also passed ``-obstruction_aware``, which this OpenROAD ignores as obsolete
(CTS-0128). The commit itself differs from trial A only in that flag and in one log message,
and it was not run again.

.. list-table:: Insertion / skew at the clock tree stage, bc534be placement (ps)
   :header-rows: 1

   * - mode
     - clock
     - 7ab020a stage
     - trial A (72246c2)
   * - func, capture
     - cclk
     - 324.4 / 41.3
     - 320.8 / 41.3
   * - func, capture
     - lclk
     - 317.6 / 51.9
     - 281.5 / 51.9
   * - func
     - pclk
     - 299.5 / 4.9
     - 254.3 / 4.9
   * - shift
     - tck
     - 439.2 / 51.9
     - 396.2 / 52.2
   * - capture
     - tck
     - 414.0 / 5.0
     - 364.8 / 5.0

The tck balance shows where the gain comes from. Before any balance buffer, the mean tck
arrival at the registers of each tree was:

.. list-table:: Mean tck arrival per tree before the balance (ps)
   :header-rows: 1

   * - tree
     - 7ab020a stage
     - trial A
   * - cclk
     - 404.4
     - 366.7
   * - lclk
     - 367.4
     - 326.1
   * - pclk
     - 246.6
     - 241.0

The cclk tree starts 38 ps earlier and the lclk tree 41 ps earlier. The balance then needs 8
steps in place of 11, and every tree ends about 40 ps earlier in shift. lclk in func falls by
36 ps, because its merge now stays beside its fast gate. pclk in func falls by 45 ps, because
its balance buffers also delay pclk and it is balanced to an earlier cclk mean. cclk in func
changes by 4 ps, since the cclk fast clock reached the merge at the corner before as well.

.. list-table:: End of the stage
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - clock pins over 60 ps at TT
     - worst (ps)
   * - 7ab020a stage
     - +0.8
     - +9.6
     - 7,141
     - 3 of 17,386
     - 63.6
   * - trial A (72246c2)
     - +0.8
     - +9.6
     - 6,992
     - 3 of 17,386
     - 63.6

Setup and hold close at the stage in both. The three pins over the slew limit are SRAM clock
pins on leaf nets (``g_ingress[3]`` ``u_ram_low`` ``rclk``, ``g_bank[14]`` and ``g_bank[15]``
``clk``). The ten worst slews match to 0.1 ps in both runs, so the leaf nets did not change.
R1's placement gave one pin over at 61.3 ps.

Shallower tree top
~~~~~~~~~~~~~~~~~~

Two further trials added the tree builder's distance-based buffering on top of trial A, to cut
the cclk tree's eight levels. Both gave deeper trees and were stopped.

.. list-table::
   :header-rows: 1

   * - trial
     - tree options added to trial A
     - buffers from cclk merge to register
     - outcome
   * - A
     - none
     - 8
     - full stage, committed
   * - B
     - ``-distance_between_buffers 100 -branching_point_buffers_distance 25``
     - 15
     - stopped after the tree
   * - C
     - ``-distance_between_buffers 300 -branching_point_buffers_distance 60``
     - 11
     - stopped at the balance, cclk mean tck 447.1 ps

With these options the builder puts a buffer at every branch point longer than the given
distance on top of its own wire buffers, so neither setting shortens the path. Trial C's cclk
tree was 80 ps slower than trial A's.

Does tck meet 350 ps
~~~~~~~~~~~~~~~~~~~~

No. The best figure is trial A, 396.2 ps in shift and 364.8 ps in capture, with every skew
within 80 ps (52.2 ps at most). The latest register in shift is now in the cclk tree
(``g_bank[0].u_bank.rdata[55]``), and the lclk tree no longer sets the figure. The cclk mean of
366.7 ps splits into about 216 ps in the tree's eight buffer levels (as measured on R1's tree
above) and about 150 ps from the tck pin through the tck gate to the cclk merge. The tree's own
spread adds about 30 ps for the latest register. Capture follows shift through
the balance, so it cannot fall below about the cclk mean. Meeting 350 ps in shift needs about
46 ps more, which is two levels of the cclk tree. The tree builder's own options did not remove
a level (trials B and C, and trials 1 to 3 with larger clusters and buffers). The remaining
route is a hand-placed top of the cclk tree: placed level buffers from the merge to one tree per
quadrant of the L, with the tree builder run on those quadrant nets only (``-clk_nets``).

Not checked
~~~~~~~~~~~

Trial A was not routed, extracted or signed off, and all its figures are clock tree stage
estimates on placement wires priced at M5. Commit 72246c2 itself was not run, as said above.
The baseline ran on 8 threads and trial A on 3, so small differences in repair may come from
the thread count. The stage logs of both runs also list 2,591 to 2,607 max slew violators on
the scan enable net of ``g_ingress[0]`` (``wire7132``, 3.69 ns), which come from the placement
and are not a clock tree figure.

Fourth structure: tck route and placed trunks
---------------------------------------------

Release 1.1 places the block in a 274.32 um square whose notch runs from (141.48, 141.48) to the
upper right corner. The tck pin is on the bottom edge at x = 139.5 um, under the controllers,
which ``controller_places`` puts at (133.3, 136.2) for cclk and (143.5, 135.3) for lclk. The
structure is designed to this budget at the clock tree stage, at SS on the stage's wire
estimates.

.. list-table:: Budget of tck at the clock tree stage (ps)
   :header-rows: 1

   * - segment
     - budget
   * - tck pin to the tck gate input
     - 55
   * - through the tck gate and the merge
     - 62
   * - merge output to the registers
     - 210
   * - in all
     - 330

The stage now lays the distribution itself and leaves only the leaf clusters to the tree
builder.

- tck gets a route of its own. A ``BUFx16f`` at the pin drives one net 136 um up to the two tck
  gates and the tck_open inverter. The pclk mux, 6 um from the pin, stays on the pin's net.
- The registers of each tree are split into quarters of equal count. Each halving is taken across
  x or y, whichever leaves the two halves the smaller outlines, because halving across the
  longer side cut the L's arms into parts 66 by 96 um. Quartering stops when a part holds at most
  320 registers, which gives 64 taps for cclk and 4 each for lclk and pclk. Each part gets a
  ``BUFx24`` at the centre of its registers. The cclk merge drives four root buffers beside it,
  one for each quarter, and each of them drives the four parts of its quarter, so cclk has three
  trunk levels (root, part, tap) where quartering alone gives four.
- The tree builder runs on the tap nets alone (``-clk_nets``), with clusters of 20 registers
  within 30 um. It puts a root buffer and a level of its own below each tap, and the stage
  removes both, so each tap drives its leaf buffers directly, 14 on average.
- The trunk nets and the tck route carry the rule ``clock_trunk``: double width on M6 and M7
  and double spacing. The placement estimate prices every clock wire on M5, so the stage prices
  these nets again on M6 (horizontal) and M7 (vertical) at half the resistance, with the
  capacitance of the default width. ``scripts/clock_report.tcl`` prices every net whose rule
  widens a layer in the same way.
- The stage delays the early taps of each tree to the mean arrival of its latest tap, and then
  the earlier trees at their merges as before, each with a chain of ``BUFx4f`` (about 14.5 ps
  each) that covers the gap.

``scripts/clock_report.tcl`` now also gives tck by segment for each controller in shift and
capture: the arrival at the tck gate's clock input, the time through the gate and the merge,
and the arrivals at the registers below the merge counted from the merge output (least, mean
and latest). It marks a segment that is over its budget. It still fails only on the bars, 350 ps
of insertion and 80 ps of skew. In capture the cclk and lclk rows read "stopped", since the
capture constraints stop tck in those gates.

Trials
~~~~~~

Trials S1 and S2 ran on the global placement of the first 1.1 placement run, which the stage
legalised. The others ran on the detailed placement of the 1.1 flow at 78ca04d
(``3_detail_place.odb``, copied into the build folder), all on 4 threads. Trials 1 and 2 ran the
whole stage and were stopped in setup repair, 20 and 40 minutes in, so they left no database.
Trials 3 and 4 and the stage of 1.0 (at 78ca04d, "1.0 stage" below) ran up to the repair, by a
copy of the stage that writes its database there. The repair sizes and buffers data paths only,
so it leaves the clock figures as they are. The committed stage, which adds a guard for registers
left above the leaves and wraps a line, ran the same way once more (``build/t6/4_cts_tree.odb``)
and gave trial 4's clock report to the digit, with no register moved by the guard.

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - change
     - database
   * - S1
     - route, single root buffer, quarters across the longer side, clusters of the builder's
       choice (up to 50 um), no tap balance
     - ``build/smoke/4_cts_smoke.odb``
   * - S2
     - halving by the smaller outlines, four root buffers for cclk, clusters of 20 within 30 um
     - ``build/smoke/4_cts_smoke2.odb``
   * - 1
     - as S2, on the detailed placement, whole stage
     - none (stopped in setup repair)
   * - 2
     - tap balance, balance buffers in chains
     - none (stopped in setup repair)
   * - 3
     - tap balance chains rounded down, which kept the latest tap within 5 ps of its first mean
     - ``build/t3/4_cts_tree.odb``
   * - 4
     - each SRAM clock pin's leaf buffer at the pin, not beside the nearest register
     - ``build/t4/4_cts_tree.odb``

The segments of tck in shift, measured with ``scripts/clock_report.tcl`` on each database (SS,
placement estimates, trunk on M6 and M7), are in ps. The tree is given as least / mean / latest
from the merge output. The pclk tree holds the balance buffers that line it up with the cclk
tree, so it reads over the tree budget while its total is the lowest.

.. list-table:: tck in shift by segment (ps)
   :header-rows: 1

   * - trial
     - controller
     - pin to gate
     - gate and merge
     - tree
     - in all
   * - 1.0 stage
     - cclk
     - 121.6
     - 47.0
     - 202.4 / 217.6 / 239.2
     - 407.8
   * - 1.0 stage
     - lclk
     - 104.0
     - 38.7
     - 215.6 / 246.7 / 296.7
     - 439.4
   * - 1.0 stage
     - pclk
     - 120.0
     - 44.1
     - 215.8 / 222.2 / 229.4
     - 393.5
   * - S1
     - cclk
     - 54.2
     - 44.0
     - 179.8 / 191.0 / 248.0
     - 346.2
   * - S2
     - cclk
     - 54.2
     - 49.9
     - 131.2 / 153.1 / 179.2
     - 283.3
   * - S2
     - lclk
     - 54.0
     - 42.6
     - 152.0 / 161.5 / 179.1
     - 275.7
   * - S2
     - pclk
     - 14.0
     - 40.4
     - 204.4 / 209.4 / 217.5
     - 271.9
   * - 3
     - cclk
     - 53.5
     - 50.4
     - 159.8 / 173.1 / 188.1
     - 292.0
   * - 3
     - lclk
     - 53.5
     - 42.0
     - 171.4 / 179.2 / 190.5
     - 286.0
   * - 3
     - pclk
     - 14.0
     - 40.2
     - 218.0 / 221.2 / 227.5
     - 281.7
   * - 4
     - cclk
     - 53.5
     - 50.4
     - 161.3 / 174.3 / 188.1
     - 292.0
   * - 4
     - lclk
     - 53.5
     - 42.0
     - 171.6 / 179.1 / 189.9
     - 285.4
   * - 4
     - pclk
     - 14.0
     - 40.2
     - 218.0 / 221.2 / 227.5
     - 281.7

In trial 4, tck reaches the cclk tck gate at 53.5 ps: 13.3 ps in the port's driving cell,
26.3 ps in the route buffer and about 14 ps on the 136 um of wire. The gate and the merge take
50.4 ps. Below the merge, a cclk register sees the root, part and tap buffers, one or two balance
buffers on the earlier taps and its leaf buffer. Before the tap balance, the
mean tck arrivals of the 64 cclk taps spread from 236.6 to 278.1 ps, because the root's arms to
the parts run from about 40 to 200 um. The balance delayed 62 taps with 86 buffers and then 9
with 9 more, and the cclk registers then spread over 26.8 ps, where S2, without it, spread over
48.0 ps.

Bars before and after
~~~~~~~~~~~~~~~~~~~~~

The table gives insertion / skew for every clock and mode from ``scripts/clock_report.tcl``
(SS, placement estimates), the clock pins over 60 ps at TT from the stage's own slew session,
and the stage's ``report_slack`` lines (worst over SS and FF) after the balance, before the
repair. "Before" is the 1.0 stage on the same placement (``build/base/4_cts_tree.odb``), and
"after" is trial 4 (``build/t4/4_cts_tree.odb``), the committed stage.

.. list-table:: Bars at the clock tree stage (ps)
   :header-rows: 1

   * - mode
     - clock
     - before (1.0 stage)
     - after (trial 4)
   * - func, capture
     - cclk
     - 314.0 / 36.8
     - 270.9 / 26.8
   * - func, capture
     - lclk
     - 350.2 / 81.1, fails
     - 242.8 / 18.3
   * - func
     - pclk
     - 281.9 / 13.6
     - 274.3 / 9.6
   * - shift
     - tck
     - 439.4 / 81.1, fails
     - 291.9 / 26.7
   * - capture
     - tck
     - 393.5 / 13.6, fails
     - 281.7 / 9.5
   * - clock pins over 60 ps at TT
     - all
     - 2 of 18,528, worst 69.8 (``g_bank[15]`` SRAM ``clk``)
     - 0 of 18,528, worst 49.7 (``u_occ_cclk`` state flops)
   * - setup after the balance, WNS / TNS
     - all
     - -25.9 / -1,230
     - -29.2 / -1,328
   * - hold after the balance, WNS / TNS
     - all
     - -76.9 / -32,367
     - -28.9 / -17,635

The worst setup endpoints are the window's ``port_offset`` and ``port_at_level`` registers,
from the ingress queue of port 0, in both structures. Trial 3, which differs from trial 4 only
in the place of the SRAM leaf buffers, read -26.6 ps and -409 ps of setup after the balance.
Setup WNS after the balance is therefore 0.7 to 3.3 ps behind the 1.0 stage, while hold is
48 ps better and the setup TNS about the same. The repair found 155 endpoints under zero in the
1.0 stage and 98 with the committed stage.

The worst setup path is of the same kind in both. It runs for about 820 ps from an ingress queue
head to the window, and its launch and capture clocks part at the root of the cclk tree, so the
5% derate acts on almost the whole tree and the reconvergence credit is only 13.8 to 14.3 ps.

.. list-table:: Worst setup path after the balance (ps)
   :header-rows: 1

   * - stage
     - path
     - launch clock, late
     - capture clock, early
     - reconvergence credit
     - slack
   * - 1.0 stage
     - ``g_ingress[1]`` ``queue_head[2]`` to ``u_window.port_at_level[7]``
     - 294.8
     - 250.1
     - 14.3
     - -25.9
   * - trial 4
     - ``g_ingress[0]`` ``queue_head[1]`` to ``u_window.g_address_order.s3_older_found[0]``
     - 267.1
     - 216.9
     - 13.8
     - -29.2

In trial 4 the launch register hangs on tap ``clock_trunk_cclk_3_2_2``, behind two tap balance
buffers, and the capture register on ``clock_trunk_cclk_0_2_0``, behind one.

Setup repair on this placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's setup repair does not converge on this placement with either structure. Its worst
endpoint stays on the window's ``port_offset`` registers while it works through thousands of
moves. The 1.0 stage, run by make on 8 threads, read -14.7 ps after about 1,000 moves and
-22.7 ps after 1,550, 50 minutes in, when it was stopped. Trial 2 read -21.5 ps after 180 moves
and -29.5 ps after 1,030, 40 minutes in, when it was stopped::

         180* |  2 |  45 |  7 | 1 | 19 | +0.0% | -21.529 | -688969.6 | -591.6 | 98 | u_window.port_offset\[13\]$_SDFFE_PP0N_/D
        1030* |  4 |  61 | 12 | 1 | 24 | +0.0% | -29.545 | -688971.8 | -1048.0 | 98 | u_window.port_offset\[13\]$_SDFFE_PP0N_/D

The committed stage itself (``t5``) read -39.7 ps after 30 moves and -29.8 ps after 40, and
was then stopped to free the threads. The figures after the repair, and the hold repair behind
it, are therefore open for both structures.

Where the structure stands
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every segment of tck in trial 4 is within its budget at the clock tree stage: 53.5 ps from the
pin to the gate, 50.4 ps through the gate and the merge, 188.1 ps at most in the cclk tree and
292.0 ps in all. Every clock is within 350 ps and 80 ps in every mode, against 439.4 ps and
81.1 ps for the 1.0 stage on the same placement. The tck pin and the controller places were not
changed. The route leaves 1.5 ps of its budget, of which 13.3 ps is the port's driving cell.

Not checked
~~~~~~~~~~~

- No trial was routed or extracted, and sign-off did not run. All figures are clock tree stage
  estimates. The trunk is priced on M6 and M7 at double width with the capacitance of the default
  width, which has not been compared with an extraction. The global router takes M4 to M7 for
  every clock net and nothing keeps the trunk on M6 and M7, so the routing stage may put parts of
  it on M4 and M5 (19 to 20 ohm/um against 6 on the wide M6 and M7).
- The rule ``clock_trunk`` widens M6 and M7 only. Double width on every layer left rect-only
  markers where a trunk met a via or a pin in P6, and whether the wide M6 and M7 route clean is
  not known.
- The setup repair and the hold repair did not finish (see above), so the slack after the
  stage's repair, and the stage's time and memory with the repair, are not known. Up to the
  repair, trial 4 took 6.4 minutes and 3.3 GB on 4 threads, against 9.4 minutes and 3.3 GB for the
  1.0 stage.
- FF was loaded only for hold repair, and the TT slew comes from the stage's second session on
  placement estimates.
