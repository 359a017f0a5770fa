GALLEY-FRC test
===============

`galley_frc` is tested through two separate paths. Its 7,429 scanned flip-flops stand on 16 mux-D scan chains
that the tester shifts and captures at 20 MHz with `test_mode` held at 1. Its 12 SRAM macros are tested by
memory BIST at the functional 120 MHz, which you start and read only through the IEEE 1149.1 TAP. The TAP's own
flip-flops are on no chain, and a TAP test that follows the scan patterns tests them.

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
flip-flops only, and the longest chain sets 475 shift cycles a pattern.

The table comes from the final database of run r24. The index of a latch's position counts the chain's flip-flops from 0 at `scan_in`. The first flip-flop is the one next to
`scan_in`, and the last one, next to `scan_out`, is the first bit that the tester sees after a capture.

.. Chain table written by scripts/scan_def.tcl (make scan-def) from the final database of run r24.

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
     - 474
     - core_clk
     - none
     - `u_fb2.b_rdata[0]$_DFF_P_`
     - `u_fb2.b_rdata[7]$_DFF_P_`
   * - 1
     - `scan_in[1]`
     - `scan_out[1]`
     - 475
     - core_clk
     - none
     - `u_fb2.b_rdata[12]$_DFF_P_`
     - `u_fb2.bist_settled$_DFF_PN0_`
   * - 2
     - `scan_in[2]`
     - `scan_out[2]`
     - 475
     - core_clk
     - none
     - `u_fb2_collar.check_address_2[1]$_DFF_PN0_`
     - `u_fb2.b_rdata[17]$_DFF_P_`
   * - 3
     - `scan_in[3]`
     - `scan_out[3]`
     - 475
     - core_clk
     - none
     - `u_decision.u_chain.age[71]$_DFFE_PN0P_`
     - `u_fb2.b_rdata[27]$_DFF_P_`
   * - 4
     - `scan_in[4]`
     - `scan_out[4]`
     - 475
     - core_clk
     - none
     - `u_decision.u_chain.age[72]$_DFFE_PN0P_`
     - `u_decision.u_chain.age[193]$_DFFE_PN0P_`
   * - 5
     - `scan_in[5]`
     - `scan_out[5]`
     - 475
     - core_clk
     - none
     - `u_decision.u_chain.age[140]$_DFFE_PN0P_`
     - `u_decision.u_chain.age[201]$_DFFE_PN0P_`
   * - 6
     - `scan_in[6]`
     - `scan_out[6]`
     - 475
     - core_clk
     - none
     - `u_fb3.b_rdata[1]$_DFF_P_`
     - `u_fb3.b_rdata[7]$_DFF_P_`
   * - 7
     - `scan_in[7]`
     - `scan_out[7]`
     - 475
     - core_clk
     - none
     - `u_intake.write_row[2]$_DFF_P_`
     - `u_fb3_collar.op_write$_DFF_PN0_`
   * - 8
     - `scan_in[8]`
     - `scan_out[8]`
     - 475
     - ring_clk, core_clk, ring_clk
     - scan_lockup_0 after flip-flop 6, scan_lockup_1 after flip-flop 461
     - `u_ring.wdata_high[5]$_DFF_P_`
     - `u_ring.wdata_low[2]$_DFF_P_`
   * - 9
     - `scan_in[9]`
     - `scan_out[9]`
     - 475
     - ring_clk, core_clk, ring_clk
     - scan_lockup_2 after flip-flop 11, scan_lockup_3 after flip-flop 469
     - `u_ring.wdata_low[11]$_DFF_P_`
     - `u_ring.wdata_low[10]$_DFF_P_`
   * - 10
     - `scan_in[10]`
     - `scan_out[10]`
     - 475
     - ring_clk, core_clk, ring_clk, core_clk, ring_clk
     - scan_lockup_4 after flip-flop 1, scan_lockup_5 after flip-flop 160, scan_lockup_6 after flip-flop 170, scan_lockup_7 after flip-flop 472
     - `u_ring.address[11]$_DFF_P_`
     - `u_ring.response_rdata[13]$_SDFF_PN0_`
   * - 11
     - `scan_in[11]`
     - `scan_out[11]`
     - 475
     - ring_clk, core_clk, ring_clk, core_clk
     - scan_lockup_8 after flip-flop 1, scan_lockup_9 after flip-flop 287, scan_lockup_10 after flip-flop 305
     - `u_ring.u_ring_reset.stage[0]$_DFF_PN0_`
     - `u_slots.g_slot[2].stored_be[7]$_SDFF_PP0_`
   * - 12
     - `scan_in[12]`
     - `scan_out[12]`
     - 475
     - ring_clk, core_clk, ring_clk
     - scan_lockup_11 after flip-flop 2, scan_lockup_12 after flip-flop 427
     - `u_ring.ring_out_data[0]$_DFF_P_`
     - `u_ring.ring_out_data[5]$_DFF_P_`
   * - 13
     - `scan_in[13]`
     - `scan_out[13]`
     - 475
     - ring_clk, core_clk, ring_clk, core_clk
     - scan_lockup_13 after flip-flop 2, scan_lockup_14 after flip-flop 160, scan_lockup_15 after flip-flop 164
     - `u_ring.ring_out_data[15]$_DFF_P_`
     - `u_ct1.a_rdata[2]$_DFF_P_`
   * - 14
     - `scan_in[14]`
     - `scan_out[14]`
     - 475
     - core_clk
     - none
     - `u_ct1.a_rdata[15]$_DFF_P_`
     - `u_ct1.a_rdata[13]$_DFF_P_`
   * - 15
     - `scan_in[15]`
     - `scan_out[15]`
     - 475
     - core_clk
     - none
     - `u_ct1.a_rdata[30]$_DFF_P_`
     - `u_steering.fab_data[1]$_DFF_P_`

In all, 7,599 flip-flops are on the chains with 16 lockup latches. The 155 flip-flops of the TAP are not
scanned. `galley_frc_scan.txt` lists the chains in this form, one element a line from `scan_in` to
`scan_out` (the index counts flip-flops, and a latch has `-`)::

   chain 8
   scan_in scan_in[8]
   scan_out scan_out[8]
   length 475
   flop 0 ring_clk u_ring.wdata_high\[5\]$_DFF_P_
   ...
   flop 6 ring_clk u_ring.wdata_low\[7\]$_DFF_P_
   latch - ring_clk scan_lockup_0
   flop 7 core_clk u_decision.u_registers.reg_rdata\[2\]$_DFFE_PN0P_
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
needed before the next edge. On the final database of run r24, `make scan-enable` gives the paths from
`scan_en` to the 7,599 scan flip-flops and 163 clock gates at least 22.5 ns of setup slack at the slow corner
and 5.1 ns of hold slack at the fast corner, and sign-off timing passes capture mode. `make scan-enable` reports, for
capture mode on the final database, the SCE pins that `scan_en` reaches, any of them without a timed path, and
the worst setup and hold slack at the slow and fast corners. Keep `tck` stopped at 0 while `scan_en` changes,
because the TAP's clock gate takes its test enable from `scan_en` and is not timed against the tester clock.

Macro observation
~~~~~~~~~~~~~~~~~

Scan cannot see through a macro, so the wrappers fold each macro's input pins onto scan flip-flops. Without the
fold, the logic that only drives macro pins is untestable (8,660 pin faults in the macro shadow of run r23's
clock-tree netlist, from `make atpg`). The fold is exclusive-or, so any single changed pin changes exactly one
folded bit.

The pins are taken at the macro in this order, first bit first, and the last bit named is bit 0:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Pin vector
     - Folded onto
   * - `sram_1p_256x64`
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_EN
       (151 bits), with A_BM and A_BIST_BM folded apart
     - read data register `rdata`, 64 bits, while `test_mode` is 1
   * - `sram_2p_512x32`
     - A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
       A_BIST_BM, then the same 12 fields of port B, then A_BIST_EN (305 bits)
     - observation register `observe_q`, 17 bits, in every mode

Each field enters with its highest bit first, as in a Verilog concatenation. B_BIST_EN is the same net as
A_BIST_EN and enters once. Each register takes the fold of the pin values at a rising edge of `core_clk` on that
edge. With `test_mode` 0, `rdata` takes A_DOUT, as in functional operation.

In `sram_2p_512x32`, bit i of the pin vector goes to bit (i mod 17) of `observe_q`. The port and BIST fields
stand 76 and 152 bits apart, which are not multiples of 17, so a signal that drives a pin of both ports (the
collar's BIST address and data) lands on two different bits and does not cancel. A width of 19 would divide
both distances.

In `sram_1p_256x64`, bit i of the pin vector goes to bit (i mod 64) of the fold, and A_BM[k] and A_BIST_BM[(k +
29) mod 64] go to bit ((k + 7) mod 64). The masks are folded apart from the pin vector, so that the data and mask
pins of one bit do not cancel where one signal drives both.

The two-port macros keep no read-data bypass. A multiplexer in front of their read data register (sg13g2_mux2_1,
0.2 to 0.35 ns at the slow corner in the kit's Liberty) would take more than the 0.235 ns of slack that the path
keeps in run r24, out of the 0.78 ns of wire budget in the GALLEY-FRC plan (section Memories). So the read data
register's inputs behind a two-port macro stay in the macro shadow. Hold repair puts buffers and delay cells between the
synthesized taps and the pins. After hold repair, the global routing stage moves each tap that has such cells
in front of its pin to the pin's own net (`flow/lib/observe_taps.tcl`): 352 of the 1,005 taps, behind 729 cells,
in run r24. Cells that the repair rounds on the routed database add later are not moved.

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
the clock edge. In run r24 shift and capture meet setup and hold at every corner (sign-off: setup +0.256 ns,
hold +0.055 ns over all modes), and the port windows are met. In run r09 hold missed by 0.10 ns at the fast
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

The whole sequence is 2,209 `tck` cycles, 110.5 us at 20 MHz. The start takes effect on the falling edge of `tck` in the
Update-DR of the 2-bit scan. Note that the check of MBIST_CTRL must shift 0 into bit 0, because a 1 there starts a new run at
its Update-DR.

Run time
~~~~~~~~

The controller runs March C- (10 operations a word) on the macros in two groups of six, first macros 0, 2, 3, 6,
8 and 9, then 1, 4, 5, 7, 10 and 11. A group takes as long as its 512-word macros, about 5,120 cycles, so a run
takes about 10,300 `core_clk` cycles, 85.8 us at 120 MHz and 1,717 `tck` cycles at 20 MHz. The sequence waits
2,000 `tck` cycles and at least 100 us, which leaves about 16% on that at any `tck` up to 20 MHz. The BIST
results are ready well within the 50,000 `core_clk` cycles of the specification.

`fab_ready` falls about 7 `core_clk` cycles after the falling edge of `tck` in the start's Update-DR (bench,
`+test=tap_reset`, which also stops `tck` there). In the simulations below it rose again 10,772 cycles later. That span holds the drain, the March and the 512-cycle table sweep after it, so the March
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
   * - final netlist, run r24, with the macro fold
     - unknown
     - PASS, all 12 macros, the SVF replayed in 2,208 `tck` and 13,254 `core_clk` cycles, both planted faults
       reported
     - 24 s

In every run that passed, the replay took 2,208 `tck` and 13,254 `core_clk` cycles. The collars of run r06 have
no reset on their March address registers, and from unknown start values MBIST_CTRL never reads done. The random start values hide that, and they would hide any other register that never loses an unknown,
so that row only shows that the sequence itself is right. The synthesized netlist has no scan chains, which the
BIST simulation does not need. The final netlist of run r09, with the collar resets, passes from unknown start
values.

Stuck-at patterns
-----------------

Fault model
~~~~~~~~~~~

The patterns target single stuck-at-0 and stuck-at-1 faults on every pin of every standard cell of the final
netlist, uncollapsed: 344,524 pin faults on 52,899 logic cells, flip-flops, latches, clock gates and ties
included (runs r24 and r26). Structural equivalence collapsing (buffers and inverters, the controlling value of AND and
OR gates, nets with one load) merges them into 223,191 collapsed faults, which are given for comparison only. The
161,589 fillers, taps, antenna diodes and decaps have no logic pins and carry no faults. Following "Diagnostic-Driven
Automatic Test Pattern Generation with Pin-Fix Fault Injection" (Section III.A), every figure below counts the
uncollapsed pin faults, and the patterns are checked by faults injected at pins (see Validation).

The ATPG model is one capture cycle of full scan. Every chain flip-flop's Q is a pseudo input (the loaded
value) and its captured value a pseudo output. `test_mode` is 1, `core_rst_n` and `ring_rst_n` are 1, `trst_n` is
0 and `tms` is 1 (the TAP is held in Test-Logic-Reset), `tck` is 0 and `scan_en` is 0. One capture pulse is
given on `core_clk` and `ring_clk` together. Each flip-flop's clock is traced from its port through buffers,
inverters and clock gates, and it captures only when every gate on its path is enabled. No chain flip-flop is
clocked on the falling edge, and every chain flip-flop's reset is held released in capture. The lockup latches
are transparent while their enable is low and take part only in the shift. The 12 macros are black boxes, so
their outputs are unknown (X) to the tester and their inputs are not observed, except through the fold of
their pins (see Macro observation). The 155 flip-flops of the TAP
are not on a chain: 33 are held in reset and 122 (`u_tap.data_shift`) have no reset and hold unknown values.
The TAP's cells are graded by the TAP test instead, on a sequential model of their own (see TAP test).

`scripts/atpg/liberty_gates.py` generates the cell-to-gate conversion from the Liberty functions of the kit's
typical view at run time. `scripts/atpg/netlist_model.py` builds the model from the final netlist and the chain
report, with one gate on every cell pin, so that each pin fault is one fault of the model.

Generation
~~~~~~~~~~

The ATPG is quaigh 0.0.5 from crates.io (`quaigh atpg`: random patterns, then a SAT check of each remaining
fault). `make atpg` installs it into the build folder with cargo. Release 0.0.6 does not build here, because
its SAT solver crate fetches its sources from GitHub at build time. On the whole model of 220,000 gates,
quaigh's SAT step took about 0.1 s a fault, so the model is split into 39 parts, each holding the whole input
cone of its outputs, and quaigh runs on each part with seed 1. The parts' patterns are merged, compacted and
graded by the project's own fault simulator (`scripts/atpg/fault_sim.cpp`: three-valued, 64 patterns a word,
no fault dropping). On every part the simulator reproduces the detected count that quaigh prints, and every
known expected response agrees with `quaigh simulate` on the whole model.

quaigh's own proofs of undetectability are not sound on this model. Of 3,757 faults that its parts left
undetected with no structural reason in runs r24 and r26, `quaigh equiv --sat-only` on each fault's output cone found
2,391 testable, and its patterns (packed into 484) are added before the final compaction. A fault is therefore
called redundant only where the equivalence check proves it so, and tied, unused and blocked faults also need a
structural proof.

Compaction
~~~~~~~~~~

quaigh fills every bit of its patterns. Laid over one another and topped up for the detections that the overlay
loses, the parts' patterns give the uncompacted set, 8,944 patterns on release 1.2's netlist. `make atpg`
compacts it in `scripts/atpg/fault_sim.cpp` as follows:

#. The simulator grades every pattern without fault dropping and keeps, one at a time, the pattern that detects
   most of the faults not yet covered. This greedy cover was the whole compaction of release 1.2.
#. Each kept pattern keeps the faults that the cover took from it. For each such fault the simulator picks, of
   the outputs where the pattern detects it, the one with the fewest known inputs in its fan-in cone. It asks,
   in the good machine, for the value that activates the fault and for the values on the side inputs of the
   gates that carry the fault effect to that output, and traces each value back to the inputs, through one
   controlling input where a gate has one. The inputs reached are the pattern's care bits.
#. Each pattern is simulated with its care bits alone and every other input at X. A fault that it no longer
   detects adds the whole input cone of its output to the care bits. That is exact, because the output depends
   on nothing outside its cone.
#. The patterns are merged greedily, the largest care sets first, each into the first merged pattern whose care
   bits it does not contradict. The remaining known inputs are filled from a splitmix64 generator seeded with
   `ATPG_SEED` and the round, and the unknown inputs (macro outputs, unreset TAP state) are written as 0.
#. The cover and the merge run again on the merged patterns, `ATPG_MERGE_ROUNDS` times in all (3 by default),
   and a last cover gives the compacted set.

The restore step then adds back, for any fault that the uncompacted set detects and the compacted set misses,
the uncompacted pattern that detected it first. The loss check (`scripts/atpg/check_loss.py`) compares the grade
of the final patterns with that of the uncompacted set, both three-valued with every unknown input at X and
without fault dropping, as the grade step makes them. It names every lost fault and fails if there is one. The
same netlist, chain report and seed give byte-identical pattern files.

On r26's database the compaction takes the 5,066 patterns of the greedy cover to 1,764:

.. list-table::
   :header-rows: 1

   * - Step
     - Patterns
     - Care bits a pattern, of 7,693 known inputs
     - Time
   * - uncompacted set
     - 8,944
     -
     -
   * - greedy cover
     - 5,066
     - 2.28% before the merge
     - 145 s, with the grade of the uncompacted set and the first merge
   * - merge, round 1
     - 1,994
     - 5.66%
     -
   * - cover and merge, round 2
     - 1,973, merged into 1,830
     - 5.90%
     - 46 s
   * - cover and merge, round 3
     - 1,818, merged into 1,769
     - 6.08%
     - 37 s
   * - last cover
     - 1,764
     -
     - 30 s
   * - restore
     - 1,764, no fault lost
     -
     - 2.5 s

In round 1, 256,564 of the 259,900 kept faults are detected by their traced care bits alone, and 3,336 take
their whole cone. With whole cones for every fault (`fault_sim --care cone`), round 1 gives 2,532 patterns
instead of 1,994. Reverse-order fault simulation with fault dropping kept 2,529 of those 2,532, where the cover
kept 2,446, so the cover is used for the dropping. The merge stops where many patterns need different values on
the same inputs. Of the 1,994 merged patterns of round 1, 892 have fewer than 100 care bits (685 of them took no
other pattern), and every one of the 892 sets `u_decision.u_chain.commit_exchange`, whose 512 values each select
other logic.

Rounds 2 and 3, the last cover and the restore add about 115 s to `make atpg`, and the grade and `quaigh simulate`
of the smaller set take 29 s and 25 s where release 1.2's took 100 s and 89 s. The whole `make atpg` took 863 s
with `ATPG_JOBS=4` on r26's database (1,056 s with 5 jobs in run r26).

TAP test
~~~~~~~~

The scan patterns hold the TAP in Test-Logic-Reset, so its cells are tested by a TAP test of six blocks that
follows the last scan pattern in the pattern file. Each block loads the chains and then runs about 1,030 TAP
cycles with `scan_en` at 0 and the core clocks stopped, so the chain flip-flops hold the controller side of the
TAP (the BIST done flag, run flag, start acknowledge, pass flag and the 120 result bits) at the loaded values.
Every block runs the same program with its own `tdi` bits:

#. a reset by `trst_n`, then IDCODE shifted out with a pause in the middle of the scan;
#. MBIST_STATUS, captured and shifted through twice, with a pause;
#. MBIST_CTRL: a start, read-backs with random data, and a capture without a shift;
#. every other instruction code, each with a 5-bit data scan;
#. IDCODE selected again, then Test-Logic-Reset entered from Shift-DR with five `tms` ones;
#. a reset by `trst_n` in the middle of a MBIST_STATUS shift, and one with a start pending;
#. a walk of 48 random `tms` cycles, and back to Run-Test/Idle.

The blocks take all 32 moves of the TAP controller. The loads differ in the control bits and the results:

.. list-table::
   :header-rows: 1

   * - Block
     - Results and the rest of the load
     - Done
     - Acknowledge
   * - 1
     - random
     - 1
     - 0
   * - 2
     - the complement of block 1
     - 1
     - 0
   * - 3
     - random
     - 0
     - 0
   * - 4
     - random
     - 1
     - 1
   * - 5
     - the complement of block 4
     - 1
     - 0
   * - 6
     - random
     - 0
     - 1

`scripts/atpg/tap_test.py` generates the blocks and grades them. It builds a sequential model of the cells that
the capture model marks as the TAP's (the fan-in of the flip-flops off the chains and of the outputs they
reach), from the same Liberty functions, with the chain flip-flops that feed it as loaded inputs. Each TAP pin
fault is a machine of its own, one bit of a wide word beside the good machine, and all of them are simulated
together in three-valued logic, with the clock gate's latch and the flip-flops' asynchronous resets modelled.
The unreset data register starts at X. `tdo` and `tdo_en` are compared after every falling edge of `tck`, and a
fault is detected (class DT) where a known good value meets the opposite known value. The generator checks that
the good machine shifts the IDCODE 0x10F3C001 out in every block, and it fails on a `trst_n` reset with `tms`
low.

A flip-flop of the data register whose clock stops keeps its power-up value, which three-valued simulation
leaves at X. A fault that is seen only as X at `tdo` is therefore simulated again, split on the power-up value of
one unreset flip-flop that its machine never clocks (the one nearest `tdo`), and on the value of the clock
gate's latch where that latch never opens. It is detected only if every part of the split is detected, so the
detection holds for any power-up state. This proves the faults that stop the data register's clock (its CLK pins,
the buffers of `tck` and of the gated clock in front of them, and the clock gate's pins).

On release 1.2's netlist (run r26) the TAP test detects 4,777 of the 5,136 pin faults in these cells, 621 of
them through the split, and the grade takes 214 s. Of the rest, 244 are tied by tie cells, 99 stay untestable and
16 are detected by the chain test.

Fault classes
~~~~~~~~~~~~~

The table comes from `make atpg` on the final netlist of release 1.2 (run r26 on r25's database, 1,056 s on 5
cores). Each fault falls in the first class that holds for it, in the order DC, DS, DT, UT for the TAP's cells,
AT, UT, UU, UB, UR, AM.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Causes
   * - DS, detected by a scan pattern
     - 233,133
     - three-valued fault simulation with the macro outputs and the unreset TAP state at X
   * - DC, detected by the chain test
     - 84,928
     - faults that stop or corrupt the shift, by structural rules: the scan path from `scan_in` through each
       Q and SCD to `scan_out` (36,096), the clock paths of chain flip-flops (26,330), the value that holds a
       chain flip-flop's reset (11,829), the value that takes SCE low in shift (10,457), clock gate SCE stuck at
       0 (168), lockup latches (48)
   * - DT, detected by the TAP test
     - 4,692
     - three-valued sequential simulation of the TAP test at `tdo` and `tdo_en`, with the unreset state at X
       (4,071), and on every power-up value of a stopped flip-flop (621)
   * - UT, undetectable, tied
     - 14,897
     - resets and `test_mode` held by the tester (8,094, mostly RESET_B stuck at 1 behind `core_rst_n`), and
       tie cells and the pins they hold (6,803, of them 244 on the TAP data register's tied resets)
   * - UU, undetectable, unused
     - 0
     - every cell output reaches a scan cell, an output or a macro input (spare gates will be counted here, see
       Spare cells)
   * - UB, undetectable, blocked
     - 301
     - the single-port wrappers' read data multiplexers, whose macro side `test_mode` holds off (297), and
       mux2 A0 pins held off by a constant select in `u_ring` and `u_decision.u_chain` (4)
   * - UR, undetectable, redundant
     - 1,366
     - proved by `quaigh equiv`, mostly nand2, nand3 and xnor2 pins in `u_decision.u_chain` (1,116)
   * - AM, ATPG-untestable, macro shadow
     - 5,108
     - tie cells on constant macro pins (1,962), buffers and delay cells between a pin and no moved tap
       (2,042), the two-port read data registers' inputs (960), and the single-port multiplexers' A_DOUT
       inputs (144)
   * - AT, ATPG-untestable, TAP
     - 99
     - faults in the TAP's 947 cells that the TAP test does not detect: 30 RESET_B pins stuck at 1, whose
       reset the synchronous return to IDCODE in Test-Logic-Reset or a re-sampled constant hides, and 69
       others, mostly in the pass flag's reduction of the 12 fail bits
   * - not detected (aborted or undecided)
     - 0
     -

Spare cells
~~~~~~~~~~~

The layout carries 792 spare cells and 352 tie cells in 88 clusters for metal-only changes (run r28). The ATPG finds them by their names, which
are fixed:

.. list-table::
   :header-rows: 1

   * - Cells
     - Instance name
     - Cell
     - Connections
   * - gates
     - `spare_c<NN>_<kind>`, optionally followed by `_<k>`
     - sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1
       and sg13g2_xor2_1 for the kinds inv, buf, nand2, nor2, a21oi, o21ai, mux2 and xor2
     - inputs on spare tie cells, output left open (no net)
   * - flip-flops
     - `spare_c<NN>_sdff...`
     - sg13g2_sdfrbpq_1
     - CLK on `core_clk`, RESET_B on a tie-high, D on a tie-low, SCE on `scan_en`, SCD and Q on a scan chain, so
       that the chain report lists them
   * - tie cells
     - `spare_c<NN>_tie...`
     - sg13g2_tielo, sg13g2_tiehi
     - the net feeds spare inputs only

`scripts/atpg/netlist_model.py` fails on a spare cell that is not the cell its name gives. The spare cells'
faults fall in the ordinary classes, with causes of their own in the report. A spare gate's input at the value
of its tie cell, and its output at the value that the tie cells give it, are UT. Every other fault of a spare
gate whose output has no load is UU, and so is the opposite value on a tie cell that feeds only such gates. A
spare flip-flop is classed like every chain flip-flop, so D stuck at 0 and RESET_B stuck at 1 are UT and its
other faults are detected by a scan pattern or the chain test. A spare gate that a change has put to use is
classed like any other cell. Because UT and UU leave the denominator, the spare gates and tie cells lower the
fault coverage and leave the test coverage as it is.

The coverage report gives the spare cells a line of their own. On the small case of `make atpg-ci`, with 11
spare gates, 4 spare tie cells and one spare flip-flop, it reads::

   Spare cells: 16 (11 gates, 0 of them in use, 4 tie cells, 1 flip-flop), 84 pin faults: DS 3, DC 9, UT 38, UU 34

On r26's database, which has no spare cells, it reads `Spare cells: none`.

Coverage
~~~~~~~~

Fault coverage is the detected faults (DS, DC and DT) over all pin faults. Test coverage leaves the undetectable
faults (UT, UU, UB and UR) out of the denominator and keeps the ATPG-untestable ones in it. The figures are
those of release 1.2 (run r26). `make atpg` with the compaction on r26's database gives the same classes,
coverage, TAP test and defect level, and the pattern figures marked as after compaction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - fault coverage, 322,753 of 344,524
     - 93.68%
   * - test coverage, 322,753 of 327,960
     - 98.41%, against the specification's target of 98%
   * - scan patterns
     - 5,066 and the chain test in release 1.2, 1,764 and the chain test after compaction
   * - TAP test
     - 6 blocks, 6,199 TAP cycles
   * - faults detected by at least 1, 3 and 5 scan patterns (fault simulation without dropping)
     - 259,900, 233,841 and 220,911 in release 1.2, 259,900, 222,636 and 207,557 after compaction
   * - faults detected by at least 1, 3 and 5 of the TAP test's blocks
     - 4,692, 3,795 and 3,541
   * - defect level, Williams-Brown, with an assumed yield of 90%
     - 6,636 ppm

The report compares the three pattern sets, each graded three-valued without fault dropping. The test time
counts the chain test and the TAP test as in Test time. On r26's database:

.. list-table::
   :header-rows: 1

   * - Set
     - Patterns
     - Test cycles
     - Test time at 20 MHz
     - Faults detected by at least 1, 3 and 5 patterns
   * - uncompacted
     - 8,944
     - 4,266,869
     - 213.3 ms
     - 259,900, 242,991 and 231,050
   * - greedy cover, as in release 1.2
     - 5,066
     - 2,420,941
     - 121.0 ms
     - 259,900, 233,841 and 220,911
   * - compacted
     - 1,764
     - 849,189
     - 42.5 ms
     - 259,900, 222,636 and 207,557

The greedy cover that the current scripts keep is byte for byte release 1.2's pattern set. The compaction cuts
the test time by 65% and loses no detection, but fewer faults are detected five times or more.

The test coverage meets the target by 0.41 points (about 1,340 faults). It rose in three steps:

.. list-table::
   :header-rows: 1

   * - Netlist and patterns
     - Test coverage
     - What changed
   * - release 1.1 (run r17)
     - 95.30%
     - first patterns, 9,704 faults in the macro shadow
   * - run r24
     - 96.91%
     - the fold of the macro pins (Macro observation), shadow down to 5,108
   * - release 1.2 (run r26 on r25's database)
     - 98.41%
     - the TAP test, and the tied TAP pins counted as tied
   * - release 1.3 (`make atpg` on run r30's database)
     - 98.39%
     - compacted patterns (1,752), and 6,160 pin faults of the spare cells, of which 5,108 are tied or unused
   * - release 1.4 (`make atpg` on run r32's database)
     - 98.35%
     - the ring bridge's ready synchronizer and a new placement, 1,706 compacted patterns, 346,746 pin faults
   * - release 1.5 (`make atpg` on run r34's database)
     - 98.38%
     - antenna diodes at the macro pins and a new placement, 1,687 compacted patterns, 346,578 pin faults

What still counts against it:

.. list-table::
   :header-rows: 1

   * - Cause
     - Faults
     - Points
     - What would close it
   * - TAP faults that the TAP test misses
     - 99
     - 0.03
     - more TAP blocks (the pass flag with one failing macro); the RESET_B faults need a reset that no clock
       edge follows
   * - tie cells on constant macro pins (unused DIN and BM of the read ports, A_DLY, B_DLY)
     - 1,962
     - 0.6
     - none by scan: a tie's opposite value is seen only inside the macro
   * - buffers and delay cells between a pin and no moved tap, most added by the repair rounds
     - 2,042
     - 0.6
     - moving the taps again after the last repair round
   * - the two-port read data registers' inputs
     - 960
     - 0.3
     - a read-data bypass, which needs the macro clocked earlier to leave room for the multiplexer (+0.235 ns
       of slack in r24)


The defect level uses DL = 1 - Y^(1 - T) from "Defect Level Prediction and the DO-RE-ME Test Method" (Equation 1),
with T the fault coverage. That article shows the relation to be optimistic near full coverage, and the
multiple-detection profile is given for that reason: 220,911 faults (64% of all) are detected by five or more
patterns of release 1.2, and 207,557 (60%) by five or more of the compacted set, which the article's section
"Excitation and observation" relates to the detection of non-target defects. The yield of 90% is an assumption, not
a figure of this process.

Pattern file
~~~~~~~~~~~~

`make views` writes `galley_frc_patterns.txt` and the ATPG report into `build/views` (through `make atpg`, 863 s
with `ATPG_JOBS=4` on r26's database). The file is plain text, one record a line, with `#` starting a comment. Its
format is version 2, which adds the TAP blocks to version 1:

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - `format galley_frc-scan-patterns 2`, `design`, `netlist PATH SHA256`
     - the format, and the netlist that the patterns were made from
   * - `period_ns 50`, `clocks core_clk ring_clk`, `scan_enable scan_en`
     - the tester cycle, the clocks pulsed together in every shift cycle and once in capture, and the scan enable
   * - `constant PORT VALUE`
     - an input held in every phase
   * - `chains 16`, `chain C LENGTH SCAN_IN SCAN_OUT`
     - the chains and their lengths in flip-flops
   * - `inputs N NAMES`, `outputs M NAMES`
     - the order of the bits in `force` and `measure`
   * - `pattern K`, `pattern 0 chain_test`, `end`
     - one pattern; pattern 0 is the chain test
   * - `load C BITS`
     - the value each flip-flop of chain C holds after the load
   * - `force BITS`, `measure BITS`, `capture`
     - the inputs applied in capture, the outputs expected before the pulse (X is not compared), and the pulse
   * - `unload C BITS`
     - the value each flip-flop holds after the capture pulse (X is not compared)
   * - `tap tck tms tdi trst_n tdo tdo_en`
     - the TAP's clock, mode select, data in, reset, data out and data out enable
   * - `tap_test K`, `end`
     - TAP block K, after the last scan pattern; it holds 16 `load` records and a `force` record
   * - `cycles N`, `tms BITS`, `tdi BITS`, `trst_n BITS`
     - the block's TAP cycles and the inputs of each, character i for cycle i
   * - `tdo BITS`, `tdo_en BITS`
     - the outputs expected after the falling edge of `tck` in each cycle (X is not compared)

Character i of a load or unload string belongs to the chain element with index i in the chain table, counting
flip-flops from 0 at `scan_in`. The last character is the first bit that `scan_out` shows. Every load and
unload takes 475 shift cycles, and a chain of 474 flip-flops takes one pad bit first. Apply a pattern as
follows:

#. Set `scan_en` to 1 and shift 475 cycles, unloading the previous pattern while you load this one.
#. Set `scan_en` to 0, apply `force`, and compare the outputs with `measure`.
#. Pulse `core_clk` and `ring_clk` once, together.
#. Set `scan_en` to 1 and shift out while the next pattern shifts in, comparing with `unload`.

The chain test loads 0011 repeated, gives no capture pulse, and expects the same bits back.

Apply a TAP block as follows:

#. Load its chains as for a scan pattern, with the constants held (`trst_n` 0, `tck` 0, `tms` 1). The first
   block's load unloads the last scan pattern. A TAP block has no capture and no unload.
#. Set `scan_en` to 0, keep the core clocks at 0 and apply `force`. `tck`, `tms`, `trst_n` and `tdi` now follow
   the block.
#. In each cycle, apply `tms`, `tdi` and `trst_n` with `tck` low, raise `tck`, lower it, and compare `tdo` and
   `tdo_en`.

Test time
~~~~~~~~~

With the unload overlapping the next load, a pattern costs 475 shift cycles and one capture cycle, and the last
unload 475 more. The 5,067 patterns of run r26, the chain test included, take 5,068 x 475 + 5,067 = 2,412,367
cycles of 50 ns. The first TAP block's load takes the place of that last unload, and the other five loads and
the 6,199 TAP cycles add 8,574 cycles, one `tck` cycle a tester cycle. In all that is 2,420,941 cycles, or
121.0 ms a part at 20 MHz.

The compacted set of `make atpg` on r26's database has 1,765 patterns with the chain test. They take 1,766 x 475
+ 1,765 = 840,615 cycles, and with the same 8,574 cycles of the TAP test 849,189 cycles, or 42.5 ms a part.

Validation
~~~~~~~~~~

`make pattern-sim` applies the pattern file to the final netlist through `scan_in` and `scan_out`, with the
procedure above, and compares every expected bit. It runs at zero delay on cell models that
`scripts/patsim/cell_models.py` generates from the Liberty functions. The flip-flop models update with
nonblocking assignments, so the zero-delay clock tree cannot race the data. Verilator (two states) runs every
pattern twice, once with the macro outputs and the flip-flops' power-up state at 0 and once at 1 and random.
Icarus (four states) runs the chain test and a random sample, with the macro outputs at X, and fails on an
unknown at any compared bit. Verilator runs the TAP blocks after the patterns in both of its runs, and Icarus
runs all of them in one run of their own. In a TAP cycle the bench applies the inputs at the start of the
period, raises `tck` at a quarter and lowers it at four fifths, so that the inputs change 10 ns after the
falling edge, and compares `tdo` and `tdo_en` at nine tenths.

`make fault-injection` draws a random sample (seed 1) of faults that the ATPG calls detected and of faults that it
calls undetectable or untestable, and then 50 faults that the TAP test detects. It injects each at its pin (the
pin's own wire inside the cell model, or the net for an output pin). A scan-detected fault runs the chain test
and its first detecting pattern, a TAP-detected fault the chain loads and TAP cycles of all six blocks, and any
other fault every pattern and every TAP block. `make scan-patterns` runs `make atpg`, `make pattern-sim` and
`make fault-injection` in turn on the final database.

The ATPG and Icarus hold the macro outputs and the unreset power-up state at X, which Verilator cannot represent.
Verilator therefore runs the fault-free netlist and every injected fault in several fills, and a fault counts as
detected only if it fails a compare in every fill. This is the rule of the TAP test's split on power-up values.

.. list-table::
   :header-rows: 1

   * - Fill
     - Macro outputs
     - Power-up state of flip-flops and latches
   * - 0
     - 0
     - 0
   * - 1
     - 1
     - 1
   * - r1
     - random, drawn again at every rising edge of the macro's clock pins
     - random, Verilator seed 2

`PATSIM_RANDOM_FILLS` sets the number of random fills (r1, r2 and so on, with seeds 2, 3 and so on). The
fault-free netlist must pass every compare in every fill, because a mismatch in one fill shows that an expected
value depends on a macro output or power-up value that the tester does not control. Each fault is then judged by
its class:

.. list-table::
   :header-rows: 1

   * - Class
     - Fails a compare in every fill
     - In some fills only
     - In no fill
   * - DS, DC, DT
     - pass
     - fail, the detection depends on the macro outputs or power-up state
     - fail
   * - AM, AT
     - fail, the ATPG's class is wrong
     - pass, reported as fill-dependent
     - pass
   * - UT, UU, UB, UR
     - fail, the class is wrong
     - fail
     - pass

The classes UT, UU, UB and UR are proved for every value of the macro outputs and power-up state, so a failing
compare in any fill contradicts them. AM and AT only say that the ATPG could not detect the fault with those values
at X, so a fault that some fills detect and others do not is what these classes allow. Icarus repeats every
detected fault in four states, and every other fault that some fill detects, for the report only.

To inject chosen faults instead of a sample, give their ids from the fault list, for example
`make fault-injection PATSIM_FAULT_IDS=43476`. The report `faults/fault_injection.txt` lists each fault with a
column for each fill (D for a failing compare).

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - every compacted pattern and TAP block in Verilator in two fills, 600 patterns and the TAP blocks in Icarus
     - `make pattern-sim` on release 1.5's netlist and patterns (run r34)
     - PASS: 1,688 patterns (the chain test included) and 6 TAP blocks, 12,695,616 bits and 12,392 TAP bits a
       Verilator run (63 s and 60 s), 4,512,768 bits and 12,392 TAP bits in Icarus, 0 mismatches, 0 unknown
   * - loss check, the compacted set against the uncompacted one
     - `make atpg` on r34's database
     - PASS: all 256,230 faults that the 8,744 uncompacted patterns detect are detected by the 1,687 compacted ones
   * - faults injected at pins in three fills, release 1.5
     - not run on r34's database
     - not run
   * - every compacted pattern and TAP block in Verilator in two fills, 600 patterns and the TAP blocks in Icarus
     - `make pattern-sim` on release 1.4's netlist and patterns (run r32)
     - PASS: 1,707 patterns and 6 TAP blocks, 12,838,515 bits and 12,392 TAP bits a Verilator run (57 s and 69 s),
       4,512,768 bits and 12,392 TAP bits in Icarus, 0 mismatches, 0 unknown
   * - loss check, the compacted set against the uncompacted one
     - `make atpg` on r32's database
     - PASS: all 256,242 faults that the 8,873 uncompacted patterns detect are detected by the 1,706 compacted ones
   * - faults injected at pins in three fills, release 1.4
     - not run on r32's database
     - not run
   * - faults injected at pins in three fills, full size
     - `make fault-injection` on release 1.3's netlist and patterns (run r30, `PATSIM_JOBS=11`)
     - FAIL, 3 faults not judged: of 258 drawn (73 DS, 27 DC, 50 DT, 65 UT, 9 UU, 5 UB, 5 UR, 19 AM, 5 AT), all 150
       detected ones fail a compare in fills 0, 1 and r1, and none of the others fails, so there is no
       disagreement. 3 stuck-at-1 faults on spare gate outputs that drive no net cannot be injected. 12 DC and DT
       faults fail in Icarus only on unknown bits. 2,529 s on 11 cores
   * - every compacted pattern and TAP block in Verilator in two fills, 600 patterns and the TAP blocks in Icarus
     - `make pattern-sim` on release 1.3's netlist and patterns (run r30)
     - PASS: 1,753 patterns and 6 TAP blocks, 13,180,975 bits and 12,386 TAP bits a Verilator run (50 s and 48 s),
       4,511,568 bits and 12,386 TAP bits in Icarus, 0 mismatches, 0 unknown
   * - loss check, the compacted set against the uncompacted one
     - `make atpg` on r30's database
     - PASS: all 259,069 faults that the 9,755 uncompacted patterns detect are detected by the 1,752 compacted ones
   * - faults injected at pins in three fills, the fault that failed in one fill
     - `make fault-injection PATSIM_FAULT_IDS=43476` on release 1.2's netlist and patterns (run on r26's database)
     - PASS: AM fault `_45770_/A` stuck at 0 fails a compare in fills 0 and r1 (pattern 1, `u_pt0.rdata[6]`) and
       not in fill 1, so it is fill-dependent. Icarus shows it as 1 unknown bit. The fault-free netlist passes
       every pattern and TAP block in all three fills. 462 s on 4 cores
   * - faults injected at pins in three fills, sample of the r26 injection
     - `make fault-injection` with 36 named faults of r26's sample on release 1.2's netlist and patterns (run on
       r26's database)
     - PASS: 8 DS, 12 DC and 8 DT faults fail a compare in every fill, among them the 9 DC and 6 DT faults
       (stopped clocks, the 6 DT through the split on power-up values) that fail in Icarus only on unknown bits.
       Of 8 AM faults, `_45770_/A` stuck at 0 is fill-dependent and 7 fail in no fill. 108 Verilator runs (1,030 s
       in fill 0, 1,197 s in fill 1, 1,011 s in fill r1) and 29 Icarus runs (1,364 s); 1,707 s on 4 cores
   * - faults injected at pins in three fills, the other undetectable and untestable faults of r26's sample
     - `make fault-injection` with 31 named faults on release 1.2's netlist and patterns (run on r26's database)
     - PASS: none of 5 UB, 6 UR, 15 AM and 5 AT faults fails a compare in any fill. 93 Verilator runs of every
       pattern and TAP block (5,158 s in fill 0, 5,185 s in fill 1, 5,016 s in fill r1); 4,196 s on 4 cores
   * - loss check, the compacted set against the uncompacted one
     - `make atpg` on r26's database
     - PASS: all 259,900 faults that the 8,944 uncompacted patterns detect are detected by the 1,764 compacted
       ones, and the restore step added no pattern
   * - every compacted pattern and TAP block in Verilator, macro outputs and power-up state at 0, then at 1 and
       random, then the chain test, 39 random patterns and the TAP blocks in Icarus in four parallel runs
     - `scripts/patsim/pattern_sim.py` with `--icarus-patterns 40 --jobs 4` on the patterns of `make atpg` on
       r26's database
     - PASS: 1,765 patterns and 6 TAP blocks, 13,115,883 scan bits and 12,392 TAP bits a Verilator run (49 s and
       48 s), 297,408 scan bits and 12,392 TAP bits in Icarus, 0 mismatches, 0 unknown; 475 s in all
   * - every pattern and TAP block in Verilator, macro outputs and power-up state at 0, then at 1 and random
     - `make pattern-sim` on release 1.2's netlist and patterns (run r26, `make scan-patterns`)
     - PASS twice: 5,067 patterns and 6 TAP blocks, 37,653,045 scan bits and 12,392 TAP bits a run, 0 mismatches,
       180 s and 194 s
   * - chain test, 599 random patterns and the 6 TAP blocks in Icarus, macro outputs at X, in ten parallel runs
     - the same
     - PASS: 4,458,768 scan bits and 12,392 TAP bits, 0 mismatches, 0 unknown at a compared bit, 1,592 to
       1,913 s a run; the whole target took 2,417 s on 10 cores
   * - faults injected at pins, full size
     - `make fault-injection` on release 1.2's netlist and patterns (run r26)
     - FAIL, one disagreement: 257 faults (73 DS, 27 DC, 50 DT, 68 UT, 5 UB, 6 UR, 23 AM, 5 AT). All 150
       detected ones fail a compare. AM fault `_45770_/A` stuck at 0 fails a compare in Verilator and only as an
       unknown in Icarus. Like r24's `_45237_/A`, it is the `test_mode` side of a single-port read data
       multiplexer (`u_pt0`, bit 6), so the fault passes A_DOUT to the register, and Verilator holds the macro
       outputs at 0. 9 DC faults and 6 DT faults (stopped clocks of the TAP data register, detected through the
       split on power-up values) fail in Icarus only on unknown bits. 3,216 s on 10 cores; `make scan-patterns`
       took 6,689 s in all
   * - every pattern in Verilator, macro outputs and power-up state at 0, then at 1 and random
     - `make pattern-sim` on r24's netlist and patterns (`make scan-patterns`)
     - PASS twice: 5,067 patterns, 37,653,045 bits a run, 0 mismatches, 134 s and 141 s
   * - chain test and 599 random patterns in Icarus, macro outputs at X, in six parallel runs
     - the same
     - PASS: 4,458,768 bits, 0 mismatches, 0 unknown at a compared bit, 1,833 to 2,123 s a run (23 cycles a
       second); the whole target took 2,501 s on 6 cores
   * - every pattern in Verilator, twice, and 120 patterns in Icarus
     - `make pattern-sim` on r17's netlist and patterns (release 1.1)
     - PASS: 35,786,557 bits a Verilator run and 856,256 in Icarus, 0 mismatches, 0 unknown
   * - faults injected at pins in three fills, small cases
     - `make patsim-ci`
     - 202 faults (63 DS, 37 DC, 97 UT, 5 UR) on the header_parser case and 250 (27 DS, 73 DC, 50 DT, 83 UT, 17
       AT) on the TAP case: every detected one fails a compare in every fill, no other one fails in any fill.
       The whole target took 114 s and 139 s in two runs on 4 cores, and 105 s before the fills
   * - faults injected at pins, full size
     - `make fault-injection` on r24's netlist and patterns (`make scan-patterns`)
     - FAIL, one disagreement: 203 faults (73 DS, 27 DC, 55 UT, 5 UB, 5 UR, 19 AM, 19 AT). All 100 detected
       ones fail a compare. AM fault `_45237_/A` stuck at 0 fails a compare in Verilator and only as an unknown
       in Icarus. That pin is the `test_mode` side of a single-port read data multiplexer (`u_pt1`, bit 50), so
       the fault passes A_DOUT to the register, and Verilator holds the macro outputs at 0 where the ATPG and
       Icarus have X. The class AM allows a detection with known macro outputs, but the check counts it as a
       disagreement. 9 of the DC faults (stopped clocks, SCE stuck at 0) fail in Icarus only on unknown bits.
       3,728 s on 6 cores.
   * - faults injected at pins, full size, release 1.1
     - `make fault-injection` on r17's netlist and patterns, 307 faults
     - PASS: 207 faults (72 DS, 28 DC, 47 UT, 4 UB, 5 UR, 34 AM, 17 AT), every detected one fails a compare and
       no other one does. 8 of the DC faults (a stopped clock, SCE stuck at 0) fail in Icarus only on unknown
       bits. 3,905 s on 6 cores. The sample was drawn from the fault list before the 8,002 faults seen only at
       macro inputs moved from UU to AM, and 28 of the 34 AM faults are among them.

Each check is first shown failing on a bad input: a pattern file with one expected bit flipped, one expected
`tdo` bit flipped, a fault that the patterns miss and one that the TAP blocks miss listed as detected, a fault
that the chain test detects listed as AM, a short
unload, a pattern file for another netlist and an open constant (tests/cases/patsim_*), for the ATPG a cell
without a Liberty function, a wrong detected count, a broken chain, a wrong clock domain, a wrong response, an
unknown flip-flop, a compacted set without its first pattern (for the loss check) and a spare inverter given
another cell (tests/cases/atpg_*), and for the TAP test an IDCODE that the RTL does not hold and a done flag
taken from a flip-flop off the chains. After the loss check has failed on the set without its first pattern, the
restore step adds back a pattern for each lost fault and the check passes again. `make test` runs the converter,
quaigh, the fault simulator with the compaction and the loss check, the TAP test, the pattern simulation and the
injection check on small cases that it builds, one from `rtl/header_parser.sv` (440 cells, 176 scan flip-flops
on two chains), the same netlist with 11 spare gates, 4 spare tie cells and a spare flip-flop (the ATPG only),
and one from the TAP with 124 scan flip-flops in front of its controller side (tests/cases/tap_case.sv), in
about four minutes.

What is not covered
-------------------

The patterns are stuck-at only. Capture runs at the 20 MHz shift frequency, so there are no at-speed transition
or path-delay patterns. The chain test's faults (class DC) are credited by structural rules and not by fault
simulation through the shift; the injection check samples them. The 168 clock gate SCE faults among them assume
that the gate's enable falls at some time during the chain test. RESET_B stuck at 1 behind the reset ports
counts as tied, because the tester holds the resets released, and no pattern pulses a reset. The macros are not
on the chains. Their input pins are observed through the fold, but the tie cells on constant pins, the buffers
in front of pins that no moved tap reaches and the two-port read data registers' inputs stay in the shadow
(class AM). The TAP test grades only what `tdo` and `tdo_en` show, not the start request that the core
receives, and 621 of its detections rest on the split on power-up values (see TAP test). Memory BIST applies
March C- at 120 MHz and detects the faults that March C- detects, with no retention test. The TAP has no
boundary-scan register.

On the full design the compacted patterns have not been through `make fault-injection`, and Icarus ran 40 of them,
not the 600 of `make pattern-sim`. On the small cases `make patsim-ci` runs both on the compacted sets. The
compaction keeps every detection but not the number of detections, so fewer faults are seen five times or more than
with release 1.2's patterns. No netlist with spare cells has been through the ATPG other than the small case of
`make atpg-ci`.

The fault injection's fills are three choices of the values that four states leave unknown, not a proof over all
of them, so a fault that fails in every fill can still escape on silicon with other macro outputs or power-up
values.
