// JTAG test access port

module jtag_tap
  import galley_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,
  input  logic scan_en,
  output logic start_request,
  input  logic start_acknowledge,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_passed,
  input  logic [10*MACROS-1:0] bist_results
);

  localparam int STATUS_BITS = 10 * MACROS + 2;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10F3C001;

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] data_next;
  logic [STATUS_BITS-1:0] capture_value;
  logic data_enable;
  logic data_clk;
  logic acknowledge_sync;
  logic running_sync;
  logic done_sync;
  logic start_pending;
  logic done_visible;

  // Choose the next TAP state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Reset straight from trst_n, with no synchronizer, so that every TAP of the chain leaves
  // Test-Logic-Reset on the same edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Make the instruction current on the falling edge of tck in Update-IR, and IDCODE on the falling edge in
  // Test-Logic-Reset, as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Synchronize the BIST state
  sync_2ff u_acknowledge_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(start_acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_running_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_running),
    .q(running_sync)
  );

  sync_2ff u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  // Hide the last run's done until the controller has answered the start
  assign start_pending = start_request || acknowledge_sync;
  assign done_visible = done_sync && !start_pending;

  // Take the start on the falling edge of tck in Update-DR, where IEEE 1149.1 updates a data register, so that
  // a start needs no later edge of tck. Hold it until acknowledged.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else if (acknowledge_sync) begin
      start_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL) && data_shift[0]) begin
      start_request <= 1'b1;
    end
  end

  // Capture the selected data register
  always_comb begin
    capture_value = '0;
    case (instruction)
      IDCODE: begin
        capture_value[31:0] = IDCODE_VALUE;
      end
      MBIST_CTRL: begin
        capture_value[1:0] = {done_visible, running_sync};
      end
      MBIST_STATUS: begin
        // Take the result vector only while done is seen, when it is held still.
        if (done_visible) begin
          capture_value = {bist_results, bist_passed, 1'b1};
        end
      end
      default: begin
        capture_value = '0;
      end
    endcase
  end

  // Shift in at the selected register's length
  always_comb begin
    data_next = {tdi, data_shift[STATUS_BITS-1:1]};
    if (instruction == IDCODE) begin
      data_next[31] = tdi;
    end
    if (instruction == MBIST_CTRL) begin
      data_next[1] = tdi;
    end
    if ((instruction != IDCODE) && (instruction != MBIST_CTRL) && (instruction != MBIST_STATUS)) begin
      data_next[0] = tdi;
    end
    if (state == CAPTURE_DR) begin
      data_next = capture_value;
    end
  end

  assign data_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  clock_gate u_data_gate (
    .clk(tck),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // Shift the shared data register
  always_ff @(posedge data_clk) begin
    data_shift <= data_next;
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
