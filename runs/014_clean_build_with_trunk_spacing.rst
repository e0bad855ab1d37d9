Run 014: a clean build with the lanes' balance and the trunk's spacing rule
===========================================================================

Run 014 builds the flow with run 012's two changes from a clean clone, by
``make``: the trunk balance times its wires with the lanes' capacitance, and
the trunk keeps a spacing-only rule through routing. The stages up to the
tree were built at commit e7f4761, whose global-route script had a broken
edit (it loaded the libraries twice and stopped with STA-0482), and global
routing and detailed routing at 52c3c12, which changes only that script.
The ECO stage ran at 6ebca74 (repair at the constraints' limits) and again
at b95278a (a global route of every net after the functional session's
edits), which change only ``flow/eco.tcl``. No later commit changes an
earlier stage's inputs, so every stage rests on the content of the commit
named for it. Figures are at ss from the stage logs, and those that involve
the SRAMs are estimates.

Two earlier builds were stopped. One at ea6b0c4 (run 011's flow) repeated
run 011 exactly through global routing (setup +0.13 ns after the tree,
287 overflow, -1.50 ns at global route) and was stopped in detailed
routing, since it could only repeat it. One at 1d9a60c (the lanes' balance
alone) was stopped at global routing once the spacing rule's trial came in.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 014
     - Run 011
   * - Placed setup, ideal clocks
     - +0.368 ns
     - +0.368 ns
   * - Balance goal (latest tap's mean)
     - 4.132 ns (lanes' capacitance)
     - 3.561 ns (flow's estimate)
   * - Setup after the tree
     - +0.16 ns
     - +0.13 ns
   * - Global route overflow (met3)
     - 10 (4)
     - 287 (280)
   * - Setup, TNS, hold at global route
     - -0.62 ns, -2.40 ns, -0.23 ns
     - -1.50 ns, -3.27 ns, +0.05 ns

The router's table:

.. code-block:: text

   li1              45431         27803           61.20%             0 /  1 /  3
   met1            571822        303299           53.04%             0 /  0 /  0
   met2            468986        211828           45.17%             0 /  1 /  3
   met3            505814        188772           37.32%             1 /  1 /  4
   met4            333359         36239           10.87%             0 /  0 /  0
   Total          1925412        767941           39.88%             1 /  3 / 10

The met3 map of ``scripts/congestion_map.tcl`` (run 011's is in run 012's
record) still shows group A's twiddle ROM as the densest patch, but with
379 gcells at or over their tracks against 502, and the router found room
for all but 4 of its met3 demand:

.. image:: congestion_014.png
   :width: 100%

The router relaxed the spacing rule on ``trunk_ga_north_2_1_out``. The
hold figure at global route is on the flow's estimate, in which the trunk's
wires now carry the global routes' lengths and the signal wire's
capacitance; the ECO repairs hold on the extracted layout.

Detailed routing
----------------

Detailed routing finished clean in 36 iterations and 1 h 40 min at 12
threads, against 46 iterations and 2 h 52 min for run 011's 287 overflow:

.. code-block:: text

   violations after each pass: 153492 88868 84139 13261 4275 2268 1601 1211
   938 771 531 344 281 232 203 133 129 129 119 112 61 45 45 45 45 45 45 19
   11 11 6 4 4 4 4 0

Extracted at ss before the ECO (OpenRCX, the ECO stage's SPEF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 014
     - Run 011
   * - Setup WNS and TNS
     - -2.34 ns, -50.08 ns
     - -2.88 ns, -54.64 ns
   * - Setup after the ECO's slew and capacitance repair
     - -1.997 ns, 60 endpoints, worst endpoint ``u_group_a.u_write_crossbar.write_data[95]_reg``
     - \-
   * - Hold, functional mode
     - -0.16 ns
     - -0.14 ns
   * - Hold in shift mode, before its ECO
     - -0.45 ns
     - -0.48 ns
   * - Slew over 0.5 ns on ``clk_core`` clock pins
     - 117 (worst 0.571 ns at ``delay_tap_fe_south_2_5/A``)
     - 182 (worst 0.653 ns)
   * - Slew over 0.5 ns on ``clk_adc`` clock pins
     - 3 (0.841 ns at ``clkbuf_0_clk_adc_root/A``)
     - \-
   * - SRAM inputs over 0.5 ns
     - 126 (worst 1.669 ns at bank A1 ``addr0[3]``)
     - \-

All twelve worst ``clk_core`` endpoints are group A's write-crossbar data
registers (``write_data[72]`` to ``[95]``, -1.34 to -2.34 ns). The worst path
starts at ``u_group_a.stage_last[7]_reg``, crosses three long-wire buffers,
and then runs through the crossbar's select and bank-address decode, where
``buf_2`` and ``buf_1`` cells drive ten loads each at 1.2 to 1.3 ns of slew;
its data path is 14.5 ns against the 13.33 ns cycle. The tree stage timed
the same logic at +0.16 ns on the flow's estimate, which gives every signal
wire a free track on each side, as it did the trunk before the lanes'
balance. The ECO may only add buffers to routed logic, so these paths need
an estimate that carries the routed coupling before routing.

The clock report on the same layout (trunk table in the clock trunk
document, generated from this run):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure at ss
     - Run 014
     - Run 011
     - Limit
   * - Latest insertion by region
     - FE 3.948, GA 4.078, GB 4.015, SL 3.841, ungated 4.057 ns
     - FE 4.060, GA 3.887, GB 3.961, SL 3.880, ungated 3.916 ns
     - 3.8 ns
   * - Region skew
     - 0.164 to 0.456 ns
     - 0.132 to 0.483 ns
     - 0.5 ns
   * - Domain skew
     - 0.546 ns
     - 0.622 ns
     - 0.7 ns
   * - Gates' clock pins, gated share
     - 0.000 ns spread, 94.2%
     - 0.000 ns, 94.2%
     - 0.15 ns, 85%

The balance now predicts the routed trunk: its goal was 4.132 ns (a tap's
mean) and the latest routed sink is at 4.078 ns. The spacing rule did not
lower the insertion by itself, since the balance brought every tap up to the
latest one, which is set by the front end's lines of 4.1 to 4.3 mm. The
insertion stays open at about 0.28 ns over the limit.

The routed layout before the ECO:

.. image:: routed_014.png
   :width: 100%

ECO
---

The ECO's functional session stopped in ``repair_timing``:

.. code-block:: text

   [INFO RSZ-0038] Inserted 63 buffers in 233 nets.
   [INFO RSZ-0094] Found 60 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

At the constraints' limits its repair put in 63 buffers and resized 5
cells, against 616 and 167 in run 011. The incremental global router, which
the session had started to give the changed nets their guides, stopped on a
pin that it could not find in its routes. The functional session now routes
every net globally again after its edits, and the run went on from the ECO
stage with that change (commit b95278a).

On the second start the functional session repaired as before (63 buffers,
5 resized cells), then setup and hold (5 buffers inserted and 2 removed, 5
cells resized, 3 pin swaps, 2 hold buffers), changed 80 cells and took the
wires of 95 nets, and of 712 more nets with a pin that had no preferred
access point, before routing every net globally again and routing the
changes in detail. Its routing was clean after 30 iterations and 18 minutes:

.. code-block:: text

   violations after each pass: 5251 1368 1071 251 149 114 99 99 17 17 17 11
   11 11 11 11 11 10 10 10 3 3 3 3 3 3 3 3 3 0

against 60,224 after the first pass and 10,315 after seven iterations in
run 011's ECO. On its own estimates, which time the nets that it changed by
placement, setup went from -1.997 ns to +0.157 ns with 60 endpoints
repaired; the extraction of the final layout will say how much of that
holds, since every net that the repair resized or split lost its extracted
coupling in that estimate.

The antenna session then found 273 nets over the ratio and put in 582
diodes. Its routing started from 9,275 violations and was clean after 25
iterations and about 30 minutes. The session end stopped its second round;
the antenna session ran again from the same routed ECO database at commit
09f4ad2 (no stage input differs from b95278a), repeated the first round
exactly, and in the second round put 77 diodes on the 18 nets left and
routed them clean in 17 iterations and 28 minutes. On its own figures
(estimates for every net that the ECO changed) setup was then -0.74 ns.
Fill, the GDS and the hand-off views followed by ``make``, and then
``make signoff SIGNOFF_ARGS=--record`` in the same clone.

Sign-off
--------

``signoff run`` on the final layout: **SIGNOFF FAIL**, 24 checks passed,
``clocks`` failed, ``antenna``, ``slack`` and ``electrical`` open (on the
pending list), and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2942 ns (at most 1.2),
         u_apb.prdata[25]_reg/CLK at 5.637, mean 4.343; 2 of 16 port registers over
   OPEN  antenna      3 nets: _31239_ on met1 at u_group_a.u_write_crossbar._24153_/B1
         (458.85 against 400), u_group_a.u_butterfly.first_imag[0][10] on met1
         (611.06 against 400), net1849 on met3 at bank B0's csb0 (13,998 against 8,873)
   OPEN  electrical   slew at ss: 872 pins over (worst u_group_b.u_butterfly._5253_/A
         5.756 ns against 1.5); capacitance at ss: 131 pins over (worst
         u_group_b.u_read_crossbar.point[119]_reg/Q 381.8 fF against 102.5)
   OPEN  slack        setup at ss -1.6913 ns, u_group_a.stage_last[7]_reg/Q to
         u_group_a.u_write_crossbar.write_data[95]_reg/D, 29 of 17,109 endpoints
   PASS  lvs, routing, gatesim, equiv, rtl, ir, power, corners, bench, coverage, mutants, ...

The project's scripts in the same ``make signoff``: the clock report fails on
insertion (FE 3.956, GA 4.084, GB 4.022, SL 3.862, ungated 4.060 ns against
3.8 ns; region skew 0.173 to 0.452 ns, domain 0.547 ns, gate spread
0.000 ns, 94.2% gated, enables +4.240 ns worst at ss with no exception); the
slew reports fail at ss on 126 ``clk_core`` pins (worst 0.638 ns at
``trunk_ungated_east_1_1/A``), 4 ``clk_adc`` pins (0.830 ns at the tree's
head), 206 ``scan_clk`` pins in shift and 124 SRAM inputs (1.669 ns at bank
A1 ``addr0[5]``), and at ff on 25 SRAM inputs; four-state, scan shift (3,291
bits through 8 chains), the floorplan check, the congestion map, the pin
table, the model comparison and every failing case pass.

What the sign-off run shows, and what the next build takes from it:

* The ECO's repair does not see the routed wire. ``repair_design`` judges a
  net by the Steiner tree of its pins, so a net whose route detours stays
  over its limits after it reports every net repaired: on this run's routed
  database, re-run in a scratch session, it left 369 pins over a slew or
  capacitance limit, among them ``u_group_b.u_read_crossbar.point[119]_reg/Q``
  at 0.38 pF against 0.10 pF. The ECO now puts a buffer beside the driver of
  every such net (157 nets on this database, 12 pins left on the session's
  figures), at commit f28b315.
* The ECO times every net that it creates or changes by the placement
  estimate. On a sample of 3,595 signal nets of this routed database the
  extracted wire capacitance at ss was 1.34 times the estimate (median; 1.41
  in total, 1.6 to 2.0 at the 90th percentile), and the ECO judged its worst
  path at +0.16 ns that extraction put at -1.69 ns. It also turned a
  ``buf_1`` on that path into a ``clkdlybuf4s15_2``, since only buffers and
  delay cells were open to it. Setup repair in the ECO may now resize logic
  cells but not use delay cells. A scaled wire for the ECO's own nets was
  tried and taken out again (run 017's record).
* The SRAM inputs were never repaired: the view's ``default_max_transition``
  of 0.5 ns is no pin limit that repair reads. The run-time views now give
  every SRAM input its own limit (commit 72429dd).
* Clock slews: the 2 mm segment limit gave 0.52 to 0.64 ns on segments of
  1.7 to 1.8 mm; the limit is now 1.5 mm, and the scan clock repeaters are
  ``buf_16`` at most 1.2 mm apart (commit a94ff9b). The ``clk_adc`` mux drove
  700 um of wire to its tree's head; it now drives a ``buf_16`` beside it.
* The scan clock's port skew in shift (1.294 ns against 1.2 ns) comes from
  the ``pclk`` port registers, which ``scan_clk`` reaches through three
  repeaters across the block and the ``pclk`` mux; it passed in run 009.
