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

![Routed layout, run R1](runs/routed.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`).

## Status

The block is **not signed off**. Run R1 built it from a clean checkout of commit 5c47110 with
`make signoff`: the flow to GDS, the SPEF, `signoff run` in func, shift and capture at SS, TT
and FF, and the project's own checks. The record is `runs/r1_signoff.rst`. Its verdict is
SIGNOFF FAIL, and `make signoff` failed 5 of its 10 steps. The open items are in
`signoff/pending`: setup at SS (-43.2 ps on 40
endpoints), data slew (458 pins over 320 ps), clock slew at TT (22 pins over 60 ps), static IR
drop (VDD 5.5%, VSS 3.3%), and the targets below marked open. DRC failed in R1 on the power
stacks' M6 pads (M6.W.2); the fix in the mesh stage passed the DRC check alone at commit
8e37419, and two own checks that stopped on the routed database (scan shift and floorplan)
were fixed and pass on R1's database. The ECO stage that repairs the timing and slew misses is written, but its detailed
route does not fit in the machine's 47 GB, so it is not on the way to the final layout yet.

| target | specification | measured | source |
|---|---|---|---|
| cclk setup | 0.952 ns at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | WNS -43.2 ps, TNS -302.4 ps, 40 endpoints (open) | R1, extracted |
| lclk, pclk, tck setup; shift mode | same conditions | met (shift WNS +208.3 ps at SS) | R1 |
| setup at TT and FF | no negative slack | func WNS +136.7 ps (TT), +200.6 ps (FF) | R1 |
| hold | no negative slack at SS, TT and FF | WNS +1.6 ps (FF), +25.6 ps (SS) in every mode | R1 |
| data slew | 320 ps | 458 pins over at SS, worst 405.8 ps, on 78 nets (open) | R1 |
| clock pin slew | 60 ps at TT | 22 of 17,258 pins over, worst 69.1 ps (open) | R1 |
| throughput | 4 requests per lclk cycle without bank conflict | 4.00 all reads; 2.50 all writes and 2.16 mixed (open) | bench `test=throughput` in R1 |
| testbench | self-checking, written from the specification | 12 runs and a test-mode bench pass on RTL, synthesised and final netlists | R1 `bench`, `gatesim` |
| coverage | 90% of lines and branches | passes | R1 `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | passes; the design's own bench alone catches 27 of 30 (90%) and 19 of 20 | R1 `mutants` |
| read latency | at most 8 cycles from issue to the egress FIFO | 6 cycles from the issue register (7 from grant) | `doc/window.rst`, bench |
| cells | about 50,000 (estimate) | 118,700 synthesised (`size` passes) | R1 `size` |
| macros | 24 | 16 `fakeram_256x64` and 8 `fakeregfile_64x64`, R0 or MY | R1 `macros` |
| starting utilisation | 52% of the L | 52% sized, 53.5% placed | `make check-floorplan`, CI |
| SLVT share | at most 25% of cells | 8.4% | R1 `slvt-share` |
| routing layers | signals M1 to M7, power M8 and M9 | held | R1 `routing`, `make check-floorplan` |
| scan | 16 chains, one clock each, at most 1,200 flops | 16 chains of 320 to 1,141 flops | R1 database |
| skew and insertion delay | 80 ps per domain, 350 ps | skew 4.2 to 77.4 ps; insertion cclk 315.2, lclk 303.9, pclk 282.8 ps, tck 406.1 ps in shift and 380.7 ps in capture (tck over, open) | R1 `clock-report`, SS, extracted |
| capture timing per domain | reported | SS: cclk setup -43.2 ps (open), lclk +6.3 ps; FF met | R1 `capture-ss`, `capture-ff` |
| scan shift | every chain flushes on the final netlist | 16 chains, 17,239 flops (fixed cell models, a024727); R1 itself stopped at the compile | `make scan-shift` on R1's database |
| Gray pointer skew | within one cclk period in every mode | worst 55.5 ps | R1 `gray-skew` |
| equivalence, RTL match, crossings, LVS | pass | pass | R1 |
| DRC | no class of error beyond a stock block's | R1: 253 M6.W.2 markers (stack vias); passes at 8e37419 with the mesh stage's fix | R1, `--only drc` at 8e37419 |
| static IR drop | 3% per rail, 3 mW per bank and 1 mW per FIFO macro | VDD 5.50% (34.7 mV), VSS 3.29% (20.7 mV) (open) | R1 |
| power | reported | 115.45 mW at SS on the bench workload, macros at 56 mW | R1 `power` |
| pulse sequences | exact count, no truncated pulse | 2, 2 and 1 edges in every rule-keeping sequence | `tests/pulse` |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF FAIL | R1 |

Every timing figure that involves an SRAM or FIFO macro rests on the typical-only macro views
(derated by 10%) and is an estimate.

The RTL is frozen at commit 54d78e0, the RTL of runs P5 and P6. Later RTL changes need a reason
from a report, a review or a failing test. The block is one level, so the timing that `signoff`
reports is flat timing.

Two departures from the requirements are deliberate and stated in the specification:

- The egress FIFOs hold 16 reply flits, not four. A two-clock FIFO of four flits turns round in
  about 6 cycles, about 0.7 flit per cycle (0.3 with issue-time credits), against one flit per
  lclk cycle that a port needs; the credit loop is about 14 to 16 cclk cycles.
- The window has 28 entries, the smallest size that sustains four requests per cycle. With the
  other units at full size the cell count is about twice the estimate (`runs/window_size.rst`).

## Building and testing

The test command, which `.ci/run` calls on every landing, is:

    make ci

It runs `signoff run signoff/dms_home.toml --only lock,design,bench,coverage,mutants`, the pulse-sequence
and four-state simulations (each also on a bad input that must fail), the flow from synthesis to
detailed placement, `signoff run --early` on the placed database, and the floorplan and scan
check. On this machine it takes about 27 minutes from an empty build folder and an empty HOME
(22 min 18 s at commit 7a8e7a4). Other targets:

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
| `make eco` | the ECO stage on the routed database: its own extraction, then repair of what is left and a reroute of the changed nets; a clean database passes through unchanged |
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
