GALLEY-FRC plan
===============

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
