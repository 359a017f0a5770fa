// Macro fold unit bench

`timescale 1ns/1ps

module macro_fold_tb;
  import galley_pkg::*;

  localparam int SINGLE_PINS = 151;
  localparam int DUAL_PINS = 305;
  localparam int OBSERVE_BITS = 17;
  localparam int DUAL_WORDS = (DUAL_PINS + OBSERVE_BITS - 1) / OBSERVE_BITS;
  localparam int MINIMUM_COMPARISONS = 2000;
  localparam int PRINTED_MISMATCHES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic bist_enable = 1'b0;

  sram256_request_t single_request;
  sram256_request_t single_bist;
  sram512_request_t a_request;
  sram512_request_t b_request;
  sram512_request_t a_bist;
  sram512_request_t b_bist;
  logic [63:0] single_rdata;
  logic [31:0] a_rdata;
  logic [31:0] b_rdata;

  integer seed = 1;
  int cycles = 3000;
  int cycle = 0;
  int quiet_cycles = 0;
  logic toggle_pending = 1'b0;
  int bist_changes = 0;

  // Counts by test_mode
  int single_comparisons [2] = '{0, 0};
  int observe_comparisons [2] = '{0, 0};
  int dout_comparisons = 0;
  int mismatches = 0;

  always #4 clk = !clk;

  sram_1p_256x64 dut_1p (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request(single_request),
    .rdata(single_rdata),
    .bist_enable(bist_enable),
    .bist(single_bist)
  );

  sram_2p_512x32 dut_2p (
    .clk(clk),
    .rst_n(rst_n),
    .a_request(a_request),
    .b_request(b_request),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .bist_enable(bist_enable),
    .a_bist(a_bist),
    .b_bist(b_bist)
  );

  // Reference folds

  // Move bit k to bit (k + distance) mod 64
  function automatic logic [63:0] rotate(input logic [63:0] value, input int distance);
    rotate = (value << distance) | (value >> (64 - distance));
  endfunction

  // Fold the 1P pin vector in 64-bit words, the masks rotated apart
  // A_BIST_BM[(k + 29) mod 64] lands on bit (k + 7) mod 64, so A_BIST_BM[j] moves by 42, which is (7 - 29) mod 64.
  function automatic logic [63:0] single_fold(input logic [SINGLE_PINS-1:0] pins, input logic [63:0] mask,
                                              input logic [63:0] bist_mask);
    logic [191:0] padded;
    padded = {{(192 - SINGLE_PINS){1'b0}}, pins};
    single_fold = padded[63:0] ^ padded[127:64] ^ padded[191:128] ^ rotate(mask, 7) ^ rotate(bist_mask, 42);
  endfunction

  // Fold the 2P pin vector in 17-bit words
  function automatic logic [OBSERVE_BITS-1:0] dual_fold(input logic [DUAL_PINS-1:0] pins);
    logic [DUAL_WORDS*OBSERVE_BITS-1:0] padded;
    padded = {{(DUAL_WORDS * OBSERVE_BITS - DUAL_PINS){1'b0}}, pins};
    dual_fold = '0;
    for (int word = 0; word < DUAL_WORDS; word++)
      dual_fold = dual_fold ^ padded[word*OBSERVE_BITS +: OBSERVE_BITS];
  endfunction

  // Sampling at the edge

  logic sampled = 1'b0;
  logic sampled_mode;
  int sampled_cycle;
  logic [SINGLE_PINS-1:0] single_pins;
  logic [DUAL_PINS-1:0] dual_pins;
  logic [63:0] single_expected;
  logic [OBSERVE_BITS-1:0] observe_expected;
  logic [31:0] a_expected;
  logic [31:0] b_expected;

  // Take the macro pins as they stand before the edge's updates
  always @(posedge clk) begin
    single_pins = {dut_1p.u_macro.A_MEN, dut_1p.u_macro.A_WEN, dut_1p.u_macro.A_REN, dut_1p.u_macro.A_ADDR,
                   dut_1p.u_macro.A_DIN, dut_1p.u_macro.A_BIST_MEN, dut_1p.u_macro.A_BIST_WEN,
                   dut_1p.u_macro.A_BIST_REN, dut_1p.u_macro.A_BIST_ADDR, dut_1p.u_macro.A_BIST_DIN,
                   dut_1p.u_macro.A_BIST_EN};
    dual_pins = {dut_2p.u_macro.A_MEN, dut_2p.u_macro.A_WEN, dut_2p.u_macro.A_REN, dut_2p.u_macro.A_ADDR,
                 dut_2p.u_macro.A_DIN, dut_2p.u_macro.A_BM, dut_2p.u_macro.A_BIST_MEN, dut_2p.u_macro.A_BIST_WEN,
                 dut_2p.u_macro.A_BIST_REN, dut_2p.u_macro.A_BIST_ADDR, dut_2p.u_macro.A_BIST_DIN,
                 dut_2p.u_macro.A_BIST_BM,
                 dut_2p.u_macro.B_MEN, dut_2p.u_macro.B_WEN, dut_2p.u_macro.B_REN, dut_2p.u_macro.B_ADDR,
                 dut_2p.u_macro.B_DIN, dut_2p.u_macro.B_BM, dut_2p.u_macro.B_BIST_MEN, dut_2p.u_macro.B_BIST_WEN,
                 dut_2p.u_macro.B_BIST_REN, dut_2p.u_macro.B_BIST_ADDR, dut_2p.u_macro.B_BIST_DIN,
                 dut_2p.u_macro.B_BIST_BM,
                 dut_2p.u_macro.A_BIST_EN};
    single_expected = test_mode ? single_fold(single_pins, dut_1p.u_macro.A_BM, dut_1p.u_macro.A_BIST_BM)
                                : dut_1p.u_macro.A_DOUT;
    observe_expected = dual_fold(dual_pins);
    a_expected = dut_2p.u_macro.A_DOUT;
    b_expected = dut_2p.u_macro.B_DOUT;
    sampled_mode = test_mode;
    sampled_cycle = cycle;
    sampled = rst_n;
  end

  // Comparison after the edge

  task automatic report_mismatch(input string what, input logic [63:0] value, input logic [63:0] expected);
    mismatches++;
    if (mismatches <= PRINTED_MISMATCHES)
      $display("macro-fold: MISMATCH %s at cycle %0d, test_mode %b: got %h, expected %h", what, sampled_cycle,
               sampled_mode, value, expected);
  endtask

  always @(negedge clk) begin
    if (sampled) begin
      single_comparisons[sampled_mode]++;
      if (single_rdata !== single_expected)
        report_mismatch(sampled_mode ? "1P rdata, fold" : "1P rdata, A_DOUT", single_rdata, single_expected);

      observe_comparisons[sampled_mode]++;
      if (dut_2p.observe_q !== observe_expected)
        report_mismatch("2P observe_q", 64'(dut_2p.observe_q), 64'(observe_expected));

      dout_comparisons += 2;
      if (a_rdata !== a_expected)
        report_mismatch("2P a_rdata", 64'(a_rdata), 64'(a_expected));
      if (b_rdata !== b_expected)
        report_mismatch("2P b_rdata", 64'(b_rdata), 64'(b_expected));
    end
  end

  // Stimulus

  function automatic logic [159:0] random_bits();
    random_bits = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  // Drive every field at random, with the enables held low around a BIST_EN change
  task automatic drive_random(input logic quiet);
    logic [159:0] bits;
    bits = random_bits();
    single_request = bits[$bits(sram256_request_t)-1:0];
    bits = random_bits();
    single_bist = bits[$bits(sram256_request_t)-1:0];
    bits = random_bits();
    a_request = bits[$bits(sram512_request_t)-1:0];
    bits = random_bits();
    b_request = bits[$bits(sram512_request_t)-1:0];
    bits = random_bits();
    a_bist = bits[$bits(sram512_request_t)-1:0];
    bits = random_bits();
    b_bist = bits[$bits(sram512_request_t)-1:0];

    // Move port B off a read and write of one address
    if (a_request.addr == b_request.addr)
      b_request.addr[0] = !b_request.addr[0];
    if (a_bist.addr == b_bist.addr)
      b_bist.addr[0] = !b_bist.addr[0];

    if (quiet) begin
      single_request.men = 1'b0;
      single_bist.men = 1'b0;
      a_request.men = 1'b0;
      b_request.men = 1'b0;
      a_bist.men = 1'b0;
      b_bist.men = 1'b0;
    end
  endtask

  // Change bist_enable now and then, with no access in the cycle before, the cycle of the change and two after
  task automatic step(input logic mode);
    logic quiet;
    @(negedge clk);
    cycle++;
    test_mode = mode;
    quiet = 1'b1;
    if (toggle_pending) begin
      bist_enable = !bist_enable;
      bist_changes++;
      toggle_pending = 1'b0;
      quiet_cycles = 2;
    end else if (quiet_cycles > 0) begin
      quiet_cycles--;
    end else if (($random(seed) & 31) == 0) begin
      toggle_pending = 1'b1;
    end else begin
      quiet = 1'b0;
    end
    drive_random(quiet);
  endtask

  task automatic report_phase(input string name);
    $write("macro-fold: %s done at cycle %0d, 1P %0d/%0d and 2P %0d/%0d comparisons in test_mode 0/1", name, cycle,
           single_comparisons[0], single_comparisons[1], observe_comparisons[0], observe_comparisons[1]);
    $display(", %0d mismatches, %0d BIST_EN changes", mismatches, bist_changes);
  endtask

  int total;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    $display("macro-fold: seed %0d, %0d cycles a phase", seed, cycles);

    // Hold reset for three cycles
    drive_random(1'b1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill both macros through the functional ports
    for (int address = 0; address < 512; address++) begin
      step(1'b0);
      if (quiet_cycles == 0 && !toggle_pending && !bist_enable) begin
        single_request.men = 1'b1;
        single_request.wen = 1'b1;
        single_request.addr = address[7:0];
        single_request.bm = '1;
        a_request.men = 1'b1;
        a_request.wen = 1'b1;
        a_request.addr = address[8:0];
        a_request.bm = '1;
        b_request.men = 1'b0;
      end
    end
    report_phase("fill");

    // Run each mode, then change test_mode at random
    repeat (cycles) step(1'b0);
    report_phase("test_mode 0");
    repeat (cycles) step(1'b1);
    report_phase("test_mode 1");
    repeat (cycles) step(1'($random(seed)));
    report_phase("mixed test_mode");

    // Let the last edge be compared
    @(negedge clk);
    @(negedge clk);

    total = single_comparisons[0] + single_comparisons[1] + observe_comparisons[0] + observe_comparisons[1]
          + dout_comparisons;
    if (mismatches != 0) begin
      $display("macro-fold: FAIL, %0d mismatches in %0d comparisons", mismatches, total);
      $fatal(1);
    end
    if (single_comparisons[0] < MINIMUM_COMPARISONS || single_comparisons[1] < MINIMUM_COMPARISONS
        || observe_comparisons[0] < MINIMUM_COMPARISONS || observe_comparisons[1] < MINIMUM_COMPARISONS) begin
      $display("macro-fold: FAIL, fewer than %0d comparisons in a mode", MINIMUM_COMPARISONS);
      $fatal(1);
    end
    $display("macro-fold: PASS, %0d comparisons (1P rdata %0d fold and %0d A_DOUT, 2P observe_q %0d, 2P read data %0d)",
             total, single_comparisons[1], single_comparisons[0], observe_comparisons[0] + observe_comparisons[1],
             dout_comparisons);
    $finish;
  end

endmodule
