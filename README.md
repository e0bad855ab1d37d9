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

The block is **not signed off**. The last layout that went through every
stage and a recorded `signoff run` is run 009 (`runs/signoff.csv`): SIGNOFF
OPEN, with antenna, slack and electrical open, and the clock trunk over its
insertion and region-skew targets. Every miss stands in `signoff/pending`
with its figure and cause.

Since run 009 the constraints hold each class of pin to its own slew limit
(1.5 ns on cells, 0.5 ns on clock paths and SRAM inputs, as the
specification's section on electrical limits derives), and
`scripts/slew_report.tcl` reads the clock tree and the SRAM inputs at both
corners in both modes. The read registers sit at their SRAM outputs, the
regional gates' scan enable has its own buffer, the `clk_adc` and `pclk`
muxes stand at their pins with `scan_clk` repeated to them, and the
decimator's outputs are placed where both groups' crossbars meet. Run 012
traced the trunk's extra 0.5 ns after routing to the capacitance of its
bundled lines, which the balance now uses, and found that a spacing-only
rule on the trunk takes global routing of the same placement from 279
overflow to 10. Run 014 built that flow from a clean clone: 10 overflow,
detailed routing clean in 1 h 40 min, -2.34 ns of setup extracted at ss
before the ECO, and `clk_core` insertion of 3.84 to 4.08 ns against 3.8 ns.
Its ECO stage stopped once (GRT-0703 in the incremental router) and, with
that fixed and the repair held to the constraints' limits, routed its
changes clean in 18 minutes (run 011's ECO had not converged after 2 h 20
min). Its antenna repair, fill, views and sign-off run were still running
when these figures were written, so run 014 has no sign-off record yet
(record in `runs/`).

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 009 is the
last layout that went through every stage and a recorded sign-off run, built
by `make` in a checkout of commit 20abbb8 (run 008's stages up to routing,
then the ECO); its figures come from that checkout's `make signoff` and from
`runs/signoff.csv`. Rows naming run 014 come from its stage logs and from
the clock and slew reports run on its routed layout before the ECO, with
stages up to the tree at commit e7f4761 and global routing onwards at
52c3c12. Timing that involves the SRAMs rests on their typical-only Liberty
and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, routed | no negative slack | -1.180 ns, 72 endpoints, worst from an SRAM output (estimate): **open** | 009 |
| Setup at ss, routed, before the ECO | no negative slack | -2.34 ns, TNS -50.08 ns (estimate): **open** | 014 |
| Detailed routing | clean | 0 violations in 36 iterations, 1 h 40 min | 014 |
| Hold, routed | no negative slack | met in both modes at every corner | 009 |
| Output budget, routed | no negative slack | pass | 009 |
| Slew and capacitance, routed | Liberty and SDC limits | 6,567 slew and 36 capacitance misses at ss: **open** | 009 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.16 ns | 014 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,285 bits) | 009 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 009 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 009 |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 135 of 25,397 points rest on 20,000 random cycles | 009 |
| Structure and crossings, final netlist | pass | pass | 009 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.01% | 009 |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 83,726 synthesized | 009 |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 009 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.841 to 4.078 ns before the ECO (run 009: 3.332 to 3.948 ns): **open** | 014 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.546 / at most 0.456 ns, before the ECO (run 009: 0.616 / 0.611 ns) | 014 |
| Regional gates' clock pins, routed | within 150 ps | under 1 ps spread, 0.440 ns, before the ECO | 014 |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 014 |
| Gate enable setup, no exception, routed | no negative slack | +4.337 ns worst (FE), hold +2.424 ns at ff, before the ECO | 014 |
| Clock slew at tt (sign-off) | at most 150 ps | pass | 009 |
| Global routing | no overflow | 10 in the router's table (287 in run 011 without the trunk's spacing rule): **open** | 014 |
| Detailed routing, DRC, LVS | clean | routing, LVS and the kit's DRC deck pass | 009 |
| Antennas | none | 3 nets: **open** | 009 |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 009 |

## Layout

![Routed block, run 014](runs/routed_014.png)

Run 014's routed layout before its ECO and fill, drawn by
`scripts/layout_picture.py`: the PLL keep-out at the north-west corner,
group A's banks in the north row with their channels, group B's in the
middle row, the front end and engine B below, and the search, loop and APB
column at the east end. Run 009's routed and filled layout is in
`runs/routed.png`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through legal placement, the early sign-off run on the globally placed database, and the floorplan check on the legal placement |
| `make` | Every result from a clean checkout: synthesis, placement, clock trunk, routing, fill, the GDS and the hand-off views (`make views`: abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) |
| `make signoff` | The full sign-off run and the project's own scripts (clock report with the trunk table, slew reports, four-state and scan shift simulations, floorplan check, congestion map, pin table, model comparison, and their failing cases) |
| `make pin-table RUN_LABEL=...` | The pin and supply tables of the integration notes, queried from the final database |
| `make model-compare` | The functional model at ss against flat timing of the final database, port by port |
| `make check-integration-cases` | The pin table, its generator and the model comparison run on bad inputs and must fail |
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
