r03: scan chains, clock tree and global routing
===============================================

The placed database of r02 went through the new stages after placement, one at a time with 8 threads: scan
stitching (`flow/lib/scan.tcl`), the clock tree with timing and hold repair (`flow/lib/clock_tree.tcl` and
`flow/galley_frc/clock.tcl`), and global routing with repair and antennas (`flow/lib/global_route.tcl`).

Scan
----

The TAP's 155 flip-flops went back to plain sg13g2_dfrbpq_1 and left the chains and the scan enable. The other
7,429 were cut by x into 16 strips, one for each chain, west to east as the scan ports stand, and each chain was
ordered up one half of its strip and down the other, then untangled by reversing stretches of it between its two
ports. A change of clock domain costs as much as 5 mm of wire in that ordering, so each chain holds its
`ring_clk` flip-flops in one or two runs next to its ports. The stage took 26 s::

   scan: chain lengths                      464 to 465
   scan: length spread, %                       0.22
   scan: lockup latches                           15
   scan: plain flip-flops off the chains         155
   scan: scan wire a flip-flop, um             22.72

The scan wire is measured as the floorplan check measures it, from cell origins and port pins, port wiring
included. Stitching freed the 7,600 tie cells that held the scan inputs and the scan outputs low. Every port then
got a buffer, because sign-off wants one between each switching port and the logic (97 inputs and 165 outputs).
The floorplan check passes on the stitched database.

Clock tree
----------

The first tree, with the macros' clock pins on the tree and a buffer every 100 um, had a mean insertion delay of
3.50 ns at the slow corner and clocked 9 of the 12 macros later than their first capture register (fb0 at 3.84 ns
against 2.75 ns). The buffers were then spread 200 um apart, and the macros' clock pins were taken off the tree
and hung one level above their earliest capture register after it was built.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - first tree
     - r03
   * - mean arrival at the core_clk registers
     - 3.50 ns
     - 2.88 ns
   * - spread of the core_clk register arrivals
     - 2.96 to 4.00 ns
     - 2.31 to 3.44 ns
   * - macros clocked after their first capture register
     - 9 of 12
     - none, 110 to 470 ps ahead
   * - setup worst slack before repair
     - -3.22 ns
     - -1.09 ns

Repair with a 50 ps margin then gave a setup worst slack of -0.246 ns on one endpoint and a hold worst slack of
+0.044 ns at the fast corner. Hold repair put in 2,374 cells, 2,363 of them sg13g2_dlygate4sd3_1. Only 289 stand
in front of macro inputs (228 pins), against the 1,000 that the plan allowed, because the macros are now clocked
ahead of the registers that feed them.

Global routing
--------------

With the adjustments of a large IHP block (0.65 on Metal2, 0.5 on Metal3, 0.15 above) the router was 1,985
gcells over after three passes, 1,283 of them on Metal4. The overflow sat in gcells of no vertical capacity over
the centre macro rows. The macros block Metal1 to Metal4, so every north-south net must pass the centre rows in
the channels between macros, and the channel between FB0 and FB1 overlaps the one between PT1 and DT2 by only
13 um. The full run was stopped after 16 of its 100 extra passes (14 minutes). With 0.7, 0.4, 0.3, 0.05 and 0.1
on Metal1 to Metal5 the overflow was 112 after ten passes and 0 at the end.

::

   [INFO GRT-0096] Final congestion report:
   Total          3176617        555484           17.49%             0 /  0 /  0
   route: after global routing, setup -5.064 ns, hold -1.330 ns

Setup repair from the routed parasitics reached -0.179 ns on six endpoints. Hold then failed at 1,625 endpoints,
the worst by 1.34 ns on a shift path (`u_intake.u_parser.ficon_word[47]` SCD), where the tree had left +0.044
ns. The likely cause is the clock tree's own wires: the tree was built over the macros as if they were open, and
its branches across the centre rows must now detour through the channels, which unbalances the tree. Of the
tree's 2,833 nets, 47 join sinks on both sides of the centre rows, leaf nets of gated registers among them (a
leaf of `u_decision.u_lookup.u_record` spans y = 597 to 1,179 um). Timed from the global route, the
`core_clk` registers' arrivals at the slow corner spread from 2.62 to 4.48 ns (2.31 to 3.44 ns on the placement
estimate), and those north of the centre rows came 0.40 ns later on average than those south of them.

A second tree gave every clock net with sinks on both sides of the centre rows a buffer on each side (18 nets,
36 buffers), so that the builder drew no tree across the rows. It made matters worse, because the nets to the far
side's buffers still cross the rows, and the builder balanced their delay without the detour:

.. list-table::
   :header-rows: 1

   * - After global routing, before repair
     - one tree
     - a tree on each side
   * - setup worst slack
     - -5.06 ns
     - -5.45 ns
   * - hold worst slack
     - -1.33 ns
     - -3.88 ns

The split was dropped. The clock tree stage now routes globally before it repairs, so that setup and hold are
repaired against the tree's routed wires rather than the placement estimate.

Not run or not checked
----------------------

Detailed routing, fill and the GDS; sign-off timing on extracted parasitics; the typical corner's clock slew and
sign-off's port skew window; a scan shift simulation through the chains.
