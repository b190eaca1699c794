Window size
===========

The window's size parameter ``WINDOW_ENTRIES`` may lie between 16 and 48 (a multiple of four),
and is set to come nearest the cell estimate of about 50,000 while keeping the throughput target
of four requests per lclk cycle.

Cells are from the flow's synthesis (ORFS with the project's settings, ``ABC_AREA = 1`` from P2
on). Throughput is the testbench's conflict-free all-read stream (four ports, one request each
per lclk cycle, measured over 2,000 lclk cycles), run on the RTL at each size with design cycles
of 4 to 12 addresses (16 to 20 entries), 16 addresses (24 to 32 entries) or 32 addresses (48).

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - cells without buffers
     - flops
     - largest cycle that never splits
     - requests per lclk cycle
   * - 16
     - not synthesised
     -
     -
     - 11
     - 2.80
   * - 20
     - not synthesised
     -
     -
     - 14
     - 3.18
   * - 24
     - not synthesised
     -
     -
     - 16
     - 3.41
   * - 28
     - 119,191
     - 99,200
     - 17,258
     - 19
     - 4.00
   * - 32
     - 123,166
     - 101,725
     - 17,514
     - 22
     - 4.00
   * - 48
     - 144,377
     - 119,556
     - 19,194
     - 32
     - 4.00

28 entries is the smallest size that reaches four requests per cycle, so it is the size nearest
the estimate that keeps the function. The rest of the block at full size (four 16-deep egress
FIFOs of 92-bit words, the two crossbars and the banks' registers) holds most of the cells, so
the count stays about twice the estimate. At 28 entries 16 chains hold every flop.

With writes the throughput is below four at every size: at 28 entries the all-write stream
reached 2.50 and the mixed stream 2.16 (testbench run ``test=throughput``), and at 48 entries 3.55
and 3.81. The mixed stream of those runs was too short for its window and ran dry; with the
longer stream of ``runs/write_throughput.rst`` it reads 3.36 at 28 entries and 3.79 at 48. Writes of a design cycle wait for the cycle to close, and later cycles are capped at a
third of the entries while the oldest is open. This stays open.
