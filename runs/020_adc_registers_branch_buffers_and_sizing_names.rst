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
