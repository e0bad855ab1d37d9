# Ratsnake-CRX

Ratsnake-CRX is the chirp ranging receiver baseband of an industrial
location anchor. It takes four complex 8-bit ADC samples per cycle,
dechirps them against a local replica, decimates by eight, transforms each
chirp into an N-point spectrum in SRAM (N = 256, or 64), interpolates the
peaks of an up-chirp and a down-chirp, and sends a 64-bit range record per
chirp pair while a joint loop corrects the replica's delay and frequency.
It is one flat block, `crx`, in sky130hd at 75 MHz (ss, 1.60 V, 100 C),
with eight 256x32 SRAMs, four clocks, a gated clock trunk and two modes
(`func` and `shift`).

The block is **not signed off**. It is synthesized, placed, given its
clock trunk and globally routed: global routing ends with 433 overflow at
the south mouths of two of row B's channels (run 005), and detailed
routing, the GDS and the full sign-off run are the stages that follow. The
table below gives what has been measured so far and from which run.

## Targets

Figures from the runs in `runs/` (each row names its run) and from the
bench at commit 1819543. Timing that involves the SRAMs rests
on their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, placed | WNS within 5% of 13.333 ns (-0.667 ns) | +1.154 ns, TNS 0 | 003 |
| Setup, `clk_adc` / `pclk` at ss, placed | within 5% | +5.855 / +7.455 ns | 003 |
| Hold at ff, placed | no negative slack | +0.134 ns worst | 003 |
| Shift mode setup, `scan_clk` | no negative slack | +5.106 ns | 003 |
| Scan shift through all eight chains | pass | SCAN PASS | 003 |
| Control outputs known after reset (Icarus) | none unknown | FOUR-STATE PASS | 003 |
| Gate-level simulation, synthesized and placed netlists | every run passes from random starts | pass | 003 |
| Equivalence, placed netlist against synthesis and RTL | proved | pass (138 of 25,397 points by random cycles) | 003 |
| Structure and crossings, placed netlist | pass | pass | 003 |
| Shift-mode hold after the tree | no negative slack | +0.05 ns at ff (estimate) | 004 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.0% | 002 |
| Cells | about 38,000 (estimate) | 83,638 synthesized | 001 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | signoff coverage |
| `clk_core` insertion at ss | at most 3.8 ns | 3.172 to 3.455 ns (estimate, placement parasitics) | 004 |
| Skew across the domain / within a region | 0.7 / 0.5 ns | 0.283 / 0.257 ns worst (estimate) | 004 |
| Regional gates' clock pins | within 150 ps | 0 ps spread, 0.440 ns (estimate) | 004 |
| Flops behind a regional gate | at least 85% | 94.7% | 004 |
| Gate enable setup, no exception | no negative slack | +3.227 ns worst (estimate) | 004 |
| Global routing | no overflow | 433 overflow after 50 iterations: **open** | 005 |
| Detailed routing, DRC, LVS, antennas, IR drop, GDS | clean, 3% | not run: routing open | |

Open items stand in `signoff/pending`: the locked planned size of 76,000
cells, which is twice the specification's estimate, and the FIFO's start
latency across receiver starts. Routing and everything after it are the
next work.

## Layout

![Placed block](runs/placed.png)

The placed block, run 002: group A's banks in the north row beside the PLL
keep-out (north-west corner), group B's in the middle row, the front end
below and the search, loop and APB column at the east end.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through global placement, the early sign-off run on the placed database, and the floorplan check |
| `make` | Every result from a clean checkout: synthesis, placement, clock trunk, routing, fill, the GDS and the hand-off views (`make views`: abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) |
| `make signoff` | The full sign-off run and the project's own scripts (clock report, four-state and scan shift simulations, floorplan check) |

Tools that the project needs, all on the machine image: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout,
and the sky130A PDK with `sky130_sram_macros` under `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the block's specification, floorplan and clocking
- `doc/interface.rst`: ports, registers, record format, and outcomes where requests meet
- `doc/design_review.rst`: review findings and what covers each
- `doc/clock_trunk.rst`: the clock trunk plan
- `doc/integration.rst`: notes for chip integration
- `doc/verification.rst`: bench, coverage, mutants and the surviving ones
- `runs/`: run table and run records
