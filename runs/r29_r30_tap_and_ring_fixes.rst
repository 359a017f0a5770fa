r29 and r30: the TAP's falling-edge updates and the ring response through a core reset
======================================================================================

Both runs are `make signoff` with `THREADS=8` in a clean clone with an empty build folder. They carry two RTL
changes: `jtag_tap` takes the BIST start and the new instruction on the falling edge of `tck` in Update-DR and
Update-IR, and `ring_bridge` no longer reloads its response registers for a request that a core reset cut.
Synthesis gives 45,347 cells (45,394 before). The floorplan, macro places, pins and grid are release 1.2's.

.. image:: r30_final.png

r29: a spare cluster spread and the record
------------------------------------------

r29 (2cfd21d, 6,771 s) ended SIGNOFF FAIL on record, and the own check `check-final` failed::

    fail excepted_endpoints: 22994, recorded as 23030 (within 0.02)
    FAIL: spare cluster spare_c46 spreads 73.2 um from its centre, over 40 um

The spare cells were legal and within 28.7 um of their centres on the placed database, but they were PLACED, so
the detailed placement of the clock tree and global route stages pushed the cells of spare_c46 aside to make room
for new buffers. The gates and tie cells of a cluster are dont_touch and never resized, so the placement stage
now makes them FIRM once they are legal (e9a49f3). The spare flip-flops stay PLACED, since repair may resize
them. After r29's flow had ended, its build folder was partly rebuilt by a `make` with another checkout's paths
(the content stamps name files by path), so it was not used further.

r30: SIGNOFF PASS after recording
---------------------------------

r30 (e9a49f3, 6,365 s) passed every check but record, and every own check::

    fail excepted_endpoints: 23014, recorded as 23030 (within 0.02)
    floorplan: spares: every spare within 28.7 um of its cluster centre (spare_c30), limit 40 um
    floorplan: spares: 48192 logic cells, the farthest 191.7 um from the centre of a whole cluster, limit 200 um
    signoff: own checks passed: check-scan check-final four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report scan-enable

The excepted endpoints moved with the RTL (23,030 in r24 and r28, 22,994 in r29 and 23,014 in r30), although
the two numbers lie 0.07% apart and the command's help gives 2% for the record figures.
`signoff run --record` on r30's build gave SIGNOFF PASS (28 passed) and wrote runs/signoff.csv (defd648).
`signoff run --release` on the same build at defd648, whose flow inputs equal e9a49f3's, gave SIGNOFF PASS::

    SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (a38a3b4)
     - r30 (e9a49f3)
   * - placed cells, fill aside
     - 54,171
     - 54,226
   * - cell area, utilization
     - 1,012,196 um2, 53.78%
     - 1,015,884 um2, 53.86%
   * - setup, hold (sign-off)
     - +0.168 ns, +0.060 ns
     - +0.160 ns, +0.073 ns
   * - power on the workload, leakage
     - 69.79 mW, 18.3 uW
     - 69.89 mW, 18.5 uW
   * - static IR drop, workload (own estimate)
     - VDD 0.68%, VSS 0.61%
     - VDD 0.65%, VSS 0.58%
   * - chains, scan wire
     - 480 to 481, 22.6 um
     - 480 to 481, 22.8 um
   * - clock slew (slow), core_clk port skew (clock report)
     - 118.7 ps, 0.35 ns
     - 114.8 ps, 0.29 ns
   * - spare spread on the final database, farthest logic cell
     - within 40 um, 189.6 um
     - 28.7 um, 191.7 um

Stuck-at patterns and views
---------------------------

`make scan-patterns` ran on r30's database (`ATPG_JOBS=4`, `PATSIM_JOBS=6`)::

    atpg:   loss-check: PASS, no fault lost (0 detected only by the compacted patterns)
    Test coverage, (DS + DC + DT) / (all - UT - UU - UB - UR): 98.39%, target 98%
    Fault coverage, (DS + DC + DT) / all: 92.33%
    Scan patterns: 1752, and the chain test
    Test time at 20 MHz: 854028 cycles, 42.70 ms

    pattern-sim: PASS Verilator 1753 patterns and 13180975 bits, 6 TAP blocks and 12386 TAP bits a run, twice; Icarus 600 patterns and 4511568 bits, 6 TAP blocks and 12386 TAP bits; 0 mismatches, 0 unknown

`make fault-injection` (`PATSIM_JOBS=11`, 2,529 s) failed. All 258 drawn faults but 3 agreed with their class in
fills 0, 1 and random, with no disagreement. The 3 are stuck-at-1 faults on outputs of spare gates that drive no
net (`spare_c29_inv/Y`, `spare_c68_xor2/X`, `spare_c82_inv/Y`), which the injector cannot place, and a fault that is
not judged fails the target::

    fault-injection: sample with seed 1: 258 faults, DS 73, DC 27, DT 50, UT 65, UU 9, UB 5, UR 5, AM 19, AT 5
    fault-injection: Verilator: 765 fault runs, fill 0 6215 s, fill 1 6239 s, fill r1 6136 s; Icarus: 150 fault runs, 5547 s
    fault-injection: FAIL 0 disagreements, 3 faults not judged; report build/patsim/faults/fault_injection.txt

The sample now reaches the spare cells, whose unused outputs have no net. Either the sampler must leave such
faults out with a written reason, or the injector must judge them, before the target can pass on this database.

`make views` (333 s) wrote every view with the SPEF of each corner, and views-check passed, its four bad cases
caught::

    views: slow corner, func mode, worst setup slack 0.016 ns, worst hold slack 0.156 ns
    views: fast corner, func mode, worst setup slack 1.990 ns, worst hold slack 0.050 ns
    views: build/views/galley_frc_slow.spef: slow corner, capacitance unit 1.12 pF, 53581 nets
    PASS: every SPEF view reads back against build/views/galley_frc.v

The timing models' slack comes from OpenROAD with the flow's constraints and no driving cells, not from
sign-off.

Not run
-------

No second clean-checkout `make signoff` ran at defd648 or later; r30 ran the flow of e9a49f3, and later commits
change runs/signoff.csv, the views' make file and check scripts, the documents and the README, no flow input. The
kit's extra DRC rules and the stricter antenna deck did not run.
