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

The block is **not signed off**. Release 1.0 is commit 930541a (tag v1.0), on which
run 017's layout, built by `make` in a clean clone, went through fill,
views and `make signoff --record`: SIGNOFF FAIL, with antenna (1 net),
slack (-0.033 ns at ss on one endpoint) and electrical (200 slew and 30
capacitance misses at ss) open, and clocks failing only on a stale pending
row. The release run, `signoff run signoff/crx.toml --release` once on the
same database, gave SIGNOFF FAIL with the same items and the record check
(`runs/release_1.0.rst`).

The latest layout is run 018 (`runs/018_li1_rows_and_two_sizing_rounds.rst`),
not a release: stages through global routing from a clean clone at
676b5c8, run 017's detailed routing (the stage's inputs have the same
content, so the build keeps it), and the ECO stages, fill, views and `make
signoff --record` at 265641d (`runs/signoff.csv`). Its sign-off run gives
SIGNOFF OPEN: 25 checks pass, clocks among them, and antenna (1 net),
slack (-0.008 ns at ss on one endpoint) and electrical (66 slew and 13
capacitance misses at ss, none at tt or ff) stay open, each listed in
`signoff/pending` with its figure, cause and attempts. The clock trunk
misses its insertion target (3.910 to 4.166 ns against 3.8 ns), and the
slew report has 7 `clk_core` and 10 `clk_adc` pins over 0.5 ns at ss.

Run 018 ran the sizing ECO in two rounds and found the cause of the worst
slews: the router ran li1 wires up to 400 um long along the banks' edges,
where no row lies (36 kohm on one segment, 7.1 ns of slew in run 017). The
sizing stage now blocks li1 wherever no row lies and routes those nets
again, and it no longer draws all 712 SRAM nets again in each session,
which the access clearing added after run 007 had done, since the router
stores no preferred access point for a macro's pins. The flow at the head
blocks li1 there from global routing on and keeps the SRAM nets in the
first ECO as well (commit e1ba393, judged at global route), and holds the
ADC pin registers at their pins through global placement (9ad18aa, judged
at legal placement: the ports' wires to their registers fell from 61 mm
to 0.9 mm, the antenna net of runs 017 and 018 being one of them); it has
not yet been built end to end.

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 018 is the
last layout that went through every stage and a recorded sign-off run:
stages through global routing from a clean clone at 676b5c8, detailed
routing from run 017 (its inputs have the same content at these commits,
so the build keeps the stage), the first ECO at 1745f55, and the sizing
ECO, fill, views and `make signoff --record` at 265641d (no earlier stage's
inputs differ between these commits); its figures come from that `make
signoff` and `runs/signoff.csv`. Timing that involves the SRAMs rests on
their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, routed | no negative slack | -0.008 ns, 1 of 17,127 endpoints (`imag_sum_register[16]` of group B's rotator): **open** | 018 |
| Hold, routed | no negative slack | met in both modes at every corner (+0.002 ns worst) | 018 |
| Detailed routing | clean | 0 violations in 36 iterations, 3 h 38 min (run 017's stage, kept by run 018); both ECO stages' routing clean | 017, 018 |
| Routing, LVS and the kit's DRC deck | clean | pass (the SRAMs are black boxes, density not checked) | 018 |
| Slew and capacitance, routed | Liberty and SDC limits | 66 slew and 13 capacitance misses at ss (worst 1.949 ns), none at tt or ff: **open** | 018 |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | at ss 7 `clk_core` and 10 `clk_adc` pins over, no SRAM input (17 `scan_clk` in shift); none at ff: **open** | 018 |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | pass (0.307 ns at ss in run 017; run 014: 1.294 ns) | 018 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.14 ns (run 018's tree database is run 017's, byte for byte) | 017 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,291 bits) | 018 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 018 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 018 |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 136 of 25,523 points rest on 20,000 random cycles | 018 |
| Structure and crossings, final netlist | pass | pass | 018 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.12% (synthesized cells and SRAMs, floorplan check) | 018 |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,061 synthesized | 018 |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 018 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.910 to 4.166 ns (run 017: 3.816 to 3.992 ns before the ECO): **open** | 018 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.617 / at most 0.454 ns | 018 |
| Regional gates' clock pins, routed | within 150 ps | 1 ps spread, 0.462 ns | 018 |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 018 |
| Gate enable setup, no exception, routed | no negative slack | +3.749 ns worst (GA), hold met at ff | 018 |
| Clock slew at tt (sign-off) | at most 150 ps | pass (125.64 ps in run 017) | 018 |
| Global routing | no overflow | 6 in the router's table (run 017's global route; 7 with li1 blocked where no row lies, trial): **open** | 017, 018 |
| Antennas | none | 1 net (`net273` at `u_capture.adc_word[21]_reg/D`): **open** | 018 |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 018 |

## Layout

![Final layout, run 018](runs/final_018.png)

Run 018's final layout (after both ECO stages, antenna repair and fill),
drawn from its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. The met3 routing demand of
run 017's global route, which run 018 kept, is in `runs/congestion_017.png`,
run 017's final layout (release 1.0) in `runs/final_017.png`, run 014's routed layout
before its ECO in `runs/routed_014.png`, and run 009's in `runs/routed.png`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through legal placement, the early sign-off run on the globally placed database, and the floorplan check on the legal placement |
| `make` | Every result from a clean checkout: synthesis, placement, clock trunk, routing, the two ECO stages on the routed database (`flow/eco.tcl`: repair on the extraction with placement estimates for changed nets, then antennas; `flow/eco_size.tcl`: sizing for setup and for nets over a limit, timed on the extraction alone, and buffers beside the drivers of the nets still over one), fill, the GDS and the hand-off views (`make views`: abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) |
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
