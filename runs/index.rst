GALLEY-FRC runs
===============

Each row is one run of the flow on the full design. Timing is at the slow corner with 5% derates and 0.25 ns of
setup uncertainty, with ideal clocks before the clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - synthesis, three values of `EXCHANGES`
     -
     -
     -
     -
     -
     - 812,468 (scan netlist, 512 exchanges)
   * - `r02 <r02_trial_placement.rst>`_
     - detailed placement
     - 0.00 (worst slack +0.40)
     - 0.00
     - -0.65
     - not routed
     - not routed
     - 865,433
   * - `r03 <r03_scan_clock_global_route.rst>`_
     - global routing of r02's placement (trials)
     - -0.18 (global route, after setup repair)
     - -0.2
     - -1.34
     - 0
     - not routed
     -
   * - `r04 <r04_flow_to_global_route.rst>`_
     - global routing, `make global-route`
     - -4.00 (global route)
     - -41.8
     - -2.02
     - 0
     - not routed
     -
   * - `r05 <r05_columns_and_grid.rst>`_
     - global routing, centre rows in columns and TopMetal1 every 37.8 um
     - 0.00 (worst slack +0.040, global route)
     - 0.00
     - -0.19
     - 0
     - not routed
     - 964,203 (global route, 75.6 um grid)
   * - `r06 <r06_first_signoff.rst>`_
     - GDS and `make signoff` (SIGNOFF FAIL)
     - -1.80 (sign-off, func, slow corner)
     - -47.3
     - -1.10 (shift, slow corner); -0.03 (func, fast corner)
     - 0
     - 6 markers (M2.a, M2.b)
     - 978,542
   * - `r07 <r07_frozen_outline_global_route.rst>`_
     - global routing on the frozen outline
     - 0.00 (worst slack +0.101, global route)
     - 0.00
     - -0.21
     - 0
     - not routed
     -
   * - `r08 <r08_clock_and_repair_trials.rst>`_
     - global routing with the new RTL and constraints; clock tree and repair trials; detailed routing stopped
       (DRT-0222)
     - -0.26 (global route, after repair)
     - -0.54
     - -0.11
     - 0
     - not routed
     -
   * - `r09 <r09_incremental_repair_signoff.rst>`_
     - GDS and `make signoff` from an empty build folder, the release run of v1.0 (SIGNOFF OPEN after the pending
       rows were updated)
     - -0.89 (sign-off, func, slow corner)
     - -6.06
     - -0.10 (fast corner, every mode)
     - 0
     - 0 (routing and DRC); 1 antenna net
     - 977,054

   * - `r10 to r12 <r10_repair_rounds_and_corners.rst>`_
     - trials of the repair rounds on r09's routed database; full flows with the clock split moved (r10), scaled
       extraction in the repair stage (r11) and scaled estimates (r12), each stopped in or after the repair stage
     - -0.61 (r11, final report, flow constraints)
     - -6.09
     - +0.05 (r11)
     - 0
     - 0 (router); 0 antenna nets (r11)
     -
   * - `r13 <r13_rounds_signoff.rst>`_
     - GDS and `make signoff` on r12's stages up to detailed routing (SIGNOFF OPEN after the pending rows were
       updated)
     - 0.00 (worst slack +0.123, sign-off, func, slow corner)
     - 0.00
     - +0.060
     - 0
     - 0 (routing and DRC); 0 antenna nets
     - 969,272
   * - `r15 to r18 <r15_r17_electrical.rst>`_
     - electrical step in the repair rounds; r17: GDS and `make signoff` on r13's stages up to detailed routing
       (SIGNOFF PASS with the pending rows removed); r18: the same commit from an empty build folder
     - 0.00 (worst slack +0.1285, sign-off, func, slow corner)
     - 0.00
     - +0.061
     - 0
     - 0 (routing and DRC); 0 antenna nets
     - 969,536
   * - `r19 to r22 <r19_r21_clock_and_antenna.rst>`_
     - clock split and macro antenna check in the repair rounds, on r17's stages up to detailed routing; r20: the
       same commit from a clean checkout, stopped; r21: round 3 again with more antenna passes; r22: both antenna
       fixes, sign-off passed but for record
     - 0.00 (worst slack +0.128, sign-off, slow corner)
     - 0.00
     - +0.060
     - 0
     - 0 (routing and DRC); 1 antenna net in r19, 0 in r21 and r22
     - 969,990 (r19)
   * - `r23 to r25 <r23_r25_macro_observation.rst>`_
     - the macro fold in test mode; r23: release 1.1's RTL to the clock tree (shadow analysis), stopped; r24: the
       fold from an empty build folder, signed off and recorded; r25: the record commit from an empty build folder
     - 0.00 (worst slack +0.256, sign-off, slow corner)
     - 0.00
     - +0.055
     - 0
     - 0 (routing and DRC); 0 antenna nets
     - 1,005,401 (r24)
   * - `r26 <r26_tap_test.rst>`_
     - the TAP test and the stuck-at validation on r25's final database (`make scan-patterns`), no flow stage
     - 0.00 (r25's database)
     - 0.00
     - +0.055
     - 0
     - 0
     - 1,005,401 (r25, equal to r24)

   * - `r27, r28 <r27_r28_spare_cells.rst>`_
     - spare cells on release 1.2's floorplan; r27 failed on port skew and open spare supplies, r28 SIGNOFF PASS
     - +0.168 (r28)
     - 0.00
     - +0.060
     - 0
     - 0 (routing and DRC)
     - 1,012,196 (r28)
   * - `r29, r30 <r29_r30_tap_and_ring_fixes.rst>`_
     - the TAP's falling-edge updates and the ring response through a core reset; r29 failed on a spare cluster
       spread and record, r30 on record only, then SIGNOFF PASS from `--record`
     - +0.160 (r30)
     - 0.00
     - +0.073
     - 0
     - 0 (routing and DRC)
     - 1,015,884 (r30)
   * - `r31, r32 <r31_r32_ring_ready_return.rst>`_
     - the ring bridge's ready level through a short core reset; r31 failed on port skew, a crossing entry and
       record, r32 on record only, then SIGNOFF PASS from `--record`
     - +0.258 (r32)
     - 0.00
     - +0.059
     - 0
     - 0 (routing and DRC)
     - 1,022,093 (r32)

   * - `r33, r34 <r33_r34_macro_diodes.rst>`_
     - antenna diodes at the macro pins; r33 (release 1.4's flow) fails the stricter antenna deck at 372.4, r34
       SIGNOFF PASS with the own utilization check failed (54.12%)
     - +0.310 (r34)
     - 0.00
     - +0.066
     - 0
     - 0 (routing and DRC)
     - 1,028,854 (r34)

`runs/signoff.csv` holds the main figures of the last recorded sign-off run. It is written by
`signoff run signoff/galley_frc.toml --record` (run r32), and the sign-off check `record` compares every later
run with it.
