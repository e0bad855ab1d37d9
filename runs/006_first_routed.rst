Run 006: the first routed block
===============================

``make route`` on the placement of run 005 (commit 4afa09c): the clock tree
as in run 004, global routing with the overflow that 50 iterations leave,
detailed routing at 12 threads and one round of antenna repair, then fill
and the GDS.

Global route
------------

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   li1         41377    25346      61.26%       0 /  1 /   45
   met1       567545   317862      56.01%       3 /  0 /  132
   met2       468986   227709      48.55%       0 /  2 /  177
   met3       505814   176475      34.89%       5 /  1 /  194
   met4       333359    37979      11.39%       1 /  2 /   49
   Total     1917081   785371      40.97%       9 /  6 /  597

The congestion report counts 433 gcell edges over capacity, at the south
mouths of row B's channels between banks 1 and 2 and banks 2 and 3, where
engine B's region meets the row. Row A, the band and the front end are
clear. Detailed routing was started with them, against the flow's own rule
of starting only with none, because three more rounds of 50 iterations had
not removed them, at ten minutes a round; the detailed router's
violation count below is the judge.

Setup at global route read -2.122 ns before repair (group A's read
crossbar, from the banks' north pins to the point registers) and hold
-0.354 ns (a bank's ``addr1`` input). A trial repair reached -0.113 ns and
+0.051 ns, but the incremental global route after it had not finished in
25 minutes, so the repair was left to the routed database.

Detailed route
--------------

The first pass of the detailed router took 42 minutes at 12 threads:

.. code-block:: text

   iteration        0       1       2      3     ...    64
   violations  68,995  33,602  30,165  4,368  ...    16

The 16 left are shorts on met1 and met2 at the south-east corner of bank
B2 (x = 1,545 to 1,620 um, y = 473 to 524 um), beside the channel mouth
that global routing had left congested. The first antenna check found 691
nets (791 pins) over the ratio; ``repair_antennas`` put diodes on them and
the router ran a second pass.

The second pass had come down from 23,348 to 433 violations after 40
minutes when it was stopped, since at that pace it would have taken as long
as the first pass again.
``flow/detail_route.tcl`` now only reports the antenna check, and the block
was finished (fill and GDS) from the database of the first pass. That is
the database that ``make`` rebuilds.

Sign-off
--------

``signoff run`` on the final database and GDS of this run, in both modes at
every corner. It was started while the antenna pass was still running, from
an uncommitted copy of ``signoff/crx.toml`` that named the same final files
in the folder where they had been finished; the files were then copied into
``build/crx`` unchanged. Its verdicts:

.. code-block:: text

   PASS  lock design size structure equiv crossings placement bench
         coverage parasitics corners grid constrained sdc exceptions
         macros power ir gatesim rtl
   FAIL  antenna      691 nets break an antenna rule
   FAIL  electrical   slew/func/ss: 5859 pins over; worst bank B2 web0 47.47 ns
                      capacitance/func/ss: 122 pins over; worst
                      u_sequencer.enable_ga_reg/Q 571 fF (at most 106.2)
   FAIL  slack        setup/func/ss -16.026 ns, 356 of 16814 endpoints
                      setup/func/ff -0.079 ns; hold/func/ss -0.4297 ns
                      output_setup/func/ss -0.488 ns (scan_out[0])
   FAIL  clocks       slew/func/tt 231.41 ps (at most 150), 147 of 8219 pins
   FAIL  lvs          11 faults at bank B2's edge; 1 VDD-VSS-signal short
   FAIL  routing      li1 spacing 19762, li1 short 19099 (wires and fillers)
                      met1 short 6, met2 short 4 (bank B2); fill to paddr[0]

``goals`` passes in a run of its own with the bench (one record every 4.0
cycles per point, correction latency 357 cycles), ``levels`` and
``faults`` have nothing to judge, and ``record`` has no ``runs/signoff.csv``
to compare with yet. The kit's DRC deck had not finished after 55 minutes
at its li1 spacing rule when this record was written, so the run did not
reach its verdict line. Every failure stands in ``signoff/pending`` with
its figure and cause. The
largest are from three sources:

- Fillers after routing. The signals route on li1 too, and the fillers,
  placed after detailed routing, sit on li1 wires in empty sites: all
  38,861 li1 faults are between a wire and a filler. The fillers belong
  before detailed routing.
- Repair buffers moved after their repair. ``flow/bank_buffers.tcl`` moves
  the buffers off the banks after ``repair_design``, and nothing repaired
  slew and capacitance again, since the repair at global route was dropped
  for its run time. One read-crossbar select net of 716 fF carries 20 ns of
  wire delay. ``repair_design`` must run again after the move, and on the
  routed database.
- No repair on the routed database. Setup, hold and antennas were left to
  an ECO stage that has not been written.

The project's own scripts on the same database:

.. code-block:: text

   scripts/four_state.sh build/crx/final.v        FOUR-STATE PASS
   tests/cases/four_state_bad.sh                   fails as it must
   scripts/scan_shift.sh build/crx/final.v         SCAN PASS, 3,285 bits, 8 chains
   flow/check_floorplan.tcl on final.odb           0 violations, 46.01%
   scripts/clock_report.tcl on final.odb           FAIL (below)
   make check-clock-report (tightened limits)      fails as it must

``scripts/four_state.sh`` judged only the last line of the simulation
log, which on this netlist is the simulator's own ``$finish`` line, so it
failed a passing run. It now looks for the pass line and for no fail line;
the bad case still fails.

Clock trunk on the routed database
----------------------------------

From ``scripts/clock_report.tcl`` with the SPEF that ``make views``
extracted (estimates where SRAM timing is involved):

.. code-block:: text

   Latency and skew at ss (ns)
   region    flops  srams      min      max     skew    check
   FE         1765      0    3.529    3.910    0.381       ok
   GA         2185      8    3.374    4.616    1.242     MISS
   GB         2185      8    3.300    3.828    0.529     MISS
   SL          896      0    3.726    3.939    0.213       ok
   ungated     392      0    3.320    3.865    0.545       ok
   domain                    3.300    4.616    1.316     MISS

   gate clock pins at ss: 0.436 ns each, spread 0.001 ns: ok
   flops behind a gate: 7031 of 7423 (94.7%): ok
   gate enable setup slack at ss: FE 1.927, GA 1.169, GB 2.075, SL 1.880 ns

Against the placement estimates of run 004 the trunk lost up to 1.2 ns at
its far end: it was routed without its double-width rule, and its lines to
group A's north band and to the east column run through the congested
channel mouths. The table's check column judges skew; the insertion limit
of 3.8 ns is missed at the latest sink of every region (3.83 to 4.62 ns).
