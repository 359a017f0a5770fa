GALLEY-FRC integration
======================

GALLEY-FRC (`galley_frc`) goes to the ASIC's top level as a hard macro in IHP SG13G2, and the ASIC places four
copies of it, one for each 8GFC FICON port. Each copy takes its port's receive stream and sends status requests
on its west edge, talks to the adapter fabric on its east edge, and has the register ring, the TAP, scan, both
functional clocks and the resets on its south edge. Its ports and their behaviour are specified in the
interface document (GALLEY-FRC interface), and the design behind them in the plan (GALLEY-FRC plan).

The block is signed off (run r17: SIGNOFF PASS), and each figure below names its run. Run r17 is the final pass
to GDS on the frozen outline; the clock latency, port slack, power and IR drop tables come from it, and the pin
positions from run r07, which placed the frozen outline.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline
     - 2,774.88 x 1,849.92 um (5.133 mm2)
     - r07, frozen (r06: 2,739.84 x 1,826.56 um)
   * - core, from the outline's lower-left corner
     - x 10.08 to 2,764.80 um, y 11.34 to 1,837.08 um
     - r07
   * - four copies
     - 20.53 mm2
     - r07
   * - pins
     - 124 west, 85 east, 78 south, none north
     - r07

The origin is the lower-left corner of the outline. The block's routing tracks start at its origin, at a
pitch of 0.48 um in x (Metal2, Metal4) and 0.42 um in y (Metal1, Metal3, Metal5), and each pin is centred on a
track. Place each copy so that these tracks fall on the chip's tracks.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Receive and status
     - Fabric
     - South group
     - Origin x
     - Origin y
   * - R0 (N)
     - west
     - east
     - south
     - multiple of 0.48 um
     - multiple of 0.42 um
   * - MY (FN)
     - east
     - west
     - south
     - multiple of 0.48 um
     - multiple of 0.42 um
   * - MX (FS)
     - west
     - east
     - north
     - multiple of 0.48 um
     - multiple of 0.42 um, plus 0.18 um
   * - R180 (S)
     - east
     - west
     - north
     - multiple of 0.48 um
     - multiple of 0.42 um, plus 0.18 um

The width is 5,781 x-pitches, so a mirror in x keeps the tracks on the grid. The height is not a whole
number of y-pitches (it leaves 0.24 um), so a mirror in y needs the 0.18 um shift in the table. R90 and R270 are
not allowed. The standard cells inside may only be mirrored, never rotated, and a rotated block would also turn
its pins and straps across the chip's preferred directions (Metal2, Metal4 and TopMetal1 run north to south,
Metal1, Metal3, Metal5 and TopMetal2 east to west). The mirrored orientations let you face the fabric edges of
two copies towards each other, or the south edges of two copies, which shortens the ring and JTAG hops between
them. Mirroring changes none of the views.

Pins
----

The pins are 0.3 x 0.8 um rectangles on the outline, reaching 0.8 um into the block, on Metal3 on the west and
east edges and on Metal2 on the south edge. The table gives the centres along the edge in the R0 frame (y on the
west and east edges, x on the south edge), from run r07. Within a row the pins follow in the order listed from
the low end, and bit 0 of each bus is the lowest. In r06 the pins stood elsewhere, because the west and east
groups scale with the core height and the south group follows the gap in the south macro row.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from the low end
     - From (um)
     - To (um)
   * - west
     - Metal3
     - `rx_valid`, `rx_sof`, `rx_eof`
     - 270.90
     - 287.70
   * - west
     - Metal3
     - `rx_be[0:7]`
     - 296.10
     - 353.64
   * - west
     - Metal3
     - `rx_data[0:63]`
     - 362.04
     - 883.68
   * - west
     - Metal3
     - `st_valid`
     - 967.26
     - 967.26
   * - west
     - Metal3
     - `st_data[0:47]`
     - 979.86
     - 1,575.00
   * - east
     - Metal3
     - `fab_valid`, `fab_sof`, `fab_eof`
     - 274.68
     - 305.76
   * - east
     - Metal3
     - `fab_be[0:7]`
     - 320.88
     - 429.24
   * - east
     - Metal3
     - `fab_tag[0:7]`
     - 444.78
     - 553.14
   * - east
     - Metal3
     - `fab_data[0:63]`
     - 568.68
     - 1,542.66
   * - east
     - Metal3
     - `fab_ready`, `fab_credit`
     - 1,558.20
     - 1,573.74
   * - south
     - Metal2
     - `scan_in[0:4]`, `scan_out[0:4]`
     - 18.72
     - 171.36
   * - south
     - Metal2
     - `ring_in_valid`, `ring_in_data[0:15]`
     - 1,682.40
     - 1,745.28
   * - south
     - Metal2
     - `ring_clk`, `ring_rst_n`, `scan_en`, `test_mode`
     - 1,749.60
     - 1,761.12
   * - south
     - Metal2
     - `scan_in[5:10]`
     - 1,765.44
     - 1,785.12
   * - south
     - Metal2
     - `core_clk`, `core_rst_n`
     - 1,788.96
     - 1,792.80
   * - south
     - Metal2
     - `scan_out[5:10]`
     - 1,796.64
     - 1,816.32
   * - south
     - Metal2
     - `tck`, `trst_n`, `tms`, `tdi`, `tdo`, `tdo_en`
     - 1,820.16
     - 1,839.84
   * - south
     - Metal2
     - `ring_out_valid`, `ring_out_data[0:15]`
     - 1,844.16
     - 1,907.04
   * - south
     - Metal2
     - `scan_in[11:15]`, `scan_out[11:15]`
     - 2,603.04
     - 2,756.16

The south gap holds 58 pins in 225 um and is the densest stretch, so leave the chip room in front of it to fan
the ring, TAP and clock nets out on Metal2.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - capture
     - bist
   * - `core_clk`
     - 8.333 ns (120 MHz)
     - 50 ns (20 MHz)
     - 50 ns
     - 8.333 ns
   * - `ring_clk`
     - 40 ns (25 MHz)
     - 50 ns
     - 50 ns
     - 40 ns
   * - `tck`
     - 50 ns (20 MHz)
     - 50 ns
     - 50 ns
     - 50 ns
   * - `scan_en`
     - 0
     - 1
     - free, timed from its port window
     - 0
   * - `test_mode`
     - 0
     - 1
     - 1
     - 0

In func and bist the three clocks are asynchronous to each other, and you can drive them from unrelated
sources. Bist is functional operation with a memory BIST run started through the TAP, so the chip drives the
pins as in func. In shift and capture the tester drives `core_clk` and `ring_clk` from one 20 MHz source, and
the block's constraints time the two as a single clock with no skew between their pins. Take both from a common
point and route them so that their edges reach the pins of each copy together. `tck` stays asynchronous in
every mode.

Inside the block the `ring_clk` tree is delayed at its root by delay cells until its mean arrival matches the
`core_clk` tree's, so that the two trees can be timed as one clock in shift and capture. In run r08 five delay
cells brought the `ring_clk` mean to 2.85 ns against 2.88 ns for `core_clk` at the clock tree stage, where run
r06, without them, had `ring_clk` 1.58 ns early and hold misses of up to -1.10 ns in shift and capture. The flow
also times hold between the two clocks in every stage, so that repair fixes what remains.

The port budgets below count from the mean arrival of each clock at the block's registers, so balance the
chip's registers that talk to a copy against that mean. The figures are from run r17's clock report: func mode,
slow corner, derates removed, on the extraction scaled to the slow corner as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - `core_clk`
     - 7,307
     - 2.40
     - 3.03
     - 4.05
   * - `ring_clk`
     - 136
     - 2.60
     - 2.68
     - 2.92
   * - `tck`
     - 155
     - 1.85
     - 2.03
     - 2.54

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - func and bist
     - shift and capture
   * - `core_rst_n`
     - `core_clk`
     - asserted asynchronously, released through a two-stage synchronizer
     - drives the registers directly
   * - `ring_rst_n`
     - `ring_clk`
     - asserted asynchronously, released through a two-stage synchronizer
     - drives the registers directly
   * - `trst_n`
     - `tck`
     - resets the TAP directly, with no synchronizer
     - the same

You can assert `core_rst_n` and `ring_rst_n` at any time, and the copies may share their resets or have
separate ones. The clock must run for the release to take effect. `test_mode` bypasses both synchronizers, so
in shift and capture the tester releases the resets itself. After the core's release the block sweeps its
tables and raises `fab_ready` within 520 `core_clk` cycles. Release `ring_rst_n` of all four copies together
with the ring master's reset, because a node in reset breaks the ring (see below).

Port budgets and the fabric link
--------------------------------

Each budget is the time the chip takes outside the block, as an input delay before the pin or an output delay
after it, counted from the mean clock arrival above. With a minimum of 0 the block's hold checks assume that an
input changes no earlier than the clock edge and that an output may change right after it, so the hold time of
the chip's registers must come from the chip's wire and buffers. The block assumes an sg13g2_buf_4 driving
each input and 10 fF on each output, so put a buffer next to each pin instead of loading it with a long wire.
The slack is the block's, from run r17's final timing report (`reports/final_ports.txt`): the slow corner, the
flow's constraints, OpenROAD's timer on the extraction scaled as sign-off's slow corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Slack in r17 (ns)
   * - `rx_*`, in
     - `core_clk`
     - 3.7 ns
     - 0
     - +1.78
   * - `st_*`, out
     - `core_clk`
     - 3.3 ns
     - 0
     - +3.60
   * - `fab_*`, out
     - `core_clk`
     - 5.4 ns
     - 0
     - +1.01
   * - `fab_credit`, in
     - `core_clk`
     - 5.4 ns
     - 0
     - +1.13
   * - `ring_in_*`, in
     - `ring_clk`
     - 16.0 ns
     - 0
     - +19.95
   * - `ring_out_*`, out
     - `ring_clk`
     - 16.0 ns
     - 0
     - +24.57
   * - `tms`, `tdi`, in
     - `tck`, falling edge
     - 10.0 ns
     - 0
     - +11.86
   * - `tdo`, `tdo_en`, out
     - `tck`, rising edge
     - 15.0 ns
     - 0
     - +8.62
   * - `scan_in`, `scan_en`, `test_mode`, in
     - `core_clk`
     - 40% of the period
     - 10% of the period
     -
   * - `scan_out`, out
     - `core_clk`
     - 40% of the period
     - 0
     -

The fabric link gives 65% of the 8.333 ns period to the chip in both directions (5.4 ns), and the block keeps
2.93 ns, or 2.68 ns after the 0.25 ns of uncertainty. Each `fab_` port has a register within a few hundred
micrometres of its pin, with no logic between. For each copy the fabric arbiter must meet two paths:

- from any `fab_` output pin through the chip's wire and buffers into the arbiter's register, with its setup time
  and the skew of its clock against the copy's mean `core_clk` arrival, in at most 5.4 ns
- from the arbiter's register, clock to output included, through the wire to `fab_credit`, in at most 5.4 ns
  from the same reference

The copy farthest from the arbiter sets the limit. If a copy cannot be reached in 5.4 ns, put the same number of
register stages on every `fab_` net of that copy, in both directions. The link tolerates the extra latency,
because the block sends a word only on a credit it already holds, and a later count of received words only makes
the fabric grant fewer credits.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, and a grid from Metal1 to TopMetal2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch
   * - Metal1
     - cell rails along each row
     - 0.44
     - one row
   * - Metal5
     - over the macros, joining their Metal4 supply pins
     - 2.0
     - 20 um
   * - TopMetal1
     - north to south, VDD and VSS alternating 18.9 um apart
     - 2.2
     - 37.8 um a rail
   * - TopMetal2
     - east to west, VDD and VSS alternating 37.8 um apart, 24 a rail
     - 2.2
     - 75.6 um a rail

Supply enters at five taps a rail on the outermost TopMetal2 strap of that rail, one sixth of the core width
apart. The taps are in run r07's power grid report, and the sign-off configuration names the same points as its
supply sources.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Strap centre, y (um)
     - Taps, x (um)
   * - VDD
     - north
     - 1,769.04
     - 469.20, 1,387.44, 2,305.68
   * - VDD
     - south
     - 30.24
     - 928.32, 1,846.56
   * - VSS
     - north
     - 1,806.84
     - 928.32, 1,846.56
   * - VSS
     - south
     - 68.04
     - 469.20, 1,387.44, 2,305.68

On the north edge the VSS strap is the outer one, and on the south edge the VDD strap. The TopMetal2 straps run
from x = 18.43 to 2,742.23 um (VDD) and from 37.33 to 2,761.13 um (VSS), so they stop short of the west and east
edges. The strap heights are the same as in r06, while the tap positions moved with the wider core.

The specification limits the static drop to 2% of 1.2 V a rail, and the drops of the levels add. The block's
share is 1.6% at the workload's power, measured by the sign-off analysis from the taps, which it takes as ideal
sources, to the cells. The remaining 0.4% of the rail's budget is left to the chip grid from the bumps to the
taps. The block's 1.6% equals the 2% limit at 1.25 times the workload's power, the load that the specification
names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the workload, one copy, typical corner
     - 67.52 mW (about 270 mW for four copies)
     - r17
   * - static IR drop at the workload's power
     - VDD 0.72% (8.7 mV), VSS 0.63%, against 1.6%
     - r17
   * - drop during memory BIST, estimate
     - VDD 1.06% and 1.08% in the two groups of six macros
     - r17

Routing over the block
----------------------

Signals inside the block use Metal1 to Metal5 only (the r06 routing has wires on all five), and the grid uses
Metal1, Metal5, TopMetal1 and TopMetal2. Chip wires must not enter the outline on Metal1 to Metal5. Over the
block the only room is between the grid's straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block
     - Free for chip wires over the block
   * - Metal1 to Metal5
     - signals, cell rails, macro straps
     - nothing
   * - TopMetal1
     - straps north to south, 2.2 um wide every 18.9 um
     - north to south, in the 16.7 um gaps between straps
   * - TopMetal2
     - straps east to west, 2.2 um wide every 37.8 um
     - east to west, in the 35.6 um gaps between straps

The block keeps its cells 10.08 um from the west and east edges, 11.34 um from the south edge and 12.84 um
from the north edge, so it needs no halo. Chip cells may stand next to the outline, except in front
of the pin stretches.

JTAG chain
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - instruction register
     - 4 bits, captures 0b0001
   * - after a TAP reset
     - IDCODE (0b0001), 32 bits, 0x10F3C001
   * - BYPASS
     - 0b1111 and every unused code, 1 bit, captures 0
   * - MBIST_CTRL
     - 0b1000, 2 bits
   * - MBIST_STATUS
     - 0b1001, 122 bits
   * - `tdo`, `tdo_en`
     - change on the falling edge of `tck`, `tdo_en` high only in Shift-IR and Shift-DR

Chain the four copies `tdo` to `tdi`, in series with the chip's other TAPs, and share `tck`, `tms` and `trst_n`
among all of them. Each copy adds 4 bits to the instruction chain and, in BYPASS, 1 bit to the data chain. The
four copies return the same IDCODE, so software tells them apart by their position in the chain. The
manufacturer code in it is 0 and is set in the RTL (`jtag_tap`), so a code assigned to the chip later needs an
RTL change.

`trst_n` resets the TAP directly, without a synchronizer, so all TAPs on a shared `trst_n` leave
Test-Logic-Reset on the same `tck` edge. Hold `tms` high while `trst_n` is released. A TAP reset does not stop a
memory BIST run, and the run's results can be read afterwards.

The budgets of `tdo` (10 ns inside after the falling edge) and `tdi` (10 ns outside after it) leave no time for
the wire between two copies. The slack inside the block covers it: in run r06 a direct hop from one copy's `tdo` to
the next copy's `tdi` had about 20 ns left for the chip's wire and the `tck` skew between the two copies.

Register ring
-------------

Each copy is one node of the register ring. Connect `ring_out_valid` and `ring_out_data` of one copy to
`ring_in_valid` and `ring_in_data` of the next, the ring master's output to the first copy, and the last copy's
output back to the master. A node takes a request whose hop count is 0 and forwards any other with the count
less one, so the master reaches the copy that stands k nodes downstream with hop count k (the first copy with 0).
Responses pass the later nodes unchanged, and each node adds one `ring_clk` cycle. A node in reset holds
`ring_out_valid` low and ignores its input, which cuts off the nodes behind it.

In run r06 a direct hop from one copy's `ring_out` pins to the next copy's `ring_in` pins had about 32 ns of the
40 ns period left for the chip's wire and the `ring_clk` skew between the copies.

Hand-off views
--------------

`make views` builds the views from the final database and writes them into `build/views`.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corner
   * - GDS
     - the layout
     -
   * - LEF abstract
     - outline, signal pins, VDD and VSS as their TopMetal1 and TopMetal2 straps, Metal1 to Metal5 blocked
     -
   * - Liberty
     - timing model of func mode
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - Verilog, once with supply pins and once without
     -
   * - SPEF
     - parasitics of the final database: `galley_frc.spef` as extracted, `galley_frc_slow.spef` and
       `galley_frc_fast.spef` with the capacitance scaled by 1.12 and 0.88, as sign-off times the block
     - typical, slow and fast, in that order
   * - SDC
     - one file for each mode: func, shift, capture, bist
     -
   * - scan definition
     - the 16 chains (464 to 465 flip-flops each in r07) and their lockup latches
     -
   * - BIST SVF
     - a memory BIST run through the TAP
     -
   * - spare cell list
     - every spare and its tie cells: instance, cell, place, cluster, and a flip-flop's chain and position
     -

Time each corner with the SPEF and the Liberty view of that corner: `galley_frc_slow.spef` with
`galley_frc_slow.lib`, `galley_frc.spef` with `galley_frc_typ.lib` and `galley_frc_fast.spef` with
`galley_frc_fast.lib`. The Liberty views were written from those files, and the extracted file alone gives too
little capacitance at the slow corner and too much at the fast one, both optimistic.

The kit has the SRAM macros' fast Liberty at -55 C only, so the fast corner combines it with the cells at -40 C,
as the flow does. The scan definition and the SVF file are described in the test document (GALLEY-FRC test).
To run the SVF file on one copy in the chain, give the player the other TAPs as header and trailer bits (HIR,
TIR, HDR, TDR), 4 instruction bits and 1 bypass bit for each other copy.

Metal-only ECOs
---------------

The block carries 88 clusters of spare cells for a functional change after the base layers are released
(GALLEY-FRC plan, Spare cells). `build/views/galley_frc_spares.txt` lists them, and every logic cell lies within
200 um of the centre of a cluster. A metal-only ECO changes Metal1 to Metal5 and Via1 to Via4 only. The active,
poly, implant and contact layers stay, and so do TopMetal1, TopMetal2 and their vias, which carry the supply and
the pins.

To take a spare gate, clear dont_touch on it and on the tie nets of the inputs that you use, move those inputs
from the tie net to the new logic, and connect the output. A tie cell whose loads have all moved stays in place,
unloaded. Inputs that the new function does not need stay on their tie cell.

A spare flip-flop is already on an ungated `core_clk` leaf and on a scan chain, with its reset held high. To use
one, move D from the tie net to the new logic and add the new loads to Q. Q keeps its link to the next scan input,
so the chains, their order and the scan definition stay as they are. If the new register needs the core reset,
move the reset from the tie-high cell to the reset net of a nearby flip-flop as well. The flip-flop carries no
dont_touch, because the clock tree builder refuses one.

Route only the changed nets, with the other wires left in place, and take any buffer that timing needs from the
spares too, since a new cell changes the base layers. Then run `make signoff` and `make scan-patterns`. A spare
flip-flop in use captures logic, so the stuck-at patterns change. The sign-off command's frozen check, with
`base_layers` kept, compares the patched layout with the release's and shows that only metal changed.

