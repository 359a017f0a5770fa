r15 to r18: electrical repair on the routed database, to SIGNOFF PASS
====================================================================

Run r13 left one sign-off check open, electrical: 5 slew pins on one net and 8 capacitance pins at the slow
corner, and DT3's A_DOUT[30] at the typical corner. Its last repair round reported 1 slew and 9 capacitance
violations from repair_design and changed none of them. These runs add an electrical step to each repair round
(`flow/lib/eco_electrical.tcl`): every pin that keeps less than 5% of its slew or capacitance limit in the
extracted timing gets a stronger driver, the next drive strength of the same cell, or, where the driver has none
(an SRAM output, sg13g2_o21ai_1, a hold delay cell), a buffer (sg13g2_buf_4) beside the driver that takes over
all its loads.

.. image:: r17_final.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
     - Result
   * - trial
     - cfb7ac7
     - the electrical step alone in an OpenROAD run on r13's final database and its extraction, no routing
     - acted on 17 drivers, 11 of them on pins over their limit; 0 slew pins left, and 2 capacitance pins on SRAM
       output nets whose extracted wire was still the old one
   * - r15
     - 517b4bd
     - `make signoff THREADS=8` on r13's stages up to detailed routing (copied with their content stamps); the
       step buffers drivers without a stronger cell, acts once on each driver pin and reads the pins again after
       each pass
     - SIGNOFF OPEN: electrical kept 1 pin, PT0's A_DOUT[13] at 67.55 fF against 64 fF at the slow corner, in
       every mode
   * - r17
     - 6445fca
     - as r15, with the antenna diodes moved onto the buffer's net together with the other loads
     - electrical clean; `make signoff` failed only on the pending row that had nothing left under it, and the
       `--record` run with that row removed gave SIGNOFF PASS
   * - r18
     - 6445fca
     - clean clone, empty build folder, empty home, `make signoff THREADS=8` from synthesis, with
       `signoff/pending` and `runs/signoff.csv` as r17's record run left them
     - SIGNOFF PASS; final netlist and DEF identical to r17's

r15 found why PT0's A_DOUT[13] kept its load: its buffer went in 45 um from the pin, but the net's antenna
diode, 317 um away, stayed on the macro's side as the step had left diodes out of the loads it moved, and the
net still carried 65 fF of wire. The diode protects the gates at the far end, which are on the buffer's net after
the change, so 6445fca moves the diodes with them.

Repair rounds of r17
--------------------

Each round starts from an extraction of the round before, at 1.12 and 0.88 times the nominal capacitance::

   eco: round 1, routed, setup -0.175 ns (TNS -0.204 ns), hold -0.330 ns, 223 antenna nets, 4 slew and 13 capacitance pins
   eco: round 1: 17 drivers strengthened, 8 drivers buffered, 0 pins left
   eco: round 1, timing and antennas: 668 cells added, moved or resized; 774 nets touched, 300 routed wires removed
   eco: round 1, after repair, changed nets estimated, setup 0.032 ns (TNS 0.000 ns), hold 0.025 ns, 14 antenna nets, 4 slew and 2 capacitance pins
   eco: round 1: 0 router violations, 0 antenna nets
   eco: round 2, routed, setup -0.085 ns (TNS -0.117 ns), hold -0.125 ns, 0 antenna nets, 12 slew and 4 capacitance pins
   eco: round 2: 4 drivers strengthened, 2 drivers buffered, 0 pins left
   eco: round 2, after repair, changed nets estimated, setup 0.023 ns (TNS 0.000 ns), hold 0.050 ns, 5 antenna nets, 0 slew and 2 capacitance pins
   eco: round 3, routed, setup 0.011 ns (TNS 0.000 ns), hold 0.045 ns, 1 antenna nets, 0 slew and 0 capacitance pins
   eco: round 3: 0 drivers strengthened, 0 drivers buffered, 0 pins left
   eco: round 3, after repair, changed nets estimated, setup 0.056 ns (TNS 0.000 ns), hold 0.050 ns, 2 antenna nets, 0 slew and 0 capacitance pins
   eco: round 3: 0 router violations, 0 antenna nets

The first round's step gave 10 flip-flops (sg13g2_sdfrbpq_1 to _2) and 5 buffers (sg13g2_buf_1 to _2) a
stronger cell, and put buffers beside two sg13g2_o21ai_1 (slew 2.77 and 2.72 ns against 2.51 ns), one hold delay
cell in front of DT1's A_ADDR[8] and five SRAM data outputs (DT3's A_DOUT[28] to [30], PT0's A_DOUT[13], PT1's
A_DOUT[61]); its second pass then took the two buffers beside the sg13g2_o21ai_1 from drive 4 to 8. The 12 slew
pins at the start of round 2 were read on round 1's database with its extraction: 5 on the net of nand2_1
`_41311_` (269 fF of wire from y = 1,212 um to y = 656 um, 2.58 ns), and 7 BIST data inputs of FB1 (0.625 ns
against 0.595 ns). Round 2 gave `_41311_` a sg13g2_nand2_2 and three more flip-flops drive 2, and buffered DT2's
A_DOUT[14] and one more hold delay cell; the FB1 pins were within their limit at the start of round 3
(repair_design's share of round 2 was not read one by one). The repair stage took 2,699 s
(r13: 2,496 s).

Sign-off
--------

`make signoff` on r17, with the electrical row of r13 still in `signoff/pending`::

   SIGNOFF FAIL galley_frc (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt,
   levels, faults
   signoff: own checks passed: check-scan four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report

Electrical failed only with "nothing fails under the pending row galley_frc:electrical: remove the row". With
`signoff/pending` empty, `signoff run signoff/galley_frc.toml -j 6 --record` on the same database wrote
`runs/signoff.csv` and ended::

   SIGNOFF PASS galley_frc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - r13
     - r17
   * - setup, slow corner
     - +0.123 ns
     - +0.1285 ns (CT1's A_DOUT[31] to `u_ct1.a_rdata[31]`)
   * - hold
     - +0.060 ns
     - +0.061 ns
   * - slew pins
     - 5 (slow corner)
     - 0
   * - capacitance pins
     - 8 (slow corner), 1 (typical corner)
     - 0
   * - antenna nets
     - 0
     - 0
   * - power on the workload
     - 67.53 mW
     - 67.52 mW
   * - IR drop
     - VDD 0.72%, VSS 0.63%
     - VDD 0.72%, VSS 0.63%
   * - cells, buffers and ties aside
     - 33,621
     - 33,621
   * - utilization (`make utilization`)
     - 52.93%
     - 52.94%
   * - clock slew at registers (clock report)
     - 143 ps slow, 112 ps typical
     - 147.7 ps slow, 117.0 ps typical
   * - core_clk port skew (clock report, slow)
     - 0.258 ns
     - 0.254 ns

Flow's final report (its own constraints, scaled extraction): setup -0.01 ns, hold +0.04 ns; two-port macro
read +0.095 ns (CT1), single-port read +1.701 ns (PT0), decide stage +1.186 ns. The flow's figure is 0.14 ns
below sign-off's on the same path, as in r13 (+0.04 against +0.123).

Own checks, all passing: scan chains (16 chains, 464 to 465, 14 lockup latches, 22.3 um a flip-flop), four-state
on the final netlist, scan shift of every chain, memory BIST through the TAP from X (2,208 `tck` and 13,254
`core_clk` cycles, all 12 macros pass, both planted faults reported), utilization 52.94%, IR drop during BIST
(estimate: VDD 1.34% at 1.25 times the power, against 2%), and the clock report (core_clk port skew at most
0.254 ns, register clock slew at most 147.7 ps at the slow corner).

Not run: the kit's extra DRC rules and density.

Probe: the kit's antenna deck, made stricter
--------------------------------------------

Sign-off's antenna check and OpenROAD's `check_antennas` find no antenna net in r17. The kit's KLayout antenna
deck counts a diode or driver on a net even where only a metal above the checked layer joins it. A copy of the
deck, made at run time by sed and never kept in the repository, counts a diode only where it joins at the layer
being checked, and ran on r17's GDS in 13 minutes (and on r13's, with the same two worst gates)::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
     -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=galley_frc -rd report=antenna.lyrdb

It marked 17 gate shapes in 11 places with a cumulative ratio over 200 (rule Ant.b). Two are over 220: 239.6 on a
gate inside FB1 (`u_fb1.u_macro`, 53 um from its pin edge) and 229.2 inside PT1 (`u_pt1.u_macro`). The others
are between 200 and 218: gates inside FB3, PT0, DT0 and PT1, a hold delay cell (`hold31984`) and an and4
(`_40096_`). Their nets were not traced. The sign-off configuration does not run this deck, and no repair was
tried; the two nets over 220 are listed as open weaknesses.

Reproduction
------------

Build folder r18 is a clean clone of 6445fca with an empty build folder and an empty home; its `signoff/pending`
(empty) and `runs/signoff.csv` were those that r17's record run left, as committed after it. `make signoff
THREADS=8` ran every stage from synthesis in 1 h 38 min, and ended::

   SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: own checks passed: check-scan four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report

Its final netlist and DEF are identical to r17's (same SHA-256 checksums), its repair rounds printed the same
figures, and its sign-off figures equal r17's, so the `record` check passed against r17's record. Stage times:
synthesis 41 s, global placement 169 s, clock tree 182 s, global routing 209 s, detailed routing 1,223 s,
repair on the routed database 2,548 s (three rounds), final database 83 s. `make views` on r17's database built
every view and passed its read-back checks in 1 min 39 s.

Weaknesses seen in these runs
-----------------------------

- The second pass of the electrical step reads the buffered nets with their old extracted wire, and in round 1
  of r15 and r17 it gave the two new buffers beside the sg13g2_o21ai_1 a drive of 8 on the slew of the old wire,
  not of the wire that routing gave them.
- The step's 5% margin is a setting, not a figure from the tool: sign-off found no pin over its limit in
  r17, and no run measured how far routing moves a changed net.
- The clock slew at registers rose from 143 to 147.7 ps at the slow corner against the 150 ps limit; the trees
  were not changed, and the cause (resized flip-flops' clock pins, moved cells) was not read.
- "0 routed wires removed" in the antenna passes: an OpenROAD run on r13's routed database (223 antenna nets) counted
  50,521 nets with routed wires before `repair_antennas` and 50,298 after it, so `repair_antennas` removes the
  wires of the nets that it gives diodes itself, and the repair stage finds none left to remove on those nets.
- The rounds still stop at three, and the repair stage's last output is first timed by the final stage's
  extraction.
- The two-port macro read path has +0.095 ns (flow) at CT1, against the plan's margin of 0.78 ns.
- The stricter antenna deck above finds two macro input gates over a ratio of 220 (FB1 239.6, PT1 229.2) and
  nine more between 200 and 220 on r17's GDS; their nets were not traced and no repair was tried.
