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

  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  sram256_request_t idle256;
  sram512_request_t idle512;
  assign idle256 = '0;
  assign idle512 = '0;

  sram_1p_256x64 u_pt0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .request(idle256),
    .rdata(),
    .bist_enable(1'b0),
    .bist(idle256)
  );

  sram_1p_256x64 u_pt1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .request(idle256),
    .rdata(),
    .bist_enable(1'b0),
    .bist(idle256)
  );

  sram_2p_512x32 u_dt0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_dt1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_dt2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_dt3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_ct0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_ct1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_fb0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_fb1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_fb2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  sram_2p_512x32 u_fb3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .a_request(idle512),
    .b_request(idle512),
    .a_rdata(),
    .b_rdata(),
    .bist_enable(1'b0),
    .a_bist(idle512),
    .b_bist(idle512)
  );

  assign st_valid = 1'b0;
  assign st_data = '0;
  assign fab_valid = 1'b0;
  assign fab_sof = 1'b0;
  assign fab_eof = 1'b0;
  assign fab_be = '0;
  assign fab_tag = '0;
  assign fab_data = '0;
  assign fab_ready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign tdo = 1'b0;
  assign tdo_en = 1'b0;
  assign scan_out = '0;

endmodule
