R2: second full sign-off run
============================

Run R2 is the second ``make signoff`` on the routed block. It started from a clean clone of
commit bc534be with an empty build folder and an empty HOME, with the setup fix in the RTL, the
global-route margins, the M4 strip blockage on the FIFO macros, BUFx12f clock leaves, every M8
strap stacked in the grid stage and the ECO stage on the way to the final layout. The clone was
moved during the run to b173752 (the locked limits copied again, before detailed routing), to
9d58aae (the mesh stage's new stacks, before the mesh stage) and to b121714 (the final stage's
fix below). None of these changes an input of the stages that had run by then, so every stage key
up to detailed routing is the same at all four commits.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - result
   * - synthesis
     - 120,140 cells, 27,174 um2
   * - placement
     - setup -2.4 ps on estimates with ideal clocks
   * - clock tree
     - setup +0.8 ps and hold +9.6 ps after repair, 7,141 hold buffers; 3 of 17,386 clock pins
       over 60 ps at TT on estimates (worst 63.6 ps, SRAM clock pins)
   * - global route
     - before repair setup -86.4 ps (TNS -11,210 ps) and hold -7.9 ps with the extracted M6 and M7
       capacitance; repair reached +27.0 ps, and after the last incremental route the stage read
       -2.6 ps setup, +6.5 ps hold, no slew or capacitance violator and no overflow (30 min, 4.9 GB)
   * - detailed route
     - 15 passes to 0 markers, 1 h 32 min on 12 threads, peak 43.6 GB
   * - ECO
     - stopped by hand in its detailed route (see below); 5_eco.odb is a copy of 5_detail_route.odb
   * - mesh
     - every M8 strap already had its stacks, so the stage added no new stack
   * - final
     - stopped once in the GDS merge (see below), then fixed at b121714

Markers after each detailed-route pass:

.. code-block:: text

   44,282  7,368  5,363  215  7  3  3  2  2  2  2  2  2  2  0

The M4 short of R1 did not return, because the macro stage now blocks the free M4 strip on each
FIFO macro's pinless edge.

The global route's worst path after its last incremental route runs from
``u_scheduler.cand_valid[0]`` to ``u_scheduler.issue_bank_valid[13]``, the new registered bank
flags of the setup fix. Its capture clock arrives 58 ps before its launch clock (254.2 against
312.3 ps), and the launching scan flop drives 11 loads with a 159 ps slew, which repair cannot
size. The setup repair had left +27.0 ps before legalisation and the incremental reroute, and a
further repair after the reroute was not in the stage.

ECO stage
---------

The ECO session read the separate extraction of the routed database and found this residue:

.. code-block:: text

   Routed, before the ECO
   worst slack max -16.40
   worst slack min 1.80
   ECO residue: 0 markers, 9 slew and 0 capacitance violations, setup -16.4 ps,
     hold 1.8 ps, 103 clock pins over 70 ps

Its repair reached an estimated +5.5 ps setup and +5.2 ps hold with 6 slew buffers, 12 hold
buffers, 3 resized cells and 7 upsized clock leaf buffers, 28 new or changed cells and 62 nets to
reroute. Its detailed route then assigned tracks to 610,794 wires, the whole design, and reached
44.2 GB after 22 minutes. A full reroute would have taken about as long as the first one, so the
stage was stopped by its process id and R2 went on from the routed database unchanged. Making the
ECO route only the changed nets is open.

Final stage
-----------

The first final stage stopped in the GDS merge:

.. code-block:: text

   ERROR: RuntimeError: Not a floating-point value: M8 (line=877000, cell=, file=dms_home.def)

The mesh stage leaves one special wire without shapes on each rail, and the DEF writer puts an
empty ``+ ROUTED`` statement for it. The final stage now drops such wires before writing the DEF
(b121714). The rerun wrote the DEF and GDS and the sign-off steps followed.

Sign-off command
----------------

``signoff run signoff/dms_home.toml --record -j 12`` judged the final database and GDS in func,
shift and capture at SS, TT and FF. Its verdict is in the table at the end of this record.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack
     - setup -16.2 ps at SS in func and capture on 1 endpoint, ``u_window.oldest_cycle[0]`` to
       ``u_scheduler.issue_bank_valid[13]``; hold -1.5 ps at FF in func and capture
       (``link2_req_flit[119]`` to ``g_ingress[2].u_ingress.port_entry[86]``), and -8.5 ps in
       shift at FF on 27 endpoints (TNS -51.7 ps)
   * - electrical
     - 9 pins over 320 ps at FF in each mode, worst 324.7 ps, on the scan enable of
       ``g_bank[1].u_bank.access_wdata``; SS and TT pass
   * - clocks
     - 31 of 17,362 clock pins over 60 ps at TT, worst 88.8 ps at
       ``g_ingress[2].u_ingress.port_entry[48]``
   * - drc
     - 208 markers of V7.M7.EN.1 in the 146 windows that the deck ran on, at M5 to M8 stacks on
       the edges of the M8 straps; M6.W.2 of R1 is gone
   * - ir
     - passes on both rails; the check fails only because its row in ``signoff/pending`` has
       nothing left to excuse
   * - size, structure, design, bench, placement, equiv, coverage, lvs, rtl, gatesim, grid,
       mutants, crossings, power, macros, parasitics, corners, exceptions, constrained, sdc
     - pass

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - result
   * - scan-shift
     - pass: 16 chains of 320 to 1,148 flops flush; the swapped netlist fails as it must
   * - fourstate
     - fail at compile: Icarus does not elaborate two loops of R2's RTL. 70c24c9 rewrites them,
       synthesis of the new RTL gives the same netlist line for line apart from the source-line
       attributes, and the four-state run passes there
   * - pulse
     - pass on the RTL; the netlist run on R2's database also passes (``runs/pulse.rst``)
   * - capture-ss
     - fail: cclk setup -16.2 ps; cclk hold +24.8, lclk setup +42.5, lclk hold +29.7 ps
   * - capture-ff
     - fail: lclk hold -1.5 ps; cclk setup +347.6, cclk hold +2.6, lclk setup +215.3 ps
   * - clock-report
     - fail on tck; see the table below
   * - gray-skew
     - pass, worst 85.1 ps (ingress port 0 write pointer)
   * - slvt-share
     - pass, 7.2%
   * - floorplan
     - pass, 21 of 21; 56.0% of the L after repair

.. list-table:: Insertion delay and skew (SS, extracted, late arrivals with derate)
   :header-rows: 1

   * - mode
     - clock
     - insertion (ps)
     - skew (ps)
   * - func, capture
     - cclk
     - 323.2
     - 60.5
   * - func, capture
     - lclk
     - 306.6
     - 54.1
   * - func
     - pclk
     - 294.7
     - 6.9
   * - shift
     - tck
     - 412.8 (over 350)
     - 65.0
   * - capture
     - tck
     - 392.7 (over 350)
     - 6.9

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R2
   * - setup at SS, func and capture
     - -43.2 ps, 40 endpoints, TNS -302.4 ps
     - -16.2 ps, 1 endpoint
   * - hold
     - +1.6 ps (FF)
     - -1.5 ps (FF, func and capture), -8.5 ps (FF, shift)
   * - data slew over 320 ps
     - 458 pins at SS, worst 405.8 ps
     - 9 pins at FF, worst 324.7 ps
   * - clock pins over 60 ps at TT
     - 22, worst 69.1 ps
     - 31, worst 88.8 ps
   * - static IR drop
     - VDD 5.50%, VSS 3.29%
     - passes (figures in the table below)
   * - detailed-route markers
     - 1 (M4 short)
     - 0
   * - DRC
     - 253 M6.W.2
     - 208 V7.M7.EN.1
   * - tck insertion, shift and capture
     - 406.1 and 380.7 ps
     - 412.8 and 392.7 ps

What R2 did not run or check
----------------------------

The ECO stage did not finish, so the repairs it found are not in the layout. The deck ran on 146
of the 729 windows. The flow changes made after R2 (the controllers at the inner corner and the
window's per-address order behind its parameter) have not been through a full run.
