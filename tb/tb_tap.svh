// TAP driver and monitor

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h10F3_C001;
  localparam int MBIST_STATUS_BITS = 122;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tap_reset_acted = 1'b0;
  bit tdo_en_expected = 1'b0;
  int tap_checks = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the state from the pins and check tdo_en on every rising edge
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_reset_acted = 1'b1;
    end else begin
      if (tap_reset_acted && tdo_en !== tdo_en_expected) begin
        mismatch($sformatf("tdo_en %b in TAP state %s, expected %b", tdo_en, tap_state.name(), tdo_en_expected));
      end
      tap_checks++;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck)
    tdo_en_expected = trst_n && (tap_state == SHIFT_DR || tap_state == SHIFT_IR);

  // One test clock: drive on the falling edge, sample tdo on the rising edge
  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(bit mode);
    bit unused;
    tap_step(mode, 1'b0, unused);
  endtask

  task automatic tap_idle(int count);
    repeat (count) tap_move(1'b0);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Every task call is inlined by Verilator, so one process shifts the registers and callers only hand them over
  bit tap_job_pending = 1'b0;
  bit tap_job_finished = 1'b0;
  bit tap_job_instruction = 1'b0;
  bit [127:0] tap_job_in = '0;
  bit [127:0] tap_job_out = '0;
  int tap_job_length = 0;

  task automatic tap_shift(input bit instruction, input bit [127:0] data_in, input int length,
                           output bit [127:0] data_out);
    wait (!tap_job_pending);
    tap_job_instruction = instruction;
    tap_job_in = data_in;
    tap_job_length = length;
    tap_job_finished = 1'b0;
    tap_job_pending = 1'b1;
    wait (tap_job_finished);
    data_out = tap_job_out;
    tap_job_pending = 1'b0;
  endtask

  initial begin
    bit [127:0] data_out;
    forever begin
      wait (tap_job_pending && !tap_job_finished);
      tap_worker(tap_job_instruction, tap_job_in, tap_job_length, data_out);
      tap_job_out = data_out;
      tap_job_finished = 1'b1;
    end
  end

  // Shift a register, ending in Run-Test/Idle
  task automatic tap_worker(input bit instruction, input bit [127:0] data_in, input int length,
                            output bit [127:0] data_out);
    bit out_bit;
    data_out = '0;

    // Leave Test-Logic-Reset first, reading the tracked state at the falling edge, when it has settled
    @(negedge tck);
    if (tap_state == TEST_LOGIC_RESET)
      tap_move(1'b0);
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out_bit);
      data_out[index] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [127:0] captured;
    tap_shift(1'b1, {124'h0, code}, 4, captured);
    if (captured[3:0] != 4'b0001)
      mismatch($sformatf("instruction register captured 0b%04b, expected 0b0001", captured[3:0]));
  endtask

  task automatic tap_data(input bit [127:0] data_in, input int length, output bit [127:0] data_out);
    tap_shift(1'b0, data_in, length, data_out);
  endtask

  task automatic check_idcode();
    bit [127:0] captured;
    tap_data('0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE)
      mismatch($sformatf("IDCODE 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));
    else
      $display("tap: IDCODE 0x%08h at tck cycle %0d", captured[31:0], tck_cycle);
  endtask

  // Memory BIST through the TAP
  longint bist_start_cycle = -1;

  task automatic bist_start();
    bit [127:0] captured;
    bit running;
    bit done;
    tap_instruction(IR_MBIST_CTRL);
    bist_requested = 1'b1;
    tap_data(128'h1, 2, captured);
    bist_start_cycle = cycle;
    $display("tap: memory BIST started at core cycle %0d", cycle);

    // Check done cleared by the start
    bist_poll(running, done);
    if (done)
      mismatch("MBIST_CTRL shows done right after a start");
  endtask

  task automatic bist_poll(output bit running, output bit done);
    bit [127:0] captured;
    tap_data(128'h0, 2, captured);
    running = captured[0];
    done = captured[1];
  endtask

  // Poll MBIST_CTRL until done; the instruction must already be MBIST_CTRL
  task automatic bist_wait_done(int limit_polls = 400);
    bit running;
    bit done;
    int polls = 0;
    do begin
      tap_idle(16);
      bist_poll(running, done);
      polls++;
    end while (!done && polls < limit_polls);
    if (!done)
      mismatch($sformatf("memory BIST not done after %0d polls", polls));
    else if (running)
      mismatch("MBIST_CTRL shows running and done together");
    $display("tap: memory BIST done after %0d polls at core cycle %0d", polls, cycle);
  endtask

  task automatic bist_check_status(bit expect_done = 1'b1);
    bit [127:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data('0, MBIST_STATUS_BITS, captured);
    if (captured[0] != expect_done || captured[1] != expect_done)
      mismatch($sformatf("MBIST_STATUS done %b all passed %b, expected %b %b", captured[0], captured[1],
                         expect_done, expect_done));
    for (int macro = 0; macro < 12; macro++)
      if (captured[2 + 10 * macro] || captured[3 + 10 * macro +: 9] != 0)
        mismatch($sformatf("MBIST_STATUS macro %0d failed %b at address 0x%03h", macro, captured[2 + 10 * macro],
                           captured[3 + 10 * macro +: 9]));
    $display("tap: MBIST_STATUS 0x%031h", captured[121:0]);
  endtask
