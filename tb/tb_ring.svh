// Register ring master and monitor

  localparam int RING_TIMEOUT_CYCLES = 6000;

  // Monitor state
  bit ring_in_packet = 1'b0;
  bit ring_packet_forwarded = 1'b0;
  bit ring_packet_uncertain = 1'b0;
  bit forward_expected = 1'b0;
  bit forward_uncertain = 1'b0;
  bit [15:0] forward_word = 16'h0;
  longint ring_release_cycle = -100;

  // Response collection for the one outstanding request
  bit response_wanted = 1'b0;
  bit response_done = 1'b0;
  bit [15:0] response_words[$];
  bit [3:0] ring_sequence = 4'h0;
  int ring_ops_done = 0;

  // Words that only pass through, as another node's traffic
  int passing_words = 0;

  // Print ring traffic with +ring_debug
  bit ring_debug = 1'b0;
  initial ring_debug = $test$plusargs("ring_debug");

  always @(posedge ring_clk) begin
    if (ring_debug && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %b %04h out %b %04h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        mismatch("ring_out_valid high in ring reset");
      ring_in_packet = 1'b0;
      forward_expected = 1'b0;
      ring_release_cycle = ring_cycle;
    end else begin

      // Check the word the block owed from the previous cycle
      if (forward_expected) begin
        if (ring_out_valid === 1'b1 && ring_out_data == forward_word)
          passing_words++;
        else if (!forward_uncertain)
          mismatch($sformatf("ring word 0x%04h not forwarded (ring_out_valid %b data 0x%04h)", forward_word,
                             ring_out_valid, ring_out_data));
      end else if (ring_out_valid === 1'b1) begin
        if (response_wanted && !response_done)
          response_words.push_back(ring_out_data);
        else
          mismatch($sformatf("ring word 0x%04h sent with no response owed", ring_out_data));
      end else if (ring_out_valid !== 1'b0) begin
        mismatch("ring_out_valid unknown");
      end
      if (response_wanted && response_words.size() > 0 && (ring_out_valid !== 1'b1 || forward_expected))
        response_done = 1'b1;

      // Work out what the block owes for this cycle's input
      forward_expected = 1'b0;
      if (ring_in_valid) begin
        if (!ring_in_packet) begin
          ring_in_packet = 1'b1;
          ring_packet_uncertain = ring_cycle - ring_release_cycle <= 3;
          ring_packet_forwarded = ring_in_data[15] || ring_in_data[14:8] != 0;
          forward_word = ring_in_data[15] ? ring_in_data : {1'b0, ring_in_data[14:8] - 7'd1, ring_in_data[7:0]};
        end else begin
          forward_word = ring_in_data;
        end
        forward_expected = ring_packet_forwarded;
        forward_uncertain = ring_packet_uncertain;
      end else begin
        ring_in_packet = 1'b0;
      end
    end
  end

  // Drive one packet, cut short after stop_after words when asked
  task automatic ring_send(bit [15:0] words[$], int stop_after = -1);
    foreach (words[index]) begin
      if (stop_after >= 0 && index >= stop_after)
        break;
      @(posedge ring_clk);
      ring_in_valid <= #DRIVE_SKEW_NS 1'b1;
      ring_in_data <= #DRIVE_SKEW_NS words[index];
    end
    @(posedge ring_clk);
    ring_in_valid <= #DRIVE_SKEW_NS 1'b0;
    ring_in_data <= #DRIVE_SKEW_NS 16'h0;
  endtask

  // Every task call is inlined by Verilator, so one process performs the accesses and callers only hand them over
  bit ring_job_pending = 1'b0;
  bit ring_job_finished = 1'b0;
  bit ring_job_write = 1'b0;
  bit [15:0] ring_job_address = 16'h0;
  bit [31:0] ring_job_data = 32'h0;
  bit ring_job_checked = 1'b0;
  bit [3:0] ring_job_operation = 4'd0;
  bit [2:0] ring_job_status = 3'd0;
  bit [31:0] ring_job_read = 32'h0;

  // One register access; status 7 means no response came
  task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [2:0] status, output bit [31:0] read_data,
                             input bit checked = 1'b1, input bit [3:0] operation = 4'd0);
    wait (!ring_job_pending);
    ring_job_write = write;
    ring_job_address = address;
    ring_job_data = data;
    ring_job_checked = checked;
    ring_job_operation = operation;
    ring_job_finished = 1'b0;
    ring_job_pending = 1'b1;
    wait (ring_job_finished);
    status = ring_job_status;
    read_data = ring_job_read;
    ring_job_pending = 1'b0;
  endtask

  initial begin
    bit [2:0] status;
    bit [31:0] read_data;
    forever begin
      wait (ring_job_pending && !ring_job_finished);
      ring_worker(ring_job_write, ring_job_address, ring_job_data, status, read_data, ring_job_checked,
                  ring_job_operation);
      ring_job_status = status;
      ring_job_read = read_data;
      ring_job_finished = 1'b1;
    end
  end

  task automatic ring_worker(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [2:0] status, output bit [31:0] read_data,
                             input bit checked, input bit [3:0] operation);
    ring_request_t request;
    ring_op_c op;
    bit [15:0] words[$];
    bit [3:0] tag = ring_sequence++;
    int waited = 0;
    int expected_length;
    ring_answer_t answer;
    string kind = write ? "write" : "read";

    if (operation == 0)
      operation = write ? 4'd1 : 4'd2;
    request = '{write: write, operation: operation, address: address, data: data};
    words.push_back({1'b0, 7'd0, operation, tag});
    words.push_back(address);
    if (operation == 4'd1) begin
      words.push_back(data[31:16]);
      words.push_back(data[15:0]);
    end
    response_words.delete();
    response_done = 1'b0;
    response_wanted = 1'b1;
    @(posedge ring_clk);
    op = ring_issue(request, checked);
    ring_send(words);

    while (!response_done && waited < RING_TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    response_wanted = 1'b0;
    status = 3'd7;
    read_data = 32'h0;
    if (!response_done) begin
      mismatch($sformatf("no ring response to %s 0x%04h within %0d ring cycles", kind, address, RING_TIMEOUT_CYCLES));
      ring_abandoned(op);
      return;
    end

    // Header, status and the data words of a read
    if (response_words[0] != {1'b1, 7'd0, operation, tag})
      mismatch($sformatf("ring response header 0x%04h, expected 0x%04h", response_words[0],
                         {1'b1, 7'd0, operation, tag}));
    status = response_words.size() > 1 ? response_words[1][2:0] : 3'd7;
    if (response_words.size() > 1 && response_words[1][15:3] != 0)
      mismatch($sformatf("ring status word 0x%04h has bits above the status", response_words[1]));
    expected_length = operation == 4'd2 ? 4 : 2;
    if (response_words.size() != expected_length)
      mismatch($sformatf("ring response of %0d words to operation %0d at 0x%04h with status %0d, expected %0d words",
                         response_words.size(), operation, address, status, expected_length));
    if (response_words.size() == 4)
      read_data = {response_words[2], response_words[3]};
    if (operation == 4'd2 && status != 0 && read_data != 0)
      mismatch($sformatf("ring read 0x%04h answered with status %0d and data 0x%08h, expected data 0", address, status,
                         read_data));
    answer = '{status: status, data: read_data, care: '1, default: '0};
    ring_answered(op, answer);
    ring_ops_done++;
  endtask

  // Register access that must be done
  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit [2:0] expected_status = 3'd0);
    bit [2:0] status;
    bit [31:0] unused;
    ring_access(1'b1, address, data, status, unused);
    if (status != expected_status && status != 3'd7)
      $display("ring: write 0x%04h answered with status %0d", address, status);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [2:0] status;
    ring_access(1'b0, address, 32'h0, status, data);
  endtask

  // Read every counter, compared against the model as each answer comes
  task automatic read_counters();
    bit [31:0] value;
    for (int address = REG_COUNTER_FIRST; address <= REG_COUNTER_LAST; address++)
      reg_read(address, value);
    $display("ring: counters read at cycle %0d", cycle);
  endtask
