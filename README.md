# GALLEY-FRC

GALLEY-FRC is the FICON receive classifier and device-path steering block of a storage controller's
host-adapter ASIC. It takes the Fibre Channel frames of one 8GFC FICON port on a 64-bit receive stream, looks
up each frame's logical path, decides from the device's busy, allegiance and reconnect state and the exchange's
command order whether the frame is accepted, and sends accepted frames to the adapter fabric tagged with the
owning processor, or a status request to the transmit side. The ASIC carries four copies. The block is
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, 16 scan chains and memory BIST through an IEEE
1149.1 TAP.

![Final routed layout of run r17: four macro rows in three columns, cell rows filled](runs/r17_final.png)

Release 1.1 is signed off: `signoff run signoff/galley_frc.toml --record` on the final database of run r17 gave
SIGNOFF PASS, and a clean checkout of the same flow (run r18) gave SIGNOFF PASS from `make signoff`. Since then
the capture mode times `scan_en`, the repair rounds split slow clock leaves and buffer macro inputs by their own
antenna metal, and stuck-at patterns are generated and validated. The flow of main has not yet been signed off
(signoff/pending), and the stuck-at test coverage is under its target (see Open).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| decision interval, back to back on one device | 4 cycles | 4.0 | bench `+test=workload` |
| decision latency, last header word to decision | 12 cycles | 11 | bench `+test=workload` |
| memory BIST through the TAP, final netlist, from X | 50,000 cycles | 13,254 `core_clk` cycles, 2,208 `tck` cycles, all 12 macros pass | r17 |
| setup, every mode, slow corner | 0 | +0.129 ns | r17 |
| hold, every mode, slow and fast corners | 0 | +0.061 ns | r17 |
| clock slew | 150 ps | 117 ps (typical corner), 147.7 ps (slow corner), clock report | r17 |
| clock slew with the clock split in the repair rounds | 142.5 ps (5% under the limit) | 80.0 ps (typical corner), 110.4 ps (slow corner) | r19, r22 |
| core_clk skew at port registers | 0.5 ns | 0.25 ns (slow corner, clock report) | r17 |
| cells after scan | about 31,000 (planned 34,500 from r01) | 33,621 without buffers and ties | r17 |
| utilization on the routed design | 53% | 52.94% | r17 |
| outline | 1.5:1 at 53% | 2,774.88 x 1,849.92 um | r17 |
| static IR drop per rail | 1.6% at the workload's power | VDD 0.72%, VSS 0.63% | r17 |
| IR drop during memory BIST (estimate) | 2% at 1.25 times the power | VDD 1.34% at 1.25 times | r17 |
| power on the workload | | 67.52 mW (typical corner) | r17 |
| scan chains | 16, within 1% | 464 to 465 flip-flops (0.22%), 14 lockup latches | r17 |
| scan wire a flip-flop, port wiring included | 25 um | 22.3 um | r17 |
| line and branch coverage | 90% | 97.1% and 94.6% | r17 |
| DRC, LVS, routing, antennas | clean | clean, no antenna net | r17 |
| stuck-at test coverage, uncollapsed pin faults | 98% | 95.30% (macro shadow and TAP, see Open) | `make atpg` on r17 |
| stuck-at fault coverage | | 91.20% of 327,036 pin faults | `make atpg` on r17 |
| scan patterns and test time at 20 MHz | | 5,016 and the chain test, 2,338,387 cycles (116.9 ms) | `make atpg` on r17 |
| patterns simulated on the final netlist | every pattern | 5,017 in Verilator (twice), 120 in Icarus, 0 mismatches, 0 unknown | `make pattern-sim` on r17 |
| faults injected at pins | 100 detected, 100 undetectable or untestable | 207 injected: all 100 detected ones fail a compare, none of the 107 others | `make fault-injection` on r17 |
| scan_en to SCE pins in capture | 0 | setup +23.1 ns, hold +5.1 ns | sign-off timing on r17's database |
| slew and capacitance limits | Liberty's | no pin over | r17 |

Each figure of r17 comes from its `make signoff` and its `--record` run, recorded in runs/r15_r17_electrical.rst.
r17 took the stages up to detailed routing from run r13, whose stages came from run r12's empty build folder.

## RTL freeze

The RTL is frozen. Every change to `rtl/` after the freeze names its reason from a report, a review finding or a
failing test in its commit and run record. Three review findings changed it since (runs r08 and r09): the ring
node no longer takes a header in reset, the collars keep their results through a core reset, and the collars'
March pipeline is reset.

## Using the repository

You need the tools of the machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, `jq`, cargo (Debian's, or set `CARGO`) for the ATPG tool quaigh 0.0.5, which `make atpg`
installs from crates.io into the build folder, and the sign-off command `signoff`, which is the project's
sign-off. Only its verdict SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/galley_frc.toml --only lock,design,bench,coverage,mutants`, the bound checks, the flow through global placement with its checks (`make ci-flow`), the bad cases of those checks, the four-state simulation, `signoff run --early` on the placed database, the floorplan check, and the ATPG and pattern simulation on a small case (`make atpg-ci`, `make patsim-ci`) |
| `make place` | synthesis, floorplan, power grid, placement, placed timing reports and the picture, in `build/flow/galley_frc` |
| `make final` | the flow on to scan, clock tree, global and detailed routing, repair on the routed database in up to three rounds, the final database, netlist, SPEF (nominal, and copies scaled for the slow and fast corners) and GDS |
| `make signoff` | `make final`, the project's own checks (`check-scan`, `four-state-final`, `scan-shift`, `bist-netlist`, `utilization`, `ir-drop-bist`, `clock-report`) and every sign-off check, into `build/signoff/full`; 1 h 38 min from an empty build folder with `THREADS=8` (run r18) |
| `make views` | the hand-off views from the final database into `build/views`: GDS, LEF, Liberty for three corners, netlists, SPEF, the SDC of each mode, the scan definition, the stuck-at patterns with their ATPG report, and the BIST SVF, and their read-back check |
| `make atpg` | stuck-at ATPG on the final netlist into `build/atpg`: patterns, fault list and coverage report; 17 min on 4 cores |
| `make scan-patterns` | `make atpg`, then `make pattern-sim` (every pattern in Verilator, a sample in Icarus, 17 min) and `make fault-injection` (about an hour on 6 cores) |
| `make scan-enable` | capture-mode timing from `scan_en` to every SCE pin of the final database (part of `make signoff`) |
| `make strict-antenna` | the kit's antenna deck, made stricter in the build folder, on the final GDS; about 20 min |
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
| `check-scan`, `check-floorplan` | `scripts/check_floorplan.tcl` | macro rows, orientation, pin sides, keep-outs, routing layers, planned utilization, chains, lockup latches, scan wire |
| `four-state`, `four-state-final` | `scripts/four_state.sh` | no control output unknown in reset or after it (Icarus) |
| `scan-shift` | `scripts/scan_shift.sh` | every chain shifts at its reported length (Icarus) |
| `bist-netlist` | `scripts/bist_netlist.sh` | March C- on all 12 macros through the TAP only, and planted faults reported (Icarus) |
| `utilization` | `scripts/utilization.tcl` | utilization of the routed design |
| `ir-drop-bist` | `scripts/ir_drop_bist.sh` | IR drop in both halves of a BIST run and in the workload, an estimate |
| `clock-report` | `scripts/clock_report.sh` | insertion delay, skew, port-register skew and clock slew per clock, mode and corner |
| `bound-checks` | `mk/bound_checks.mk` | no ring header taken in reset, and BIST results kept through a core reset (bound into the RTL) |
| `scan-def`, `bist-svf` | `scripts/scan_def.tcl`, `scripts/bist_svf.py` | chains traced in the final database against the scan report; the BIST sequence from the TAP's RTL |
| `views-check` | `scripts/views/check_views.py` and the read-back scripts | LEF and Liberty read back as a macro, the netlist's cells in the GDS |
| `atpg`, `atpg-ci` | `scripts/atpg/` | the ATPG model from the Liberty functions, quaigh's detected counts reproduced by the own fault simulator, responses against `quaigh simulate`, chains and clock domains against the chain report |
| `pattern-sim`, `fault-injection`, `patsim-ci` | `scripts/patsim/`, `tb/scan_patterns_tb.v` | every expected bit of the patterns through the chains of the netlist, no unknown on a compared bit, and every fault called detected failing a compare when injected at its pin |
| `scan-enable` | `scripts/scan_enable_report.tcl` | every SCE pin timed from `scan_en` in capture, with its worst setup and hold slack |
| `strict-antenna` | `scripts/strict_antenna.sh` | no place over a ratio of 220 in the stricter antenna deck |

## Open

signoff/pending holds two rows. The record row waits for the next signed-off run, because the capture mode now
times `scan_en` and the repair rounds changed the layout. Run r22, the current repair rounds on r17's stages
with r17's constraints, passed every other sign-off check, with the clock slew at 110.4 ps and no place over 220
in the stricter antenna deck. The second row is the stuck-at test coverage of 95.30% against the
specification's 98%. Scan cannot observe the logic in front of the 12 macros or set the logic behind them
(9,704 faults), and the TAP is held in Test-Logic-Reset (4,991). Closing that gap needs a test-mode bypass
around each macro in the RTL, and a new pass of the flow. doc/test.rst gives the classes and their causes.

The ATPG tool's own undetectability proofs were wrong for 2,326 faults on this design, so only faults that
`quaigh equiv` proves are counted as redundant. The kit's extra DRC rules and density were not run: the sign-off
configuration sets `extra_rules = false`, since they take over an hour on a core of this size. Known weaknesses
are listed in doc/plan.rst, Verification, in doc/test.rst, What is not covered, and the flow's in the run
records (runs/r19_r21_clock_and_antenna.rst for the last runs). The two-port macro read path has +0.095 ns in
the flow's final report of r17 against the plan's margin of 0.78 ns.

## Release

A release is named by its commit, because a clone of main carries no tags. The tags `v1.0` and `v1.1` stand
beside the commits in the repository where they were made.

| Release | Commit | Sign-off run | Clean-checkout `make signoff` | Verdict |
|---|---|---|---|---|
| 1.1 | 757ac95 (flow of 6445fca), tag `v1.1` | r17, `signoff run --record` | r18, on 6445fca | SIGNOFF PASS in both |
| 1.0 | 20957b8, tag `v1.0` | r09 | r09, on 20957b8 | not signed off: antenna, slack and electrical rows were open |

Release 1.2 is not made. It needs a clean-checkout `make signoff` and `signoff run signoff/galley_frc.toml --release`
that both give SIGNOFF PASS on one commit, with signoff/pending empty. `make views` builds the hand-off views from
the final database of a release's build.
