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

The block is **not signed off**. The last recorded `signoff run` is run
014's (`runs/signoff.csv`), on a layout built by `make` in a clean clone:
SIGNOFF FAIL, with the scan clock's port skew in shift failing (1.294 ns
against 1.2 ns) and antenna (3 nets), slack (-1.691 ns at ss) and
electrical (872 slew and 131 capacitance misses at ss) open, and the clock
trunk over its insertion target (3.862 to 4.084 ns against 3.8 ns). Every
open miss stands in `signoff/pending` with its figure and cause.

Run 014's sign-off run traced most of its misses to the ECO stage: its
repair judged nets by the Steiner tree of their pins and by placement
estimates, which came out 1.34 times under the extracted wire capacitance,
so it reported routes that detour round the banks as repaired and its worst
setup path as met; the SRAM inputs were never held to their 0.5 ns, since
the SRAM view gives it only as a default that repair does not read; and
segments of 1.7 to 1.8 mm on the trunk left clock slews over 0.5 ns. The
flow now buffers the drivers that repair leaves over a limit, lets the
ECO's setup repair resize logic cells, gives every SRAM input a pin
limit, repeats the trunk with `buf_16` at most 1.5 mm apart and drives the
`clk_adc` and `pclk` trees from a buffer beside their muxes. Run 017 builds
that flow from a clean clone; its record in `runs/` says how far it got.

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 014 is the
last layout that went through every stage and a recorded sign-off run,
built by `make` in a clean clone, with stages up to the tree at commit
e7f4761, global and detailed routing at 52c3c12 and the ECO at b95278a
(each commit changes only the script of its stage), and fill, views and
`make signoff --record` at 09f4ad2; its figures come from that `make
signoff` and `runs/signoff.csv`. Run 009's rows come from its own recorded
run at commit 20abbb8. Timing that involves the SRAMs rests on their
typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, routed | no negative slack | -1.691 ns, 29 endpoints, worst in group A's write crossbar: **open** | 014 |
| Hold, routed | no negative slack | met in both modes at every corner | 014 |
| Detailed routing | clean | 0 violations in 36 iterations, 1 h 40 min; ECO routing clean | 014 |
| Routing, LVS and the kit's DRC deck | clean | pass (DRC: 0 violations; the SRAMs are black boxes, density not checked) | 014 |
| Slew and capacitance, routed | Liberty and SDC limits | 872 slew and 131 capacitance misses at ss: **open** | 014 |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | at ss 126 `clk_core`, 4 `clk_adc` and 124 SRAM inputs over: **open** | 014 |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | 1.294 ns: **fail** | 014 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.16 ns | 014 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,291 bits) | 014 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 014 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 014 |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 138 of 25,523 points rest on 20,000 random cycles | 014 |
| Structure and crossings, final netlist | pass | pass | 014 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.01% | 009 |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,061 synthesized | 014 |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 014 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.862 to 4.084 ns: **open** | 014 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.547 / at most 0.452 ns | 014 |
| Regional gates' clock pins, routed | within 150 ps | under 1 ps spread, 0.440 ns | 014 |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 014 |
| Gate enable setup, no exception, routed | no negative slack | +4.240 ns worst (FE), hold met at ff | 014 |
| Clock slew at tt (sign-off) | at most 150 ps | pass | 014 |
| Global routing | no overflow | 10 in the router's table (287 in run 011 without the trunk's spacing rule): **open** | 014 |
| Antennas | none | 3 nets: **open** | 014 |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 014 |

## Layout

![Final layout, run 014](runs/final_014.png)

Run 014's final layout (after its ECO, antenna repair and fill), drawn from
its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. Run 014's routed layout before
its ECO is in `runs/routed_014.png`, and run 009's in `runs/routed.png`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through legal placement, the early sign-off run on the globally placed database, and the floorplan check on the legal placement |
| `make` | Every result from a clean checkout: synthesis, placement, clock trunk, routing, the two ECO stages on the routed database (`flow/eco.tcl`: repair on the extraction with placement estimates for changed nets, then antennas; `flow/eco_size.tcl`: sizing for setup and for nets over a limit, timed on the extraction alone), fill, the GDS and the hand-off views (`make views`: abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) |
| `make signoff` | The full sign-off run and the project's own scripts (clock report with the trunk table, slew reports, four-state and scan shift simulations, floorplan check, congestion map, pin table, model comparison, and their failing cases) |
| `make pin-table RUN_LABEL=...` | The pin and supply tables of the integration notes, queried from the final database |
| `make model-compare` | The functional model at ss against flat timing of the final database, port by port |
| `make check-integration-cases` | The pin table, its generator, the model comparison and the abstract view run on bad inputs and must fail |
| `make congestion` | The met3 routing demand map of the global route, as a picture (`make check-congestion-case` runs it on an unrouted database, where it must fail) |
| `make clock-table RUN=... COMMIT=...` | The trunk table of the clock report, written into the clock trunk document (`make check-clock-table` runs the generator on a bad table, where it must fail) |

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
