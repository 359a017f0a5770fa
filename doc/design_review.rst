GALLEY-FRC design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and each
fault below was shown with a failing case. The plan was then fixed. The second table holds cases found later by
reading the plan, handled the same way. The last column names the bench run (`+test=NAME`), assertion or flow
run that covers the row, and its state in the bench runs of the current RTL.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An opener answered busy keeps its exchange index, so 512 retries to a busy device use up the table.
     - serious
     - The index is set at the header and freed at the decision unless accept or reconnect. No free index is a
       busy cause of its own (code 0x02, counter 0x004C).
     - `exchanges`: more busy openers than `EXCHANGES`, then an opener to a free device is accepted (passes)
   * - R2
     - A first sequence of two frames carries RX_ID 0xFFFF twice, so the second frame took a new index, and
       the index never left the block.
     - serious
     - Only the first frame of the first sequence opens. Later 0xFFFF frames are matched in the 16-entry
       opening table, and the index is written into RX_ID of word 2 of every accepted frame.
     - `exchanges`: two-frame first sequence under one index, index in word 2, next sequence in order (passes)
   * - R3
     - Eight channel ports, 16 channel images and 4 control-unit images give 512 paths but 16 sets.
     - serious
     - Each key field is rotated by a CONFIG amount before the fold. A load into a full set is refused.
     - `ring_tables`: the 512 paths under s = 0, c = 3, u = 7 all found, a third path into one set refused (passes)
   * - R4
     - A three-word ABTS never reaches word 3 and stalls steering. A frame over 267 words overwrites the
       oldest frame.
     - serious
     - Link-service decision at the end of a frame shorter than four words or not FICON. Frames over 267 words
       are cut, marked bad and counted.
     - `frames`: an ABTS between command frames, and a 300-word frame (passes)
   * - R5
     - A ring write built from old device state restores an allegiance that a closing IU has just released.
     - serious
     - Ring operations take a decide slot, read and bypass like frames, and apply a masked, conditional change.
       Refusals are counted.
     - `ring_tables`: a conditional reconnect update racing a closing IU, every cycle from -4 to 8 and every fourth to 40 (passes)
   * - R6
     - A core reset alone leaves allegiance in the device table, doubles credits, and leaves the tables
       unknown after power-up.
     - serious
     - A 512-cycle sweep of every table after reset, `fab_ready` as an output, and credits that start at zero.
     - `core_reset` (passes), and the four-state simulation of the synthesized and final netlists (passes, runs r09, r13 and r17)
   * - R7
     - BIST entry breaks the macros' BIST_EN rule, and the tables are stale afterwards.
     - serious
     - BIST starts at a frame boundary after the pipeline and buffer drain, the wrappers hold MEN low around
       each BIST_EN edge, and the sweep runs after BIST.
     - `bist_entry` (passes), and the wrappers' assertions that no MEN is high in the cycle before or after a BIST_EN change
   * - R8
     - Scan ports in one south gap take 13 um of each flip-flop's 25 um of scan wire.
     - serious
     - Three scan port groups, and a budget of about 8 um of port wiring and 17 um between flip-flops.
     - scan wire script on the stitched design, port wiring included: 22.3 um a flip-flop (runs r13 and r17)
   * - R9
     - The sizing rule could pick 1,024 exchanges, which the floorplan cannot hold.
     - serious
     - 1,024 only after a 14-macro floorplan has been placed at 53%, otherwise 512.
     - run r01: 26,553 cells at 256, 34,149 at 512, 1,024 not buildable; 512 kept
   * - R10
     - Steering could read a frame-buffer word before it was written after an `rx_valid` gap.
     - minor
     - The reader never reads a word before the cycle after its write.
     - `frames`: a mid-frame gap with credits available (passes)
   * - R11
     - Back-to-back frames on one device read and write one device-table address on the same edge.
     - minor
     - That read is not issued and the bypass supplies the state.
     - the two-port wrapper's assertion that no macro sees a read and a write of one address on one edge, held in every bench run
   * - R12
     - The two-port read path has 0.78 ns left, not 1.0 ns.
     - minor
     - Figure restated, capture registers within about 100 um, macros not clocked later than their capture
       registers.
     - final database of run r17, OpenROAD's extraction scaled to sign-off's slow corner: two-port read path +0.095 ns (CT1), single-port +1.701 ns (PT0); the two-port margin is below the plan's 0.78 ns, and setup is met
   * - R13
     - Hold at the macro inputs needs about 1,000 delay cells that no budget held.
     - minor
     - Counted in the size and area budgets.
     - clock tree and hold repair of run r12 (the tree of r13 and r17): 2,079 hold cells, 227 of them at macro inputs
   * - R14
     - The outline was sized before the clock tree and repair, so the final utilization would be 55%.
     - minor
     - 53% is measured on the final routed design, and the outline is set from the first full pass.
     - `make utilization` on the routed design of run r17: 52.94% against 53% within one point
   * - R15
     - The supply taps were read as ten per rail, and BIST power had no budget.
     - minor
     - Five TopMetal2 taps per rail in all, BIST in two groups of six macros, drop during BIST reported.
     - sign-off IR drop with the five feed points in run r17: VDD 0.72%, VSS 0.63% against 1.6%; `make ir-drop-bist`: VDD 1.06% and 1.08% in the two BIST groups, 1.32% and 1.34% at 1.25 times the power (estimate)
   * - R16
     - The status link's margin and the device-table bank spacing were misstated.
     - minor
     - One cycle of margin on the status link, banks about 1,100 um apart, decide path about 4.8 ns.
     - final database of run r17: the decide stage meets setup by 1.186 ns at the device engine's update gate (OpenROAD's extraction scaled to the slow corner)
   * - R17
     - A request header that arrives while `ring_rst_n` holds the ring node in reset is taken, so the held
       operation can change under a core access that the reset has cut off, and the core side could capture
       `reg_write` while it changes.
     - serious
     - The node takes no header while its synchronized reset is asserted. A packet whose first word arrives in
       reset or on the first or second `ring_clk` edge after the rise is ignored to its end.
     - `ring_reset_packets`: writes, also for the next node, starting in reset and on edges 1 and 2 after the rise
       get no response, are not forwarded and leave PATH_SOURCE unchanged, a read on edge 3 or later is answered,
       and frames flow throughout (passes, also on the RTL before the fix); with tb/tb_bound_checks.svh added,
       an assertion that the ring node takes no header in reset (passes; fails on the RTL before the fix)
   * - R18
     - A core reset in the middle of an MBIST_STATUS read cleared the collars' results while the TAP's
       synchronized done could still read high for two `tck` edges, so a failing macro could read as passed.
     - serious
     - A core reset clears done, and the collars keep their results until the next start.
     - `core_reset`: BIST to done, then a status read with `core_rst_n` falling before each `tck` edge from four
       before the capture to three after, each read done low with all zero or the last run's results (passes).
       The stuck bit in DT2 at 0x137 that tells the two apart is planted only with tb/tb_bound_checks.svh added
       (passes; on the RTL before the fix, resets just before the capture edge and the edge before it read done
       high and all passed).
   * - R19
     - Mutant 99 of the sign-off mutant run, the PT0 collar's `bist_enable` held high in state LEAVE, survives
       the bench.
     - minor
     - None needed: it can only drop a PT0 access in the cycle after FINISH, while the core is in BIST mode and
       issues none.
     - proof in GALLEY-FRC plan, section Verification; the whole bench passes with the mutation applied by hand
       to both path-table collars
   * - R20
     - Mutant 104 of the sign-off mutant run, bit 3 of the sweep address inverted, survives the bench.
     - minor
     - None needed: the sweep visits the same addresses in another order within each block of 16, with the
       same length and write data.
     - proof in GALLEY-FRC plan, section Verification; the whole bench passes with the mutation applied by hand

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Path P opens X1 and then X2 on device D. X1 times out or closes late and releases D in the middle of
       X2, so a command from another path is accepted.
     - serious
     - The device state counts its open exchanges and is released only when the count falls to zero.
     - `exchanges`: X1 and X2 on one device, X1 times out, a command from another path is busy (passes)
   * - C2
     - Frames waiting for credit each need a decision record, which no storage held.
     - serious
     - 16 frame slots hold the records, and a frame is admitted only with a free slot and room for 267 words.
     - `frames`: credit withheld while four-word frames arrive back to back (passes)
   * - C3
     - After a reconnect the plan left the device's next state open, so later frames of the exchange could go
       to another processor or get busy.
     - serious
     - A reconnect moves allegiance to the requesting path, clears waiting and keeps the stored processor,
       which tags every later frame.
     - `exchanges`: every later frame of a reconnected exchange tagged with the stored processor (passes)
   * - C4
     - Credits and exchange state survive a BIST run, so the fabric is overrun and stale exchanges time out
       against cleared chain entries.
     - serious
     - Credits are held at zero while `fab_ready` is low, and every sweep start clears the allocation bitmap,
       ages, opening table, bypass entries and frame slots.
     - `bist_entry`: 64 credits held through a BIST run, no more words sent than granted after the rise (passes)
   * - C5
     - `trst_n` released through a synchronizer puts the TAP two `tck` edges behind the chip's other TAPs.
     - serious
     - `trst_n` resets the TAP directly.
     - `tap_reset`: TMS 0, 1, 0, 0 after the release reaches Shift-DR (passes)

Release findings
----------------

These were found after sign-off, G to J on release 1.1, K on release 1.2 and L on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G
     - `scan_en` was held by case analysis in every timing mode and set false in the flow, so the tree that
       drives the 7,429 scan multiplexers and 163 clock gates' test enables was timed nowhere, and the tester
       had to wait a dead period after each change.
     - serious
     - Capture holds only `test_mode` and leaves `scan_en` free, with the scan inputs' window of 10% to 40% of
       the 50 ns period. The flow still leaves `scan_en` out of its repair at 120 MHz.
     - sign-off timing on run r17's database with the new capture constraints: setup +23.1 ns and hold
       +5.1 ns from `scan_en` (passes); `make scan-enable`: every SCE pin timed, fails on a capture file that
       holds `scan_en` (tests/cases/scan_enable_held.sdc); run r24 from an empty build folder: 7,762 SCE pins
       timed, setup +22.5 ns, hold +5.1 ns, and sign-off passes
   * - H
     - The README named releases by tags, which a clone of main does not carry.
     - minor
     - The README's release table names each release by its commit, with its sign-off run and clean-checkout
       run. Tags stand beside them.
     - README, Release
   * - I
     - The clock slew at registers at the slow corner rose from 143 ps (r13) to 147.7 ps (r17), against the
       150 ps limit. The two leaf nets of `u_intake.u_parser.u_word2_gate` run 810 um from their
       sg13g2_buf_16 to four flip-flops each and read 138.5 and 143.0 ps after detailed routing. The second
       ECO round's incremental routing added four Via4 cuts to one of them, although none of its pins changed.
     - minor
     - Each ECO round splits the clock nets whose register pins read over the tree's slew target (130 ps) in
       the extraction, as global routing does on its estimates.
     - runs r19 and r22 on r17's stages: 110.4 ps at the slow corner in the clock report; run r24 from an
       empty build folder: 123.2 ps, read on r25's databases (runs/r26_tap_test.rst): a leaf of `u_stage3`'s
       gated clock that the clock tree stage clustered round PT1 (832 um), which no repair changed and which
       stays under the split target, 18% under the limit
   * - J
     - A stricter copy of the kit's antenna deck, which counts a diode only where it joins at the checked
       layer, marked FB1's `A_ADDR[4]` (239.6 on Metal4, net26037) and PT1's `A_ADDR[7]` (229.2 on Metal2,
       net25313) over 200. Neither net had a diode, and the driver's diffusion joined each pin only above the
       checked layer. check_antennas passed them (165 and 166) because it leaves out the macro pins' own metal
       (ANTENNAPARTIALMETALAREA).
     - serious
     - Each ECO round adds the macro pin's own metal to its ratio and gives a macro input over 180 a buffer
       beside the pin. `make strict-antenna` builds the stricter deck in the build folder and runs it on the
       final GDS.
     - runs r19 and r22 on r17's stages: no macro input over 180 after round 1; r22 has no place over 220 in
       the stricter deck, and sign-off's antenna check passes; run r24 from an empty build folder: no macro
       input over 180 after round 1, two places over 200 (200.3 and 200.1) and none over 220 in the stricter
       deck
   * - K
     - `make fault-injection` on release 1.2's database (run r26) failed on one of 257 faults. AM fault
       `_45770_/A` stuck at 0, the `test_mode` side of PT0's read data multiplexer for bit 6, failed a compare in
       Verilator, which held the macro outputs at 0 where the ATPG and Icarus have X. The check judged a value
       that the class AM does not claim, as it had with `_45237_/A` on r24.
     - minor
     - Verilator runs the fault-free netlist and each fault in three fills: macro outputs and power-up state at
       0, at 1, and random with the macro outputs drawn again at each macro clock edge. A detection counts only if
       every fill fails a compare. An AM or AT fault that fails in every fill fails the check as a wrong class,
       and one that fails in some fills is reported as fill-dependent and passes.
     - `make patsim-ci`: a fault that the chain test detects listed as AM is caught as a wrong class
       (tests/cases/patsim_detected_as_macro_shadow.faults), and the earlier bad inputs are still caught; runs
       on r26's database: `_45770_/A` stuck at 0 fails in fills 0 and r1 and not in fill 1, so it passes as
       fill-dependent (462 s on 4 cores); 67 faults of r26's sample in three fills, 28 detected ones fail in
       every fill, the 6 DT faults proved by the split included, and none of 23 AM, 5 AT, 5 UB and 6 UR faults
       fails in every fill (1,707 s and 4,196 s on 4 cores)
   * - L
     - The stricter antenna deck, run on release 1.4's final GDS (run r33), marked `place27592/A` at 372.4 on
       Metal2, against 200. Its net carries `place27593`'s output to `place27592/A`, `_65133_/A` and DT1's
       `A_ADDR[2]` 330 um north; the Metal2 wire to the macro pin, with the macro's own Metal2 behind it, joins
       the driver only above Metal2. check_antennas and sign-off's antenna check passed it, and the deck was not
       part of `make signoff`.
     - serious
     - Before global routing and in each repair round, every gate that a macro output drives gets a diode within
       15 um, and every macro input a diode within 80 um, in the first rows beyond its pin-edge keep-out, unless
       a standard cell that drives its net stands as near (flow/lib/macro_diodes.tcl). `make signoff` runs
       `make strict-antenna` among its own checks.
     - run r34 from an empty build folder: 1,409 macro diodes, the stricter deck's worst place 201.6 (three over
       200, none over 220, none on a macro pin's net), and sign-off passes; utilization rose to 54.12%, over the
       plan's 53% +- 1
