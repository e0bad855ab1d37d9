Runs 022, 023 and 023b: layout of the repaired RTL
==================================================

The RTL changed at commits c7d18f6 and 0d98399 (frozen again at 9f2cecf,
whose change is a comment): each spectrum is read at its own size after a
change of ``SHORT``, and a stopped run's last record, with its correction
kept out of the new run, is queued when ``RUN`` is set again before that
record forms. The reasons are four bench tests that fail on the RTL of
a061804 (release 1.1) and pass on 9f2cecf: ``spectrum_size`` (in the
``readout`` run), and ``restart_record``, ``restart_size`` and
``restart_twice`` (in the ``reset_adc`` run); ``doc/verification.rst``
lists them. The change is laid out by a full run from synthesis, with no
functional ECO on run 021's layout, so no patch script stands for it.

Figures are at ss from the stage logs unless a line says otherwise, and
those that involve the SRAMs are estimates.

Run 022 (commit 25b9814)
------------------------

A clean clone at 25b9814 with an empty build folder, in which ``make all``
built every stage from synthesis to the hand-off views (19:28 to 23:04 on
15 cores with the flow's pinned thread counts). Its sign-off run was
started and stopped before it ended, and its build folder was then lost
with the machine, so run 022 has no sign-off figures. Its sizing stage,
on its own figures, left 3 pins over a slew limit and 1 over a
capacitance limit after the third round, the worst
``u_group_a.u_rotator.u_twiddle_rom._43597_/Y`` at 2.477 ns against
1.494 ns: a driver whose family had a larger drive got no branch buffer,
even where every larger drive had been turned down by the guards.

Commit 86a0360 gives the branch buffers to every driver of a net still over
a limit after the sizing. Run 023 is run 022 again with that change.

Run 023 (commit 86a0360)
------------------------

A clean clone with an empty build folder. ``make all`` started at 03:04 at
25b9814 and the clone was moved to 86a0360 at 03:07, during synthesis;
the two commits differ in ``flow/eco_size.tcl`` alone, which only the
sizing stage reads, so every stage ran at 86a0360's inputs. No stage was
copied from another build.

.. code-block:: text

   synthesis                  84,166 cells (the flow's)
   placement                  setup +0.192 ns (clk_core, ideal clocks), hold +0.123 ns at ff
   global route               overflow 20 (li1 5, met2 5, met3 6, met4 4), setup -0.32 ns, TNS -1.93 ns
                              (03:27); antennas before detailed routing: 1,716, then 765 after one round
   detailed route             03:28 to 04:47, clean after 18 passes (149,550, 85,988, 81,667, 11,638,
                              2,859 ... 0 violations) and one antenna round; 296 nets over the ratio
   first ECO, func            before: setup -1.60 ns, TNS -48.63 ns, hold +0.05 ns; 68 buffers on 302 nets,
                              217 driver buffers, 5 pins left; 312 cells new, resized or moved, wires of
                              342 nets removed; attempt 1 stopped by DRT-1231 at
                              u_group_b.u_peak.peak_mp[13]_reg/RESET_B, attempt 2 (make's retry) routed
                              clean at 05:18
   first ECO, shift           24 hold buffers

Every figure up to here is run 022's, as the pinned thread counts should
make it.

The global route's 20 overflow lie in 13 gcells of one row, y = 869.4 to
876.3 um, at x = 96.6 to 420.9 um: the SRAM pin edge of group B's bank 0
(B0), with vertical capacity 0 to 2 against one net more. Run 021 had 7
in three gcells at the pin edges of banks B0 and A2. Detailed routing
cleared them.

Sizing stage (86a0360)
----------------------

.. code-block:: text

   round 1  before:  setup -0.84 ns, TNS -9.06 ns, hold -0.01 ns; over a limit: slew 59, capacitance 9;
                     above 98%: 142 pins (highest 133.7%)
            pass 1:  25 endpoints, 185 cells tried, 96 changed (+0.077 ns on the old wires)
            drivers: 35 taken, 25 resized; branch buffers: 13 on 11 nets, one of them on a
                     driver with a larger drive in its family (nand2_2 of group A's write crossbar,
                     the case that 86a0360 adds); the others drive from flops, a buf_16 and
                     o21ai_4 cells, the largest of their families (run 022: 12 buffers)
            134 cells resized, 77 moved by legalisation, wires of 311 nets removed, routing clean
   round 2  before:  setup -1.25 ns, TNS -3.99 ns; over a limit: slew 58, capacitance 16;
                     above 98%: 103 pins (highest 128.4%)
            passes:  3 (9, 4 and 5 cells changed; +0.185 ns on the old wires)
            drivers: 20 taken, 10 resized; branch buffers: 10 on 10 nets (9 o21ai_4 cells of
                     group A's write crossbar, each on 0.13 to 0.15 pF of wire, and a flop)
            33 cells resized, 29 moved, wires of 65 nets removed, routing clean
   round 3  before:  setup +0.18 ns, TNS 0, hold -0.01 ns; no pin over a limit;
                     2 pins above 98% (highest 100.23%, within the flow's own extraction)
            drivers: 2 taken, 2 resized; no branch buffer; wires of 4 nets removed, routing clean
   antennas 12 and 0 nets over the ratio in two rounds
   fill, GDS, netlists, abstract, SPEF and Liberty views: to 06:51

Against run 022's sizing (25b9814), whose round 3 started with setup
+0.17 ns and 11 slew and 3 capacitance pins over a limit and ended, on its
own figures, with 3 slew and 1 capacitance pins over, run 023's round 3
starts with none over and ends with no pin above 98% of a limit. The line
"worst slack max -10.36" that round 2's log prints after its branch
buffers is the timer's state after several insertions, as in run 021's
record; round 3's extraction of the routed round-2 database reads
+0.18 ns.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 86a0360 (07:47 to 08:39):

.. code-block:: text

   SIGNOFF FAIL crx (not signed off): 27 passed; failed: slack;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   slack        43 of 45 items passed: hold at ff, func and shift,
                u_interp.radicand[0][74]_reg/SCD -0.0109 ns, u_interp.partial[13]_reg/SCD -0.0096 ns
   figures      setup_slack_ns=0.17887 (func, ss; shift +1.627 ns) hold_slack_ns=-0.010883 (ff)
                power_mw=150.32 (estimate); IR drop 0.040% VDD, 0.041% VSS (ideal supplies on the met5 pins)
                synth_cells=84158; port skew in shift 0.579 ns at ss; clock slew at tt 126 ps
   passed       design, size, structure, equiv, bench, antenna, placement, coverage, grid,
                crossings, macros, parasitics, electrical, corners, power, constrained, clocks,
                sdc, exceptions, gatesim, ir, routing, mutants, rtl, lvs, drc, goals

Both failing endpoints are scan-data inputs of interpolator flops, launched
from ``u_sequencer.frozen_a[0]_reg`` and
``u_group_a.u_readout.read_data[26]_reg``; the same paths fail in the
functional mode, where the sign-off run times the scan-data pins too. The
sizing rounds guard hold in the functional mode only, down to the figure
that they start from (-0.01 ns on their own extraction here) or 0.02 ns,
whichever is lower, so nothing after the first ECO's shift session lifts
such a path. ``record`` wrote the figures to ``runs/signoff.csv``.

Project scripts in the same ``make signoff``:

.. code-block:: text

   clock_report          FAIL  insertion at ss: FE 4.047, GA 4.047, GB 4.011, SL 4.122, ungated 4.043 ns
                               (limit 3.8); skew FE 0.352, GA 0.398, GB 0.303, SL 0.338, ungated
                               0.275 ns (limit 0.5); domain skew 0.473 ns (limit 0.7); gates' clock
                               pins within 1 ps; 94.2% of flops gated; enables met with no exception
   clock_report_shift    PASS
   slew_report ss func   FAIL  31 clk_core pins over 0.5 ns (worst 0.601 ns at trunk_fe_east_2_1/A),
                               8 clk_adc (0.552 ns), no pclk or SRAM input (0.484 ns worst)
   slew_report ss shift  FAIL  41 scan_clk pins over 0.5 ns (0.603 ns worst), no SRAM input
   slew_report ff        PASS  both modes
   four_state            FOUR-STATE PASS
   scan_shift            SCAN PASS, 3,295 bits through 8 chains of 200 to 1,246 flops
   check_floorplan       0 violations
   congestion, pin table, model comparison and their cases: pass

The failing cases (``clock_report_case``, ``enable_exception_case``,
``slew_report_case``, ``four_state_case`` and the rest) fail as they must.
The clock report, both slew reports and the global route's overflow are
listed in ``signoff/pending`` with run 023's figures. On this placement
every skew is within its limit, and group A's north trunk line, which the
global router had detoured to 2,699 um in runs 020 and 021, is no longer
the worst net; the insertion is over its limit in every region, as in every
run since 011.

Hold ECO (commit 2b037b2)
-------------------------

``flow/eco_hold.tcl`` is a stage after the sizing: it extracts the sized
database at ss and ff, repairs hold with the shift mode's constraints at a
margin of 0.03 ns with buffers and delay cells only, legalises the new
cells with every other cell locked (the session stops if an old cell
moved, changed its master or went), routes, and repairs antennas in a
session of its own; fill reads its database. On run 023's sized database
(08:21 to 08:30):

.. code-block:: text

   before        setup +1.67 ns (shift), hold -0.00 ns on the flow's extraction
   repair        9 endpoints under the margin, 9 hold buffers; hold +0.03 ns after (new nets on
                 placement estimates); 0 cells moved
   routing       clean; antennas: 0 nets over the ratio

Run 023b: run 023 with the hold ECO
-----------------------------------

Run 023's build folder, with a second clone at 2b037b2 sharing it: ``make
build/crx/eco_hold.odb`` (08:21 to 08:30, the figures above), then ``make
all`` (08:40 to 08:48: fill, GDS and views again from ``eco_hold.odb``; no
earlier stage ran, since their inputs' content is unchanged), and ``make
signoff SIGNOFF_ARGS=--record`` with the clone moved to eef9bb0, whose
changes since 2b037b2 are documents and ``signoff/pending`` only (08:48 to
09:39):

.. code-block:: text

   SIGNOFF PASS crx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures   setup_slack_ns=0.17885 (func, ss; shift +1.629 ns) hold_slack_ns=0.027038
             (func, ff; shift +0.027 ns) power_mw=150.32 (estimate); IR drop 0.040% VDD,
             0.041% VSS; synth_cells=84158; port skew in shift 0.579 ns at ss;
             clock slew at tt 126 ps

Every check that judges the layout passed, slack among them. ``record``
wrote the figures to ``runs/signoff.csv``. The project's scripts give the
same results as run 023's (the nine buffers are off the clock network):
the clock report fails on insertion (4.011 to 4.122 ns), the slew report at
ss on 31 ``clk_core``, 8 ``clk_adc`` and 41 ``scan_clk`` pins, and the rest
pass (SCAN PASS 3,295 bits, FOUR-STATE PASS, floorplan 0 violations, the
failing cases failing). The layout picture drawn from run 023b's final DEF
is byte for byte run 023's (``runs/final_023.png``) at its scale.

The hold stage's log says "wires of 0 nets removed": after
``repair_timing`` neither net of any new buffer had a wire, so the global
and detailed routing drew both; the sign-off run's routing, LVS and DRC
checks pass on the result.
