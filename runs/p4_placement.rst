P4: placement of the 28-entry window
====================================

This run is the flow from synthesis to detailed placement on the RTL at commit 75aa969, with the
window at 28 entries, from an empty build folder. It took about 16 minutes on 8 threads:
synthesis 3, power grid 1.5, global placement 5, repair 1.5, detailed placement 3.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die (bounding box of the L)
     - 265.68 x 265.68 um, notch 132.84 um square at the upper right
   * - L-shaped core area
     - 52,832 um2
   * - utilisation over the L (cells, taps, macros)
     - 52% as sized, 53.5% placed
   * - placed cells
     - 108,513 and 8,681 taps, 8,519 of them buffers
   * - SLVT share
     - 5.2% of cells
   * - scan
     - 17,239 scan flops in 16 chains of 320 to 1,141 flops, one clock each
   * - worst slack, total
     - -3.9 ps, -8.6 ps (cclk)

The worst cclk path runs from port 0's ingress queue head through the head multiplexer and the
window's order logic to ``u_window.order_table[28]``, about 30 stages with many buffers. The paths
of review finding R11 meet: window entries to the ingress head +13.6 ps, issue registers to bank
7's input registers +50.4 ps and to bank 15's +72.6 ps. A trial global route of the 32-entry
placement (P3) showed 8 overflows, with M3 the busiest layer at 47%.

The floorplan check (``scripts/check_floorplan.tcl``) passed all 21 items on this database, and
``signoff run --early`` on it passed lock, placement (taps), constrained, exceptions and sdc.

Not checked: clock tree and insertion delay, hold at the fast corner, the hold buffers that the
fakeram pins need, routing, DRC, IR drop. The power grid's via spacing has not been through DRC,
and the grid warns that M5 straps at the mirrored banks' edges get no via to their M4 pins.
