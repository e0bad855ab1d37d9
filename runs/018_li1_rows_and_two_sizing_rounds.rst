Run 018: two sizing rounds, li1 kept inside the rows, SRAM nets left routed
===========================================================================

Run 018 is the first full build of the two-round sizing stage (commit
5d5b3cd) and the shared antenna rounds (64ca9e9), with two changes to the
sizing stage that this run's trials called for (265641d). A clean clone at
commit 676b5c8 built every stage through global routing; its tree and
global-route databases are byte-identical to run 017's (``cmp``), and the
input hash of the detailed-routing stage (its stamp) equals run 017's. The
build redoes a stage only when its inputs' content changes, so run 017's
routed database, with its reports and log, was taken for run 018's
detailed-routing stage in place of another 3 h 41 min of routing; detailed
routing was not run again. The clone was then moved to commit 1745f55
(documents only) for the first ECO stage, and to 265641d, which changes
only ``flow/eco_size.tcl``, before the sizing stage started; no input of an
earlier stage differs between these commits, so every stage rests on the
content of 265641d. ``make all`` ended at 17:31 and ``make signoff
SIGNOFF_ARGS=--record`` ran in the clone after it. Figures are at ss from
the stage logs unless a line says otherwise, and those that involve the
SRAMs are estimates.

li1 outside the rows
--------------------

Run 017's worst slew, 7.11 ns at group B's butterfly on
``limit_net_115909``, is not a driver's weakness: the net's SPEF at ss has
one resistor of 36,425 ohm, and its DEF a li1 wire from y = 471 to 871 um
at x = 1,081.23 um, 0.9 um east of bank B1's edge. The li1 wires of run
017's routed, ECO and sizing databases were measured (each written as DEF
by ``odb.write_def``, and its li1 segments scanned): the routed one had 14
segments over 50 um and the final sizing database 15, all running
north-south along a bank's edge, the longest 400 um from the bank's bottom
to its top, where the row cut leaves a 2 um halo with no row and so no cell
li1 to stop the router.
The global route's li1 obstruction covered the banks' outlines only, and
li1 is a signal layer at a tenth of its tracks. On the final sizing
database 62 nets had li1 wire in the parts of the die that no row covers,
among them the SRAM address nets (``u_group_a.bank_macro[3].u_sram.read_address[2]``,
399 um), the scan-enable net of bank A0's ``read_data`` registers
(``net5200``, 368 um; 3.50 ns) and two ECO driver-buffer nets.

The rows' complement is nine boxes: each bank's column with its halo (and
A3's out to the die's east edge, where the gap under 14 um has no row) and
the keep-out. Trial ``tl1`` blocked li1 there, 0.2 um short of the rows,
on a copy of run 017's final sizing database (its final layout before
fill), took the wires off the 62
nets (and, by the access clearing of the time, off the 712 SRAM nets) and
routed them again (4 threads; 0 violations in 14 min, no li1 left in the
boxes). Extracted at ss by the view script and timed with the
functional constraints in a scratch session:

.. code-block:: text

                                   run 017 final layout   trial tl1
   worst slew (ns)                 7.11                   2.96
   pins over a slew or cap limit   226                    207
   worst setup (ns)                +0.01                  0.00

SRAM nets in every ECO session
------------------------------

Every ECO session logged "pins without an access point on 712 nets". The
procedure takes the wires off each net with a pin that has no preferred
access point, a guard against DRT-1231 since run 007. A scratch session on
run 017's final database listed those pins: all 712 are SRAM pins, the 89
connected pins of each of the 8 banks, while the router's own pin access
reports ``#macroNoAp = 0``: it finds access for the macros' pins but
stores no preferred point for them. Each session of the first ECO, each of
its antenna rounds and each sizing round had therefore drawn every SRAM
net again, the SRAM tap nets of the clock trunk among them, and bank B0's
``csb0`` net, one of run 014's three antenna misses. The sizing stage at
265641d leaves macros out of that clearing.

Trials of the sizing stage at 265641d
-------------------------------------

Trial ``tl2`` ran the stage's two rounds at 265641d (4 threads) on run
017's ECO database, with round 1's extraction from the trial of the
two-round stage at 5d5b3cd (``tz17c``), and both were extracted again at ss
before antennas and timed in the same scratch session:

.. code-block:: text

                                 5d5b3cd (tz17c)        265641d (tl2)
   round 1: cells resized        208                    208, and 62 li1 nets (3,617 um) routed again
            nets routed again    494 + 712 SRAM nets    556
            slew / cap misses    217 / 30               176 / 26
            worst slew (ns)      7.11                   2.59
            worst setup (ns)     +0.01                  -0.05
   round 2: cells resized        26                     25
            slew / cap misses    92 / 13                61 / 11
            worst slew (ns)      7.11                   1.82
            worst setup (ns)     +0.05                  +0.05

Global route with li1 outside the rows blocked
----------------------------------------------

Trial ``tg1`` ran the global route with the nine boxes blocked from the
start (the flow at commit e1ba393) on run 018's tree database: overflow 7
against run 018's 6, worst setup -0.62 against -0.61 ns, TNS -1.86 against
-1.79 ns, wirelength 7.012 against 7.016 m, li1 resource 45,011 against
45,379. The router's guides are whole gcells, so their count on li1 in the
boxes (991 against 1,013 on 515 and 518 nets) shows little; the detailed
router keeps the obstruction inside its guides.

First ECO
---------

The first ECO ran at 1745f55 on run 017's routed database with the same
inputs as run 017's, and its shift and func sessions logged the same
figures (13 cells in shift; 276 cells new, resized or moved, wires of 311
nets removed, routing clean). Its antenna rounds now run up to three with
a check after the last routing: 291, 22 and 3 nets over the ratio, and 2
after the third round's routing (run 017 stopped after two rounds, 291 and
22, with no check after).

Sizing ECO
----------

.. code-block:: text

   round 1  before:  worst slack max -1.79   tns -31.98   hold 0.00   slew 654, capacitance 20
            passes:  47 endpoints, 310 cells tried, 183 changed; 2 endpoints, 17 tried, 5 changed
            drivers of nets over a limit: 34, resized 22
            after:   worst slack max +0.06   tns 0        hold 0.00   slew 76, capacitance 6
            209 cells resized, 110 moved by legalisation; li1 blocked in 9 boxes, 62 nets
            with 3,617 um of li1 there; wires of 558 nets removed, SRAM nets kept;
            routing clean at 17:01, no li1 left in the boxes
   round 2  before:  worst slack max -0.01   tns -0.01    hold 0.01   slew 176, capacitance 29
            passes:  4 endpoints, 61 cells tried, 2 changed; 1 endpoint, 30 tried, none changed
            drivers of nets over a limit: 33, resized 17
            after:   worst slack max -0.01   tns -0.01    hold 0.01   slew 62, capacitance 13
            19 cells resized, 12 moved; wires of 49 nets removed; routing clean at 17:09
   antennas 20, 2 and 1 nets over the ratio in three rounds, 1 after the last routing
            (net273 on met3 at u_capture.adc_word[21]_reg/D, 11,044.56 against 10,781.00)

The second round found no larger drive that helped its last endpoint.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in the clone at 265641d on the
final database (17:31 to 18:10):

.. code-block:: text

   clock_report       FAIL: FE insertion 4.081 ns; GA 3.910; GB 3.951; SL 3.953; ungated 4.166 ns
   clock_report_shift PASS
   slew_report ss     FAIL: clk_core 7, clk_adc 10 over 0.500 ns, no SRAM input (shift: scan_clk 17)
   slew_report ff     PASS (func and shift)
   four_state         FOUR-STATE PASS
   scan_shift         SCAN PASS 3291 bits through 8 chains of 200..1243 flops
   check_floorplan    0 violations, utilization 46.12%
   failing cases      each fails as it should (tight clock and slew limits, an enable
                      exception, a bad four-state bench, a bad clock table, congestion
                      on a placed database, the pin table, model and abstract cases)
   signoff run        SIGNOFF OPEN crx (not signed off): 25 passed; open: antenna,
                      slack, electrical

The sign-off run's open items, each listed in ``signoff/pending``:

.. code-block:: text

   antenna     net273 on met3 at u_capture.adc_word[21]_reg/D, ratio 11,044.56, at most 10,781.00
   electrical  slew ss (func and shift): 66 pins over; worst wire942/A 1.949 ns (at most 1.5),
               u_group_a.u_write_crossbar._24796_/Y 1.931 ns (at most 1.498)
               capacitance ss: 13 pins over; worst _24796_/Y 181 fF (at most 137.3)
               tt and ff: none
   slack       setup func ss -0.008377 ns, 1 of 17,127 endpoints,
               u_group_b.u_rotator.output_product[3].factor[2].multiplier_register[13]_reg/Q
               to u_group_b.u_rotator.output_sum[1].imag_sum_register[16]_reg/D

Clocks, DRC, LVS, routing, power (149.82 mW), IR drop and the
rest pass; hold is met in both modes at every corner (+0.002 ns worst).
Against run 017: setup -0.033 to -0.008 ns, slew and capacitance misses at
ss 200 and 30 to 66 and 13, and none at tt (40 and 3) or ff (12), the
worst slew 7.119 to 1.949 ns, SRAM inputs over 0.5 ns 1 to 0, ``clk_core``
pins over 0.5 ns 11 to 7; the antenna count (1 net, the same kind) and
the insertion (4.168 to 4.166 ns at the latest sink) did not move, since
the first ECO, which drew every SRAM net again, was run 017's with one more
antenna round.

The net over the antenna ratio runs from the ADC input's port buffer
``input274`` (a ``buf_4`` at x = 686 um on the south edge) to the capture
flop 965 um east, 1,130 um of wire with 45 diodes on it: every round's
diodes are reached by new wire. Run 017's net over the ratio
(``net260``, ``adc_word[0]``) is the same kind. On run 018's final layout
the placer has put the 64 capture flops at x = 1,066 to 1,995 um, all but
four east of 1,600 um, while the ``adc_data`` pins stand at x = 517 to
1,037 um on the south edge (read from the final DEF), so every ADC input
net runs hundreds of microns along the edge.

The worst setup endpoint is a sum register of group B's rotator; the
sizing's second round started at -0.01 ns on its extraction and found no
larger drive that helped its last endpoint under the margin (which
endpoint that was, the log does not say). The layout
picture is ``runs/final_018.png``; the global route is run 017's, so its
congestion map is ``runs/congestion_017.png``.

Driver buffers, a trial
-----------------------

The sizing stage adds no buffer, and the worst slews left are on nets
whose driver has no larger drive: ``_24796_`` and ``_24789_``, ``o21ai_4``
cells of group A's write crossbar at x = 960 um, y = 1,250 um, drive 854
and 840 um of routed wire, about 3.2 times the distance, to the long-wire
buffers ``wire942`` and ``wire944`` 264 um east. A probe on the extracted
final layout showed that ``insert_buffer -net`` leaves the net with its
SPEF wire on the new buffer's output and moves the driver to a new net
without parasitics, so the change can only be judged after routing and a
new extraction. Trial ``tb2`` ran the sizing stage's second round on run
018's round-1 database and extraction with a ``buf_16`` beside each driver
of a net over a limit that had no larger drive left or kept its size (16
drivers: 8 ``o21ai_4``, 6 flops, 2 ``buf_16`` repair buffers), legalised
and routed them with the resized cells (0 violations), and was extracted
at ss and timed in the same scratch session:

.. code-block:: text

                             run 018 round 2   trial tb2
   slew / cap misses         62 / 13           21 / 1
   worst slew (ns)           1.96              3.37 (the reset net of group B's write selects)
   worst setup (ns)          -0.01             -0.67 (recovery at the FIFO's reset synchroniser)

The buffers took most misses away, but one of the two ``buf_16`` repair
buffers, ``wire1785``, drives a reset net (``net1776``, 3,323 um of wire
from x = 207 um in row A's band to the set pins of group B's write selects
at y = 450 um); that net, routed again, came out slower and broke recovery
timing. A buffer beside a driver that is already a ``buf_16`` does not
shorten its wire. The step needs a buffer part-way along
such nets instead, and a setup guard judged after routing; it is not in
the flow.

Flow changes after run 018
--------------------------

- Commit e1ba393: ``flow/li1_rows.tcl`` holds the row-free boxes and the
  search for li1 in them; the global route blocks li1 there from the start
  (judged by trial ``tg1`` above), and the sizing stage sources the same
  file. ``flow/eco_route.tcl``'s access clearing leaves a macro's pins out
  in both ECO stages, so the first ECO no longer draws the SRAM nets again.
  Neither has been through a full run: the global route's change needs a
  new detailed route.
- Commit 9ad18aa: global placement holds the 64 ADC pin registers two
  rows above their pins. A trial on run 018's scan-replaced database
  through legal placement (``make place report``) took the wire from the
  ports to the registers from 61,040 to 856 um (worst 1,235 to 20 um) and
  the registers' output nets from 5,524 to 9,322 um (worst 435 to 285 um);
  placed setup at ss went from +0.368 to +0.465 ns on ``clk_core``, +5.497
  to +5.486 ns on ``clk_adc`` and +3.789 to +2.363 ns on ``scan_clk`` in
  shift, and hold at ff stayed at +0.12 ns. Not yet routed.
- Open for the next run: the last slew and capacitance
  misses, which need buffers, and the trunk's insertion.
