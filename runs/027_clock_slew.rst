Run 027: clean build with the clock-path slew ECO stage
=======================================================

An outside check of commit 6b92f33, built from a clean checkout, found
clock-network pins over the constraints' clock-path slew limit of 0.5 ns
(``set_max_transition -clock_path 0.5``) at ss in both modes, which the
sign-off command's ``electrical`` check does not report:

.. code-block:: text

   crx:electrical:slew/func/ss_100C_1v60   16 pins over; worst delay_tap_ga_middle_20_5/A 0.5654 ns,
                                           clkbuf_0_tap_ga_middle_25_out/A 0.5654 ns
   crx:electrical:slew/shift/ss_100C_1v60  the same 16 pins, the same worst

Commit d191bc8 adds the stage ``flow/eco_slew.tcl`` between the clock ECO
and the hold ECO (its header gives the rules). Run 027 is a clean clone
with an empty build folder: ``make all`` at 6b92f33 built every stage to
the hand-off views (20:07 to 00:38 on 15 cores with the flow's pinned
thread counts), and ``make all`` with the clone moved to d191bc8 ran the
new stage, the hold ECO, fill and the views again (00:39 to 01:20),
every earlier stage being unchanged by content.

Figures are at ss from the stage logs unless a line says otherwise, and
those that involve the SRAMs are estimates.

The build at 6b92f33
--------------------

Every stage to the clock ECO repeated run 024 and run 026 figure for
figure: detailed routing's violation counts pass for pass (144,568,
84,859, 80,114 ... 3, 0), the clock ECO's choices and its predicted
latest sinks (FE 3.717, GA 3.706, GB 3.700, SL 3.697, ungated 3.617 ns),
setup +0.0878 ns. ``scripts/slew_report.tcl`` on that build's final
database and SPEF (ss, functional mode) read the same pins as run 026:

.. code-block:: text

   clk_core      6 over 0.5 ns: clkbuf_0_tap_ga_middle_25_out/A 0.520, delay_tap_ga_middle_20_5/A 0.520,
                 ANTENNA_4337/DIODE 0.518, delay_tap_ga_middle_21_5/A 0.518,
                 delay_tap_ga_middle_31_5/A 0.512, trunk_sl_middle_1_1/A 0.503
   clk_adc       9 over 0.5 ns: the leaf buffers of clknet_2_1__leaf_clk_adc_root_buffer_out and its
                 driver's output, 0.515 to 0.522
   pclk, SRAM    none over (0.428 and 0.478 ns worst)

The outside check read the loads of ``trunk_ga_middle_7_1_out`` at
0.5654 ns where this extraction reads 0.520 ns, 8.7% higher; the stage's
goal of 0.44 ns leaves 12%.

Slew ECO (d191bc8)
------------------

.. code-block:: text

   round 1  clock-network pins read at ss: 11,494 (func) and 11,530 (shift) on 1,239 and 1,244
            nets; over 0.44 ns: 66 and 78, 0.5219 ns worst, on 12 nets
            12 buf_16 repeaters, no driver upsized (every driver was a buf_16, a clkbuf_16
            or a tree root): the ADC tree's leaf net (8 loads over 957 um), the trunk segments
            trunk_ga_middle_7_1_out (0.520 ns), trunk_sl_middle_1_0_out, trunk_fe_east_3_0_out,
            trunk_gb_south_5_1_out, trunk_fe_east_2_1_out, trunk_gb_south_8_2_out,
            trunk_ungated_middle_3_1_out, trunk_gb_middle_5_2_out, trunk_gb_south_4_1_out,
            trunk_ga_east_1_1_out, and the scan clock net scan_clock_pclk_2_out
            hold (func, ff) -0.0026 ns before, 2 hold cells, +0.0353 ns after; setup +0.0878 ns
            the changed nets' global routes on met3 and met4 but for 14 to 76 um at the pins;
            routing clean at 00:49:58
   round 2  over 0.44 ns: none in either mode, 0.4398 ns worst
            hold (func, ff) -0.0284 ns on the new extraction, 5 hold cells, +0.0351 ns after;
            setup +0.0878 ns; routing clean at 00:58:13
   antennas 1 net over the ratio, 0 after one round; routing clean
   hold ECO shift mode at ff: setup +1.65 ns, hold +0.04 ns before, no cell added

Project scripts on run 027's final layout
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the clone at d191bc8 (from
01:21), with the hand-off SPEF:

.. code-block:: text

   slew_report ss func   PASS  clk_core 0.440 ns worst (clkbuf_0_tap_fe_south_5_out/A), clk_adc 0.332,
                               pclk 0.428, SRAM inputs 0.478 ns; none over 0.5 ns
   slew_report ss shift  PASS  scan_clk 0.440 ns worst, SRAM inputs 0.478 ns
   slew_report ff        PASS  both modes (0.206 ns worst)
   clock_report          FAIL  insertion at ss: FE 3.933, GA 3.955, GB 4.068, SL 3.790, ungated 3.716 ns
                               (limit 3.8); skew FE 0.424, GA 0.579, GB 0.648, SL 0.157, ungated 0.299 ns
                               (limit 0.5); domain skew 0.692 ns (limit 0.7); gates' clock pins within
                               1 ps; 94.2% of flops gated; enable setup +4.629 ns worst, hold +2.261 ns
   clock_report_shift    PASS
   four_state            PASS

Against run 026 (the same layout before the slew ECO), the clock-path slew
misses are gone, and every repeater on a trunk segment adds its delay to
the taps behind it: the latest sinks of FE, GA and GB came 0.17, 0.21 and
0.21 ns later, and the skews of groups A and B went over 0.5 ns. The clock
ECO's balance runs before the slew ECO and does not see the repeaters; it
has not been run again after them.

Sign-off
--------

The sign-off command's run in that ``make signoff`` at d191bc8:

.. code-block:: text

   SIGNOFF PASS crx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures   setup_slack_ns=0.087958 hold_slack_ns=0.028217 power_mw=149.11 (estimate)
             synth_cells=84152

``make signoff`` ends with one project check failed, the clock report
(above). ``runs/signoff.csv`` holds this run's figures.
