Clock trunk
===========

``clk_core`` reaches about 7,400 flops and 16 SRAM clock pins spread over the whole
2.6 x 1.7 mm core, from a pin on the west edge just south of the PLL keep-out.
We distribute it through a trunk of our own: a root cluster in the pocket below
the keep-out, one line of strong buffers from the root to each group of taps, and
leaf trees that the tree builder makes below the taps. The trunk is built by
``flow/trunk.tcl``, balanced by ``flow/trunk_balance.tcl`` and driven by
``flow/cts.tcl``. ``scripts/clock_report.tcl`` measures the result on the routed
database.

Root cluster
------------

The scan mux ``u_mux_core``, the four regional gates and the root buffer of the
ungated branch are placed by the script within 70 um of the ``clk_core`` pin,
below the keep-out's south edge. The mux drives the four gates and the root
buffer directly. The root buffer (``clock_root``, a ``clkbuf_16``) takes the place
of a gate on the ungated branch, so that every sink, gated or not, sees one cell
between the mux and its trunk. We do not put a buffer ahead of the gates: the mux
drives five pins within a few microns, and a buffer there would add 0.3 ns to
every sink without improving anything. The gates' clock pins therefore share one
net and arrive within a few picoseconds of one another, at about 0.45 ns, which
is earlier than the 0.9 ns of the budget in the specification's section on the
clock trunk and leaves that margin to the trunk.

Beside each gate stand the line buffers of its region, one for each line
described below. The sequencer registers that drive the enables are ungated sinks
and are clocked at the end of the ungated trunk, about 3 ns after the gates.

The gates' test enables (``SCE``) get a ``buf_4`` of their own in the cluster,
``gate_scan_enable``, fed from the ``scan_en`` pin beside it. Before run 010
they were leaves of the scan-enable tree that the resize stage had built for
the gates' places before the trunk moved them, and in run 009 they were driven
from 2 mm east with 9.57 ns of slew at the slow corner.

Bands, lanes and taps
---------------------

The SRAM rows leave four free bands, and each has a lane along its middle that
the trunk follows:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Band
     - Extent
     - Lane and access from the root
   * - north
     - read band A, above row A
     - along the band, reached through the 60 um channel between the keep-out's
       halo and bank A0, so the trunk wraps the keep-out's south-east corner
   * - middle
     - between the rows
     - along the band, straight from the root
   * - south
     - below row B
     - along the band, reached through the 60 um channel west of bank B0
   * - east
     - east of row B, below row A
     - up and down the column, reached along the middle lane

The script finds the keep-out, the macro rows and the channels by query and
classifies every sink by band. The flops of a band are cut into clusters of at
most 128 flops whose width plus height stays under 450 um. Each cluster gets a
tap, and every SRAM clock pin gets a tap of its own (a ``clkbuf_4`` six microns
off the pin, outside the macro). A cluster that small needs two levels of leaf
tree, so all taps have the same depth below them.

The taps of a band are then grouped until the wire that one buffer would drive to
reach a group, estimated as a fishbone along the group's wider side, stays under
1 mm.

Lines
-----

Each group of taps has its own line from the root: a line buffer beside the gate
and as few repeaters along the route as keep every buffer within 1.5 mm of wire
(2 mm before commit a94ff9b),
the last buffer driving the group's taps. A line's wire is its route plus the
fishbone of its group. The buffers stand an equal share of that wire apart, so a
line of 3.2 mm has a repeater after 1.6 mm, and a line under 2 mm has only its line
buffer. A line's first buffer is a ``clkbuf_16`` and its repeaters are ``buf_16``
(from commit 4facc90; before it every trunk buffer was a ``clkbuf_16``). At the
slow corner, with 0.4 ns of input slew and 0.3 pF of load, the kit's tables give
``buf_16`` 0.60 ns against 0.67 ns for ``clkbuf_16``, with the same output slew.
Its input takes 13.3 fF against 7.5 fF, and a regional gate drives a dozen line
buffers or more, so the first buffer stays a ``clkbuf_16``: with ``buf_16``
there too, the lines of groups A and B came out 0.2 ns later at the tree stage
on run 014's placement. A single line per group, rather
than one trunk per band that branches, keeps each buffer's load to one segment of
wire and one group of taps, which at the slow corner is what decides the delay of
a stage.

Fewer, longer segments give the shorter insertion delay here. With ``clkbuf_16``
at the slow corner a stage costs about 0.3 ns plus about 0.2 ns for each
millimetre of wire that it drives, slew included, so a long segment saves the
buffer's own delay. The earlier limit of 2 mm was chosen to keep the slew at the
next buffer under 0.45 ns on the estimate, inside the 0.5 ns that the
constraints allow on clock paths. A limit of 1.6 mm made the slowest tap 0.3 ns later, and
one of 1.4 mm with ``buf_16`` repeaters made the balance goal 0.155 ns later on
run 014's placement. Routed, run 014's segments of 1.4 mm reached 0.42 to
0.43 ns at the next buffer and one of 1.7 mm 0.52 ns, and the segments that end
on a group of tap heads 0.46 to 0.49 ns; 117 ``clk_core`` pins were over 0.5 ns
before the ECO, most of them tap heads, delay cells ahead of them, and the
antenna diodes on the same nets, and after the ECO 126, worst 0.638 ns at the
end of a 1.8 mm segment. The limit is therefore 1.5 mm, which costs the
insertion delay of the lines of 3 to 4 mm one stage. On run 017's final
layout, with 1.5 mm segments, 11 ``clk_core`` pins are over 0.5 ns at ss,
worst 0.549 ns at ``trunk_ungated_middle_3_1/A``, on a line that the ECO
stage gave a diode and new wires (4 before the ECO), and in shift 21
``scan_clk`` pins, the same trunk pins and ``clk_adc``'s leaf buffers at
0.521 to 0.524 ns. On run 018's final layout 7 ``clk_core`` pins are over,
worst 0.547 ns at the same pin, 10 ``clk_adc`` pins at 0.521 to 0.524 ns,
and 17 ``scan_clk`` pins in shift. On run 020b's, whose tree was built on
run 020's placement, 43 ``clk_core`` pins are over, worst 0.814 ns at
``trunk_ga_north_2_2/A``: the net from ``trunk_ga_north_2_1`` runs 2,699 um
of wire to it, 1,118 um east along the north band (run 018's line had 919
um), and ``trunk_fe_east_2_0``'s net 2,393 um for 1,322 um; 12 ``clk_adc``
and 57 ``scan_clk`` pins in shift.
Run 021 repeats run 020's placement, tree and routing exactly and has the
same counts (0.815 ns worst). The north line's route drops through the
channel between banks A0 and A1 to the band between the bank rows, runs
east there and climbs again between A2 and A3. The global router chose it
in its overflow iterations: along the straight path, the met3 gcell rows
at y = 1,683.6 and 1,690.5 um have 6 and 7 gcells at or over capacity, and
the net's spacing rule wants a free track on each side. Routing the trunk
nets ahead of the signals, or keeping part of the north band's met3 for
them, would remove the detour; neither has been tried (run 021's record).
Run 023, on the placement of the repaired RTL, has 31 ``clk_core`` pins
over at ss, worst 0.601 ns at ``trunk_fe_east_2_1/A``, 8 ``clk_adc`` pins
and 41 ``scan_clk`` pins in shift; its insertion is 4.011 to 4.122 ns with
every skew within its limit (domain 0.473 ns, regions 0.275 to 0.398 ns).

Trunk wires
-----------

The trunk nets, from the mux output to the nets that feed the taps, are given
the non-default rule ``clock_trunk`` (0.6 um wide and 0.6 um apart on met3 and
met4, twice the minimum of both) when the trunk is built. The placement-based
estimate does not see the rule (run 012 timed the tree stage with it on and
off and got the same capacitance and arrivals). Up to run 009 the global
router could not keep it: in congestion it relaxes the rule on one net and then
runs another round of 50 iterations, ten minutes a round, so the rule was taken
off before routing, and the routed trunk came out about 0.4 ns slower than the
balance. With the rule kept in run 010's trials, the router still relaxed it
on six line nets at the root cluster in its first round. Routing therefore
keeps only its double spacing (``trunk_space``, 0.3 um wide and 0.6 um apart
on met3 and met4), which is also what cuts the coupling between the bundled
lines. In run 012's trial the router relaxed it on one net, and the overflow
of the same placement fell from 279 to 10. The latencies in the clock report are those of the routed
trunk. Clock nets are routed on met3 and
met4 only, met3 running east-west and met4 north-south, and the met4 straps of
the power grid leave 25 um between them. The trunk goes round the keep-out
through the channel east of it.

Below the taps
--------------

``clock_tree_synthesis`` gets only the tap nets, and the nets of the root
buffers of ``clk_adc`` and ``pclk``, through ``-clk_nets``. It therefore leaves the trunk as placed and
builds one tree for every tap, gated or not. Every tap is listed, since the tree
builder builds nothing for a gated net that it is not given. The builder uses
``clkbuf_8`` and ``clkbuf_16``, a ``clkbuf_16`` at each root, clusters of up to 20
sinks within 50 um, and no non-default rule of its own. With clusters of 30
within 80 um, the global routes of run 007 left 492 clock pins over 200 ps of
slew at the slow corner; with 20 within 50 um, 7.

The tree builder heads every tree with a root buffer beside the tap's driver.
The driver is only there to mark the tap net (it is a ``clkbuf_4``, a cell outside
the builder's list, since the builder skips a net that one of its own buffers
drives), so it is taken out after the tree is built and the root buffer hangs on
the trunk directly. A tap with a single flop gets no tree and keeps its driver.

Balance
-------

The tree builder balances each tap on its own, and it ignores
``set_clock_latency``, so we balance the taps afterwards at the slow corner with
placement parasitics. The lines of a region run bundled along their lane, so
each has clock lines on its neighbouring tracks, and run 011's extracted trunk
had 0.220 fF/um on met3 and 0.184 fF/um on met4. The flow's estimate assumes a
free track on each side (0.164 fF/um on met3) and the estimator times these
nets with the signal wire, vertical runs on met2. The balance therefore times
every wire with met3's and met4's capacitance at the spacing that the trunk's
routing rule keeps, 0.6 um (0.203 fF/um on met3 from the kit's max rules), and
at met4's track spacing of 0.62 um, which is wider (0.191 fF/um), and the
stages after it go back to the flow's estimate. Run 014 balanced at one met3
track's spacing (0.239 fF/um) and its front end's lines, which set the goal,
came out 0.23 ns faster routed than balanced, while the balance had brought
every other line up to them. Each round measures every tap's mean latency and takes the
latest as the goal. A line whose latest tap is 60 ps or more early gets a delay
cell ahead of its line buffer, and once no line does, each early tap gets one
ahead of its root buffer. The cells are ``clkdlybuf4s50``, ``clkdlybuf4s25``,
``clkdlybuf4s15`` and ``clkbuf_2``, always the largest below the deficit, so taps
approach the goal from below and none overshoots. SRAM taps, with no tree below
them, take the most delay. A tap less than the smallest cell early stays as it
is.

Scan shift
----------

In shift mode ``scan_clk`` reaches all three domains through their muxes.
The muxes of ``clk_adc`` and ``pclk`` stand at their functional clock pins, on
the south and east edges, and ``scan_clk`` reaches each of them from the west
edge along the lanes through ``buf_16`` repeaters at most 1.2 mm apart (from
commit a94ff9b; before it ``clkbuf_8`` at most 1.5 mm apart, two to
``u_mux_adc`` over 2.1 mm and three to ``u_mux_pclk`` over 3.0 mm, which left
0.56 to 0.83 ns of slew at ss on these nets in run 014). Left to
the placer, each mux stood between its two pins with a millimetre or more of
bare wire on both inputs, 1.07 ns of slew at ``u_mux_adc`` in run 009. Each mux
drives a ``buf_16`` beside it, whose net is the root of its domain's tree,
since the tree builder puts the head of a tree at its sinks' centre, which
left the ``clk_adc`` mux driving 700 um of wire with 0.84 ns of slew at ss in
run 014. The buffer is a cell outside the tree builder's list, because the
builder skips a net that one of its own buffers drives (CTS-0105): with a
``clkbuf_16`` there (commit 4facc90, run 015) the 700 ``clk_adc`` sinks were
left on the buffer's net without a tree, 2.28 pF and 7.5 ns of slew at global
route. The extra stage makes ``clk_adc``'s latest sink 0.6 ns later at ss
on the estimate of run 014's placement, and the ADC inputs' hold at ff 0.03 ns
better (+0.72 ns); the ADC inputs' setup keeps 5.7 ns. The
paths between ``clk_adc``, ``pclk`` and ``clk_core`` registers then belong to one
clock and have hold checks, and the core's trunk makes its registers capture
about 2 ns after the other two domains launch. ``flow/trunk_shift.tcl`` repairs
the hold of these paths with the shift constraints, in an OpenROAD session of its
own, since the port delays of both modes take reference pins that one session
cannot set twice. On the current placement it inserts about 380 hold buffers,
all on paths that the functional constraints treat as crossings.

Latency budget
--------------

At the slow corner, with the constraints' 5% derate and the flow's placement
parasitics, a ``clkbuf_16`` stage costs about 0.3 ns plus 0.1 ns for every
0.1 pF that it drives, and a millimetre of trunk wire is about 0.16 pF. The
table below was made with that estimate. Routed, a millimetre of trunk is
0.20 to 0.22 pF, and run 011's extracted layout had the same path at 4.06 ns. The farthest sinks
are the front end's registers that the placer put in the east column, 4.2 mm of
wire from the root with three trunk buffers. Their path sets the goal of the
balance:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Stage (line ``fe_east_1``)
     - Delay (ns)
     - Arrival (ns)
   * - port and scan mux
     - 0.44
     - 0.44
   * - regional gate, six line buffers
     - 0.47
     - 0.91
   * - line buffer, 1.4 mm
     - 0.51
     - 1.42
   * - repeater, 1.4 mm
     - 0.63
     - 2.05
   * - repeater, 1.4 mm and six taps
     - 0.57
     - 2.62
   * - tree root buffer
     - 0.47
     - 3.09
   * - leaf buffer
     - 0.29
     - 3.39

A line of 2 to 4 mm has one repeater and arrives 0.3 to 0.6 ns earlier, and a
line under 2 mm, such as those of the middle band close to the root, about 1 ns
earlier. On the flow's estimate the balance brought them all to the latest
tap, about 3.45 to 3.56 ns, inside the plan's window of 3.0 to 3.6 ns, but
routing added 0.4 to 0.5 ns (run 011: 3.880 to 4.060 ns). With the lanes'
capacitance the balance goal is 4.13 ns on run 011's placement, and run 014's
routed layout, with the trunk's spacing rule, has its latest sink at 4.078 ns,
so the trunk as built misses the limit of 3.8 ns by about 0.28 ns. The goal is
set by the front end's east lines, because 1,660 of the 1,916 clock pins
behind ``u_gate_fe`` lie east of x = 2,000 um. Run 017, with ``buf_16``
repeaters, the balance at the trunk rule's spacing and 1.5 mm segments, had
its latest sinks at 3.816 to 3.992 ns on its routed layout before the ECO
(goal 3.948 ns, set by group B's south lines), so the limit is still missed
by up to 0.19 ns. Its final layout, after both ECO stages, has them at 3.910
to 4.168 ns: the ECO stage put diodes on trunk lines and drew them
again. The latest sink, ``u_sequencer.enable_ga_reg``, arrives 0.185 ns
later than before the ECO, and on its path the net of
``trunk_ungated_middle_3_0`` went from one load and 0.243 pF to two loads
(the diode ``ANTENNA_7165``) and 0.338 pF, which took that line's two stages
from 0.433 and 0.568 ns to 0.498 and 0.666 ns (scratch sessions on run
017's routed and final databases, extracted at ss). The final layout has
174 diodes on clock nets, against 145 after the routing stage and 163
after the ECO's functional session. Every session of that ECO and each of
its antenna rounds also took the wires off all 712 SRAM nets, the SRAM
taps' nets among them, and drew them again (see ``flow/eco_route.tcl``).
Run 018, whose first ECO was run 017's with one more antenna round and
whose sizing stage kept the SRAM nets, has 3.910 to 4.166 ns. The flow
from commit e1ba393 keeps the SRAM nets in the first ECO too; it has not
been built yet. Keeping the
trunk's wires out of the ECO's routing, or giving the trunk lines their
diodes when the tree is built, and shorter lines to the east end, with the
front end's and group B's registers placed further west, are the remedies
left; none has been tried. The regions' windows come from the spread within
the leaf trees and the residue of the balance, 0.16 to 0.46 ns on run 014's
routed layout.

The balance pads are chosen on placement estimates, and the estimate and
the routed layout disagree most where the pads are largest. On run 018's
final layout (hand-off SPEF at ss, a scratch session) the sinks below a pad
arrive at 3.549 to 4.166 ns, while the latest sink with no pad on its path
arrives at 3.763 ns: 149 pads hold 59.9 ns of delay, and the ungated branch,
with 0.83 ns of ``clkdlybuf4s50_1`` on one line, is the latest. A fourth
attempt chose the pads again on the routed database's extraction: wherever
the latest sink below a pad is later than 3.72 ns, the pad takes the next
smaller cell (``clkdlybuf4s50_1``, ``s25``, ``s18``, ``s15``, then
``clkbuf_2``) or goes, if the latest sink below it comes earlier, its
region's latest sink comes no later, the region's skew stays within
0.45 ns or no wider, the domain's within 0.65 ns or no wider, and hold at ff
is no worse; then the changed nets are routed again. On run 020's routed
database (trials ``tr2`` and ``tr3``, ``scripts/clock_report.tcl`` on each
result; a first trial, ``tr1``, with one floor of 3.27 ns for the whole
domain in place of the skew guards, widened group A's skew to 0.735 ns):

.. code-block:: text

                      FE      GA      GB      SL      ungated   domain
   routed (run 020)   4.036   4.248   3.915   3.875   4.040     4.248, skew 0.674
   one pass, routed   3.949   3.934   3.996   3.872   3.820     3.996, GB skew 0.527
   two passes, routed 3.952   3.869   3.943   3.714   3.714     3.952, skew 0.519

The first pass predicted 3.887 ns for the front end and 3.783 ns for group
B on the routed wires, and the routing of its 43 changed nets moved other
taps by up to 0.127 ns (every pad that changes takes its input net's
wires with it, the region's root net among them). Two passes take the
latest sink 0.3 ns earlier with every skew inside its limit, but the front
end's latest sinks, with no pad above them, arrive at 3.819 ns on run 020's
routed layout before any pad moves, so the trunk itself still misses
3.8 ns; the ECO stages after it move the clock nets again. That trial's
step was not taken into the flow; the clock ECO stage below follows it.

Balance on the routed layout
----------------------------

From commit cff24d2 the flow has a clock ECO stage (``flow/eco_clock.tcl``)
between the sizing and hold stages. On the extraction of the sized
database it serves the latest sink of each region that is later than
3.72 ns at ss: the balance cell nearest that sink (a tap's before its
line's) takes the next faster cell of the list (``clkdlybuf4s50_1``,
``s25``, ``s15``, ``clkbuf_2``), or, where none is left, the nearest
``clkbuf_2`` is taken out and its loads joined to its input net. A change
stays only if the functional mode's setup stays at its figure or 0.05 ns,
hold at -0.10 ns or better, no pin goes over a slew or capacitance limit
and no skew over its goal (0.45 ns in a region, 0.65 ns in the domain, or
no wider where it was over already). A change refused for setup is tried
again once the register that starts the failing path is clocked earlier by
a faster cell above it: on run 024's layout the last ungated line could go
faster only after the core reset synchronizer, whose line carries 2.4 ns of
balance cells, was clocked earlier, since its release reaches the FIFO's
falling-edge synchronizers through 6.4 ns of reset buffers, a half-cycle
recovery check. A hold repair in the functional mode at ff then adds
buffers and delay cells, and the changed nets are routed again.

The trunk's spacing rule comes off the nets that the stage routes again.
With the rule kept (run 025a), the input nets of the tap balance cells
that changed, which are trunk segments, came back with 300 to 600 um of
met1 each, although the global router's guides kept them to met3 and met4
away from the pins, and their taps read up to 1.31 ns of slew at ss. Without
it they route on met3 and met4, at the clock layers' ordinary spacing.

Run 026 (run 024's layout through the new stage at commit 6b92f33,
``runs/025_clock_eco.rst``) made 73 changes on 64 cells (34 faster, 30
taken out) and added 6 hold cells. The stage predicted every region's
latest sink at 3.617 to 3.717 ns on run 024's wires; the final layout's
clock report reads:

.. code-block:: text

                      FE      GA      GB      SL      ungated   domain
   run 024, final     3.959   4.077   3.989   3.893   3.941     4.077, GA skew 0.505
   run 026, final     3.766   3.745   3.862   3.697   3.615     3.862, skew 0.486
   run 027, final     3.933   3.955   4.068   3.790   3.716     4.068, GA skew 0.579, GB 0.648

Group B's latest sinks, behind ``tap_gb_middle_23`` and ``tap_gb_south_18``,
still miss 3.8 ns by up to 0.062 ns: the routing without the spacing rule
put more capacitance on the changed trunk segments than the prediction
assumed, and the ``clkbuf_2`` above ``tap_gb_middle_23``'s line was refused
for group B's skew. Every skew is within its limit. The same routing brings
the five loads of ``trunk_ga_middle_7_1_out``, a segment that took tap 25's
root buffer when its balance cell was taken out, to 0.512 to 0.520 ns of
slew at ss, over the 0.5 ns clock-path limit.

From commit d191bc8 a slew ECO stage (``flow/eco_slew.tcl``) follows the
clock ECO: every clock net with a pin over 0.44 ns at ss on its extraction
gets a larger driver or, where its driver is a ``buf_16``, a ``clkbuf_16``
or a gate, a ``buf_16`` repeater halfway to its far loads. On run 027
(``runs/027_clock_slew.rst``), whose stages up to the clock ECO repeat run
026's, it added 12 repeaters, 10 of them on trunk segments (among them
``trunk_ga_middle_7_1_out``), one on the ADC tree's leaf net and one on a
scan clock net, and no clock pin is over 0.44 ns after it. Each repeater
on a trunk segment delays every tap behind it, which the clock ECO's
balance, run before it, does not see: group A's and group B's latest
sinks came 0.21 ns later than run 026's and their skews went over 0.5 ns
(run 027 above). The balance has not been run again after the slew ECO,
nor the slew ECO moved ahead of the balance.

Results
-------

``scripts/clock_report.tcl`` reads the routed database, extracts it with the
kit's max, nom and min rules (or reads given SPEF files), times the functional
mode at ss, tt and ff and prints, for each region and the whole domain, the
earliest and latest arrival at the clock pins and the skew, then the gates'
clock pin arrivals, the share of flops behind a gate and the setup check of
every gate enable. Only ss is judged, and the script exits with an error when
any target is missed there. The limits can be set again from a file named by
``CLOCK_LIMITS``. The flow's own sessions load ss and ff only, so the script
adds the tt corner itself with the typical cell library and the SRAM's
typical view. A database without detailed routing is timed at ss and ff
only.

The enable checks run in both modes (``CRX_MODE=shift`` for the second run).
Every startpoint of each enable's fan-in cone must reach the gate's ``GATE``
pin through a library setup check at ss and hold check at ff whose required
time is one plain cycle, with no path delay, false path or multicycle path,
and no pin of the cone may carry a constant from case analysis. A copy of
the functional constraints with one multicycle path on group A's enable
(``tests/cases/enable_exception.sdc``) makes the script fail by name. On run
009's layout each enable has one startpoint, its sequencer register, behind
a chain of about 24 buffers, and in shift mode the latch still checks
``GATE`` against ``scan_clk``, with the case analysis on ``SCE`` only.

The figures below come from the database after the tree, with placement
parasitics, and are estimates. On the final layout of run 009 (run 008's
routing with the ECO), with the hand-off SPEF extracted by OpenRCX, the
sinks arrive from 3.332 to 3.948 ns at ss, a domain skew of 0.616 ns, which
meets its limit. Every region's latest sinks miss the 3.8 ns insertion
target, by up to 0.148 ns, and the skew within groups A and B (0.611 and
0.557 ns) misses 0.5 ns; run 008's routed database before the ECO read
3.329 to 3.955 ns. The balance brings every tap to the latest one's
3.517 ns on placement parasitics, and the routed wires add about 0.4 ns, so
the latest tap must come earlier before the target can be met. In run 007,
with leaf clusters of 30 sinks within 80 um, group A's line to the north
taps ran through detours in read band A and its latest sinks arrived at
4.765 ns. The gates agree within 1 ps at 0.437 ns, and the gate enables
meet setup with 0.818 to 2.391 ns (run 009's record).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 14

   * - Region
     - Flops
     - SRAM pins
     - Min (ns)
     - Max (ns)
     - Skew (ns)
   * - FE
     - 1,765
     - 0
     - 3.17
     - 3.41
     - 0.24
   * - GA
     - 2,185
     - 8
     - 3.18
     - 3.40
     - 0.22
   * - GB
     - 2,185
     - 8
     - 3.18
     - 3.37
     - 0.19
   * - SL
     - 896
     - 0
     - 3.23
     - 3.39
     - 0.16
   * - ungated
     - 392
     - 0
     - 3.20
     - 3.45
     - 0.26
   * - domain
     - 7,423
     - 16
     - 3.17
     - 3.45
     - 0.28

The gates' clock pins arrive at 0.44 ns with no spread, 94.7% of the flops sit
behind a gate, and the four enables meet setup with 3.2 to 4.2 ns of slack on a
plain single-cycle check. The enable registers were placed in the east column,
not beside the gates, so their wires to the root are about 2.5 mm long.

The report writes the same figures to ``clock_table.csv`` beside it, one row
for each region, gate and corner. ``make clock-table RUN=... COMMIT=...``
turns that file into the tables below with ``scripts/clock_table.py``, and
names the run and the commit that built the database. The generator stops
with an error and leaves this document as it was when the file, a region, a
gate or a corner is missing, or when a line cannot be read
(``make check-clock-table`` gives it a file without the tt corner). Note
that the earliest arrival is an early one, with the 0.95 derate, so the
range from earliest to latest is wider than the skew, which compares late
arrivals only.

.. begin generated clock table

This section is generated by ``scripts/clock_table.py`` from the clock report
of run 027 at commit d191bc8. Arrivals are those of the ``clk_core`` rise with
the constraints' derates, and skew is the spread of late arrivals. The limits
are judged at ss. Arrivals at the SRAM clock pins rest on the SRAM's typical
view at every corner and are estimates.

Latency and skew at ss:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 14 10

   * - Region
     - Flops
     - SRAM pins
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Limits
   * - FE
     - 1,765
     - 0
     - 3.174
     - 3.933
     - 0.424
     - missed
   * - GA
     - 2,192
     - 8
     - 3.053
     - 3.955
     - 0.579
     - missed
   * - GB
     - 2,192
     - 8
     - 3.093
     - 4.068
     - 0.648
     - missed
   * - SL
     - 902
     - 0
     - 3.286
     - 3.790
     - 0.157
     - met
   * - ungated
     - 433
     - 0
     - 3.089
     - 3.716
     - 0.299
     - met
   * - domain
     - 7,484
     - 16
     - 3.053
     - 4.068
     - 0.692
     - missed

Latency and skew at tt:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 14

   * - Region
     - Flops
     - SRAM pins
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - FE
     - 1,765
     - 0
     - 1.743
     - 2.175
     - 0.248
   * - GA
     - 2,192
     - 8
     - 1.682
     - 2.153
     - 0.293
   * - GB
     - 2,192
     - 8
     - 1.672
     - 2.238
     - 0.390
   * - SL
     - 902
     - 0
     - 1.798
     - 2.071
     - 0.083
   * - ungated
     - 433
     - 0
     - 1.702
     - 2.042
     - 0.161
   * - domain
     - 7,484
     - 16
     - 1.672
     - 2.238
     - 0.390

Latency and skew at ff:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 14 14

   * - Region
     - Flops
     - SRAM pins
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - FE
     - 1,765
     - 0
     - 1.136
     - 1.420
     - 0.164
   * - GA
     - 2,192
     - 8
     - 1.094
     - 1.401
     - 0.191
   * - GB
     - 2,192
     - 8
     - 1.098
     - 1.463
     - 0.249
   * - SL
     - 902
     - 0
     - 1.175
     - 1.350
     - 0.051
   * - ungated
     - 433
     - 0
     - 1.118
     - 1.354
     - 0.118
   * - domain
     - 7,484
     - 16
     - 1.094
     - 1.463
     - 0.254

Regional gates, sinks behind each gate and arrivals at its clock pin:

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 8 8 8 8 8 8

   * - Gate
     - Flops
     - SRAM pins
     - ss early (ns)
     - ss late (ns)
     - tt early (ns)
     - tt late (ns)
     - ff early (ns)
     - ff late (ns)
   * - ``u_gate_fe.u_cell``
     - 1,765
     - 0
     - 0.416
     - 0.459
     - 0.217
     - 0.240
     - 0.145
     - 0.161
   * - ``u_gate_ga.u_cell``
     - 2,192
     - 8
     - 0.416
     - 0.459
     - 0.217
     - 0.240
     - 0.145
     - 0.161
   * - ``u_gate_gb.u_cell``
     - 2,192
     - 8
     - 0.416
     - 0.460
     - 0.217
     - 0.240
     - 0.146
     - 0.161
   * - ``u_gate_sl.u_cell``
     - 902
     - 0
     - 0.416
     - 0.460
     - 0.218
     - 0.240
     - 0.146
     - 0.161

The gates' clock pins spread over 0.001 ns at ss, which meets its limit (0.000
ns at tt and 0.000 ns at ff). 7,051 of 7,484 ``clk_core`` flops (94.2%) sit
behind a regional gate.

.. end generated clock table
