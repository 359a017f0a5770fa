r27 and r28: spare cells on release 1.2's floorplan
====================================================

Both runs are `make signoff` with `THREADS=8` in a clean clone with an empty build folder. They add the spare cell
stage after global placement (doc/plan.rst, Spare cells). The floorplan and power grid databases of both runs
equal r25's byte for byte, so the outline, macro places, pins and grid are those of release 1.2.

.. image:: r28_final.png

r27: port skew and open supplies
--------------------------------

r27 (d546e08, 5,824 s) ended SIGNOFF FAIL on grid, ir, clocks and record::

    pins: 2112 supply pins are on no net of their kind ... spare_c77_tielo_2/VDD, spare_c77_tielo_2/VSS ...
    port_skew/func/slow_1p08V_125C/core_clk: 0.58857 ns (at most 0.5), u_intake.word_be[2]$_DFF_P_/CLK at 3.676, mean 3.087
    excepted_endpoints: 23018, recorded as 23030 (within 0.02)

`global_connect` skips dont_touch instances, and the spare stage set dont_touch before it connected the supplies.
The port skew came from `repair_timing`, which rebuffered core_clk nets on the way to macro clock pins with cells
down to sg13g2_buf_1: four such buffers lay between the root and `u_intake.word_be[2]`. The own checks
`check-final` (antenna diodes on spare flip-flop outputs counted as loads) and `clock-report` (0.601 ns over its
0.4 ns pass line) failed as well. The fixes: the spare stage connects the supplies before dont_touch, every
`repair_timing` call holds the clock nets dont_touch, and the spare check skips antenna diodes. With the clock
nets held, the clock tree stage on r27's stitched database gave setup +0.293 ns instead of +0.060 ns, 1,821 hold
cells instead of 2,094, and the port register at 2.797 ns against a mean of 2.933 ns.

r28: SIGNOFF PASS
-----------------

r28 (a38a3b4, 8,197 s beside other jobs) gave SIGNOFF PASS (29 passed) from `make signoff`, and every own check
passed. The record check passed against runs/signoff.csv of r24::

    floorplan: spares: 88 clusters planned, 88 found, 792 spare cells (88 inv, 88 buf, 88 nand2, 88 nor2, 88 a21oi, 88 o21ai, 88 mux2, 88 xor2, 88 sdff), 352 tie cells, 15008.7 um2
    floorplan: spares: 48009 logic cells, the farthest 189.6 um from the centre of a whole cluster (_42477_), limit 200 um
    ir-drop: workload: spare cells 1144, 0.534 mW (internal 0.453, switching 0.080), leakage 0.161 uW
    utilization: PASS 53.78%
    SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (release 1.2)
     - r28
   * - placed cells, fill aside
     - 53,484
     - 54,171
   * - cell area, utilization
     - 1,005,401 um2, 53.65%
     - 1,012,196 um2, 53.78%
   * - setup, hold (sign-off)
     - +0.256 ns, +0.055 ns
     - +0.168 ns, +0.060 ns
   * - power on the workload, leakage
     - 69.09 mW
     - 69.79 mW (spares 0.53 mW, mostly the spare flip-flops' clock pins), 18.3 uW
   * - static IR drop, workload
     - VDD 0.73%, VSS 0.64%
     - VDD 0.68%, VSS 0.61%
   * - chains, scan wire
     - 474 to 475, 21.8 um
     - 480 to 481, 22.6 um
   * - clock slew (slow), port skew (clock report)
     - 123.2 ps, 0.30 ns
     - 118.7 ps, 0.35 ns
   * - stuck-at coverage, patterns, test time
     - 98.41%, 5,066, 121.0 ms (r26)
     - not run on r28; on r27's netlist 98.40%, 1,768, 43.09 ms

The spares add 687 placed cells net (1,144 spare and tie cells, fewer repair and hold cells), 0.13 points of
utilization, 0.53 mW and 0.16 uW of leakage at the typical corner.

Not run
-------

`signoff run --release`, `make views` and `make scan-patterns` had not completed on r28's database when this was
recorded, so r28 is not yet a release. r28 ran the flow of a38a3b4; the later commits change the fault injection,
the documents and the README, no input of the flow.
