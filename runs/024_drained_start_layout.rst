Run 024: layout of the drained receiver start
=============================================

The RTL changed at commit 0d0ecce: the sequencer starts the receiver only
once a stopped run has drained, that is, when no symbol is timed, the front
end's tail has run out, both groups are idle with no report waiting, and
the interpolator and the loop are idle. The reasons are two bench tests
that fail on the RTL of 283f45a and pass on 0d0ecce, both reached from the
``reset_adc`` run (``doc/verification.rst``, Quick restarts):

.. code-block:: text

   restart_early case 1  N = 256 to 64, RUN cleared in the first cycles of a guard and set again at once:
                         the first record after the start has sequence number 0, and the stopped
                         frame's record never leaves (got seq 0, expected seq 2 with setting 384, 166)
   restart_early case 2  the same, RUN cleared 40 cycles into the guard
   restart_cut case 1    N = 256, RUN cleared 65 cycles before a down-chirp ends and set again at once:
                         the cut frame's record never forms (got seq 0 restart 0 hold 0, expected
                         seq 2 restart 1 hold 1)
   restart_cut case 2    the same at N = 64

At 283f45a the new frame 0's up-chirp result at N = 64 reached the loop
before the stopped frame's down-chirp result and paired with it, and a
start while a cut symbol's last points were still in the front end cleared
their tags, so that group B never saw its last point. The change is laid
out by a full run from synthesis, with no functional ECO on run 023b's
layout, so no patch script stands for it.

Figures are at ss from the stage logs unless a line says otherwise, and
those that involve the SRAMs are estimates.

Run 024 (commit 0d0ecce)
------------------------

A clean clone at 0d0ecce with an empty build folder, in which ``make all``
built every stage from synthesis to the hand-off views (15:19 to 20:19 on
15 cores with the flow's pinned thread counts). No stage was copied from
another build.

.. code-block:: text

   synthesis                  84,160 cells (the flow's; run 023: 84,166)
   placement                  setup +0.237 ns (clk_core, ideal clocks), hold +0.121 ns at ff
   after the tree             setup +0.11 ns, hold +0.05 ns (run 023: +0.52 ns)
   global route               overflow 12 (li1 3, met2 4, met3 2, met4 3), setup -0.59 ns, hold -0.17 ns
                              (15:47); the router dropped the non-default rule of trunk_ga_north_1_1_out;
                              antennas before detailed routing: 1,584, then 748 after one round
   detailed route             15:48 to 17:55, clean after 36 passes (144,568, 84,859, 80,114, 10,616,
                              3,247 ... 44 for five passes, 22 for four, 9, 3, 0 violations)
   first ECO, func            before: setup -0.94 ns, TNS -11.17 ns, hold +0.05 ns; 59 buffers on 251
                              nets, 181 driver buffers, 7 pins left; 250 cells new, resized or moved,
                              wires of 260 nets removed; routed clean at 18:19 on the first attempt
   first ECO, shift           9 hold buffers
   antennas                   303, 10 and 2 nets over the ratio in three rounds, 1 after the last
                              round's routing

Detailed routing took 127 minutes against run 023's 79, most of them in
passes that kept 44 and then 22 violations.

Sizing stage
------------

.. code-block:: text

   round 1  before:  setup -0.19 ns, TNS -0.49 ns, hold +0.02 ns; over a limit: slew 58, capacitance 7;
                     above 98%: 179 pins (highest 181.4%)
            pass 1:  6 endpoints under 0.05 ns, 124 cells tried, 61 changed (+0.094 ns on the old wires)
            drivers: 41 taken, 30 resized; branch buffers: 17 on 15 nets
            108 cells resized, 76 moved by legalisation, wires of 272 nets removed, routing clean
   round 2  before:  setup -0.00 ns, hold +0.02 ns; over a limit: slew 77, capacitance 9;
                     above 98%: 107 pins (highest 165.3%)
            pass 1:  1 endpoint under 0.05 ns, 13 cells tried, 5 changed (+0.088 ns on the old wires)
            drivers: 12 taken, 9 resized; branch buffers: 4 on 4 nets
            18 cells resized, 15 moved, wires of 38 nets removed, routing clean
   round 3  before:  setup +0.09 ns, TNS 0, hold +0.02 ns; over a limit: slew 32, capacitance 4;
                     above 98%: 43 pins (highest 113.4%)
            drivers: 6 taken, 4 resized; branch buffers: 2 on 2 nets
            6 cells resized, 5 moved, wires of 12 nets removed, routing clean; its log prints
            4 slew and 2 capacitance pins over on placement estimates of the new nets
   antennas 10, 2 and 3 nets over the ratio in three rounds, 0 after the last round's routing

Hold ECO
--------

.. code-block:: text

   before        setup +1.66 ns (shift), hold +0.02 ns on the flow's extraction
   repair        2 hold buffers; hold +0.04 ns after (new nets on placement estimates); 0 cells moved
   routing       clean at 20:12; antennas: 0 nets over the ratio
   fill, GDS, netlists, abstract, SPEF and Liberty views: to 20:19

Against run 023, this run needed fewer repairs at every stage (first ECO
setup -0.94 against -1.60 ns, sizing round 1 -0.19 against -0.84 ns, 2 hold
buffers against 9), but its detailed routing was slower. The sizing rounds
count pins over a limit on the flow's own extraction, which does not match
the sign-off extraction pin for pin; the sign-off ``electrical`` check below
is the judge.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` with the clone moved to 6dc9581,
whose changes since 0d0ecce are the bench, documents and the README, which
no stage reads (20:26 to 21:21):

.. code-block:: text

   SIGNOFF PASS crx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures   setup_slack_ns=0.087708 (func, ss; shift +1.611 ns) hold_slack_ns=0.033038
             (ff, both modes) power_mw=149.02 (estimate); IR drop 0.041%; synth_cells=84152;
             port skew in shift 0.588 ns at ss; clock slew at tt 123 ps; drc_violations=0
   bench     18 of 18, 20.2 s of simulation; coverage 99.5% lines, 98.6% branches
   mutants   28 of 30 and 18 of 20 caught (survivors 17, 27, 107, 109)
   rtl       137 of 25,580 compare points rest on 20,000 random cycles, 0 differences

``record`` wrote the figures to ``runs/signoff.csv``.

Project scripts in the same ``make signoff``:

.. code-block:: text

   clock_report          FAIL  insertion at ss: FE 3.959, GA 4.077, GB 3.989, SL 3.893, ungated 3.941 ns
                               (limit 3.8); skew FE 0.306, GA 0.505, GB 0.349, SL 0.109, ungated
                               0.184 ns (limit 0.5); domain skew 0.505 ns (limit 0.7); gates' clock
                               pins within 1 ps; 94.2% of flops gated; enables met with no exception
   clock_report_shift    PASS
   slew_report ss func   FAIL  1 clk_core pin over 0.5 ns (0.503 ns at trunk_sl_middle_1_1/A),
                               9 clk_adc (0.522 ns at the ADC tree's leaf buffers), no pclk or SRAM input
   slew_report ss shift  FAIL  11 scan_clk pins over 0.5 ns (0.549 ns at wire5354/A), no SRAM input
   slew_report ff        PASS  both modes
   four_state            FOUR-STATE PASS
   scan_shift            SCAN PASS, 3,295 bits through 8 chains of 200 to 1,246 flops
   check_floorplan       0 violations
   congestion, pin table, model comparison and their cases: pass

The failing cases fail as they must. Against run 023b the slew report has
far fewer pins over its limit (31, 8 and 41 there), and the insertion is
lower in every region, but group A's skew is now 0.005 ns over its limit:
its latest sink arrives at 4.077 ns against an earliest of 3.572 ns. The
global router dropped the non-default rule of one of group A's north trunk
nets, ``trunk_ga_north_1_1_out``, to reduce congestion, which is a likely
cause; it was not traced further. The clock report, both slew reports and
the global route's overflow are listed in ``signoff/pending`` with run
024's figures.

Not done
--------

No functional or timing ECO was tried for the clock items. The clock table
in the clock trunk document was regenerated from this run's clock report
(``make clock-table``). The pin tables and the model comparison in the
integration notes are still run 017's. No release run (``--release``) was
made on run 024.
