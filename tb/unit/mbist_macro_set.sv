// Twelve macros with their collars for the BIST unit benches

`timescale 1ns/1ps

module mbist_macro_set
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [MACROS-1:0] start,
  output logic [MACROS-1:0] done,
  output logic [MACROS-1:0] fail,
  output logic [MACROS-1:0][8:0] fail_address,
  output logic [MACROS-1:0] bist_enable,
  input  logic inject
);

  // Macro numbers as in the specification: PT0, PT1, DT0 to DT3, CT0, CT1, FB0 to FB3
  localparam int BIST_PT0 = 0;
  localparam int BIST_DT0 = 2;
  localparam int BIST_FB0 = 8;

  localparam logic [7:0] PT0_FAULT = 8'h21;
  localparam logic [8:0] CT1_FAULT = 9'h0C3;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    if (m < BIST_DT0) begin : g_path
      sram256_request_t bist;
      sram256_request_t unused;
      logic [63:0] rdata;

      sram_1p_256x64 u_wrapper (
        .clk(clk),
        .rst_n(rst_n),
        .request('0),
        .rdata(rdata),
        .bist_enable(bist_enable[m]),
        .bist(bist)
      );

      mbist_collar #(
        .ADDRESS_BITS(8),
        .DATA_BITS(64),
        .request_t(sram256_request_t),
        .TWO_PORT(1'b0),
        .WRITE_ON_B(1'b0)
      ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .start(start[m]),
        .done(done[m]),
        .fail(fail[m]),
        .fail_address(fail_address[m]),
        .bist_enable(bist_enable[m]),
        .a_bist(bist),
        .b_bist(unused),
        .read_data(rdata)
      );
    end else begin : g_two_port
      // Device and chain tables write on B, the frame buffer on A
      localparam bit WRITE_ON_B = (m < BIST_FB0);
      sram512_request_t a_bist;
      sram512_request_t b_bist;
      logic [31:0] a_rdata;
      logic [31:0] b_rdata;

      sram_2p_512x32 u_wrapper (
        .clk(clk),
        .rst_n(rst_n),
        .a_request('0),
        .b_request('0),
        .a_rdata(a_rdata),
        .b_rdata(b_rdata),
        .bist_enable(bist_enable[m]),
        .a_bist(a_bist),
        .b_bist(b_bist)
      );

      mbist_collar #(
        .WRITE_ON_B(WRITE_ON_B)
      ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .start(start[m]),
        .done(done[m]),
        .fail(fail[m]),
        .fail_address(fail_address[m]),
        .bist_enable(bist_enable[m]),
        .a_bist(a_bist),
        .b_bist(b_bist),
        .read_data(WRITE_ON_B ? a_rdata : b_rdata)
      );
    end
  end

  // Stuck cells in PT0 and CT1 while inject is high
  always @(negedge clk) begin
    if (inject) begin
      g_macro[BIST_PT0].g_path.u_wrapper.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[PT0_FAULT][63] = 1'b0;
      g_macro[7].g_two_port.u_wrapper.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[CT1_FAULT][9] = 1'b1;
    end
  end

endmodule
