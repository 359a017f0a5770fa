// Small TAP case for the ATPG checks

module tap_case
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  input  logic acknowledge_in,
  input  logic running_in,
  input  logic done_in,
  input  logic passed_in,
  input  logic [10*MACROS-1:0] results_in,
  output logic start_request
);

  logic start_acknowledge;
  logic bist_running;
  logic bist_done;
  logic bist_passed;
  logic [10*MACROS-1:0] bist_results;

  // Register the controller side, so that the chains set it as in the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {start_acknowledge, bist_running, bist_done, bist_passed, bist_results} <= '0;
    end else begin
      {start_acknowledge, bist_running, bist_done, bist_passed, bist_results} <=
          {acknowledge_in, running_in, done_in, passed_in, results_in};
    end
  end

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_passed(bist_passed),
    .bist_results(bist_results)
  );

endmodule
