GALLEY-FRC plan
===============

GALLEY-FRC classifies the Fibre Channel frames of one 8GFC FICON port and steers each accepted frame to the
processor that owns its logical path. The ASIC carries four copies, one per port. The block is one flat level,
`galley_frc`, in IHP SG13G2 at 120 MHz, with 12 SRAM macros, scan and memory BIST through a TAP. What is seen at
its ports and registers is specified in the interface document (GALLEY-FRC interface). This page is the design
behind it: pipeline, memories, clocks and modes, floorplan, power and test, with the sizes and margins that
follow from them.

Pipeline
--------

A FICON command frame is at least four words, so the block must make one decision every four cycles, back to
back on the same device. Cycle 0 is the cycle in which word 3 is on the `rx_` pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - header parser
     - word 3 registered at the west edge
   * - 1
     - header parser
     - fields extracted, path-table set index registered
   * - 2, 3
     - path lookup
     - both ways read, read data registered at the macros
   * - 4
     - path lookup
     - tag compare and way select; logical path, processor, path group and device index registered
   * - 5, 6, 7
     - device-state engine
     - device-table address registered, read, read data registered at the macro
   * - 8
     - device-state engine
     - bypass and decide in one cycle, new state registered, chain result merged
   * - 9
     - steering
     - fabric first word or status request registered at the east edge
   * - 10
     - steering
     - `fab_sof` on the fabric link
   * - 11
     - steering
     - `st_valid` on the west edge, after one transport register

The decision latency is therefore 10 cycles on the fabric link and 11 on the status link, against the limit of
12. The status link keeps one cycle of margin.

The device-table write-back is registered at cycle 9 and written through port B at the end of cycle 10. A read
sampled at the end of cycles 7 to 10 would see the old value, so the decide stage keeps the last four updates
and compares the incoming device index with each. The newest match wins. A read that would meet a pending write
of the same entry on the same edge is not issued, because the macro leaves that case undefined, and the bypass
supplies the state. Ring operations and exchange time-outs take a free slot at cycle 5 and pass through the same
read, bypass and decide, so every table change is serialized with the frames. The chain tracker has the same
kind of bypass over its own read-to-write distance.

An opening frame takes its exchange index at the decide stage, from a next free index that is searched ahead
and also sees indexes freed in the last three decisions. An earlier plan set the allocation bit at cycle 1 and
cleared it at cycle 9 for a refused opener. The pipeline model (`make model`) showed that this breaks the rule
that every decision sees every earlier change: a frame that names an index reserved by a later opener was
accepted, and an opener missed an index freed by a time-out or a closing IU just before its decision and was
answered busy. Allocating at the decision leaks no index, because a refused opener never holds one.

The chain entry keeps bits 10:0 of the opener's OX_ID, because the 64-bit entry has no room for all 16. A stale
frame that names a reused exchange index is therefore refused unless its OX_ID matches the new exchange's in
those 11 bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Kit macro
     - Organization
   * - path table
     - PT0, PT1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - two ways of 256 sets, 512 logical paths
   * - device table
     - DT0 to DT3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - four banks by device index bits 10:9, 2,048 images of 32 bits
   * - chain table
     - CT0, CT1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 exchanges of 64 bits, two macros side by side
   * - frame buffer
     - FB0 to FB3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1,024 words of 64 bits, two banks of two macros

The macro area is 10 x 150,650 um2 plus 2 x 93,180 um2, or 1.69 mm2. At the slow corner the two-port macro's
clock-to-output is 6.62 ns at a 0.19 ns clock slew. From the 8.333 ns period take the 5% derate on the
access (0.33 ns), 0.25 ns of uncertainty, the scan flip-flop's 0.30 ns setup and the derate on the unshared
clock tree, and about 0.78 ns is left for the wire to the capture register. The wrappers therefore hold the
capture registers at the pins, and no macro is clocked later than its capture registers. The single-port macro
leaves 2.3 ns. Hold at the macro inputs is about 1 ns at the slow corner, so about 1,000 input pins need a delay
cell next to the pin edge, which the size and area budgets include.

`EXCHANGES` in `galley_pkg` sets the number of open exchanges (512 as planned, or 256). Above 512 the chain
table needs four macros, which `chain_tracker` does not drive. The value moves the allocation bitmap, the ages and
their encoders, about three flip-flops an exchange.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - capture
     - bist
   * - `core_clk`
     - 8.333 ns
     - 50 ns
     - 50 ns
     - 8.333 ns
   * - `ring_clk`
     - 40 ns
     - 50 ns
     - 50 ns
     - 40 ns
   * - `tck`
     - 50 ns
     - 50 ns
     - 50 ns
     - 50 ns

In func and bist the three clocks are asynchronous to each other. In shift and capture the tester drives
`core_clk` and `ring_clk` from one 20 MHz source, so the constraints time them together, while `tck` stays
asynchronous. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every clock in every mode. Shift holds
`scan_en` and `test_mode` at 1, and func and bist hold both at 0. Capture holds only `test_mode` at 1 and leaves
`scan_en` free, so that its change between shift and capture is timed at the 50 ns tester period to every scan
multiplexer and clock gate. The flow does not repair paths from `scan_en`, because it times at the 120 MHz
functional period, where `scan_en` never switches. Bist also holds the macros' BIST enables at 1. Every mode closes at the slow corner (1.08 V, 125 C) with 5%
on-chip variation, and hold closes at the fast corner (1.32 V, -40 C) too.

The domains meet only in three places, each through `sync_2ff`: the ring bridge's request, acknowledge and
ready level (the request data is held in `ring_clk` registers until the acknowledge returns), the BIST start
from the TAP, and the BIST done and running flags back to `tck` (the result vector is stable once done is seen).
The ring side's copy of the ready level also returns to `core_clk`, and after a core reset the core raises its
ready level again only once that copy reads low, so the ring side sees every low level that a core reset makes,
however short. The constraints bound each crossing with a maximum delay and no hold check.

The port budgets count from the mean `core_clk` arrival, so the repair rounds on the routed database give each
`core_clk` port register that the extracted tree clocks over 0.3 ns before that mean a delay cell on its own
clock pin (sg13g2_dlygate4sd1_1, about 0.2 ns at the slow corner). The clock report holds every port register
within 0.4 ns of the mean.

`core_rst_n` and `ring_rst_n` are released through `reset_sync`, which `test_mode` bypasses so that the tester
drives each reset directly. `trst_n` resets the TAP directly, so the TAP leaves Test-Logic-Reset on the same
`tck` edge as the chip's other TAPs.

Size
----

The block is planned at about 34,500 standard cells after scan, counted without the buffers that synthesis
inserts, without tie cells and without the 12 macros. Flat synthesis of the RTL frozen at run r06, with
`EXCHANGES` at 512 and the slow corner Liberty, gives 34,458 such cells, of which 7,584 are flip-flops and 163
are clock gates. The flow's synthesis report of runs r04 to r06 gives 34,470, the macros included, and the
sign-off `size` check counts the same netlist as 34,458. Scan stitching adds only the lockup latches and their
tie cells (15 latches in run r06), because the floorplan stage swaps each flip-flop for its scan cell in place. The first estimate was 31,000 cells with about 4,000 flip-flops, and run
r01 traces most of the difference to the chain tracker's per-exchange state. The sign-off `size` check allows
the specification's 93,000 cells.

The split by unit below comes from a second synthesis of the same RTL with the flow's script, Liberty and
`EXCHANGES`, but with hierarchy kept (read_slang with `--keep-hierarchy`, synth without `-flatten`), counted
with `stat` and summed over the modules of each unit. Optimization then stops at module boundaries, so the units add up to 37,651
cells, 9% more than the flat netlist. The flip-flops are counted in the flat netlist, in which each keeps the
instance path of its unit, while ABC's logic cells carry no such path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, hierarchy kept
     - Flip-flops, flat
   * - `chain_tracker`
     - 1
     - 19,274
     - 2,642
   * - `control_registers`
     - 1
     - 3,854
     - 731
   * - `device_engine`
     - 1
     - 2,053
     - 727
   * - `path_lookup`
     - 1
     - 1,997
     - 479
   * - `core_mode`, `table_sweep`, rest of `decision_core`
     - 1
     - 119
     - 24
   * - `steering`
     - 1
     - 2,134
     - 895
   * - `frame_slots`
     - 1
     - 1,649
     - 309
   * - `frame_intake` with `header_parser`
     - 1
     - 917
     - 322
   * - `ring_node` with `ring_bridge`
     - 1
     - 594
     - 222
   * - `sram_1p_256x64`, `sram_2p_512x32`, macros aside
     - 12
     - 928
     - 472
   * - `reset_sync` and the top level
     - 1
     - 6
     - 2
   * - `mbist_collar`
     - 12
     - 3,448
     - 592
   * - `mbist_controller`
     - 1
     - 58
     - 12
   * - `jtag_tap`
     - 1
     - 620
     - 155
   * - Total
     -
     - 37,651
     - 7,584

Memory BIST and the TAP take 4,126 of these cells and 759 flip-flops. The wrappers show the largest gap
between the two runs, 792 flip-flops with hierarchy kept and 472 flat, because flat synthesis removes the
read-data registers of each two-port macro's write port, which no unit reads.

Floorplan
---------

The die is a 1.5:1 rectangle, wider than tall, and the core fills it to 53%. The first estimate, 1.69 mm2 of
macros and about 0.63 mm2 of final cells, gave a core of about 4.4 mm2. The first full pass (run r06) ended with
978,542 um2 of cells, clock tree, hold and repair buffers and antenna diodes included, 21% more than its scan
netlist. With the macros that is 2.67 mm2, so the outline at RTL freeze is a die of 2,774.88 by 1,849.92 um and
a core of 2,754.72 by 1,825.74 um, filled to 53.1%.

The macros stand in four rows, with their pin edges facing two logic channels.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - West to east
   * - north, against the core's top edge
     - R0 (pins on the lower edge)
     - PT0, DT0, DT1
   * - centre, upper
     - MX (pins on the upper edge)
     - PT1, DT2, DT3
   * - centre, lower
     - R0
     - FB0, FB1, CT0
   * - south, against the core's bottom edge
     - MX
     - FB2, FB3, a gap for the south pins, CT1

The two centre rows stop short of the west and east edges, which leaves a west and an east spine of about 170 um
joining the two channels. The north row and both centre rows stand in three columns, each as wide as its widest
macro, so that the two 112 um channels between the columns run straight through both centre rows. The macros
block Metal1 to Metal4, so every north-south wire that does not use a spine crosses the centre rows in these
channels. In the first full pass the lower centre row was packed west instead, its western channel overlapped
the upper row's by 13 um only, and global routing took nets of a few hundred micrometres round the whole row
(run r04, setup -4.00 ns). Lined up, the same netlist reached -0.10 ns at global route (run r05).

.. list-table::
   :header-rows: 1

   * - Region
     - Logic
   * - west spine
     - receive registers, admission, header parser, status output registers
   * - north channel
     - path lookup at its west end, device-state engine among DT0 to DT3
   * - south channel
     - frame-buffer control at its west end, chain tracker and exchange state at its east end, ring node, TAP,
       BIST controller and counters near the south pin gap
   * - east spine
     - steering, frame-head prefetch, credits, fabric registers

Receive and status ports are on the west edge (124), fabric ports on the east (85), and ring, TAP, scan, core
clock and reset on the south (78). The scan ports stand in three groups at the foot of the west spine, in the
centre gap and at the foot of the east spine. A status request travels about 2.9 mm from the east spine back to
the west edge through one transport register. The 5.4 ns fabric budgets leave about 2.7 ns inside the block, so
every fabric port has a register within a few hundred micrometres of its pin and no logic between.

The device-table banks are about 1,100 um apart, so the decide path (about 4.8 ns of 8.08 ns) registers each
bank's read data next to its macro and selects late.

Each macro has a halo of 10 um without rows and a keep-out of 40 um without cells along its pin edge. The antenna
rule counts a driver or a diode only from the metal that joins the gate's wire at the layer checked, and the GDS
holds the wires and gates inside the macros too. An SRAM input adds its own wire behind the pin (a ratio of up to
82 on Metal2, against the limit of 200), and check_antennas, which reads the macros' LEF figures, can pass a net
across a macro edge that breaks the rule. Before global routing, and again after every repair that adds or moves
such a pin, the flow therefore puts an sg13g2_antennanp within 15 um of each gate that a macro output drives, and
one in the first rows beyond the keep-out, within 80 um of the pin, for each macro input whose net has no
standard-cell driver that near. A driver's output diffusion joins the net at Metal1, as a diode's does, and the
rule counts it alike. `make strict-antenna`, one of the own checks of `make signoff`, runs the kit's antenna deck,
made to count a diode only where it joins at the layer checked, on the final GDS.

Power
-----

Metal1 carries the cell rails. Metal5 straps run over the macros and join their Metal4 pins (VDD!, VDDARRAY!,
VSS!). TopMetal1 straps run north to south every 37.8 um a rail pair and TopMetal2 straps east to west every
75.6 um, each 2.2 um wide, and the Metal1 rails join TopMetal1 through via stacks. The TopMetal1 pitch is set by
the channels between the macro columns: at 75.6 um the rails of a 112 um channel reached few straps, and the
drop at its clock buffers was 1.87% at the workload's power (estimate, run r05). Supply enters at five TopMetal2
taps per rail, spread along the north and south edges, three on one edge and two on the other, alternating
between the rails. Signals use Metal1 to Metal5 only. Static IR drop must stay under 2% of 1.2 V per rail at
1.25 times the power of sustained back-to-back command frames, which is 1.6% at the workload's own power. The
drop during memory BIST is reported too, because BIST runs six macros at once.

Test
----

Every flip-flop except the TAP's own is on one of 16 scan chains (`scan_in[15:0]`, `scan_out[15:0]`), of equal
length within 1%, ordered by placement. The TAP's logic is tested by a TAP test that follows the scan patterns
(doc/test.rst, TAP test). A lockup latch (sg13g2_dllrq_1) goes wherever a chain passes from one
clock domain to another, and no chain ends on a synchronizer's first stage. Flip-flops are mux-D scan cells.
Clock gates are sg13g2_slgcp_1 with the test enable on `scan_en`. Scan connections must average at most 25 um
a flip-flop, port wiring included. The port wiring alone takes about 8 um a flip-flop even with the three port
groups, so the rest must average about 17 um, and the logic stays compact near the macros' pins.

Memory BIST runs on `core_clk` at 120 MHz. Each macro has a collar next to its pins with its own March C-
sequencer (10N operations), the compare on the registered read data, a sticky fail flag and the first failing
address. The controller runs the collars in two groups of six, so that the macros' BIST power stays near the
functional workload's. A full run takes about 10,300 `core_clk` cycles, about 1,700 `tck` cycles.

Spare cells
-----------

The layout carries spare cells for functional changes after the base layers are released, so that such a change
needs new metal and via masks only. The spares stand in clusters, and each cluster holds one spare of every kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs
   * - inverter, buffer
     - sg13g2_inv_1, sg13g2_buf_1
     - 1
   * - NAND2, NOR2, XOR2
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_xor2_1
     - 2
   * - AND-OR-invert, OR-AND-invert
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 3
   * - 2-input multiplexer
     - sg13g2_mux2_1
     - 3
   * - scan flip-flop with asynchronous reset
     - sg13g2_sdfrbpq_1
     - D, reset, clock, scan

The 17 gate inputs and the flip-flop's D input are held low by three sg13g2_tielo cells of the cluster, seven
loads at most each, under the kit's fanout limit of 8, and the reset by one sg13g2_tiehi. The gate outputs stay
open. The gates, the tie cells and the tie nets are dont_touch, so that repair, resizing and buffering leave them
alone. The flip-flop is not, because the clock tree builder stops on a dont_touch register (ODB-0370). It sits on
an ungated `core_clk` leaf, takes its scan enable from the nearest enable net with a load to spare, and scan
stitching puts it on a chain by its place like every other flip-flop. A cluster takes 170.6 um2: 141.5 of spares
and 29.0 of tie cells.

Every logic cell must lie within 200 um (Manhattan) of the centre of a cluster, so that an ECO reaches every kind
on Metal2 to Metal5 without a detour round a macro. The clusters stand on a diamond lattice of radius 180 um (rows
180 um apart, points 360 um apart, every other row shifted by 180 um), which covers the plane with no point
farther than the radius from a lattice point. A lattice point on a macro or a keep-out moves to the nearest free
row. The spare stage samples the free rows every 10 um, adds a cluster where the moved points leave a sample
uncovered, and drops a cluster whose samples are all within reach of another. The 20 um between the radius and
the rule cover the sampling and the clusters' legalization, whose cells end within 26 um of their centre. Of the
lattice offsets tried in 30 um steps, 120 um east and 90 um north of the core's corner gave the fewest clusters.

The free rows cover 2.94 mm2. A cluster's reach, a square of 180 um half-diagonal, covers 64,800 um2, so a perfect
tiling would need 46 clusters. The channels between the macros are 130 to 170 um wide, narrower than a reach, so
the lattice needs more. The lattice gives 83 sites, 7 more cover rows along the macros' edges, and 2 of the 90
turn out redundant, which leaves 88 clusters. That is 792 spare cells and 352 tie cells, 15,009 um2, or 2.2% of
the 35,480 logic cells that synthesis gives before buffering. The usual 1.5% (about 530 cells) would make 59
clusters, and no lattice offset tried covered the free rows with fewer than 88. The spares add 0.30 points of
utilization.

RTL freeze
----------

The RTL is frozen from the first full pass (run r06) on. Its bench runs, equivalence and RTL match, and the
gate-level runs on both netlists passed there, with 97.1% of lines and 94.6% of branches covered. A later change
to the RTL needs a reason from a timing or sign-off report, a review finding or a failing test, and its commit
names it. Coverage runs with every landing.

Verification
------------

The top-level testbench (`galley_frc_tb`) is written from the interface document, not from the RTL. Its
scoreboard predicts every output from a transaction-level reference model (`model/galley_model.sv`), which
keeps every order that the interface leaves free until the pins rule it out. The exchange index of an opener is
learned from RX_ID on the fabric link.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - `workload`
     - back-to-back four-word frames of one exchange on one device; prints the decision interval and latency
   * - `bist`
     - memory BIST driven only through the TAP pins, all 12 macros pass, STATUS during the run, reload after it
   * - `core_reset`, `ring_reset`, `tap_reset`
     - each reset alone in mid-traffic, and an access in the first cycle after it ends; `core_reset` also pulses
       `core_rst_n` for 4 to 50 ns at 33 times around a ring read's acknowledge, and at 22 times from 0 to 126 ns
       after the last word of AGE_PERIOD writes and reads, where every answer must be whole or status 3 and the
       register must read 0 after the sweep; `tap_reset` starts memory BIST with `tck` stopped low after its
       falling edge in Update-DR
   * - `random +seed=1`, `random +seed=2`
     - mixed traffic with credit stalls (seed 2 heavier, with a 40-word fabric buffer)
   * - `ring_tables`
     - registers, the 512-path hash case, path loads and refusals, a ring update racing a closing IU
   * - `exchanges`
     - index leak, first sequences, resources, exchange counts, reconnect tags, ageing of all 512 indexes, aborts
   * - `frames`
     - link-service and cut frames, receive gaps, admission when the slots are full
   * - `bist_entry`
     - BIST started in the middle of a 267-word frame, and credits after the run
   * - `ring_reset_packets`
     - `ring_rst_n` alone in mid-traffic, with packets starting in reset, across its release and on the first
       three edges after it

These are not checked by the bench: the counter chosen when the block is both not admitting and full, busy 0x03
for a takeover while the opening table is full, the output buses while their valid is low, `scan_out`, a failing
macro (the unit bench of the collar covers it), counter wrap, and overlapping resets. The MEN rule around BIST_EN
edges and the one-address rule of the two-port macros are assertions in the wrappers, held in every run. The
`exchanges` run starts with the counterexamples of the protocol models: a stale frame into a reused index, a
frame naming an index that a later opener takes, and an opener right after the last index is freed.

Some checks need the design's inside and are therefore kept out of the sign-off bench, which stays at the pins.
They are bound into the RTL by tb/tb_bound_checks.svh:

- the ring node takes no header while its synchronized reset is asserted
- the TAP's instruction and BIST start are updated on the falling edge of `tck` in Update-IR and Update-DR
- the ring bridge's response registers do not change between the two `ring_clk` edges before one that takes them
  through the synchronized acknowledge, and its request data hold over every `core_clk` cycle with the
  synchronized request high
- the BIST results hold over the `tck` cycle before each MBIST_STATUS capture with done seen
- a stuck bit in DT2 at address 0x137 during memory BIST, which the `core_reset` run arms for its status reads over
  a core reset. Without it, `core_reset` sees every macro pass, and cannot tell the last run's results from
  cleared ones.

`make bound-checks` builds the bench against the RTL with that file added and runs `ring_reset_packets`,
`ring_reset`, `core_reset`, `bist` and `tap_stopped_tck` (the stopped-`tck` part of `tap_reset` alone), after
showing each check fail on a copy of the RTL without its fix (tests/cases/bound_checks_*).

Two mutants of the sign-off mutant run survive the bench, and both are proved below to change no output.

The first keeps the PT0 collar's `bist_enable` high in state LEAVE. Its only reader is the PT0 wrapper, which
delays it into `bist_pin` (the macro's BIST_EN) and `bist_settled` and masks both MEN inputs of the macro while
the three differ. LEAVE follows the last read of UP_R0 and issues no operation. Counting from LEAVE, the
design has BIST_EN 1, 0, 0 and the guard up in LEAVE and FINISH, while the mutant has BIST_EN 1, 1, 0 and the
guard up in FINISH and the cycle after it. In LEAVE the macro is in BIST mode in both and no BIST access is
issued, and in FINISH the guard masks every access in both. The only difference is therefore a functional PT0 access in the
cycle after FINISH, which the mutant would drop. That cycle comes about 2,560 cycles before the first group
ends, because DT0 and DT1 in the same group have twice the words, so the core is in mode BIST. There the path
lookup issues no access: `header_valid` is low because admission stopped in the drain, which waited for an
idle intake, no pending header and an idle ring, register accesses wait while `ring_allowed` is low, so no
path command starts, and the sweep is not running. The macro's read register changes only on an access, so
the read data agree too. A core reset clears `bist_enable`, `bist_pin` and `bist_settled` in both, after which
the two are identical. `scan_en` and `test_mode` change neither this flip-flop's logic nor the guard, only the
path of the reset, which is the same in both.

The second inverts bit 3 of the sweep address at the register's output, for every reader. The readers are the
register's own increment and all-ones test, the device engine's write address (all four banks), the chain
tracker's write address (CT0 and CT1) and the path lookup's set address (bits 7:0, both ways), each used only
while `sweep_active` is high, and always with write data 0. From reset or `sweep_start` the mutant steps
through 8, 1, 10, 3, 12, 5, 14, 7, 0, 9, 2, 11, 4, 13, 6, 15, 24, 17, and on, so it visits each block of 16
addresses in the design's order, every address once within its block, and reaches 511 only on the 512th
cycle. The sweep therefore ends on the same cycle and writes every device and chain address once and every
path set once in each half, as the design does. No read is issued during a sweep, because after a core reset
or a BIST drain no frame is in the pipeline, admission is off and register accesses wait, and the first sweep
write comes at least seven cycles after the last BIST_EN change, outside the wrappers' guard. Only a core reset
interrupts a sweep, and it starts the sweep again from the beginning. The tables therefore hold the same
contents when the sweep ends, and every later access sees the same data.

A third mutant appeared with the reset of the collars' compare pipeline: `expect_2` of a collar without its
reset. `expect_2` is read only through `mismatch`, and `mismatch` only while `check_2` is high. `check_2` is high
two cycles after a cycle with `op_read` high. `op_read` is registered from a read state, and neither a read
state nor the state after it (a read state or LEAVE) is IDLE, so the gated March clock ran on both of the two
edges before, and `expect_2` then holds `data_bit` of two edges
earlier. `data_bit` is reset and is cleared again by every start. So whenever `expect_2` is read it holds the
same value in the mutant as in the design, in every mode, and the mutant changes no output.

Three findings from reading the netlist checks are now fixed and tested. The ring node took a header while
`ring_rst_n` held it in reset, which could change the held operation under a core access that the reset had
cut off. A core reset in the middle of a status read cleared the collars' results while the TAP's synchronized
done could still read high for two `tck` edges. The collars' March pipeline had no reset, so the netlist BIST
simulation needed random start-up values. `ring_reset_packets`, the status reads of `core_reset` and
`make bound-checks` cover the first two, and `make bist-netlist` now starts every flip-flop at X. The results
of the collars still start unknown after power-up, and only the capture gating on done hides them until the
first run ends. The bench at the pins cannot see the first two fixes: with fault-free macro models the last
run's results and cleared ones read the same, and the ignored header changes no port. Only the bound checks
fail on them.

The constraint check of `make ci-flow` reads the flow's SDC and each mode's SDC on the placed database. It fails
on an unconstrained endpoint, an unclocked register, a loop, a name that matches no object and an exception that
matches no path. It also fails on a port that lacks its maximum or minimum delay if the port reaches a register,
latch, macro pin or clock gate (an input) or is reached from one (an output). A clock source is exempt, and so
are the paths of a false path or a maximum or minimum delay exception that has a comment directly above it.
This catches an input whose registers stay constrained through their other paths, which the timer's
unconstrained-endpoint check does not report. `make ci-cases` shows each of these checks failing on its bad
input in tests/cases/. The scan ports are not connected before scan stitching, so their delays are not checked
there. The flow's scan additions are not checked at all, because this check finds no path for a setup false
path and reports its endpoints as unconstrained.

The protocol models (`make model`) are described in model/README.rst.

Units and their interfaces
--------------------------

The block is one flat level, `galley_frc`, with these units. Every unit but the ring node and the TAP runs on
`core_clk` and is reset by the synchronized core reset. Cycle 0 is the cycle in which a frame's word 3 is on
the `rx_` pins (for a frame that ends before word 3, its last word).

.. list-table::
   :header-rows: 1

   * - Module
     - Contains
   * - `frame_intake`
     - receive registers at the west edge, admission, cut at 267 words, frame-buffer writes, frame slots, header
       parser (`header_parser`)
   * - `steering`
     - frame-head prefetch, exchange index written into RX_ID, credits and `fab_ready`, fabric registers at the
       east edge, status requests and their transport register to the west edge
   * - `decision_core`
     - logical-path lookup (`path_lookup`), device-state engine (`device_engine`), chain tracker
       (`chain_tracker`), table sweep (`table_sweep`), registers and counters (`control_registers`), and the
       core mode (`core_mode`: sweep, run, drain, BIST)
   * - `ring_node`, `ring_bridge`
     - ring forwarding and packets on `ring_clk`, and the request and acknowledge handshake to `core_clk`
   * - `jtag_tap`
     - IEEE 1149.1 TAP on `tck`
   * - `mbist_controller`, `mbist_collar`
     - memory BIST: one controller on `core_clk`, one collar next to each macro
   * - `sram_1p_256x64`, `sram_2p_512x32`
     - macro wrappers: A_DLY and B_DLY tied to 1, read data registered at the pins, MEN held low around BIST_EN
       edges
   * - `clock_gate`, `sync_2ff`, `reset_sync`
     - sg13g2_slgcp_1 with its test enable on `scan_en`, two-flip-flop synchronizer, reset synchronizer

Memory wrappers
~~~~~~~~~~~~~~~

A wrapper takes a request bundle (`sram256_request_t` or `sram512_request_t` in `galley_pkg`: men, wen, ren,
addr, din, bm) for each port. The macro samples the bundle at the rising edge that ends cycle t, and the wrapper
gives the read data in cycle t + 2 from its own register at the pins. The unit drives the bundle from its own
registers. A write and a read of the same address on one edge are never issued. When `bist_enable` is high the
macro takes the collar's bundles instead. The wrapper delays `bist_enable` by one cycle to the macro's BIST_EN
pins and holds every MEN low in the cycle before and the cycle after each change.

.. list-table::
   :header-rows: 1

   * - Macros
     - Port A
     - Port B
   * - DT0 to DT3, CT0, CT1
     - reads
     - writes
   * - FB0 to FB3
     - writes
     - reads
   * - PT0, PT1
     - reads and writes
     -

Frame buffer words 0 to 511 are in FB0 (bits 63:32) and FB1 (bits 31:0), words 512 to 1,023 in FB2 and FB3.
The device table bank is device index bits 10:9 (DT0 to DT3). The chain entry of exchange X is at address X of
CT0 (bits 63:32) and CT1 (bits 31:0). Path-table way w is in PT(w).

Each wrapper also folds its macro's input pins onto scan flip-flops by exclusive-or, so that scan can observe the
logic that only drives the pins. The single-port wrapper's read data register takes the fold instead of A_DOUT
while `test_mode` is 1, so `test_mode` must be 0 in functional operation. The two-port wrapper folds its pins onto
a 17-bit register that nothing reads, and its read data keeps no bypass, because the read path has no room for a
multiplexer. The GALLEY-FRC test document, section Macro observation, gives the fold bit by bit.

Parser to decision core
~~~~~~~~~~~~~~~~~~~~~~~

`frame_intake` gives `header_valid` for one cycle, in cycle 2, with `header` (`header_t`): the frame slot, the
link-service and opening flags, the path-table set index (computed from the rotations in CONFIG, which
`decision_core` supplies as `hash_rotation`), and the fields of words 0 to 3. Header records can come in
consecutive cycles only for link-service frames. FICON records are at least four cycles apart.

Decision core to steering
~~~~~~~~~~~~~~~~~~~~~~~~~

`decision_core` gives `decision_valid` for one cycle, in cycle 9, with `decision` (`decision_record_t`): the
frame slot, whether the frame is forwarded, its tag, whether the exchange index is written into RX_ID, the
index, and the 48-bit status request for a frame that is not forwarded. Decisions come in header order with a
fixed latency of seven cycles. Steering registers the fabric's first word at the end of cycle 9 (`fab_sof` in
cycle 10) or the status request at the end of cycle 9 and again in its transport register at the end of cycle
10 (`st_valid` in cycle 11).

Core mode
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - `admit_enable`
     - `decision_core` to `frame_intake`
     - new frames may be admitted
   * - `fabric_enable`
     - `decision_core` to `steering`
     - low: discard every frame slot, hold `fab_ready` low and the credits at zero
   * - `intake_idle`
     - `frame_intake` to `decision_core`
     - no frame is being received and no header record is pending
   * - `count_*`
     - `frame_intake` to `decision_core`
     - one-cycle events for the admission counters (admitted, dropped full, dropped not admitting, cut)
   * - `bist_request`
     - `mbist_controller` to `decision_core`
     - level, from a start until the March is done
   * - `bist_grant`
     - `decision_core` to `mbist_controller`
     - level: the core is drained and idle; lowered after `bist_request` falls, and the sweep follows

Register access
~~~~~~~~~~~~~~~

`ring_bridge` gives `decision_core` a one-cycle `reg_valid` with `reg_write`, `reg_address` (16 bits) and
`reg_wdata` (32 bits), held until `decision_core` answers with a one-cycle `reg_done`, `reg_rdata` (32 bits)
and `reg_status` (3 bits, the ring status). Only one access is outstanding. `decision_core` may take any number
of cycles, and waits while the sweep or memory BIST runs.

Memory BIST
~~~~~~~~~~~

Each collar gets `start` from the controller and answers `done`, `fail` and `fail_address` (9 bits). It drives
its wrapper's `bist_enable` and BIST bundles, and compares the wrapper's registered read data. The controller
starts the collars of a group together and the second group when the first is done.
