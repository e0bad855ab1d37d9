Run 021: a clean build of one commit, with the sizing's limit margin
=====================================================================

Run 021 is a clean clone at commit 24910cf with an empty build folder, in
which ``make all`` built every stage from synthesis to the hand-off views
(05:00 to 08:16, on 15 cores with the flow's pinned thread counts). No
stage was copied or reused from another build, and the clone stayed at
24910cf until the views were written. A sign-off run limited to slack,
electrical, antenna and clocks then read the final layout, the pending
file's electrical row was taken out (0e8f078, which changes
``signoff/pending`` alone), the clone was moved to 0e8f078, and ``make
signoff SIGNOFF_ARGS=--record`` ran there; no stage's inputs differ
between the two commits, so make rebuilt nothing. Figures are at ss from
the stage logs unless a line says otherwise, and those that involve the
SRAMs are estimates.

Pins a hair over a limit, and the sizing's margin (commit 24910cf)
------------------------------------------------------------------

Run 020c's sign-off run failed electrical on one pin,
``u_group_b.u_rotator.u_twiddle_rom._20189_/Y`` (``nor2_1``), at 50.46 fF
against 50.36 fF at ss, which the flow's own sessions had put under its
limit. A scratch session on run 020c's final database with its hand-off
SPEF at ss and the flow's libraries reads the same capacitance, 50.4617 fF,
so the two extractions agree on it. The timer disagrees with itself:

.. code-block:: text

   sta::max_capacitance_violation_count                  0
   report_check_types -max_capacitance -violators        (no pin)
   report_check_types -max_capacitance (worst pin)       _20189_/Y  limit 50.364  cap 50.462  -0.098 fF (VIOLATED)
   report_check_types -max_capacitance -max_count 30     _20189_/Y                             -0.098 fF (VIOLATED)
                                                         u_group_b.u_peak.peak_m0[15]_reg/Q     -0.094 fF (VIOLATED)
   sta::max_capacitance_check_slack                      -9.77e-5 pF

The violator list and the violation counts leave out pins whose slack is a
hair below zero (0.2% of the limit here), while the worst-pin list, sorted
by slack, marks them VIOLATED, and the sign-off run reads that list. The
sizing rounds took their nets from the violator list and judged each change
by the counts, so neither pin was ever seen. The same worst-pin list, read
to 3,000 entries, puts 98 pins (22 capacitance, 76 slew, on 25 nets) above
98% of their limits on run 020c's final layout.

From commit 24910cf each sizing round reads the worst-pin lists for slew
and capacitance, sorted by slack and without the violator filter (read
again twice as long while a list is full and still over the share at its
end), and takes the driver of every net with a pin above 98% of its limit.
A larger drive is kept when it leaves fewer pins over a limit in the
design, or as many with the net's highest share of a limit (slew or
capacitance, over all its pins) 2% lower, under the same setup, TNS and
hold guards as before. A line of those lists that the stage does not
understand stops it. The first ECO (``flow/eco.tcl``) still takes its
nets from the violator list; the sizing rounds after it read the full
lists.

Trial tm1, before the run: round 3 at 24910cf on run 020c's round-2
database and its round-3 extraction (the same inputs as run 020c's own
round 3), then the antenna session, extraction at ss by the view script
and timing with the functional constraints in a scratch session:

.. code-block:: text

                                   run 020c round 3 (6ca81d7)   trial tm1 (24910cf)
   drivers taken                   1 (violator list)            26 (above 98%)
   drivers resized                 1                            19
   branch buffers                  0                            7 (flops' Q nets, 2 to 4 loads each)
   routing                         clean                        clean, 72 nets rerouted
   antennas after the last round   0                            0
   setup at ss                     +0.030 ns (sign-off)         +0.07 ns (own extraction)
   pins above 98% of a limit       98                           5 (highest 99.54%, a slew of 1.4908 ns)
   pins over a limit               2 (worst-pin list)           0

Each sizing session's log prints a worst setup slack after its branch
buffers that no path has: -5.99 ns in trial tm1 and -10.70 ns (TNS
-5,909 ns) in run 021's round 1, while every path end that
``find_timing_paths`` gives in the same session, sorted by slack, is at
+0.058 ns or more in tm1, and a session that asks for the worst slack after
each insertion reads +0.058 ns throughout. The routed, extracted databases
have +0.07 ns (tm1) and -0.78 ns (run 021's round 1, real, see below), so
the figure is the timer's state after several insertions. Nothing after
that point in the session uses it; the line is misleading and stays until
the report is taken from the path ends.

Synthesis to the first ECO
--------------------------

.. code-block:: text

   synthesis to global route  05:00 to 05:18 (synthesis 65 s)
   global route               overflow 7 (li1 2, met2 1, met3 2, met4 2), setup -0.84 ns, TNS -5.42 ns
   detailed route             clean in 54 min, every pass's violation count equal to run 020's
   first ECO, func            before: setup -2.54 ns, TNS -75.55 ns; 181 driver buffers, 3 pins left;
                              272 cells new, resized or moved, wires of 310 nets removed;
                              attempt 1 stopped by DRT-1231 at u_sequencer.read_tail_b[2]_reg/RESET_B,
                              attempt 2 (make's retry) routed clean at 06:39
   first ECO, antennas        308, 16 and 2 nets over the ratio in three rounds, 1 after the last routing

Up to here the run repeats run 020 exactly, as the pinned thread counts
should make it: the same overflow, slack, routing passes, DRT-1231 pin and
antenna counts.

Sizing stage (24910cf)
----------------------

.. code-block:: text

   round 1  before:  setup -0.95 ns, TNS -5.53 ns, hold 0.05 ns; over a limit: slew 41, capacitance 4;
                     above 98%: 148 pins (highest 153%)
            pass 1:  24 endpoints, 147 cells tried, 73 changed (+0.137 ns on the old wires)
            drivers: 36 taken, 29 resized; branch buffers: 10 on 8 nets
            112 cells resized, 72 moved by legalisation, wires of 299 nets removed, routing clean
   round 2  before:  setup -0.78 ns, TNS -4.80 ns; over a limit: slew 117, capacitance 8;
                     above 98%: 151 pins (highest 224%)
            pass 1:  17 endpoints, 83 cells tried, 39 changed (+0.050 ns on the old wires)
            drivers: 10 taken, 9 resized; branch buffers: 1
            49 cells resized, 36 moved, wires of 126 nets removed, routing clean
   round 3  before:  setup +0.05 ns, TNS 0; no pin over a limit; 3 pins above 98% (highest 98.4%)
            drivers: 2 taken, 2 resized; wires of 7 nets removed, routing clean
   antennas 16 and 0 nets over the ratio in two rounds
   fill, GDS, netlists, abstract, SPEF and Liberty views: 07:57 to 08:16

Round 1's routing of 299 nets took group A's twiddle ROM and write
crossbar over their limits again (``u_group_a.u_rotator.u_twiddle_rom._43719_/Y``
at 193 fF against 86 fF, 3.27 ns of slew on its loads; the crossbar's
``_23796_`` at 136 fF against 82 fF), as in runs 017 and 018: a change
judged on its old wire gets a new, longer wire once routed in that crowded
area. Round 2 took those nets back under, and round 3 found 3 pins above
98% and none over. Run 020's sizing stage (acbf528) had ended at -0.13 ns
and run 020c's (6ca81d7) at +0.030 ns with one pin over a limit.

Sign-off
--------

``signoff run signoff/crx.toml --only slack,electrical,antenna,clocks`` on
the final layout at 24910cf (08:22 to 08:27):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row crx:electrical: remove the row
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=0.025942 hold_slack_ns=0.039168

``make signoff SIGNOFF_ARGS=--record`` at 0e8f078 (from 08:29):

.. code-block:: text

   SIGNOFF PASS crx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.025942 (func, ss) hold_slack_ns=0.039168 (func, ff)
            shift: setup +1.999 ns (ss), hold +0.039 ns (ff); power_mw=150.35 (estimate)
            ir_drop_pct=0.041 (ideal supplies on the met5 pins); drc_violations=0; router_violations=0
            synth_cells=84061; placed_cells=97204; utilisation_pct=51.18 (sign-off's definition)

Every check that judges the layout passed: antenna, electrical (no pin over
a slew or capacitance limit in either mode at any corner), slack, clocks,
routing, DRC (density not checked; the SRAMs are black boxes), LVS,
placement, macros, grid, IR, power, and the function and logic checks.
``lock`` is not applicable in the clone, which has no locked files to
compare against; ``record`` wrote the figures to ``runs/signoff.csv``
(committed at df9bd51). The run took 08:29 to 09:09, 23 minutes of it in
the DRC deck.

Project scripts in the same ``make signoff``:

.. code-block:: text

   clock_report          FAIL  insertion at ss: FE 4.037, GA 4.241, GB 3.924, SL 3.885, ungated 4.029 ns
                               (limit 3.8); skew GA 0.655 ns (limit 0.5), FE 0.401, GB 0.272, SL 0.090 ns;
                               domain skew 0.655 ns (limit 0.7); gates' clock pins within 1 ps
   clock_report_shift    PASS
   slew_report ss func   FAIL  43 clk_core pins over 0.5 ns (worst 0.815 ns at trunk_ga_north_2_2/A),
                               12 clk_adc (0.546 ns), no pclk or SRAM input (0.484 ns worst)
   slew_report ss shift  FAIL  57 scan_clk pins over 0.5 ns (0.815 ns worst), no SRAM input
   slew_report ff        PASS  both modes
   four_state            FOUR-STATE PASS
   scan_shift            SCAN PASS, 3,291 bits through 8 chains of 200 to 1,243 flops
   check_floorplan       0 violations
   congestion, pin table, model comparison and their cases: pass

The release run, ``signoff run signoff/crx.toml --release`` once on the
same database at df9bd51 (release 1.1), gives SIGNOFF PASS with 29 checks,
the record among them (``runs/release_1.1.rst``).

``make signoff`` therefore ends with "failed: clock_report
slew_report_ss_func slew_report_ss_shift" (status 2); each is listed in
``signoff/pending`` with run 021's figures.

The failing cases (``clock_report_case``, ``enable_exception_case``,
``slew_report_case``, ``four_state_case`` and the rest) fail as they must.

Clock trunk: group A's north line
---------------------------------

Run 021's tree and routing are run 020's, and group A's skew and the
clock slew misses come from one net: ``trunk_ga_north_2_1`` (``buf_16`` at
x = 824 um, y = 1,703 um) drives ``trunk_ga_north_2_2`` 1,118 um east on the
north band above group A's banks, and its route runs 2,699 um (1,316 um on
met3, 1,357 um on met4). It drops in the channel between banks A0 and A1
(x = 893 to 920 um) to the band between the bank rows (y = 1,021 to
1,136 um), runs east there and climbs again in the channel between A2 and
A3 (x = 2,045 to 2,051 um), which leaves 0.815 ns of slew at the
receiving buffer. The router detoured the net during its overflow
iterations: in the global route's met3 demand along the straight path
(x = 824 to 1,942 um), the gcell rows at y = 1,683.6 and 1,690.5 um have
6 and 7 gcells at or over their capacity and those at 1,697.4 to
1,711.2 um one or two each, while the net's spacing rule asks for a free
track on each side. Run 018's line, on another placement, had 919 um.
Routing the trunk nets before the signals, or keeping the north band's
met3 free for them, is the remedy; neither has been tried.
