# Dunkery-DMS home node

`dms_home` serves one 32 KiB slice of design memory to the link controller of the emulation
interconnect chip. Four link ports on lclk (1.0 GHz) bring reads and writes of 128-bit flits,
each stamped with its design cycle, through two-clock FIFOs built from `fakeregfile_64x64`
macros. A request window in flops gathers each design cycle, merges the reads of one address
into one bank read with a multicast reply, and keeps the highest-priority write of each address.
A scheduler issues up to four accesses per cclk cycle (1.05 GHz) through a 4x16 crossbar into 16
single-port `fakeram_256x64` banks, and the read data return through a 16x4 crossbar to four
reply builders and 16-deep egress FIFOs. An APB3 port on pclk sets the port priority order and
reads the counters. Each fast clock has its own on-chip clock controller for at-speed capture.
The block is flat, in ASAP7, inside an L-shaped outline around the link controller.

![Routed layout of release 1.0, run R4](runs/routed.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`).

## Status

The main branch is release 1.1 in progress: the window at 36 entries with the per-address order,
in a 274.32 um box around the unchanged notch (see Release 1.1 below). Four faults found against
the requirements after the RTL freeze are mended in the RTL, constraints and flow, each with a
testbench check that fails on the RTL before the mend:

- Writes sustained 3.88 requests per lclk cycle, not 4.0, once the ingress FIFOs had filled. The
  window now holds four design cycles, and reads, writes and a mix sustain 4.00 over 4,000 lclk
  cycles after 3,000 of warm-up.
- Two reads of one address in one design cycle took two bank reads unless they came within about
  one clock. A read is now granted only once its cycle has closed, so every read of an address in
  a cycle shares one bank read, and a reply of cycle n follows the closing flits of n on every
  port (`doc/interface.rst`, Design cycles).
- The APB port completed transfers while its logic was in reset, and lost them. It now inserts
  wait states until the logic is out of reset.
- No sign-off mode timed `scan_en`. Mode `scan_switch` bounds every path from the pin to 0.7 ns,
  tester rule 5 gives 1 ns after either edge of `scan_en`, and the flow builds the scan enable
  network as a tree, since placement had made it a 20-stage chain of 3.7 ns.

Run P16 took the mended RTL through global route with the scan enable tree, at +27.2 ps of setup
and +10.0 ps of hold and no overflow (`runs/p16_layout.rst`). Run P17 repeats the flow on the RTL
of 7738af6, whose window differs from P16's in one statement that the four-state simulation
needed, as the trial for the release run: +27.2 ps of setup and +10.0 ps of hold after the global
route's repair with no overflow, and 6 router markers left after 20 detailed-route passes in
3 h 44 min at a peak of 48.4 GB. The earlier trials P9 to P14 were made on the RTL before the
mends (`runs/p9_placement.rst`, `runs/p13_route.rst`).

P17's ECO stage and trial sign-off changed the back end (`runs/p17_eco.rst`). The ECO stage had
read the extraction of the routed database with 436 nets partly annotated, the nets that bore an
instance's name (the clock trunks, tck's route and the scan enable tree), and saw the cclk tree
about 100 ps early. The rebalance that it made on that reading took the pclk tree 78 ps ahead of
the cclk tree, and P17's trial sign-off found hold -46.1 ps in shift at FF, with setup -6.6 ps in
func at SS, hold -10.7 ps in func at FF, DRC at the line ends of the clock trunks (drawn at twice
the minimum width on M6 and M7, against M6.W.3 and M7.W.3) and the clock ports `cclk`, `lclk`
and `pclk` without a buffer. With the nets renamed, the flow's own session on P17's final
extraction gives sign-off's shift hold figure, and P17's routed database reads setup -7.0 ps and
hold -14.1 ps, most of the hold misses on paths between taps of the cclk tree, which the
extraction spreads over 37 ps at FF. The flow now renames those nets before the detailed route,
the ECO stage stops on a partly annotated extraction and balances the taps and the trees by
swapping clock buffers to slower flavours (no cell moves), the trunks are three times the
minimum width, and the clock tree stage buffers each functional clock at its pin. Run P18 repeats
the flow from the clock tree stage with these changes (`runs/p18_route.rst`): +27.5 ps of setup
and +10.0 ps of hold after the global route's repair, no overflow, and a detailed route with no
router marker (3 h 52 min, 47.4 GB). On its extraction it reads setup -0.85 ps and hold -26.85 ps;
the ECO stage's clock swaps narrowed the cclk taps from 41.7 to 24.1 ps at FF but left 742 hold
endpoints for 412 hold buffers and 4,332 nets to reroute, whose ECO route ended its first pass
with 12,399 router markers at 44 GB; P18 as routed is not the layout for the release run.

Runs P19 and P20 (`runs/p19_hold_margin.rst`) give the hold repair of the clock tree and global
route stages a margin where P18's extraction lost hold, by a clock derate that holds only during
that repair: P19 derated every clock path to 0.88 and 1.12 (9,919 hold buffers at the clock tree
stage against P18's 5,596; its global route ended without overflow only after 38 extra
iterations, with the trunk rule dropped on one trunk, at +27.22 ps of setup and +12.83 ps of hold);
the flow now derates only the clock network above the leaf buffers, to 0.80 and 1.20, since P18's
trees read 49, 33 and 4 ps later at FF extracted than estimated, in proportion to their trunks
(P20: 11,689 hold buffers at the clock tree stage, and a global route without overflow after 25
extra iterations with every trunk's rule kept, at +27.07 ps of setup and +11.59 ps of hold).
Neither margin has been routed and extracted yet. No release 1.1 run exists yet, so the sign-off figures below are those of run R4, the
sign-off run of release 1.0, apart from the rows marked 1.1.

Run R4 (`runs/r4_signoff.rst`) is `make signoff` from a clean clone of 379fce4 with an empty
build folder and HOME, moved to later commits during the run before the first stage that each
change touched, and ending at aa3b903. The sign-off command's verdict on it is **SIGNOFF PASS**
(28 checks passed, 6 not applicable); `make signoff` fails 1 of its 11 steps, the clock report,
on tck. Two targets of the specification were missed in release 1.0:

- tck insertion was 387.9 ps in shift and 351.4 ps in capture against 350 ps, after three
  structures of the clock tree. Release 1.1 builds a fourth (`clock_tree` in `signoff/pending`).
- Writes reached 2.50 requests per lclk cycle on an all-write load and 3.36 on a mixed one. The
  testbench of release 1.1 measures 4.00 on both (`signoff run --only bench` at a1b4443), so
  that row is closed on the RTL; the release run has to confirm it with the layout.

The table gives R4's figures for release 1.0, apart from the rows marked 1.1.

| target | specification | measured | source |
|---|---|---|---|
| cclk setup | 0.952 ns at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | WNS +14.8 ps, func and capture | R4, extracted |
| lclk, pclk, tck setup; shift mode | same conditions | met (shift WNS +259.3 ps at SS) | R4 |
| setup at TT and FF | no negative slack | func WNS +152.6 ps (TT), +209.3 ps (FF) | R4 |
| hold | no negative slack at SS, TT and FF | SS +27.2 ps, TT +13.0 ps, FF +4.4 ps in every mode | R4 |
| data slew | 320 ps | met at SS, TT and FF | R4 `electrical` |
| clock pin slew | 60 ps at TT | met, worst 25.8 ps | R4 `clocks` |
| throughput | 4 requests per lclk cycle without bank conflict, on reads, writes and a mix | 1.1: 4.00, 4.00 and 4.00 sustained over 4,000 lclk cycles after 3,000 of warm-up, on design cycles of 16 addresses, one in each bank (1.0: 4.00, 2.50 and 3.36 over 900 cycles) | 1.1: `signoff run --only lock,design,bench,coverage,mutants` at 7738af6; 1.0: R4 `bench` |
| testbench | self-checking, written from the specification | 12 runs and a test-mode bench pass on RTL, synthesised and final netlists | R4 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 1.1: 100% of lines (1,077), 98.96% of branches (285 of 288) (1.0: 100%, 98.8%) | 1.1: the same run at 7738af6; 1.0: R4 `coverage` |
| mutants | 85% of all and 70% of control mutants caught | 1.1: 96.7% of all (29 of 30) and 95% of control mutants (19 of 20), 93.3% and 90.0% by the design's own bench alone; survivors in `runs/mutants.rst` | 1.1: the same run at 7738af6; 1.0: R4 `mutants` |
| read latency | at most 8 cycles from issue to the egress FIFO | 6 cycles from the issue register (7 from grant) | `doc/window.rst`, bench |
| cells | at most 290,000, twice the planned size of about 145,000 | 1.1: 146,451 synthesised (1.0: 119,732) | 1.1: synthesis of P16; 1.0: R4 `size` |
| macros | 24 | 16 `fakeram_256x64` and 8 `fakeregfile_64x64`, R0 or MY | R4 `macros` |
| outline | at most 75,252 um2 with the 132.84 um notch | 1.1: 75,251 um2 (274.32 um square), L of 57,606 um2, notch 132.84 um (1.0: 265.68 um square) | 1.1: `check-floorplan` of P10; 1.0: R4 `goals` |
| starting utilisation | 52% of the L | 1.1: 51.1% at the floorplan, 53.7% placed (1.0: 52% sized, 56.0% after repair) | 1.1: P10; 1.0: R4 `floorplan` |
| SLVT share | at most 25% of cells | 7.8% | R4 `slvt-share` |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 detailed-route markers; routing check: 0 violations, 0 opens, 0 shorts | R4 `routing` |
| scan | one clock a chain, at most 1,200 flops | 1.1: 17 chains of 320 to 1,148 flops (18,485), all flush on the placed netlist (1.0: 16 chains, all flush on the final one) | 1.1: `scan_shift.sh` on P11's placement; 1.0: R4 `scan-shift` |
| skew and insertion delay | 80 ps per domain, 350 ps | skew 9.2 to 69.4 ps; insertion cclk 302.0, lclk 286.1, pclk 252.3 ps, tck 387.9 ps in shift and 351.4 ps in capture (tck over, open) | R4 `clock-report`, SS, extracted |
| capture timing per domain | reported | SS: cclk setup +14.8, hold +27.3; lclk setup +26.7, hold +27.2; tck (pclk domain) setup +4,575.5, hold +34.1 ps. FF: cclk setup +355.6, hold +5.5; lclk setup +209.3, hold +4.4; tck setup +4,843.5, hold +6.8 ps | R4, `runs/r4_capture.txt` |
| pulse sequences | exact count, no truncated pulse | 2, 2 and 1 edges in every rule-keeping sequence, on the RTL and on R4's final netlist | R4 `pulse`, `pulse-netlist`, `runs/pulse.rst` |
| Gray pointer skew | within one cclk period in every mode | worst 53.6 ps | R4 `gray-skew` |
| equivalence, RTL match, crossings, LVS | pass | pass | R4 |
| DRC | no class of error beyond a stock block's | pass in 146 of 729 windows; the corner-spacing markers of R3's ECO route are gone | R4 `drc` |
| static IR drop | 3% per rail, 3 mW per bank and 1 mW per FIFO macro | VDD 2.24% (14.1 mV), VSS 2.57% (16.2 mV) | R4 `ir`, `runs/ir_map_r4.png` |
| power | reported | 108.1 mW at SS on the bench workload, macros at 59.6 mW | R4 `power` |
| hand-off views | built and compared | LEF, 9 Liberty views, 3 SDCs and the pin table from R4's database; `rebuilt` passes 15 of 15 | R4 `rebuilt` |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF PASS (28 passed); `make signoff` fails 1 of 11 steps, the clock report on tck | R4 |

Every timing figure that involves an SRAM or FIFO macro rests on the typical-only macro views
(derated by 10%) and is an estimate.

The RTL of release 1.1 was frozen at commit 5c0dd3a. The freeze of release 1.0 (54d78e0) was
lifted for one reason, the throughput goals on writes and a mix, which failed at 2.50 and 3.36
requests per lclk cycle (`runs/write_throughput.rst`). The changes in release 1.1 are the window's
default size of 36 entries, the per-address order as the default rule, 17 scan ports, a second
assertion on the window's links (review finding W5), and the three RTL mends above, each with
a failing testbench check as its reason and the window's with its review (findings X1 to X9 in
`doc/design_review.rst`). Later RTL changes need a reason from a report, a review or a failing
test. The block is one level, so the timing that `signoff` reports is flat timing.

Two departures from the requirements are deliberate and stated in the specification:

- The egress FIFOs hold 16 reply flits, not four. A two-clock FIFO of four flits turns round in
  about 6 cycles, about 0.7 flit per cycle (0.3 with issue-time credits), against one flit per
  lclk cycle that a port needs; the credit loop is about 14 to 16 cclk cycles.
- The window has 36 entries, the size that sustains four requests per cycle on writes as well as
  reads. With the other units at full size the cell count is about three times the first
  estimate of 50,000; the locked ceiling follows the planned size of about 145,000
  (`runs/window_size.rst`, `runs/write_throughput.rst`).

## Release 1.1

Release 1.1 changes the block in these ways; release 1.0 (28 entries, 265.68 um square) is still
built from its own commit, 282353b.

| item | release 1.0 | release 1.1 |
|---|---|---|
| window | 28 entries, three design cycles, whole-cycle order, reads issued before their cycle closes | 36 entries, four design cycles, per-address order, reads issued once their cycle has closed, one bank read per address read in a cycle (`doc/window.rst`) |
| throughput, reads / writes / mix | 4.00 / 2.50 / 3.36 over 900 lclk cycles | 4.00 / 4.00 / 4.00 requests per lclk cycle, sustained after the ingress FIFOs have filled |
| ordering seen at the ports | design cycles in order | the same in normal operation, with no reply of a cycle before every port has closed it; after a cclk or lclk reset in mid-traffic each word stops at its own cycle, a reply of cycle m proves the writes up to m - 2, and the link controller replays from there (`doc/interface.rst`, Memory after a reset) |
| outline | 265.68 um square, notch 132.84 um | 274.32 um square (75,252 um2), the same notch and notch pin order, only the arms grow |
| ingress macros | centred on their ports' pins | next to the inner corner, where the window takes their flits |
| scan ports | 16 chains | 17 chains (`scan_in[16:0]`, `scan_out[16:0]`), pins in the bottom gap |
| tck | pin in the bottom gap, tree through the controllers | pin straight under the controllers; the fourth clock structure is in `flow/cts.tcl` and `runs/cts_tck.rst` |
| cells | 119,732 | 146,451 |
| APB port | `apb_pready` always 1 | wait states while the APB logic is in reset; a transfer completes on the sixth pclk edge after the release at the earliest |
| modes | func, shift, capture | func, shift, capture, and `scan_switch`, which bounds the paths from `scan_en` to 0.7 ns; tester rule 5 gives 1 ns after either `scan_en` edge |

The review of release 1.1 is in `doc/design_review.rst` (V1 to V5, W1 to W8 and X1 to X9), the Murphi
pipeline model's reset runs in `doc/protocol_models.rst`, and what changes for the chip team in
`doc/integration.rst`. Still to do: routing and sign-off of the 36-entry layout in one clean
`make signoff` of one commit, `signoff run --release` on it, and its hand-off views.

## Release 1.0

Release 1.0 is commit 282353b, built by run R3 (`runs/r3_signoff.rst`). It contains the full RTL
with 16 banks and 8 FIFO macros and the 28-entry window, the testbench and protocol models, the
constraints of the three modes, the flow to GDS with its ECO stage, the hand-off views built from
R3's final database, and the integration notes in `doc/integration.rst`. R3's sign-off command
gave SIGNOFF FAIL on the routing and DRC violations at the ECO-rerouted nets, and
`signoff run --release` on R3 failed on routing, drc and the record. The table above gives the
figures of R4, which rebuilt the same netlist with the ECO stage of 3319210; `handoff/` now holds
the views built from R4's final database, and `signoff run --release` has not been run on R4.

## Building and testing

The test command, which `.ci/run` calls on every landing, is:

    make ci

It runs `signoff run signoff/dms_home.toml --only lock,design,bench,coverage,mutants`, the pulse-sequence
and four-state simulations (each also on a bad input that must fail), the flow from synthesis to
detailed placement, `signoff run --early` on the placed database, and the floorplan and scan
check. On this machine it takes about 20 minutes from an empty build folder and an empty HOME:
16 min 26 s at commit 0538eb0 beside a global route, 23 min 19 s at d9bff4b beside two
sign-off runs, and 19 min 40 s at 3828a8c beside a sign-off run's ECO and hand-off steps, all
with the 28-entry block. With the 36-entry block and routability-driven placement it took
28 min 18 s at a81cd64 beside a clock tree stage, with the sign-off groups run beside the flow
(`make -j 2`), and 42 min 12 s at 6b31cf5, with the longer sustained throughput streams, beside
run P17's placement and clock tree. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place-global`, `make place` | the flow up to each stage; each stage reruns when its inputs' content changes |
| `make place-report` | placed timing, the R11 paths and the picture |
| `make check` | the sign-off groups that need only the sources |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make pulse`, `make fourstate` | the clock controller pulse sequences and the four-state run |
| `make pulse-netlist` | the pulse sequences on the controllers of the final netlist |
| `make scan-shift`, `make gray-skew`, `make slvt-share` | the project's own checks on the placed database |
| `make cts`, `make route-global`, `make route`, `make final` | clock tree, global and detailed route, the mesh stage, fill, DEF and GDS |
| `make eco` | the ECO stage on the routed database: its own extraction, refused where a routed net is left unannotated or partly annotated; the taps of each clock tree and then the three trees balanced again at FF by swapping clock buffers to slower flavours, which keeps every wire; slow clock pins driven from a new leaf buffer where their driver stands far from them; a repair session that repairs hold and then setup first by swaps between the platform's flavours, which keep every wire, and inserts cells only for what is left; a route session that routes only the changed nets while it holds every other net in place; and a rule check around the routed nets, since the router misses corner spacing to held nets (`runs/eco_route.rst`, `runs/p17_eco.rst`); a clean database passes through unchanged |
| `make macro-views` | the macro Liberty views without placeholder power that sign-off reads |
| `make signoff` | the flow to GDS, the SPEF, `signoff run signoff/dms_home.toml` and every own check on the final layout, with a pass or fail table; it takes hours and runs outside CI |
| `make handoff` | GDS, LEF, netlists, SPEF per corner, a Liberty view per mode and corner, the stand-alone mode SDCs and the pin table in `build/handoff/`; `make handoff-update` copies the text views into `handoff/` |

Required tools: `signoff` (the project's sign-off command, installed on the machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform, Verilator
and Icarus Verilog. Builds go to `build/`.

Machine: detailed route of the 36-entry block peaked at 47,236,412 kB resident on 12 threads (run
P13), 95% of this machine's 49,487,516 kB, and its memory barely follows the thread count
(`runs/route_memory.rst`). `make route` and `make signoff` therefore need about 48 GB of memory
and a swap area as a margin, and nothing else running beside the detailed route.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench, reference model, macro models, Murphi models |
| `tests/` | pulse-sequence and four-state simulations |
| `constraints/` | SDC for the func, shift, capture and scan_switch modes and for the flow |
| `flow/` | synthesis settings, the flow's own Tcl stages and the pin order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, integration notes and the review table |
| `runs/` | runs table, run records, layout picture and report excerpts |
| `handoff/` | the text views for chip integration (LEF, Liberty, SDC, pin table), written by `make handoff-update` |
