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
views and `make signoff --record` (`runs/signoff.csv`): SIGNOFF FAIL, with
antenna (1 net), slack (-0.033 ns at ss on one endpoint) and electrical
(200 slew and 30 capacitance misses at ss) open, and clocks failing only
because the pending row for the scan clock's port skew stood with nothing
failing under it (the skew is 0.307 ns against 1.2 ns; the row is gone
since). The clock trunk misses its insertion target (3.910 to 4.168 ns
against 3.8 ns). The release run, `signoff run signoff/crx.toml --release`
once on the same database, gave SIGNOFF FAIL with the same items and the
record check (`runs/release_1.0.rst`). Every open miss stands in
`signoff/pending` with its figure, cause and attempts.

Run 017 took setup from -1.691 ns (run 014) to -0.033 ns and the
electrical misses from 872 slew and 131 capacitance to 200 and 30, with a
sizing ECO that judges each cell's size on the extracted wire of the
routed database (`flow/eco_size.tcl`), where the first ECO's repair judged
its changes on placement estimates. The routing of the resized cells' nets
undid part of the electrical gain, so the flow at the head runs the sizing
in two rounds (commit 5d5b3cd; a trial of the second round on run 017's
database left 77 slew and 13 capacitance misses with setup at +0.05 ns on
its extraction). That flow has not yet been built end to end. The ECO
stage put antenna diodes on trunk lines and drew them again, which added
up to 0.18 ns to the insertion that the trunk had before the ECO (3.816 to
3.992 ns).

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 017 is the
last layout that went through every stage and a recorded sign-off run,
built by `make` in a clean clone, with stages up to detailed routing at
commit a94ff9b, the ECO at 4bdb5ce and the sizing ECO, fill, views and
`make signoff --record` at 930541a (release 1.0; no earlier stage's
inputs differ between these commits); its figures come from that `make
signoff` and `runs/signoff.csv`. Timing that involves the SRAMs rests on
their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` at ss, routed | no negative slack | -0.033 ns, 1 of 17,127 endpoints (`write_data[106]` of group A's write crossbar): **open** | 017 |
| Hold, routed | no negative slack | met in both modes at every corner (+0.0005 ns worst) | 017 |
| Detailed routing | clean | 0 violations in 36 iterations, 3 h 38 min; the ECO's and the sizing ECO's routing clean | 017 |
| Routing, LVS and the kit's DRC deck | clean | pass (the SRAMs are black boxes, density not checked) | 017 |
| Slew and capacitance, routed | Liberty and SDC limits | 200 slew and 30 capacitance misses at ss, 40 and 3 at tt, 12 slew at ff: **open** | 017 |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | at ss 11 `clk_core`, 10 `clk_adc` and 1 SRAM input over (21 `scan_clk` in shift); none at ff: **open** | 017 |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | 0.307 ns at ss (run 014: 1.294 ns) | 017 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.14 ns | 017 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,291 bits) | 017 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 017 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 017 |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 136 of 25,523 points rest on 20,000 random cycles | 017 |
| Structure and crossings, final netlist | pass | pass | 017 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.12% (synthesized cells and SRAMs, floorplan check) | 017 |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,061 synthesized | 017 |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 017 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.910 to 4.168 ns (3.816 to 3.992 ns before the ECO): **open** | 017 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.619 / at most 0.458 ns | 017 |
| Regional gates' clock pins, routed | within 150 ps | 1 ps spread, 0.461 ns | 017 |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 017 |
| Gate enable setup, no exception, routed | no negative slack | +3.941 ns worst (GA), hold met at ff | 017 |
| Clock slew at tt (sign-off) | at most 150 ps | 125.64 ps | 017 |
| Global routing | no overflow | 6 in the router's table: **open** | 017 |
| Antennas | none | 1 net (`net260` at `u_capture.adc_word[0]_reg/D`): **open** | 017 |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 017 |

## Layout

![Final layout, run 017](runs/final_017.png)

Run 017's final layout (after both ECO stages, antenna repair and fill),
drawn from its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. Run 017's met3 routing demand
at global route is in `runs/congestion_017.png`, run 014's routed layout
before its ECO in `runs/routed_014.png`, and run 009's in `runs/routed.png`.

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
