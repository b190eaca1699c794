IR drop of R1: cause and fix
============================

Run R1 failed the static IR-drop check on both rails. Sign-off reported these items on R1's final
database at 115.4 mW (56 mW of it the specification's macro load):

.. code-block:: text

   drop/VSS  fail  3.2917 % (at most 3), 20.7 mV at _165148_ (228.15, 112.59)
   drop/VDD  fail  5.5022 % (at most 3), 34.7 mV at output23593 (227.961, 130.14)

Trial PSM analyses of the same mesh, with sign-off's layer resistances, per-instance workload
power and feed points, had read 2.7% and 3.0%.

Why the trials read less
------------------------

The trials read a database from before the final stage (``5_mesh.odb``). The final stage runs
``global_connect``, and before it the 21,414 cells that placement repair, clock tree synthesis,
hold repair and port buffering add after the grid stage have their supply pins on no net. PSM
leaves such cells out, so the trials lost 31.4 mW of the 115.4 mW, and with it the clock tree
and the port buffers along the notch edges, where sign-off finds its worst points.

.. list-table:: Cells on no supply net in R1's ``5_mesh.odb``
   :header-rows: 1

   * - cells
     - count
     - workload power (mW)
   * - clock buffers (``clkbuf_*``)
     - 2,501
     - 21.4
   * - clock load cells (``clkload*``)
     - 1,847
     - 5.6
   * - placement buffers (``place*``)
     - 7,128
     - 3.5
   * - hold buffers (``hold*``)
     - 7,624
     - 0.5
   * - port buffers, delay cells and others
     - 2,314
     - 0.5

Sources, activity, resistances and the per-instance power of every other cell were the same in
both analyses. Sign-off's own IR script, run on R1's final database with the power of these
cells set to zero, reads 84.0 mW, VDD 2.65% and VSS 2.99%, the trial figures. You should
therefore run any drop analysis of your own on ``6_final.odb``, or run ``global_connect`` first.

Where the drop lies
-------------------

``ir_map.png`` is drawn from sign-off's own R1 output (``python3 scripts/power_sources.py --map
build/signoff/ir``). It shows VDD on the left and VSS on the right, with the worst drop in each
square micron from blue (0 mV) to red (35 mV, a tick every 5 mV), the rail's bump pads as black
squares, the worst point as a cross, and macros and the notch in grey.

.. image:: ir_map.png

Both rails are worst in the macro channels of the ingress FIFOs below the notch's lower edge
(x from 160 to 240 um) and in the channel of ``g_ingress[1]`` beside its left edge, where the
lclk tree and the clock controllers sit (29 mV on VDD). These channels are 10 um wide and hold
the port logic, its buffers and clock leaves. The drop there lies in the M5 straps, 0.12 um wide
(3.9 ohm/um at sign-off's 0.463 ohm a square):

- Only one M8 strap of each rail in every 20 um had stacks down to M5, so an M5 strap carried
  its rail up to 20 um. The two mesh straps between them joined M9 only.
- Below the notch the last VDD stack strap lay at y = 112.3 um, so the VDD M5 straps ended in
  20.6 um stubs up to the notch edge at 132.84 um. VSS had its last one at 122.3 um.
- In each channel the M5 strap inside a macro's halo ends at the last stack (VDD at x = 227.3 um
  stops at 113.1 um), which leaves one strap of each rail to feed the channel.
- Four mesh straps that lie wholly outside the notch stopped at it, because the mesh stage gave
  a new strap the shorter span of its two neighbours (M8 VDD at y = 125.6 and VSS at 128.9 um,
  M9 VDD at x = 125.3 and VSS at 128.7 um).

Fix
---

The grid stage (commit dad0522) lays every M8 strap of the mesh, a third of the 20 um pitch
apart, each with its stacks down to M5, so that routing leaves room for them. On R1's
``2_macros.odb`` it lays 39 VDD and 40 VSS M8 straps with 1,462 and 1,514 stacks, against 479
and 531 before, and gives the same 275 PDN-0110 warnings.

The mesh stage (commits dad0522 and 96da065) lets a new strap that lies wholly outside the notch
run its full length, adds M8 straps only where the grid stage laid none, and joins new M8 straps
to M5 on routed databases. Such a stack keeps 0.08 um from M6 shapes and 0.064 um from M7 shapes,
and may slide along its strap and drop from 8 to 4 or 2 cut rows to fit between the routed wires.
On R1's routed database it placed 720 VDD and 763 VSS stacks and left 157 and 166 sites out. On a
database from the new grid stage it adds M9 straps only.

Results
-------

.. list-table:: Static drop at 115.4 mW, against 3% (18.9 mV)
   :header-rows: 1

   * - layout
     - analysis
     - VDD
     - VSS
   * - R1 as built
     - sign-off
     - 5.50% (34.7 mV)
     - 3.29% (20.7 mV)
   * - R1 as built, late cells at zero power (84.0 mW)
     - sign-off's script
     - 2.65%
     - 2.99%
   * - R1's routed database, mesh stage of 96da065
     - sign-off (``--only ir``)
     - 2.32% (14.6 mV)
     - 2.91% (18.3 mV)
   * - R1's placement, every M8 strap stacked, as the grid stage of dad0522 lays it
     - sign-off's script
     - 2.31%
     - 2.68%

With the mesh stage of 96da065, the worst VDD point moves to the bottom right corner
(``clkload751`` at 239.6, 40.0 um), about 35 um from the nearest VDD bump, and the worst VSS point
stays at the top of the ``g_ingress[3]`` channel (``output23593`` at 228.0, 130.4 um), where port
wires on M7 left several VSS stack sites out. The grid stage's stacks are laid before routing,
so none are left out there.

What was not run
----------------

- The grid stage of dad0522 has not been through placement and routing. Its figures above come
  from sign-off's IR script on R1's final placement with the stacks added, and its effect on
  routing is not measured.
- ``signoff run --only drc`` on the GDS of the mesh stage of 96da065 passed in two draws of 146
  of the 729 windows each (the default and ``--seed 2``), with no marker in a judged rule. The
  other windows, and the routing check (the router's rules and the trace for shorts), have not
  been run on the new stacks.
- Timing, LVS and the other checks were not rerun. The mesh stage changes only supply shapes.
