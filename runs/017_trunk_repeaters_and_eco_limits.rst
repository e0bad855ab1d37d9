Run 017: trunk repeaters, SRAM pin limits and an ECO that sees the routed wire
==============================================================================

Run 017 builds from a clean clone the changes that run 014's sign-off run
called for: the trunk's repeaters, the balance's wire capacitance, the
segment limit and the roots of the ``clk_adc`` and ``pclk`` trees
(``flow/trunk.tcl``, ``flow/cts.tcl``), a pin limit on every SRAM input
(the run-time views in the ``Makefile``), and two changes to the ECO
(``flow/eco.tcl``). The stages up to detailed routing were built at commit
a94ff9b. The ECO changes were committed while detailed routing ran, and the
clone was moved to commit 4bdb5ce before the ECO stage started; no stage
input before the ECO differs between the two commits, so each stage rests on
the content of 4bdb5ce. Figures are at ss from the stage logs unless a line
says otherwise, and those that involve the SRAMs are estimates.

Trunk trials on run 014's placement
-----------------------------------

Each trial ran ``flow/cts.tcl`` alone on run 014's placed database, with the
same thread count; the figure is the balance's final goal, the latest tap's
mean latency at ss on the estimate with the lanes' capacitance.

.. list-table::
   :header-rows: 1
   :widths: 54 16 30

   * - Trunk
     - Goal (ns)
     - Note
   * - run 014: ``clkbuf_16`` throughout, 2 mm segments, met3 at one track's spacing
     - 4.132
     - routed latest sink 4.078 ns before the ECO
   * - ``buf_16`` for every line buffer and in the leaf trees
     - 4.238
     - group A's and B's lines 0.2 ns later: a gate drives a dozen line heads, and ``buf_16`` has 13.3 fF of input against 7.5
   * - ``buf_16`` for every line buffer, leaf trees ``clkbuf``
     - 4.273
     - same cause
   * - line heads ``clkbuf_16``, repeaters and leaf trees ``buf_16``
     - 4.032 rising to 4.159
     - delay cells ahead of ``buf_16`` tree heads overshot, round after round
   * - line heads ``clkbuf_16``, repeaters ``buf_16``, leaf trees ``clkbuf``
     - 4.006
     - kept
   * - the same with 1.4 mm segments
     - 4.161
     - one stage more on lines of 3 to 4 mm
   * - the same with a buffer beside each mux
     - 4.006
     - ``clk_adc``'s latest sink 0.6 ns later on the estimate, its inputs' hold at ff +0.72 ns
   * - the same with met3 at the trunk rule's 0.6 um spacing
     - 3.814
     - commit 4facc90

The slowest stage of the trunk is its cells, not its wire: at ss a
``clkbuf_16`` takes 0.32 ns unloaded and 0.67 ns into 0.3 pF with 0.4 ns of
input slew, where ``buf_16`` takes 0.60 ns. A stage-by-stage trace of run
014's latest front-end sink at ss (extracted) gave 0.44 ns to the gate's
clock pin, 0.48 ns through the gate, 0.60, 0.71 and 0.73 ns for three line
segments of about 1.4 mm, and 0.55 and 0.38 ns for the two leaf levels:
3.88 ns in all.

Runs 015 and 016
----------------

Run 015 (commit 4facc90) was stopped in detailed routing. Its global route
had -1.34 ns of setup and -2.52 ns of hold, with ``clk_adc_root_buffer/X``
driving 2.28 pF and 7.49 ns of slew at ``u_fifo.write_run_reg/CLK``. The tree
builder had skipped both new root nets:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_adc_root_buffer_out" already has clock buffer clk_adc_root_buffer. Skipping...
   [WARNING CTS-0105] Net "pclk_root_buffer_out" already has clock buffer pclk_root_buffer. Skipping...

A ``clkbuf_16`` is in the builder's own list, and the builder skips a net that
one of its own buffers drives. The root buffers are now ``buf_16`` (commit
b84e565); in run 017 the builder found 597 sinks on the ``clk_adc`` root
net. The scratch slew check of the trial on run 014's placement had counted
895 fewer clock input pins than on run 014's tree and none over 0.45 ns, and
the missing trees went unnoticed there.

Run 016 (commit b84e565) was stopped in its resize stage, since run 014's
sign-off run had just shown that the SRAM inputs were never repaired, and
the pin limits of commit 72429dd change every stage from synthesis. Commit
a94ff9b then set the 1.5 mm segment limit and the scan clock repeaters.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 017
     - Run 014
   * - Balance goal (latest tap's mean)
     - 3.948 ns
     - 4.132 ns
   * - Setup and hold after the tree
     - +0.14 ns, +0.05 ns
     - +0.16 ns, +0.05 ns
   * - Global route overflow
     - 6
     - 10
   * - Setup, TNS, hold at global route
     - -0.61 ns, -1.79 ns, -0.08 ns
     - -0.62 ns, -2.40 ns, -0.23 ns

The global route's worst slew and capacitance are the read crossbar's
registers again (``u_group_b.u_read_crossbar.point[116]_reg/Q`` at 0.33 pF
against 0.10 pF, 5.41 ns at a load), whose routes run round the banks.

ECO changes, tried on run 014's routed database
-----------------------------------------------

Each change was tried in a scratch session that loads run 014's database
after its shift session, with the ECO's SPEF, as the functional session does.

* ``repair_design`` reported every net repaired and left 369 pins over a
  slew or capacitance limit on the SPEF, since it judges a net by the
  Steiner tree of its pins. A buffer beside the driver of every signal net
  still over a limit (``buf_16`` over 0.2 pF, else ``buf_8``; 3 um outside
  the macro for an SRAM output) took 157 nets and left 12 pins over, all on
  one net whose driver is already a ``buf_16`` (commit f28b315).
* A sample of 3,595 signal nets of the routed database had 1.34 times their
  placement estimate of wire capacitance in the extraction at ss (median;
  1.41 in total; 1.6 to 2.0 at the 90th percentile, about the same for
  small and large nets). The ECO's nets that it creates or changes are timed
  by that estimate, so commit 0c10521 scaled the slow corner's signal wire
  by 1.4 there. The trial below showed the cost, and commit e3995fb took the
  scaling out again.
* Setup repair may resize logic cells, but no longer use delay cells
  (commit f28b315). With buffers and delay cells alone, run 014's ECO had
  turned a ``buf_1`` on its worst path into a ``clkdlybuf4s15_2``.

With all three, the scratch session's repair inserted 194 buffers and 34
driver buffers and moved 105 of them off the banks, and setup repair
resized 11 cells and reached +0.059 ns on its own figures (run 014's ECO:
63 buffers, +0.157 ns on its figures, -1.691 ns extracted).

ECO trial on run 014's routed database
--------------------------------------

The ECO of commit 36240a5 (driver buffers, the scaled wire and setup by
resizing, with the SRAM pin limits of the run-time views) ran its shift and
functional sessions on a copy of run 014's routed database and SPEF, and the
result was extracted at ss with the view script and timed with the
functional constraints in a scratch session. Routing the changes was clean
after 48 minutes, but:

.. code-block:: text

   [INFO RSZ-0038] Inserted 312 buffers in 352 nets.
   driver buffers on nets over a limit after repair: 35; pins over a limit left to the other nets: 12
   cells moved off the banks: 136

   extracted at ss:  worst slack max -5.93   tns max -207.63
     u_group_a.u_read_crossbar.point[116]_reg/Q   0.789 pF, 11.555 ns  to wire5742 (buf_6)
   slew report:      clk_core 113 over, clk_adc 3, SRAM inputs 22 (124 before the ECO)

The scaled estimate made repair put a long-wire buffer on the read
crossbar's register outputs, the buffer landed on a bank, and
``move_cells_off_banks`` took it to the middle of the nearest channel
without a second repair, so the register drove 0.8 pF across the bank.
Commit e3995fb takes the scaling out, and commit 4bdb5ce moves the driver
pass after the move, so that a net that a moved buffer lengthens gets a
driver buffer too. The SRAM inputs over 0.5 ns fell from 124 to 22 with the
pin limits. A second trial with both commits gave:

.. code-block:: text

   [INFO RSZ-0038] Inserted 166 buffers in 352 nets.
   cells moved off the banks: 29
   driver buffers on nets over a limit after repair: 173; pins over a limit left to the other nets: 12
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   routing of the changes clean after 48 minutes

   extracted at ss:  worst slack max -2.18   tns max -45.32   (hold at ss +0.12)
     worst u_group_a.u_write_crossbar.write_data[95]_reg/D
   pins over a slew or capacitance limit (SDC and Liberty limits): 124,
     worst u_group_b.u_butterfly._5393_/B 7.86 ns
   slew report:      clk_core 126 over, clk_adc 3, SRAM inputs 32 (worst 2.063 ns at bank A2 din0[30])

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 014's routed database, extracted at ss after the ECO
     - ECO of run 014 (b95278a)
     - ECO of 4bdb5ce (trial)
   * - Setup WNS, TNS
     - -1.691 ns, -26.8 ns (sign-off)
     - -2.18 ns, -45.32 ns
   * - SRAM inputs over 0.5 ns
     - 124
     - 32

The driver buffers and the SRAM pin limits take most of the slew misses
away, but setup is 0.49 ns worse on the same path: the 16 upsized cells and
the buffers on it were judged on placement estimates of the nets that they
changed, which the extraction does not bear out. The setup repair of the
ECO therefore stays open. The worst remaining slew, 7.86 ns, is on
``net5655``, which the tree stage's repair buffer ``load_slew5664`` (a
``clkbuf_8`` at x = 752, y = 883 um) drives to four cells of group B's
butterfly at y = 445 um, on the other side of bank row B. The driver pass
leaves a net whose driver is a buffer of size 8 or more, so such a net
needs repeaters along its route, or its buffer on the loads' side of the
row, which no stage places yet.

Detailed routing and ECO
------------------------

Detailed routing of run 017 converges more slowly than run 014's: after 19
iterations and 2 h 50 min it had 309 violations, against 133 after 16 in
run 014.

.. code-block:: text

   violations after each pass: 154834 90418 84397 12278 3626 2060 1533 1282
   1142 1102 717 419 384 305 278 236 235 753 309

Detailed routing finished clean after 36 iterations and 3 h 38 min.
Extracted before the ECO (the ECO stage's SPEF), with the clock report and
the slew report run on the routed database in sessions of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at ss, routed, before the ECO
     - Run 017
     - Run 014
   * - Setup WNS and TNS, hold
     - -2.08 ns, -47.84 ns, +0.05 ns
     - -2.34 ns, -50.08 ns, -0.16 ns
   * - Latest insertion by region
     - FE 3.909, GA 3.888, GB 3.926, SL 3.816, ungated 3.992 ns
     - FE 3.948, GA 4.078, GB 4.015, SL 3.841, ungated 4.057 ns
   * - Region skew, domain skew
     - 0.048 to 0.383 ns, 0.449 ns
     - 0.164 to 0.456 ns, 0.546 ns
   * - Gates' clock pins, enables
     - 0.001 ns spread at 0.461 ns, +4.396 ns worst
     - 0.000 ns at 0.440 ns, +4.337 ns
   * - ``clk_core`` pins over 0.5 ns
     - 4 (worst 0.533 ns at ``trunk_ungated_middle_2_1/A``)
     - 117 (0.571 ns)
   * - ``clk_adc`` pins over 0.5 ns
     - 10 (worst 0.524 ns at a leaf buffer)
     - 3 (0.841 ns at the tree's head)
   * - SRAM inputs over 0.5 ns
     - 11 (worst 1.629 ns at bank A2 ``din0[30]``)
     - 126 (1.669 ns)

The segment limit and the SRAM pin limits took the clock and SRAM slews
nearly to their limits before any ECO. The insertion came down by 0.09 ns at
its latest sink but is still over 3.8 ns in every region, latest in the
ungated branch, and at tt the latest sink is at 2.220 ns and at ff at
1.458 ns.

The ECO's functional session then put in 59 repair buffers (6 moved off
the banks), 194 driver buffers and resized 17 cells for setup; 276 cells
were new, resized or moved, and their routing was clean after 50 minutes.
Its routed database, extracted at ss with the view script and timed in a
scratch session with the functional constraints (ss only), before the
antenna rounds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at ss, after the ECO's routing
     - Run 017
     - Run 014 (final layout, sign-off)
   * - Setup WNS and TNS
     - -1.76 ns, -30.56 ns (worst ``write_data[94]`` of group A's write crossbar)
     - -1.691 ns, -26.8 ns
   * - Pins over a slew or capacitance limit
     - 102 (worst 7.11 ns at ``u_group_b.u_butterfly._5372_/A``)
     - 872 slew and 131 capacitance (sign-off's count)
   * - ``clk_core``, ``clk_adc`` and SRAM input pins over 0.5 ns
     - 4, 10 and 2 (SRAM worst 1.029 ns)
     - 126, 4 and 124

In shift at ss the slew report finds 14 ``scan_clk`` pins over 0.5 ns
(worst 0.534 ns on the trunk; run 014: 206, with the scan clock's own
repeaters at 0.56 to 0.71 ns) and the same 2 SRAM inputs.

The scan clock's port skew in shift, which failed run 014's sign-off run,
was read in a scratch session as ``scan_clk``'s arrival at ss at the first
and last flop of each chain. That reading gives run 014's final layout
5.881 ns at ``u_apb.prdata[25]_reg`` against a mean of 4.769 ns (sign-off:
5.637 against 4.343 over its 16 port registers), and run 017 after the ECO's
routing 4.756 ns against 4.491 ns, so the ``pclk`` chain now arrives with the
others; the sign-off figure itself waits for run 017's sign-off run.

The electrical misses fell to about a tenth; setup did not move, and its
worst paths are still group A's write crossbar. The ECO stage of
run 017 runs from commit 4bdb5ce, to which the clone was moved before
detailed routing ended; its ECO script is the only stage input that
differs from a94ff9b.

The session stop ended the antenna session in its first round. It was run
again from the ECO's routed database: 291 nets over the ratio in round 1
and 22 in round 2, routing clean after each.

Sizing ECO
----------

The worst path after the ECO's routing, traced on its extraction at ss,
runs from ``u_group_a.stage_last[7]_reg`` through four long-wire buffers
and three buffers in series that synthesis put on the crossbar's select
(``_23715_`` to ``_23717_``: a ``buf_6``, a ``buf_2`` into 0.126 pF and a
``clkbuf_4``, 3.1 ns together), the bank-address decode, an ``inv_1`` into
0.109 pF (1.23 ns) and the data mux to ``write_data[94]``: -1.758 ns. Its
cells are small drivers on routed nets, which the ECO's setup repair
had sized on placement estimates.

In a scratch session with the extracted SPEF alone, ``replace_cell`` of
``_23716_`` from ``buf_2`` to ``buf_8`` kept the net's 0.0894 pF of wire,
added the new pin capacitance, and took the worst slack from -1.76 to
-1.12 ns, so a cell's size can be judged on the routed wire. OpenROAD's own
sizing on the SPEF alone (``repair_timing -sequence sizeup``) stopped with
signal 11 in ``grt::GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``. ``flow/eco_size.tcl`` (commits af52187, f820d3f,
bc29a7b, 930541a) therefore sizes by its own greedy passes: each logic
cell on a path under 0.05 ns at ss tries its family's larger drives, and a
change stays if it raises the endpoint's slack without lowering the worst
setup slack, the TNS or hold, or adding pins over a limit; then the driver
of each net with a pin over a limit takes the drive that leaves the
fewest misses or the fastest edge. Flops keep their size, and no buffer
is added, since a new net has no parasitics. Legalisation, routing of the
changed cells' nets and antenna rounds follow, in sessions of their own.

A trial on the ECO's routed database (before the antenna rounds):

.. code-block:: text

   before sizing:   worst slack max -1.76   tns max -30.56   hold 0.04   slew 93, capacitance 9
   sizing pass 1: 44 endpoints under 0.05 ns, 243 cells tried, 128 changed, after 301 s
   sizing pass 2: 5 endpoints under 0.05 ns, 37 cells tried, 7 changed, after 324 s
   drivers of nets over a limit: 17, resized 7
   after sizing:    worst slack max 0.08    tns max 0.00    hold 0.04    slew 45, capacitance 3
   routing of 307 nets clean in 10 min; the antenna round in the same session then
   stopped with DRT-0352 (input route guides are congested)

Run 017's sizing stage ran at commit 930541a on its database after the
antenna rounds:

.. code-block:: text

   before sizing:   worst slack max -1.79   tns max -31.98   hold 0.00   slew 620, capacitance 20
   sizing pass 1: 47 endpoints under 0.05 ns, 310 cells tried, 183 changed, after 483 s
   sizing pass 2: 2 endpoints under 0.05 ns, 17 cells tried, 5 changed, after 500 s
   drivers of nets over a limit: 33, resized 21
   after sizing:    worst slack max 0.06    tns max 0.00    hold 0.00    slew 76, capacitance 6
   208 cells resized, 109 moved by legalisation (18.2 um at most), wires of 494 nets removed
   routing clean at 11:02 (about 25 min); antenna rounds: 14 nets, then 3

The antenna rounds of the first ECO had raised the pins over a slew limit
from 93 to 620 on the extraction; the worst of them are on nets that
those rounds gave diodes (``ANTENNA_7418`` on bank A0's ``read_data``
scan-enable net, 3.50 ns). The sized database, extracted at ss by the
view script before its antenna rounds and timed in a scratch session
with the functional constraints, has setup +0.01 ns (TNS 0) and 217 pins
over a slew and 30 over a capacitance limit: the routing of the changed
nets undid part of the electrical gain. The worst new misses are in group
A's write crossbar, where ``_23812_/X`` drives ten upsized ``a221o``
cells at 2.94 ns. The nets of every resized cell were routed again, and
the sizing had judged them on their old wires; how much of the rise comes
from new routes and how much from the moves was not traced. A second
sizing round on the new extraction would see those wires.

Second sizing round, a trial
----------------------------

The first round's routing moved the electrical misses from its own 76 and 6
to 217 and 30, so a second round was tried on a copy of the stage's final
database, with the same script: extracted at ss and ff, it had setup
+0.01 ns and 196 slew and 30 capacitance misses; the round resized 26 cells
(6 for setup, 20 drivers), legalisation moved 14, and the routing of their
66 nets was clean. Extracted again at ss by the view script and timed in a
scratch session, it has setup +0.05 ns (TNS 0) and 77 slew and 13
capacitance misses, as its own figures had said (78 and 13). The flow
runs both rounds from commit 5d5b3cd; run 017 itself has one.

Sign-off
--------

Fill, GDS and views were built at 930541a (``make all`` done at 11:31),
and ``make signoff SIGNOFF_ARGS=--record`` ran in the clone; the release run
(``runs/release_1.0.rst``) ran beside it on the same database.

.. code-block:: text

   clock_report       FAIL: FE insertion 4.087 ns; GA 3.910; GB 3.953; SL 3.957; ungated 4.168 ns
   clock_report_shift PASS
   slew_report ss     FAIL: clk_core 11, clk_adc 10, SRAM inputs 1 over 0.500 ns (shift: scan_clk 21, SRAM 1)
   slew_report ff     PASS (func and shift)
   four_state         FOUR-STATE PASS
   scan_shift         SCAN PASS 3291 bits through 8 chains of 200..1243 flops
   check_floorplan    0 violations, utilization 46.12%

The sign-off command's verdict, and its checks on the final layout:

.. code-block:: text

   SIGNOFF FAIL crx (not signed off): 24 passed; failed: clocks; open: antenna, slack,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff: failed: clock_report slew_report_ss_func slew_report_ss_shift signoff

``clocks`` failed only on its pending row ``crx:clocks``, under which
nothing failed any more; the row has been removed.


.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 017
     - Run 014
   * - Setup at ss (WNS, endpoints)
     - -0.033 ns, 1 of 17,127 (``write_data[106]`` of group A's write crossbar)
     - -1.691 ns, 29
   * - Hold
     - met in both modes at every corner, +0.0005 ns worst
     - met
   * - Pins over a slew / capacitance limit at ss
     - 200 / 30 (tt 40 / 3, ff 12 / 0)
     - 872 / 131
   * - Antenna nets
     - 1 (``net260`` at ``u_capture.adc_word[0]_reg/D``, met3)
     - 3
   * - Scan clock port skew in shift at ss
     - 0.307 ns (limit 1.2)
     - 1.294 ns
   * - ``clk_core`` insertion at ss (clock report)
     - 3.910 to 4.168 ns
     - 3.862 to 4.084 ns
   * - Power (sustained workload, estimate)
     - 149.8 mW
     - 148.5 mW

The worst electrical misses: ``u_group_b.u_butterfly._5372_/A`` at 7.119 ns
on ``limit_net_115909``, which the ECO's driver buffer
``limit_buffer_115918`` (a ``buf_16`` at y = 873 um, the largest drive)
takes across bank row B to two cells at y = 465 um; and
``u_group_a.u_write_crossbar._23958_/Y``, an ``inv_1`` driving 211.6 fF
against 115.4 to five ``o21ai`` cells, one of which the sizing ECO had made
larger, and ``_23812_/X``, a ``buf_1`` driving 161.7 fF against 81.5 to ten
cells, six of them ``a221o`` cells that the sizing ECO had made larger. The
sizing ECO routed both nets again, and it had judged their drivers on the
old wires, where they were within their limits. The clock insertion rose by up to 0.18 ns between the routed
database and the final one; the clock trunk document gives the trace (antenna
diodes and new wires on trunk lines).

Flow changes after run 017
--------------------------

* The sizing ECO runs two rounds, the second on the first's routed database
  extracted again (commit 5d5b3cd), from the trial above.
* Both ECO stages take their antenna rounds from one procedure
  (``antenna_rounds`` in ``flow/eco_route.tcl``, commit 64ca9e9): at most
  three rounds, and a check after the last round's routing, so that the log
  gives what is left. In run 017 each stage stopped after two rounds
  without reading the last routing, and sign-off found one net over the
  ratio. On a copy of the trial's second-round database the three rounds
  found 3, 1 and 0 nets.

The two-round stage of commit 5d5b3cd (the Makefile's recipe, run by hand
in a clone) was tried on run 017's ECO database, the input of its sizing
stage. Its first round repeated run 017's figures exactly (208 cells, 494
nets routed clean). Its second round, on the extraction of that routing
(setup +0.01 ns, 217 slew and 30 capacitance misses), resized 26 cells (6
for setup, 20 drivers), moved 13 and routed 65 nets clean. Extracted at ss
by the view script and timed in a scratch session before the antenna
rounds: setup +0.05 ns (TNS 0), 92 pins over a slew limit and 13 over a
capacitance limit, against run 017's 217 and 30 at the same point. Its
antenna rounds found 15 and then 3 nets.

Neither change has been through a full run yet.
