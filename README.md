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

The latest layout is run 020c (`runs/020_adc_registers_branch_buffers_and_sizing_names.rst`),
not a release: run 020 built every stage from synthesis in a clean clone
(at c9282f0, moved forward to acbf528 while it ran, each time before the
stage whose files changed, so no stage's inputs differ from acbf528's),
and run 020c took run 020's build through the first ECO into a clone at
6ca81d7 for the three-round sizing ECO, fill and views, and ran `make
signoff --record` at ce30985, which changes only `signoff/pending` and
documents (`runs/signoff.csv`). Its sign-off run gives SIGNOFF FAIL: 27
checks pass, slack (+0.030 ns setup, +0.041 ns hold), antenna and clocks
among them, and electrical fails on one pin that the pending file did not
list: `u_group_b.u_rotator.u_twiddle_rom._20189_/Y`, a `nor2_1`, at
50.46 fF against 50.36 fF at ss, which the flow's own extraction had put
under its limit. With that pin listed (e2983ff), `signoff run
signoff/crx.toml --record` once more on the same database gives SIGNOFF
OPEN: 27 checks pass and electrical is open on that pin alone. Run 020b, the same build with two
sizing rounds (989e429), gave SIGNOFF OPEN with one net of group A's write
crossbar open (11 slew pins at 1.535 ns), which the third round removed.
The project's scripts pass except the clock report (insertion 3.891 to
4.240 ns against 3.8 ns, and group A's skew 0.655 ns against 0.5 ns) and
the slew report at ss (43 `clk_core`, 12 `clk_adc` and 57 `scan_clk` pins
over 0.5 ns), both listed.

Runs 019 and 020 found and fixed four causes in the ECO stages: a router
stopped by DRT-1231 and run again in the same session never converged
(5,115 violations in run 019), so make now runs such a session again
(0a1979f); the sizing's guards read seconds as ns and never turned a
change down (acbf528); the sizing never resized a cell with a bracket in
its name, which left group B's rotator, the worst paths of runs 018 and
020, untouched (989e429, which also lets round 1 resize a path's launch
flop); and buffers beside the drivers of nets still over a limit, one for
each cluster of loads, took the electrical misses from 66 and 13 (run 018)
to one net (78eef05). The ADC pin registers at their pins (9ad18aa) took
the ADC inputs off the antenna list. The third sizing round (6ca81d7) is
in run 020c. The sizing rounds judge each net against the exact limit, and
run 020c's last miss is 0.2% over one: a margin under the limits is the
next change. A clean build of one commit through `make signoff` is still
to come.

The RTL is frozen at commit a43e2db, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e; the one change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. A later change needs a reason from a report, a
review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 020c is the
last layout that went through every stage and a recorded sign-off run:
run 020 built every stage through the first ECO in a clean clone (moved
from c9282f0 to acbf528 while it ran, no stage's inputs differing), and run
020c ran the three-round sizing ECO, fill and views at 6ca81d7 and `make
signoff --record` at ce30985 (`runs/signoff.csv`); run 020b is the same
build with two sizing rounds. Timing that involves the
SRAMs rests on their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, both modes, every corner | no negative slack | +0.030 ns worst (sign-off `slack`) | 020c |
| Hold, routed, both modes, every corner | no negative slack | +0.041 ns worst (sign-off `slack`) | 020c |
| Detailed routing | clean | 0 violations in 33 passes, 1 h 05 min; both ECO stages' routing clean | 020, 020c |
| Routing, LVS and the kit's DRC deck | clean | pass (the SRAMs are black boxes, density not checked) | 020c |
| Slew and capacitance, routed | Liberty and SDC limits | no slew miss; 1 capacitance pin at ss, 50.46 fF against 50.36 fF: **open** (run 020b: 11 slew pins at 1.535 ns and 1 capacitance pin on one net) | 020c |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | at ss 43 `clk_core` and 12 `clk_adc` pins over, no SRAM input (57 `scan_clk` in shift); none at ff: **open** | 020c |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | pass | 020c |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.09 ns | 020 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,291 bits) | 020c |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 020c |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 020c |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 136 of 25,523 points rest on 20,000 random cycles | 020c |
| Structure and crossings, final netlist | pass | pass | 020c |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 357 cycles (N = 256), 140 (N = 64) | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.12% (synthesized cells and SRAMs, floorplan check) | 020c |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,061 (sign-off's synthesis; the flow's 84,069) | 020c |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 020c |
| Coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | CI at 7b99f75 (RTL of a43e2db) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 29 of 30, 17 of 20 (the four survivors change nothing that the specification binds) | mutant check at ea6b0c4 (RTL of a43e2db) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | 3.891 to 4.240 ns (run 018: 3.910 to 4.166 ns): **open** | 020c |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.655 / 0.655 ns in group A, at most 0.386 ns elsewhere: **open** (run 018: 0.617 / at most 0.454 ns) | 020c |
| Regional gates' clock pins, routed | within 150 ps | within 1 ps, 0.458 ns | 020c |
| Flops behind a regional gate | at least 85% | 94.2% (7,031 of 7,464) | 020c |
| Gate enable setup, no exception, routed | no negative slack | +3.901 ns worst (GB), hold met at ff (+2.422 ns) | 020c |
| Clock slew at tt (sign-off) | at most 150 ps | pass | 020c |
| Global routing | no overflow | 7 in the router's table: **open** | 020 |
| Antennas | none | none (sign-off `antenna`) | 020c |
| Static IR drop | at most 3% | pass (estimate: SRAM power from its Liberty) | 020c |
| Power | | 150.32 mW (sign-off, estimate) | 020c |

## Layout

![Final layout, run 020c](runs/final_020c.png)

Run 020c's final layout (after both ECO stages, antenna repair and fill),
drawn from its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. Run 020b's final layout is in
`runs/final_020b.png`, run 018's in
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
