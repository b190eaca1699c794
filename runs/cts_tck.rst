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
