Integration
===========

The home node is a hard block in the shape of an L. The link controller fills
the notch at its upper right, and the four link ports leave the block on the
two notch edges, so that their wires to the link controller stay short. The
chip holds eight of these blocks, one for each slice of design memory.

Placement
---------

You place the block with its notch against the link controller, in its own
orientation (R0). The block draws nothing in the notch on any layer, and its
power straps stop at the notch edges, so the link controller and its wiring
can use the whole notch. The outline and the pin positions are in the LEF.

The link pins lie on the notch edges in the order of the pin order file
(``flow/dms_home.pins``), which is written to match the link controller's
pins. Ports 0 and 1 leave on the
left (vertical) notch edge and ports 2 and 3 on the bottom (horizontal) one.
cclk, lclk, cclk_rst_n and lclk_rst_n are on the notch edges beside the inner
corner. The APB, scan, test_mode, tck, pclk and pclk_rst_n pins lie on the
bottom edge of the block, in the gap of the bank row below the inner corner.
If you change the link controller's pin order, the pin order file and the
block's layout change with it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - clock
     - frequency
     - source and use
   * - ``cclk``
     - 1.05 GHz
     - core PLL, asynchronous to the others
   * - ``lclk``
     - 1.0 GHz
     - link PLL, the clock of the link controller's port side
   * - ``pclk``
     - 100 MHz
     - the chip's APB clock
   * - ``tck``
     - 100 MHz
     - the tester's scan clock, also the slow input of both clock controllers

The four clocks are asynchronous to each other, and every crossing between
them lies inside the block. Insertion delay inside the block is at most 350 ps
from the pin to the flop, through its clock controller, and the timing views
give the figure for each mode. The chip's clock tree balances to the block's
clock pins with that latency.

The block's link ports are timed on lclk at the block pins as in the table.
The link controller must meet the other side of the same budget.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - input delay
     - output delay
   * - ``linkK_*``, on lclk
     - 450 ps
     - 400 ps
   * - ``apb_*``, on pclk
     - 4.5 ns
     - 4.5 ns
   * - ``scan_*``, on tck
     - 4.0 ns
     - 4.0 ns

Resets
------

The three resets are active low and can be asserted and released at any time
relative to their clocks, because each one is synchronised inside the block.
Every clock must run while a reset is in force. You can reset each domain
alone, and :doc:`interface` gives the effect of each. The minimum length of
each reset is given in :doc:`resets`, and the block is specified only for
resets of at least that length. After power-up, and after test mode, all three
resets must be applied.

Test
----

``test_mode`` is static and is tied or driven from the chip's test controller,
0 in functional operation. ``scan_en`` and ``scan_in[15:0]`` come from the
tester, and ``scan_out[15:0]`` go back to it. In capture mode each clock
controller passes one launch and one capture pulse of its fast clock after
scan_en falls. :doc:`clocking` gives the tester rules for capture, which the
test program must follow.

Hand-off views
--------------

``make handoff`` builds the views from the final database. Liberty is given
for each mode at each sign-off corner (SS and FF), and the SDC in one file for
each mode. The kit's extraction rules hold a single RC corner, so one SPEF
serves both corners.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the block
   * - LEF
     - abstract with the L outline, pins and obstructions
   * - Liberty
     - timing model of the block at each corner
   * - netlist
     - final Verilog netlist, with the scan chains stitched
   * - SPEF
     - extracted parasitics, one extraction for both corners
   * - SDC
     - constraints for ``func``, ``shift`` and ``capture``
   * - pin order
     - the pin order file

``make handoff`` writes the views to ``build/handoff/``. Each timing view is
written in an OpenROAD session of its own, with one corner loaded, from the
mode's SDC without its driving cells, because ``write_timing_model`` would
otherwise add the driving cell's delay to every arc. The LEF abstract is
written without ``-bloat_occupied_layers``, because that option obstructs the
whole bounding box on every layer, the notch included.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``dms_home.gds``
     - layout
   * - ``dms_home.lef``
     - abstract
   * - ``dms_home.v``
     - netlist without supply pins
   * - ``dms_home_power.v``
     - netlist with the VDD and VSS pins of every cell
   * - ``dms_home.spef``
     - parasitics of the final layout, for SS and FF
   * - ``dms_home_MODE_ss.lib``, ``dms_home_MODE_ff.lib``
     - timing model of ``func``, ``shift`` and ``capture`` at SS and FF
   * - ``dms_home_MODE.sdc``
     - constraints of each mode as read on the final layout, with the port
       budgets resolved to numbers
   * - ``dms_home.pins``
     - pin order file
   * - ``logs/``
     - the log of each OpenROAD session

Power
-----

The block's power mesh ends in vertical M9 straps, 1.6 um wide, three of each
rail in every 20 um, VSS and VDD alternating on a 3.33 um pitch. The first VSS
strap is centred 2 um from the left edge of the block. Every M9 strap is a pin
of its rail. The straps stop below the notch.

The chip feeds the block from a flip-chip micro-bump array above it. The block
is analysed with bumps on a 50 um grid, VDD and VSS alternating in both
directions, so that the bumps of one rail are 71 um apart, and with 16 um
pads. In the block's coordinates the bump centres lie at x and y = 17 + 50n um,
so that each pad covers whole straps of both rails. Inside the L that gives 11 VDD and 10 VSS bumps, none of them
over the notch. The IR-drop analysis feeds each rail at points along each of its straps
under each of its pads. ``scripts/power_sources.py`` writes these points to
``signoff/dms_home.power.toml`` and refuses a point that is off its strap. If
the chip's bump grid differs, you must change the script's constants and run
it again.

The block holds its own static drop within 3% of each rail (18.9 mV at
0.63 V). The drop of the chip's grid down to the bumps adds to the block's,
so the chip's budget for each rail must leave that share to the block. At full
load the macros draw 56 mW (3 mW per bank and 1 mW per FIFO macro), and the
standard cells draw the rest.

SLVT cells
----------

At most 25% of the block's cells are SLVT, to fit the chip's leakage budget.
The clock controllers and clock trunk buffers may use them, and so may the
synthesis and repair steps. The count of the final netlist is reported with the
other targets in the README.
