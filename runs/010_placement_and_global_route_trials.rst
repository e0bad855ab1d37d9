Run 010: placement, tree and global-route trials for the closure
===================================================================

These trials were judged at placement, at the tree stage or at global route,
each in a build folder of its own at 4 threads (8 for global routing). The
first group starts from run 009's synthesis, floorplan and scan replacement
(the RTL of commit 83f774e); the second from the RTL with the FIFO latency
measurement. Nothing was routed in detail. Figures are at ss on placement
estimates, or on global-route parasitics where a row says so, and those that
involve the SRAMs are estimates.

Slew limits, read registers and the gates' scan enable
------------------------------------------------------

The constraints now hold each class of pin to its own slew limit (1.5 ns on
cells, 0.5 ns on clock paths and SRAM inputs, as the specification's section
on electrical limits gives). Repair aims at 70% of each limit, the gates' SCE
pins get a buffer of their own in the root cluster, and the 32 read registers
of each bank are placed at its ``dout1`` pins before global placement.

With the registers in the first rows above the banks, global routing left
366 overflow in the router's final table (153 edges in its report file). All
but one edge were vertical, and 86 of them lay in the gcell row at
y = 869.4 um, the row that holds the top edge of row B, on the registers'
input and output nets::

    violation type: Vertical congestion
        srcs: ... net:u_group_b.bank_data\[36\] net:u_group_b.point\[122\] ...
        bbox = (634.8000, 869.4000) - (641.7000, 876.3000) on Layer -

Started 12 um above the banks instead, the same placement routed with no
overflow in 2 min 54 s::

    Total          1925678        749757           38.93%             0 /  0 /  0

Trunk rule kept through routing
-------------------------------

The trunk's double width and spacing were kept on for global routing in two
trials. On the congested placement the route took 5 min 7 s and left the same
overflow. On the placement without overflow the router relaxed the rule on
six line nets at the root cluster in its first round and started another
round of 50 iterations; both trials were stopped there, and the rule stays
off for routing.

Repair on the global routes
---------------------------

``repair_design`` on global-route parasitics, over every net and then with
every net held but the 120 over a limit, had not finished its first pass
after 15 and 9 minutes. A stack sample of the held run shows why: each
buffer that it inserts routes its nets again and checks the usage of the
whole grid::

    grt::FastRouteCore::check2DEdgesUsage()
    grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*)
    rsz::RepairDesign::makeRepeater(...)

Repair stays before routing, on placement estimates with the margins above,
and after routing in the ECO, which now times the nets that it creates on
placement estimates under the SPEF.

The FIFO measurement's netlist
------------------------------

The first placement of the new netlist put 526 decimator cells north of row
B or at the west edge, with the decimator's output registers at
(760, 1206) um beside group A's write crossbar. The tree stage then started
at -5.13 ns (``u_decimator.point_data[14]_reg/D``), and global routing of the
same placement read -3.53 ns. A full run at commit e9a334a placed the new netlist
the same way (314 decimator cells out, placed WNS -2.35 ns with ideal
clocks) and stopped at the placed timing report, whose script could not add
a negative slack to a whole-number total (fixed in commit 405b5d2).

Placement regions did not hold the front end. With the decimator alone in
a region south-east of row B's top, the FIFO, replica and mixer went north
of row B. With all four in that region, the placer put 5,500 of their cells
on bank B3, which the box held (4,282 of the decimator's), and legalisation
then moved cells up to 322 um; the placed timing read -13.66 ns at ss with
ideal clocks. The placer gives every region about 375,000 um2 of fixed area
whatever lies in it::

    [INFO GPL-0015] Region area:                385576.918 um^2
    [INFO GPL-0017] Fixed instances area:       374987.142 um^2
    [ERROR GPL-0301] Utilization 600.992 % exceeds 100%.

so a box east of bank B3 alone was refused, and one that reached row A
pushed the search and loop units north of row A. The fix is in the data
flow instead: the decimator's 32 output registers feed both groups' write
crossbars, so they are placed below the south mouth of row B's channel
between banks 2 and 3 and held through global placement. The front end then
lies at x = 1,620 to 2,600 um and y = 0 to 600 um, with no decimator cell
out of it, and the search and loop units stay in the east column.

The tree stage also timed the falling-edge fill sum 0.95 ns short::

    Startpoint: u_fifo.u_sync_write_gray_falling.q[2]_reg
                (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_fifo.fill_sum[8]_reg
    ...
                                        -0.950   slack (VIOLATED)

The measurement now runs one cycle behind the read side on held copies
(commit a43e2db), so the half cycle holds only a register-to-register path.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - Tree stage WNS
     - Global-route overflow (router's table)
     - Global-route WNS / hold
   * - Run 009's flow with the tree-stage change (commit 10ee546)
     - +0.07 ns
     - 489 (report file)
     - -0.64 / -0.27 ns
   * - Class limits, registers at the bank edge
     - +0.26 ns
     - 366
     - -0.71 ns / +0.06 ns
   * - Same, registers 12 um above the banks
     - +0.06 ns
     - 0
     - not reported
   * - New netlist, front end free
     - -0.95 ns after repair
     - 0
     - -3.53 / -1.46 ns

On the new netlist's global routes, one line net of group A's north band
(``trunk_ga_north_2_1_out``, seven pins over 1.6 mm) read 2.45 ns of slew at
its tap's root buffer against 0.35 ns on the placement estimate; its route
holds 53 met1 and 23 li1 guide boxes, although clock nets are given met3 and
met4. Not resolved here; run 011 measures the trunk as routed.

Not run or not checked: detailed routing of any trial, the clock report and
the project's scripts, and the scan-clock repeaters' effect on shift-mode
hold, which the trials' tree stages repaired without a report.
