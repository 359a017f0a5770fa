r06: first full pass and sign-off run
=====================================

The floorplan and grid of r05 went through every stage to GDS and then through `make signoff`, which ran the
project's own checks and every check of `signoff run signoff/galley_frc.toml` (all four modes, slow, typical
and fast corners). The stages to global routing ran with 4 threads, the stages after it and sign-off with 8.
The flow scripts are those of commit 10d0199, with the path report of the final stage as committed after it;
the sign-off configuration and limits are unchanged by this run.

.. image:: r06_placed.png

Verdict::

   SIGNOFF FAIL galley_frc (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, placement,
   macros, grid, power, ir, lvs, corners, parasitics; open: crossings, routing, antenna, drc, slack, clocks,
   electrical, record
   signoff: own checks passed: check-scan four-state-final scan-shift bist-netlist utilization ir-drop-bist

Each check listed as failed failed only because its row in `signoff/pending` from before the run had nothing
left under it: gatesim (22 runs on both netlists from four starts each), equivalence (7,584 registers),
RTL match, structure, placement, macros, grid, power (65.3 mW on the workload), IR drop, LVS (205,678
instances, no open or short), corners and parasitics all passed. A second run, `signoff run signoff/galley_frc.toml -j 8 --record`, on the
same database after those rows were removed, wrote `runs/signoff.csv` and ended::

   SIGNOFF OPEN galley_frc (not signed off): 22 passed; open: crossings, routing, antenna, drc, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - scan stitching
     - 16 chains of 464 to 465 flip-flops (0.22%), 15 lockup latches, 22.46 um of scan wire a flip-flop
     - 28 s
   * - clock tree and repair
     - 1,971 hold cells, 287 of them at macro inputs; setup +0.044 ns and hold +0.044 ns on the placement estimate
     - 139 s
   * - global routing and repair
     - overflow 0; setup -0.451 ns before repair, +0.040 ns after; hold -0.194 ns
     - 261 s
   * - detailed routing
     - 0 router violations after 5 iterations, 48 antenna violations
     - 1,481 s
   * - repair on the routed database
     - 778 cells added or resized and 82 diodes, then 127 more diodes; 0 router violations, 16 antenna violations
     - 2,869 s
   * - final database, netlist, GDS
     - setup -1.16 ns (TNS -18.5 ns) and hold -0.08 ns from OpenROAD's extraction
     - 62 s

The repair stage measured setup +0.652 ns and hold -0.624 ns on the routed database. It then routed every net
again, which lengthened some nets that repair had sized for their earlier routes: `u_ct0.a_rdata[20]` now drives
0.52 pF from a size-1 flip-flop. Its own figures after the repair (+0.652 ns and +0.030 ns) came from a second
extraction in the same session that the timer did not take up, so they are not results. The stage also
extracted before it saved its database, which dropped the router's patches and left the Min_Area markers below.
Both are fixed in `flow/lib/route_eco.tcl` after this run and have not been run yet.

Sign-off misses
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause
   * - slack, setup (func, bist)
     - -1.80 ns at the slow corner, 77 endpoints, TNS -47.3 ns
     - CT0's read data to the decide stage, over nets that the last full route lengthened
   * - slack, hold (func, bist)
     - -0.03 ns at the fast corner, 1 endpoint
     - a scan path into PT1's capture register
   * - slack, hold (shift, capture)
     - -1.10 ns at the slow corner, 50 endpoints; `scan_out[11]` output hold -0.33 ns
     - `ring_clk` registers are clocked 1.58 ns before `core_clk` ones, and the flow repairs no hold between the two clocks, which it times as unrelated
   * - clocks, slew
     - 330 ps at the typical corner against 150 ps, 72 of 7,599 clock pins
     - leaf nets lengthened by the last full route
   * - electrical
     - 60 pins over the slew limit (4.26 ns), 34 over 300 fF (654 fF), one clock buffer with a fanout of 16
     - the same nets
   * - crossings
     - `u_core_reset.stage[0]` also drives lockup latch `scan_lockup_11`
     - the stitcher's pattern for reset first stages missed the database's escaped brackets
   * - routing
     - 16,498 Min_Area markers on Metal2, 2,256 on Metal3, 790 on Metal4, 11 Metal2 spacing, 1 NS_Metal
     - patches dropped by the extraction before saving
   * - drc
     - 2 M2.a and 4 M2.b markers
     - at the router's spacing and NS_Metal markers
   * - antenna
     - 16 nets, worst ratio 262 against 200
     - two rounds of diode repair, each followed by a full route

Passed, with figures: IR drop 0.66% on VDD (7.9 mV at a clock buffer) and 0.60% on VSS against 1.6%; port skew
0.46 ns against 0.5 ns for `core_clk` at the slow corner; coverage 97.1% of lines and 94.6% of branches.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (`make check-scan`)
     - pass: 16 chains, 464 to 465 flip-flops, 15 lockup latches, 22.5 um a flip-flop, 155 TAP flip-flops off the chains
   * - four-state reset simulation of the final netlist
     - pass: no control output unknown in reset or after it, 1,500 core cycles
   * - scan shift simulation of the final netlist
     - pass: all 16 chains shift at their reported lengths; both bad netlists caught
   * - memory BIST through the TAP on the final netlist
     - pass: all 12 macros, done 10,488 `core_clk` cycles after the start, 1,939 `tck` cycles in all; DT2 at 0x137 and PT1 at 0x0a2 reported as planted
   * - utilization of the routed design
     - pass: 54.48% (978,542 um2 of cells, fill left out, and 1,692,862 um2 of macros in a 4,903,746 um2 core)
   * - IR drop during BIST (estimate)
     - pass: VDD 0.50% and 0.55% in the two BIST groups, 0.62% in the workload, at each window's own power

The plan's budgets on the final database, from OpenROAD's extraction at the slow corner: the two-port macro
read path has +0.313 ns (CT0), the single-port +2.087 ns (PT0), and the decide stage -0.090 ns at the update
gate of the device engine.

Outline at RTL freeze
---------------------

The final cell area of this pass is 978,542 um2 with 1,692,862 um2 of macros, 2,671,404 um2 in all. At 53%
that needs a core of 5.04 mm2. With the flow's 10 um margins on the site grid, a core width of 2,755 um gives a
die of 2,774.88 by 1,849.92 um (1.5:1) and a core of 2,754.72 by 1,825.74 um, filled to 53.1%. The settings
now hold that width. The [power] feed points of the sign-off configuration follow the new die
(`reports/power_sources.toml` of the power grid stage).

Not run
-------

The fixes after this run (reset first-stage pattern, saving before extraction, the new outline) went through
global routing only (run r07). A second trial from the same floorplan with the reset pattern fixed stopped in detailed
routing on two repair buffers whose pins no guide reached (DRT-0222); its cause is not found yet.
