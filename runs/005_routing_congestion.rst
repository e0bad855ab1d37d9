Run 005: where the global-routing overflow came from
====================================================

Run 004 ended with 22,305 overflow at global route. This run took the
causes apart one at a time, each judged on the clock-tree database by a
global route of three congestion iterations with congestion allowed, whose
report was binned in tiles of 250 um and drawn over the placement. The
flow's own global route (50 iterations, no congestion allowed) was started
on each step as well and stopped once the short route had shown the next
cause.

Cells in the channels
---------------------

The SRAMs obstruct met1 to met4 over 97% of their area (the kit's LEF), so
a row of banks is a wall on every signal layer, and the only way across a
row is a channel. The placer had filled the channels between banks with
logic:

.. code-block:: text

   channel (x, um)      row A    row B
   first                1,049       60
   second                 747      860
   third                  741      544

A soft blockage over each channel between two banks (``flow/floorplan.tcl``)
left 3 or 4 cells in each. The short route then gave 13,654 overflow. The
map showed two parts: horizontal overflow in the band between the rows,
from x = 750 to 1,750 um, where engine A's rotator (18,289 cells) is spread
along a 300 um band with only met1 and met3 running east to west; and
8,283 in gcells of no capacity over the banks, on nets sent over the macros
because the band and the channels were full.

The band between the rows
-------------------------

The band was raised from 300 to 400 um by moving row B down 100 um. The
front end and engine B below it had shown no overflow. The short route gave
5,107. What remained over the banks came from 97 two-pin nets, each between
two repair buffers on opposite edges of row B, with the wire between them
straight over a bank (55 gcells of overflow each). They were the cut nets of
group B's butterfly and peak search, which the placer had split across the
row:

.. code-block:: text

   group B           above row B   below row B
   u_butterfly             1,426           904
   u_peak                    528           784

Engine regions
--------------

Each engine reads its banks' north port and writes their south port, so its
butterfly, rotator, write crossbar and peak search belong on the south side
of its own row, and only the read crossbar's registered points need to
cross. ``flow/global_place.tcl`` now gives global placement one region for
each engine, from the west edge to the east edge of bank 2, and removes the
regions before repair and legal placement. The short route gave 3,173. Of
what remained, the largest part was in the channel at the west end of row B,
where the placer had put 454 cells of group B's read crossbar. Soft
blockages over every gap of a row under 150 um, the end channels included,
moved them out; the short route then gave 3,490, with the overflow now at
the mouths of the channels between banks 1 and 2 of row A and banks 2 and 3
of row B.

Layer adjustments and row A's channels
--------------------------------------

Only met1 and met3 run east to west, and they were reduced by 0.45 and 0.1
for pin access and the detailed router. The same placement gave 3,574 with
those reductions and 1,036 with 0.3 on met1 and 0.05 on met3 and met4, with
li1 and met2 unchanged, so the flow now uses the lower ones. Most of what
was left stood at the mouths of row A's channels: group A's read crossbar
sits above the row and its 128 registered points cross to engine A, and
190 of the repair buffers on those nets stood in the one channel nearest to
it. Row A's channels went from 60 to 90 um, which the outline allows with
bank A3 against the east edge. The short route then gave 705:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   li1         41353    24873      60.15%       0 /  2 /   95
   met1       567682   311296      54.84%       3 /  1 /   56
   met2       468986   219560      46.82%       0 /  3 /  491
   met3       505814   160123      31.66%       2 /  0 /   22
   met4       333359    34690      10.41%       0 /  3 /   41
   Total     1917194   750542      39.15%       5 /  9 /  705

Repair buffers on the banks
---------------------------

The flow's own global route on that placement still ran through three
rounds of 50 iterations without reaching zero. Eight nets carried most of
what was left, each between two repair buffers on the north and south
edges of bank A2, 53 gcells of overflow apiece. ``repair_design`` places a
long wire's buffers on its straight path; where that path crosses a bank
row, the buffers land on the macro and legalisation leaves them on its two
edges. ``flow/bank_buffers.tcl`` now moves every cell found on a bank after
repair to the middle of the nearest gap of that row, at the same height,
before legalisation, in the resize stage (1,714 cells) and after repair at
global route.

Timing along the way
--------------------

Each step moved the worst setup slack after the tree (ss, placement
parasitics), because the critical paths follow the placement:

.. code-block:: text

   channels blocked                     +1.66 ns
   band of 400 um                       +0.09 ns   replica phase path over a 1.2 mm wire
   engine regions                       +0.34 ns   group A's write data to the banks
   row A channels of 90 um, free peak   -0.10 ns   group B's rotator to its peak search
   readout in the band, buffers moved   +0.08 ns
