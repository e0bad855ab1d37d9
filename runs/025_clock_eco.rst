Runs 025 and 026: the clock ECO stage on run 024's layout
=========================================================

Run 024 missed the specification's clock insertion of 3.8 ns in every region
at ss (3.893 to 4.077 ns) and group A's skew of 0.5 ns (0.505 ns), with a
balance cell above every late sink (``doc/clock_trunk.rst``, Balance). Commit
cff24d2 adds the stage ``flow/eco_clock.tcl`` between the sizing and hold
stages: on the extraction of the sized database it chooses the trunk's
balance cells again, repairs hold in the functional mode, moves one scan
clock buffer, and routes the changed nets again. The RTL is 0d0ecce's, as in
run 024.

Figures are at ss from the stage logs unless a line says otherwise, and
those that involve the SRAMs are estimates.

Builds
------

Each build is a copy of run 024's build folder with the clone at the
stage's commit (or a working copy with the same content): ``make all``
found every stage up to the sizing stage unchanged by content and ran the
clock ECO, the hold ECO, fill, the GDS and the views.

* A first attempt stopped when the stage tried to move the FIRM trunk
  repeater ``trunk_sl_middle_1_1`` (ODB-0359).
* Run 025a (02:15 to 02:43) moved three clock buffers and routed the
  changed nets again under the trunk's spacing rule. Its slew report at ss
  read up to 1.314 ns at ``delay_tap_gb_south_33_5/A``: the input nets of
  the tap balance cells that changed, which are trunk segments, came back
  with 300 to 600 um of met1 each (``trunk_gb_south_5_1_out``: met1 300,
  met3 510, met4 459 um, against met1 32 um on run 024), and the two other
  moved buffers made their own nets worse (see the stage's header). A trial
  of the routing without the rule, on a copy of the sizing database, put
  the same trunk nets back on met3 and met4 (met1 12 to 20 um).
* Run 025 (commit cff24d2, 03:21 to 03:47) takes the rule off the nets
  that it routes again and moves ``wire5354`` alone. Its sign-off run
  failed on one cell (below).
* Run 026 (commit 6b92f33) is run 025 with that cell's fix.

Clock ECO (runs 025 and 026)
----------------------------

Both runs made the same choices; the routing lines give run 026's figures
and run 025's in brackets.

.. code-block:: text

   before       setup +0.0878 ns, hold +0.0199 ns (functional mode, extraction of eco_size.odb);
                latest sinks FE 3.959, GA 4.077, GB 3.989, SL 3.893, ungated 3.941 ns;
                group A's skew 0.505 ns
   changes      73 on 64 cells: 34 balance cells made faster (some by two steps), 30 clkbuf_2
                taken out; one of the faster cells serves a launch (delay_ungated_middle_1_3, on
                the core reset synchronizer's line, after the last ungated line was refused for a
                recovery miss of -0.003 ns and then served); 6 refused: 2 for setup (one of them
                served after the launch change), 4 for a skew goal
   predicted    latest sinks FE 3.717, GA 3.706, GB 3.700, SL 3.697, ungated 3.617 ns;
                domain skew 0.361 ns; setup +0.0878 ns, hold +0.0170 ns
   hold repair  6 buffers or delay cells; hold +0.0330 ns (new nets on pin loads)
   move         wire5354 from (748.4, 919.4) to (2.3, 1,341.0) um
   routing      70 nets without wires (69), the trunk's rule taken off 64 of them (63), the two
                cells put back among the changed ones in run 026; clean after 6 passes (316, 51,
                25, 4, 4, 0 violations) at 04:54 (03:34); antennas: 0 nets over
   hold ECO     shift mode before: hold -0.00 ns; 1 hold buffer; clean at 05:00 (03:41); antennas 0
   views        to 05:09

The stage's prediction times each change on run 024's wires with the new
pin loads. The routing without the trunk's spacing rule put more
capacitance on the changed trunk segments, which the final extraction shows
(below): group B's latest sinks came 0.16 ns later than predicted.

Project scripts on run 026's final layout
-----------------------------------------

``scripts/clock_report.tcl`` and ``scripts/slew_report.tcl`` with the
hand-off SPEF, in run 026's ``make signoff`` at 6b92f33 (run 025's read the
same, but for group A at 3.740 ns and a skew of 0.364 ns):

.. code-block:: text

   clock_report          FAIL  insertion at ss: FE 3.766, GA 3.745, GB 3.862, SL 3.697, ungated 3.615 ns
                               (limit 3.8: group B over); skew FE 0.257, GA 0.369, GB 0.444, SL 0.193,
                               ungated 0.199 ns (limit 0.5); domain skew 0.486 ns (limit 0.7); gates'
                               clock pins within 1 ps; 94.2% of flops gated; enables met with no exception
   slew_report ss func   FAIL  6 clk_core pins over 0.5 ns (0.512 to 0.520 ns at the five loads of
                               trunk_ga_middle_7_1_out, 0.503 ns at trunk_sl_middle_1_1/A), 9 clk_adc
                               (0.522 ns at the ADC tree's leaf buffers), no pclk pin or SRAM input
   slew_report ss shift  FAIL  15 scan_clk pins over 0.5 ns (the same 15 nets' pins; wire5354's 0.549 ns is
                               gone), no SRAM input
   slew_report ff        PASS  both modes (0.240 ns worst)

Group B's latest sinks are the 95 behind ``tap_gb_middle_23`` (3.847 to
3.862 ns) and the 112 behind ``tap_gb_south_18`` (up to 3.853 ns), each
behind a clkbuf_2 that the stage refused to take out for group B's skew
(``delay_gb_middle_5_2``) or did not reach. The last segment of group A's
middle line 7, ``trunk_ga_middle_7_1_out``, took the root buffer of tap 25
directly when that tap's balance cell was taken out, and was routed again
without the spacing rule: its five loads now read 0.512 to 0.520 ns, 5 new
clock-path slew misses, while the scan_clk miss at ``wire5354`` (0.549 ns)
is gone.

Run 025's sign-off
------------------

``make signoff SIGNOFF_ARGS=--record`` in the clone at cff24d2 (03:50 to
04:49): SIGNOFF FAIL, 22 passed; grid, routing, IR, DRC, LVS and
parasitics failed, all at one cell. ``delay_tap_ga_middle_17_6``, a
clkbuf_2 whose removal the stage had refused for setup, was put back by
``insert_buffer``, which places a cell R0, on a row that is MX: its rails
were cut off and shorted to the row's (grid, LVS, routing), the wells
beside it broke nwell.1, nwell.2a and hvtp.1, and its input pin was left
off the wire of ``trunk_ga_middle_5_1_out`` (routing open, partial
parasitics at every corner), so IR drop could not run. Setup, hold,
electrical, antenna, clocks and the other checks passed. Commit 6b92f33
gives a cell that is put back its orientation and status and routes its
nets again; in run 026's clock ECO database ``delay_tap_ga_middle_17_6``
stands MX on its MX row and FIRM, as before the stage.

Run 026's sign-off
------------------

``make signoff SIGNOFF_ARGS=--record`` in the clone at 6b92f33 ran its
project scripts (above) and started the sign-off command, whose checks
read so far had all passed (design, size, structure, equivalence,
crossings, bench, grid, antenna, macros, clocks, constrained, exceptions,
sdc, routing, power, gatesim, IR, mutants, RTL and LVS) when the machine
stopped before the DRC deck and the verdict. Its build folder went with
the machine, so run 026 has no sign-off verdict and no ``runs/signoff.csv``
of its own; the next layout is a clean build (run 027).
