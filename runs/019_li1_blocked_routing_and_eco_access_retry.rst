Run 019: routing with li1 blocked outside the rows, and the ECO's DRT-1231 retry
===============================================================================

Run 019 is the first detailed route of the flow from commit e1ba393 on: the
global route blocks li1 wherever no row lies (``flow/li1_rows.tcl``), and the
first ECO keeps the SRAM nets' wires. A clone at commit 2e93105 took run
018's stages through the clock tree (the clone's build held them; no input of
those stages differs between 265641d and 2e93105) and built global routing,
detailed routing and the first ECO. It did not reach the sizing stage: it was
stopped in the first ECO's antenna rounds to give its cores to run 020, which
carries the same flow and the ADC pin registers' placement as well. Figures
are at ss from the stage logs, and those that involve the SRAMs are
estimates.

Global and detailed routing
---------------------------

.. code-block:: text

   global route    overflow 7 (li1 2, met2 3, met3 1, met4 1), setup -0.62 ns, TNS -1.86 ns
                   (the trial tg1 of run 018's record, the same database)
   detailed route  clean after 48 passes in 2 h 22 min (run 017's: 36 passes, 3 h 41 min)
                   no li1 wire in the nine row-free boxes (run 017: 62 nets, 3,617 um)
                   247 nets over the antenna ratio after the stage's check (run 017: 252)

The first ECO and DRT-1231
--------------------------

The first ECO's functional session (repair on the extraction: setup -2.12 ns
and TNS -51.17 ns before it, 174 driver buffers for nets over a limit with 1
pin left, 256 cells new, resized or moved) stopped the router 60 s into its
first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_group_b.u_peak.peak_mm\[25\]_reg/RESET_B does not have access point

The stage then took the wires off that flop's six nets and routed again in
the same session, as it had done since run 007. That second routing started
from the first attempt's markers (its first line read "Completing 10% with
5115 violations", the count at which the first attempt had stopped) and
ended after 50 passes with 5,115 violations, where run 018's ECO routing
had reached 139 after 10 and 0 in the end. The antenna session, a session
of its own, met DRT-1231 at the same pin (the flop's nets had been drawn
again) and stood at 6,107 violations after 6 passes when it was stopped.

Commit 0a1979f: a session that DRT-1231 stops appends the pin to
``eco/access_pins.txt`` and ends with status 75, make runs the session
again (at most four times, each failed log kept as ``LOG.N``), and every ECO
session takes the wires off the nets of the cells so named before it routes.
The eco stage starts the list afresh and the sizing stage starts from the
eco stage's list. The clone took ``Makefile``, ``flow/eco_route.tcl`` and
``flow/eco_size.tcl`` from that commit and ran the eco stage again from its
start:

.. code-block:: text

   func, attempt 1   DRT-1231 at u_group_b.u_peak.peak_mm[25]_reg/RESET_B, recorded, status 75
   func, attempt 2   wires of the flop's 6 nets removed first; routing 7,432 violations after
                     the first pass, 0 at 23:43 (about 65 min, 2 left for most of the passes)
   antenna round 1   277 nets over the ratio; stopped during its routing at 00:30

Run 020's first ECO met DRT-1231 at another flop's ``RESET_B``
(``u_sequencer.read_tail_b[2]_reg``) and routed clean on its second attempt
in the same way.
