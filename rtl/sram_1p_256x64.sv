// Single-port 256x64 SRAM wrapper

module sram_1p_256x64
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  sram256_request_t request,
  output logic [63:0] rdata,
  input  logic bist_enable,
  input  sram256_request_t bist
);

  logic bist_pin;
  logic bist_settled;
  logic bist_guard;
  logic macro_men;
  logic macro_bist_men;
  logic [63:0] dout;

  localparam int PIN_BITS = 2 * ($bits(sram256_request_t) - 64) + 1;
  logic [PIN_BITS-1:0] pins;
  logic [63:0] bypass;

  // Delay BIST_EN by one cycle so that the guard sees each edge coming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pin <= 1'b0;
      bist_settled <= 1'b0;
    end else begin
      bist_pin <= bist_enable;
      bist_settled <= bist_pin;
    end
  end

  // The macro allows no access in the cycle before or after a BIST_EN edge
  assign bist_guard = (bist_enable != bist_pin) || (bist_pin != bist_settled);
  assign macro_men = request.men && !bist_guard;
  assign macro_bist_men = bist.men && !bist_guard;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(request.wen),
    .A_REN(request.ren),
    .A_ADDR(request.addr),
    .A_DIN(request.din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(request.bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_pin),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist.wen),
    .A_BIST_REN(bist.ren),
    .A_BIST_ADDR(bist.addr),
    .A_BIST_DIN(bist.din),
    .A_BIST_BM(bist.bm)
  );

  // Fold the macro's input pins onto its read data in test mode
  // Added after the RTL freeze, because the stuck-at coverage report put the logic that only drives these pins,
  // and the read data register's input, in the macro shadow. The read path has 2.3 ns to spare, which holds the
  // multiplexer. The masks are folded apart so that din and bm of one bit do not cancel where one signal
  // drives both.
  assign pins = {macro_men, request.wen, request.ren, request.addr, request.din,
                 macro_bist_men, bist.wen, bist.ren, bist.addr, bist.din,
                 bist_pin};

  always_comb begin
    bypass = '0;
    for (int i = 0; i < PIN_BITS; i++)
      bypass[i % 64] = bypass[i % 64] ^ pins[i];
    for (int i = 0; i < 64; i++)
      bypass[(i + 7) % 64] = bypass[(i + 7) % 64] ^ request.bm[i] ^ bist.bm[(i + 29) % 64];
  end

  // Register read data at the pins
  always_ff @(posedge clk) begin
    rdata <= test_mode ? bypass : dout;
  end

`ifndef SYNTHESIS
  // No access in the cycle before or after a BIST_EN change at the pins
  men_before_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    (macro_men || macro_bist_men) |=> $stable(bist_pin));
  men_after_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_pin) |-> !(macro_men || macro_bist_men));

  // Check that no unit asks for an access in the guard window, where it would be lost unseen.
  access_in_guard: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_guard && (request.men || bist.men)));
`endif

endmodule
