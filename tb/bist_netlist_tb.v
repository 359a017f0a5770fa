// GALLEY-FRC memory BIST bench for the gate-level netlist

`timescale 1ns / 1ps

module bist_netlist_tb;

  parameter RUN_LIMIT = 50000;
  parameter RESET_TCK_CYCLES = 4;
  parameter POLL_IDLE = 16;
  parameter REPORT_EVERY = 10;
  parameter MACROS = 12;
  parameter STATUS_BITS = 122;
  parameter IDCODE_VALUE = 32'h10F3C001;

  localparam IR_IDCODE = 4'b0001;
  localparam IR_MBIST_CTRL = 4'b1000;
  localparam IR_MBIST_STATUS = 4'b1001;

  // Clocks: core 120 MHz, ring 25 MHz, tck 20 MHz
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;

  always begin
    #4.166 core_clk = 1'b1;
    #4.167 core_clk = 1'b0;
  end

  always #20 ring_clk = ~ring_clk;
  always #25 tck = ~tck;

  // Inputs, functional mode and idle traffic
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

  // Cycle counts and tallies
  integer core_cycle = 0;
  integer tck_cycle = 0;
  integer problems = 0;

  always @(posedge core_clk) core_cycle = core_cycle + 1;
  always @(posedge tck) tck_cycle = tck_cycle + 1;

  // Macro names in the order of the status register
  reg [8*3-1:0] names [0:MACROS-1];

  initial begin
    names[0] = "PT0";
    names[1] = "PT1";
    names[2] = "DT0";
    names[3] = "DT1";
    names[4] = "DT2";
    names[5] = "DT3";
    names[6] = "CT0";
    names[7] = "CT1";
    names[8] = "FB0";
    names[9] = "FB1";
    names[10] = "FB2";
    names[11] = "FB3";
  end

  // One test clock: drive on the falling edge, sample tdo on the rising edge
  task tap_step;
    input mode;
    input data_in;
    output data_out;
    begin
      @(negedge tck);
      tms = mode;
      tdi = data_in;
      @(posedge tck);
      data_out = tdo;
    end
  endtask

  task tap_idle;
    input integer count;
    integer step;
    reg unused;
    begin
      for (step = 0; step < count; step = step + 1)
        tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Shift a register from Run-Test/Idle, ending in Run-Test/Idle
  task tap_shift;
    input instruction;
    input [127:0] data_in;
    input integer length;
    output [127:0] data_out;
    integer index;
    reg unused;
    reg out_bit;
    begin
      data_out = 128'h0;
      tap_step(1'b1, 1'b0, unused);
      if (instruction)
        tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (index = 0; index < length; index = index + 1) begin
        tap_step(index == length - 1, data_in[index], out_bit);
        data_out[index] = out_bit;
      end
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Load an instruction, checking the captured 0b0001
  task tap_instruction;
    input [3:0] code;
    reg [127:0] captured;
    begin
      tap_shift(1'b1, {124'h0, code}, 4, captured);
      if (captured[3:0] !== 4'b0001) begin
        $display("bist-netlist: FAIL instruction register captured %b, expected 0001", captured[3:0]);
        problems = problems + 1;
      end
    end
  endtask

  // Expected fault, from the plusargs
  integer fault_macro;
  integer fault_address;
  integer polls;
  integer start_core_cycle;
  integer start_tck_cycle;
  integer first_tck_cycle;
  integer done_core_cycle;
  integer macro;
  integer failed_macros;
  reg [127:0] captured;
  reg ignored;
  reg running;
  reg done;
  reg macro_failed;
  reg [8:0] macro_address;
  reg expect_failed;
  reg [8:0] expect_address;

  initial begin
    if (!$value$plusargs("fault_macro=%d", fault_macro))
      fault_macro = -1;
    if (!$value$plusargs("fault_address=%h", fault_address))
      fault_address = 0;
    if (fault_macro >= MACROS) begin
      $display("bist-netlist: FAIL fault macro %0d does not exist", fault_macro);
      $finish;
    end
    if (fault_macro >= 0)
      $display("bist-netlist: expecting macro %0d (%0s) to fail first at address 0x%03h, every other macro to pass",
               fault_macro, names[fault_macro], fault_address[8:0]);
    else
      $display("bist-netlist: expecting every macro to pass");
  end

  // Release the resets, the TAP's with tms high
  initial begin
    repeat (RESET_TCK_CYCLES) @(posedge tck);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge tck) trst_n = 1'b1;
    $display("bist-netlist: resets released at %0.3f ns", $realtime);
  end

  // Stop a run that never ends
  initial begin
    wait (trst_n === 1'b1);
    wait (core_cycle > RUN_LIMIT + 5000);
    $display("bist-netlist: FAIL time-out at core cycle %0d, %0d polls, memory BIST never seen done", core_cycle, polls);
    $finish;
  end

  initial begin
    wait (trst_n === 1'b1);
    repeat (2) @(posedge tck);

    // Leave Test-Logic-Reset and read IDCODE
    tap_step(1'b0, 1'b0, ignored);
    first_tck_cycle = tck_cycle;
    tap_shift(1'b0, 128'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $display("bist-netlist: FAIL IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE);
      problems = problems + 1;
    end
    else begin
      $display("bist-netlist: IDCODE %h at tck cycle %0d", captured[31:0], tck_cycle);
    end

    // Start the run: a 1 in MBIST_CTRL bit 0 at Update-DR
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 128'h1, 2, captured);
    start_core_cycle = core_cycle;
    start_tck_cycle = tck_cycle;
    $display("bist-netlist: memory BIST started at core cycle %0d, tck cycle %0d", start_core_cycle, start_tck_cycle);

    // Poll MBIST_CTRL until done
    polls = 0;
    done = 1'b0;
    while (done !== 1'b1) begin
      tap_idle(POLL_IDLE);
      tap_shift(1'b0, 128'h0, 2, captured);
      polls = polls + 1;
      running = captured[0];
      done = captured[1];
      if (^captured[1:0] === 1'bx) begin
        $display("bist-netlist: FAIL MBIST_CTRL read %b at poll %0d", captured[1:0], polls);
        $finish;
      end
      if (polls % REPORT_EVERY == 0 || done === 1'b1)
        $display("bist-netlist: poll %0d, %0d core_clk cycles after the start: running %b, done %b", polls,
                 core_cycle - start_core_cycle, running, done);
      if (polls == 1 && done === 1'b1) begin
        $display("bist-netlist: FAIL MBIST_CTRL shows done at the first poll after the start");
        problems = problems + 1;
      end
    end
    done_core_cycle = core_cycle;
    if (running !== 1'b0) begin
      $display("bist-netlist: FAIL MBIST_CTRL shows running and done together");
      problems = problems + 1;
    end

    // Read the results
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 128'h0, STATUS_BITS, captured);
    $display("bist-netlist: MBIST_STATUS 0x%031h", captured[STATUS_BITS-1:0]);
    if (^captured[STATUS_BITS-1:0] === 1'bx) begin
      $display("bist-netlist: FAIL MBIST_STATUS has unknown bits");
      problems = problems + 1;
    end
    if (captured[0] !== 1'b1) begin
      $display("bist-netlist: FAIL MBIST_STATUS done is %b", captured[0]);
      problems = problems + 1;
    end
    if (captured[1] !== (fault_macro < 0)) begin
      $display("bist-netlist: FAIL MBIST_STATUS all passed is %b, expected %b", captured[1], fault_macro < 0);
      problems = problems + 1;
    end

    // Check each macro
    failed_macros = 0;
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      macro_failed = captured[2 + 10 * macro];
      macro_address = captured[3 + 10 * macro +: 9];
      expect_failed = (macro == fault_macro);
      expect_address = expect_failed ? fault_address : 9'h0;
      if (macro_failed === 1'b1)
        failed_macros = failed_macros + 1;
      if (macro_failed === expect_failed && macro_address === expect_address) begin
        if (macro_failed)
          $display("bist-netlist: macro %2d %0s: failed, first failing address 0x%03h, as planted", macro, names[macro],
                   macro_address);
        else
          $display("bist-netlist: macro %2d %0s: passed", macro, names[macro]);
      end
      else begin
        $display("bist-netlist: FAIL macro %2d %0s: failed %b at address 0x%03h, expected failed %b at 0x%03h", macro,
                 names[macro], macro_failed, macro_address, expect_failed, expect_address);
        problems = problems + 1;
      end
    end

    // Judge
    $display("bist-netlist: run took %0d core_clk cycles from the start to done seen, %0d polls; the TAP session took %0d tck cycles",
             done_core_cycle - start_core_cycle, polls, tck_cycle - first_tck_cycle);
    if (done_core_cycle - start_core_cycle > RUN_LIMIT) begin
      $display("bist-netlist: FAIL the run took more than %0d core_clk cycles", RUN_LIMIT);
      problems = problems + 1;
    end
    if (problems == 0 && fault_macro < 0)
      $display("bist-netlist: PASS all %0d macros passed in %0d core_clk cycles, %0d tck cycles", MACROS,
               done_core_cycle - start_core_cycle, tck_cycle - first_tck_cycle);
    else if (problems == 0)
      $display("bist-netlist: PASS planted fault reported: macro %0d %0s first failing at 0x%03h, the other %0d passed",
               fault_macro, names[fault_macro], fault_address[8:0], MACROS - 1);
    else
      $display("bist-netlist: FAIL %0d problems, %0d macros failed", problems, failed_macros);
    $finish;
  end

endmodule
