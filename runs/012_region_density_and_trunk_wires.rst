Run 012: placement density in the engine regions, and the trunk's routed delay
==============================================================================

Run 012 is a set of trials on run 011's databases, each in a folder of its
own with a copy of the flow. It looks for the cause of the 287 overflow
that run 011's global route left, and for the 0.4 to 0.5 ns that routing adds
to the trunk's balanced insertion. Each placement trial ran the flow's own
stages from global placement to global routing (about 15 minutes at 4
threads), with the change made by a short hook in the copy. Figures are at
ss from the stage logs; those that involve the SRAMs are estimates.

Congestion map
--------------

``scripts/congestion_map.tcl`` counts, for every gcell, the nets whose
global-route guides cross it on met1 and met3 against the layer's tracks,
and ``scripts/congestion_picture.py`` draws the met3 map (``make
congestion``). On run 011's global route the densest met3 gcells are those
of group A's twiddle ROM, below bank A0, and there is a second patch at
group B's ROM south of bank B0:

.. image:: congestion_011.png
   :width: 100%

Guides overstate demand where a net only turns in a gcell, so the map shows
502 gcells at or over their tracks where the router counts 287 overflow.

Placement density in the engine regions
---------------------------------------

The global placer raised the target density of both engine regions from
0.5 to 0.6:

.. code-block:: text

   [INFO GPL-0015] Region area:                813801.594 um^2
   [INFO GPL-0017] Fixed instances area:       374987.142 um^2
   [INFO GPL-0019] Utilization:                    59.086 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6000.

The region's fixed area is the same 375,000 um2 for both regions, and it
is the area of every placement blockage of the block: the PLL keep-out and
the soft blockages over the channels between the SRAMs. As gpl's source reads
(``PlacerBase::init``), the placer counts every blockage against each
region's free area, wherever it lies, but only the region's own fixed
cells, so the band's true utilization is about
32% and the placer treated it as 59%. Group A's twiddle ROM, 1,123 cells
of two-input gates, sits in the band against bank A0's south edge at that
density. Group B's ROM, the same logic in the other region, has more room
around it and routes.

Placement trials
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Trial
     - ROM A spread (cell area over its 10 to 90% box)
     - Overflow
     - met3
     - Setup at global route (ns)
   * - Run 011 as built
     - 0.36
     - 287
     - 280
     - -1.50
   * - Both regions widened east until the placer's own utilization is 0.49 (band to x = 2,244 um, group B's engine to 1,794 um)
     - 0.27
     - 36,621
     - 5,174
     - \-
   * - The same with routability-driven placement
     - 0.11
     - 25,006
     - 3,174
     - \-
   * - The band alone widened to x = 2,218 um (target 0.5 kept there, 0.6 in group B's engine)
     - 0.25
     - 17,890
     - 1,631
     - \-
   * - Group A's ROM cells on their drive-4 or drive-2 footprints during global placement, then back
     - 0.19
     - 237
     - 216
     - -5.49
   * - A 25% partial blockage over the ROM during global placement
     - 0.36 (the ROM moved east whole)
     - not routed
     - \-
     - \-
   * - The channel blockages as empty regions, or as fixed placeholder cells
     - \-
     - placer diverged (GPL-0304, GPL-0305)
     - \-
     - \-

Widening a region takes its area from the top level, whose cells then
spread over the east column and the channels' surroundings: the total
wire demand rose from 753,000 to over 1,000,000 tracks and the lower
layers overflowed as well. Inflating the ROM's cells spread it as much as
group B's, and the met3 overflow fell by a quarter, but the rotator's
multiplier paths stretched with it (-3.18 ns on a twiddle product at the
global route). The densest gcells then moved to group A's write crossbar
along bank A1's south edge (x = 1,090 to 1,170 um), whose nets feed row A's
write ports, and to group B's ROM. The global placer ignores per-cell
padding (``set_placement_padding -instances`` changed nothing), and an
empty region or a dense field of fixed cells stops it. None of the trials
reaches zero overflow, so the flow keeps run 011's placement and its
overflow limit of 300, and the item stays in the pending list.

Trunk delay after routing
-------------------------

The tree stage's balance brings every tap to about 3.56 ns on placement
parasitics, while run 011's routed and extracted layout has the latest
sink at 4.06 ns. The worst path is line ``fe_east_1`` to
``u_replica.loop_sample[52]_reg``, estimate against extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Stage
     - Delay (ns)
     - Input slew (ns)
     - Net capacitance (fF)
     - Length, HPWL against routed (um)
   * - Scan mux and regional gate
     - 0.895 / 0.910
     - 0.048 / 0.045
     - 36 / 38
     - 63 / 79
   * - Line buffer
     - 0.553 / 0.656
     - 0.195 / 0.198
     - 219 / 308
     - 1,363 / 1,479
   * - First repeater
     - 0.623 / 0.775
     - 0.349 / 0.492
     - 229 / 298
     - 1,377 / 1,373
   * - Second repeater (tap net, five taps)
     - 0.636 / 0.767
     - 0.360 / 0.480
     - 217 / 306
     - 1,122 / 1,366
   * - Tree root and leaf buffers
     - 0.843 / 0.935
     - 0.389 / 0.481
     - 172 / 203
     - 430 / 675
   * - Sink
     - arrival 3.573 / 4.060
     -
     -
     -

Of the 0.49 ns, 0.39 ns lies in the three trunk stages. The trunk routes
as planned (64.6% met3, 32.5% met4, 2.8% met1 and met2 at pin stacks, no
li1) and only 7% longer than its HPWL, so neither layers nor detours
explain it. The wire capacitance does. Extraction gives the trunk 0.220
fF/um on met3 and 0.184 on met4, 44% of it coupling, since the lines of a
region run bundled along their lane. The placement estimate timed these
nets with the signal wire (0.164 fF/um on met3, and met2 for vertical runs),
the one that ``prepare_timing`` sets for a free track on each side, and not
with the clock setting: a change of ``set_wire_rc -clock`` moved the latest
sink by 0.1 ns, the same change of ``-signal`` by 1.8 ns. With the extracted
per-layer values the estimate lands within 0.01 to 0.1 ns of the routed
latency in every region (FE 3.998 against 4.060, GA 3.885 against 3.887, GB
3.866 against 3.961, SL 3.837 against 3.880). The extracted layout also has
182 clock pins over the 0.5 ns clock slew limit (worst 0.653 ns), 78 of
them antenna diodes on 31 trunk nets, where the estimate had none.

So the balance has aimed at a latency that the trunk cannot reach once
routed, and the trunk as built is about 4.0 to 4.1 ns at the front end's
east lines. The fix to the estimate is in ``flow/cts.tcl``: the balance
times every wire with met3's and met4's capacitance at one track's spacing
(0.239 and 0.191 fF/um from the kit's max rules), and the stages after it
go back to the flow's estimate. On run 011's placement its goal is 4.132 ns
against 3.561 ns before, with 164 delay cells in seven rounds against 148
in eight. The stages after it gain from it too:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Balance on the flow's estimate (run 011)
     - Balance on the lanes' capacitance
   * - Balance goal
     - 3.561 ns
     - 4.132 ns
   * - Setup after the tree, placement parasitics
     - +0.13 ns
     - +0.16 ns
   * - Global route overflow (met3)
     - 287 (280)
     - 279 (268)
   * - Setup and TNS at global route
     - -1.50 ns, -3.27 ns
     - -0.62 ns, -1.93 ns
   * - Hold at global route
     - +0.05 ns
     - +0.04 ns

The balance and the routed figures should then agree, but the change does
not bring the insertion under 3.8 ns. The front end's lines are long
because the placer put the front end itself in the east: 1,660 of the
1,916 clock pins behind ``u_gate_fe`` lie east of x = 2,000 um on the tree
stage's database (the replica's 823, the decimator's 414 and the mixer's
291), while the ADC pins are on the south edge between x = 517 and 1,037 um
and group B's engine region takes the south band up to x = 1,620 um.
Candidates that do, not tried yet:
double spacing for the trunk on the lanes (coupling per side about a third
lower, an estimated 0.15 to 0.2 ns at the latest sink), repeaters every
1.2 to 1.4 mm for the clock slew limit, and shorter front-end lines by
keeping the front end's registers out of the east column.

Trunk spacing through global routing
------------------------------------

Global routing of the same tree-stage database with the trunk's 242 nets on
a spacing-only rule (``trunk_space``: minimum width, 0.6 um spacing on met3
and met4) in place of no rule:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - No rule on the trunk
     - ``trunk_space`` on the trunk
   * - Overflow (met3)
     - 279 (268)
     - 10 (4)
   * - Nets whose rule the router relaxed
     - \-
     - 1 (``trunk_ga_north_2_1_out``)
   * - Global route time
     - 4 minutes
     - 9.5 minutes
   * - Setup, TNS, hold at global route
     - -0.62 ns, -1.93 ns, +0.04 ns
     - -0.62 ns, -2.40 ns, -0.23 ns

The router ran its 50 extra iterations, relaxed the rule on one net and ran
another round, which ended at 10. Whether the gain comes from the rule or
from that second round was not separated. The flow now keeps ``trunk_space``
through routing, with an overflow limit of 50.

Repair on the global routes
---------------------------

The ECO of run 011 found 940 slew and 733 capacitance violations (within a
20% margin) on the extracted layout and put in 616 buffers, whose routing
was still converging after 1.5 hours (46,425 violations in the first pass,
13,450 after the fourth). One trial repaired on the global routes instead,
with their parasitics written as SPEF and read back, so that only the nets
that the repair creates are timed on placement estimates, then routed every
net again:

.. code-block:: text

   [INFO RSZ-0034] Found 175 slew violations.
   [INFO RSZ-0036] Found 111 capacitance violations.
   [INFO RSZ-0038] Inserted 104 buffers in 130 nets.
   trial: second global route overflow: 310

The second global route took 5.5 minutes but left more overflow (310
against 279), and setup and hold on its parasitics were worse (-0.97 and
-0.61 ns against -0.62 and +0.04 ns), so the step was dropped. The global
routes see a sixth of the misses that extraction finds. Their wires carry
the same per-layer capacitance as the placement estimate, a free track on
each side, so the difference is coupling to neighbours on adjacent tracks
rather than the routes' length.

ECO margin
----------

The ECO's repair of run 011's routed database, repeated without its 20%
margin on slew and capacitance and without the routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Margin 20%
     - At the limits
   * - Nets found over (slew, capacitance)
     - 940, 733
     - 227, 206
   * - Buffers inserted, cells resized, nets repaired
     - 616, 167, 807
     - 61, 8, 231

Every routed net has its extracted parasitics in the ECO, so the margin
only made it buffer nets between 80 and 100% of their limit, and each buffer
is a cell dropped into finished routing. The routing of run 011's ECO had
60,224 violations after its first pass and 10,315 after seven iterations,
2 h 20 min in, when it was stopped. The ECO now repairs at the limits.

Not run
-------

No trial went past global routing, so none has extracted timing of its own.
The trunk figures rest on run 011's one routed layout and the ss corner.
