r23 to r25: the macro fold in test mode
=======================================

`make atpg` on the final netlist of release 1.1 gave 95.30% stuck-at test coverage against the specification's
98%, and put 9,704 pin faults in the macro shadow. These runs read that shadow by cell, add a test-mode fold of
each macro's input pins to the two wrappers, and take the changed RTL through the whole flow from an empty build
folder. Run r24 passed every sign-off check, and its `--record` run renewed runs/signoff.csv. Run r25, a clean
checkout of the record commit, gave SIGNOFF PASS from `make signoff` and from `--release`, and is release 1.2.
Test coverage rose to 96.91%, which is still under the target.

.. image:: r24_final.png

Cause
-----

Run r23 is a clean clone of 1c74a47 (the RTL of release 1.1) with an empty build folder, `make signoff
THREADS=8`. `make atpg` on the netlist of its clock-tree database gave 95.59% test coverage and 8,660 macro
shadow faults. Read by cell, they are:

.. list-table::
   :header-rows: 1

   * - Cells
     - Faults
     - Why scan cannot reach them
   * - buffers and delay cells in front of macro inputs (hold repair, fanout buffering)
     - 4,612
     - their only load is a macro pin
   * - tie cells on constant macro pins
     - 1,962
     - the stuck value opposite the tie is seen only at a macro pin
   * - read data registers' D and SCD inputs behind the macros
     - 1,344
     - the macro output is unknown to the tester
   * - logic gates (address and enable logic)
     - 742
     - seen only at macro pins

So a fold of the pins in the RTL alone would reach under a tenth of the shadow. The buffers that repair puts
between the synthesized logic and the pins hold more than half of it.

Change
------

c7d43c5 folds each macro's input pins by exclusive-or onto scan flip-flops (GALLEY-FRC test, section Macro
observation). The single-port wrapper's read data register takes the fold while `test_mode` is 1, which its
2.3 ns of read slack allows. The two-port wrapper folds onto a 17-bit register, and its read data keeps no
bypass, because that path has 0.78 ns of wire budget in the plan. After hold repair, the global routing stage
(`flow/lib/observe_taps.tcl`) walks back from those registers through the fold and moves each tap to the
buffered net at its pin. The clock tree stage's search for a macro's capture registers now passes up to two
cells, since the single-port read data goes through the fold's multiplexer. A unit bench (`make macro-fold`,
38,052 comparisons, two bad cases) checks the fold against the document.

The first version folded the two-port pins onto 19 bits. Port B's fields stand 152 = 8 x 19 bits after port A's,
so the collar's BIST address and data, which drive both ports, cancelled out of every bit. A reading of the fold
against the collar showed that, and 17 bits were taken before any layout run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
     - Result
   * - r23
     - 1c74a47
     - `make signoff THREADS=8` from a clean clone with an empty build folder and home
     - its clock-tree netlist gave the shadow analysis above; stopped in repair round 1 once r24 started, since
       its RTL was to change
   * - r24
     - c7d43c5
     - `make signoff THREADS=8` from a clean clone with an empty build folder and home, then
       `signoff run signoff/galley_frc.toml --record` on its database, `make scan-patterns` and
       `make strict-antenna`
     - every stage to GDS in 62 min; `--record`: 28 passed, and record failed only because its pending row had
       nothing under it; the run's own `make signoff` gave the same
   * - r25
     - 1ade358
     - `make signoff THREADS=8` from a clean clone with an empty build folder and home, then
       `signoff run signoff/galley_frc.toml --release` and `make views` on its database
     - SIGNOFF PASS from `make signoff` (29 passed, own checks passed) in 1 h 38 min; `--release` on its database: SIGNOFF PASS, 29 passed

The observation stage of r24 printed::

   route: 596 observation registers, 1005 taps, 352 moved behind 729 buffers

The register count there also holds the tie cells named after the registers, so 298 registers is right. 1ade358
counts only instances with a data pin and changes nothing else.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.1 stages)
     - r24
   * - cells from synthesis, logic cells without buffers and ties
     - 42,795, 33,621
     - 45,394, 35,478
   * - scan flip-flops, chains, lockup latches
     - 7,429, 464 to 465, 14
     - 7,599, 474 to 475, 16
   * - hold cells after the clock tree, in front of macro inputs
     - 2,079, 227 (r23)
     - 2,031, 134
   * - setup at global routing, after repair
     - -0.181, -0.560 ns (r23)
     - -0.257, -0.154 ns
   * - repair rounds on the routed database
     - 3
     - 2 (round 2 had nothing to repair), 1,397 s
   * - sign-off setup, hold
     - +0.1237, +0.0608 ns
     - +0.2565, +0.0548 ns
   * - two-port and single-port read paths (flow's final report)
     - +0.095 ns (r17), not reported
     - +0.235 ns, +1.137 ns
   * - clock slew at registers, slow corner (clock report)
     - 110.4 ps
     - 123.2 ps
   * - utilization, cell area
     - 52.94%, 969,536 um2 (r17)
     - 53.65%, 1,005,401 um2
   * - power on the workload, IR drop VDD and VSS
     - 67.52 mW, 0.72% and 0.63% (r17)
     - 69.09 mW, 0.73% and 0.64%
   * - stricter antenna deck (`make strict-antenna`), places over 200 and over 220
     - 3 and 0
     - 2 (200.3 and 200.1) and 0
   * - stuck-at test coverage, fault coverage
     - 95.30%, 91.20% (r17)
     - 96.91%, 92.32%
   * - macro shadow (AM), TAP (AT)
     - 9,704, 4,991 (r17)
     - 5,108, 5,035

r24's ECO stage began at -0.509 ns of setup and -0.519 ns of hold, with 211 antenna nets and 18 macro inputs over
180, and round 1 cleared them all. The clock slew rose from 110.4 to 123.2 ps, which is still 18% under the
limit.

What is left in the shadow
--------------------------

Of r24's 5,108 macro shadow faults, 1,962 are on tie cells, 2,042 on buffers and delay cells that stand between a
pin and no moved tap (among them the antenna buffers and hold cells that the repair rounds add after the
observation stage), 960 on the two-port read data registers' inputs, and 144 on the single-port multiplexer's
A_DOUT inputs. The TAP's 5,035 faults are unchanged, because the TAP is held in Test-Logic-Reset and off the
chains. Both classes stay in the test coverage's denominator.

Release run
-----------

r25's final netlist and DEF are the same files as r24's (equal SHA-256 checksums), and its repair rounds printed
the same figures, so its sign-off figures equal r24's and the record check passed against r24's record::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: own checks passed: check-scan four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report scan-enable

The GDS files differ in their time stamps. `make views` on r25's database built every view and passed its
read-back checks in 15 min, the ATPG included, and its pattern file equals r24's. Stage times of r25, with the machine shared with r24's pattern runs:
synthesis 36 s, global placement 287 s, clock tree 199 s, global routing 317 s, detailed routing 1,692 s, repair
on the routed database 1,633 s (two rounds), final database 91 s.

Pattern validation on r24
-------------------------

`make scan-patterns` on r24's database ran the ATPG (682 s), every pattern in Verilator twice and 600 in Icarus
(0 mismatches, 0 unknown, 2,501 s), and the fault injection (3,728 s). The injection failed on one fault::

   40802 _45237_/A stuck-at-0 AM: listed as AM, but MISMATCH pattern 2 chain 2 index 121 (u_pt1.rdata[50]$_DFF_P_)
   expected 1 got 0; Icarus: 0 mismatches, 1 unknown

The pin is the `test_mode` side of a single-port read data multiplexer, so the fault passes A_DOUT to the
register. Verilator holds the macro outputs at 0, where the ATPG and Icarus have X. The class AM allows a
detection with known macro outputs, and the check counts it as a disagreement. The check was left as it is, and
the miss is listed.

Not run
-------

The fold's power in functional mode was not measured apart from the workload's total. The cause of the clock slew
rising from 110.4 to 123.2 ps was not read.
