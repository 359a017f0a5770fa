# GALLEY-FRC

GALLEY-FRC is the FICON receive classifier and device-path steering block of a storage controller's
host-adapter ASIC. It takes the Fibre Channel frames of one 8GFC FICON port on a 64-bit receive stream, looks
up each frame's logical path, decides from the device's busy, allegiance and reconnect state and the exchange's
command order whether the frame is accepted, and sends accepted frames to the adapter fabric tagged with the
owning processor, or a status request to the transmit side. The ASIC carries four copies. The block is
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, 16 scan chains and memory BIST through an IEEE
1149.1 TAP.

![Final routed layout of run r34: four macro rows in three columns, cell rows filled, 88 spare clusters](runs/r34_final.png)

Release 1.5 is 2b82ca8. It is release 1.4 with antenna diodes at the macro pins: before global routing and in
each repair round, every gate that a macro output drives gets an sg13g2_antennanp within 15 um, and every macro
input one within 80 um, beyond its pin-edge keep-out, unless a standard cell that drives its net stands that
near. The stricter antenna deck had marked a gate of release 1.4 at 372.4 on Metal2, against the rule's 200, on a
net that runs 330 um to a macro input (run r33); `make signoff` now runs that deck among its own checks. The RTL,
floorplan, grid and spare cells are release 1.4's. A clean clone of 2b82ca8 with an empty build folder (run r34)
gave SIGNOFF PASS (29 passed) from `make signoff`, and every own check passed except utilization, which the diodes
took to 54.12% against the plan's 53% +- 1 (see Open). `signoff run --release` on its build gave SIGNOFF PASS (29 passed).
`make atpg`, `make pattern-sim` and `make views` passed on r34's database. The fault injection was not run on
it (see Open). Main's head differs from 2b82ca8 only in this README, doc/ and runs/, none of them an input of
the flow, the ATPG, the views or sign-off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| decision interval, back to back on one device | 4 cycles | 4.0 | bench `+test=workload` |
| decision latency, last header word to decision | 12 cycles | 11 | bench `+test=workload` |
| memory BIST through the TAP, final netlist, from X | 50,000 cycles | 13,254 `core_clk` cycles, 2,208 `tck` cycles, all 12 macros pass | r34 |
| setup, every mode, slow corner | 0 | +0.310 ns | r34 |
| hold, every mode, slow and fast corners | 0 | +0.066 ns | r34 |
| clock slew at registers | 150 ps, kept 5% under (142.5 ps) | 103.0 ps (slow corner), clock report | r34 |
| core_clk skew at port registers | 0.5 ns | 0.28 ns (slow corner, clock report, line 0.4 ns) | r34 |
| cells after scan | about 31,000 (planned 34,500 from r01) | 35,478 without buffers and ties | r24 |
| utilization on the routed design | 53% | **miss**: 54.12%, spares and 1,825 antenna diodes included, against 53% +- 1 (53.98% in r32, before the macro diodes) | r34 |
| outline | 1.5:1 at 53% | 2,774.88 x 1,849.92 um | r24 |
| static IR drop per rail | 1.6% at the workload's power | VDD 0.79%, VSS 0.94% (own estimate); 0.74% in sign-off | r34 |
| IR drop during memory BIST (estimate) | 2% at 1.25 times the power | VDD 1.58% at 1.25 times | r24 |
| power on the workload | | 69.81 mW (typical corner) | r34 |
| scan chains | 16, within 1% | 480 to 481 flip-flops (0.21%), 88 spares among them, 17 lockup latches | r34 |
| scan wire a flip-flop, port wiring included | 25 um | 23.0 um | r34 |
| line and branch coverage | 90% | 97.1% and 94.6% | r24 |
| DRC, LVS, routing, antennas | clean | clean in sign-off; stricter antenna deck: worst 201.6, three places over the rule's 200, none over the 220 line and none on a macro pin's net (r33, release 1.4's flow: 372.4) | r34 |
| stuck-at test coverage, uncollapsed pin faults | 98% | 98.38%; 98.35% on r32's database, 98.41% on r25's (r26) before compaction | `make atpg` on r34's database |
| stuck-at fault coverage | | 92.40% of 346,578 pin faults, spares' 6,160 included | `make atpg` on r34's database |
| scan patterns, TAP test and test time at 20 MHz | | 1,687 and the chain test, 6 TAP blocks, 822,701 cycles (41.14 ms); 5,066 and 121.0 ms uncompacted on r26 | `make atpg` on r34's database |
| patterns simulated on the final netlist | every pattern | 1,688 and the 6 TAP blocks in Verilator (twice, 12.7 M bits and 12,392 TAP bits a run), 600 and the TAP blocks in Icarus (4.5 M bits), 0 mismatches, 0 unknown | `make pattern-sim` on r34's database |
| faults injected at pins | 100 detected, 100 undetectable or untestable | not run on r32 or r34; on release 1.3 (r30) FAIL: 258 drawn, 150 detected (50 by the TAP test) fail a compare in all three fills, no undetectable one fails, 0 disagreements; 3 faults on spare gate outputs that drive no net could not be injected, so they are not judged (see Open) | `make fault-injection` on r30's database |
| scan_en to SCE pins in capture | 0 | setup +22.5 ns, hold +5.1 ns, 7,762 SCE pins | `make scan-enable` on r24 |
| slew and capacitance limits | Liberty's | no pin over | r34 |
| spare cells, every logic cell within reach of a whole cluster | 200 um | 88 clusters, 792 spares unused, 186.6 um at most, clusters within 22.2 um | r34, `check-final` |

Each figure of r34 comes from its `make signoff` from an empty build folder, or from `make atpg` and
`make pattern-sim` on its database, recorded in runs/r33_r34_macro_diodes.rst. The fault injection row is
release 1.3's (r30) and was not run on r32 or r34.

## RTL freeze

The RTL is frozen. Every change to `rtl/` after the freeze names its reason from a report, a review finding or a
failing test in its commit and run record. Three review findings changed it since (runs r08 and r09): the ring
node no longer takes a header in reset, the collars keep their results through a core reset, and the collars'
March pipeline is reset. The stuck-at coverage report changed it once more (run r24): the memory wrappers fold
their macros' input pins onto scan flip-flops, and the single-port read data register takes that fold while
`test_mode` is 1. Two defects changed it for release 1.3 (run r30): the TAP takes the BIST start and a new
instruction on the falling edge of `tck` in Update-DR and Update-IR, and the ring bridge leaves a request that a
core reset cut unanswered instead of reloading its response registers, which the ring side could be reading. A
third defect changed it after release 1.3 (run r32): after a core reset the ring bridge raises its ready level
again only once the ring side has seen it low, so that a write answered with status 3 is never carried out after
a core reset of a few nanoseconds.

## Using the repository

You need the tools of the machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, `jq`, cargo (Debian's, or set `CARGO`) for the ATPG tool quaigh 0.0.5, which `make atpg`
installs from crates.io into the build folder, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/galley_frc.toml --only lock,design,bench,coverage,mutants`, the bound checks, the flow through global placement with its checks (`make ci-flow`), the bad cases of those checks, the four-state simulation, `signoff run --early` on the placed database, the floorplan check, the macro fold bench (`make macro-fold`), and the ATPG, TAP test, pattern simulation and fault injection on two small cases, one of them with the TAP (`make atpg-ci`, `make patsim-ci`) |
| `make place` | synthesis, floorplan, power grid, placement, placed timing reports and the picture, in `build/flow/galley_frc` |
| `make final` | the flow on to scan, clock tree, global and detailed routing, repair on the routed database in up to three rounds, the final database, netlist, SPEF (nominal, and copies scaled for the slow and fast corners) and GDS |
| `make signoff` | `make final`, the project's own checks (`check-scan`, `check-final`, `four-state-final`, `scan-shift`, `bist-netlist`, `utilization`, `ir-drop-bist`, `clock-report`, `scan-enable`, `strict-antenna`) and every sign-off check, into `build/signoff/full`; 2 h 36 min from an empty build folder with `THREADS=8` (run r34, with `make atpg` beside it for the last 40 minutes), of which 16 min are the stricter antenna deck |
| `make views` | the hand-off views from the final database into `build/views`: GDS, LEF, Liberty and SPEF for three corners, netlists, the SDC of each mode, the scan definition, the stuck-at patterns with their ATPG report, and the BIST SVF, and their read-back check |
| `make atpg` | stuck-at ATPG and the TAP test on the final netlist into `build/atpg`: patterns, fault list and coverage report; 17 min with `ATPG_JOBS=4` (r32), 24 min beside a sign-off run (r34) |
| `make scan-patterns` | `make atpg`, then `make pattern-sim` (every pattern and TAP block in Verilator, 600 patterns and the TAP blocks in Icarus, 40 min with `PATSIM_JOBS=10`) and `make fault-injection` (54 min with `PATSIM_JOBS=10`); 1 h 51 min in all on r25's database (r26) |
| `make scan-enable` | capture-mode timing from `scan_en` to every SCE pin of the final database (part of `make signoff`) |
| `make strict-antenna` | the kit's antenna deck, made stricter in the build folder, on the final GDS (part of `make signoff`); 16 min with `THREADS=8` on r34 |
| `make bound-checks` | the bench against the RTL with the assertions and planted fault of `tb/tb_bound_checks.svh` (part of `make test`) |
| `make synth EXCHANGES=256` | synthesis at another number of open exchanges |
| `make model` | the Murphi models of the protocol and the pipeline (installs nothing; needs Debian's rumur) |

`.ci/run` runs `make test` from a clean clone.

## Documents

- doc/plan.rst: the design, its pipeline, memories, clocks, floorplan, power and test
- doc/interface.rst: ports, frames, decisions, registers, ring, TAP and BIST, resets
- doc/design_review.rst: faults found in the plan and the test or run that covers each
- doc/test.rst: scan chains and memory BIST for the test engineers
- doc/integration.rst: the block as a macro of the ASIC's top level
- runs/index.rst: the runs and their records

## Own checks

The sign-off command does not trace scan chains, simulate BIST through the TAP on the netlist, estimate the
drop during BIST or report the trees per mode, so the project's own scripts cover these. Each is first shown failing on a bad input kept in
`tests/cases/`.

| Target | Script | Checks |
|---|---|---|
| `check-scan`, `check-floorplan`, `check-final` | `scripts/check_floorplan.tcl`, `scripts/check_spares.tcl` | macro rows, orientation, pin sides, keep-outs, routing layers, planned utilization, chains, lockup latches, scan wire, and the spares: count by kind against the plan, unused, flip-flops on the chains, every logic cell within 200 um of a whole cluster |
| `four-state`, `four-state-final` | `scripts/four_state.sh` | no control output unknown in reset or after it (Icarus) |
| `scan-shift` | `scripts/scan_shift.sh` | every chain shifts at its reported length (Icarus) |
| `bist-netlist` | `scripts/bist_netlist.sh` | March C- on all 12 macros through the TAP only, and planted faults reported (Icarus) |
| `utilization` | `scripts/utilization.tcl` | utilization of the routed design |
| `ir-drop-bist` | `scripts/ir_drop_bist.sh` | IR drop in both halves of a BIST run and in the workload, an estimate |
| `clock-report` | `scripts/clock_report.sh` | insertion delay, skew, port-register skew and clock slew per clock, mode and corner |
| `bound-checks` | `mk/bound_checks.mk` | no ring header taken in reset, and BIST results kept through a core reset (bound into the RTL) |
| `scan-def`, `bist-svf` | `scripts/scan_def.tcl`, `scripts/bist_svf.py` | chains traced in the final database against the scan report; the BIST sequence from the TAP's RTL |
| `views-check` | `scripts/views/check_views.py` and the read-back scripts | LEF and Liberty read back as a macro, the netlist's cells in the GDS |
| `atpg`, `atpg-ci` | `scripts/atpg/` | the ATPG model from the Liberty functions, quaigh's detected counts reproduced by the own fault simulator, responses against `quaigh simulate`, chains and clock domains against the chain report, the TAP test's IDCODE and its control bits traced to chain flip-flops |
| `pattern-sim`, `fault-injection`, `patsim-ci` | `scripts/patsim/`, `tb/scan_patterns_tb.v` | every expected bit of the patterns and TAP blocks through the chains and TAP of the netlist, no unknown on a compared bit, and every fault called detected failing a compare when injected at its pin |
| `scan-enable` | `scripts/scan_enable_report.tcl` | every SCE pin timed from `scan_en` in capture, with its worst setup and hold slack |
| `strict-antenna` | `scripts/strict_antenna.sh` | no place over a ratio of 220 in the stricter antenna deck |
| `macro-fold` | `tb/unit/macro_fold_tb.sv`, `mk/macro_fold.mk` | the wrappers' test-mode fold of the macro pins against doc/test.rst, Macro observation |

## Open

signoff/pending is empty. The own utilization check fails on release 1.5: the 1,825 antenna diodes (1,409 of
them at the macro pins) take the routed design to 54.12% of the core, against the plan's 53% +- 1 (r34). The
outline is the one fixed at RTL freeze, and each macro diode went in because no diode or driver stood within
reach of its pin. The stricter antenna deck leaves three places between the rule's 200 and its 220 line (201.6
at most, r34), on nets without a macro pin, which check_antennas passes.

`make fault-injection` was not run on the databases of releases 1.4 and 1.5 (r32, r34). On release 1.3's
(r30) it fails: it drew 3 faults on spare gate outputs that drive no net, which the injector cannot place, and a
fault that is not judged fails the target. Every other fault of that sample agreed with its class in all three
fills. The sampler or the injector must handle such pins before the target can pass. The three fills of the fault injection are not a proof over every value of the macro
outputs and the power-up state, and fewer faults are detected five times after compaction (204,303 against
256,230 once, r34). The spare count is 792, not the usual 1.5% of about 530, because a lattice that
keeps every logic cell within 200 um of a whole cluster needs 88 clusters here (doc/plan.rst, Spare cells).

The ATPG tool's own undetectability proofs were wrong for 2,391 faults on this design, so only faults that
`quaigh equiv` proves are counted as redundant. 621 of the TAP test's detections rest on a split on the power-up
value of a stopped flip-flop (doc/test.rst, TAP test), and the TAP test does not grade the start request that the
core receives. The kit's extra DRC rules and density were not run: the sign-off configuration sets
`extra_rules = false`, since they take over an hour on a core of this size. The repair rounds do not stop on an
antenna net that they leave; the stricter antenna deck in `make signoff` judges the final GDS. Known weaknesses are
listed in doc/plan.rst, Verification, in doc/test.rst, What is not covered, and the flow's in the run records
(runs/r33_r34_macro_diodes.rst for the last runs). The sign-off mutant check in r34 passed (93.3%) with five
survivors. doc/plan.rst, Verification, proves mutants 100, 102 and 106 equivalent. Mutant 15 (the S_ID rotation's
compare against 25 instead of 24) is equivalent, since rotating 24 bits by 24 leaves them as they are; the check
proved it within its CPU limit in r31 and r32, but not in r34, with `make atpg` running beside it, nor in one
`make function` under load. Mutant 10 (`u_tap.start_request` without its reset) is analysed in no document.

## Release

A release is named by its commit, because a clone of main carries no tags. The tags `v1.0` and `v1.1` stand
beside the commits in the repository where they were made.

| Release | Commit | Sign-off run | Clean-checkout `make signoff` | Verdict |
|---|---|---|---|---|
| 1.5 | 2b82ca8 | r34, on 2b82ca8, `make signoff` | r34, on 2b82ca8, then `--release` on its database | r34: SIGNOFF PASS (29 passed, record included), own utilization check failed (54.12%); `--release`: SIGNOFF PASS (29 passed) |
| 1.4 | 965ba73 (flow of 00fde25) | r32, on 00fde25, `signoff run --record` | r32, on 00fde25, then `--release` on its database at 965ba73 | r32: 28 passed and record failed on the moved excepted endpoints and wire length; `--record`: SIGNOFF PASS; `--release`: SIGNOFF PASS (29 passed) |
| 1.3 | 36a3b33 (flow of e9a49f3) | r30, on e9a49f3, `signoff run --record` | r30, on e9a49f3, then `--release` on its database at defd648 | r30: 28 passed and record failed on the moved excepted endpoints; `--record`: SIGNOFF PASS; `--release`: SIGNOFF PASS (29 passed) |
| 1.2 | 1ade358 (flow of c7d43c5) | r24, on c7d43c5, `signoff run --record` | r25, on 1ade358, then `--release` on its database | r25: SIGNOFF PASS from `make signoff` and from `--release`; r24: 28 passed, and record failed only on its own pending row, which 1ade358 removes |
| 1.1 | 757ac95 (flow of 6445fca), tag `v1.1` | r17, `signoff run --record` | r18, on 6445fca | SIGNOFF PASS in both |
| 1.0 | 20957b8, tag `v1.0` | r09 | r09, on 20957b8 | not signed off: antenna, slack and electrical rows were open |

1ade358 differs from c7d43c5 in runs/signoff.csv, signoff/pending, the test target, a log line of the
observation stage, a comment of the repair rounds and the documents, and r25's final netlist and DEF equal r24's.
Commits after 1ade358 change the documents, signoff/pending, the ATPG, TAP test and pattern simulation scripts
with their test cases, and one comment in `rtl/sram_2p_512x32.sv`. That comment is a flow input by content, so a
checkout of a later commit runs the flow again from synthesis. No later commit was taken through `make signoff`.
The stuck-at patterns and the TAP test of release 1.2 come from the later scripts on r25's database (run r26,
`make scan-patterns`). Release 1.3's commit 36a3b33 differs from e9a49f3 in runs/signoff.csv, the views' make file and
check scripts with their test cases, the documents and the README, none of them a flow input, so a checkout of
it runs the flow to r30's database. Its patterns and views come from `make scan-patterns` and `make views` on
r30's database. Release 1.4's commit 965ba73 differs from 00fde25 in runs/signoff.csv, the run records and the
documents, none of them a flow or sign-off input but the record, so a checkout of it runs the flow to r32's
database. Its patterns and views come from `make atpg`, `make pattern-sim` and `make views` on r32's database.
Release 1.5's commit 2b82ca8 is the one that r34 ran from a clean clone, and its patterns and views come from
`make atpg`, `make pattern-sim` and `make views` on r34's database. `make views` builds the hand-off views from the final database of a release's build.
