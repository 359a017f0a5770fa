r31 and r32: the ring bridge's ready level through a short core reset
=======================================================================

Both runs are `make signoff` with `THREADS=8` in a clean clone with an empty build folder. They carry one RTL
change, in `ring_bridge` (ad19136). Synthesis gives 44,589 cells (45,359 in r30). The floorplan, macro places,
pins, grid and spare cells are release 1.3's.

.. image:: r32_final.png

Cause and mend
--------------

A `core_rst_n` pulse of a few nanoseconds kept `core_ready` low for only four or five `core_clk` cycles, about
one `ring_clk` period. The ring side could raise a request on the ready level from before the reset, the core
could set `core_ready` again and take the access before the ring side's synchronizer showed the low level, and
the ring side then answered status 3 and dropped the request. The core finished the access in CORE_ORPHAN after
the table sweep, so a write answered with status 3 was carried out on the state after the reset. Where the ring
side's synchronizer missed the low level altogether, the access was answered with status 0 after the sweep.

The ring side's synchronized ready level now comes back to `core_clk` through `u_ready_seen_sync` (two stages,
reset value 1), and CORE_IDLE sets `core_ready` only once that copy reads low. A low ready level therefore lasts
until the ring side has seen it, whatever the width of the reset. The new crossing has its own entry in
signoff/crossings.toml.

The other levels between `core_clk`, `ring_clk` and `tck` were read in the RTL for the same hazard, a level that
a short reset pulses and that returns to its old value before the receiving synchronizer has seen it:

.. list-table::
   :header-rows: 1

   * - Level
     - After a short reset of its sender
   * - `acknowledge` (core to ring)
     - cleared, and stays low until the core takes another request
   * - `request` (ring to core)
     - cleared by a ring reset, and low for at least 80 ns after the release (the ring side waits in RING_RELEASE
       for its acknowledge synchronizer, reset to 1, to read low), nearly ten `core_clk` periods
   * - BIST `running`, `done` (core to `tck`)
     - cleared, and stay low until the next start
   * - BIST `start_acknowledge` (core to `tck`)
     - set, held while a start is pending, else low again within three `core_clk` edges of the release. The TAP
       may miss that pulse. If it sees it, done is hidden (the reset has cleared it) and a start raised at the
       same time ends, which the core has then either taken or not seen, as `running` shows.
   * - `start_request` (`tck` to core)
     - cleared by `trst_n`, and stays low until the next Update-DR

None of them needs a change. The crossing reasons of the ready level and the BIST acknowledge now say so.

Test
----

The bench's `core_reset` run now also writes and reads AGE_PERIOD with `core_rst_n` pulsed for 4, 6.5, 11, 20,
37 and 50 ns at 22 times from 0.25 to 126 ns after the `ring_clk` edge that takes the last word, each pulse moved
off the `core_clk` edges by at least 0.15 ns. Every answer must be whole or status 3 with data 0, within 32
`ring_clk` cycles unless the sweep follows, and AGE_PERIOD must read 0 after the sweep. With the bridge of
release 1.3 the run fails, 27 mismatches with no mismatch limit::

    AGE_PERIOD read status 0 data 0x00510001 after the sweep, expected 0, following a write of 0x00510001 with a 4.0 ns core reset 0.25 ns after its last word, answered status 0 after the sweep

.. list-table::
   :header-rows: 1

   * - Width
     - Writes answered 3 and carried out
     - Writes answered 0 after the sweep and carried out
     - Reads answered 0 after the sweep with data 0
   * - 4 ns
     - 3
     - 1
     - 1
   * - 6.5 ns
     - 4
     - 0
     - 0
   * - 11 ns
     - 4
     - 0
     - 0
   * - 20 ns
     - 1
     - 0
     - 0
   * - 37 and 50 ns
     - 0
     - 0
     - 0

With ad19136 every width gives 4 accesses answered whole and 40 with status 3, none late::

    core_reset_last_word: 22 writes and 22 reads over 4.0 ns resets, 0.25 to 63.15 and 114.95 to 126.05 ns after the last word: 4 answered whole, 40 with status 3, 0 late after the sweep

The interface specification lets a request whose last word arrives up to four `ring_clk` cycles after
`core_rst_n` rises be answered with status 3. In a scratch copy of the bench with reads sent 0 to 12 cycles after
the rise, at eight phases, the last read answered with status 3 came 2 cycles after the rise for pulses of 4 to
20 ns and 1 cycle after it for 50 and 200 ns (1 for every width before the mend). With each synchronizer taking
its longest time, the ready level is back at the ring side within about 190 ns of the pulse's start, which puts
the last such read under 3.8 cycles after a 4 ns pulse, so the specification's sentence stands.

r31: port skew, a crossing and the record
-----------------------------------------

r31 (ad19136, 8,061 s) met every timing, layout and function check, and failed three::

    fail synchroniser/u_ring.u_bridge.request: u_ring.u_bridge.request reaches scan_out[12], which is no flip-flop
    fail excepted_endpoints: 23038, recorded as 23014 (within 0.02)
    fail wire_length_um: 4.0898e+06, recorded as 4.1824e+06 (within 8.36e+04)
    clock-report: FAIL: func slow: core_clk port skew 0.454 ns over 0.4 ns, at u_steering.fab_tag[3]$_DFF_P_

- Scan chain 12 ends on `u_ring.u_bridge.request`, which then drives `scan_out[12]` in func and bist too. The
  request's synchroniser entry took that path. The entries of the request and of the ring side's ready copy now
  name their first stages (00fde25), so that such a path falls to the entry for scan outputs, as it does for every
  other `ring_clk` register. `signoff run --only crossings` on r31's database then passed, 18 of 18.
- The clock tree stage estimated every port register within 0.34 ns of the `core_clk` mean, but after routing
  the gated `fab_clk` branch of `u_steering` read 0.454 ns before it at the slow corner, against the clock
  report's line of 0.4 ns (sign-off's own limit, 0.5 ns, passed). Each repair round on the routed database now
  gives every `core_clk` port register that the extraction puts over 0.3 ns before the mean a delay cell
  (sg13g2_dlygate4sd1_1) on its own clock pin (8430c5f, 039a50d). A trial round on r31's routed database delayed
  80 registers, all on that branch (0.460 ns at most), and the next round's extraction found none over 0.3 ns.
- The record moved with the RTL and the new tree.

r32
---

r32 (00fde25, 6,283 s) passed every check but record, and every own check. Its repair rounds delayed the same
80 registers in round 1, found none over 0.3 ns in round 2, and had nothing to repair in round 3::

    eco: round 1: 80 core_clk port registers clocked over 0.3 ns before the mean
    eco: round 2: 0 core_clk port registers clocked over 0.3 ns before the mean
    eco: round 3: nothing to repair
    clock-report: func slow: core_clk insertion 2.725 to 3.719 ns, skew 0.994 ns, port skew 0.261 ns over 227 registers, slew 108.1 ps, 0 pins over 150 ps
    fail excepted_endpoints: 23038, recorded as 23014 (within 0.02)
    fail wire_length_um: 4.0895e+06, recorded as 4.1824e+06 (within 8.36e+04)
    signoff: own checks passed: check-scan check-final four-state-final scan-shift bist-netlist utilization ir-drop-bist clock-report scan-enable

`signoff run --record` on r32's build gave SIGNOFF PASS (28 passed) and wrote runs/signoff.csv (965ba73).
`signoff run --release` on the same build at 965ba73, whose flow inputs equal 00fde25's, gave SIGNOFF PASS::

    SIGNOFF PASS galley_frc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (e9a49f3)
     - r31 (ad19136)
     - r32 (00fde25)
   * - synthesis cells, logic without buffers and ties
     - 45,359, 35,565
     - 44,589, 35,064
     - 44,589, 35,064
   * - placed cells, fill aside
     - 54,226
     - 54,147
     - 54,197
   * - cell area, utilization
     - 1,015,884 um2, 53.86%
     - 1,021,411 um2, 53.97%
     - 1,022,093 um2, 53.98%
   * - setup, hold (sign-off)
     - +0.160 ns, +0.073 ns
     - +0.259 ns, +0.059 ns
     - +0.258 ns, +0.059 ns
   * - power on the workload, leakage
     - 69.89 mW, 18.5 uW
     - 69.63 mW, 18.6 uW
     - 69.76 mW, 18.6 uW
   * - static IR drop, workload (own estimate)
     - VDD 0.65%, VSS 0.58%
     - VDD 0.79%, VSS 0.97%
     - VDD 0.79%, VSS 0.97%
   * - chains, lockup latches, scan wire
     - 480 to 481, 14, 22.8 um
     - 480 to 481, 17, 23.0 um
     - 480 to 481, 17, 23.0 um
   * - clock slew (slow), core_clk port skew (clock report)
     - 114.8 ps, 0.29 ns
     - 108.1 ps, 0.454 ns
     - 108.1 ps, 0.261 ns
   * - spare spread on the final database, farthest logic cell
     - 28.7 um, 191.7 um
     - 22.2 um, 186.6 um
     - 22.2 um, 186.6 um
   * - repair rounds on the routed database
     - 3, the last clean
     - 3, all repairing
     - 3, the last clean (2,141 s)

Synthesis gave 501 fewer logic cells for the two added flip-flops. ABC's mapping moves with any change of the
netlist, and `equiv` and `rtl` passed on both runs. The own IR estimate of VSS rose from 0.58% to 0.97% with the
new placement (the limit is 1.6%). Sign-off's own drop is 0.73% on VDD and 0.65% on VSS.

Stuck-at patterns and views
---------------------------

`make atpg` on r32's database (`ATPG_JOBS=4`, 999 s)::

    atpg:   loss-check: PASS, no fault lost (0 detected only by the compacted patterns)
    Fault coverage, (DS + DC + DT) / all: 92.38%
    Test coverage, (DS + DC + DT) / (all - UT - UU - UB - UR): 98.35%, target 98%
    Scan patterns: 1706, and the chain test
    Test time at 20 MHz: 831859 cycles, 41.59 ms
    Faults detected by at least 1, 3 and 5 scan patterns: 256242, 219623, 205020

`make pattern-sim` (`PATSIM_JOBS=6`, 2,783 s) passed::

    pattern-sim: PASS Verilator 1707 patterns and 12838515 bits, 6 TAP blocks and 12392 TAP bits a run, twice; Icarus 600 patterns and 4512768 bits, 6 TAP blocks and 12392 TAP bits; 0 mismatches, 0 unknown

`make views` (402 s) wrote every view, each timing model in an OpenROAD session of its own corner, and
views-check passed with its bad cases caught::

    views: slow corner, func mode, worst setup slack 0.049 ns, worst hold slack 0.126 ns
    views: fast corner, func mode, worst setup slack 2.022 ns, worst hold slack 0.039 ns
    PASS: every SPEF view reads back against build/views/galley_frc.v
    scan-def: PASS 16 chains, 7689 flip-flops, 17 lockup latches, as in build/flow/galley_frc/reports/scan_chains.txt

The timing models' slack comes from OpenROAD with the flow's constraints and no driving cells, not from
sign-off.

Not run
-------

`make fault-injection` was not run on r32's database, so the compacted patterns of release 1.4 are validated by
the pattern simulation and the loss check only. No clean-checkout `make signoff` ran at the recording commit; r32
ran the flow of 00fde25, and the later commits change runs/signoff.csv, the run records, the documents and the
README, no flow input. The gate-level runs of sign-off's `gatesim` include the new bench part, on the synthesized
and the final netlist, in zero-delay simulation only. The kit's extra DRC rules and the stricter antenna deck did
not run.
