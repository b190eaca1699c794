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

![Routed layout, run R2](runs/routed.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`).

## Status

The block is **not signed off**. Run R2 built it with `make signoff` from a clean clone of
commit bc534be (stages to detailed route) and b121714 (mesh, final and the sign-off steps; the
stage keys up to detailed route are equal at both): the flow to GDS, the SPEF, `signoff run` in
func, shift and capture at SS, TT and FF, and the project's own checks. The record is
`runs/r2_signoff.rst`, and the command's figures are in `runs/signoff.csv`. Its verdict is
SIGNOFF FAIL, and `make signoff` failed 5 of its 10 steps. Routing, IR drop and the record now
pass. What is still open is in `signoff/pending`: setup at SS (-16.2 ps on 1 endpoint), hold at
FF (-1.5 ps, and -8.5 ps in shift), 9 slew pins at FF, 31 clock pins over 60 ps at TT, 208
V7.M7.EN.1 markers at the power stacks, tck insertion, and the four-state step, whose compile
failure on R2's RTL is fixed at 70c24c9 with the same synthesised netlist. The ECO stage that
repairs the timing and slew residue found its fixes (+5.5 ps setup, +5.2 ps hold estimated), but
its detailed route rerouted the whole design, so it was stopped and R2 went on without it.

Commits after R2 change the flow and RTL in ways that no full run has covered yet: the clock
controllers at the inner corner (72246c2, tck 396.2 ps in shift at the clock tree stage) and the
window's per-address order behind `WINDOW_ADDRESS_ORDER`, off by default. Its design review left
finding T1 open (after a cclk or lclk reset the memory can hold a write of one design cycle
without that of the cycle before), so it is not built (`runs/write_throughput.rst`).

| target | specification | measured | source |
|---|---|---|---|
| cclk setup | 0.952 ns at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | WNS -16.2 ps on 1 endpoint, func and capture (open) | R2, extracted |
| lclk, pclk, tck setup; shift mode | same conditions | met (shift WNS +239.8 ps at SS) | R2 |
| setup at TT and FF | no negative slack | func WNS +156.6 ps (TT), +215.3 ps (FF) | R2 |
| hold | no negative slack at SS, TT and FF | SS +24.8 ps, TT +13.4 ps; FF -1.5 ps in func and capture, -8.5 ps in shift on 27 endpoints (open) | R2 |
| data slew | 320 ps | SS and TT met; 9 pins over at FF, worst 324.7 ps (open) | R2 |
| clock pin slew | 60 ps at TT | 31 of 17,362 pins over, worst 88.8 ps (open) | R2 |
| throughput | 4 requests per lclk cycle without bank conflict | 4.00 all reads; 2.50 all writes and 3.36 mixed at 28 entries (open); 4.00, 4.00 and 4.00 at 36 entries with the per-address order, reviewed with finding T1 open and not built | bench `test=throughput` at 70c24c9 and later, and at 73de487 with the rule (`tests/throughput/bench.sh`, `runs/write_throughput.rst`) |
| testbench | self-checking, written from the specification | 12 runs and a test-mode bench pass on RTL, synthesised and final netlists | R2 `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | R2 `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 93.3% of all and 95% of control mutants | R2 `mutants` |
| read latency | at most 8 cycles from issue to the egress FIFO | 6 cycles from the issue register (7 from grant) | `doc/window.rst`, bench |
| cells | about 50,000 (estimate) | 120,116 synthesised, 119,285 placed | R2 `size` |
| macros | 24 | 16 `fakeram_256x64` and 8 `fakeregfile_64x64`, R0 or MY | R2 `macros` |
| outline | at most 70,586 um2 | 70,586 um2 (265.68 um square), L of 52,832 um2 | R2 `goals` |
| starting utilisation | 52% of the L | 52% sized, 56.0% after repair | R2 `floorplan` |
| SLVT share | at most 25% of cells | 7.2% | R2 `slvt-share` |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 detailed-route markers | R2 `routing` |
| scan | 16 chains, one clock each, at most 1,200 flops | 16 chains of 320 to 1,148 flops, all flush | R2 `scan-shift` |
| skew and insertion delay | 80 ps per domain, 350 ps | skew 6.9 to 65.0 ps; insertion cclk 323.2, lclk 306.6, pclk 294.7 ps, tck 412.8 ps in shift and 392.7 ps in capture (tck over, open) | R2 `clock-report`, SS, extracted |
| capture timing per domain | reported | SS: cclk setup -16.2 ps (open), cclk hold +24.8, lclk setup +42.5, lclk hold +29.7 ps; FF: lclk hold -1.5 ps (open), cclk setup +347.6, cclk hold +2.6, lclk setup +215.3 ps | R2 `capture-ss`, `capture-ff` |
| pulse sequences | exact count, no truncated pulse | 2, 2 and 1 edges in every rule-keeping sequence, on the RTL and on R2's final netlist | `tests/pulse`, `runs/pulse.rst` |
| Gray pointer skew | within one cclk period in every mode | worst 85.1 ps | R2 `gray-skew` |
| equivalence, RTL match, crossings, LVS | pass | pass | R2 |
| DRC | no class of error beyond a stock block's | 208 V7.M7.EN.1 markers at the power stacks in 146 of 729 windows (open) | R2 `drc` |
| static IR drop | 3% per rail, 3 mW per bank and 1 mW per FIFO macro | VDD 2.16% (13.6 mV), VSS 2.56% (16.1 mV) | R2 `ir` |
| power | reported | 107.9 mW at SS on the bench workload, macros at 59.6 mW | R2 `power` |
| hand-off views | built and compared | LEF, 9 Liberty views, 3 SDCs and the pin table from R2's database; `signoff run --only rebuilt` passes 15 of 15 | `make handoff` on R2's database |
| sign-off | SIGNOFF PASS in all modes at both corners | SIGNOFF FAIL | R2 |

Every timing figure that involves an SRAM or FIFO macro rests on the typical-only macro views
(derated by 10%) and is an estimate.

The RTL is frozen at commit 54d78e0, the RTL of runs P5 and P6. Later RTL changes need a reason
from a report, a review or a failing test. Four have been made: the registered bank selects and
level flags (R1's timing report, in R2), the loops rewritten for Icarus (the four-state step of
R2, same netlist), the per-address order behind a parameter that is off by default (the
open throughput item), and an assertion on that order's links (its review, finding T3), which
synthesis does not read. With the parameter off, a Yosys equivalence check matched the window to
the window before the setup fix. The window as merged with that fix has not been checked again,
and its synthesised netlist differs in structure from R2's, so R2's layout stands for 70c24c9 and
not for the latest RTL. The block is one level, so the timing that `signoff`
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
check. On this machine it takes about 20 minutes from an empty build folder and an empty HOME
(19 min 7 s at commit d666af5, beside a sign-off run). Other targets:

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
| `make eco` | the ECO stage on the routed database: its own extraction, a repair session, and a route session that routes only the changed nets while it holds every other net in place (`runs/eco_route.rst`); a clean database passes through unchanged |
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
