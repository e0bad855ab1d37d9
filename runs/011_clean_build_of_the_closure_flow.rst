Run 011: a clean build of the closure flow, to detailed routing
=================================================================

Run 011 builds the RTL with the FIFO measurement (frozen at a43e2db) and
every change of run 010 from a clean clone, by ``make``. The stages up to the
tree were built at commit 139ab07 and global routing onwards at 7b99f75,
whose only change is the global route's overflow limit, so no stage rests on
content of another commit. Detailed routing finished clean; the ECO stage
had started when the session ended, and fill, views and sign-off did not
run. Figures are at ss, from the stage logs, and those that involve the
SRAMs are estimates.

Attempts
--------

Three earlier starts were stopped:

- Commit e9a334a placed the new netlist with 314 decimator cells out of the
  front end and stopped at the placed timing report, whose script could not
  add a negative slack to a whole-number total (run 010's record).
- Commit 3663d4e held the front end in a placement region that contained
  bank B3. The placer put 5,500 cells on the bank, legalisation moved cells
  up to 322 um, and the placed timing read -13.66 ns with ideal clocks. It
  was stopped in the tree stage.
- Commit 139ab07 places the decimator's 32 output registers below the
  mouth of row B's channel between banks 2 and 3. Placement and the tree
  are healthy, but global routing left 287 overflow and the flow stopped at
  its limit of 0.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 011
     - Run 009 (008's stages)
   * - Placed setup, ideal clocks
     - +0.368 ns
     - \-
   * - Legalisation displacement, mean and worst
     - 1.1 um, 176.5 um
     - \-
   * - Resize stage
     - 5,109 buffers in 2,656 nets, 3,529 cells resized
     - \-
   * - Tree stage setup and hold
     - +0.13 ns, +0.06 ns
     - +0.07 ns
   * - Global-route overflow
     - 287 (router's table; 280 on met3), 5 edges in its report file
     - 472 (report file)
   * - Global-route setup, TNS, hold
     - -1.50 ns, -3.27 ns, +0.05 ns
     - -0.59 ns, \-, \-

The router's table::

    met3            505814        190810           37.72%             3 /  0 / 280
    Total          1925406        753134           39.12%             3 /  3 / 287

The worst slew on the global routes is 4.33 ns at ``wire4958/A``, and the
worst capacitance 0.29 pF at ``u_group_b.u_read_crossbar.point[125]_reg/Q``
against 0.10 pF.

The router's report file lists only five edges, so the met3 overflow was
located by counting met3 guide boxes per gcell. The densest gcells lie
between the rows at x = 480 to 650 um and y = 1,160 to 1,240 um, below
bank A0, and 11 of the 14 nets through the densest one come from group A's
twiddle ROM. Run 010's placement of the same netlist without the placed
decimator outputs had the same spot at a lower count and no overflow.

Detailed routing
----------------

The antenna repair on the global routes put in 933 jumpers on 840 nets,
4,674 diodes, then 56 jumpers on 40 nets. Detailed routing at 12 threads
(``detail_route.log``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 15
     - 20
     - 46
   * - Violations
     - 152,707
     - 88,828
     - 83,054
     - 13,477
     - 3,430
     - 596
     - 300
     - 106
     - 0

The first four iterations took about 40 minutes. From the tenth on, each
took 4 to 11 minutes with one to three threads busy. The router reached
no violation after 46 iterations, in 2 h 52 min::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 246 net violations.

Extracted at ss and ff by the ECO stage, the routed layout before any ECO
repair reads, in ``func`` with the scan-shift hold buffers in (4 of them):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed, before the ECO's repair
     - Run 011
     - Run 008 (run 009's routing)
   * - Setup WNS, TNS
     - -2.88 ns, -54.64 ns
     - -2.33 ns, -176.7 ns
   * - Hold WNS (func; shift before its ECO)
     - -0.14 ns; -0.48 ns
     - \-
   * - Worst slew
     - 5.33 ns at ``wire4958/A``, against 1.5 ns
     - 9.45 ns, against 0.5 ns
   * - Antenna nets
     - 246
     - 161

The ECO's repair, on the SPEF with placement estimates for the nets that it
makes, put in 616 buffers on 807 nets and resized 167 cells for slew and
capacitance, then took setup from -2.843 to -0.298 ns on its own estimates
(``eco_func.log``). 792 cells were new, resized or moved and 948 nets lost
their wires; the first pass of their routing stood at 46,425 violations at
90% when the session ended, so no repaired and routed figure exists.

Trials on run 011's netlist
---------------------------

- Routability-driven global placement (``-routability_driven``, the same
  tree and global route): 250 overflow, 220 of it on met3; tree-stage setup
  +0.05 ns, global-route setup -0.67 ns, TNS -1.28 ns, hold +0.02 ns. The
  densest met3 gcells moved to the row of gcells on row A's south edge and
  to the decimator's placed outputs. Its tree stage first stopped on a delay
  cell that the balance placed left of the die for a tap head at the west
  edge, fixed in ``flow/trunk_balance.tcl``.
- A partial placement blockage (30%) 14 um deep along row A's south edge
  stopped legalisation, since it covers the tap cells of those rows.

Open, for the next run: the met3 congestion between the rows, at the twiddle
ROM and along row A's south edge, which keeps global routing from zero
overflow on this netlist, and the slow tail of detailed routing that it
leaves.
