// GALLEY-FRC four-state reset bench for the gate-level netlist

`timescale 1ns / 1ps

module four_state_tb;

  // Check windows
  parameter CORE_CYCLES = 1500;
  parameter CORE_SETTLE = 5;
  parameter RING_SETTLE = 4;
  parameter TAP_SETTLE = 1;
  parameter RESET_TCK_CYCLES = 4;
  parameter REPORT_EVERY = 250;
  parameter REPORT_LIMIT = 5;
  parameter IDCODE_VALUE = 32'h10F3C001;

  // Output numbers
  localparam ST_VALID = 0;
  localparam FAB_VALID = 1;
  localparam FAB_SOF = 2;
  localparam FAB_EOF = 3;
  localparam FAB_READY = 4;
  localparam RING_OUT_VALID = 5;
  localparam TDO_EN = 6;
  localparam TDO = 7;
  localparam ST_DATA = 8;
  localparam FAB_DATA = 9;
  localparam FAB_BE = 10;
  localparam FAB_TAG = 11;
  localparam RING_OUT_DATA = 12;
  localparam OUTPUTS = 13;

  // Clocks
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;

  always begin
    #4.166 core_clk = 1'b1;
    #4.167 core_clk = 1'b0;
  end

  always #20 ring_clk = ~ring_clk;
  always #25 tck = ~tck;

  // Inputs
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;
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
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'h0000;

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
  wire [15:0] scan_out;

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

  // Tallies
  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer failures [0:OUTPUTS-1];
  integer idle_unknown [0:OUTPUTS-1];
  integer first_known [0:OUTPUTS-1];
  integer core_cycle = 0;
  integer ring_cycle = 0;
  integer tap_cycle = 0;
  integer ready_cycle = -1;
  integer idcode_bits = 0;
  reg [31:0] idcode = 32'h0;
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  reg tap_checking = 1'b0;
  integer index;
  integer unknown_samples;
  integer problems;

  // Name the outputs
  initial begin
    names[ST_VALID] = "st_valid";
    names[FAB_VALID] = "fab_valid";
    names[FAB_SOF] = "fab_sof";
    names[FAB_EOF] = "fab_eof";
    names[FAB_READY] = "fab_ready";
    names[RING_OUT_VALID] = "ring_out_valid";
    names[TDO_EN] = "tdo_en";
    names[TDO] = "tdo";
    names[ST_DATA] = "st_data";
    names[FAB_DATA] = "fab_data";
    names[FAB_BE] = "fab_be";
    names[FAB_TAG] = "fab_tag";
    names[RING_OUT_DATA] = "ring_out_data";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      failures[index] = 0;
      idle_unknown[index] = 0;
      first_known[index] = -1;
    end
  end

  // Count unknown bits
  function integer unknown_bits;
    input [63:0] value;
    integer position;
    begin
      unknown_bits = 0;
      for (position = 0; position < 64; position = position + 1)
        if (value[position] !== 1'b0 && value[position] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Check a control output
  task check_control;
    input integer signal;
    input value;
    input integer cycle;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        failures[signal] = failures[signal] + 1;
        if (failures[signal] <= REPORT_LIMIT && cycle < 0)
          $display("four-state: FAIL %0s is %b at %0.3f ns, in reset before the first clock edge",
                   names[signal], value, $realtime);
        else if (failures[signal] <= REPORT_LIMIT)
          $display("four-state: FAIL %0s is %b at %0.3f ns, cycle %0d after the check began",
                   names[signal], value, $realtime, cycle);
      end
      else if (first_known[signal] < 0 && cycle >= 0) begin
        first_known[signal] = cycle;
      end
    end
  endtask

  // Check a data output against its valid
  task check_data;
    input integer signal;
    input [63:0] value;
    input valid;
    input integer cycle;
    begin
      if (unknown_bits(value) == 0) begin
        if (first_known[signal] < 0)
          first_known[signal] = cycle;
      end
      else if (valid === 1'b1) begin
        failures[signal] = failures[signal] + 1;
        if (failures[signal] <= REPORT_LIMIT)
          $display("four-state: FAIL %0s has %0d unknown bits while valid at %0.3f ns, cycle %0d",
                   names[signal], unknown_bits(value), $realtime, cycle);
      end
      else begin
        idle_unknown[signal] = idle_unknown[signal] + 1;
      end
    end
  endtask

  // Print an output's tally
  task report_output;
    input integer signal;
    begin
      if (first_known[signal] < 0)
        $display("four-state: %0s: %0d failing cycles, %0d idle cycles with X, never wholly known",
                 names[signal], failures[signal], idle_unknown[signal]);
      else
        $display("four-state: %0s: %0d failing cycles, %0d idle cycles with X, known from cycle %0d",
                 names[signal], failures[signal], idle_unknown[signal], first_known[signal]);
    end
  endtask

  // Sample the core outputs mid-cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      check_control(ST_VALID, st_valid, core_cycle);
      check_control(FAB_VALID, fab_valid, core_cycle);
      check_control(FAB_SOF, fab_sof, core_cycle);
      check_control(FAB_EOF, fab_eof, core_cycle);
      check_control(FAB_READY, fab_ready, core_cycle);
      check_data(ST_DATA, {16'h0, st_data}, st_valid, core_cycle);
      check_data(FAB_DATA, fab_data, fab_valid, core_cycle);
      check_data(FAB_BE, {56'h0, fab_be}, fab_valid, core_cycle);
      check_data(FAB_TAG, {56'h0, fab_tag}, fab_valid, core_cycle);
      if (fab_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
      core_cycle = core_cycle + 1;
      if (core_cycle % REPORT_EVERY == 0)
        $display("four-state: core cycle %0d: fab_ready %b, unknown bits st_data %0d fab_data %0d fab_be %0d fab_tag %0d ring_out_data %0d",
                 core_cycle, fab_ready, unknown_bits({16'h0, st_data}), unknown_bits(fab_data),
                 unknown_bits({56'h0, fab_be}), unknown_bits({56'h0, fab_tag}),
                 unknown_bits({48'h0, ring_out_data}));
    end
  end

  // Sample the ring outputs mid-cycle
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_control(RING_OUT_VALID, ring_out_valid, ring_cycle);
      check_data(RING_OUT_DATA, {48'h0, ring_out_data}, ring_out_valid, ring_cycle);
      ring_cycle = ring_cycle + 1;
    end
  end

  // Sample the TAP outputs on the rising edge, as they change on the falling one
  always @(posedge tck) begin
    if (tap_checking) begin
      check_control(TDO_EN, tdo_en, tap_cycle);
      if (tdo_en === 1'b1) begin
        check_control(TDO, tdo, tap_cycle);
        idcode = {tdo, idcode[31:1]};
        idcode_bits = idcode_bits + 1;
      end
      tap_cycle = tap_cycle + 1;
    end
  end

  // Check the asynchronous resets before any clock edge
  initial begin
    #2;
    $display("four-state: checking the control outputs in reset at %0.3f ns, before the first clock edge", $realtime);
    check_control(ST_VALID, st_valid, -1);
    check_control(FAB_VALID, fab_valid, -1);
    check_control(FAB_SOF, fab_sof, -1);
    check_control(FAB_EOF, fab_eof, -1);
    check_control(FAB_READY, fab_ready, -1);
    check_control(RING_OUT_VALID, ring_out_valid, -1);
    check_control(TDO_EN, tdo_en, -1);
    if (tdo_en === 1'b1)
      check_control(TDO, tdo, -1);
  end

  // Release the core reset, then check
  initial begin
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four-state: core_rst_n released at %0.3f ns", $realtime);
    repeat (CORE_SETTLE) @(negedge core_clk);
    core_checking = 1'b1;
  end

  // Release the ring reset, then check
  initial begin
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four-state: ring_rst_n released at %0.3f ns", $realtime);
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  // Release the TAP reset, then read IDCODE so that tdo_en rises
  initial begin
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    #12.5 trst_n = 1'b1;
    $display("four-state: trst_n released at %0.3f ns with tms high", $realtime);
    repeat (TAP_SETTLE) @(negedge tck);
    tap_checking = 1'b1;
    repeat (4) @(negedge tck);
    // Walk Run-Test/Idle, Select-DR, Capture-DR to Shift-DR
    tms = 1'b0;
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
    @(negedge tck) tms = 1'b0;
    // Shift 32 bits, leaving on the last
    repeat (32) @(negedge tck);
    tms = 1'b1;
    // Pass Update-DR back to Run-Test/Idle
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
  end

  // Report and judge
  initial begin
    wait (core_checking);
    wait (core_cycle == CORE_CYCLES);
    @(posedge core_clk);
    $display("four-state: checked %0d core, %0d ring and %0d tck cycles", core_cycle, ring_cycle, tap_cycle);
    unknown_samples = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      report_output(index);
      unknown_samples = unknown_samples + failures[index];
    end
    problems = 0;
    if (unknown_samples != 0)
      problems = problems + 1;
    if (ready_cycle < 0) begin
      $display("four-state: FAIL fab_ready never rose, so the table sweep did not finish in the window");
      problems = problems + 1;
    end
    else begin
      $display("four-state: fab_ready rose at core cycle %0d of the window", ready_cycle);
    end
    if (idcode_bits != 32 || idcode !== IDCODE_VALUE) begin
      $display("four-state: FAIL IDCODE read %0d bits, %h, not 32 bits of %h", idcode_bits, idcode, IDCODE_VALUE);
      problems = problems + 1;
    end
    else begin
      $display("four-state: IDCODE read %h", idcode);
    end
    if (problems == 0)
      $display("four-state: PASS no control output unknown in reset or after it");
    else
      $display("four-state: FAIL %0d unknown samples, %0d problems in all", unknown_samples, problems);
    $finish;
  end

endmodule
