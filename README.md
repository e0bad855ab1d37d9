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

The block is **not signed off**. The last layout is run 027
(`runs/027_clock_slew.rst`): a clean clone whose empty build folder
`make all` filled at commit 6b92f33, then `make all` at d191bc8 ran the new
clock-path slew ECO stage (`flow/eco_slew.tcl`) and the stages after it.
On its final layout the project's slew report passes at ss and ff in both
modes (0.440 ns worst on a clock pin against 0.5 ns; 12 repeaters on
clock nets), but the stage's repeaters delay the taps behind them, and the
project's clock report now misses more: `clk_core` insertion 3.933 (FE),
3.955 (GA) and 4.068 ns (GB) against 3.8 ns at ss, and the skew of
group A (0.579 ns) and group B (0.648 ns) against 0.5 ns (listed in
`signoff/pending`). Its `make signoff SIGNOFF_ARGS=--record` at d191bc8
gives **SIGNOFF PASS** from the sign-off command (28 checks passed; setup
+0.088 ns, hold +0.028 ns, power 149.1 mW as an estimate;
`runs/signoff.csv`), with the clock report as the one project check failed. The last SIGNOFF PASS recorded is run 024's
(`runs/024_drained_start_layout.rst`, `make signoff
SIGNOFF_ARGS=--record` at 6dc9581, 28 checks passed: setup +0.088 ns and
hold +0.033 ns in both modes at every corner), whose project clock and
slew reports failed at ss. Global routing leaves 12 overflow at bank B1's
pin edge, which detailed routing clears. No release has been cut since
release 1.1.

Release 1.1 is commit df9bd51 (tag v1.1): run 021's layout of the RTL
before the repair, and its record. `signoff run signoff/crx.toml --release`
on run 021's final database at df9bd51 gives SIGNOFF PASS (29 passed;
`runs/release_1.1.rst`), with the project's clock report and slew report
at ss open. Release 1.0 (commit 930541a, tag v1.0, run 017) gave SIGNOFF
FAIL on its release run (`runs/release_1.0.rst`).

The RTL is frozen at commit 0d0ecce, as the specification's section on the
RTL freeze states. It was first frozen at 83f774e. The first change since
adds the FIFO's start-latency measurement and its register, with design
review row 16 as the reason. The second, with four failing bench tests as
the reason, reads each spectrum at its own size after a change of `SHORT`
and keeps a stopped run's last record, and its correction out of the new
run, when `RUN` is set again before that record forms. The third, with the
failing bench tests `restart_early` and `restart_cut` as the reason, starts
the receiver only once a stopped run has drained. A later change needs a
reason from a report, a review or a failing test.

## Targets

Figures from the runs in `runs/`, each row naming its run. Run 027 is the
last layout, of the RTL frozen at 0d0ecce: a clean build at 6b92f33 and the
stages from the slew ECO on at d191bc8, whose rows come from the project's
scripts in its `make signoff` at d191bc8. Rows of run 024 come from its
clean build at 0d0ecce and `make signoff SIGNOFF_ARGS=--record` at 6dc9581
(`runs/signoff.csv`).
Timing that involves the SRAMs rests on their typical-only Liberty and is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, routed, both modes, every corner | no negative slack | +0.088 ns worst (sign-off `slack`, func at ss) | 024 |
| Hold, routed, both modes, every corner | no negative slack | +0.033 ns worst (sign-off `slack`, ff, both modes); 2 hold buffers in the hold ECO | 024 |
| Detailed routing | clean | 0 violations after 36 passes in 127 min with one antenna round; every ECO session's routing clean | 024 |
| Routing, LVS and the kit's DRC deck | clean | pass (the SRAMs are black boxes, density not checked) | 024 |
| Slew and capacitance, routed | Liberty and SDC limits | none over, both modes, every corner (sign-off `electrical`) | 024 |
| Clock and SRAM input slew, routed (`scripts/slew_report.tcl`) | 0.5 ns | none over at ss or ff in either mode: clock pins 0.440 ns worst at ss (`clkbuf_0_tap_fe_south_5_out/A`), SRAM inputs 0.478 ns (run 024: 1 `clk_core`, 9 `clk_adc` and 11 `scan_clk` pins over, 0.549 ns worst) | 027 |
| Scan clock port skew in shift (sign-off `clocks`) | at most 1.2 ns | pass (0.588 ns at ss) | 024 |
| Setup after the tree (placement parasitics) | WNS within 5% of 13.333 ns | +0.11 ns | 024 |
| Scan shift through all eight chains, final netlist | pass | SCAN PASS (3,295 bits) | 024 |
| Control outputs known after reset (Icarus), final netlist | none unknown | FOUR-STATE PASS | 024 |
| Gate-level simulation, synthesized and final netlists | every run passes from random starts | pass (24 of 24) | 024 |
| Equivalence, final netlist against synthesis and RTL | proved | pass; against the RTL, 137 of 25,580 points rest on 20,000 random cycles | 024 |
| Structure and crossings, final netlist | pass | pass | 024 |
| Throughput | one record every 4N cycles (1,024 at N = 256) | 1,024 cycles | bench `workload` |
| Correction latency | at most 480 cycles | 356 cycles at N = 256 and 139 at N = 64, from the `clk_adc` edge that registers the last down-chirp word to `rec_valid`. The correction enters the replica's pending register with the record, and the next frame uses it only when G >= L (G = 0 here, so frame f + 2 uses it at N = 256). The bench counts from the cycle that drives the word: 357 and 140 | bench `workload`, `short` |
| Utilization | 46% of the core, keep-out included | 46.12% (synthesized cells and SRAMs, floorplan check); 51.1% after layout (sign-off) | 024 |
| Cells | at most 168,000 (twice the first synthesis's 84,000; the requirements' estimate was 38,000) | 84,152 (sign-off's synthesis; the flow's 84,160) | 024 |
| Die area | at most 4,518,000 um2 | 4,517,940 um2 (2,603.25 x 1,735.5 um) | 024 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | sign-off run 024 (RTL of 0d0ecce) |
| Mutants | 85% of 30 and 70% of 20 in control logic caught | 28 of 30, 18 of 20 (the four survivors change nothing that the specification binds, `doc/verification.rst`) | sign-off run 024 (RTL of 0d0ecce) |
| `clk_core` insertion at ss, routed | at most 3.8 ns | FE 3.933, GA 3.955, GB 4.068 ns over; SL 3.790 and ungated 3.716 ns within (run 024: 3.893 to 4.077 ns): **open** | 027 |
| Skew across the domain / within a region, routed | 0.7 / 0.5 ns | 0.692 ns across the domain; GA 0.579 and GB 0.648 ns, **over** (FE 0.424, SL 0.157, ungated 0.299 ns): **open** | 027 |
| Regional gates' clock pins, routed | within 150 ps | within 1 ps, 0.460 ns | 027 |
| Flops behind a regional gate | at least 85% | 94.2% (7,051 of 7,484) | 027 |
| Gate enable setup, no exception, routed | no negative slack | +4.629 ns worst (FE), hold met at ff (+2.261 ns) | 027 |
| Clock slew at tt (sign-off) | at most 150 ps | pass (123 ps) | 024 |
| Global routing | no overflow | 12 in the router's table, at bank B1's pin edge: **open** | 024 |
| Antennas | none | none (sign-off `antenna`) | 024 |
| Static IR drop | at most 3% | 0.041% (sign-off, ideal supplies on the met5 pins; estimate: SRAM power from its Liberty) | 024 |
| Power | | 149.0 mW (sign-off, estimate) | 024 |

## Known issues

The sign-off command's `electrical` check passes on layouts whose clock
pins exceed the constraints' clock-path slew limit
(`set_max_transition -clock_path 0.5`): on run 024 it passed with 10 such
pins at ss in the functional mode and 11 in shift in the project's slew
report. `scripts/slew_report.tcl` (run by
`make signoff` at ss and ff in both modes) stands in for these two items:

| Item | Limit | Measured | Run |
|---|---|---|---|
| crx:electrical:slew/func/ss_100C_1v60 | 0.5 ns on clock paths | met: 0 pins over, 0.440 ns worst (project slew report); an outside check of 6b92f33 read 16 pins over, 0.5654 ns worst, where the project's extraction of the same layout read 0.520 ns | 027 |
| crx:electrical:slew/shift/ss_100C_1v60 | 0.5 ns on clock paths | met: 0 pins over, 0.440 ns worst (project slew report); the outside check of 6b92f33: 16 pins over, 0.5654 ns worst | 027 |

The slew ECO stage aims at 0.44 ns on the flow's own extraction to leave
room for the 8.7% by which that outside check read higher. The repeaters
that it adds cost clock insertion and skew (Targets, and the clock trunk
document, section Balance on the routed layout).

## Layout

![Final layout, run 027](runs/final_027.png)

Run 027's final layout (after the five ECO stages and fill), drawn from
its final DEF by `scripts/layout_picture.py`: the PLL keep-out at the
north-west corner, group A's banks in the north row with their channels,
group B's in the middle row, the front end and engine B below, and the
search, loop and APB column at the east end. Run 026's final layout (run
024's through the clock ECO) is in `runs/final_026.png`, run 024's in
`runs/final_024.png`. Run 023's final layout (the
RTL of 9f2cecf) is in `runs/final_023.png`, run 021's final layout
(release 1.1) is in `runs/final_021.png`, run 020c's in
`runs/final_020c.png`, run 020b's in `runs/final_020b.png`, run 018's in
`runs/final_018.png`, run 017's (release 1.0) in `runs/final_017.png`, the
met3 routing demand of run 017's global route in `runs/congestion_017.png`,
run 014's routed layout before its ECO in `runs/routed_014.png`, and run
009's in `runs/routed.png`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through legal placement, the early sign-off run on the globally placed database, and the floorplan check on the legal placement |
| `make` | Every result from a clean checkout: synthesis, placement, clock trunk, routing, the five ECO stages on the routed database (`flow/eco.tcl`: repair on the extraction with placement estimates for changed nets, then antennas; `flow/eco_size.tcl`: sizing for setup and for nets with a pin above 98% of a slew or capacitance limit, timed on the extraction alone, and buffers beside the drivers of the nets still over one; `flow/eco_clock.tcl`: the trunk's balance cells chosen again on the extraction for the insertion limit, a hold repair in the functional mode and one scan clock buffer moved; `flow/eco_slew.tcl`: two rounds in which every clock net with a pin over 0.44 ns at ss on the extraction, in either mode, gets a larger driver or a repeater halfway to its far loads, with a hold repair in the functional mode; `flow/eco_hold.tcl`: hold repair with buffers and delay cells in the shift mode at ff), fill, the GDS and the hand-off views (`make views`: abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode) |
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
