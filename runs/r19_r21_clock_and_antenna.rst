r19 to r22: clock slew and macro antennas in the repair rounds
==============================================================

Release 1.1 (run r17) left two margins thin. The worst clock pin read 147.7 ps at the slow corner against the
limit of 150 ps, and a stricter copy of the kit's antenna deck marked two macro address pins over 220. These
runs change the repair rounds (`flow/lib/route_eco.tcl`) and take the stages up to detailed routing from r17.
Run r22, with every change, passed every sign-off check but record, which needs a new `--record` run. Release
1.1 stays the signed-off layout.

.. image:: r19_final.png

Causes
------

The worst clock pin in r17 is `u_intake.u_parser.rx_id[0]$_DFF_P_/CLK`, on one of the two leaf nets of
`u_intake.u_parser.u_word2_gate`. Each runs about 810 um from its sg13g2_buf_16 at y = 1,147 um around the
centre macro row to four flip-flops at y = 656 to 731 um. The nets carry no diode and no added load. They read
143.0 and 138.5 ps after detailed routing, where global routing's estimate had kept them under the 130 ps split
target. In round 2 the incremental router moved a jog of the second net and added four Via4 cuts (+82.6 ohm),
although no pin of it changed, which took it to 147.7 ps. The router did the same to 112, 35 and 12 clock nets in
rounds 1 to 3.

FB1's `A_ADDR[4]` (net26037, 239.6 on Metal4) and PT1's `A_ADDR[7]` (net25313, 229.2 on Metal2) have no diode,
and their drivers' diffusion joins each pin only on a higher layer. check_antennas read them at 165 and 166,
because it leaves out the metal inside the macro (ANTENNAPARTIALMETALAREA 13.27 and 12.42 um2). With that metal
the two are real faults.

Changes
-------

Each repair round now splits the clock nets whose register pins read over 130 ps in the extraction, as the global
routing stage does on its estimates. It adds each macro input's own metal to the ratios of check_antennas, and
gives a macro input over 180 a buffer beside the pin. `make strict-antenna` builds the stricter deck from the
kit's deck into the build folder (`scripts/strict_antenna.sh`) and fails on a place over 220.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
     - Result
   * - r19
     - f4f93ac
     - `make final THREADS=8` on r17's stages up to detailed routing, then the clock report, the stricter deck
       and a whole sign-off run (with r17's constraints)
     - clock slew 110.4 ps slow, 80.0 typical, 62.8 fast; no macro input over 180 after round 1; setup
       +0.128 ns, hold +0.060 ns; sign-off 27 passed, failed antenna (net17181) and record; stricter deck 4
       places over 200 and one over 220 (242.8 at the SCE pin of `u_decision.u_lookup.u_stage4.u_gate.u_cell`)
   * - r20
     - f4f93ac
     - `make signoff THREADS=8` from a clean checkout with an empty build folder and home
     - stopped in the repair rounds once r19 showed the antenna net, since the run repeats r19
   * - r21
     - f4f93ac with up to four antenna passes
     - round 3 of r19 again from its round 2 database
     - 0 antenna nets after the third pass (check_antennas), setup +0.049 ns and hold +0.039 ns before the
       round's repair; not taken to sign-off
   * - r22
     - 44674e9 (repair rounds), with r17's constraints
     - `make final THREADS=8` on r17's stages up to detailed routing, the clock report, the stricter deck and a
       whole sign-off run
     - 25 macro inputs buffered; clock slew 110.4 ps slow, 80.0 typical, 62.8 fast; setup +0.1237 ns, hold
       +0.0608 ns; sign-off 28 passed, failed only record (excepted endpoints 23,032 against 23,028); stricter
       deck 3 places over 200 (`hold31984` 201.6, `_40096_` 200.5, `output29579` 200.5) and none over 220

Round 3 of r19 repaired hold and setup on 13 cells and rerouted net17181, a scan enable net to a clock gate, on
Metal4 (ratio 241.9). The single diode of the next antenna pass left it over 200, and the loop stopped because
the count had not fallen. The loop now runs up to three more passes and stops only when the count rises, and
r21 cleared the net in its third pass.

The macro check in r19 also overwrote the antenna report of each pass, because check_antennas writes every later
call to the last report file it was given. So the passes named PT1's `A_BIST_MEN` instead of net17181, and that
pin got a buffer that it did not need. The check now clears the report file name first. Run r22 took both
changes through the repair rounds, the final database, the stricter deck and a whole sign-off run, with the
constraints of r17 (capture still held `scan_en`).

.. code-block:: text

   eco: round 1, routed, setup -0.175 ns (TNS -0.204 ns), hold -0.330 ns, 223 antenna nets, 21 macro inputs over 180, 4 slew and 13 capacitance pins, clock slew 143.0 ps
   eco: round 1, after repair, changed nets estimated, setup 0.032 ns (TNS 0.000 ns), hold 0.025 ns, 20 antenna nets, 2 macro inputs over 180, 4 slew and 2 capacitance pins, clock slew 114.1 ps
   eco: round 3, antennas, pass 3: 0 antenna nets, 0 macro inputs over 180.0
   SIGNOFF FAIL galley_frc (not signed off): 27 passed; failed: antenna, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
     - r22
   * - clock slew at registers, slow corner
     - 147.7 ps
     - 110.4 ps
     - 110.4 ps
   * - macro inputs over 220 in the stricter deck
     - 2 (239.6, 229.2)
     - 0
     - 0
   * - places over 200 in the stricter deck
     - 11
     - 4
     - 3
   * - setup and hold, sign-off
     - +0.1285 and +0.061 ns
     - +0.128 and +0.060 ns
     - +0.1237 and +0.0608 ns
   * - antenna nets, check_antennas
     - 0
     - 1 (0 in r21)
     - 0

Not checked: r21's database was not extracted, streamed or signed off. r22 ran with r17's constraints, so
capture did not time `scan_en`, and the project's own checks (scan shift, four-state, BIST on the netlist) were
not rerun on it. The repair rounds took 4,963 s (r19) and 4,092 s (r22) with the machine shared with other work,
against 2,548 s for r17. The 25 buffers on SRAM inputs and the two clock split buffers cost 5 ps of setup. The
stage does not fail when its last round leaves an antenna net.
