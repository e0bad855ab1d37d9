Run 020: ADC pin registers at their pins, branch buffers, and the sizing's cell names
==================================================================================

Run 020 is a clean clone that built every stage from synthesis at commit
c9282f0, whose global placement holds the 64 ADC pin registers two rows
above their pins (9ad18aa). The clone was moved forward while earlier
stages ran, each time before the stage whose files changed had started:
to 78eef05 and 0a1979f during detailed routing (the sizing stage's branch
buffers; the ECO's DRT-1231 retry in ``Makefile`` and
``flow/eco_route.tcl``), and to acbf528 during the first ECO (the sizing
stage's slacks in ns). Those commits change no input of an earlier stage,
so the stages rest on the content of acbf528; ``make route`` and ``make
eco`` ran in the clone, the second one with acbf528's ``Makefile``. Run
020b is a copy of run 020's build through the first ECO in a clone at
989e429, which changes only ``flow/eco_size.tcl`` after acbf528; there
``make all`` ran the sizing stage, fill and the views, and ``make signoff
SIGNOFF_ARGS=--record`` ran after it. Figures are at ss from the stage logs
unless a line says otherwise, and those that involve the SRAMs are
estimates.

Placement to the first ECO
--------------------------

.. code-block:: text

   synthesis to routing   1 h 25 min (21:28 to 22:52)
   global route           overflow 7 (li1 2, met2 1, met3 2, met4 2), setup -0.84 ns, TNS -5.42 ns
                          (run 019: 7, -0.62 ns, -1.86 ns)
   detailed route         clean after 33 passes in 1 h 05 min; 275 nets over the antenna ratio
                          after the stage's check (run 019: 247)
   first ECO, func        before: setup -2.54 ns, TNS -75.55 ns; 181 driver buffers, 3 pins left;
                          272 cells new, resized or moved, wires of 310 nets removed
                          attempt 1 stopped by DRT-1231 at u_sequencer.read_tail_b[2]_reg/RESET_B,
                          attempt 2 routed clean at 23:28
   first ECO, antennas    308, 16 and 2 nets over the ratio in three rounds, 1 after the last
                          routing: net5416 at u_record.tail_data[43]_reg/SCD (met3, side area
                          18,939.52 against 17,901.44)

The nets over the antenna ratio after routing are no longer ADC inputs: runs
017 and 018 ended with one on an ``adc_data`` net each, whose capture flop
stood 965 um from its pin.

Sizing stage at acbf528 (run 020)
---------------------------------

.. code-block:: text

   round 1  before:  setup -0.95 ns, TNS -5.53 ns, hold 0.05 ns, slew 41, capacitance 4
            passes:  24 endpoints, 147 cells tried, 63 changed; 2 endpoints, 36 tried, none changed
            drivers of nets over a limit: 9, resized 9; branch buffers: 3 on 1 net
            (test_mode_buffer491, 0.493 pF of wire to 5 loads)
            after:   setup -0.13 ns, TNS -0.22 ns; 75 cells resized, routing clean
   round 2  before:  setup -0.13 ns, TNS -0.21 ns, slew 93, capacitance 5
            passes:  2 endpoints, 36 cells tried, none changed; 7 drivers resized
   antennas 10, 1 and 1 nets over the ratio in three rounds, none after the last routing

Extracted at ss by the view script and timed with the functional
constraints in a scratch session, run 020's sizing database has setup
-0.13 ns (TNS -0.21 ns) and no pin over a slew or capacitance limit. Its two
endpoints under the margin are sum registers of group B's rotator, whose
paths start at ``output_product[3].factor[2].multiplier_register[13]_reg``.

The sizing never changed a cell of those paths: the timer names a cell of a
generate block or of a register array without the database's escapes
(``u_group_b.u_rotator.output_product[3].factor[2].u_multiplier._6995_``),
and the stage asked the database for that name alone, so that every cell
with a bracket in its name was left as it was. Group B's rotator is such
cells from end to end, and its paths were the worst in run 018 as well
(-0.008 ns). Commit 989e429 looks a cell up by its escaped name first, and
lets round 1 give the launch flop of a path under the margin a larger drive.
A scratch session on run 020's round-2 extraction had put the worst
endpoint at -0.009 ns with its launch flop as ``sdfxtp_2`` in place of
``sdfxtp_1``; round 1 at 989e429 on run 020's ECO database (a scratch copy
stopped after the sizing) changed 73 cells, 3 of them flops, and left setup
at +0.137 ns on its own figures.

The stage's slacks were also read in the wrong unit until acbf528:
``sta::worst_slack_cmd`` returns seconds, so its guards on the worst setup
slack, the total negative slack and hold (each within 1e-4) never turned a
change down, and its log printed every pass's worst slack as 0.000 ns. Run
020's sizing stage is the first with those guards in force.

Sizing stage at 989e429 (run 020b)
----------------------------------

.. code-block:: text

   round 1  passes:  24 endpoints, 147 cells tried, 73 changed, setup +0.137 ns on its figures
            resized flops: u_group_a.stage_last[7]_reg sdfrtp_1 -> sdfrtp_4,
            u_group_b.u_rotator.output_product[3].factor[2].multiplier_register[13]_reg and
            u_replica.lane_rate[6]_reg sdfxtp_1 -> sdfxtp_2
            drivers 9 resized; branch buffers 3 on 1 net; 85 cells resized, 49 moved, wires of
            229 nets removed, routing clean
   round 2  before:  setup +0.06 ns, TNS 0, hold 0.05 ns, slew 140, capacitance 11
            drivers of nets over a limit: 13, resized 13; after: slew 0, capacitance 0
            13 cells resized, routing clean at 01:07
   antennas 11 and 0 nets over the ratio in two rounds

Sign-off of run 020b
--------------------

Fill and views ran in the clone at 989e429. The project's scripts ran there
first by a mistaken ``make -n signoff``, which ran the recipe's commands as
they stand, since each line calls make: the clock report, the slew reports,
the four-state runs, the floorplan check and their failing cases ran in
full, while every step that runs make inside it only printed its commands
(the scan shift's Verilator build, the congestion map, the pin table, the
model comparison and the integration cases). Those were then run on their
own (``scripts/scan_shift.sh`` and ``make`` of each target), and ``signoff
run signoff/crx.toml -j 8 --record`` ran once in the clone at f5c8a3b, which
changes only ``signoff/pending`` and documents after 989e429
(``runs/signoff.csv``):

.. code-block:: text

   clock_report       FAIL: FE insertion 4.033 ns; GA skew 0.655 ns; GA insertion 4.240 ns;
                      GB 3.924; SL 3.891; ungated 4.032 ns
   clock_report_shift PASS
   slew_report ss     FAIL: clk_core 43, clk_adc 12 over 0.500 ns, no SRAM input (shift: scan_clk 57)
   slew_report ff     PASS (func and shift)
   four_state         FOUR-STATE PASS
   scan_shift         SCAN PASS 3291 bits through 8 chains of 200..1243 flops
   check_floorplan    0 violations, utilization 46.12%
   failing cases      each fails as it should (tight clock and slew limits, an enable
                      exception, a bad four-state bench); the clock table, congestion,
                      pin table, model and integration targets end with status 0
   signoff run        SIGNOFF OPEN crx (not signed off): 27 passed; open: electrical

Slack, antenna, clocks, DRC, LVS, routing, power (150.32 mW), IR drop and
the rest pass; the worst setup slack over both modes and every corner is
+0.030 ns and the worst hold slack +0.041 ns. The open item, listed in
``signoff/pending``:

.. code-block:: text

   electrical  slew ss (func and shift): 11 pins over; worst u_group_a.u_write_crossbar._24455_/A
               1.535 ns (at most 1.5), all on the net of _23718_, a buf_1 with 248 um of wire
               to 10 loads; capacitance ss: _23718_/X 83.68 fF (at most 81.49); tt and ff: none

Against run 018: setup -0.008 to +0.030 ns, the antenna net gone, slew
and capacitance misses 66 and 13 to 11 and 1 on one net. The clock trunk
is worse: run 020's tree, built on the new placement, has group A's north
line 2 at 2,699 um of wire for 1,118 um between its buffers (0.814 ns of
slew at ``trunk_ga_north_2_2/A``), group A's latest sinks at 4.240 ns and
its skew at 0.655 ns, over 0.5 ns; run 018's tree had every skew within its
limit. The layout picture is ``runs/final_020b.png``.

A third sizing round
--------------------

The open net came over its limits in the routing of the sizing stage's
second round, after that round had judged the drivers on the wires before
it. Trial ``tr4`` ran a third round and the antenna step at commit 6ca81d7
on run 020b's round-2 database: the round resized ``_23718_`` from
``buf_1`` to ``buf_16`` (11 slew and 1 capacitance pins before, none
after), routed its 2 nets clean, and the antenna rounds went from 11 nets to
none. Extracted at ss and timed with the functional constraints in a
scratch session: setup +0.06 ns, no pin over a slew or capacitance limit.
Run 020c takes run 020's build through the first ECO into a clone at
6ca81d7 and runs the three-round sizing stage, fill and views.

Run 020c
--------

Run 020c took run 020's build through the first ECO into a clone at
6ca81d7 and ran ``make all`` there: the sizing stage's three rounds, fill
and views. Its rounds 1 and 2 repeated run 020b's figures exactly (73
cells changed in round 1's pass, 85 resized, the same flops), and round 3
repeated trial ``tr4``: ``_23718_`` from ``buf_1`` to ``buf_16``, routing
clean at 02:57; the antenna rounds went from 11 nets to none. Scratch
sessions on its hand-off SPEF with the flow's libraries found no pin over a
slew or capacitance limit at ss, tt or ff, setup +0.06 ns at ss and hold
+0.049 ns at ff in both modes, so the electrical row came out of
``signoff/pending`` (ce30985) and ``make signoff SIGNOFF_ARGS=--record``
ran in the clone at ce30985 (documents and pending only after 6ca81d7).

.. code-block:: text

   clock_report       FAIL: FE insertion 4.033 ns; GA skew 0.655 ns; GA insertion 4.240 ns;
                      GB 3.924; SL 3.891; ungated 4.032 ns (as run 020b)
   clock_report_shift PASS
   slew_report ss     FAIL: clk_core 43, clk_adc 12 over 0.500 ns, no SRAM input (shift: scan_clk 57)
   slew_report ff     PASS (func and shift)
   four_state         FOUR-STATE PASS
   scan_shift         SCAN PASS 3291 bits through 8 chains of 200..1243 flops
   check_floorplan    0 violations, utilization 46.12%
   failing cases      each fails as it should; the clock table, congestion, pin table,
                      model and integration targets pass
   signoff run        SIGNOFF FAIL crx (not signed off): 27 passed; failed: electrical

Slack (+0.030 ns setup, +0.041 ns hold worst), antenna, clocks, DRC, LVS,
routing, power (150.32 mW) and the rest pass. Electrical fails on one pin
that no row of ``signoff/pending`` lists:

.. code-block:: text

   electrical  capacitance ss (func and shift): 1 pin over;
               u_group_b.u_rotator.u_twiddle_rom._20189_/Y 50.46 fF (at most 50.36)
               slew: none at any corner; capacitance at tt and ff: none

The pin is a ``nor2_1`` driving 174 um of wire to three loads, 0.10 fF
(0.2%) over its limit. The sizing rounds and the scratch session before
sign-off, both on the flow's extraction with the flow's libraries, put it
under the limit; the sign-off command's figure for the same pin is
0.10 fF higher. The sizing judges each net against the exact limit, so a
net that ends within a fraction of a femtofarad of it can fall either side
of a second reading. The rounds need a small margin under the capacitance
and slew limits; none is in the flow yet.
The row for this pin is in ``signoff/pending`` after the run (e2983ff), and
``signoff run signoff/crx.toml -j 8 --record`` ran once more on the same
database in the clone at e2983ff (04:08 to 04:32): SIGNOFF OPEN crx (not
signed off), 27 passed, open: electrical, with the same figures in
``runs/signoff.csv``. The layout picture is ``runs/final_020c.png``.
