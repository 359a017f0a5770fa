// Two-port 512x32 SRAM wrapper

module sram_2p_512x32
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  sram512_request_t a_request,
  input  sram512_request_t b_request,
  output logic [31:0] a_rdata,
  output logic [31:0] b_rdata,
  input  logic bist_enable,
  input  sram512_request_t a_bist,
  input  sram512_request_t b_bist
);

  logic bist_pin;
  logic bist_settled;
  logic bist_guard;
  logic a_men;
  logic a_bist_men;
  logic b_men;
  logic b_bist_men;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  localparam int PIN_BITS = 4 * $bits(sram512_request_t) + 1;
  localparam int OBSERVE_BITS = 17;
  logic [PIN_BITS-1:0] pins;
  logic [OBSERVE_BITS-1:0] observe_d;
  (* keep *) logic [OBSERVE_BITS-1:0] observe_q;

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
  assign a_men = a_request.men && !bist_guard;
  assign a_bist_men = a_bist.men && !bist_guard;
  assign b_men = b_request.men && !bist_guard;
  assign b_bist_men = b_bist.men && !bist_guard;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_request.wen),
    .A_REN(a_request.ren),
    .A_ADDR(a_request.addr),
    .A_DIN(a_request.din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_request.bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_pin),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist.wen),
    .A_BIST_REN(a_bist.ren),
    .A_BIST_ADDR(a_bist.addr),
    .A_BIST_DIN(a_bist.din),
    .A_BIST_BM(a_bist.bm),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_request.wen),
    .B_REN(b_request.ren),
    .B_ADDR(b_request.addr),
    .B_DIN(b_request.din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_request.bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_pin),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist.wen),
    .B_BIST_REN(b_bist.ren),
    .B_BIST_ADDR(b_bist.addr),
    .B_BIST_DIN(b_bist.din),
    .B_BIST_BM(b_bist.bm)
  );

  // Register read data at the pins
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // Fold the macro's input pins onto scan cells
  // Added after the RTL freeze, because the stuck-at coverage report put the logic that only drives these pins
  // in the macro shadow. The register has no reader, so synthesis must keep it. The read data keeps no bypass,
  // since a multiplexer there costs 0.2 to 0.35 ns at the slow corner, about all the read path's slack.
  assign pins = {a_men, a_request.wen, a_request.ren, a_request.addr, a_request.din, a_request.bm,
                 a_bist_men, a_bist.wen, a_bist.ren, a_bist.addr, a_bist.din, a_bist.bm,
                 b_men, b_request.wen, b_request.ren, b_request.addr, b_request.din, b_request.bm,
                 b_bist_men, b_bist.wen, b_bist.ren, b_bist.addr, b_bist.din, b_bist.bm,
                 bist_pin};

  always_comb begin
    observe_d = '0;
    for (int i = 0; i < PIN_BITS; i++)
      observe_d[i % OBSERVE_BITS] = observe_d[i % OBSERVE_BITS] ^ pins[i];
  end

  always_ff @(posedge clk) begin
    observe_q <= observe_d;
  end

`ifndef SYNTHESIS
  // No access in the cycle before or after a BIST_EN change at the pins
  men_before_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    (a_men || a_bist_men || b_men || b_bist_men) |=> $stable(bist_pin));
  men_after_bist_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_pin) |-> !(a_men || a_bist_men || b_men || b_bist_men));

  // Check that no unit asks for an access in the guard window, where it would be lost unseen.
  access_in_guard: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_guard && (a_request.men || b_request.men || a_bist.men || b_bist.men)));

  // Check for a read and a write of one address
  read_write_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_pin ? (a_bist_men && a_bist.ren && b_bist_men && b_bist.wen && (a_bist.addr == b_bist.addr))
                : (a_men && a_request.ren && b_men && b_request.wen && (a_request.addr == b_request.addr)))
   || (bist_pin ? (a_bist_men && a_bist.wen && b_bist_men && b_bist.ren && (a_bist.addr == b_bist.addr))
                : (a_men && a_request.wen && b_men && b_request.ren && (a_request.addr == b_request.addr)))));
`endif

endmodule
