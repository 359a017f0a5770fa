r05: straight centre channels and a denser TopMetal1 grid
=========================================================

r04 reached global routing with setup at -4.00 ns. This run found the cause in the routed paths, changed the
floorplan and the power grid, and judged each change at global route with `make global-route THREADS=8`
(4 threads for the grid trial) on the same netlist: 34,470 cells without buffers and ties, 7,584 registers.

Centre channels
---------------

The worst paths at global route, before repair, all ran from the path lookup's record register into the chain
tracker's slot-5 logic. Their cells stood in the western gap of the centre rows, and two single gates drove
0.28 pF and 0.36 pF, about 1.5 mm of wire each, for loads a few hundred micrometres away::

   3    0.278    7.144    5.439   10.452 ^ _43764_/Y (sg13g2_nor4_1)
   1    0.361    4.616    3.209   18.538 ^ _69534_/Y (sg13g2_nor2_1)
                                   -9.539   slack (VIOLATED)

The lower centre row was packed west (FB0, FB1, then CT0 at the east spine), the upper row spread evenly, so
their western channels overlapped by 13 um. Every net between the two halves of that gap went round a whole
macro. The floorplan now places the north row and both centre rows in three columns, each as wide as its widest
macro, which gives two straight channels of 112 um through the centre (`flow/galley_frc/floorplan.tcl`).

.. list-table::
   :header-rows: 1

   * - Global route, slow and fast corners, flow constraints
     - r04, staggered centre rows
     - columns
   * - setup worst slack before repair
     - -9.539 ns
     - -0.376 ns
   * - setup worst slack after repair
     - -3.998 ns (TNS -41.8 ns)
     - -0.102 ns (TNS -0.25 ns)
   * - hold worst slack after repair
     - -2.020 ns
     - -1.251 ns
   * - overflow
     - 0
     - 0

The macros' clock pins were moved up the tree after hold repair, which left PT0's address pins 0.58 ns short of
hold. That step now comes before repair, so repair sees the final clock arrivals.

Power grid
----------

`make ir-drop-bist` on the column floorplan's global-route database gave the worst VDD drop at clock buffers in
the eastern centre channel, where the Metal1 rails of the 112 um channel reach few TopMetal1 straps::

   ir-drop: workload: VDD worst drop 22.47 mV (1.872% of 1.20 V) at clkbuf_7_93_0_core_clk_regs

The limit is 1.6% at the workload's own power. Halving the TopMetal1 pitch to 37.8 um brought every rail and
window well under it. These are estimates from the RTL bench's activity, with placement wire loads at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Worst drop, % of 1.2 V at each window's own power
     - TopMetal1 every 75.6 um
     - TopMetal1 every 37.8 um
   * - VDD, BIST first group
     - 1.792
     - 0.497
   * - VDD, BIST second group
     - 1.822
     - 0.547
   * - VDD, workload
     - 1.872
     - 0.616
   * - VSS, workload
     - 1.095
     - 0.508

With the denser grid, global route after repair read setup +0.040 ns (TNS 0) and hold -0.194 ns, with no
overflow; the placement differs a little because the via stacks block other routing resources. Utilization on
the 75.6 um database was 54.18% (standard cells 964,203 um2 with the clock tree and repair buffers, macros
1,692,862 um2, core 4,903,746 um2), measured by `make utilization`, which fails there only because the design is
not yet routed.

Detailed routing of the 75.6 um database, run to try the stages after it, ended with no router violation and 67
antenna violations. Placing diodes after the fill stopped detailed placement (DPL-0036), so detailed routing now
saves its database and the antennas are repaired together with timing in the next stage.
