r01: first synthesis and the number of exchanges
================================================

The full RTL was synthesized flat with Yosys (`make synth`, and `make synth EXCHANGES=256`) against the slow
corner Liberty. The sizing rule sets `EXCHANGES` to the allowed value whose cell count comes nearest the
planned 31,000 cells, and takes 1,024 only once a 14-macro floorplan has been placed at 53%.

.. list-table::
   :header-rows: 1

   * - EXCHANGES
     - Cells without buffers and ties
     - Registers
     - Clock gates
   * - 256
     - 26,553
     - 6,714
     - 163
   * - 512
     - 34,149
     - 7,590
     - 163
   * - 1,024
     - not built: the chain tracker stops elaboration, because four chain-table macros are not drawn
     -
     -

512 is nearer 31,000 (3,149 over, against 4,447 under for 256), and no 14-macro floorplan exists, so
`EXCHANGES` stays at 512 and the planned size is corrected to about 34,000 cells before scan repair.

The step from 256 to 512 is about 7,600 cells, not the 1,500 that the plan estimated for 512 to 1,024, because
the allocation bitmap, the two-bit ages and their search and update logic cost about 15 cells an exchange. The
block has about 7,600 flip-flops against the 4,000 planned. The largest shares are the chain tracker's
per-exchange state (about 1,540 flip-flops), steering's prefetch and slot records (900), the read-data
registers at the macro pins (768) and the frame slots (310). The outline grows with it (see r02).

Not run: synthesis with scan stitched, and any count after the clock tree and hold repair.
