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

![Routed layout, run R3](runs/routed.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`).

## Status

The block is **not signed off**. Release 1.0 is commit 282353b, built by run R3: `make signoff`
from a clean clone with an empty build folder and HOME, moved to later commits during the run
before the first stage that each change touched (`runs/r3_signoff.rst`). Setup and hold pass in
func, shift and capture at SS, TT and FF, as do data and clock slew, IR drop, capture timing per
domain, the pulse sequences on the final netlist and every other check but three. What is open,
in `signoff/pending`:

- The ECO stage's route session rerouted 335 nets beside nets that it held as special shapes, and
  the router kept its spacing to them but not its corner spacing. The routing check counts 146
  corner-spacing and end-of-line violations, every one with a rerouted net, and the deck 57
  corner-spacing markers on M2 and M3 in the windows it ran on.
- tck insertion is 388.0 ps in shift and 351.4 ps in capture against 350 ps, after three
  structures of the clock tree.
- Writes reach 2.50 requests per lclk cycle on an all-write load and 3.36 on a mixed one, below
  four. The per-address order reaches 4.00 at 36 entries, but its review left finding T1 open,
  and at 36 entries the block fits neither the outline nor the scan chains (`runs/write_throughput.rst`).

The sign-off command's verdict on R3 is SIGNOFF FAIL, because the routing violations had no row
in `signoff/pending` when it ran; the row was added afterwards. `signoff run --release` fails on
routing, drc and the record. The commits after 282353b add the records of R3, the review of the
per-address order with its testbench cases and an assertion on its links, and the tck domain in
the capture report. The assertion lies in the generate branch of the per-address order, which the
block as built does not elaborate, but `flow/config.mk` and the window's source changed, so
`make signoff` at a later commit runs the whole flow again.

| target | specification | measured | source |
|---|---|---|---|
| cclk setup | 0.952 ns at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | WNS +14.8 ps, func and capture | R3, extracted |
| lclk, pclk, tck setup; shift mode | same conditions | met (shift WNS +259.2 ps at SS) | R3 |
| setup at TT and FF | no negative slack | func WNS +153.5 ps (TT), +209.9 ps (FF) | R3 |
| hold | no negative slack at SS, TT and FF | SS +28.9 ps, TT +15.3 ps, FF +8.0 ps in every mode | R3 |
| data slew | 320 ps | met at SS, TT and FF | R3 `electrical` |
| clock pin slew | 60 ps at TT | met, worst 25.8 ps | R3 `clocks` |
| throughput | 4 requests per lclk cycle without bank conflict | 4.00 all reads; 2.50 all writes and 3.36 mixed at 28 entries (open); 4.00, 4.00 and 4.00 at 36 entries with the per-address order, reviewed with finding T1 open and not built | R3 `bench`; `tests/throughput/bench.sh` at e624331 (`runs/write_throughput.rst`) |
| testbench | self-checking, written from the specification | 12 runs and a test-mode bench pass on RTL, synthesised and final netlists | R3 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | R3 `coverage` |
| mutants | 85% of all and 70% of control mutants caught | 90% of all (27 of 30) and 90% of control mutants (18 of 20) | R3 `mutants` |
| read latency | at most 8 cycles from issue to the egress FIFO | 6 cycles from the issue register (7 from grant) | `doc/window.rst`, bench |
| cells | about 50,000 (estimate) | 119,732 synthesised, 119,415 placed, 99,220 without buffers and ties | R3 `size` |
| macros | 24 | 16 `fakeram_256x64` and 8 `fakeregfile_64x64`, R0 or MY | R3 `macros` |
| outline | at most 70,586 um2 | 70,586 um2 (265.68 um square), L of 52,832 um2 | R3 `goals` |
| starting utilisation | 52% of the L | 52% sized, 56.0% after repair | R3 `floorplan` |
| SLVT share | at most 25% of cells | 7.8% | R3 `slvt-share` |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 detailed-route markers from the router; 146 corner-spacing and end-of-line violations at ECO-rerouted nets (open) | R3 `routing` |
| scan | 16 chains, one clock each, at most 1,200 flops | 16 chains of 320 to 1,148 flops, all flush | R3 `scan-shift` |
| skew and insertion delay | 80 ps per domain, 350 ps | skew 9.2 to 68.8 ps; insertion cclk 302.6, lclk 286.2, pclk 252.3 ps, tck 388.0 ps in shift and 351.4 ps in capture (tck over, open) | R3 `clock-report`, SS, extracted |
| capture timing per domain | reported | SS: cclk setup +14.8, hold +28.9; lclk setup +26.3, hold +32.0; tck (pclk domain) setup +4,575.5, hold +34.1 ps. FF: cclk setup +355.6, hold +8.0; lclk setup +209.9, hold +8.2; tck setup +4,843.5, hold +9.3 ps | R3, `runs/r3_capture.txt` |
| pulse sequences | exact count, no truncated pulse | 2, 2 and 1 edges in every rule-keeping sequence, on the RTL and on R3's final netlist | R3 `pulse`, `pulse-netlist`, `runs/pulse.rst` |
| Gray pointer skew | within one cclk period in every mode | worst 53.6 ps | R3 `gray-skew` |
| equivalence, RTL match, crossings, LVS | pass | pass | R3 |
| DRC | no class of error beyond a stock block's | 13 M2.S.6 and 44 M3.S.6 corner-spacing markers at ECO-rerouted nets in 146 of 729 windows (open); V7.M7.EN.1 of R2 gone | R3 `drc` |
| static IR drop | 3% per rail, 3 mW per bank and 1 mW per FIFO macro | VDD 2.24% (14.1 mV), VSS 2.57% (16.2 mV) | R3 `ir` |
| power | reported | 108.1 mW at SS on the bench workload, macros at 59.6 mW | R3 `power` |
| hand-off views | built and compared | LEF, 9 Liberty views, 3 SDCs and the pin table from R3's database; `rebuilt` passes 15 of 15 | R3 `rebuilt` |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF FAIL: routing failed, drc open | R3 |

Every timing figure that involves an SRAM or FIFO macro rests on the typical-only macro views
(derated by 10%) and is an estimate.

The RTL is frozen at commit 54d78e0, the RTL of runs P5 and P6. Later RTL changes need a reason
from a report, a review or a failing test. Four have been made: the registered bank selects and
level flags (R1's timing report, in R2), the loops rewritten for Icarus (the four-state step of
R2, same netlist), the per-address order behind a parameter that is off by default (the
open throughput item), and an assertion on that order's links (its review, finding T3), in the
branch that the block as built does not elaborate. With the parameter off, a Yosys equivalence
check matched the window to the window before the setup fix; the window as merged with that fix
has not been checked again. R3 was synthesised from the RTL of 282353b, which has the per-address
order but not the assertion. The block is one level, so the timing that `signoff` reports is flat
timing.

Two departures from the requirements are deliberate and stated in the specification:

- The egress FIFOs hold 16 reply flits, not four. A two-clock FIFO of four flits turns round in
  about 6 cycles, about 0.7 flit per cycle (0.3 with issue-time credits), against one flit per
  lclk cycle that a port needs; the credit loop is about 14 to 16 cclk cycles.
- The window has 28 entries, the smallest size that sustains four requests per cycle. With the
  other units at full size the cell count is about twice the estimate (`runs/window_size.rst`).

## Release 1.0

Release 1.0 is commit 282353b, and every figure in the table above comes from its run R3. It
contains the full RTL with 16 banks and 8 FIFO macros and the 28-entry window, the testbench and
protocol models, the constraints of the three modes, the flow to GDS with its ECO stage, the
hand-off views in `handoff/` built from R3's final database, and the integration notes in
`doc/integration.rst`. It is not signed off: the routing and DRC violations at the ECO-rerouted
nets, tck insertion and the write throughput are open, each with its figure in `signoff/pending`.
`signoff run --release` on R3 failed on routing, drc and the record; the record failed because
the run compared with R2's row, which R3's own `--record` replaced.

## Building and testing

The test command, which `.ci/run` calls on every landing, is:

    make ci

It runs `signoff run signoff/dms_home.toml --only lock,design,bench,coverage,mutants`, the pulse-sequence
and four-state simulations (each also on a bad input that must fail), the flow from synthesis to
detailed placement, `signoff run --early` on the placed database, and the floorplan and scan
check. On this machine it takes about 20 minutes from an empty build folder and an empty HOME:
16 min 26 s at commit 0538eb0 beside a global route, and 23 min 19 s at d9bff4b beside two
sign-off runs. Other targets:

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
| `make eco` | the ECO stage on the routed database: its own extraction; a repair session that repairs hold first by threshold-voltage swaps, which keep every wire, and inserts cells only for what is left; a route session that routes only the changed nets while it holds every other net in place; and a rule check around the routed nets, since the router misses corner spacing to held nets (`runs/eco_route.rst`); a clean database passes through unchanged |
| `make macro-views` | the macro Liberty views without placeholder power that sign-off reads |
| `make signoff` | the flow to GDS, the SPEF, `signoff run signoff/dms_home.toml` and every own check on the final layout, with a pass or fail table; it takes hours and runs outside CI |
| `make handoff` | GDS, LEF, netlists, SPEF per corner, a Liberty view per mode and corner, the stand-alone mode SDCs and the pin table in `build/handoff/`; `make handoff-update` copies the text views into `handoff/` |

Required tools: `signoff` (the project's sign-off command, installed on the machine),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform, Verilator
and Icarus Verilog. Builds go to `build/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench, reference model, macro models, Murphi models |
| `tests/` | pulse-sequence and four-state simulations |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | synthesis settings, the flow's own Tcl stages and the pin order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, integration notes and the review table |
| `runs/` | runs table, run records, layout picture and report excerpts |
| `handoff/` | the text views for chip integration (LEF, Liberty, SDC, pin table), written by `make handoff-update` |
