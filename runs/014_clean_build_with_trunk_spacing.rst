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
iterations and about 30 minutes. The second round found 18 nets still over
the ratio and was repairing them, with fill, views and the sign-off run
after it, when this record was written.
