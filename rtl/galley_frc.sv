// GALLEY-FRC receive classifier

module galley_frc
  import galley_pkg::*;
(
  // Core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // Receive stream
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic rx_eof,
  input  logic [7:0] rx_be,
  input  logic [63:0] rx_data,

  // Status requests
  output logic st_valid,
  output logic [47:0] st_data,

  // Fabric link
  output logic fab_valid,
  output logic fab_sof,
  output logic fab_eof,
  output logic [7:0] fab_be,
  output logic [7:0] fab_tag,
  output logic [63:0] fab_data,
  output logic fab_ready,
  input  logic fab_credit,

  // Register ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  // Test access port
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // Unit interconnect
  logic header_valid;
  header_t header;
  logic [10:0] hash_rotation;
  logic decision_valid;
  decision_record_t decision;
  logic admit_enable;
  logic fabric_enable;
  logic intake_idle;
  logic count_admitted;
  logic count_drop_full;
  logic count_drop_idle;
  logic count_cut;
  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_done;
  logic [31:0] reg_rdata;
  logic [2:0] reg_status;
  logic bist_request;
  logic bist_grant;

  // Frame slots
  logic slot_allocate;
  logic slot_append;
  logic slot_finish;
  logic [7:0] slot_finish_be;
  logic slot_cut;
  logic [8:0] slot_words;
  logic [FRAME_SLOT_BITS-1:0] open_slot;
  logic [FRAME_SLOT_BITS-1:0] alloc_slot;
  logic slot_free;
  logic room;
  logic [FRAME_SLOT_BITS:0] alloc_pointer;
  logic [FRAME_SLOT_BITS-1:0] read_slot;
  logic [8:0] read_count;
  logic read_complete;
  logic [7:0] oldest_last_be;
  logic release_oldest;

  // Memory requests
  sram256_request_t pt_request [2];
  logic [63:0] pt_rdata [2];
  sram512_request_t dt_read [4];
  sram512_request_t dt_write [4];
  logic [31:0] dt_read_data [4];
  logic [31:0] dt_unused_data [4];
  sram512_request_t ct_read [2];
  sram512_request_t ct_write [2];
  logic [31:0] ct_read_data [2];
  logic [31:0] ct_unused_data [2];
  sram512_request_t fb_write [4];
  sram512_request_t fb_read [4];
  logic [31:0] fb_read_data [4];
  logic [31:0] fb_unused_data [4];

  // Memory BIST
  logic [MACROS-1:0] collar_start;
  logic [MACROS-1:0] collar_done;
  logic [MACROS-1:0] collar_fail;
  logic [MACROS-1:0][8:0] collar_fail_address;
  logic [MACROS-1:0] collar_bist_enable;
  sram256_request_t pt_bist [2];
  sram256_request_t pt_bist_unused [2];
  sram512_request_t tp_a_bist [10];
  sram512_request_t tp_b_bist [10];
  logic start_request;
  logic start_acknowledge;
  logic mbist_running;
  logic mbist_done;
  logic mbist_passed;
  logic [10*MACROS-1:0] mbist_results;

  // Receive side
  frame_intake u_intake (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_be(rx_be),
    .rx_data(rx_data),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .hash_rotation(hash_rotation),
    .header_valid(header_valid),
    .header(header),
    .intake_idle(intake_idle),
    .count_admitted(count_admitted),
    .count_drop_full(count_drop_full),
    .count_drop_idle(count_drop_idle),
    .count_cut(count_cut),
    .fb_write(fb_write),
    .slot_allocate(slot_allocate),
    .slot_append(slot_append),
    .slot_finish(slot_finish),
    .slot_finish_be(slot_finish_be),
    .slot_cut(slot_cut),
    .slot_words(slot_words),
    .open_slot(open_slot),
    .alloc_slot(alloc_slot),
    .slot_free(slot_free),
    .room(room)
  );

  frame_slots u_slots (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .fabric_enable(fabric_enable),
    .allocate(slot_allocate),
    .append(slot_append),
    .finish(slot_finish),
    .finish_be(slot_finish_be),
    .cut(slot_cut),
    .words(slot_words),
    .open_slot(open_slot),
    .alloc_slot(alloc_slot),
    .slot_free(slot_free),
    .room(room),
    .alloc_pointer(alloc_pointer),
    .read_slot(read_slot),
    .read_count(read_count),
    .read_complete(read_complete),
    .oldest_last_be(oldest_last_be),
    .release_oldest(release_oldest)
  );

  // Decisions
  decision_core u_decision (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header(header),
    .hash_rotation(hash_rotation),
    .decision_valid(decision_valid),
    .decision(decision),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .intake_idle(intake_idle),
    .count_admitted(count_admitted),
    .count_drop_full(count_drop_full),
    .count_drop_idle(count_drop_idle),
    .count_cut(count_cut),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .sweeping(),
    .bist_running(),
    .pt_request(pt_request),
    .pt_rdata(pt_rdata),
    .dt_read(dt_read),
    .dt_write(dt_write),
    .dt_read_data(dt_read_data),
    .ct_read(ct_read),
    .ct_write(ct_write),
    .ct_read_data(ct_read_data)
  );

  // Fabric and status side
  steering u_steering (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .decision_valid(decision_valid),
    .decision(decision),
    .fabric_enable(fabric_enable),
    .fab_valid(fab_valid),
    .fab_sof(fab_sof),
    .fab_eof(fab_eof),
    .fab_be(fab_be),
    .fab_tag(fab_tag),
    .fab_data(fab_data),
    .fab_ready(fab_ready),
    .fab_credit(fab_credit),
    .st_valid(st_valid),
    .st_data(st_data),
    .fb_read(fb_read),
    .fb_read_data(fb_read_data),
    .alloc_pointer(alloc_pointer),
    .read_slot(read_slot),
    .read_count(read_count),
    .read_complete(read_complete),
    .oldest_last_be(oldest_last_be),
    .release_oldest(release_oldest)
  );

  // Register ring
  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status)
  );

  // Test access port
  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .bist_running(mbist_running),
    .bist_done(mbist_done),
    .bist_passed(mbist_passed),
    .bist_results(mbist_results)
  );

  // Memory BIST controller
  mbist_controller u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .running(mbist_running),
    .done(mbist_done),
    .passed(mbist_passed),
    .results(mbist_results),
    .start(collar_start),
    .collar_done(collar_done),
    .collar_fail(collar_fail),
    .collar_fail_address(collar_fail_address)
  );

  // Path table way 0
  mbist_collar #(
    .ADDRESS_BITS(8),
    .DATA_BITS(64),
    .request_t(sram256_request_t),
    .TWO_PORT(1'b0),
    .WRITE_ON_B(1'b0)
  ) u_pt0_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[0]),
    .done(collar_done[0]),
    .fail(collar_fail[0]),
    .fail_address(collar_fail_address[0]),
    .bist_enable(collar_bist_enable[0]),
    .a_bist(pt_bist[0]),
    .b_bist(pt_bist_unused[0]),
    .read_data(pt_rdata[0])
  );

  sram_1p_256x64 u_pt0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .request(pt_request[0]),
    .rdata(pt_rdata[0]),
    .bist_enable(collar_bist_enable[0]),
    .bist(pt_bist[0])
  );

  // Path table way 1
  mbist_collar #(
    .ADDRESS_BITS(8),
    .DATA_BITS(64),
    .request_t(sram256_request_t),
    .TWO_PORT(1'b0),
    .WRITE_ON_B(1'b0)
  ) u_pt1_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[1]),
    .done(collar_done[1]),
    .fail(collar_fail[1]),
    .fail_address(collar_fail_address[1]),
    .bist_enable(collar_bist_enable[1]),
    .a_bist(pt_bist[1]),
    .b_bist(pt_bist_unused[1]),
    .read_data(pt_rdata[1])
  );

  sram_1p_256x64 u_pt1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .request(pt_request[1]),
    .rdata(pt_rdata[1]),
    .bist_enable(collar_bist_enable[1]),
    .bist(pt_bist[1])
  );

  // Device table bank 0
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_dt0_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[2]),
    .done(collar_done[2]),
    .fail(collar_fail[2]),
    .fail_address(collar_fail_address[2]),
    .bist_enable(collar_bist_enable[2]),
    .a_bist(tp_a_bist[0]),
    .b_bist(tp_b_bist[0]),
    .read_data(dt_read_data[0])
  );

  sram_2p_512x32 u_dt0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(dt_read[0]),
    .b_request(dt_write[0]),
    .a_rdata(dt_read_data[0]),
    .b_rdata(dt_unused_data[0]),
    .bist_enable(collar_bist_enable[2]),
    .a_bist(tp_a_bist[0]),
    .b_bist(tp_b_bist[0])
  );

  // Device table bank 1
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_dt1_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[3]),
    .done(collar_done[3]),
    .fail(collar_fail[3]),
    .fail_address(collar_fail_address[3]),
    .bist_enable(collar_bist_enable[3]),
    .a_bist(tp_a_bist[1]),
    .b_bist(tp_b_bist[1]),
    .read_data(dt_read_data[1])
  );

  sram_2p_512x32 u_dt1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(dt_read[1]),
    .b_request(dt_write[1]),
    .a_rdata(dt_read_data[1]),
    .b_rdata(dt_unused_data[1]),
    .bist_enable(collar_bist_enable[3]),
    .a_bist(tp_a_bist[1]),
    .b_bist(tp_b_bist[1])
  );

  // Device table bank 2
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_dt2_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[4]),
    .done(collar_done[4]),
    .fail(collar_fail[4]),
    .fail_address(collar_fail_address[4]),
    .bist_enable(collar_bist_enable[4]),
    .a_bist(tp_a_bist[2]),
    .b_bist(tp_b_bist[2]),
    .read_data(dt_read_data[2])
  );

  sram_2p_512x32 u_dt2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(dt_read[2]),
    .b_request(dt_write[2]),
    .a_rdata(dt_read_data[2]),
    .b_rdata(dt_unused_data[2]),
    .bist_enable(collar_bist_enable[4]),
    .a_bist(tp_a_bist[2]),
    .b_bist(tp_b_bist[2])
  );

  // Device table bank 3
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_dt3_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[5]),
    .done(collar_done[5]),
    .fail(collar_fail[5]),
    .fail_address(collar_fail_address[5]),
    .bist_enable(collar_bist_enable[5]),
    .a_bist(tp_a_bist[3]),
    .b_bist(tp_b_bist[3]),
    .read_data(dt_read_data[3])
  );

  sram_2p_512x32 u_dt3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(dt_read[3]),
    .b_request(dt_write[3]),
    .a_rdata(dt_read_data[3]),
    .b_rdata(dt_unused_data[3]),
    .bist_enable(collar_bist_enable[5]),
    .a_bist(tp_a_bist[3]),
    .b_bist(tp_b_bist[3])
  );

  // Chain table half 0
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_ct0_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[6]),
    .done(collar_done[6]),
    .fail(collar_fail[6]),
    .fail_address(collar_fail_address[6]),
    .bist_enable(collar_bist_enable[6]),
    .a_bist(tp_a_bist[4]),
    .b_bist(tp_b_bist[4]),
    .read_data(ct_read_data[0])
  );

  sram_2p_512x32 u_ct0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(ct_read[0]),
    .b_request(ct_write[0]),
    .a_rdata(ct_read_data[0]),
    .b_rdata(ct_unused_data[0]),
    .bist_enable(collar_bist_enable[6]),
    .a_bist(tp_a_bist[4]),
    .b_bist(tp_b_bist[4])
  );

  // Chain table half 1
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b1)
  ) u_ct1_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[7]),
    .done(collar_done[7]),
    .fail(collar_fail[7]),
    .fail_address(collar_fail_address[7]),
    .bist_enable(collar_bist_enable[7]),
    .a_bist(tp_a_bist[5]),
    .b_bist(tp_b_bist[5]),
    .read_data(ct_read_data[1])
  );

  sram_2p_512x32 u_ct1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(ct_read[1]),
    .b_request(ct_write[1]),
    .a_rdata(ct_read_data[1]),
    .b_rdata(ct_unused_data[1]),
    .bist_enable(collar_bist_enable[7]),
    .a_bist(tp_a_bist[5]),
    .b_bist(tp_b_bist[5])
  );

  // Frame buffer macro 0
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b0)
  ) u_fb0_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[8]),
    .done(collar_done[8]),
    .fail(collar_fail[8]),
    .fail_address(collar_fail_address[8]),
    .bist_enable(collar_bist_enable[8]),
    .a_bist(tp_a_bist[6]),
    .b_bist(tp_b_bist[6]),
    .read_data(fb_read_data[0])
  );

  sram_2p_512x32 u_fb0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(fb_write[0]),
    .b_request(fb_read[0]),
    .a_rdata(fb_unused_data[0]),
    .b_rdata(fb_read_data[0]),
    .bist_enable(collar_bist_enable[8]),
    .a_bist(tp_a_bist[6]),
    .b_bist(tp_b_bist[6])
  );

  // Frame buffer macro 1
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b0)
  ) u_fb1_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[9]),
    .done(collar_done[9]),
    .fail(collar_fail[9]),
    .fail_address(collar_fail_address[9]),
    .bist_enable(collar_bist_enable[9]),
    .a_bist(tp_a_bist[7]),
    .b_bist(tp_b_bist[7]),
    .read_data(fb_read_data[1])
  );

  sram_2p_512x32 u_fb1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(fb_write[1]),
    .b_request(fb_read[1]),
    .a_rdata(fb_unused_data[1]),
    .b_rdata(fb_read_data[1]),
    .bist_enable(collar_bist_enable[9]),
    .a_bist(tp_a_bist[7]),
    .b_bist(tp_b_bist[7])
  );

  // Frame buffer macro 2
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b0)
  ) u_fb2_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[10]),
    .done(collar_done[10]),
    .fail(collar_fail[10]),
    .fail_address(collar_fail_address[10]),
    .bist_enable(collar_bist_enable[10]),
    .a_bist(tp_a_bist[8]),
    .b_bist(tp_b_bist[8]),
    .read_data(fb_read_data[2])
  );

  sram_2p_512x32 u_fb2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(fb_write[2]),
    .b_request(fb_read[2]),
    .a_rdata(fb_unused_data[2]),
    .b_rdata(fb_read_data[2]),
    .bist_enable(collar_bist_enable[10]),
    .a_bist(tp_a_bist[8]),
    .b_bist(tp_b_bist[8])
  );

  // Frame buffer macro 3
  mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS(32),
    .request_t(sram512_request_t),
    .TWO_PORT(1'b1),
    .WRITE_ON_B(1'b0)
  ) u_fb3_collar (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .start(collar_start[11]),
    .done(collar_done[11]),
    .fail(collar_fail[11]),
    .fail_address(collar_fail_address[11]),
    .bist_enable(collar_bist_enable[11]),
    .a_bist(tp_a_bist[9]),
    .b_bist(tp_b_bist[9]),
    .read_data(fb_read_data[3])
  );

  sram_2p_512x32 u_fb3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(fb_write[3]),
    .b_request(fb_read[3]),
    .a_rdata(fb_unused_data[3]),
    .b_rdata(fb_read_data[3]),
    .bist_enable(collar_bist_enable[11]),
    .a_bist(tp_a_bist[9]),
    .b_bist(tp_b_bist[9])
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
