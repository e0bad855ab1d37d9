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

The latest layout is run 020b (`runs/020_adc_registers_branch_buffers_and_sizing_names.rst`),
not a release: run 020 built every stage from synthesis in a clean clone
(at c9282f0, moved forward to acbf528 while it ran, each time before the
stage whose files changed, so no stage's inputs differ from acbf528's), and run 020b took run 020's build through
the first ECO into a clone at 989e429 for the sizing ECO, fill and views,
and ran the sign-off command with `--record` at f5c8a3b, which changes
only `signoff/pending` and documents (`runs/signoff.csv`). Its sign-off
run gives SIGNOFF OPEN: every check passes, slack, antenna and clocks
among them, except electrical, which stays open and listed: one net of
group A's write crossbar, driven by a `buf_1`, has 11 pins at 1.535 ns
against the 1.5 ns slew limit and its driver 83.68 fF against 81.49 fF, at
ss in both modes, and nothing at tt or ff. The project's scripts pass
except the clock report (insertion 3.891 to 4.240 ns against 3.8 ns, and
group A's skew 0.655 ns against 0.5 ns) and the slew report at ss (43
`clk_core`, 12 `clk_adc` and 57 `scan_clk` pins over 0.5 ns), both listed.

Runs 019 and 020 found and fixed four causes in the ECO stages: a
router stopped by DRT-1231 and run again in the same session never
converged (5,115 violations in run 019), so make now runs such a session
again (0a1979f); the sizing's guards read seconds as ns and never turned
a change down (acbf528); the sizing never resized a cell with a bracket
in its name, which left group B's rotator, the worst paths of runs 018
and 020, untouched (989e429, which also lets round 1 resize a path's
launch flop); and buffers beside the drivers of nets still over a limit,
one for each cluster of loads, took the electrical misses from 66 and 13
(run 018) to one net (78eef05). The ADC pin registers at their pins
(9ad18aa) took the ADC inputs off the antenna list. At the head the
sizing stage has a third round for the nets that the second round's own
routing takes over a limit (judged by a trial on run 020b's round-2
database, see the run record). Run 020c took run 020's build through the
first ECO into a clone at 6ca81d7 and ran the three-round sizing stage,
fill and views: scratch sessions on its hand-off SPEF show no pin over a
slew or capacitance limit at any corner, so `signoff/pending` no longer
lists electrical (commit ce30985), and its `make signoff --record` was
running when this was written; until its record lands, run 020b's
electrical miss above is the last one recorded. A clean build of one
commit through `make signoff` is still to come.

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 020b is the
last layout that went through every stage and a recorded sign-off run:
run 020 built every stage through the first ECO in a clean clone (moved
from c9282f0 to acbf528 while it ran, no stage's inputs differing), and run
020b ran the sizing ECO, fill and views at 989e429 and the sign-off command
with `--record` at f5c8a3b (`runs/signoff.csv`). Timing that involves the
SRAMs rests on their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, both modes, every corner | no negative slack | +0.030 ns worst (sign-off `slack`) | 020b |
| Hold, routed, both modes, every corner | no negative slack | +0.041 ns worst (sign-off `slack`) | 020b |
| Detailed routing | clean | 0 violations in 33 passes, 1 h 05 min; both ECO stages' routing clean | 020, 020b |
| Routing, LVS and the kit's DRC deck | clean | pass (the SRAMs are black boxes, density not checked) | 020b |
| Slew and capacitance, routed | Liberty and SDC limits | 11 slew pins (1.535 ns) and 1 capacitance pin at ss, all on one net; none at tt or ff: **open** (a third sizing round removed them in a trial, run 020c to build it) | 020b |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | at ss 43 `clk_core` and 12 `clk_adc` pins over, no SRAM input (57 `scan_clk` in shift); none at ff: **open** | 020b |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | pass | 020b |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.09 ns | 020 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,291 bits) | 020b |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 020b |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 020b |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 136 of 25,523 points rest on 20,000 random cycles | 020b |
| Structure and crossings, final netlist | pass | pass | 020b |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.12% (synthesized cells and SRAMs, floorplan check) | 020b |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,061 (sign-off's synthesis; the flow's 84,069) | 020b |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 020b |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.891 to 4.240 ns (run 018: 3.910 to 4.166 ns): **open** | 020b |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.655 / 0.655 ns in group A, at most 0.386 ns elsewhere: **open** (run 018: 0.617 / at most 0.454 ns) | 020b |
| Regional gates' clock pins, routed | within 150 ps | within 1 ps, 0.458 ns | 020b |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 020b |
| Gate enable setup, no exception, routed | no negative slack | +3.901 ns worst (GB), hold met at ff (+2.422 ns) | 020b |
| Clock slew at tt (sign-off) | at most 150 ps | pass | 020b |
| Global routing | no overflow | 7 in the router's table: **open** | 020 |
| Antennas | none | none (sign-off `antenna`) | 020b |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 020b |
| Power | | 150.32 mW (sign-off, estimate) | 020b |

## Layout

![Final layout, run 020b](runs/final_020b.png)

Run 020b's final layout (after both ECO stages, antenna repair and fill),
drawn from its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. Run 018's final layout is in
`runs/final_018.png`, run 017's (release 1.0) in `runs/final_017.png`, the
met3 routing demand of run 017's global route in `runs/congestion_017.png`,
run 014's routed layout before its ECO in `runs/routed_014.png`, and run
009's in `runs/routed.png`.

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
