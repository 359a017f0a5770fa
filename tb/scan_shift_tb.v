// GALLEY-FRC scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter CHAINS = 16;
  parameter LIMIT = 4096;
  parameter HALF_PERIOD = 25.0;
  parameter REPORT_EVERY = 200;

  // Tester clock, on both core_clk and ring_clk
  reg tester_clk = 1'b0;

  // Inputs
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg trst_n = 1'b1;
  reg tck = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg rx_valid = 1'b0;
  reg rx_sof = 1'b0;
  reg rx_eof = 1'b0;
  reg [7:0] rx_be = 8'h00;
  reg [63:0] rx_data = 64'h0;
  reg fab_credit = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [15:0] ring_in_data = 16'h0000;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

  // Outputs
  wire st_valid;
  wire [47:0] st_data;
  wire fab_valid;
  wire fab_sof;
  wire fab_eof;
  wire [7:0] fab_be;
  wire [7:0] fab_tag;
  wire [63:0] fab_data;
  wire fab_ready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire tdo;
  wire tdo_en;
  wire [CHAINS-1:0] scan_out;

  galley_frc dut (
    .core_clk(tester_clk),
    .core_rst_n(core_rst_n),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_be(rx_be),
    .rx_data(rx_data),
    .st_valid(st_valid),
    .st_data(st_data),
    .fab_valid(fab_valid),
    .fab_sof(fab_sof),
    .fab_eof(fab_eof),
    .fab_be(fab_be),
    .fab_tag(fab_tag),
    .fab_data(fab_data),
    .fab_ready(fab_ready),
    .fab_credit(fab_credit),
    .ring_clk(tester_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths, stimulus and response
  reg [15:0] lengths [0:CHAINS-1];
  reg [CHAINS-1:0] stimulus [0:LIMIT-1];
  reg [CHAINS-1:0] response [0:LIMIT-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [8*256-1:0] length_file;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer shortest;
  integer delay;
  integer sample;
  integer matched;
  integer measured;
  integer expected;
  integer unknowns;
  integer first_mismatch;
  integer failures;
  integer unknown_now;

  // Count unknown bits of one sample
  function integer unknown_bits;
    input [CHAINS-1:0] value;
    integer position;
    begin
      unknown_bits = 0;
      for (position = 0; position < CHAINS; position = position + 1)
        if (value[position] !== 1'b0 && value[position] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  initial begin
    // Read the lengths from the chain report
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan-shift: FAIL no +lengths=FILE given");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lengths[chain] = 16'hxxxx;
    $readmemh(length_file, lengths);
    longest = 0;
    shortest = LIMIT;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^lengths[chain] === 1'bx || lengths[chain] == 0) begin
        $display("scan-shift: FAIL no length for chain %0d in %0s", chain, length_file);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      if (lengths[chain] < shortest)
        shortest = lengths[chain];
    end

    // Build the stimulus: 0011, then a pseudo-random stream of its own for each chain
    // The stream runs for two chain lengths and 32 cycles, so that every chain unloads more than its length plus 16 known bits.
    cycles = 2 * longest + 32;
    if (cycles > LIMIT) begin
      $display("scan-shift: FAIL %0d shift cycles exceed the bench limit %0d", cycles, LIMIT);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lfsr[chain] = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < 4) begin
          stimulus[cycle][chain] = (cycle >= 2);
        end
        else begin
          stimulus[cycle][chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA3000000 : 32'h0);
        end
      end
    end
    $display("scan-shift: chains %0d to %0d flip-flops long, shifting %0d cycles at %0.1f MHz",
             shortest, longest, cycles, 1000.0 / (2.0 * HALF_PERIOD));

    // Shift: drive scan_in with the clock low, and sample scan_out just before the next bit
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2.0) tester_clk = 1'b1;
      #(HALF_PERIOD) tester_clk = 1'b0;
      #(HALF_PERIOD / 2.0 - 1.0);
      response[cycle] = scan_out;
      unknown_now = unknown_bits(scan_out);
      #1.0;
      if ((cycle + 1) % REPORT_EVERY == 0)
        $display("scan-shift: cycle %0d, %0d of %0d scan outputs unknown", cycle + 1, unknown_now, CHAINS);
    end

    // Find each chain's delay from scan_in to scan_out
    // A delay d matches when every sample from d - 1 on equals the stimulus d - 1 cycles earlier.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = -1;
      for (delay = 1; delay <= longest + 16 && measured < 0; delay = delay + 1) begin
        matched = 1;
        for (sample = delay - 1; sample < cycles && matched; sample = sample + 1)
          if (response[sample][chain] !== stimulus[sample + 1 - delay][chain])
            matched = 0;
        if (matched)
          measured = delay;
      end

      // Look for unknowns and the first mismatch at the expected length
      expected = lengths[chain];
      unknowns = 0;
      first_mismatch = -1;
      for (sample = lengths[chain] - 1; sample < cycles; sample = sample + 1) begin
        if (response[sample][chain] !== 1'b0 && response[sample][chain] !== 1'b1)
          unknowns = unknowns + 1;
        if (first_mismatch < 0 && response[sample][chain] !== stimulus[sample + 1 - lengths[chain]][chain])
          first_mismatch = sample;
      end

      if (measured == lengths[chain] && unknowns == 0) begin
        $display("scan-shift: chain %2d: length %0d, expected %0d, PASS", chain, measured, lengths[chain]);
      end
      else begin
        failures = failures + 1;
        if (measured < 0)
          $display("scan-shift: chain %2d: length not found up to %0d, expected %0d, FAIL", chain, longest + 16,
                   lengths[chain]);
        else if (measured > lengths[chain])
          $display("scan-shift: chain %2d: length %0d, expected %0d (+%0d), FAIL", chain, measured, lengths[chain],
                   measured - expected);
        else
          $display("scan-shift: chain %2d: length %0d, expected %0d (-%0d), FAIL", chain, measured, lengths[chain],
                   expected - measured);
        if (first_mismatch >= 0)
          $display("scan-shift: chain %2d: at the expected length, first mismatch in cycle %0d (scan_out %b, sent %b), %0d unknown samples of %0d",
                   chain, first_mismatch + 1, response[first_mismatch][chain],
                   stimulus[first_mismatch + 1 - lengths[chain]][chain], unknowns, cycles - lengths[chain] + 1);
      end
    end

    if (failures == 0)
      $display("scan-shift: PASS %0d chains, every scan_out reproduced its scan_in after the chain length, %0d to %0d cycles",
               CHAINS, shortest, longest);
    else
      $display("scan-shift: FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
