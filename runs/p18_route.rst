P18: the clock tree stage to the detailed route with the repaired back end
==========================================================================

P18 runs the flow on the RTL of 7738af6 from P17's placement (``p16_layout.rst``), with the flow
of 6ca636f: the clock trunks at three times the minimum width (M6.W.3, M7.W.3), a ``BUFx16f`` at
each of the ``cclk``, ``lclk`` and ``pclk`` pins, and the nets that bore an instance's name renamed
before the detailed route, so that the ECO stage's extraction annotates them (``p17_eco.rst``).
Figures are the flow's own: placement and global-route estimates, SS and FF in one session.

Clock tree stage
----------------

15.3 min, 3.3 GB, 8 threads. The port buffers ``clock_port_cclk``, ``clock_port_lclk`` and
``clock_port_pclk`` drive 6, 6 and 2 loads. The stage delayed 43 and then 24 taps with 68 buffers
(cclk taps 249.5 to 265.0 ps after the second step), and balanced the trees' mean tck arrival to
263.0 (cclk), 258.5 (lclk) and 263.3 ps (pclk) at SS on estimates. Setup +0.51 ps and hold
+8.85 ps after repair (5,596 hold buffers); no register clock pin over 60 ps at TT (worst
38.9 ps).

Global route
------------

51.8 min, 5.4 GB, 12 threads. No overflow after 13 extra iterations; M2 at 52.2% and M3 at
55.2% of their resources. Setup -57.3 ps and hold -4.3 ps before repair, +27.5 ps and +10.00 ps
after it.

On the global route's estimate, 12,912 of the scan hops' SI pins stand under 20 ps of hold at
FF, most of them repaired to the stage's 10 ps margin. On P17's routed database, extracted with
the nets renamed, the hold paths under 8 ps read 2 to 43 ps (median 17 ps) less slack than the
same paths on P18's global route estimate; a global-route margin that covered that would have
taken about 16,000 more buffers, so the extraction's spread is left to the ECO stage.

Detailed route
--------------

3 h 52 min (13,931 s), peak 47.4 GB, 12 threads, with nothing else running for most of it (two
own sessions of about 6 GB ran beside its first pass). The stage renamed 439 nets that bore an
instance's name (P17's 436 and the three port buffers' nets) before routing. Violations after
each pass: 49,382, 8,430, 6,297, 343, 14, 3, 3 and 0 at the eighth; the stage's rule report is
empty. The 6 ``Rect Only`` markers that P17 kept at the stacks of the trunks, drawn at twice the
minimum width there, did not appear. Wire: 1,298,407 um (M2 200,520, M3 417,549, M4 267,318,
M5 226,290, M6 127,473, M7 59,257), 1,674,831 vias.

ECO stage, repair session
-------------------------

The ECO stage of 4950166 on P18's routed database (8 threads). Its extraction annotated every
routed driver (404 unannotated, none on a routed wire; 0 partly annotated). Routed: setup
-0.85 ps, hold -26.85 ps (TNS -3,599 ps), no router marker, no slew or capacitance violation, no
clock pin over 70 ps at SS.

- Taps, at FF: the cclk tree's 64 taps read 162.4 to 204.1 ps and 181.1 to 205.2 ps after 149
  swaps; lclk's 4 taps 163.1 to 167.3 ps, none swapped; pclk's 4 taps 144.8 to 155.0 ps, 150.1 to
  155.0 ps after 4 swaps. No tap came earlier and no driver was left partly annotated. The same
  pass on P18's clock tree database with placement estimates, whose nets the resizer drops at a
  swap, stopped as it must: a tap of the cclk tree came 83.5 ps earlier.
- Trees, mean tck arrival at FF: cclk 197.1 ps; lclk 164.3 ps, 174.7 ps after 8 swaps; pclk
  152.5 ps, 171.3 ps after 16 swaps, the whole balance chain and root then at RVT. The two later
  trees stay 22 and 26 ps ahead of cclk: the stage slows, and the chains give out.
- After the clock swaps: hold -29.12 ps (TNS -1,471 ps), setup -26.70 ps (TNS -114 ps). After 124
  hold swaps to RVT, hold TNS -1,361 ps; after 24 setup swaps to SLVT, no path group reads a setup
  miss, while the session's worst setup slack reads -410.58 ps on one endpoint that no path group
  report shows and that ``repair_timing`` does not find (P17's session read -427.39 ps the same
  way after its setup swaps); what that figure times is not found yet.
- ``repair_timing -hold`` then found 742 endpoints and inserted 412 hold buffers: 871 new or
  changed cells and 4,332 nets to reroute, 2,605 of them because their M1 or M2 wires cross a
  changed cell.

So swapping clock buffers narrowed the cclk taps from 41.7 to 24.1 ps at FF and cut hold TNS from
-3,599 to -1,471 ps (-1,361 ps with the hold swaps), but left the worst hold miss and most of the endpoints; the residue is of the
size at which the ECO route, holding every other net as special shapes, has left corner-spacing
violations (P17's first ECO: 171 for 1,781 nets).

Where the routed hold misses lie
--------------------------------

An own session on P18's routed database and the ECO stage's extraction (the flow's constraints,
both corners, before any swap) lists the endpoints under zero hold slack by clock and pin:

.. code-block:: text

   243  scan hops (SI) in the cclk tree, timed on cclk and on tck   worst -24.5 ps
    83  SRAM input pins in the cclk domain, on cclk and on tck       worst -15.2 ps
    41  D pins on tck between trees (pclk registers into cclk
        synchronisers, u_apb.snapshot_request to stage_first[1])     worst -26.8 ps
    28  apb_prdata outputs on tck (output hold in shift)             worst  -8.8 ps
     6  D pins in the cclk domain                                    worst -14.2 ps

The trees' means at FF (cclk 197.1, lclk 164.3, pclk 152.5 ps) lie 33 and 45 ps apart although
the clock tree stage balanced them at SS (263.0, 258.5 and 263.3 ps on estimates): the cclk tree's
delay is mostly wire, which is as slow at FF as at SS, and the pclk tree's is mostly cells, so one
balance cannot hold at both corners, and the paths between the trees in shift need hold margin
at the corner that the balance does not serve. The SRAM input pins read 83 misses against 15 on
P17, and the scan hops 243 against 127. These are the inputs to the next change of the clock tree
and global route stages; none was made in this run.

The ECO route of that residue, with every other net held as special shapes (8 threads), ended its
first pass after 31.7 min with 12,399 router markers at 44.3 GB (peak 46.4 GB), as much memory
as the whole detailed route; it was stopped there. A residue of hundreds of hold buffers is not
one that the ECO stage can route.
