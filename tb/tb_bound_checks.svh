// Checks and a planted fault bound into the RTL

// The sign-off bench stays at the pins, so this file is not included by tb/galley_frc_tb.sv. Add it as one
// more source after tb/galley_frc_tb.sv to build the bench against the RTL with these checks. The modules are
// bound by module name, so against a flat netlist they find no instance and do nothing.

// Check the ring node's reset
module ring_node_reset_check (
  input logic ring_clk,
  input logic ring_rst_sync_n,
  input logic take
);

  take_in_reset: assert property (@(posedge ring_clk) !(take && !ring_rst_sync_n))
    else $error("ring node took a header while its synchronized reset was asserted");

endmodule

bind ring_node ring_node_reset_check u_reset_check (
  .ring_clk(ring_clk),
  .ring_rst_sync_n(ring_rst_sync_n),
  .take(take)
);

// Plant a stuck-at bit in the device-table bank 2 macro, seen by memory BIST reads on port A
module macro_fault_plant #(
  parameter string TARGET = "u_dt2",
  parameter bit [8:0] FAULT_ADDRESS = 9'h137,
  parameter int FAULT_BIT = 5,
  parameter bit FAULT_VALUE = 1'b0
) (
  input logic clk,
  input logic bist_pin,
  input logic read,
  input logic [8:0] address
);

  bit target = 1'b0;
  bit faulty = 1'b0;

  // Find out whether this is the target instance
  initial begin
    string path = $sformatf("%m");
    string name = {".", TARGET, "."};
    for (int index = 0; index + name.len() <= path.len(); index++)
      if (path.substr(index, index + name.len() - 1) == name)
        target = 1'b1;
    if (target)
      galley_frc_tb.fault_present = 1'b1;
  end

  // Track whether the macro's last BIST read on port A hit the faulty word
  always @(posedge clk)
    if (target && galley_frc_tb.fault_armed && bist_pin && read)
      faulty <= address == FAULT_ADDRESS;
    else if (!galley_frc_tb.fault_armed)
      faulty <= 1'b0;

  // Force the bit on the macro's read data until the next BIST read
  always @(faulty)
    if (faulty)
      force sram_2p_512x32.a_dout[FAULT_BIT] = FAULT_VALUE;
    else
      release sram_2p_512x32.a_dout[FAULT_BIT];

endmodule

bind sram_2p_512x32 macro_fault_plant u_fault_plant (
  .clk(clk),
  .bist_pin(bist_pin),
  .read(a_bist_men && a_bist.ren),
  .address(a_bist.addr)
);

// Check the TAP's updates on the falling edge of tck
module jtag_tap_update_check (
  input logic tck,
  input logic trst_n,
  input logic [3:0] state,
  input logic [3:0] instruction,
  input logic [3:0] instruction_shift,
  input logic data_bit,
  input logic acknowledge_sync,
  input logic start_request
);

  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;

  logic in_update_ir;
  logic start_due;
  logic reset_free;

  // Take the conditions at the falling edge and check 1 ns later, after the updates have settled. A check at the
  // next rising edge would never run while tck is stopped low.
  always @(negedge tck) begin
    in_update_ir = state == UPDATE_IR;
    start_due = state == UPDATE_DR && instruction == MBIST_CTRL && data_bit && !acknowledge_sync;
    reset_free = trst_n;
    #1;
    if (reset_free && trst_n) begin
      instruction_update: assert (!in_update_ir || instruction === instruction_shift)
        else $error("instruction not updated on the falling edge of tck in Update-IR: 0b%04b, shifted 0b%04b",
                    instruction, instruction_shift);
      start_update: assert (!start_due || start_request === 1'b1)
        else $error("BIST start not taken on the falling edge of tck in Update-DR: start_request %b",
                    start_request);
    end
  end

endmodule

bind jtag_tap jtag_tap_update_check u_update_check (
  .tck(tck),
  .trst_n(trst_n),
  .state(state),
  .instruction(instruction),
  .instruction_shift(instruction_shift),
  .data_bit(data_shift[0]),
  .acknowledge_sync(acknowledge_sync),
  .start_request(start_request)
);

// Check the ring bridge's held data against the synchronized handshake
module ring_bridge_hold_check (
  input logic ring_clk,
  input logic core_clk,
  input logic answered,
  input logic request_sync,
  input logic [2:0] response_status,
  input logic [31:0] response_rdata,
  input logic access_write,
  input logic [15:0] access_address,
  input logic [31:0] access_wdata
);

  realtime response_changed = -1.0;
  realtime request_changed = -1.0;
  realtime ring_edge = 0.0;
  realtime core_edge = 0.0;

  // Note the last change of the held data. Wait for it in a loop, because Verilator takes an always block with
  // an event list and no timing control for combinational logic and evaluates it only at time 0.
  initial forever begin
    @(response_status or response_rdata);
    response_changed = $realtime;
  end

  initial forever begin
    @(access_write or access_address or access_wdata);
    request_changed = $realtime;
  end

  // Flag any change since the previous ring_clk edge, where the synchronized acknowledge rose, not only one within
  // a core_clk cycle of the edge that takes the response. The response must hold from the load that raised the
  // acknowledge, so the bound needs no clock ratio.
  always @(posedge ring_clk) begin
    if (answered && response_changed >= ring_edge)
      $error("ring bridge response changed %0.3f ns before a ring_clk edge that took it with the synchronized %s",
             $realtime - response_changed, "acknowledge");
    ring_edge = $realtime;
  end

  // Hold the request data over every core_clk cycle that ends with the synchronized request high
  always @(posedge core_clk) begin
    if (request_sync && request_changed >= core_edge)
      $error("ring bridge request data changed %0.3f ns before a core_clk edge with the synchronized request high",
             $realtime - request_changed);
    core_edge = $realtime;
  end

endmodule

bind ring_bridge ring_bridge_hold_check u_hold_check (
  .ring_clk(ring_clk),
  .core_clk(core_clk),
  .answered(answered),
  .request_sync(request_sync),
  .response_status(response_status),
  .response_rdata(response_rdata),
  .access_write(access_write),
  .access_address(access_address),
  .access_wdata(access_wdata)
);

// Check the memory BIST results against the TAP's synchronized done
module jtag_tap_results_check (
  input logic tck,
  input logic capture,
  input logic done_visible,
  input logic bist_passed,
  input logic [10*galley_pkg::MACROS-1:0] bist_results
);

  realtime changed = -1.0;
  realtime tck_edge = 0.0;

  initial forever begin
    @(bist_passed or bist_results);
    changed = $realtime;
  end

  // Hold the results over the tck cycle before each capture of MBIST_STATUS with done seen
  always @(posedge tck) begin
    if (capture && done_visible && changed >= tck_edge)
      $error("BIST results changed %0.3f ns before a tck edge that captured them with the synchronized done",
             $realtime - changed);
    tck_edge = $realtime;
  end

endmodule

bind jtag_tap jtag_tap_results_check u_results_check (
  .tck(tck),
  .capture((state == CAPTURE_DR) && (instruction == MBIST_STATUS)),
  .done_visible(done_visible),
  .bist_passed(bist_passed),
  .bist_results(bist_results)
);
