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

![Placed layout, run P4](runs/placed.png)

The specification is in `doc/` (start at `doc/plan.rst` and `doc/interface.rst`).

## Status

The block is **not signed off**. The figures below come from detailed placement (run P4) and
from the clock tree and global route (runs P5 to P7); detailed routing, GDS and the full
`signoff` run have not been completed yet. Every open item is in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| cclk setup | 0.952 ns at SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty | placed WNS -3.9 ps, TNS -8.6 ps (ideal clocks, estimate) | run P4 |
| lclk setup | 1.000 ns, same conditions | placed WNS +12.0 ps (estimate) | run P4 |
| R11 paths | window entries and banks 7, 15 within one cclk | +13.6, +50.4, +72.6 ps placed | run P4 |
| throughput | 4 requests per lclk cycle without bank conflict | 4.00 all reads; 2.50 all writes and 2.16 mixed (open) | bench `test=workload`, `test=throughput` at 4e360de |
| testbench | self-checking, written from the specification | 11 runs and a test-mode bench pass; lines and branches covered at least 90% | `signoff --only bench,coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 20 of 20; the design's own bench alone catches 22 of 30, short of the release bar (open) | `signoff --only mutants` |
| read latency | at most 8 cycles from issue to the egress FIFO | 6 cycles from the issue register (7 from grant) | `doc/window.rst`, bench |
| cells | about 50,000 (estimate); ceiling 100,000 | 119,191 synthesised, 99,200 without buffers; 108,513 placed | run P4 |
| macros | 24 | 16 `fakeram_256x64` and 8 `fakeregfile_64x64`, R0 or MY | run P4 |
| starting utilisation | 52% of the L | 52% sized, 53.5% placed | run P4 |
| SLVT share | at most 25% of cells | 5.2% | run P4 |
| routing layers | signals M1 to M7, power M8 and M9 | held by `scripts/check_floorplan.tcl` | run P4 |
| scan | 16 chains, one clock each, at most 1,200 flops | 16 chains of 320 to 1,141 flops | run P4 |
| scan shift | every chain flushes in shift mode | 16 chains, 17,239 flops, 5,113 bits checked on the placed netlist | `make scan-shift` |
| Gray pointer skew | within one cclk period in every mode | worst 64.2 ps at placement (ideal clocks, estimate) | `make gray-skew` |
| port budgets, uncertainty, derates | as locked | `signoff --early`: sdc 35 of 35, constrained, exceptions pass | run P4 |
| skew and insertion delay | 80 ps per domain, 350 ps | skew 3.3 to 79.0 ps; insertion cclk 323.5, lclk 325.7, pclk 288.2, tck 443.6 ps in shift (tck over, open) | run P7 at 4d46808, SS, wire estimates |
| setup and hold after the tree | no negative slack at SS and FF | setup -1.0 ps (one path), hold +10.0 ps at global route (estimate) | run P7 |
| routing overflow | none | 0 at global route, M3 50.1% | run P7 |
| detailed route | no marker | run P6 stopped at 1,763 markers (rect-only shapes on double-width trunks); run P7 with default-width trunks routing | runs P6, P7 |
| static IR drop | 3% per rail | not measured | open |
| pulse sequences | exact count, no truncated pulse | 2, 2 and 1 edges in every rule-keeping sequence | `tests/pulse` at 4e360de |
| capture timing per domain | reported | `scripts/capture_report.tcl` written, not run on a routed database | open |
| sign-off | SIGNOFF PASS in all modes at both corners | not run | open |

Figures at placement rest on the typical-only SRAM views (derated by 10%) and are estimates.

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
check. On this machine it takes about 20 minutes from an empty build folder (19 min 22 s at
commit 4d46808, coverage included). Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place-global`, `make place` | the flow up to each stage; each stage reruns when its inputs' content changes |
| `make place-report` | placed timing, the R11 paths and the picture |
| `make check` | the sign-off groups that need only the sources |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `make pulse`, `make fourstate` | the clock controller pulse sequences and the four-state run |
| `make scan-shift`, `make gray-skew`, `make slvt-share` | the project's own checks on the placed database |
| `make cts`, `make route-global`, `make route`, `make final` | clock tree, global and detailed route, fill, DEF and GDS |
| `make signoff` | the flow to GDS, the SPEF, `signoff run signoff/dms_home.toml` and every own check on the final layout, with a pass or fail table; it takes hours and runs outside CI |
| `make handoff` | GDS, LEF, netlists, SPEF, a Liberty view per mode and corner, the mode SDCs and the pin order in `build/handoff/` |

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
