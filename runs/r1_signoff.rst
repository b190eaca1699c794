R1: first full sign-off run
===========================

Run R1 is the first ``make signoff`` on the routed block. It started from a clean checkout with
an empty build folder and an empty HOME. The stages up to global route ran at commit 1fbb14c,
detailed routing at 4adfc7e, and the mesh and final stages, the SPEF and the sign-off steps at
5c47110. The keys of the stages up to detailed routing are the same at all three commits. The
runs of the ECO stage at 4adfc7e and 51c7fc6 in this checkout are described at the end.

Flow
----

Synthesis to global route took 42 min and gave the same figures as P7 (setup -0.98 ps and hold
+10.0 ps at global route). Detailed routing took 1 h 51 min on 12 threads, with these markers
after each pass:

.. code-block:: text

   42,267  7,181  5,532  242  16  5  5  1  1  1  1  1  1  1  1  1  1  1  1  1

The mesh stage added 26 M9 and 26 M8 straps of VSS and 25 of each of VDD, with 1,899 vias
between them, and cut the 2,020 vias of the M5 to M8 stacks to eight rows.

Sign-off command
----------------

``signoff run signoff/dms_home.toml`` judged the final database and GDS in func, shift and
capture at SS, TT and FF. Its verdict was SIGNOFF FAIL. The figures below are the command's.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack
     - setup at SS in func and capture: WNS -43.2 ps, TNS -302.4 ps, 40 of 36,170 endpoints,
       all from ``u_scheduler.issue_addr[0]`` or ``u_window.port_level[7]``; every other
       mode and corner meets setup; hold is met everywhere
   * - electrical
     - 458 pins over the 320 ps slew limit at SS (worst 405.8 ps), 448 at FF, 365 at TT
   * - clocks
     - 22 of 17,258 clock pins over 60 ps at TT (worst 69.1 ps)
   * - ir
     - VDD 5.50% (34.7 mV, at an output buffer near the notch edge at (228.0, 130.1)),
       VSS 3.29% (20.7 mV), against 3%
   * - routing
     - one short on M4 between ``link0_req_flit[125]`` and a pin of
       ``g_ingress[0].u_ingress.u_ram_high.u_ram``, the marker that detailed routing left
   * - record
     - no row in ``runs/signoff.csv``, because the run was made without ``--record``
   * - drc
     - 253 markers of M6.W.2 in the 146 windows that the deck ran on, at the stack vias:
       pdngen's 1.5 um M6 fill shapes over each stack were left when the vias were cut
   * - bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
       macros, grid, lvs, power, corners, parasitics, sdc, constrained, exceptions
     - pass; power is 115.45 mW at SS with the specification's macro load (the command reports each as FAIL only because its row in ``signoff/pending`` has
       nothing left to excuse)

.. list-table:: Worst slack of each mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func, capture
     - SS
     - -43.2
     - -302.4
     - +25.6
   * - func, capture
     - TT
     - +136.7
     - 0
     - +12.5
   * - func, capture
     - FF
     - +200.6
     - 0
     - +1.6
   * - shift
     - SS
     - +208.3
     - 0
     - +16.1
   * - shift
     - TT
     - +381.1
     - 0
     - +7.5
   * - shift
     - FF
     - +475.9
     - 0
     - +1.6

The worst path of each mode and corner is in ``r1_worst_paths.txt``, and the worst path at SS
in ``r1_func_ss_setup.txt``. Setup was -1.0 ps at global route and is -43.2 ps extracted: the
path from ``issue_addr[0]`` crosses the core through placement buffers whose routed wires are
longer than their global-route estimates.

Fix of the DRC markers
----------------------

Commit 8e37419 makes the mesh stage cut the M6 fill shapes to the 0.6 um of the shorter vias.
The mesh and final stages were run again on R1's routed database, and ``signoff run --only
drc`` on the new GDS passed: no marker in a judged rule in the same 146 windows.

ECO stage
---------

At commit 4adfc7e the ECO stage repaired the routed database in one session and then routed
the changed nets. Its repair found what the sign-off run found (78 slew nets, 76 buffers; 56
setup endpoints; 6 hold buffers; 3 clock leaf buffers; 212 nets to reroute), but the session
grew to 49 GB in detailed routing and was stopped by the kernel's out-of-memory handler. At
51c7fc6 the route ran in a session of its own, which treated the database as unrouted (1.8
million markers at 30% of its first pass, 45.6 GB) and was stopped. Commit 5c47110 takes the
stage off the way to the final layout. The next attempt is to move these repairs ahead of
detailed routing, with the slew and setup margins that this run measured, or to extract in a
separate step so that the ECO session holds only one set of parasitics.

Own checks
----------

``make signoff`` ran the project's own checks after the command, on the same final database.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - step
     - verdict
     - result
   * - scan-shift
     - fail
     - the netlist did not compile: the simulation's cell models had no ICGx4, which the final
       netlist holds. With the models of commit a024727 the same check on R1's database
       flushed all 16 chains (17,239 flops) and failed, as it must, on the netlist with two
       chains swapped.
   * - fourstate
     - pass
     - no control output unknown after reset; the run without resets failed as it must
   * - pulse
     - pass
     - every rule-keeping sequence gives the exact pulse count; the fault runs failed
   * - capture-ss
     - fail
     - capture mode at SS: cclk setup -43.2 ps, cclk hold +27.9 ps, lclk setup +6.3 ps,
       lclk hold +25.6 ps
   * - capture-ff
     - pass
     - cclk setup +360.8 ps, hold +3.1 ps; lclk setup +200.6 ps, hold +1.6 ps
   * - clock-report
     - fail
     - insertion and skew at SS on the extracted layout: cclk 315.2 and 69.9 ps, lclk 303.9
       and 71.7 ps, pclk 282.8 and 4.2 ps, tck 406.1 and 77.4 ps in shift and 380.7 and
       4.2 ps in capture; tck is over 350 ps
   * - gray-skew
     - pass
     - worst pointer bus skew 55.5 ps (ingress port 3 read pointer) against 952 ps
   * - slvt-share
     - pass
     - 8.4% of cells are SLVT, at most 25%
   * - floorplan
     - fail
     - 18 items passed, then the script stopped reading routed wires (dbWire has no
       getShapes). With the fix of commit e83bdd6 it passed all 21 items on R1's database,
       and failed with the top signal layer set to M6.

The block is one level, so the command's timing is flat timing.
