// GALLEY-FRC scan pattern bench

`timescale 1ps / 1ps

module scan_patterns_tb;

  parameter CHAINS = 16;
  parameter INPUT_BITS = 1;
  parameter OUTPUT_BITS = 1;
  parameter PERIOD_PS = 50000;
  parameter REPORT_EVERY = 100;
  parameter PRINT_LIMIT = 40;

  // Tester side
  reg tester_clk = 1'b0;
  reg scan_enable = 1'b1;
  reg [CHAINS-1:0] scan_data = {CHAINS{1'b0}};
  reg [INPUT_BITS-1:0] force_bits = {INPUT_BITS{1'b0}};
  wire [CHAINS-1:0] scan_result;
  wire [OUTPUT_BITS-1:0] strobe;

  // TAP side, driven only inside a TAP block
  reg tap_active = 1'b0;
  reg tap_tck = 1'b0;
  reg tap_tms = 1'b1;
  reg tap_tdi = 1'b0;
  reg tap_trst_n = 1'b0;
  wire [1:0] tap_result;

  `include "scan_patterns_harness.vh"

  // Stimulus and results
  reg [8*1024-1:0] stimulus_path;
  reg [8*1024-1:0] record_path;
  integer stimulus;
  integer record = 0;
  integer status;
  integer kind;
  integer chain;
  integer length;
  integer shifts;
  integer lengths [0:CHAINS-1];
  integer loading = -1;
  integer unloading = -1;
  integer captured = -1;
  integer cycle = 0;
  integer patterns = 0;
  integer shift_bits = 0;
  integer output_bits = 0;
  integer mismatches = 0;
  integer unknowns = 0;
  integer first_mismatch = -1;
  integer first_unknown = -1;
  integer tap_block = -1;
  integer tap_cycles = 0;
  integer tap_cycle = 0;
  integer tap_blocks = 0;
  integer tap_bits = 0;
  integer first_tap_mismatch = -1;
  integer first_tap_unknown = -1;
  integer fault = -1;
  reg stop_on_fail = 1'b0;
  reg done = 1'b0;
  reg [CHAINS-1:0] expected;
  reg [CHAINS-1:0] care;
  reg [INPUT_BITS-1:0] force_value;
  reg [OUTPUT_BITS-1:0] measure;
  reg [OUTPUT_BITS-1:0] measure_care;
  reg [2:0] tap_drive;
  reg [1:0] tap_expected;
  reg [1:0] tap_care;

  task failure;
    input [8*8-1:0] what;
    input integer pattern;
    input [8*8-1:0] place;
    input integer position;
    input integer index;
    input want;
    input got;
    begin
      if (got !== 1'b0 && got !== 1'b1) begin
        unknowns = unknowns + 1;
        if (place == "tap" && first_tap_unknown < 0)
          first_tap_unknown = pattern;
        else if (place != "tap" && first_unknown < 0)
          first_unknown = pattern;
      end else begin
        mismatches = mismatches + 1;
        if (place == "tap" && first_tap_mismatch < 0)
          first_tap_mismatch = pattern;
        else if (place != "tap" && first_mismatch < 0)
          first_mismatch = pattern;
      end
      if (mismatches + unknowns <= PRINT_LIMIT) begin
        if (place == "chain")
          $display("scan-patterns: %0s pattern %0d chain %0d index %0d expected %b got %b",
                   what, pattern, position, index, want, got);
        else if (place == "tap")
          $display("scan-patterns: %0s TAP block %0d cycle %0d %0s expected %b got %b",
                   what, pattern, position, index == 0 ? "tdo" : "tdo_en", want, got);
        else
          $display("scan-patterns: %0s pattern %0d output %0d expected %b got %b",
                   what, pattern, position, want, got);
      end
      // Stop only on a definite mismatch: a fault that first shows as an unknown can still show as a mismatch later
      if (stop_on_fail && !done && (got === 1'b0 || got === 1'b1))
        finish_run;
    end
  endtask

  task finish_run;
    begin
      $display("scan-patterns: %0s %0d patterns, %0d bits compared (%0d unload, %0d output), %0d TAP blocks, %0d TAP bits compared, %0d mismatches, %0d unknown, first mismatch in pattern %0d TAP block %0d, first unknown in pattern %0d TAP block %0d",
               (mismatches + unknowns == 0) ? "PASS" : "FAIL", patterns, shift_bits + output_bits, shift_bits,
               output_bits, tap_blocks, tap_bits, mismatches, unknowns, first_mismatch, first_tap_mismatch,
               first_unknown, first_tap_unknown);
      $fflush;
      if (record != 0)
        $fclose(record);
      done = 1'b1;
      $finish;
    end
  endtask

  task stop;
    input [8*80-1:0] message;
    begin
      $display("scan-patterns: FAIL %0s", message);
      done = 1'b1;
      $finish;
    end
  endtask

  // Pulse the clocks once, strobing before the rising edge
  task clock_cycle;
    input capture;
    integer c;
    begin
      #(PERIOD_PS * 2 / 5);
      if (record != 0 && unloading >= 0 && !capture)
        $fdisplay(record, "u %0d %0d %b", unloading, cycle, scan_result);
      if (record != 0 && capture)
        $fdisplay(record, "m %0d %b", captured, strobe);
      if (!capture && (((scan_result ^ expected) & care) !== {CHAINS{1'b0}})) begin
        for (c = 0; c < CHAINS; c = c + 1)
          if (care[c] && scan_result[c] !== expected[c])
            failure(scan_result[c] === 1'bx || scan_result[c] === 1'bz ? "UNKNOWN" : "MISMATCH",
                    unloading, "chain", c, lengths[c] - 1 - cycle, expected[c], scan_result[c]);
      end
      if (capture && (((strobe ^ measure) & measure_care) !== {OUTPUT_BITS{1'b0}})) begin
        for (c = 0; c < OUTPUT_BITS; c = c + 1)
          if (measure_care[c] && strobe[c] !== measure[c])
            failure(strobe[c] === 1'bx || strobe[c] === 1'bz ? "UNKNOWN" : "MISMATCH",
                    captured, "output", c, 0, measure[c], strobe[c]);
      end
      if (!capture)
        for (c = 0; c < CHAINS; c = c + 1)
          shift_bits = shift_bits + care[c];
      else
        for (c = 0; c < OUTPUT_BITS; c = c + 1)
          output_bits = output_bits + measure_care[c];
      #(PERIOD_PS / 2 - PERIOD_PS * 2 / 5);
      tester_clk = 1'b1;
      #(PERIOD_PS - PERIOD_PS / 2);
      tester_clk = 1'b0;
    end
  endtask

  // Run one TAP cycle and compare tdo and tdo_en
  // The inputs change at the start of the period, 10 ns after the previous falling edge of tck at the 50 ns
  // period, as the port budgets allow. tck rises at 1/4 and falls at 4/5, and the strobe at 9/10 sees what the
  // falling edge drove, which a tester samples at the next rising edge.
  task tap_clock;
    integer c;
    begin
      tap_tms = tap_drive[0];
      tap_tdi = tap_drive[1];
      tap_trst_n = tap_drive[2];
      #(PERIOD_PS / 4);
      tap_tck = 1'b1;
      #(PERIOD_PS * 4 / 5 - PERIOD_PS / 4);
      tap_tck = 1'b0;
      #(PERIOD_PS * 9 / 10 - PERIOD_PS * 4 / 5);
      if (record != 0)
        $fdisplay(record, "t %0d %0d %b", tap_block, tap_cycle, tap_result);
      if (((tap_result ^ tap_expected) & tap_care) !== 2'b00) begin
        for (c = 0; c < 2; c = c + 1)
          if (tap_care[c] && tap_result[c] !== tap_expected[c])
            failure(tap_result[c] === 1'bx || tap_result[c] === 1'bz ? "UNKNOWN" : "MISMATCH",
                    tap_block, "tap", tap_cycle, c, tap_expected[c], tap_result[c]);
      end
      tap_bits = tap_bits + tap_care[0] + tap_care[1];
      #(PERIOD_PS - PERIOD_PS * 9 / 10);
    end
  endtask

  task check_tap_end;
    begin
      if (tap_active && tap_cycle != tap_cycles)
        stop("TAP block ended after the wrong number of cycles");
    end
  endtask

  // Inject the chosen fault
  initial begin
    if ($value$plusargs("fault=%d", fault)) begin
`ifdef FAULTS
      `include "scan_patterns_faults.vh"
`elsif FAULT_SELECT
      // The netlist copy reads +fault itself and switches the fault in with a multiplexer
`else
      stop("+fault given to a bench built without faults");
`endif
    end
  end

  // Read and apply the stimulus
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      stop("no +stimulus=<file>");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0)
      stop("cannot open the stimulus file");
    if ($value$plusargs("record=%s", record_path)) begin
      record = $fopen(record_path, "w");
      if (record == 0)
        stop("cannot open the record file");
    end
    if ($test$plusargs("stop_on_fail"))
      stop_on_fail = 1'b1;
    $display("scan-patterns: zero-delay cell models, no timing checked; %0d chains, %0d inputs, %0d outputs, period %0d ps",
             CHAINS, INPUT_BITS, OUTPUT_BITS, PERIOD_PS);
    if (fault >= 0)
      $display("scan-patterns: fault %0d injected", fault);

    // Keep a flag as well as $finish, because Verilator lets the running process go on after $finish
    while (!done) begin
      status = $fscanf(stimulus, "%d", kind);
      if (status != 1)
        stop("unreadable stimulus record");
      case (kind)

        // Chain count and lengths
        4: begin
          status = $fscanf(stimulus, "%d %d", chain, shifts);
          if (status != 2 || chain != CHAINS)
            stop("stimulus chain count differs from the bench's");
        end
        5: begin
          status = $fscanf(stimulus, "%d %d", chain, length);
          if (status != 2 || chain < 0 || chain >= CHAINS)
            stop("unreadable chain length record");
          lengths[chain] = length;
        end

        // Start a shift phase
        1: begin
          status = $fscanf(stimulus, "%d %d", loading, unloading);
          if (status != 2)
            stop("unreadable shift phase record");
          if (unloading >= 0) begin
            patterns = patterns + 1;
            if (patterns % REPORT_EVERY == 0) begin
              $display("scan-patterns: unloading pattern %0d, %0d patterns, %0d bits compared, %0d mismatches, %0d unknown",
                       unloading, patterns, shift_bits + output_bits, mismatches, unknowns);
              $fflush;
            end
          end
          // tck is at 0 here, so the TAP falls back to Test-Logic-Reset under the held constants
          check_tap_end;
          tap_active = 1'b0;
          scan_enable = 1'b1;
          force_bits = {INPUT_BITS{1'b0}};
          cycle = 0;
        end

        // Shift once
        2: begin
          status = $fscanf(stimulus, "%h %h %h", scan_data, expected, care);
          if (status != 3)
            stop("unreadable shift record");
          clock_cycle(1'b0);
          cycle = cycle + 1;
        end

        // Capture once
        3: begin
          status = $fscanf(stimulus, "%h %h %h", force_value, measure, measure_care);
          if (status != 3)
            stop("unreadable capture record");
          captured = loading;
          scan_enable = 1'b0;
          scan_data = {CHAINS{1'b0}};
          force_bits = force_value;
          clock_cycle(1'b1);
          scan_data = {CHAINS{1'b0}};
          expected = {CHAINS{1'b0}};
          care = {CHAINS{1'b0}};
        end

        // Start a TAP block: clocks stopped, scan enable low, the block's forced inputs
        6: begin
          status = $fscanf(stimulus, "%d %d %h", tap_block, tap_cycles, force_value);
          if (status != 3)
            stop("unreadable TAP block record");
          if (!TAP_WIRED)
            stop("TAP block in the stimulus, but the harness wires no TAP");
          tap_blocks = tap_blocks + 1;
          if (tap_blocks == 1 || tap_blocks % REPORT_EVERY == 0) begin
            $display("scan-patterns: TAP block %0d, %0d cycles, %0d TAP bits compared so far, %0d mismatches, %0d unknown",
                     tap_block, tap_cycles, tap_bits, mismatches, unknowns);
            $fflush;
          end
          scan_enable = 1'b0;
          scan_data = {CHAINS{1'b0}};
          expected = {CHAINS{1'b0}};
          care = {CHAINS{1'b0}};
          force_bits = force_value;
          tap_tck = 1'b0;
          tap_active = 1'b1;
          tap_cycle = 0;
        end

        // One TAP cycle
        7: begin
          status = $fscanf(stimulus, "%h %h %h", tap_drive, tap_expected, tap_care);
          if (status != 3)
            stop("unreadable TAP cycle record");
          if (!tap_active)
            stop("TAP cycle outside a TAP block");
          tap_clock;
          tap_cycle = tap_cycle + 1;
        end

        0: begin
          check_tap_end;
          finish_run;
        end
        default: stop("unknown stimulus record");
      endcase
    end
  end

endmodule
