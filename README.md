# GALLEY-FRC

GALLEY-FRC is the FICON receive classifier and device-path steering block of a storage controller's
host-adapter ASIC. It takes the Fibre Channel frames of one 8GFC FICON port on a 64-bit receive stream, looks
up each frame's logical path, decides from the device's busy, allegiance and reconnect state and the exchange's
command order whether the frame is accepted, and sends accepted frames to the adapter fabric tagged with the
owning processor, or a status request to the transmit side. The ASIC carries four copies. The block is
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, 16 scan chains and memory BIST through an IEEE
1149.1 TAP.

![Placed layout of run r06: four macro rows in three columns, logic in the north and south channels](runs/r06_placed.png)

The design is not signed off. The first full pass (run r06) went from RTL to GDS, and `make signoff` ran to
completion with the verdict SIGNOFF FAIL: setup, hold in the scan modes, clock slew, slew and capacitance,
routing rules, six DRC markers, 16 antenna nets and one crossing are open, each with its figure in
signoff/pending. Equivalence, the RTL match, gate-level simulation, LVS, IR drop, power, placement, grid and
coverage pass. The RTL is frozen (see below).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| decision interval, back to back on one device | 4 cycles | 4.0 | bench `+test=workload` |
| decision latency, last header word to decision | 12 cycles | 11 | bench `+test=workload` |
| memory BIST through the TAP, final netlist | 50,000 cycles | 10,488 `core_clk` cycles, 1,939 `tck` cycles, all 12 macros pass | r06 |
| setup, every mode, slow corner | 0 | -1.80 ns (func, bist), 77 endpoints | r06 |
| hold, every mode, slow and fast corners | 0 | -0.03 ns (func, fast); -1.10 ns (shift, capture, slow) | r06 |
| cells after scan | about 31,000 | 34,470 without buffers and ties; 51,908 placed with tree, repair and diodes | r06 |
| utilization on the routed design | 53% | 54.48% | r06 |
| outline | 1.5:1 at 53% | 2,739.84 x 1,826.56 um in r06; 2,774.88 x 1,849.92 um set for the next pass | r06 |
| static IR drop per rail | 1.6% at the workload's power | VDD 0.66%, VSS 0.60% | r06 |
| IR drop during memory BIST (estimate) | 2% at 1.25 times the power | VDD 0.69% at 1.25 times | r06 |
| scan chains | 16, within 1% | 464 to 465 flip-flops (0.22%), 15 lockup latches | r06 |
| scan wire a flip-flop, port wiring included | 25 um | 22.5 um | r06 |
| line and branch coverage | 90% | 97.1% and 94.6% | sign-off `coverage` |
| DRC, LVS | clean | 6 DRC markers; LVS clean | r06 |

## RTL freeze

The RTL is frozen as of this pass. Every later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit and in the run record that follows it, and coverage runs in `make test`.
The outline for the next pass comes from this pass's final cell area (run r06).

## Using the repository

You need the tools of the machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, `jq`, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/galley_frc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, placement, placed timing reports and the picture, in `build/flow/galley_frc` |
| `make final` | the flow on to scan, clock tree, global and detailed routing, repair on the routed database, the final database, netlist, SPEF and GDS |
| `make signoff` | `make final`, the project's own checks (`check-scan`, `four-state-final`, `scan-shift`, `bist-netlist`, `utilization`, `ir-drop-bist`) and every sign-off check, into `build/signoff/full`; takes about two hours from an empty build folder |
| `make synth EXCHANGES=256` | synthesis at another number of open exchanges |
| `make model` | the Murphi models of the protocol and the pipeline (installs nothing; needs Debian's rumur) |

`.ci/run` runs `make test` from a clean clone.

## Documents

- doc/plan.rst: the design, its pipeline, memories, clocks, floorplan, power and test
- doc/interface.rst: ports, frames, decisions, registers, ring, TAP and BIST, resets
- doc/design_review.rst: faults found in the plan and the test or run that covers each
- runs/index.rst: the runs and their records

## Own checks

The sign-off command does not trace scan chains, simulate BIST through the TAP on the netlist or estimate the
drop during BIST, so the project's own scripts cover these. Each is first shown failing on a bad input kept in
`tests/cases/`.

| Target | Script | Checks |
|---|---|---|
| `check-scan`, `check-floorplan` | `scripts/check_floorplan.tcl` | macro rows, orientation, pin sides, keep-outs, routing layers, planned utilization, chains, lockup latches, scan wire |
| `four-state`, `four-state-final` | `scripts/four_state.sh` | no control output unknown in reset or after it (Icarus) |
| `scan-shift` | `scripts/scan_shift.sh` | every chain shifts at its reported length (Icarus) |
| `bist-netlist` | `scripts/bist_netlist.sh` | March C- on all 12 macros through the TAP only, and planted faults reported (Icarus) |
| `utilization` | `scripts/utilization.tcl` | utilization of the routed design |
| `ir-drop-bist` | `scripts/ir_drop_bist.sh` | IR drop in both halves of a BIST run and in the workload, an estimate |

## Open

Listed in signoff/pending with their figures. The last run's record is runs/r06_first_signoff.rst.
