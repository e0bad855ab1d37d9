Runs
====

One row for each run that decided something, newest last. Slack is at the
slow corner (ss_100C_1v60) in the functional mode unless a row says
otherwise; hold is at the fast corner (ff_n40C_1v95). A dash means that the
stage did not reach that figure. Figures that rest on the SRAM's
typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 10 8 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - 83f774e
     - synthesis
     - +4.98 (ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 83,638 cells, 552,600 um2
   * - 002
     - af8dc6a
     - placement
     - +1.573 (ideal clocks)
     - 0
     - +0.164
     - \-
     - \-
     - 98,996 cells placed, 46.0% (spec definition)
   * - 003
     - 5ddfa71
     - placement, scan shift, crossings
     - +1.154 (ideal clocks)
     - 0
     - +0.134
     - \-
     - \-
     - same netlist with its port buses kept
   * - 004
     - see record
     - clock tree; global route with overflow
     - +1.04 (tree built, estimated parasitics)
     - 0
     - +0.06
     - 22,305 (9,544 with lower adjustments)
     - \-
     - 94.7% of clk_core flops gated
   * - 005
     - see record
     - placement and global route, one cause at a time
     - \-
     - \-
     - \-
     - 13,654, then 705 (three iterations each)
     - \-
     - channels open, band 400 um, engine regions
   * - 006
     - 4afa09c
     - routed, filled, GDS; full sign-off run
     - -16.026 (extracted; +0.08 after the tree)
     - -1179 (ss, 356 endpoints)
     - -0.430 (ss), -0.180 (ff)
     - 433 at global route
     - 16 after detailed routing; 38,861 li1 faults with fillers
     - 103,229 cells placed
   * - 007
     - 99fc1db
     - routed, filled, GDS without the ECO; every layout check of sign-off
     - -2.041 (extracted; +0.07 after the tree, -0.62 at global route)
     - -165.8 (ss, 219 endpoints)
     - -0.604 (ss), -0.301 (ff)
     - 501 at global route
     - 6 met1 shorts after detailed routing; 4 m1.2 markers from the kit's deck
     - 46.0% (spec definition)
   * - 008
     - 652d368
     - routed, filled, GDS without the ECO; full sign-off run of that layout
     - -2.329 (extracted; +0.07 after the tree, -0.59 at global route)
     - -176.7 (ss, 227 endpoints)
     - -0.002 (tt, shift); met at ss and ff
     - 472 at global route
     - 12 shorts after detailed routing; the kit's deck passes
     - 46.0% (spec definition)
   * - 009
     - 20abbb8 (ECO; routing of 652d368)
     - ECO on run 008's routing, fill, GDS, views; recorded sign-off run
     - -1.180 (extracted; -0.182 on the ECO's estimates)
     - -21.15 (ss, 72 endpoints)
     - met in both modes at every corner
     - 472 at global route (run 008's)
     - routing, LVS and the kit's DRC deck clean
     - 46.0% (spec definition)
   * - 010
     - see record
     - placement, tree and global-route trials, no detailed routing
     - -0.71 at global route (frozen RTL); -3.53 with the new netlist's first placement
     - -3.49 (global route, frozen RTL)
     - +0.06 (global route, frozen RTL)
     - 0 with the read registers 12 um above the banks (366 at the edge)
     - \-
     - 46.0% (spec definition)
   * - 011
     - 139ab07, 7b99f75 from global route
     - detailed routing clean; the ECO stage did not finish
     - -2.88 (extracted, before the ECO); -1.50 at global route; +0.13 after the tree
     - -54.64 (extracted, before the ECO)
     - -0.14 (extracted, func), -0.48 (shift, before its ECO)
     - 287 (router's table)
     - 0 after detailed routing; 246 antenna nets
     - 46.0% (spec definition)
   * - 012
     - see record
     - placement and global-route trials on run 011's databases; trunk delay traced
     - -0.62 at global route with the lanes' balance (-1.50 before)
     - -1.93 (global route)
     - +0.04 (global route)
     - 10 with the trunk's spacing rule (279 without)
     - \-
     - 46.0% (spec definition)
   * - 014
     - e7f4761 to the tree, 52c3c12 from global route, b95278a for the ECO, 09f4ad2 for fill, views and sign-off
     - sign-off run recorded: SIGNOFF FAIL (clocks: scan_clk port skew in shift; antenna, slack, electrical open)
     - -1.691 (sign-off, 29 endpoints); -2.34 before the ECO; +0.157 on the ECO's estimates; -0.62 at global route; +0.16 after the tree
     - -26.8 (sign-off); -50.08 before the ECO
     - met in both modes at every corner (sign-off); -0.16 and -0.45 (shift) before the ECO
     - 10 (router's table)
     - 0 (routing, kit's DRC deck); 3 antenna nets; 872 slew and 131 capacitance misses at ss
     - 46.0% (spec definition)
   * - 015
     - 4facc90
     - stopped in detailed routing: the tree builder skipped the clk_adc and pclk trees (CTS-0105)
     - -1.34 at global route
     - -6.46 (global route)
     - -2.52 (global route)
     - 6
     - \-
     - 46.0% (spec definition)
   * - 016
     - b84e565
     - stopped in resize for the SRAM pin limits of 72429dd
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 017
     - a94ff9b to detailed routing, 4bdb5ce for the ECO, 930541a for the sizing ECO, fill, views and sign-off (release 1.0)
     - sign-off run recorded: SIGNOFF FAIL (clocks failed on a stale pending row; antenna, slack, electrical open); release run: SIGNOFF FAIL with the same items and record
     - -0.033 (sign-off, 1 endpoint); -1.79 before the sizing ECO; -2.08 before the ECO; -0.61 at global route; +0.14 after the tree
     - -0.03 (sign-off); -31.98 before the sizing ECO; -47.84 before the ECO
     - met in both modes at every corner (sign-off, +0.0005 worst)
     - 6 (router's table)
     - 0 (routing, kit's DRC deck); 1 antenna net; 200 slew and 30 capacitance misses at ss
     - 46.1% (floorplan check)
   * - 018
     - 676b5c8 to global routing, run 017's detailed routing (same stage inputs), 1745f55 for the ECO, 265641d for the sizing ECO, fill, views and sign-off
     - sign-off run recorded: SIGNOFF OPEN (antenna, slack, electrical open, each listed)
     - -0.008 (sign-off, 1 endpoint); -0.01 after the second sizing round; -1.79 before the sizing ECO
     - -0.01 (sign-off); -31.98 before the sizing ECO
     - met in both modes at every corner (sign-off, +0.002 worst)
     - 6 (run 017's global route)
     - 0 (routing, kit's DRC deck); 1 antenna net; 66 slew and 13 capacitance misses at ss, none at tt or ff
     - 46.1% (floorplan check)
   * - 019
     - 2e93105, run 018's stages through the tree; ECO files of 0a1979f for the first ECO
     - first ECO's antenna rounds, then stopped for run 020; DRT-1231 stopped the first ECO's routing, whose retry in the same session never converged (5,115 violations), and the retry by make (0a1979f) routed clean
     - -2.12 before the ECO; -0.62 at global route
     - -51.17 before the ECO; -1.86 at global route
     - 0.05 before the ECO
     - 7 (li1 blocked outside the rows)
     - 0 (detailed routing, 48 passes); 247 antenna nets before the ECO
     - \-
   * - 020
     - c9282f0 from synthesis, moved to acbf528 before the first ECO (no earlier stage's inputs differ)
     - sizing ECO (no fill, views or sign-off): setup -0.13 on its extraction, the sizing having skipped every cell with a bracket in its name
     - -0.13 (scratch session at ss on the sizing database); -2.54 before the ECO; -0.84 at global route
     - -0.21 (scratch session); -75.55 before the ECO
     - 0.05 (sizing stage's figures)
     - 7
     - 0 (routing and both ECO stages); no net over the antenna ratio after the sizing stage; no slew or capacitance miss (scratch session at ss)
     - 46.1%
   * - 020b
     - run 020's stages through the first ECO, 989e429 for the sizing ECO, fill and views, f5c8a3b (pending and documents) for sign-off
     - sign-off run recorded: SIGNOFF OPEN (electrical open, listed: 11 slew and 1 capacitance pins on one net at ss)
     - +0.030 (sign-off, worst over both modes and every corner); +0.06 on the second sizing round's extraction
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 7 (run 020's global route)
     - 0 (routing, kit's DRC deck); antenna pass; 11 slew and 1 capacitance misses at ss on one net
     - 46.1%
   * - 020c
     - run 020's stages through the first ECO, 6ca81d7 for the three-round sizing ECO, fill and views, ce30985 (pending and documents) for sign-off
     - make signoff recorded: SIGNOFF FAIL (electrical: one capacitance pin 0.10 fF over its limit at ss, not listed before the run); with it listed (e2983ff), sign-off run recorded again: SIGNOFF OPEN (electrical open, listed)
     - +0.030 (sign-off, worst over both modes and every corner)
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 7 (run 020's global route)
     - 0 (routing, kit's DRC deck); antenna pass; no slew miss; 1 capacitance pin at ss
     - 46.1%
   * - 021
     - 24910cf from synthesis in a clean clone (no stage reused), 0e8f078 (pending only) for make signoff
     - make signoff recorded: SIGNOFF PASS (28 passed); the project's clock report and slew report at ss fail (listed); release run at df9bd51 (release 1.1): SIGNOFF PASS (29 passed)
     - +0.026 (sign-off, worst over both modes and every corner); -0.78 before the second sizing round; -2.54 before the ECO; -0.84 at global route
     - 0 (sign-off)
     - +0.039 (sign-off)
     - 7 (router's table)
     - 0 (routing, kit's DRC deck); antenna pass; no slew or capacitance miss at any corner
     - 46.1% (floorplan check)
   * - 022
     - 25b9814 from synthesis in a clean clone (RTL of 9f2cecf)
     - make all to the hand-off views; sign-off run stopped before its end, and the build folder was lost with the machine
     - +0.17 before the third sizing round; -1.60 before the ECO; -0.32 at global route
     - 0 before the third sizing round; -48.63 before the ECO; -1.93 at global route
     - \-
     - 20 (router's table)
     - 0 (detailed routing, 18 passes); on the sizing stage's own figures 3 slew and 1 capacitance pins over a limit after its third round
     - 46.1% (floorplan check)
   * - 023
     - 86a0360 from synthesis in a clean clone (run 022's stages repeated exactly through the first ECO), make signoff at the same commit
     - make signoff recorded: SIGNOFF FAIL (slack: hold at ff -0.0109 ns on two scan-data endpoints of the interpolator, both modes); electrical, antenna, clocks, routing, DRC and LVS pass; the project's clock report (insertion) and slew report at ss fail (listed)
     - +0.179 (sign-off, worst over both modes and every corner); +0.18 before the third sizing round; -1.60 before the ECO; -0.32 at global route
     - 0 before the third sizing round
     - -0.0109 (sign-off, ff, both modes)
     - 20 (router's table)
     - 0 (routing, kit's DRC deck); antenna pass; no slew or capacitance miss at any corner
     - 46.1% (floorplan check)
   * - 023b
     - run 023's stages, 2b037b2 for the hold ECO, fill and views, eef9bb0 (documents and pending only) for make signoff
     - make signoff recorded: SIGNOFF PASS (28 passed); the project's clock report (insertion) and slew report at ss fail (listed)
     - +0.179 (sign-off, worst over both modes and every corner)
     - 0 (sign-off)
     - +0.027 (sign-off, ff); 9 hold buffers in the hold ECO
     - 20 (run 023's global route)
     - 0 (routing, kit's DRC deck); antenna pass; no slew or capacitance miss at any corner
     - 46.1% (floorplan check)
   * - 024
     - 0d0ecce (RTL of the drained start), 6dc9581 (bench and documents only) for make signoff
     - make signoff recorded: SIGNOFF PASS (28 passed); the project's clock report (insertion, group A's skew 0.505 ns) and slew report at ss fail (listed)
     - +0.088 (sign-off, worst over both modes and every corner); -0.94 before the first ECO; -0.59 at global route
     - 0 (sign-off)
     - +0.033 (sign-off, ff); 2 hold buffers in the hold ECO
     - 12 (router's table)
     - 0 (routing, kit's DRC deck); antenna pass; no slew or capacitance miss at any corner
     - 46.1% (floorplan check)
   * - 025
     - cff24d2 (clock ECO stage) on run 024's build
     - make signoff recorded: SIGNOFF FAIL (22 passed), every failure at one balance cell put back R0 on an MX row
     - +0.0878 (clock ECO stage's extraction)
     - \-
     - \-
     - 12 (run 024's global route)
     - failed at that cell (kit's DRC deck, LVS, routing)
     - 46.1% (floorplan check)
   * - 026
     - 6b92f33 on run 024's build
     - make signoff started; the machine stopped before its verdict. Project clock report: group B's insertion 3.862 ns over 3.8 ns, every skew within; slew report at ss: 15 clock pins over 0.5 ns
     - +0.0878 (clock ECO stage's extraction)
     - \-
     - \-
     - 12 (run 024's global route)
     - \-
     - 46.1% (floorplan check)
   * - 027
     - clean build at 6b92f33, then d191bc8 (slew ECO stage) from that stage on; make signoff at d191bc8
     - project slew report passes at ss and ff (0.440 ns worst clock pin); clock report: insertion FE 3.933, GA 3.955, GB 4.068 ns, skew GA 0.579, GB 0.648 ns over; make signoff recorded: SIGNOFF PASS (28 passed)
     - +0.088 (sign-off, worst over both modes and every corner)
     - \-
     - +0.028 (sign-off, ff)
     - 12 (router's table, as run 024)
     - routing clean in every ECO session; antennas 0 after the slew ECO's round
     - 46.1% (floorplan check)
