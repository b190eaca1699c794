P1: first placement at 48 entries
=================================

The first synthesis took the RTL with its window at 48 entries. It gave 139,030 cells
(113,185 without buffers) and 18,924 flops, 17,986 of them in the cclk domain.

Placement finished with a worst slack of -514 ps and a total of -371.9 ns. The worst path was
not functional logic::

    Startpoint: scan_en (input port clocked by tck)
    Endpoint: u_occ_lclk.tck_open$_DFF_NP1_ (recovery check against rising-edge clock tck')
    worst slack max -514.42

Repair had hung about 19,000 scan-enable pins on the ``scan_en`` port net, so the enable reached
the clock controllers' state flops late. The scan flops' enables now hang behind a buffer of their
own, and that path has 639 ps to spare in P4.

The cclk paths missed by up to 190 ps, on the ingress queue fed from the window's ``in_take``
(``g_ingress[0].u_ingress.queue_entry[231]``, -190.4 ps). Mapping with ``ABC_AREA = 1`` cut the
longest unplaced path from 705 to 614 ps, setup repair after global placement took most of the
rest, and a second repair after legalisation recovered the 29 ps that legalisation cost. At the
same window size the placed worst slack then came to -5.3 ps (P2).

P1 also showed that 48 entries cannot be scanned as specified. 17,986 cclk flops need 15 chains
of at most 1,200, and the lclk and pclk domains one each, which is 17 chains against 16 scan
ports. That, with the cell count, led to the window-size runs in :doc:`window_size`.

Not checked in this run: clock tree, hold, routing, DRC.
