ECO route of the changed nets
=============================

The ECO stage repairs what the routed block still misses, on the extraction of the routed
database. In run R2 its repair was sound, but its detailed route visited every net of the design,
reached 44.2 GB of the machine's 47 GB after 22 minutes and was stopped. This record gives the
trial runs on R2's routed database that led to the stage as it stands, at commit b5e3b1e.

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
