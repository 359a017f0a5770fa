r33 and r34: antenna diodes at the macro pins
=============================================

r33 rebuilds release 1.4's flow (9098fd7) to show the antenna fault, and r34 is `make signoff` with the diodes of
2b82ca8. Both start from a clean clone with an empty build folder. The RTL, floorplan, grid and spare cells are
release 1.4's.

.. image:: r34_final.png

r33: the fault
--------------

r33 ran `make final THREADS=8` on 9098fd7 to detailed routing. It was stopped during the first repair round and
resumed with `make final strict-antenna THREADS=6`, which redid the repair rounds from the routed database. Its
repair rounds ended as r32's did: setup +0.049 ns and hold +0.050 ns after round 3, which had nothing to repair.
The stricter antenna deck (`make strict-antenna`, 891 s on 6 threads) fails it::

      ratio  first layer  gates      x, um      y, um  cell
      372.4  Metal2           2    2207.47    1287.97  place27592 (sg13g2_buf_2)
      203.0  Metal4           2     861.33    1282.22  hold33115 (sg13g2_dlygate4sd3_1)
      202.1  Metal4           2    1703.37     621.14  u_steering.g_route\[13\].stored\[6\]$_DFF_P_ (sg13g2_sdfrbpq_1)
      200.7  Metal4           2    2064.01    1386.30  u_decision.u_engine.read_men\[1\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
      200.5  Metal2           2    2263.43     311.18  u_steering.fab_valid$_DFF_PN0_ (sg13g2_sdfrbpq_1)
    strict-antenna: FAIL: places over 220: 1, the worst 372.4 at place27592 (sg13g2_buf_2)

`place27592/A` is on net27585, which `place27593` (sg13g2_buf_4, x 2,147 um) drives to `place27592/A`,
`_65133_/A` and DT1's `A_ADDR[2]`, 330 um north at the macro's pin edge. The deck's two gates are
`place27592/A` and the macro's input. The Metal2 wire from `place27592` to the pin, with the macro's own Metal2
behind the pin, joins the driver only above Metal2, and no diode stood on the net. check_antennas, and with it
the repair rounds and sign-off's `antenna` check, passed the net. The kit's own deck passes it too, since it
counts the driver wherever it joins the net. `make strict-antenna` was not part of `make signoff`, so r32 never
ran it.

Mend
----

flow/lib/macro_diodes.tcl gives each macro pin a diffusion near it before global routing and after every repair
that adds or moves such a pin (2b82ca8):

- Each gate that a macro output drives gets an sg13g2_antennanp within 15 um of its pin.
- Each macro input gets one in the first rows beyond its pin-edge keep-out, within 80 um of the pin, unless a
  standard cell that drives its net stands that near. A driver's output diffusion joins at Metal1, as the
  diode's does, and the deck counts both alike. Most macro inputs are driven by tie cells and hold or repair
  buffers placed just beyond the keep-out.
- A diode goes in the free site nearest its pin. Where no site within reach is free, it is fixed on the cells at
  the pin, and detailed placement moves those cells. The passes repeat until none adds a diode, and a driver
  counts for an input only within 70 um while placing, so that legalization cannot take it out of reach.
- After each legalization the stage fails if any macro pin has no diode or driver within its reach.
- `make signoff` runs `make strict-antenna` among its own checks.

Trials of the global routing stage, on a copy of the clock tree database of the same flow, failed three times
before the stage passed:

- Diodes were placed before the repair buffers were legalized: 107 macro pins had no diode within reach after
  legalization.
- Crowded diodes were fixed on one another: DPL-0033, `macro_diode_652` overlaps `macro_diode_651`.
- Drivers that legalization moved a few micrometres out of reach kept adding diodes: still 1 after four passes.

r34
---

r34 (2b82ca8, `make signoff THREADS=8`, 9,379 s with `make atpg` running beside it for the last 40 minutes) gave
SIGNOFF PASS with every check, record included, and every own check passed but utilization::

    diodes: macro_diode: 3684 macro inputs and 448 gates that macros drive; 892 and 448 diodes added, 29 of them on cells
    diodes: before global routing: the farthest diode 79.5 um from its macro input, 14.5 um from its load
    eco: round 1, routed, setup -0.047 ns (TNS -0.054 ns), hold -0.248 ns, 154 antenna nets, 1 macro inputs over 180, 112 slew and 5 capacitance pins, clock slew 103.0 ps
    eco: round 3, routed, setup 0.127 ns (TNS 0.000 ns), hold 0.026 ns, 0 antenna nets, 0 macro inputs over 180, 9 slew and 0 capacitance pins, clock slew 103.0 ps
    strict-antenna: places over 200: 3, over 220: 0, items of other rules: 0
    strict-antenna: PASS
    utilization: counted  CORE_ANTENNACELL                     1825       9933.8 um2, 1 master
    FAIL: utilization 54.12% misses the target 53.0% by more than 1.0 points
    SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: own checks failed: utilization

`signoff run --release` on r34's build, at 2b82ca8, gave SIGNOFF PASS (29 passed). Release 1.5 is 2b82ca8.

The final database holds 1,409 macro diodes: 1,369 from the global routing stage and 40 from the repair rounds.
With the 416 diodes of check_antennas' repair there are 1,825 antenna cells, against 518 in r33. The stricter deck
(978 s on 8 threads) leaves no macro pin in its list. Three places stand just over the rule's 200 and under the
220 line, none on a net across a macro edge::

      201.6  Metal2           2    2170.20     397.70  port_clock_delay_1_11 (sg13g2_dlygate4sd1_1)
      201.4  Metal3           2    1290.64    1214.34  u_decision.u_engine.device_pending$_DFF_PN0_ (sg13g2_sdfrbpq_1)
      201.1  Metal3           2     668.97    1110.10  u_decision.u_engine.u_decision.q\[7\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)

The antenna cells take 7,114 um2 more than r33's and bring utilization from 53.98% (r32) to 54.12%, over the
plan's 53% +- 1. The outline is the one fixed at RTL freeze, and each macro diode went in because no diode or
driver stood within reach of its pin. Utilization stays a listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (00fde25)
     - r34 (2b82ca8)
   * - synthesis cells
     - 44,589
     - 44,589
   * - placed cells, fill aside
     - 54,197
     - 55,462
   * - cell area, utilization
     - 1,022,093 um2, 53.98%
     - 1,028,854 um2, 54.12%
   * - setup, hold (sign-off)
     - +0.258 ns, +0.059 ns
     - +0.310 ns, +0.066 ns
   * - power on the workload, leakage
     - 69.76 mW, 18.6 uW
     - 69.81 mW, 18.6 uW
   * - static IR drop, workload (own estimate; sign-off)
     - VDD 0.79%, VSS 0.97%; 0.73%
     - VDD 0.79%, VSS 0.94%; 0.74%
   * - chains, lockup latches, scan wire
     - 480 to 481, 17, 23.0 um
     - 480 to 481, 17, 23.0 um
   * - clock slew (slow), core_clk port skew (clock report)
     - 108.1 ps, 0.261 ns
     - 103.0 ps, 0.278 ns
   * - spare spread on the final database, farthest logic cell
     - 22.2 um, 186.6 um
     - 22.2 um, 186.6 um
   * - repair rounds on the routed database
     - 3, the last clean (2,141 s)
     - 3, all repairing (3,439 s)
   * - stricter antenna deck, worst place
     - not run (r33: 372.4)
     - 201.6, none over 220

The sign-off mutant check passed (93.3%) with five survivors. Mutants 100, 102 and 106 are the three that
doc/plan.rst, Verification, proves equivalent, and mutant 15 is the one that the README's Open section names.
Mutant 10 (`u_tap.start_request` without its reset) is not analysed in any document. The RTL and bench are
release 1.4's, but r32's list of survivors was not kept, so whether it survived there too is not known.

Stuck-at patterns, pattern simulation and views
-----------------------------------------------

`make atpg` on r34's database (`ATPG_JOBS=4`, 1,440 s beside the sign-off run)::

    atpg:   loss-check: 346578 faults, 256230 detected by build/atpg/merge/all.result, 256230 by build/atpg/grade/final.result
    atpg:   classify: 346578 pin faults, fault coverage 92.40%, test coverage 98.38%
    Scan patterns: 1687, and the chain test
    Test time at 20 MHz: 822701 cycles, 41.14 ms

`make pattern-sim` on r34's database (`PATSIM_JOBS=10`, beside the release run and `make views`) passed::

    pattern-sim: PASS Verilator 1688 patterns and 12695616 bits, 6 TAP blocks and 12392 TAP bits a run, twice; Icarus 600 patterns and 4512768 bits, 6 TAP blocks and 12392 TAP bits; 0 mismatches, 0 unknown

`make views` on r34's database passed its read-back checks, with every bad case caught::

    views: fast corner, func mode, worst setup slack 1.998 ns, worst hold slack 0.031 ns
    scan-def: PASS 16 chains, 7689 flip-flops, 17 lockup latches, as in build/flow/galley_frc/reports/scan_chains.txt

The fault injection was not run on r34.
