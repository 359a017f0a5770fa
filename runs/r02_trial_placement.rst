r02: trial placement on the planned floorplan
=============================================

The full design at 512 exchanges went through `make place`: synthesis, the four-row floorplan, the power grid,
global and detailed placement, with scan flip-flops in place of plain ones and the chains not yet stitched.

.. image:: r02_placed.png
   :width: 600

The first attempt used the plan's core of 2,560 um by 1,710 um. The floorplan check projected 60.9% final
utilization from the scan netlist's 812,468 um2 of cells and 17.5% growth for the clock tree and repair, against
53%. The cause is the flip-flop count (r01). The core was widened to 2,720 um (die 2,739.84 x 1,826.56 um,
aspect 1.500), for a projected 54.0%. The outline is set again from the first full pass.

Placed timing, func and bist at the slow corner with ideal clocks::

   report: func tns max 0.00
   report: func wns max 0.00
   report: func worst slack max 0.40
   report: func worst slack min -0.65

The two-port macro read path has 0.56 ns of slack at placement (design review R12), with the macro's access
at 6.93 ns::

   6.93    6.93 ^ u_dt3.u_macro/A_DOUT[19] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.21    7.14 ^ wire31458/X (sg13g2_buf_4)
   0.02    7.16 ^ u_dt3.a_rdata[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           7.73   data required time
           0.56   slack (MET)

The single-port read path has 1.96 ns. The worst setup path runs from the chain tracker's bypass match registers to its commit register (7.35 ns
arrival against 7.75 ns required). The worst hold paths are at the macro inputs (CT1), which the hold repair
after the clock tree must fix with delay cells, as planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,560 um core
     - 2,720 um core
   * - projected final utilization
     - 60.9%
     - 54.0%
   * - setup worst slack (func)
     - +0.10 ns
     - +0.40 ns
   * - hold worst slack
     - -0.65 ns
     - -0.65 ns

Not run: clock tree, routing, repair at the fast corner, and sign-off timing. The setup figures come from
placement estimates with ideal clocks and rest on the macros' Liberty views.
