# GALLEY-FRC

GALLEY-FRC is the FICON receive classifier and device-path steering block of a storage controller's
host-adapter ASIC. It takes the Fibre Channel frames of one 8GFC FICON port on a 64-bit receive stream, looks
up each frame's logical path, decides from the device's busy, allegiance and reconnect state and the exchange's
command order whether the frame is accepted, and sends accepted frames to the adapter fabric tagged with the
owning processor, or a status request to the transmit side. The ASIC carries four copies. The block is
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, 16 scan chains and memory BIST through an IEEE
1149.1 TAP.

![Placed layout, run r02](runs/r02_placed.png)

The design is not signed off. It has been placed (run r02); clock tree, routing and sign-off have not been run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| decision interval, back to back on one device | 4 cycles | 4.000 | bench `+test=workload` |
| decision latency, last header word to decision | 12 cycles | 11 | bench `+test=workload` |
| memory BIST through the TAP | 50,000 tck cycles | 9,353 | bench `+test=bist` (run fails on a later check) |
| cells after scan | about 31,000 | 34,149 before scan repair | r01 |
| setup at the slow corner, placed, ideal clocks | WNS 0 | 0.00 ns (worst slack +0.40) | r02 |
| hold at the fast corner | 0 | not run | |
| utilization on the routed design | 53% | 54.0% projected | r02 |
| static IR drop per rail | 1.6% at the workload's power | not run | |
| scan chains balanced within 1%, 25 um a flip-flop | | not stitched | |

## Using the repository

You need the tools of the machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, `jq`, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | Does |
|---|---|
| `make test` | the test command: `signoff run signoff/galley_frc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid, placement, placed timing reports and the picture, in `build/flow/galley_frc` |
| `make synth EXCHANGES=256` | synthesis at another number of open exchanges |
| `make model` | the Murphi models of the protocol and the pipeline (installs nothing; needs Debian's rumur) |

`.ci/run` runs `make test` from a clean clone.

## Documents

- doc/plan.rst: the design, its pipeline, memories, clocks, floorplan, power and test
- doc/interface.rst: ports, frames, decisions, registers, ring, TAP and BIST, resets
- doc/design_review.rst: faults found in the plan and the test or run that covers each
- runs/index.rst: the runs and their records

## Open

Listed in signoff/pending with their figures.
