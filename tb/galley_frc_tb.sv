// GALLEY-FRC top-level testbench

`timescale 1ns / 1ps

module galley_frc_tb;
  import galley_model::*;

  // Clocks and resets
  real core_period_ns = 8.333;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // Drive inputs 1 ns after the edge so that flip-flops behind clock gates, whose clock arrives a delta cycle
  // late in simulation, still sample the value of the previous cycle
  localparam real DRIVE_SKEW_NS = 1.0;

  assign #DRIVE_SKEW_NS fab_credit = fab_credit_drive;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Receive stream
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic rx_eof = 1'b0;
  logic [7:0] rx_be = 8'h00;
  logic [63:0] rx_data = 64'h0;

  // Status and fabric link
  logic st_valid;
  logic [47:0] st_data;
  logic fab_valid;
  logic fab_sof;
  logic fab_eof;
  logic [7:0] fab_be;
  logic [7:0] fab_tag;
  logic [63:0] fab_data;
  logic fab_ready;
  logic fab_credit_drive = 1'b0;
  logic fab_credit;

  // Register ring
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // Test access port and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  galley_frc dut (
    .core_clk(core_clk),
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
    .ring_clk(ring_clk),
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

  // Run selection
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 400000;

  // Cycle counts, updated after every reader of the edge has run
  longint cycle = 0;
  longint ring_cycle = 0;
  longint tck_cycle = 0;

  // Mismatch reporting
  int errors = 0;
  string first_error = "";

  // Macro fault of tb/tb_bound_checks.svh, armed by a run; present only in builds that add that file
  bit fault_armed = 1'b0;
  bit fault_present = 1'b0;
  bit finishing = 1'b0;

  function automatic void mismatch(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_bench(string reason);
    if (finishing)
      return;
    finishing = 1'b1;
    if (reason != "" && errors == 0)
      mismatch(reason);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s, first: %s", errors, test_name, first_error);
      $error("test %s failed: %s", test_name, first_error);
    end
    $finish;
  endtask

  // Generate clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Hold tck low from its next falling edge while tck_stop is set, keeping the phase for the restart
  bit tck_stop = 1'b0;

  initial begin
    #7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck || !tck_stop)
        tck = ~tck;
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(posedge tck)
    tck_cycle <= tck_cycle + 1;

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles)
      finish_bench($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
    if (errors >= 10)
      finish_bench("");
  end

  `include "tb_random.svh"
  `include "tb_scoreboard.svh"
  `include "tb_core_side.svh"
  `include "tb_ring.svh"
  `include "tb_tap.svh"
  `include "tb_frames.svh"
  `include "tb_tests.svh"
  `include "tb_counterexamples.svh"

endmodule
