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
  integer fault = -1;
  reg stop_on_fail = 1'b0;
  reg done = 1'b0;
  reg [CHAINS-1:0] expected;
  reg [CHAINS-1:0] care;
  reg [INPUT_BITS-1:0] force_value;
  reg [OUTPUT_BITS-1:0] measure;
  reg [OUTPUT_BITS-1:0] measure_care;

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
        if (first_unknown < 0)
          first_unknown = pattern;
      end else begin
        mismatches = mismatches + 1;
        if (first_mismatch < 0)
          first_mismatch = pattern;
      end
      if (mismatches + unknowns <= PRINT_LIMIT) begin
        if (place == "chain")
          $display("scan-patterns: %0s pattern %0d chain %0d index %0d expected %b got %b",
                   what, pattern, position, index, want, got);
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
      $display("scan-patterns: %0s %0d patterns, %0d bits compared (%0d unload, %0d output), %0d mismatches, %0d unknown, first mismatch in pattern %0d, first unknown in pattern %0d",
               (mismatches + unknowns == 0) ? "PASS" : "FAIL", patterns, shift_bits + output_bits, shift_bits,
               output_bits, mismatches, unknowns, first_mismatch, first_unknown);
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

        0: finish_run;
        default: stop("unknown stimulus record");
      endcase
    end
  end

endmodule
