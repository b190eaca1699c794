ECO route of the changed nets
=============================

The ECO stage repairs what the routed block still misses, on the extraction of the routed
database. In run R2 its repair was sound, but its detailed route visited every net of the design,
reached 44.2 GB of the machine's 47 GB after 22 minutes and was stopped. This record gives the
trial runs on R2's routed database that led to the stage at commit b5e3b1e, and the trials on
R3's routed database that led to threshold-voltage swaps and the rule check at commit 3319210
(section `Trials on R3's database`_).

How the stage routes
--------------------

The stage runs two sessions one after the other.

1. The repair session reads the routed database and the SPEF of its own extraction, repairs slew,
   capacitance, setup and hold, upsizes slow clock leaf buffers and legalises the new and changed
   cells with every other cell locked. It then adds to the changed nets every net whose M1 or M2
   wire crosses a new or changed cell within 0.1 um, destroys the wires of all of them, gives them
   new guides by an incremental global route and writes the database with the list of nets.
2. The route session reads that database and holds every other routed net as a special net. Each
   held net's wire is drawn again as special shapes, the wire itself is detached, its guides are
   cleared and its instance pins are disconnected. The detailed router then routes only the listed
   nets and keeps its spacing to the held shapes and pins. Afterwards every held net gets its pins
   and its wire back, and the stage writes the routed database.

The route session holds no parasitics and no timing graph.

Trials
------

Each trial ran on R2's ``5_detail_route.odb`` and the SPEF extracted from it, at 8 threads, with
the flow constraints that also time the functional ports on tck (a62deba). The repair session found
the same residue in every trial:

.. code-block:: text

   ECO residue: 0 markers, 9 slew and 0 capacitance violations, setup -16.4 ps, hold -10.0 ps,
     103 clock pins over 70 ps

It added or changed 158 cells and upsized 7 clock leaf buffers (4.3 minutes, 5.4 GB).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - route session
     - nets routed
     - result
   * - held nets kept their guides
     - 322
     - stopped at once on DRT-0218, because the router took the held nets' guides as routes to make
   * - guides cleared, pins left on the held nets
     - 322
     - 20 passes, 434 markers after the first and 8 to 20 after the last, all M2 shorts and
       end-of-line spacing between the new buffers' nets and held wires; then a crash in the
       router's write of the access points (signal 11 in ``dbITerm::setAccessPoint``); 22.8 GB
   * - pins disconnected, neighbours on M1 to M3 within 0.2 um
     - 1,610
     - stopped by hand at 34 GB halfway through the first pass
   * - pins disconnected, neighbours on M1 and M2 within 0.1 um
     - 890
     - 0 markers after 7 passes (1,710, 290, 134, 12, 1, 1, 0), 13.7 minutes, 28.5 GB peak

The markers of the second trial lay where a new buffer's pins needed access under a held M2 wire.
The router cannot move a held wire, so the nets across each new or changed cell are now rerouted
with it.

Timing after the ECO
--------------------

The last trial's database was extracted again and timed in one session with both corners, as the
ECO session times it. This is the flow's timing, not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS (SS)
     - -16.4 ps
     - +5.5 ps, TNS 0
   * - hold WNS (FF)
     - -10.0 ps
     - +0.8 ps at ``g_bank[14].u_bank.u_ram.u_ram/wd_in[42]``
   * - slew and capacitance violations
     - 9 and 0
     - 0 and 0

Sign-off read hold 3.3 ps worse than the ECO session on R2, so the hold margin of the repair is
now 8 ps (0538eb0). That margin and the route session's figures at R3's residue are in the record
of run R3.

What was not done
-----------------

The trials did not run the sign-off command on the ECO result, and the memory of the route session
grows with the number of nets routed, not with the design. A residue of more than about 1,000
nets has not been tried.

Trials on R3's database
-----------------------

Run R3's routing check failed with 146 violations (136 corner spacing on M2 to M4, 10 end-of-line),
every one between a net that the ECO route session had routed and a net that it held as special
shapes. These trials ran on R3's ``5_detail_route.odb``, its SPEF and the ECO stage's own files, at
8 threads, with no other change to the flow.

Why the router missed them
^^^^^^^^^^^^^^^^^^^^^^^^^^

The router's rule check (``drt::check_drc``) was run on R3's ECO result in a 10 um box around one
violation, between ``_004208_`` (held) and ``net22056`` (routed):

.. list-table::
   :header-rows: 1

   * - nets as the check saw them
     - markers
   * - every net regular (the database as written)
     - 2 corner spacing
   * - ``_004208_`` regular, every other net held as special shapes
     - 2 corner spacing
   * - ``net22056`` regular, every other net held as special shapes (the route session's view)
     - 0

The marker sits between a via enclosure of ``_004208_`` and a line end of ``net22056``. The check
finds it only while ``_004208_`` is regular, which fits a check that does not look at the corners
of special shapes; the tool's source was not read. The router's markers come from the same check,
so it saw nothing.

The check as a step of the stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/eco_check.tcl`` puts the held nets back, writes the database, and checks the rules in tiles
of 15 um around every shape of the nets just routed, in six processes of two threads
(``flow/eco_check_tiles.tcl``). The check reads the whole design again for each tile (about 6 s),
so one process took 12 minutes for 122 tiles and six took 4. On R3's ECO result it found 146
violations between a routed net and another, in 115 tiles, and the 201 nets in them: the same 146
as the sign-off routing check and the same nets. It fails when a process does not finish its report
or when a marker cannot be read.

A second round
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - round 2
     - result
   * - obstructions of 9 nm over each violation, the 65 rerouted nets in them routed again in the
       same session
     - 988 router markers after the first pass, still 51 when stopped (M2 shorts, spacing and
       end-of-line at the obstructions); the session had grown to 41.5 GB
   * - both nets of each violation (201) taken up, given guides from their old wires
       (``flow/eco_guides.tcl``), routed in a session of their own with every other net held
     - 0 router markers, 12.3 minutes, 26.5 GB; the check then found 146 new violations around
       them, with nets that were held this time

An incremental global route in a new session gave the held nets no guides (136 of 201 had none), as
it takes up only nets whose connections changed; hence the guides from the old wires. The rounds
stay in the stage (``flow/eco_route.sh``, ``eco_route_rounds``), set to one round, which routes and
checks.

Threshold-voltage swaps
^^^^^^^^^^^^^^^^^^^^^^^

R3's residue was hold alone: +1.2 ps at FF against the stage's aim of 8 ps (setup +14.7 ps, no slew,
capacitance or clock pin over its limit). Its 60 hold buffers and one slew buffer changed 61 cells,
and the route of the 335 nets around them gave the 146 violations. A cell swapped between the
platform's flavours keeps its footprint, pins and metal; only the implant layers (LVTN, RVTN)
differ, so every routed wire stays valid.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - swap set
     - result on R3's database (repair session, 3.7 minutes, 5.2 GB)
   * - combinational cells and scan flops, each pin with 40 ps of setup slack
     - 62 cells swapped (37 ``SDFHx1`` to RVT), hold +7.2 ps; but the session's worst setup
       slack then read -4,506.7 ps while each path group's worst path passed. Not understood;
       flops are left out.
   * - combinational cells only (the stage as committed)
     - 25 cells swapped (24 ``BUFx2``, 1 ``BUFx5``, LVT to RVT), hold +4.4 ps, setup +14.7 ps;
       76 paths stay under 8 ps, almost all from a scan flop's output straight into the next
       flop's scan input, with no cell between to swap

The stage now inserts hold buffers only where the swaps leave less than ``eco_hold_floor`` (4 ps,
which covers the 3.3 ps by which sign-off read hold worse than the ECO session on R2). On R3's
database it then changed no cell and routed no net. What sign-off reads on such a result is in the
record of run R4.
