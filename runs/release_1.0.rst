Release 1.0: the release run on run 017's final layout
======================================================

Release 1.0 is commit 930541a, on which run 017's fill, GDS, views and
``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone (its stages up
to detailed routing were built at a94ff9b and its ECO at 4bdb5ce, whose
inputs are unchanged at 930541a; see run 017's record). The block is
**not signed off**: the release carries the best routed database so far,
with its open items listed in ``signoff/pending``.

``signoff run signoff/crx.toml -j 6 --release --out build/signoff/release``
ran once, in the same clone and on the same final database, beside the
``make signoff`` run, from 11:32 to 12:17. Its verdict:

.. code-block:: text

   SIGNOFF FAIL crx (not signed off): 24 passed; failed: antenna, slack, clocks,
   electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

With the release bars an open item fails, so each row of the pending list
shows as a failure here:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net260 on met3 at
        u_capture.adc_word[0]_reg/D (ratio 13489.78, at most 8694.44)
   FAIL  electrical   9 of 19 items passed
        fail slew/func/ss_100C_1v60: 200 pins over; worst u_group_b.u_butterfly._5372_/A
        7.119 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 30 pins over; worst
        u_group_a.u_write_crossbar._23958_/Y 211.6 fF (at most 115.4)
        fail slew/func/tt_025C_1v80: 40 pins over; fail capacitance/func/tt_025C_1v80: 3 pins over
        fail slew/func/ff_n40C_1v95: 12 pins over (and the same in shift)
   FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.033493 ns (at least 0),
        u_group_a.stage_last[7]_reg/Q to u_group_a.u_write_crossbar.write_data[106]_reg/D;
        1 of 17127 endpoints miss
   FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row crx:clocks: remove the row
   FAIL  record       19 of 21 items passed
        fail excepted_endpoints: 4543, recorded as 4505 (within 0.02)
        fail setup_slack_ns: -0.033493, recorded as -1.6913 (within 0.267)

Every other check passed: design, size, structure, equiv, bench, crossings,
coverage, placement, parasitics, grid, corners, macros, constrained, sdc,
exceptions, power, routing, ir, gatesim, rtl, lvs, mutants, drc and goals.

* ``clocks`` failed only on its pending row: the scan clock's port skew in
  shift, which failed run 014's sign-off run at 1.294 ns, is 0.307 ns at ss
  against 1.2 ns here (``u_apb.prdata[25]_reg/CLK`` at 4.55 ns, mean
  4.242 ns), and every other clock item passed, the clock slew at tt at
  125.64 ps against 150. The row ``crx:clocks`` was removed after this run.
* ``record`` compares the run's figures with ``runs/signoff.csv``, which
  held run 014's figures when the release run started; run 017's ``make
  signoff --record`` wrote its own figures there afterwards.
* ``antenna``, ``electrical`` and ``slack`` are the open rows of the
  pending list, with their causes and attempts.

Hold is met in both modes at every corner, with +0.000452 ns at the worst
endpoint. Timing and power that involve the SRAMs rest on their
typical-only Liberty and are estimates.
