r26: the TAP test on release 1.2's layout
=========================================

`make atpg` on run r24's netlist gave 96.91% stuck-at test coverage against the specification's 98%. The TAP
alone cost 1.5 points: its 947 cells (5,136 pin faults) feed the 155 flip-flops off the chains, and the scan
patterns hold it in Test-Logic-Reset. Run r26 adds a TAP test that follows the scan patterns and grades the TAP's
faults on it. The layout does not change. r26 is `make scan-patterns` at e25ef9f in the clean clone of run r25
(release 1.2, 1ade358), on r25's final database, whose netlist and DEF equal r24's.

.. image:: r24_final.png

Cause
-----

The capture model has one capture cycle on the core clocks, with `trst_n` at 0 and `tck` at 0. Every TAP
flip-flop is then either held in reset or an unknown of the unreset 122-bit data register, so no scan pattern
can detect a fault in the TAP's cells (class AT, 5,035 faults). 244 of these were also tied: the data register's
RESET_B pins are held high by tie cells, and the class order put AT before UT.

Fix
---

`scripts/atpg/tap_test.py` writes six TAP blocks after the last scan pattern. Each block loads the chains, which
set the TAP's controller side (done flag, acknowledge, run and pass flags, the 120 result bits), and then runs
about 1,030 TAP cycles with the core clocks stopped: resets, IDCODE reads, MBIST_STATUS captured and shifted
through, MBIST_CTRL starts and read-backs, every other instruction code, Test-Logic-Reset from Shift-DR, resets by
`trst_n` in the middle of a shift, and a random walk. The blocks take all 32 moves of the TAP controller. The
script simulates every TAP pin fault at once, one bit of a wide word each, in three-valued logic on the final
netlist's cells, and compares `tdo` and `tdo_en` after every falling edge of `tck`.

A fault that stops the data register's clock leaves its flip-flops at their power-up value, which three-valued
simulation keeps at X, so the first grade saw those 621 faults only as X. Such a fault is now simulated again for
each power-up value of the stopped flip-flop nearest `tdo` (and of the clock gate's latch where it never opens),
and it is counted only if every part of that split is detected. The classes now put UT before AT for the TAP's
pins that tie cells alone hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (`make atpg`)
     - r26 (`make atpg`)
   * - test coverage
     - 96.91%
     - 98.41%
   * - fault coverage
     - 92.32%
     - 93.68%
   * - DT (TAP test), AT (TAP untestable)
     - none, 5,035
     - 4,692, 99
   * - UT
     - 14,653
     - 14,897
   * - scan patterns, TAP blocks
     - 5,066, none
     - 5,066 (the same file body), 6 of 6,199 TAP cycles
   * - test time at 20 MHz
     - 2,412,367 cycles, 120.6 ms
     - 2,420,941 cycles, 121.0 ms
   * - defect level, Williams-Brown at an assumed yield of 90%
     - 8,060 ppm
     - 6,636 ppm
   * - `make atpg` on 5 cores
     - 682 s
     - 1,056 s (the TAP test 214 s)

From r26's ATPG report::

   DT     4692  detected by the TAP test
            4071  in three-valued simulation
             621  on both power-up values of a stopped flip-flop
   AT       99  untestable, TAP logic that the TAP test does not detect
   Fault coverage, (DS + DC + DT) / all: 93.68%
   Test coverage, (DS + DC + DT) / (all - UT - UU - UB - UR): 98.41%, target 98%

The scan part of r26's pattern file is byte for byte the one of r25 (the same SHA-256 from the first pattern to
the last), and the TAP blocks follow it. Of the 99 AT faults left, 30 are RESET_B pins stuck at 1 whose reset a
synchronous return to IDCODE or a re-sampled constant hides, and 69 sit mostly in the pass flag's reduction of
the 12 fail bits, which needs a load with exactly one failing macro. The wording of the split cause was changed
to "on every power-up value of a stopped flip-flop" after this run. `make scan-pattern-file` at b4e9988, in a
clone with a copy of r25's flow folder, wrote the same pattern file and fault list (equal bytes) in 1,196 s on 4
cores, and its report differs only in that wording and the job count.

Validation
----------

`make scan-patterns` ran `make atpg` (1,056 s), `make pattern-sim` (2,417 s on 10 cores) and `make
fault-injection` (3,216 s on 10 cores). The pattern simulation passed: every pattern and the six TAP blocks in
Verilator twice (37,653,045 scan bits and 12,392 TAP bits a run), and 600 patterns and the TAP blocks in Icarus
(4,458,768 scan bits and 12,392 TAP bits), with 0 mismatches and 0 unknown. The good machine of the TAP test
therefore agrees with two other simulators at every compared `tdo` and `tdo_en` bit.

The fault injection drew 257 faults, 50 of them from DT, and failed on one::

   DS 73, DC 27, DT 50: all 150 detected ones fail a compare (6 DT and 9 DC only on unknowns in Icarus)
   43476 _45770_/A stuck-at-0 AM: listed as AM, but MISMATCH pattern 1 chain 1 index 229 (u_pt0.rdata[6]$_DFF_P_)
   expected 1 got 0; Icarus: 0 mismatches, 1 unknown

It is the same case as r24's `_45237_/A`, on the other single-port wrapper: the pin is the `test_mode` side of
the read data multiplexer, so the fault passes A_DOUT to the register, which Verilator holds at 0 where the ATPG
and Icarus have X. The check was left as it is, and the miss is listed. The six DT faults seen only as unknowns in
Icarus stop the data register's clock, and they were run with the power-up state at 0 only, which is one of the
two values that the split covers.

On the small TAP case in `make test`, all 50 DT faults fail a compare and no other fault does.

Clock slew at registers
-----------------------

The slew at the slow corner rose from 110.4 ps (r22) to 123.2 ps (r24 and r25). It was read on r25's databases
with the clock report's own loading (slow views, slow SPEF, mode func, no derates). The worst pin,
`u_decision.u_lookup.u_stage3.q[108]`, hangs on a leaf of `u_stage3`'s gated clock that the clock tree stage
built with three flip-flops beside its sg13g2_buf_16 above PT1 and q[108] about 300 um away between FB0 and FB1.
The wire goes round PT1 and holds 92% of the net's load:

.. list-table::
   :header-rows: 1

   * - Database
     - Sinks
     - Length
     - Wire capacitance
     - Slew at q[108]
   * - clock tree, estimate
     - 4
     - 580 um (pins' half-perimeter)
     - 116.9 fF
     - 109.6 ps
   * - global routing, estimate
     - 4 and an antenna diode
     - 583 um (pins' half-perimeter)
     - 117.6 fF
     - 113.2 ps
   * - detailed routing
     - 4 and the diode
     - 830 um routed
     - 165.1 fF
     - 123.1 ps
   * - final
     - 4 and the diode
     - 832 um routed
     - 164.8 fF
     - 123.2 ps

No repair added a flip-flop to the net, resized or moved its driver, or made it more than 3 um longer, and the
repair rounds changed nothing on it. The estimate and the routed figure both stay under the 130 ps split target,
so no stage splits it. In r23 (release 1.1's RTL) the same four flip-flops sat on separate short leaves, and they
have moved only 23 to 58 um since, so the cause is the clock tree's sink clustering on the placement that the
added test-mode cells changed, not the flow's repairs. The slew stays 18% under the 150 ps limit, above the 5%
that finding I asks for, so the flow was not changed. The level above that leaf reads 174 to 183 ps at clock
buffer inputs, which the clock report does not measure and the sign-off electrical check passes against the
Liberty limits.

Not run
-------

No commit after 1ade358 was taken through `make signoff` or `make views`. Their RTL differs from 1ade358's by one
comment, which the flow's content stamps see, so either target would run the flow again from synthesis. The
patterns and the validation use r25's database, whose netlist checksum the pattern file records. The TAP test
grades only `tdo` and `tdo_en`, not the start request seen by the core.
