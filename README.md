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

The block is **not signed off**. Run 008 is routed, filled and streamed to
GDS, and `signoff run` has run on it once in full, every check in both
modes. Its clock tree, with smaller leaf clusters, now meets the domain's
skew limit and the gates' targets, but insertion misses 3.8 ns by up to
0.155 ns and the skew within groups A and B misses 0.5 ns. The routing,
DRC and LVS faults are all at one spot, shorts of two channel nets with
bank A2's south-west corner, where global routing left overflow. The layout
still fails the antenna, electrical and slack checks, since it has no
repair after detailed routing: the ECO stage (`flow/eco.tcl`) now repairs
with buffers only and takes the wires of 3,544 nets instead of 8,553, but
its rerouting had not converged when this run was recorded, so the layout
that sign-off judged was finished from the detailed route, in a build
folder of its own and with a copy of the configuration that names it.
`make gds` as committed runs the ECO stage before the fill, and no run has
yet taken it to its end. Each miss stands in `signoff/pending` with its
figure and cause.

The RTL is frozen at commit 83f774e, as the specification's section on the
RTL freeze states; a later change needs a reason from a report, a review or
a failing test.

## Targets

Figures from the runs in `runs/` (each row names its run; run 008 is the
routed layout of commit 652d368, finished without the ECO stage) and from
the bench. Timing that involves the SRAMs rests on their typical-only
Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, routed | no negative slack | -2.329 ns, 227 endpoints: **open** | 008 |
| Hold, routed | no negative slack | -0.002 ns at tt in shift, met elsewhere: **open** | 008 |
| Output budget, routed | no negative slack | pass | 008 |
| Slew and capacitance, routed | Liberty and SDC limits | 6,536 slew and 51 capacitance misses at ss: **open** | 008 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.07 ns | 008 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS | 008 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 008 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 008 |
| Equivalence, final netlist against synthesis and RTL | proved | pass | 008 |
| Structure and crossings, final netlist | pass | pass | 008 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.01% | 008 |
| Cells | about 38,000 (estimate) | 83,726 synthesized | 008 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | 008 |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 16 of 20 | 008 |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.329 to 3.955 ns: **open** | 008 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.626 (pass) / 0.609 ns in group A, 0.559 ns in group B: **open** | 008 |
| Regional gates' clock pins, routed | within 150 ps | under 1 ps spread, 0.436 ns | 008 |
| Flops behind a regional gate | at least 85% | 94.7% | 008 |
| Gate enable setup, no exception, routed | no negative slack | +0.793 ns worst | 008 |
| Clock slew at tt (sign-off) | at most 150 ps | pass | 008 |
| Global routing | no overflow | 472 after 50 iterations: **open** | 008 |
| Detailed routing, DRC, LVS | clean | 12 shorts and 11 LVS faults, all in bank A2's south-west corner; the kit's DRC deck passes: **open** | 008 |
| Antennas | none | 161 nets: **open** | 008 |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 008 |

## Layout

![Routed block](runs/routed.png)

The routed and filled block, run 008: the PLL keep-out at the north-west
corner, group A's banks in the north row with their 90 um channels, group
B's in the middle row, the front end and engine B below, and the search,
loop and APB column at the east end.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through legal placement, the early sign-off run on the globally placed database, and the floorplan check on the legal placement |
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
