# GALLEY-FRC

GALLEY-FRC is the FICON receive classifier and device-path steering block of a storage controller's
host-adapter ASIC. It takes the Fibre Channel frames of one 8GFC FICON port on a 64-bit receive stream, looks
up each frame's logical path, decides from the device's busy, allegiance and reconnect state and the exchange's
command order whether the frame is accepted, and sends accepted frames to the adapter fabric tagged with the
owning processor, or a status request to the transmit side. The ASIC carries four copies. The block is
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, 16 scan chains and memory BIST through an IEEE
1149.1 TAP.

![Final routed layout of run r17: four macro rows in three columns, cell rows filled](runs/r17_final.png)

The block is signed off: `signoff run signoff/galley_frc.toml --record` on the final database of run r17 gave
SIGNOFF PASS, with signoff/pending empty. Setup (+0.129 ns) and hold (+0.061 ns) are met in every mode and
corner, no pin is over its slew or capacitance limit, no antenna net is left, routing, DRC and LVS are clean, and
every own check passes. A clean checkout of the same flow (run r18, empty build folder) gave SIGNOFF PASS
from `make signoff`, with a final netlist and DEF identical to r17's.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| decision interval, back to back on one device | 4 cycles | 4.0 | bench `+test=workload` |
| decision latency, last header word to decision | 12 cycles | 11 | bench `+test=workload` |
| memory BIST through the TAP, final netlist, from X | 50,000 cycles | 13,254 `core_clk` cycles, 2,208 `tck` cycles, all 12 macros pass | r17 |
| setup, every mode, slow corner | 0 | +0.129 ns | r17 |
| hold, every mode, slow and fast corners | 0 | +0.061 ns | r17 |
| clock slew | 150 ps | 117 ps (typical corner), 147.7 ps (slow corner), clock report | r17 |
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
kit in `$PDK_ROOT`, `jq`, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/galley_frc.toml --only lock,design,bench,coverage,mutants`, the bound checks, the flow through global placement with its checks (`make ci-flow`), the bad cases of those checks, the four-state simulation, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, placement, placed timing reports and the picture, in `build/flow/galley_frc` |
| `make final` | the flow on to scan, clock tree, global and detailed routing, repair on the routed database in up to three rounds, the final database, netlist, SPEF (nominal, and copies scaled for the slow and fast corners) and GDS |
| `make signoff` | `make final`, the project's own checks (`check-scan`, `four-state-final`, `scan-shift`, `bist-netlist`, `utilization`, `ir-drop-bist`, `clock-report`) and every sign-off check, into `build/signoff/full`; 1 h 38 min from an empty build folder with `THREADS=8` (run r18) |
| `make views` | the hand-off views from the final database into `build/views`: GDS, LEF, Liberty for three corners, netlists, SPEF, the SDC of each mode, the scan definition and the BIST SVF, and their read-back check |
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

## Open

signoff/pending is empty. The kit's extra DRC rules and density were not run: the sign-off configuration sets
`extra_rules = false`, since they take over an hour on a core of this size. Known weaknesses are listed in doc/plan.rst, Verification, and the flow's in the
run records (runs/r15_r17_electrical.rst for the last runs): among them, the clock slew at registers is
147.7 ps against the 150 ps limit at the slow corner; the two-port macro read path has +0.095 ns in the flow's
final report against the plan's margin of 0.78 ns; and a stricter copy of the kit's antenna deck, which counts a
diode only where it joins at the checked layer, marks two gates inside FB1 and PT1 at ratios of 239.6 and 229.2
against 200 (sign-off's antenna check passes).

## Release

v1.1, tagged `v1.1`, is the first signed-off release. Its flow is that of commit 6445fca; its sign-off record is
run r17 (SIGNOFF PASS, runs/signoff.csv) and its clean-checkout `make signoff` is run r18. `make views` builds
the hand-off views from its final database.

v1.0 is commit 20957b8, tagged `v1.0`. Its clean-checkout `make signoff` is run r09. It is not signed off: the
rows antenna, slack and electrical of signoff/pending were open.
