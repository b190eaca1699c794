Pulse-sequence simulation
=========================

``tests/pulse/run.sh`` simulates both clock controllers, the pclk mux and the reset
synchronisers in Icarus Verilog with zero delay and the kit's cell models. The first group
sweeps the scan_en fall over 100 phases of tck against each of 10 offsets of the fast clocks
(cclk 0.952 ns, lclk 1.000 ns, tck 10 ns) and gives the tester one tck pulse for the pclk
domain. The second asserts the functional resets during the sequences, and the third raises
scan_en early, between 0.1 and 16 ns after it fell. The same sequences run on the RTL and on
the final netlist.

Running it
----------

.. code-block:: text

   tests/pulse/run.sh [--faults]                   RTL
   tests/pulse/run.sh --netlist FILE.v [--faults]  controllers of a final netlist
   tests/pulse/run.sh --db FILE.odb [--faults]     the same, netlist written from the database

With ``--db`` the netlist is written by ``openroad`` with ``write_verilog``, which takes about
0.8 GB and 10 s on the final database. You can also write it yourself and pass it with
``--netlist``. The last line is ``PULSE PASS`` or ``PULSE FAIL``.

On a netlist, ``tests/pulse/clock_cone.py`` takes the fan-in cone of six nets: the clock pin of
each domain's reset synchroniser and the three synchronised resets. The cone holds
``u_occ_cclk``, ``u_occ_lclk``, ``u_pclk_mux`` and the reset synchronisers of ``u_reset``, with
the clock tree path from each controller's OR cell down to that clock pin, and it must end at
the block's clock, reset, test_mode and scan_en ports. The script fails on a cell without a kit
model, on an unconnected input, and on a cone of more than 2,000 cells, which would mean that it
has left the controllers. It also walks each domain's whole tree from the OR cell and fails
where a tree drives anything but a clock pin, a buffer, an inverter or a dummy load, or where
a clock pin sees the inverted root. Low and super-low threshold cells are simulated as their
regular-threshold twins, which have the same function.

Results
-------

The RTL was run at commit 9965310, whose controller RTL is the same as R1's (5c47110). The
netlist is R1's final netlist, written from ``build/flow/db/6_final.odb`` of that run.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - group
     - RTL sequences
     - RTL failed
     - R1 netlist sequences
     - R1 netlist failed
     - fast pulses
     - pclk pulses
   * - rules kept, phase sweep
     - 1000
     - 0
     - 1000
     - 0
     - 2
     - 1
   * - functional reset in sequence
     - 60
     - 0
     - 60
     - 0
     - 2
     - 1
   * - scan_en raised early
     - 320
     - 0
     - 320
     - 0
     - 0 to 2
     - 0 to 1

Both runs end with the same lines:

.. code-block:: text

   functional mode again: 308 cclk, 293 lclk and 30 pclk pulses passed
   root pulses checked: cclk 8599, lclk 8567, pclk 6778
   pulse errors: cclk 0, lclk 0, pclk 0; reset errors 0; functional errors 0; count failures 0
   PULSE PASS

Every sequence that keeps the tester rules of the clocking note gives exactly two pulses at the
cclk and lclk roots and one at the pclk root, and no pulse at any root is truncated or merged.
An early scan_en rise ends the sequence with fewer pulses, none of them short. The three logs of
the netlist run match the RTL's line for line, apart from the order of error lines printed at
one instant in the rule-breaking run.

R1's cone has 237 cells: 19 DFFASRHQNx1 flops, 6 ICGx4 clock gates, 3 OR2x6 merge cells, 153
buffers and 56 other gates and tie cells. The two controllers share one ``tck_open`` flop
(``u_occ_lclk.tck_open``), because synthesis merged the two identical flops. The trees check as
follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - domain
     - root cell
     - buffers and inverters
     - clock pins
     - dummy loads
   * - cclk
     - ``u_occ_cclk.u_merge.u_or``
     - 2292
     - 15989
     - 1703
   * - lclk
     - ``u_occ_lclk.u_merge.u_or``
     - 149
     - 966
     - 108
   * - pclk
     - ``u_pclk_mux.u_merge.u_or``
     - 53
     - 322
     - 32

Fault runs
----------

``--faults`` runs two broken cases on both the RTL and the netlist, each of which must fail. In
``+fault=rule`` the tester raises scan_en inside a fast pulse and pulses tck 0.1 ns later: four
sequences fail with merged pulses and the run ends PULSE FAIL. In ``+fault=count`` the test
expects three pulses, and all 1,060 rule-keeping sequences fail. On a netlist, ``--faults`` also
simulates a copy of the cone in which the capture flop of ``u_occ_cclk`` takes the launch
flop's input, so the fast gate closes after one pulse. On R1 it fails all 1,060 rule-keeping
sequences with one cclk pulse each, while lclk keeps its two. ``run.sh --faults`` passes only
when every fault run fails. At commit 9965310 it passed on the RTL and on R1's netlist.

The tree check was seen to fail by hand on a copy of R1's netlist in which the clock buffer
``clkbuf_1_0_0_core_cclk`` was changed into an inverter. The script reported 8,717 cclk clock
pins that see the inverted root, and the run ended PULSE FAIL.

The kit's flop models are built from UDPs, whose update order in a zero-delay netlist Icarus
does not define. The netlist run was repeated by hand with the nonblocking flop and clock gate
models of ``tests/scan/sequential_cells.v`` in place of the kit's sequential models, and all
three logs were identical to those with the kit's models.

Not covered
-----------

Metastability and real delays are not simulated. A scan_en edge near a fast clock edge is kept
out by the tester rules, not by this simulation. On the netlist each root is observed at one
clock pin per domain. The other clock pins are covered by the tree check, which proves that
they see the same pulses in zero delay but not when.

Run R2
------

``tests/pulse/run.sh --db`` on R2's final database (commit b121714) gave the same table as on
R1's netlist: 1,000 rule-keeping phases, 60 functional resets and 320 early scan_en sequences,
none failed, with exactly 2 fast pulses and 1 pclk pulse where the rules are kept, and 8,599
cclk, 8,567 lclk and 6,778 pclk root pulses checked without an error. The clock cone holds 212
cells, because R2's controllers sit in a different place and need fewer buffers. Both fault
modes and the broken netlist failed as they must. From R2 on, ``make signoff`` runs this as its
step ``pulse-netlist``, but R2 itself was started before that step existed, so this run was
made by hand on its database.


Run R3
------

``make signoff`` of run R3 ran the step ``pulse-netlist`` on its final database (commit 282353b).
It gave the same table as R2's netlist: 1,000 rule-keeping phases, 60 functional resets and 320
early scan_en sequences, none failed, with exactly 2 fast pulses and 1 pclk pulse where the
rules are kept, and 8,599 cclk, 8,567 lclk and 6,778 pclk root pulses checked without an error.
The clock cone holds 210 cells. Both fault modes and the broken netlist failed as they must, and
the step ``pulse`` passed on the RTL in the same run.
