GALLEY-FRC test
===============

`galley_frc` is tested through two separate paths. Its 7,429 scanned flip-flops stand on 16 mux-D scan chains
that the tester shifts and captures at 20 MHz with `test_mode` held at 1. Its 12 SRAM macros are tested by
memory BIST at the functional 120 MHz, which you start and read only through the IEEE 1149.1 TAP. The TAP's own
flip-flops are on no chain.

Three files are written for the tester by make targets, into `build/views` (the `VIEWS` folder):

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Written by
     - Contains
   * - `galley_frc_scan.txt`
     - `make scan-def`
     - `scripts/scan_def.tcl`
     - every chain's ports, then its flip-flops and lockup latches in shift order with their clock domains
   * - `galley_frc_scan_summary.rst`
     - `make scan-def`
     - `scripts/scan_def.tcl`
     - the chain table below
   * - `galley_frc_bist.svf`
     - `make bist-svf`
     - `scripts/bist_svf.py`
     - the TAP sequence that starts memory BIST and checks its results

`make scan-def` traces each chain in the final database from `scan_in[n]` through buffers to `scan_out[n]`,
takes each element's clock domain from the clock port that its clock pin traces back to, and fails unless the
result agrees element by element with the scan stage's report (`reports/scan_chains.txt`). The database and
report are taken from `BUILD` as they stand, so run `make final` first. `make bist-svf` reads the instruction
register's length, the instruction codes, the IDCODE value and the status register's length from the TAP's RTL.

Scan
----

Chains
~~~~~~

The chains are balanced to within 1% and ordered by placement, so a chain's flip-flops come from whichever
units stand in its strip of the die. A lockup latch (sg13g2_dllrq_1) stands at every change of clock domain
along a chain. Its enable is the launching flip-flop's clock, active low, so it is transparent while that clock
is low and holds the bit through the high phase. It adds no shift cycle. A chain's length below counts
flip-flops only, and the longest chain sets 465 shift cycles a pattern.

The table comes from the final database of run r13, and `make views` on run r17 wrote the same table. The index of a latch's position counts the chain's flip-flops from 0 at `scan_in`. The first flip-flop is the one next to
`scan_in`, and the last one, next to `scan_out`, is the first bit that the tester sees after a capture.

.. Chain table written by scripts/scan_def.tcl (make scan-def) from the final database of run r13; the same for run r17.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Length
     - Clock domains
     - Lockup latches
     - First flip-flop
     - Last flip-flop
   * - 0
     - `scan_in[0]`
     - `scan_out[0]`
     - 464
     - core_clk
     - none
     - `u_fb2.b_rdata[0]$_DFF_P_`
     - `u_fb2.b_rdata[9]$_DFF_P_`
   * - 1
     - `scan_in[1]`
     - `scan_out[1]`
     - 464
     - core_clk
     - none
     - `u_fb2_collar.address[2]$_DFFE_PN0P_`
     - `u_fb2_collar.check_address_1[7]$_DFF_PN0_`
   * - 2
     - `scan_in[2]`
     - `scan_out[2]`
     - 464
     - core_clk
     - none
     - `u_fb2_collar.expect_1$_DFF_PN0_`
     - `u_fb2.b_rdata[19]$_DFF_P_`
   * - 3
     - `scan_in[3]`
     - `scan_out[3]`
     - 465
     - core_clk
     - none
     - `u_decision.u_chain.age[779]$_DFFE_PN0P_`
     - `u_decision.u_chain.age[458]$_DFFE_PN0P_`
   * - 4
     - `scan_in[4]`
     - `scan_out[4]`
     - 464
     - core_clk
     - none
     - `u_decision.u_chain.age[904]$_DFFE_PN0P_`
     - `u_decision.u_chain.age[896]$_DFFE_PN0P_`
   * - 5
     - `scan_in[5]`
     - `scan_out[5]`
     - 464
     - core_clk
     - none
     - `u_decision.u_chain.age[463]$_DFFE_PN0P_`
     - `u_decision.u_chain.allocated[316]$_DFFE_PN0P_`
   * - 6
     - `scan_in[6]`
     - `scan_out[6]`
     - 465
     - core_clk
     - none
     - `u_decision.u_chain.age[384]$_DFFE_PN0P_`
     - `u_fb3.b_rdata[0]$_DFF_P_`
   * - 7
     - `scan_in[7]`
     - `scan_out[7]`
     - 464
     - core_clk, ring_clk
     - scan_lockup_0 after flip-flop 458
     - `u_fb3.b_rdata[5]$_DFF_P_`
     - `u_ring.wdata_low[5]$_DFF_P_`
   * - 8
     - `scan_in[8]`
     - `scan_out[8]`
     - 464
     - ring_clk, core_clk, ring_clk
     - scan_lockup_1 after flip-flop 3, scan_lockup_2 after flip-flop 451
     - `u_ring.wdata_high[0]$_DFF_P_`
     - `u_ring.wdata_low[2]$_DFF_P_`
   * - 9
     - `scan_in[9]`
     - `scan_out[9]`
     - 465
     - ring_clk, core_clk
     - scan_lockup_3 after flip-flop 10
     - `u_ring.wdata_low[13]$_DFF_P_`
     - `u_slots.g_slot[9].stored_be[0]$_SDFF_PP0_`
   * - 10
     - `scan_in[10]`
     - `scan_out[10]`
     - 464
     - ring_clk, core_clk, ring_clk
     - scan_lockup_4 after flip-flop 7, scan_lockup_5 after flip-flop 455
     - `u_ring.address[15]$_DFF_P_`
     - `u_ring.address[8]$_DFF_P_`
   * - 11
     - `scan_in[11]`
     - `scan_out[11]`
     - 464
     - ring_clk, core_clk, ring_clk, core_clk, ring_clk
     - scan_lockup_6 after flip-flop 1, scan_lockup_7 after flip-flop 273, scan_lockup_8 after flip-flop 297, scan_lockup_9 after flip-flop 461
     - `u_ring.response_rdata[26]$_SDFF_PN0_`
     - `u_ring.u_ring_reset.stage[1]$_DFF_PN0_`
   * - 12
     - `scan_in[12]`
     - `scan_out[12]`
     - 465
     - ring_clk, core_clk, ring_clk, core_clk
     - scan_lockup_10 after flip-flop 9, scan_lockup_11 after flip-flop 288, scan_lockup_12 after flip-flop 329
     - `u_ring.ring_out_data[5]$_DFF_P_`
     - `u_slots.g_slot[1].stored_be[5]$_SDFF_PP0_`
   * - 13
     - `scan_in[13]`
     - `scan_out[13]`
     - 464
     - ring_clk, core_clk
     - scan_lockup_13 after flip-flop 0
     - `u_ring.u_bridge.u_acknowledge_sync.q$_DFF_PN1_`
     - `u_ct1.a_rdata[9]$_DFF_P_`
   * - 14
     - `scan_in[14]`
     - `scan_out[14]`
     - 464
     - core_clk
     - none
     - `u_ct1_collar.op_write$_DFF_PN0_`
     - `u_ct1.a_rdata[16]$_DFF_P_`
   * - 15
     - `scan_in[15]`
     - `scan_out[15]`
     - 465
     - core_clk
     - none
     - `u_ct1.a_rdata[18]$_DFF_P_`
     - `u_steering.fab_tag[5]$_DFF_P_`

In all, 7,429 flip-flops are on the chains with 14 lockup latches. The 155 flip-flops of the TAP are not
scanned. `galley_frc_scan.txt` lists the chains in this form, one element a line from `scan_in` to
`scan_out` (the index counts flip-flops, and a latch has `-`)::

   chain 7
   scan_in scan_in[7]
   scan_out scan_out[7]
   length 464
   flop 0 core_clk u_fb3.b_rdata\[5\]$_DFF_P_
   ...
   flop 458 core_clk u_ring.u_bridge.reg_wdata\[12\]$_DFF_P_
   latch - core_clk scan_lockup_0
   flop 459 ring_clk u_ring.wdata_high\[1\]$_DFF_P_
   ...
   end

Shift and capture
~~~~~~~~~~~~~~~~~

`test_mode` must be 1 for the whole scan test. It bypasses the reset synchronizers, so that `core_rst_n` and
`ring_rst_n` reach the flip-flops' asynchronous resets directly. Hold both resets high (released) while you
shift and capture, because a low reset clears every flip-flop on the chains that has one. The clock gates
(sg13g2_slgcp_1) take their test enable from `scan_en`, so every gated clock runs while `scan_en` is 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - `test_mode`
     - 1
     - 1
   * - `scan_en`
     - 1
     - 0
   * - `core_rst_n`, `ring_rst_n`
     - 1
     - 1
   * - `core_clk`, `ring_clk`
     - one tester clock on both, 20 MHz (50 ns)
     - the same clock, one or more pulses at 20 MHz (50 ns)
   * - `tck`
     - stopped at 0
     - stopped at 0
   * - `trst_n`, `tms`
     - 0 and 1, so that the TAP stays in Test-Logic-Reset
     - as in shift

In test mode `core_clk` and `ring_clk` must come from the same tester clock with the same edges, because the
shift and capture constraints time the two clocks together. `tck` is asynchronous to them in every mode. The
scan-shift simulation of run r06 held `trst_n` at 1 with `tck` stopped, which also leaves the TAP where it is.
Capture is not at speed. It runs at the shift frequency, so the tester gives no launch and capture pair at 120
MHz.

The capture constraints hold only `test_mode` and leave `scan_en` free, so each change of `scan_en` is timed at
the 50 ns tester period to every scan flip-flop and clock gate. You can change `scan_en` in the same window as
`scan_in` (5 ns to 20 ns after the rising edge of `core_clk`) with the clocks running, and no dead period is
needed before the next edge. In the sign-off timing of the final layout (run r17's database with these
constraints) the paths from `scan_en` to the 7,429 scan flip-flops and 163 clock gates have at least 23.1 ns of
setup slack at the slow corner and 5.1 ns of hold slack at the fast corner. `make scan-enable` reports, for
capture mode on the final database, the SCE pins that `scan_en` reaches, any of them without a timed path, and
the worst setup and hold slack at the slow and fast corners. Keep `tck` stopped at 0 while `scan_en` changes,
because the TAP's clock gate takes its test enable from `scan_en` and is not timed against the tester clock.

Port timing
~~~~~~~~~~~

The shift and capture constraints give `core_clk`, `ring_clk` and `tck` a period of 50 ns. The windows below are
the tester's, relative to the clock edge named, and are taken from the timing sign-off's port budgets and the
mode constraints. The sign-off measures them from the mean arrival of each clock at the block's registers, so
the edge is the one seen inside the block after the clock tree.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Reference
     - Tester must
   * - `scan_in[15:0]`, `scan_en`, `test_mode`
     - shift, capture
     - rising edge of `core_clk`
     - change the input between 5 ns and 20 ns after the edge (10% and 40% of the period)
   * - `scan_out[15:0]`
     - shift, capture
     - rising edge of `core_clk`
     - strobe the output 30 ns after the edge (20 ns, or 40% of the period, ahead of the next one)
   * - `tms`, `tdi`
     - every mode
     - falling edge of `tck`
     - change the input at most 10 ns after the falling edge
   * - `tdo`, `tdo_en`
     - every mode
     - falling edge of `tck`
     - sample on the rising edge, with the output valid 15 ns before it
   * - `rx_*`
     - shift, capture
     - rising edge of `core_clk`
     - change the input between 0 and 3.7 ns after the edge
   * - `fab_credit`
     - shift, capture
     - rising edge of `core_clk`
     - change the input between 0 and 5.4 ns after the edge
   * - `st_*`
     - shift, capture
     - rising edge of `core_clk`
     - strobe the output 3.3 ns before the next edge
   * - `fab_*` outputs
     - shift, capture
     - rising edge of `core_clk`
     - strobe the output 5.4 ns before the next edge
   * - `ring_in_*`
     - shift, capture
     - rising edge of `ring_clk`
     - change the input between 0 and 16 ns after the edge
   * - `ring_out_*`
     - shift, capture
     - rising edge of `ring_clk`
     - strobe the output 16 ns before the next edge

Every output also has a minimum output delay of 0, so the tester may expect an output to hold its old value up to
the clock edge. In run r17 shift and capture meet setup and hold at every corner (sign-off: setup +0.129 ns,
hold +0.061 ns over all modes), and the port windows are met. In run r09 hold missed by 0.10 ns at the fast
corner on two endpoints inside the block.

Memory BIST
-----------

TAP and instructions
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. `trst_n` resets it directly,
and `tms` must be high while `trst_n` is released. `tdo` and `tdo_en` change on the falling edge of `tck`, and
`tdo_en` is high only in Shift-IR and Shift-DR. Data registers shift least significant bit first. The TAP has no
boundary-scan register, so every code not listed below, SAMPLE/PRELOAD and EXTEST included, selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Bits
   * - IDCODE
     - 0b0001, selected by the TAP reset
     - identification, 0x10F3C001
     - 32
   * - MBIST_CTRL
     - 0b1000
     - BIST start and progress
     - 2
   * - MBIST_STATUS
     - 0b1001
     - BIST results
     - 122
   * - BYPASS
     - 0b1111 and every other code
     - bypass, captures 0
     - 1

Registers
~~~~~~~~~

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - Bit
     - Captured
     - Shifted in, taken at Update-DR
   * - 0
     - running
     - 1 starts a run, 0 does nothing
   * - 1
     - done
     - ignored

After a start, done reads 0, and running can read 0 for a few `tck` cycles until the core has taken the start.
A start while a run is going on, or while the core is in reset, is ignored. MBIST_STATUS captures all zero while
done is low. Once done is high, it captures bit 0 done (1) and bit 1 all passed, then ten bits for each macro: the
failed bit, and the first failing address with its least significant bit next to the failed bit. The address of
a macro that passed reads 0. A path-table macro has 256 words, so its address bit 8 reads 0.

.. list-table:: MBIST_STATUS, one row per macro
   :header-rows: 1

   * - Macro
     - Name
     - Holds
     - Words x bits
     - Group
     - Failed bit
     - First failing address bits
   * - 0
     - PT0
     - path table way 0
     - 256 x 64
     - 1
     - 2
     - 11:3
   * - 1
     - PT1
     - path table way 1
     - 256 x 64
     - 2
     - 12
     - 21:13
   * - 2
     - DT0
     - device table bank 0
     - 512 x 32
     - 1
     - 22
     - 31:23
   * - 3
     - DT1
     - device table bank 1
     - 512 x 32
     - 1
     - 32
     - 41:33
   * - 4
     - DT2
     - device table bank 2
     - 512 x 32
     - 2
     - 42
     - 51:43
   * - 5
     - DT3
     - device table bank 3
     - 512 x 32
     - 2
     - 52
     - 61:53
   * - 6
     - CT0
     - chain table bits 63:32
     - 512 x 32
     - 1
     - 62
     - 71:63
   * - 7
     - CT1
     - chain table bits 31:0
     - 512 x 32
     - 2
     - 72
     - 81:73
   * - 8
     - FB0
     - frame buffer words 0 to 511, bits 63:32
     - 512 x 32
     - 1
     - 82
     - 91:83
   * - 9
     - FB1
     - frame buffer words 0 to 511, bits 31:0
     - 512 x 32
     - 1
     - 92
     - 101:93
   * - 10
     - FB2
     - frame buffer words 512 to 1,023, bits 63:32
     - 512 x 32
     - 2
     - 102
     - 111:103
   * - 11
     - FB3
     - frame buffer words 512 to 1,023, bits 31:0
     - 512 x 32
     - 2
     - 112
     - 121:113

TAP sequence
~~~~~~~~~~~~

Before the sequence, `core_clk` must run at 120 MHz with `test_mode` and `scan_en` at 0, and `core_rst_n` must
have been released for at least 520 `core_clk` cycles, so that the table sweep after the reset has ended
(`fab_ready` is then high). A run starts only at a frame boundary and discards the frame buffer, so stop
traffic first. `ring_rst_n` and the ring play no part. `tck` runs at 20 MHz or slower.

The sequence resets the TAP, checks IDCODE, starts the run, waits, checks that done is set and running is
clear, and reads MBIST_STATUS, comparing every one of its 122 bits with the values of a run in which every macro
passed. This is `galley_frc_bist.svf` as `make bist-svf` writes it from the RTL of the TAP. The block's TAP is
alone on the chain in this file, so set HIR, TIR, HDR and TDR for the other TAPs of the chip's chain. ::

   FREQUENCY 2.0E+07 HZ;
   HIR 0;
   TIR 0;
   HDR 0;
   TDR 0;
   ENDIR IDLE;
   ENDDR IDLE;

   ! Reset the TAP, tms high while trst_n is released
   TRST ON;
   STATE RESET;
   TRST OFF;
   STATE RESET;
   STATE IDLE;

   ! Read IDCODE, selected by the reset
   SDR 32 TDI (00000000) TDO (10F3C001) MASK (FFFFFFFF);

   ! Start a run with a 1 in MBIST_CTRL bit 0. The instruction register captures 0b0001.
   SIR 4 TDI (8) TDO (1) MASK (F);
   SDR 2 TDI (1);

   ! Wait for March C- on both groups of macros
   RUNTEST IDLE 2000 TCK 1.0E-04 SEC ENDSTATE IDLE;

   ! Check done (bit 1) set and running (bit 0) clear, shifting 0 into bit 0 so that no run starts
   SDR 2 TDI (0) TDO (2) MASK (3);

   ! Read MBIST_STATUS: bit 0 done, bit 1 all passed, then failed and first failing address for each macro
   SIR 4 TDI (9) TDO (1) MASK (F);
   SDR 122 TDI (0000000000000000000000000000000)
     TDO (0000000000000000000000000000003)
     MASK (3FFFFFFFFFFFFFFFFFFFFFFFFFFFFFF);

The whole sequence is 2,209 `tck` cycles, 110.5 us at 20 MHz. The start takes effect at the Update-DR of the
2-bit scan. Note that the check of MBIST_CTRL must shift 0 into bit 0, because a 1 there starts a new run at
its Update-DR.

Run time
~~~~~~~~

The controller runs March C- (10 operations a word) on the macros in two groups of six, first macros 0, 2, 3, 6,
8 and 9, then 1, 4, 5, 7, 10 and 11. A group takes as long as its 512-word macros, about 5,120 cycles, so a run
takes about 10,300 `core_clk` cycles, 85.8 us at 120 MHz and 1,717 `tck` cycles at 20 MHz. The sequence waits
2,000 `tck` cycles and at least 100 us, which leaves about 16% on that at any `tck` up to 20 MHz. The BIST
results are ready well within the 50,000 `core_clk` cycles of the specification.

In the simulations below, `fab_ready` fell about 13 `core_clk` cycles after the start's Update-DR and rose
again 10,772 cycles later. That span holds the drain, the March and the 512-cycle table sweep after it, so the March
took about 10,250 cycles. The sequence read MBIST_CTRL about 12,040 `core_clk` cycles after the start.

Reading a failure
~~~~~~~~~~~~~~~~~

A failing macro shows in the last scan as a TDO mismatch. Bit 1 (all passed) reads 0, and for each failing
macro m its failed bit 2 + 10m reads 1 and bits 11 + 10m to 3 + 10m give the first address at which its read
data did not match. Every other macro reads 0 in all ten of its bits. For example, with bit 63 of PT1's
address 0x0A2 stuck at 1, the status read as 0x145001: done (bit 0), PT1 failed (bit 12), and address 0x0A2 in
bits 21 to 13. The results stay until the next start. If the done check fails instead (done 0), the run had not
ended, and MBIST_STATUS reads all zero.

Simulation of the sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

`make bist-netlist` converts `galley_frc_bist.svf` into one vector a `tck` cycle (`scripts/bist_svf.py vectors`)
and replays it on a gate-level netlist (`scripts/bist_netlist.sh`, `tb/bist_netlist_tb.v`). The bench drives
only `trst_n`, `core_rst_n`, `ring_rst_n` and the TAP, holds every other input at 0, and compares `tdo` with the
SVF's expected values wherever the mask is set. Every flip-flop and latch starts unknown, and an unknown `tdo`
bit where a value is expected fails the run. With `--cases` the target first shows that each fault planted in a
memory model (tests/cases/bist_netlist_faults.txt) mismatches the SVF and is reported as that macro and address,
and that each bad case fails (tests/cases/bist_svf_*.sed on the SVF, tests/cases/bist_netlist_*.sed on the
netlist).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Start values
     - Result
     - Simulation time
   * - final netlist, run r06
     - unknown
     - FAIL: IDCODE and the instruction capture match, the run starts (`fab_ready` falls), but MBIST_CTRL and
       all 122 status bits read unknown
     - 26 s
   * - final netlist, run r06
     - random, seed 1 (not four-state)
     - PASS, all 12 macros, 0 mismatches, both planted faults reported
     - 27 s, faults 24 s and 25 s
   * - synthesized netlist of the RTL after r06, which resets the collars' March registers
     - unknown
     - PASS, all 12 macros, 0 mismatches, both planted faults reported, every bad case caught
     - 13 s, faults 16 s and 17 s
   * - final netlist, run r09
     - unknown
     - PASS, all 12 macros, the SVF replayed in 2,208 `tck` and 13,254 `core_clk` cycles
     - 22 s
   * - final netlist, run r13
     - unknown
     - PASS, all 12 macros, the SVF replayed in 2,208 `tck` and 13,254 `core_clk` cycles
     - 23 s
   * - final netlist, run r17
     - unknown
     - PASS, all 12 macros, the SVF replayed in 2,208 `tck` and 13,254 `core_clk` cycles
     - 24 s

In every run that passed, the replay took 2,208 `tck` and 13,254 `core_clk` cycles. The collars of run r06 have
no reset on their March address registers, and from unknown start values MBIST_CTRL never reads done. The random start values hide that, and they would hide any other register that never loses an unknown,
so that row only shows that the sequence itself is right. The synthesized netlist has no scan chains, which the
BIST simulation does not need. The final netlist of run r09, with the collar resets, passes from unknown start
values.

What is not covered
-------------------

No ATPG tool is installed, so no scan patterns have been generated and no stuck-at or transition fault coverage
is reported. The scan-shift simulation (`make scan-shift`) only shows that every chain shifts at its reported
length. Capture has not been simulated, and capture at speed is not supported. The macros are not on the
chains, and the logic around them is reached by scan only through the registers at their pins. Memory BIST
applies March C- at 120 MHz and detects the faults that March C- detects, with no retention test. The TAP has no
boundary-scan register.
