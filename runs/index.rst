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
