R1: global-route estimate against extraction
============================================

At global route R1 estimated setup WNS -1.0 ps at SS from ``estimate_parasitics -global_routing``.
Sign-off, with the extracted SPEF, read -43.2 ps (TNS -302.4 ps, 40 failing endpoints). This
record measures that gap on the same netlist, finds its cause and derives the margins that the
next run's repair at global route needs.

The stages up to global route of R1 ran at commit 1fbb14c, detailed routing at 4adfc7e, and the
final stage and its SPEF at 5c47110. The analysis script is ``scripts/estimate_gap.tcl`` at the
commit of this record.

Method
------

The script loads the SS libraries and the two macro views into one corner, reads
``constraints/dms_home_func.sdc`` (the SDC that sign-off uses in functional mode) and propagates
the clocks. It runs twice:

.. code-block:: text

   GAP_STAGE=extracted GAP_RELEASE=/var/cache/dms/release GAP_OUT=build/gap \
     openroad -threads 4 -exit scripts/estimate_gap.tcl
   GAP_STAGE=estimate GAP_RELEASE=/var/cache/dms/release GAP_OUT=build/gap \
     openroad -threads 4 -exit scripts/estimate_gap.tcl

The first run reads ``6_final.odb`` with ``final/dms_home.spef``. The flow writes that file with
one extraction model for every corner, and it is the same file as the sign-off command's
``parasitics/SS.spef`` apart from the date line. The run gives WNS -43.2 ps and TNS -302.4 ps,
the sign-off figures. It takes the 100 worst setup endpoints and records the path to each. The
second run reads ``5_global_route.odb`` and estimates as ``flow/corners.tcl`` and
``flow/global_route.tcl`` do (``setRC.tcl``, the M8 and M9 resistances,
``set_wire_rc -clock -layer M5`` and the routing layers). It gives WNS -1.0 ps, the flow's
figure. For each endpoint it reports its own worst slack, then the path from sign-off's
startpoint, so that the split compares one path. The script stops with exit code 1 when a
database, the SPEF, the sign-off slew report or the first run's tables are missing. This was seen
once with ``GAP_RELEASE=/nonexistent`` and once with an empty ``GAP_OUT``.

Detailed routing changed no cell. The two databases hold the same 120,471 cells with the same
masters. The ECO stage of R1 is not in the final database.

Slack gap
---------

The gap is extracted slack minus estimated slack, so a negative value means the estimate was
optimistic. The split applies to 96 of the 100 paths. The four paths from the ``link3_rsp_ready``
input port are left out, because their reports carry the port delay in the launch time.

.. list-table:: Slack change from estimate to extraction, ps, worst 100 endpoints
   :header-rows: 1

   * - part
     - mean
     - median
     - most negative
     - most positive
   * - endpoint slack (each run's worst path)
     - -11.0
     - -7.4
     - -58.0
     - +4.4
   * - same path
     - -18.0
     - -19.7
     - -58.0
     - +0.7
   * - data-path wire delay
     - -16.0
     - -12.0
     - -49.4
     - -6.9
   * - data-path cell delay
     - -0.4
     - -6.2
     - -26.6
     - +49.9
   * - clock paths (capture minus launch, with pessimism removal)
     - -1.0
     - -0.7
     - -5.2
     - +2.9
   * - setup time and uncertainty
     - -0.6
     - -0.2
     - -7.4
     - +8.5

The gap is in the data-path wires. Every one of the 96 paths has more wire delay after extraction
(6.9 ps to 49.4 ps). The cell delays cancel on average. Paths with long buffered wires lose up to
26.6 ps of cell delay, and paths with large loads gain up to 49.9 ps, because the extracted
resistance shields part of the load from the driver. The clock trees match within 5.2 ps, so
the M5 clock estimate holds.

The worst gaps are all on bank 15's write-data registers, which are fed from
``u_scheduler.issue_addr[0]`` across the core:

.. code-block:: text

   endpoint                                            estimate  extracted   gap    wire   cell  clock
   g_bank[15].u_bank.access_wdata[42]$_SDFFE_PP0P_/D     47.6     -10.5    -58.0  -25.7  -26.6  -5.2
   g_bank[15].u_bank.access_wdata[32]$_SDFFE_PP0P_/D     26.7     -20.8    -47.6  -26.8  -15.2  -5.1
   g_bank[15].u_bank.access_wdata[10]$_SDFFE_PP0P_/D      3.7     -43.2    -46.9  -21.9  -20.4  -4.4

Cause
-----

The nets on the 100 paths were ranked by extracted wire capacitance, and the top 100 were
compared. Their routed length is 5,832 um against 5,704 um in the guides (+2%), so the router
did not detour. Their wire capacitance is 1,079 fF against 995.8 fF estimated (+8%). Coupling is
62% of the extracted wire capacitance. Their resistance is 33.4 ohm/um against 24.7 ohm/um from
the layer table (+35%), with 4,071 vias, 0.70 per routed micron. The routed length is on M3 (26%),
M5 (24%), M4 (19%), M7 (19%), M2 (9%) and M6 (5%).

The nets that run mostly on one layer (70% of their length or more) give the figures per layer.
The estimate's figures are the ``setRC.tcl`` table of the platform.

.. list-table:: Wire R and C per layer, top 100 path nets
   :header-rows: 1

   * - layer
     - nets
     - C estimate (aF/um)
     - C extracted (aF/um)
     - R table (ohm/um)
     - R extracted (ohm/um)
     - vias per um
   * - M3
     - 13
     - 154
     - 153
     - 36.3
     - 44.5
     - 0.80
   * - M4
     - 10
     - 189
     - 198
     - 20.3
     - 27.1
     - 0.44
   * - M5
     - 14
     - 172
     - 174
     - 19.3
     - 23.0
     - 0.23
   * - M6
     - 2
     - 176
     - 235
     - 11.9
     - 14.9
     - 0.19
   * - M7
     - 9
     - 147
     - 218
     - 12.5
     - 14.6
     - 0.13

There are two causes. First, the resistance is 3 to 8 ohm/um higher on every layer. The
extracted resistance includes the via stacks of the detailed routes (17.2 ohm per cut on V1 to
V3), which the global-route estimate only counts at layer changes between guides. The M3 nets,
with 0.80 vias per micron, lose the most. Second, the capacitance on M6 and M7 is 33% to 48% over
the table, while M3 to M5 agree within 5%. The table was fitted on other designs. Here M6 and M7
lie between the M5 straps (5.4 um pitch) and the M8 mesh of three straps per pitch, which most
likely adds the coupling that the table lacks.

Slow nets
---------

The sign-off report ``timing/func/SS/max_slew.rpt`` lists 458 pins over the 320 ps limit. They are
on 30 nets. The count of 78 nets is the ECO stage's ``repair_design``, which worked 10% under the
limit at both corners (``RSZ-0034 Found 78 slew violations``). At 288 ps (90% of the limit) the extracted run finds 68 nets
with 993 pins. All 68 are in ``r1_slew_nets.txt``, with their kind, fan-out, routed length,
driver and the source behind the repair buffers.

.. list-table:: Nets over 288 ps at SS, by kind
   :header-rows: 1

   * - kind
     - nets
     - over 320 ps
     - loads
     - length (um)
     - driver
     - estimate (ps, lowest)
     - extracted (ps, highest)
   * - scan enable tree
     - 22
     - 11
     - 52 to 113
     - 83 to 218
     - BUFx24
     - 236
     - 390
   * - long wire from a weak driver
     - 27
     - 12
     - 1 to 28
     - 72 to 230
     - INVx1 to x3, BUFx2 to x5, OR3x1
     - 210
     - 353
   * - bank read-data flop
     - 13
     - 5
     - 2 to 4
     - 94 to 198
     - SDFHx1 QN, BUFx3
     - 249
     - 355
   * - high fan-out select
     - 5
     - 1
     - 73 to 136
     - 122 to 154
     - BUFx5 to x10
     - 230
     - 406
   * - APB counter flop
     - 1
     - 1
     - 2
     - 123
     - SDFHx1 QN
     - 299
     - 321

Apart from the scan enable tree, which starts at the ``scan_en`` port, no reset, port or macro
pin net is among them. The scan enable tree is held at 0 in
functional mode, but its slew is still checked. The bank read-data and counter flops are scan
flops, which ``dont_use_cells`` keeps away from the resizer, so repair can only buffer their
outputs. The lengths agree within 10% between guides and routes, except on four high fan-out nets
(up to 20%). The slews do not agree, because the estimate's low resistance and M7 capacitance
apply here as well.

Recommendations
---------------

Setup margin. Repair at global route to a margin ``M`` leaves each endpoint's extracted slack at
about ``M`` plus its gap. For the 100 endpoints the estimate was optimistic by 7.4 ps at the
median, 28.4 ps at the 90th percentile, 42.1 ps at the 95th and 58.0 ps at the worst. For the 40
endpoints that failed sign-off it was optimistic by 4.3 ps to 58.0 ps. A ``setup_margin`` of 60 ps (6% of the 952 ps cclk
period) covers every measured endpoint. A margin alone treats every path as if it had the worst
wires, so it costs area on all near-critical paths.

Layer RC. Two more estimate runs set layer figures before ``estimate_parasitics``, through the
script's ``GAP_LAYER_RC`` variable (layer, kohm/um, fF/um). Each gives the figures below on the
same 100 endpoints.

.. code-block:: text

   full table:   GAP_LAYER_RC="M2 0.054 0.1845 M3 0.0445 0.154 M4 0.0271 0.198 M5 0.0230 0.174
                               M6 0.0149 0.235 M7 0.0146 0.218"
   M6 and M7 C:  GAP_LAYER_RC="M6 0.0118619 0.235 M7 0.0125311 0.218"

.. list-table:: Global-route estimate with other layer figures, against extraction
   :header-rows: 1

   * - estimate
     - WNS (ps)
     - TNS (ps)
     - gap mean
     - gap median
     - gap most negative
     - gap most positive
   * - ``setRC.tcl`` (R1)
     - -1.0
     - -1.0
     - -11.0
     - -7.4
     - -58.0
     - +4.4
   * - full table
     - -42.4
     - -2,147.5
     - +12.7
     - +13.0
     - -10.8
     - +39.2
   * - M6 and M7 capacitance only
     - -24.8
     - -249.2
     - -1.9
     - -0.5
     - -26.1
     - +16.8
   * - extraction
     - -43.2
     - -302.4
     -
     -
     -
     -

The full table finds the worst path but is pessimistic elsewhere (TNS seven times the extracted
figure), because its higher capacitance loads every driver. The cell part of its gap rose to
+14.5 ps mean. Raising only the M6 and M7 capacitance removes the bias (mean -1.9 ps) and brings
TNS close to the extracted figure, and its worst gap is 26.1 ps, on the same bank 15 paths. The
extra via resistance is then left to the margin.

Recommended for the next run, in ``flow/corners.tcl`` after ``setRC.tcl``:

.. code-block:: tcl

   set_layer_rc -layer M6 -capacitance 0.235
   set_layer_rc -layer M7 -capacitance 0.218

with a ``setup_margin`` of 27 ps at global route. That covers the worst measured gap under this
table (26.1 ps, with 17.6 ps at the 95th percentile), instead of 60 ps under the platform table.
``set_wire_rc -signal`` does not apply, because the estimate takes each guide's own layer. The
figures rest on R1 only and should be measured again on the next full run.

Slew. Every net over 320 ps at sign-off was at least 265.6 ps in the estimate (``_005683_``, a
bank read-data flop). ``repair_design -slew_margin 20`` at global route (256 ps) covers all 30,
and 59 of the 68 nets over 288 ps, for 135 nets in the estimate. With the layer table above, 256 ps
covers all 68 nets, for 333 nets, and with the M6 and M7 capacitance alone it covers all 30 and 65
of the 68, for 216 nets. A maximum wire length does not fit this set. The weak drivers
fail from 72 um, and a limit of 80 um would reach 3,217 nets in the guides (1,936 over 100 um,
450 over 150 um). The scan enable and select trees fail by their load count rather than their
length. Use the slew margin, and leave ``-max_wire_length`` unset.

Not run
-------

Hold, the fast corner and the shift and capture modes were not compared. Each layer table was
tried once, at the values above, and no repair was run with either. The margins above are derived
from one run and one netlist.
