GALLEY-FRC interface
====================

GALLEY-FRC receives the Fibre Channel frames of one 8GFC FICON port, decides for each frame whether it is
accepted, and steers it. Accepted frames leave on the fabric link toward the adapter's processors, tagged
with the processor that owns the frame's logical path. Frames that cannot be accepted are answered by a
48-bit status request to the transmit side. This page specifies everything that can be seen at the ports
and registers of the block `galley_frc`, so that you can verify the block from it.

All functional ports are sampled and driven on the rising edge of `core_clk` (120 MHz), except the register
ring on `ring_clk` and the TAP on `tck`. The three clocks are asynchronous to each other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `core_clk`
     - in
     - 1
     -
     - Core clock, 8.333 ns
   * - `core_rst_n`
     - in
     - 1
     - async
     - Core reset, active low
   * - `rx_valid`
     - in
     - 1
     - `core_clk`
     - Receive word valid
   * - `rx_sof`
     - in
     - 1
     - `core_clk`
     - First word of a frame
   * - `rx_eof`
     - in
     - 1
     - `core_clk`
     - Last word of a frame
   * - `rx_be`
     - in
     - 8
     - `core_clk`
     - Byte enables of the word, bit 7 for bits 63:56
   * - `rx_data`
     - in
     - 64
     - `core_clk`
     - Frame word, first byte in bits 63:56
   * - `st_valid`
     - out
     - 1
     - `core_clk`
     - Status request valid, one cycle per request
   * - `st_data`
     - out
     - 48
     - `core_clk`
     - Status request
   * - `fab_valid`
     - out
     - 1
     - `core_clk`
     - Fabric word valid
   * - `fab_sof`
     - out
     - 1
     - `core_clk`
     - First word of a frame
   * - `fab_eof`
     - out
     - 1
     - `core_clk`
     - Last word of a frame
   * - `fab_be`
     - out
     - 8
     - `core_clk`
     - Byte enables
   * - `fab_tag`
     - out
     - 8
     - `core_clk`
     - Processor tag, the same on every word of a frame
   * - `fab_data`
     - out
     - 64
     - `core_clk`
     - Frame word
   * - `fab_ready`
     - out
     - 1
     - `core_clk`
     - The block can take credits
   * - `fab_credit`
     - in
     - 1
     - `core_clk`
     - One word credit for each cycle in which it is high
   * - `ring_clk`
     - in
     - 1
     -
     - Register ring clock, 40 ns
   * - `ring_rst_n`
     - in
     - 1
     - async
     - Ring reset, active low
   * - `ring_in_valid`
     - in
     - 1
     - `ring_clk`
     - Ring word valid, from the previous node
   * - `ring_in_data`
     - in
     - 16
     - `ring_clk`
     - Ring word
   * - `ring_out_valid`
     - out
     - 1
     - `ring_clk`
     - Ring word valid, to the next node
   * - `ring_out_data`
     - out
     - 16
     - `ring_clk`
     - Ring word
   * - `tck`, `trst_n`, `tms`, `tdi`
     - in
     - 1
     - `tck`
     - IEEE 1149.1 test access port
   * - `tdo`, `tdo_en`
     - out
     - 1
     - `tck`
     - Test data out and its enable, changing on the falling edge
   * - `scan_en`, `test_mode`
     - in
     - 1
     - static
     - Scan shift enable and test mode, 0 in functional operation
   * - `scan_in`, `scan_out`
     - in, out
     - 16
     - tester
     - Scan chains

Receive stream
--------------

A word is present when `rx_valid` is high. The port logic delivers one word per cycle at most, checks and
strips the CRC, and never stalls. `rx_sof` marks the first word of a frame and `rx_eof` the last. A frame of
one word has both. `rx_be` is 0xFF on every word but the last. The block stores the last word's byte enables
with the frame and treats every other word as full. The header fields are read from whole words, whatever the last
word's byte enables. Cycles with `rx_valid` low may fall anywhere, also within
a frame. Words outside a frame (no `rx_sof` seen) are ignored. An `rx_sof` inside an open frame ends the open
frame as a cut frame (see below) and starts a new one.

The words of a frame are numbered from 0. Words 0 to 2 hold the Fibre Channel header and word 3 the FICON
header.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:56
     - Bits 55:48
     - Bits 47:40
     - Bits 39:32
     - Bits 31:24
     - Bits 23:16
     - Bits 15:0
   * - 0
     - R_CTL
     - D_ID 23:16
     - D_ID 15:8
     - D_ID 7:0
     - CS_CTL
     - S_ID 23:16
     - S_ID 15:0
   * - 1
     - TYPE
     - F_CTL 23:16
     - F_CTL 15:8
     - F_CTL 7:0
     - SEQ_ID
     - DF_CTL
     - SEQ_CNT
   * - 2
     - OX_ID 15:8
     - OX_ID 7:0
     - RX_ID 15:8
     - RX_ID 7:0
     - parameter 31:24
     - parameter 23:16
     - parameter 15:0
   * - 3
     - channel image
     - control-unit image
     - device address
     - IU type
     - chain flags
     - command
     - CCW number

The block reads these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Use
   * - TYPE
     - 0x1B marks a FICON frame
   * - F_CTL bit 21 (first sequence)
     - with SEQ_CNT 0 and RX_ID 0xFFFF, marks the frame that opens an exchange
   * - F_CTL bit 19 (end sequence)
     - ends the exchange's first sequence
   * - S_ID, channel image, control-unit image
     - the key of the logical path
   * - OX_ID, RX_ID
     - identify the exchange
   * - SEQ_CNT
     - sequence order within the exchange
   * - device address
     - with the path's control-unit slot, the device index
   * - IU type
     - 0x01 is a command IU; every other value is a non-command IU
   * - chain flags bit 0
     - end of chain: the IU closes the exchange
   * - CCW number
     - command order within the exchange

Frame admission
---------------

A frame is admitted at its first word only if the frame buffer has at least 267 free words of its 1,024, one of the
16 frame slots is free, and the block is admitting (not in reset, table sweep or memory BIST). A frame that is not
admitted is dropped whole, before any unit sees it, and counted (register 0x0042 when the block is not admitting,
else 0x0041 when the buffer or the slots are full). A dropped frame is never counted as cut. A dropped frame never
changes any table. A slot and the frame's buffer words are held from its first word until steering has sent or
skipped its last word. For a sent frame they are free again on the edge that raises its `fab_eof`, so a frame whose
`rx_sof` arrives one cycle earlier can take them.

A frame longer than 267 words is cut at 267. Its 267th word becomes its last word, that word's byte
enables become 0x00 as the bad mark, the rest of the frame is discarded, and the frame is counted (0x0043).
A frame ended early by a new `rx_sof` is cut the same way at its last received word.

Decisions
---------

Every admitted frame gets exactly one decision, and decisions are made in arrival order. Each decision sees
every table change made by earlier frames.

A frame is a link-service frame if it ends before word 3 or its TYPE is not 0x1B. It is forwarded, tagged
with the link-service tag (register 0x0001), unchanged, and changes no table. Every other frame is a FICON
frame and is decided from its logical path, its exchange and its device, in this order:

1. Path. The path table is searched for (S_ID, channel image, control-unit image). With no match the decision
   is path miss. A match gives the logical path number L, its processor, its path group and its control-unit
   slot. The device index is the slot (bits 10:8) followed by the device address (bits 7:0).
2. Exchange, for a frame that does not open one. A frame with RX_ID 0xFFFF is looked up in the opening table
   by (L, OX_ID). Any other RX_ID is the exchange index X. The exchange is unknown, and the decision out of
   order with code 0x12, if the opening table has no entry, if RX_ID is not below `EXCHANGES` (512), if
   exchange X is not open, or if it is open on another logical path, another device index or an OX_ID that
   differs in bits 10:0. Then SEQ_CNT
   must equal the exchange's next sequence count (code 0x11 if not). Then a command IU must carry the
   exchange's CCW number plus one and a non-command IU the exchange's CCW number (code 0x10 if not).
3. Device. The device state gives the decision:

   .. list-table::
      :header-rows: 1

      * - Device state
        - Decision
        - Tag
      * - free (not allegiant)
        - accept
        - the path's processor
      * - allegiant to L
        - accept
        - the device's stored processor
      * - allegiant to another path of the same path group, and waiting to reconnect
        - reconnect
        - the device's stored processor
      * - allegiant to another path in any other case
        - busy, code 0x01
        -

4. Exchange resources, for a frame that opens an exchange and was not refused above: busy with code 0x02 if no
   exchange index is free, code 0x03 if the 16-entry opening table is full (only needed when the frame does
   not end its sequence), and code 0x04 if the device already counts 15 open exchanges.

A frame opens an exchange when F_CTL bit 21 is set, SEQ_CNT is 0 and RX_ID is 0xFFFF. Other frames with RX_ID
0xFFFF belong to an exchange's first sequence. An accepted opening frame that gets an opening-table entry takes
over the entry that its (L, OX_ID) already has. The older exchange stays open and is reached by its RX_ID. An
opening frame that gets no entry leaves the opening table unchanged. An opening frame that closes its exchange gets
no entry, but with F_CTL bit 19 clear it is still busy with code 0x03 while the table is full. A takeover also
needs a free entry, so an opener that needs an entry while the table is full is busy (code 0x03).

Accepted and reconnected frames are forwarded on the fabric link, with the exchange index written into RX_ID
(bits 47:32 of word 2, the index zero-extended to 16 bits). Busy, out-of-order and path-miss frames are not
forwarded, and each produces one status request.

Table changes
-------------

Only accepted and reconnected FICON frames, ring operations and exchange time-outs change tables.

.. list-table::
   :header-rows: 1

   * - Event
     - Exchange
     - Device
   * - accept, opening frame, device free
     - allocated: CCW number from the frame, next sequence count 1
     - allegiant to L, processor and path group from the path, count 1
   * - accept, opening frame, device allegiant to L
     - allocated as above
     - count plus one
   * - reconnect, opening frame
     - allocated as above
     - allegiant to L, waiting cleared, processor and path group kept, count plus one
   * - accept or reconnect, other frame
     - next sequence count plus one, CCW number plus one for a command IU, age cleared
     - reconnect only: allegiant to L, waiting cleared
   * - accept or reconnect with chain flags bit 0 (closing IU)
     - freed after the changes above
     - count minus one after the changes above
   * - exchange timed out or aborted by the ring
     - freed
     - count minus one
   * - ring device operation
     -
     - masked change, see Registers

A decrement that leaves the count at zero releases the device: its whole state word becomes 0. This holds also when
the count was already zero (a state that only a ring write can make). A device that is not allegiant counts no open
exchanges, whatever its count field holds. A closing IU on a free device leaves it free. An accept on a free device
starts from a zero state word, so waiting is clear. An opening frame whose F_CTL bit 19 and chain flags bit 0 are
both clear gets an opening-table entry (L, OX_ID, X), which is freed when an accepted or reconnected frame of that
exchange has F_CTL bit 19 set, or when the exchange is freed. Freeing an exchange also frees its opening-table
entry.

Exchange ages
-------------

Each open exchange has an age of 0 to 2. An accepted or reconnected frame of the exchange sets it to 0. Every
`AGE_PERIOD` core cycles (register 0x0002, 0 stops ageing) every open exchange ages by one, and one that
reaches 2 is timed out: it is freed, its device count falls by one as above, and the time-out is counted
(0x004A). A new `AGE_PERIOD` applies from its write, so the next tick comes at most one new period
later. A time-out takes effect only if the exchange's age is still 2 when its decide slot comes. A time-out
therefore comes between one and two periods after the exchange's last frame, plus at most 14 cycles for each
exchange that times out at the same tick, itself included, also with frames at the full rate. This bound holds
while `AGE_PERIOD` is more than 14 cycles for each exchange that times out at one tick, which 7,200 cycles cover
for all 512. With a shorter period, exchanges of lower index that time out at the next tick are taken first,
because time-outs are taken lowest index first, so opening frames can then delay a time-out further.

Device index and exchange counts
--------------------------------

Device state is a 32-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - allegiant
   * - 1
     - waiting to reconnect
   * - 10:2
     - owner logical path
   * - 18:11
     - owner processor
   * - 24:19
     - owner path group
   * - 28:25
     - open exchange count
   * - 31:29
     - reserved, always 0

Fabric link
-----------

After reset the block holds no credit. It raises `fab_ready` once it can take credits, at the end of the
table sweep. While `fab_ready` is high the fabric returns one credit for each cycle of `fab_credit` and must
never grant more than 1,023 credits in all beyond the words it has received. The block sends a word only while
it holds a credit, and each word sent uses one. A credit given in cycle c can pay for a word in cycle c + 3 at
the earliest. While `fab_ready` is low the block holds no credit and ignores
`fab_credit`. When `fab_ready` falls, the fabric drops any frame that has not reached `fab_eof`.

A forwarded frame leaves as a burst of its words in order, with `fab_sof` on the first and `fab_eof` on the
last, and `fab_valid` low only while credits are missing, or while neither the word after the next one nor
the frame's end has arrived (so that a cut can still mark the last word). `fab_sof` and `fab_eof` are low
while `fab_valid` is low.
`fab_be` is 0xFF on every word but the last, which carries the stored byte enables (0x00 for a cut frame).
`fab_tag` carries the decision's tag on every word. Frames leave in arrival order.

With credits available and no frame ahead (a frame that is not forwarded stays ahead until steering has skipped
its words, one word a cycle), an accepted frame's `fab_sof` comes 10 cycles after the cycle in
which its word 3 was on the `rx_` pins (for a link-service frame shorter than four words, its last word, or
the cycle of the `rx_sof` that cut it). A
status request's `st_valid` comes 11 cycles after that cycle. The block sustains one decision every four
cycles, including back-to-back frames on the same device.

Status requests
---------------

`st_valid` is high for one cycle per request. Requests leave in the arrival order of their frames. Their order
against frames on the fabric link is free.

.. list-table::
   :header-rows: 1

   * - Bits of `st_data`
     - Field
   * - 47:40
     - code
   * - 39:16
     - S_ID of the frame
   * - 15:0
     - OX_ID of the frame

.. list-table::
   :header-rows: 1

   * - Code
     - Decision
     - Cause
   * - 0x01
     - busy
     - device allegiant to another path
   * - 0x02
     - busy
     - no free exchange index
   * - 0x03
     - busy
     - opening table full
   * - 0x04
     - busy
     - device already counts 15 open exchanges
   * - 0x10
     - out of order
     - CCW number
   * - 0x11
     - out of order
     - sequence count
   * - 0x12
     - out of order
     - unknown exchange
   * - 0x20
     - path miss
     - no logical path

Path table and hash
-------------------

The path table holds 512 logical paths as 256 sets of two ways. The logical path number is the way (bit 8)
followed by the set (bits 7:0). The set index of a key is::

   set = fold(rotate24(S_ID, s)) ^ rotate8(channel image, c) ^ rotate8(control-unit image, u)

where `rotateN(x, k)` rotates the N-bit value x left by k, `fold` is the XOR of the three bytes of its
24-bit argument, and s (modulo 24), c and u come from register 0x0001. Because the fold ignores the order of
the bytes, s and s + 8 give the same sets. Example: with s = 0, c = 3 and u = 7,
the 512 paths of S_ID 0x610400 to 0x610407, channel images 0 to 15 and control-unit images 0 to 3 fill all
256 sets with two paths each. Changing the rotations makes loaded paths unreachable, so reload the table after
a change.

Register ring
-------------

Ring words move one node per `ring_clk` cycle. The block forwards every word it does not take on
`ring_out_*` one cycle after it arrives. A request packet starts with a header word. A request whose hop
count is 0 on arrival is taken by this block, and any other request is forwarded with its hop count less one.
Response packets are forwarded unchanged. The words of a packet arrive on consecutive cycles, and a packet cut
short by `ring_in_valid` falling is discarded with no response. The ring master keeps at most one request
outstanding on the ring. The block sends its response in the first cycles after the operation completes in
which no word is being forwarded. Words that arrive while the response is being sent are lost.

.. list-table::
   :header-rows: 1

   * - Word
     - Request
     - Response
   * - header
     - bit 15 = 0, bits 14:8 hop count, bits 7:4 operation, bits 3:0 sequence tag
     - bit 15 = 1, bits 14:8 = 0, operation and sequence tag of the request
   * - 1
     - register address
     - status
   * - 2, 3
     - write only: data bits 31:16, then 15:0
     - read only: data bits 31:16, then 15:0

Operations are 1 (write) and 2 (read). A request with another operation has a header and an address word, and
is answered with status 4 in a response of two words. A read response always has four words, and its data is 0
unless the status is 0. A request for this block that arrives while it still holds one is discarded with no
response. The words of a response leave on consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - refused (a path command, device operation or exchange abort whose condition failed, counted in 0x004B)
   * - 2
     - no such register, or a write to a read-only register
   * - 3
     - core not available: the core is in reset or has just left it, or a core reset interrupted the operation
   * - 4
     - unknown operation

While neither the table sweep nor memory BIST runs, an operation is answered within 32 `ring_clk` cycles of its
last word. Every register operation crosses to `core_clk` and waits there while the table sweep or memory BIST
runs, except reads of ID and STATUS, which are answered at once, or with status 3 while the core is in reset.
Write-only registers read 0. A ring operation on a table is serialized with frame decisions: it takes effect wholly
before or wholly after each decision.

Registers
---------

Registers are 32 bits wide and reset to 0 by the core reset. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - read
     - 0x47460001
   * - 0x0001
     - CONFIG
     - read, write
     - bits 7:0 link-service tag, 12:8 S_ID rotation s, 15:13 channel-image rotation c, 18:16 control-unit-image
       rotation u
   * - 0x0002
     - AGE_PERIOD
     - read, write
     - bits 23:0 ageing period in core cycles, 0 stops ageing
   * - 0x0003
     - STATUS
     - read
     - bit 0 table sweep running, bit 1 memory BIST running, bit 2 admitting frames, bit 3 `fab_ready`
   * - 0x0010
     - PATH_SOURCE
     - read, write
     - bits 23:0 S_ID
   * - 0x0011
     - PATH_IMAGE
     - read, write
     - bits 7:0 channel image, 15:8 control-unit image
   * - 0x0012
     - PATH_DATA
     - read, write
     - bits 7:0 processor, 13:8 path group, 18:16 control-unit slot
   * - 0x0013
     - PATH_COMMAND
     - write
     - bits 1:0: 1 load, 2 delete, 3 look up, 0 nothing
   * - 0x0014
     - PATH_RESULT
     - read
     - bits 8:0 logical path number (0 unless bit 9 is set), bit 9 found or loaded, bit 10 refused
   * - 0x0020
     - DEVICE_MASK
     - read, write
     - bits of the device state to change
   * - 0x0021
     - DEVICE_VALUE
     - read, write
     - their new values
   * - 0x0022
     - DEVICE_CONDITION
     - read, write
     - bit 31 enable, bits 8:0 logical path
   * - 0x0023
     - DEVICE_COMMAND
     - write
     - bits 10:0 device index; starts the device operation
   * - 0x0024
     - DEVICE_RESULT
     - read
     - the device state read by the last device operation, also when it was refused
   * - 0x0030
     - EXCHANGE_ABORT
     - write
     - bits 8:0 exchange index; frees the exchange
   * - 0x0040 to 0x004D
     - counters
     - read
     - see below

A path load uses the key in PATH_SOURCE and PATH_IMAGE and the data in PATH_DATA. It overwrites the way that
already holds the key, else fills way 0 if it is empty, else way 1 if it is empty. A load into a set whose two ways
hold other keys is refused. A delete of a key that is not in the table is refused. A delete reports the key that it
removed as found, with its logical path number. A look up is never refused. PATH_RESULT gives the outcome of the
last path command.

A device operation reads the device state, and if DEVICE_CONDITION bit 31 is clear, or the device is allegiant
to the logical path in bits 8:0, writes (state & ~DEVICE_MASK) | (DEVICE_VALUE & DEVICE_MASK) with the reserved
bits kept at 0. Otherwise it is refused and the state is unchanged. For example, mask 0x2, value 0x2 and
condition 0x80000000 + P sets the device waiting to reconnect only while it is still allegiant to path P.

An exchange abort of an open exchange frees it like a time-out and is counted (0x004D). An abort of an exchange
that is not open is refused.

Counters are 32 bits, count up, wrap at 2^32 and reset to 0 with the core.

.. list-table::
   :header-rows: 1

   * - Address
     - Counts
   * - 0x0040
     - frames admitted
   * - 0x0041
     - frames dropped, buffer or frame slots full
   * - 0x0042
     - frames dropped, not admitting
   * - 0x0043
     - frames cut
   * - 0x0044
     - accept decisions
   * - 0x0045
     - reconnect decisions
   * - 0x0046
     - link-service decisions
   * - 0x0047
     - busy decisions
   * - 0x0048
     - out-of-order decisions
   * - 0x0049
     - path-miss decisions
   * - 0x004A
     - exchanges timed out
   * - 0x004B
     - ring operations refused
   * - 0x004C
     - busy decisions for want of a free exchange index (code 0x02)
   * - 0x004D
     - exchanges aborted

Test access port and memory BIST
--------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. `trst_n` resets the TAP directly, without a
synchronizer, so that the TAP leaves Test-Logic-Reset on the same `tck` edge as the other TAPs of the chip's
chain. Hold `tms` high while `trst_n` is released. The instruction register captures 0b0001. `tdo` and `tdo_en`
change on the falling edge of `tck`, and `tdo_en` is high only in Shift-IR and Shift-DR. Data registers shift
least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001, selected after reset
     - 32 bits, 0x10F3C001 (manufacturer code 0 until the chip assigns one)
   * - MBIST_CTRL
     - 0b1000
     - 2 bits. Captures bit 0 running and bit 1 done. A 1 shifted into bit 0 starts a run on the
       falling edge of `tck` in Update-DR. After a
       start, done reads 0, and running can read 0 for a few `tck` cycles until the core has taken the start.
   * - MBIST_STATUS
     - 0b1001
     - 122 bits, captured: bit 0 done, bit 1 all passed, then for macro m (0 to 11) bit 2 + 10m failed and
       bits 11 + 10m to 3 + 10m the first failing address (0 for a macro that passed)
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit, captures 0

The macros are numbered 0 PT0, 1 PT1, 2 to 5 DT0 to DT3, 6 CT0, 7 CT1, 8 to 11 FB0 to FB3. A path-table
macro's address has 8 bits, and its bit 8 reads 0.

A run starts only at a frame boundary. Admission stops, a frame still arriving is received to its end, every
admitted frame is decided, and ring operations wait. Then the frame buffer is discarded without waiting for credit:
`fab_ready` falls, and frames not yet sent are lost, even if accepted. Status requests of frames decided before the
discard are sent. The macros then run March C- (10 operations per word) in two groups of six: macros 0, 2, 3, 6, 8
and 9 first, then 1, 4, 5, 7, 10 and 11. Done is set at the end of March C-. The block then sweeps its tables as
after a reset and admits frames again. Every table is empty after a run, so the processors must reload the path
table. A run takes about 10,300 `core_clk` cycles. A start while a run is going on, or while the core is in reset,
is ignored. A start during the table sweep is taken, and the run follows the sweep.

While done is low, MBIST_STATUS captures all zero. A core reset stops a run in progress and clears done, but the
collars keep the last run's results (the failed flag and first failing address of each macro) until the next
start, which clears them. Because done reaches the TAP through a two-stage synchronizer, it can still read high
for two `tck` edges after the core reset. A status capture that overlaps a core reset therefore returns either
done low with every bit 0, or done high with the results of the last completed run.

Table sweep
-----------

After the core reset and after every memory BIST run, the block writes every entry of the path, device and
chain tables to empty, all macros in parallel, in 512 cycles. At its start the block also frees every exchange,
the opening table, the ages and the frame slots, and drops its credits. During the sweep frames are dropped
(counted in 0x0042), ring operations wait, and `fab_ready` is low. `fab_ready` rises within 520 cycles of
the core's synchronized release.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer, except `trst_n`.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - `core_rst_n`
     - Every core register, counter, credit and frame slot is cleared, `fab_valid`, `fab_ready` and `st_valid`
       are low, and received words are ignored without counting, also up to three cycles after `core_rst_n`
       rises, while the synchronizer releases. A ring operation in progress is answered with
       status 3, and requests that arrive while the core is in reset are answered with status 3. A request whose
       last word arrives up to four `ring_clk` cycles after `core_rst_n` rises can also be answered with status
       3. After the
       release the table sweep runs. A memory BIST run in progress is stopped and done is cleared, and the
       collars keep the last run's results until the next start.
   * - `ring_rst_n`
     - The ring node clears, `ring_out_valid` is low, and ring words are ignored. An operation that has already
       reached the core is completed there, and its response is lost. After the release the node holds no
       request, and the core answers the next one once that operation has completed. A packet whose first word
       arrives while `ring_rst_n` is low, or on the first or second rising edge of `ring_clk` after
       `ring_rst_n` rises, is ignored to its end, and is neither taken nor forwarded. A packet whose first
       word arrives on the third edge or later is handled normally. Frame traffic goes on.
   * - `trst_n`
     - The TAP returns to Test-Logic-Reset with IDCODE selected. A memory BIST run in progress goes on, and its
       results can be read after the TAP is out of reset. Frame traffic goes on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frames on the same device, back to back
     - decided in arrival order, each seeing the changes of all earlier frames
   * - frames of the same exchange, back to back
     - as above: the second frame is checked against the sequence count and CCW number that the first left
   * - opening frames back to back
     - each gets an exchange index that is not open, and the block chooses which; the index is seen in RX_ID on the fabric link
   * - ring operation against a frame on the same device or exchange
     - free order, but each wholly before or after the other
   * - exchange time-out against a frame of that exchange
     - free order: the frame is either accepted (and the exchange stays open) or unknown
   * - ring write of CONFIG against frames
     - frames whose header is parsed after the write completes use the new value, and frames parsed shortly
       before it may use either
   * - core reset in mid-frame
     - the frame is lost, words after the release are ignored until the next `rx_sof`
   * - memory BIST start in mid-frame
     - the frame is received and decided, then may be lost in the discard
   * - two resets overlapping
     - each domain behaves as for its own reset

Known limitations
-----------------

An exchange entry keeps only bits 10:0 of the OX_ID, because the 64-bit entry has no room for more. A frame that
names exchange X in its RX_ID, but belongs to another exchange on the same logical path and device index, is
therefore taken as a frame of X whenever its OX_ID agrees with X's in bits 10:0. Two OX_IDs that differ only in
bits 15:11 always match, and for OX_IDs drawn at random the chance is 1 in 2,048. Such a frame is not decided
as an unknown exchange (code 0x12). It is checked against X's sequence count and CCW number instead, so it is
usually refused with code 0x11 or 0x10. If both happen to agree, it is accepted or reconnected as a frame of X
and changes X's state, and a closing IU frees X.
