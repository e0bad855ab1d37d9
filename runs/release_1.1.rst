Release 1.1: the release run on run 021's final layout
======================================================

Release 1.1 is commit df9bd51 (tag v1.1). Run 021's stages were built at
24910cf in a clean clone from synthesis, ``make signoff
SIGNOFF_ARGS=--record`` ran at 0e8f078, and df9bd51 adds the recorded
``runs/signoff.csv``, the pending file with run 021's figures and the
layout picture; no stage's inputs differ between the three commits (see
``runs/021_clean_build_and_limit_margin.rst``).

``signoff run signoff/crx.toml -j 8 --release --out build/signoff/release``
ran once, in the same clone at df9bd51 and on the same final database,
from 09:32 to 09:55. Its verdict:

.. code-block:: text

   SIGNOFF PASS crx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed (21 of 21 figures within 2% of
``runs/signoff.csv``). ``lock`` is not applicable in the clone, which holds
no locked files to compare against; ``signoff lock`` in the project passes.

The sign-off command signs the release off. The project's own checks in the
same ``make signoff`` do not all pass, and they stay open in
``signoff/pending``:

* ``scripts/clock_report.tcl``: ``clk_core`` insertion 3.885 to 4.241 ns
  against 3.8 ns at ss (latest sinks of the regions), and group A's skew
  0.655 ns against 0.5 ns.
* ``scripts/slew_report.tcl`` at ss: 43 ``clk_core`` and 12 ``clk_adc``
  pins over the 0.5 ns clock slew limit, and 57 ``scan_clk`` pins in shift;
  none at ff.
* Global routing leaves 7 overflow, which detailed routing clears.
* The FIFO start latency item (the pending file's first row).
