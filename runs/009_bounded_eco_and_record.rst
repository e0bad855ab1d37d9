Run 009: a bounded ECO on run 008's routed layout, and a recorded sign-off run
================================================================================

Run 008's layout through detailed routing is kept: the stages up to routing
are those of commit 652d368 (``route.odb`` of run 008). Its ECO stage never
reached its end, and this run first took it further, then replaced it by a
bounded ECO (commits cbdd943 and 20abbb8), which ``make`` carried through
fill, GDS, the hand-off views and ``make signoff`` with ``--record``, in a
checkout of commit 20abbb8. Figures come from the stage logs named in each
section, from ``scripts/`` run on the databases of the build folder, and
from the sign-off run.

Where run 008's routed misses come from
---------------------------------------

The routed database was timed twice in one session at ss: once on the
placement estimate (``estimate_parasitics -placement``) and once with the
ECO stage's SPEF extracted by OpenRCX.

- On the estimate it meets setup (+0.01 ns); extracted it reads -2.33 ns,
  TNS -175 ns.
- 6,106 input pins are over the 0.5 ns slew limit extracted. 5,522 of them
  read over 0.3 ns on the estimate too, where the extracted slew is a
  median 1.38 times the estimated one; most of them lie within 0.2 ns of the
  limit.
- 237 pins are over 1 ns extracted (241 in run 008's sign-off report), and
  they come from a few routes:

  - ``net18023``, a scan-enable net from one ``buf_16`` to 12 loads, runs
    306 um of its 1,510 um on li1 and reads 9.45 ns. 47 nets carry more
    than 20 um of li1, 11 more than 100 um.
  - 62 nets of up to six pins run more than twice their half perimeter plus
    200 um. ``net6389`` joins two pins 149 um apart with 4,130 um of wire
    around bank A2 (757 fF, 5.4 ns at its loads), ``net1016`` two pins
    205 um apart with 2,275 um.
  - The scan-enable nets that took the regional gates' SCE pins, 2 mm west
    of their drivers, read 1.33 ns on the estimate already (1.79 ns
    extracted). The tree stage repairs with ``scan_en`` held low by case
    analysis, and ``repair_design`` leaves constant nets alone: run again on
    the tree's database it changed nothing on them, and with the case
    lifted it repaired 10 nets with 16 buffers and 31 resized cells, leaving
    the clk_adc pin's wire to its mux (0.73 ns, a clock net) and one trunk
    input at 0.50 ns. The resize stage already lifts the case for its own
    repair.

- Of global routing's overflow of 472, 237 lies on gcell edges inside a
  bank's outline and 57 on its edge, all edges with no capacity: routes
  that global routing laid across a bank's obstructions. The other 178 is
  on edges with some capacity, most at both ends of the channel between
  banks A1 and A2 (x = 1,400 to 1,600 um) and at row B's mouths.

The ECO with the full slew repair
---------------------------------

The ECO stage of commit d84784b (run 008's repair, at most two antenna
rounds) ran again on the same database: 26 hold buffers in scan shift; 627
buffers resized and 2,038 added for slew and capacitance; setup repair to
-0.348 ns on its estimates; 2,838 cells new, resized or moved, and the wires
of 3,544 nets taken. Its detailed route (``eco_func.log``, 12 threads):

.. code-block:: text

   iteration        0       1       2       3       4       5       6
   violations  87,548  45,625  41,128  25,604  21,248  19,098  17,178
   minutes         16      16      10      20      21      22      21

From the fourth iteration on the router kept only 2 to 4 of its 12 threads
busy on average (CPU time over elapsed time), and the count fell by about
10% an iteration. It was stopped after 2 hours 9 minutes. Where its
violations lay was not read, since the router writes its report only at
the end.

The bounded ECO
---------------

``flow/eco.tcl`` now repairs slew only where it is over 1 ns (the SDC's
0.5 ns limit is raised to 1.0 ns for ``repair_design`` alone), capacitance
everywhere, and lifts the mode pins' case analysis for that repair; setup
and hold repair are as before. On the same database (``eco_func.log``):

.. code-block:: text

   step                 found                       changes
   scan shift hold      -                           26 hold buffers
   slew over 1 ns       82 slew, 56 capacitance     21 buffers, 42 resized
   setup                227 endpoints, -2.33 ns     340 buffers resized, 8 cloned, 61 pin swaps
   hold                 3 endpoints                 1 buffer
   after, estimates     setup -0.182 ns

250 cells were new, resized or moved, and the wires of 477 nets were taken.
Detailed routing of the changed nets (``eco_func.log``, 12 threads, 27
minutes with pin access) went:

.. code-block:: text

   iteration        0      1      2     3     4     5    10    20    40    59
   violations   8,192  3,033  2,705   611   320   261   112    41    14     8

The session saved ``eco/routed.odb``. The antenna session
(``eco_antenna.log``) found 170 nets over the ratio and put in 327 diodes;
after its routing 7 nets were over, and a second round put in 42 more. The
router left 2 violations after the first round and none after the second,
15 minutes a round. The whole stage took 63 minutes.

The first attempt at this stage (commit cbdd943) stopped in its first
antenna round: ``repair_antennas`` had legalised a diode beside a
``conb_1`` without the tie cells' padding, the placement check failed, and
the routed ECO, kept only in the session, was lost. The antenna rounds now have a session of
their own that starts from ``eco/routed.odb``, and detailed placement takes
the new diodes again, with every routed cell locked, before the fillers
(commit 20abbb8).

On the routed ECO database ``net18023`` now carries 1 um of li1 and
``net6389`` 243 um of wire instead of 4,130; ``net1016`` still runs
2,275 um between two pins 205 um apart.

Trials for the next run, at global route
----------------------------------------

Each ran from run 008's legal placement (or from its synthesis, for the
floorplan) in a build folder of its own, on three cores beside the ECO.

.. code-block:: text

   trial                                         slew misses after the tree   overflow   setup at global route
   run 008 as built                              59 (estimate)                472        -0.59 ns
   tree stage's repair with the case lifted      -                            489        -0.64 ns
   the same, and soft blockages at row A's
   south mouths (40 um deep, 20 um wings)        7 (estimate)                 1,779      -

Lifting the case in the tree stage repairs the scan-enable tree with the
rest, and leaves the routing much as it was. The blockages at row A's south
mouths moved the engines in global placement, and the overflow rose most at
row B's mouths (x = 1,400 to 1,800 um, y = 400 to 600 um), so the stage
stopped at its limit of 600 before timing: dropped.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the checkout of commit 20abbb8
built the fill, GDS and hand-off views from the ECO database and ran the
project's scripts and ``signoff run`` in full, both modes, every corner.
That run read the pending list of commit 20abbb8, whose rows for routing
and LVS no longer had anything under them, so those two checks failed on
their stale rows alone (``remove the row``). The list was brought up to
date and ``signoff run signoff/crx.toml --record`` ran again in full on the
same layout; its verdict and figures are the ones recorded in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN crx (not signed off): 26 passed; open: antenna, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock design size structure bench equiv crossings placement coverage
         parasitics corners grid macros clocks constrained sdc exceptions
         gatesim power routing ir mutants rtl lvs drc goals
   OPEN  antenna     3 nets: net19546 and net19547 on met3 at the FE and GA
                     gates' SCE pins, macro_read[6] of bank B3 on met1
   OPEN  slack       setup/func/ss -1.180 ns, 72 of 16,953 endpoints (TNS
                     -21.15 ns), worst bank B3's dout1[26] to its read
                     register; hold met in both modes at ss, tt and ff
   OPEN  electrical  slew/ss 6,567 pins (worst 9.566 ns at the GA gate's SCE
                     diodes), 440 at tt, 109 at ff; capacitance/ss 36 pins
   N/A   record      19 figures written to runs/signoff.csv

The project's scripts on the final layout: SCAN PASS, 3,285 bits through
the eight chains; FOUR-STATE PASS, and the bad case fails as it must; the
floorplan check finds no violation at 46.01%; the clock report fails on
insertion and on the skew in groups A and B (table below), and fails as it
must with the tightened limits.

.. code-block:: text

   region    flops  srams    min      max     skew     run 008 before the ECO (max, skew)
   FE         1765      0   3.647    3.927    0.281    3.940  0.302
   GA         2185      8   3.337    3.948    0.611    3.945  0.609
   GB         2185      8   3.347    3.904    0.557    3.901  0.559
   SL          896      0   3.633    3.815    0.181    3.816  0.186
   ungated     392      0   3.332    3.944    0.612    3.955  0.626
   domain                   3.332    3.948    0.616    3.955  0.626

The gates' clock pins agree within 1 ps at 0.437 ns, 94.7% of the flops are
gated, and the gate enables meet setup with 0.818 to 2.391 ns.

What the ECO did and did not fix:

- Setup went from -2.329 ns (227 endpoints) to -1.180 ns (72 endpoints).
  The worst path starts at bank B3's ``dout1[26]``, an SRAM output that
  drives 87 fF against the 27.6 fF of its Liberty, so it is an estimate;
  the ECO left the SRAM outputs' loads as they were.
- Hold is met in both modes at every corner (run 008: -0.002 ns at tt in
  shift).
- The routing shorts and LVS faults at bank A2's corner are gone: the ECO
  took the wires of the two nets and routed them again. The kit's DRC deck
  passes, as on run 008's layout.
- Antennas went from 161 nets to 3.
- Slew misses at ss stay at about 6,500, most of them under 0.7 ns, as the
  bounded repair leaves them. The worst got worse: each of the four regional
  gates' SCE nets is now driven from 2 mm east by a ``clkbuf_1`` that the
  ECO put in (``wire19549``, ``wire19555`` to ``wire19557``), 9.57 ns at
  ss, since the ECO times the nets that it creates by their pin loads
  alone. Two of these nets are also two of the three antenna misses. With
  the tree stage's repair lifting the case (commit 10ee546), the trials
  above repaired these nets before routing, on placement parasitics.

A second repair in the ECO, after the record
---------------------------------------------

To take the nets that the ECO creates, a trial added a second slew and
capacitance repair over 1 ns, on placement parasitics, after the setup and
hold repair, and ran the whole stage again from run 008's routed database
in a build folder of its own. That repair found 5 slew and 7 capacitance
misses, inserted 13 buffers and resized 5, and the gates' SCE nets came to
``buf_16`` drivers 1.1 to 1.5 mm from the gates. ``signoff run --only
electrical,slack,antenna,routing`` on its finished layout:

.. code-block:: text

   figure                       run 009 (recorded)    trial
   slew misses at ss            6,567, worst 9.566    6,565, worst 5.192 ns
   capacitance misses at ss     36                    29
   antenna nets                 3                     1
   setup at ss                  -1.180 ns, 72         -2.659 ns, 62
   routing                      clean                 8 met2 shorts of net13310 with bank A2

The worst setup path is the same SRAM output (bank B3's ``dout1[26]``), and
the shorts are run 008's at bank A2's corner again, after 8 violations were
left by the ECO's routing. The trial is not taken into the flow.

Not run or not kept
-------------------

The full-slew ECO was stopped at its seventh iteration, and its database
was not kept. The second-repair trial ran only the four sign-off checks
above. The trials' build folders are not part of any run in the
table. The tree-stage change of commit 10ee546 was judged at global route
only; no layout has it yet. The capacitance of each net, estimated against
extracted, was not compared (a script for it failed to read the report and
was not fixed); the slew comparison above stands in for it.
