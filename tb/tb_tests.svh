// Runs

  path_info_t path_p;
  path_info_t path_q;
  path_info_t path_r;
  path_info_t path_s;
  bit [15:0] next_ox = 16'h2000;
  bit traffic_stop = 1'b0;
  bit side_done = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_frames = 0;

  // Resets

  task automatic core_reset_begin();
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b0;
    core_reset_seen();
    $display("reset: core_rst_n asserted at cycle %0d", cycle);
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    $display("reset: core_rst_n released at cycle %0d", cycle);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (fab_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (fab_ready !== 1'b1)
      finish_bench($sformatf("fab_ready still low %0d cycles after the sweep should have started", limit));
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_up();
    tms = 1'b1;
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #61;
    core_rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    #23;
    ring_rst_n = 1'b1;
    #37;
    trst_n = 1'b1;
    $display("reset: all three resets released, waiting for the sweep");
    wait_ready();
    $display("reset: fab_ready high at cycle %0d", cycle);
  endtask

  // Setup shared by most runs

  task automatic set_config(bit [7:0] tag, bit [4:0] s, bit [2:0] c, bit [2:0] u);
    reg_write(REG_CONFIG, {13'h0, u, c, s, tag});
  endtask

  task automatic standard_paths();
    path_p = make_path(24'h610400, 8'd1, 8'd0, 8'h11, 6'd1, 3'd0);
    path_q = make_path(24'h610401, 8'd1, 8'd0, 8'h12, 6'd1, 3'd0);
    path_r = make_path(24'h610402, 8'd2, 8'd1, 8'h13, 6'd2, 3'd0);
    path_s = make_path(24'h610403, 8'd3, 8'd2, 8'h14, 6'd3, 3'd1);
    load_path(path_p);
    load_path(path_q);
    load_path(path_r);
    load_path(path_s);
  endtask

  task automatic standard_setup();
    set_config(8'h5A, 5'd0, 3'd3, 3'd7);
    standard_paths();
    $display("setup: configuration and four paths loaded at cycle %0d", cycle);
  endtask

  task automatic wait_side();
    while (!side_done)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_words_sent(int count, int limit = 5000);
    int waited = 0;
    while (words_sent < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (words_sent < count)
      mismatch($sformatf("only %0d of %0d words sent on the fabric link", words_sent, count));
  endtask

  // Spend every credit the block holds
  task automatic use_up_credit(path_info_t path, bit [7:0] device);
    int waited = 0;
    while ((fabric_words != 0 || credits_granted - words_sent != fabric_buffer) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(2);
    if (fabric_buffer % 4 != 0 || credits_granted - words_sent != fabric_buffer)
      mismatch($sformatf("fabric holds %0d words and %0d credits, expected none and %0d", fabric_words,
                         credits_granted - words_sent, fabric_buffer));
    drain_hold = 1'b1;
    for (int frame = 0; frame < fabric_buffer / 4; frame++) begin
      command_t command = opener(path, 8'(device + frame % 8), next_ox++, 1'b1);
      command.closing = 1'b1;
      send_command(command, ADMIT, 0, 1'b1);
    end
    rx_idle(1);
    wait_words_sent(credits_granted);
  endtask

  // Check STATUS, answered in every mode
  task automatic expect_status_register(bit [31:0] expected, string when);
    bit [2:0] status;
    bit [31:0] data;
    ring_access(1'b0, REG_STATUS, 32'h0, status, data, 1'b0);
    if (status != RING_DONE || data != expected)
      mismatch($sformatf("STATUS %s: status %0d data 0x%08h, expected status 0 data 0x%08h", when, status, data,
                         expected));
    else
      $display("ring: STATUS 0x%08h %s at cycle %0d", data, when, cycle);
  endtask

  task automatic wait_ready_low(int limit = 2000);
    int waited = 0;
    while (fab_ready !== 1'b0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (fab_ready !== 1'b0)
      mismatch($sformatf("fab_ready still high %0d cycles after the memory BIST start", limit));
  endtask

  // An exchange that the block accepted, with the index it chose
  task automatic open_exchange(path_info_t path, bit [7:0] device, output bit [15:0] ox_id, output int index,
                               input bit end_sequence = 1'b1);
    ox_id = next_ox++;
    send_command(opener(path, device, ox_id, end_sequence));
    drain();
    index = learned(path, ox_id);
    if (index < 0)
      mismatch($sformatf("opener 0x%04h from S_ID 0x%06h was not forwarded", ox_id, path.source_id));
  endtask

  // Wait until every frame received so far is decided, so that the next frame is built on its outcome
  task automatic wait_decided();
    while (pending_frames.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic send_follower(path_info_t path, bit [7:0] device, bit [15:0] ox_id, int index, bit [7:0] iu_type,
                               bit closing, int length = 4, int gap_percent = 0);
    command_t command;
    wait_decided();
    command = follower(path, device, ox_id, index < 0 ? 16'hFFFF : 16'(index), iu_type, closing);
    command.length = length;
    send_command(command, ADMIT, gap_percent);
  endtask

  // Background traffic on paths P and R, for the reset runs
  task automatic background_traffic();
    bit [15:0] ox_id;
    int index;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      command_t command;
      ox_id = next_ox++;
      send_command(opener(path_r, 8'h21, ox_id, 1'b1));
      wait_cycles(30);
      index = learned(path_r, ox_id);
      if (index >= 0) begin
        send_follower(path_r, 8'h21, ox_id, index, IU_DATA, 1'b0, 4 + random_below(12), 10);
        wait_cycles(20);
        send_follower(path_r, 8'h21, ox_id, index, IU_COMMAND, 1'b1);
      end
      command = opener(path_p, 8'h21, next_ox++, 1'b1);
      send_command(command);
      command = opener(make_path(24'h123456, 8'd9, 8'd9, 8'h0, 6'd0, 3'd0), 8'h01, next_ox++, 1'b1);
      send_command(command);
      traffic_frames += 4;
      wait_cycles(10 + random_below(20));
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge core_clk);
    traffic_stop = 1'b0;
    drain();
  endtask

  // Run 1: sustained stream on one device

  task automatic test_workload();
    command_t command;
    bit [15:0] ccw;
    bit [15:0] ox_id = 16'h1000;
    int index = -1;
    int total = 720;
    int outputs_expected = total;
    real interval;

    standard_setup();
    $display("workload: %0d four-word frames of one exchange, back to back", total);
    measuring = 1'b1;
    command = opener(path_p, 8'h40, ox_id, 1'b0);
    ccw = command.ccw;
    send_command(command, ADMIT, 0, 1'b1);
    for (int frame = 1; frame < total; frame++) begin
      bit [7:0] iu_type = (frame % 3 == 2) ? IU_DATA : IU_COMMAND;
      if (frame == 8) begin
        index = learned(path_p, ox_id);
        if (index < 0)
          finish_bench("workload: the opener's exchange index was not seen on the fabric link");
      end
      if (iu_type == IU_COMMAND)
        ccw++;
      command.rx_id = frame < 8 ? 16'hFFFF : 16'(index);
      command.seq_cnt = 16'(frame);
      command.first_sequence = frame < 8;
      command.end_sequence = frame >= 7;
      command.iu_type = iu_type;
      command.closing = frame == total - 1;
      command.ccw = ccw;
      send_command(command, ADMIT, 0, 1'b1);

      // A frame from an unknown path now and then
      if (frame % 200 == 100) begin
        send_command(opener(make_path(24'h0A0B0C, 8'd7, 8'd7, 8'h0, 6'd0, 3'd0), 8'h40, 16'h0777), ADMIT, 0, 1'b1);
        outputs_expected++;
      end
      if (frame % 100 == 0)
        $display("workload: %0d frames sent at cycle %0d", frame, cycle);
    end
    drain();
    measuring = 1'b0;
    if (output_count != outputs_expected)
      mismatch($sformatf("workload: %0d decisions seen, expected %0d", output_count, outputs_expected));
    interval = output_count > 1 ? real'(last_output_cycle - first_output_cycle) / real'(output_count - 1) : 0.0;
    $display("FIGURE decision_interval_cycles %0.3f", interval);
    $display("FIGURE decision_latency_cycles %0d", max_latency);
    read_counters();
  endtask

  // Run 2: memory BIST through the TAP

  // A run with its drain and polls, well short of a restarted one
  localparam int BIST_RUN_LIMIT = 12500;

  task automatic test_bist();
    bit [127:0] captured;
    bit [15:0] ox_id;
    int index;
    longint first_access;
    longint rise_before;
    bit [2:0] status;
    bit [31:0] data;

    standard_setup();
    open_exchange(path_p, 8'h30, ox_id, index);
    send_follower(path_p, 8'h30, ox_id, index, IU_COMMAND, 1'b0);
    drain();

    first_access = tck_cycle;
    rise_before = fab_ready_rise_cycle;
    bist_start();
    wait_ready_low();

    // Check ID and STATUS during the run
    expect_status_register(32'h2, "during memory BIST");
    ring_access(1'b0, REG_ID, 32'h0, status, data);
    if (fab_ready !== 1'b0 || fab_ready_rise_cycle != rise_before)
      mismatch("ID read not answered during memory BIST");
    side_done = 1'b0;
    fork
      begin
        ring_access(1'b0, REG_CONFIG, 32'h0, status, data);
        if (fab_ready_rise_cycle == rise_before)
          mismatch("CONFIG read answered during memory BIST");
        $display("bist: CONFIG read answered at cycle %0d", cycle);
        side_done = 1'b1;
      end
    join_none

    // Check a second start is ignored
    wait_cycles(4000);
    tap_data(128'h1, 2, captured);
    bist_wait_done();
    if (cycle - bist_start_cycle > BIST_RUN_LIMIT)
      mismatch($sformatf("memory BIST done %0d cycles after its start, as if a second start had restarted it",
                         cycle - bist_start_cycle));
    bist_check_status();
    $display("FIGURE bist_tck_cycles %0d", tck_cycle - first_access);
    wait_ready(4000);
    wait_side();

    // Every table is empty after the run
    send_follower(path_p, 8'h30, ox_id, index, IU_COMMAND, 1'b0);
    drain();
    standard_paths();
    open_exchange(path_p, 8'h30, ox_id, index);
    send_follower(path_p, 8'h30, ox_id, index, IU_DATA, 1'b1);
    open_exchange(path_s, 8'h31, ox_id, index);
    drain();
    read_counters();
  endtask

  // Run 3: core reset alone in mid-traffic

  task automatic test_core_reset();
    bit [2:0] status_during;
    bit [2:0] status_reset;
    bit [2:0] status_sweep;
    bit [31:0] data;
    bit [15:0] ox_id;
    int index;
    bit [63:0] words[$];

    // Keep the fabric's buffer small from the start, since credit granted cannot be taken back
    fabric_buffer = 64;
    standard_setup();
    open_exchange(path_p, 8'h50, ox_id, index);

    // Use up credit, four frames left behind
    $display("core_reset: filling the fabric's buffer");
    use_up_credit(path_r, 8'h60);
    for (int frame = 0; frame < 4; frame++)
      send_command(opener(path_r, 8'(8'h68 + frame), next_ox++, 1'b1), ADMIT, 0, 1'b1);
    rx_idle(1);
    wait_cycles(20);
    if (credits_granted != words_sent)
      mismatch($sformatf("fabric still shows %0d credits unused", credits_granted - words_sent));

    // Reset in mid-frame and in mid-operation
    build_command(opener(path_p, 8'h51, next_ox++, 1'b1), words);
    for (int extra = 0; extra < 290; extra++)
      words.push_back(random64());
    fork
      send_frame(words);
      begin
        wait_cycles(30);
        side_done = 1'b0;
        fork
          begin
            ring_access(1'b1, REG_CONFIG, 32'h0000_7311, status_during, data, 1'b0);
            side_done = 1'b1;
          end
        join_none
        @(posedge ring_clk);
        @(posedge ring_clk);
        core_reset_begin();
        wait_side();
        ring_access(1'b0, REG_ID, 32'h0, status_reset, data, 1'b0);
        wait_cycles(8);
        core_reset_end();
      end
    join
    if (status_during != RING_CORE_DOWN)
      mismatch($sformatf("ring write during core reset answered with status %0d, expected 3", status_during));
    if (status_reset != RING_CORE_DOWN)
      mismatch($sformatf("ring read in core reset answered with status %0d, expected 3", status_reset));
    $display("core_reset: ring answered %0d and %0d around the reset", status_during, status_reset);

    // Check registers and frames during the sweep
    side_done = 1'b0;
    fork
      begin
        bit [31:0] read_data;
        expect_status_register(32'h1, "during the sweep");
        ring_access(1'b0, REG_ID, 32'h0, status_sweep, read_data);
        if (fab_ready !== 1'b0)
          mismatch("ID read not answered during the sweep");
        ring_access(1'b0, REG_CONFIG, 32'h0, status_sweep, read_data);
        if (fab_ready !== 1'b1)
          mismatch("CONFIG read answered before the sweep ended");
        side_done = 1'b1;
      end
    join_none
    for (int frame = 0; frame < 3; frame++) begin
      command_t command = opener(path_p, 8'h52, next_ox++, 1'b1);

      // Make the last one long, since a dropped frame is never counted as cut
      if (frame == 2)
        command.length = 300;
      if (fab_ready !== 1'b0)
        mismatch("bench: a frame meant for the sweep started after it");
      send_command(command, DROP_IDLE);
    end
    wait_ready();
    wait_side();

    // The fabric's buffer is still full: nothing may be sent until it drains
    wait_cycles(100);
    if (words_sent != 0)
      mismatch($sformatf("%0d words sent after the reset with no credit granted", words_sent));
    drain_hold = 1'b0;
    fabric_buffer = 1023;
    standard_setup();
    open_exchange(path_p, 8'h50, ox_id, index);
    send_follower(path_p, 8'h50, ox_id, index, IU_COMMAND, 1'b1);
    drain();
    read_counters();

    // A frame in the first cycle after a second reset
    $display("core_reset: frame in the first cycle after the release");
    core_reset_begin();
    wait_cycles(5);
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    send_command(opener(path_p, 8'h53, next_ox++, 1'b1), DROP_OR_IGNORED);
    wait_ready();
    standard_setup();
    open_exchange(path_q, 8'h54, ox_id, index);
    send_follower(path_q, 8'h54, ox_id, index, IU_DATA, 1'b1);
    drain();
    read_counters();

    // A core reset stops a memory BIST run and clears its results
    $display("core_reset: core reset during memory BIST");
    bist_start();
    wait_cycles(3000);
    core_reset_begin();
    wait_cycles(10);

    // Check a start in reset is ignored
    begin
      bit [127:0] captured;
      bit running;
      bit done;
      tap_data(128'h1, 2, captured);
      core_reset_end();
      tap_idle(40);
      bist_poll(running, done);
      if (running || done)
        mismatch($sformatf("MBIST_CTRL running %b done %b after a core reset", running, done));
    end
    bist_check_status(1'b0);
    wait_ready();
    bist_requested = 1'b0;
    standard_setup();
    open_exchange(path_p, 8'h55, ox_id, index);
    drain();
    read_counters();

    // Results of the last run against a core reset in mid-read
    core_reset_status_reads();
    standard_setup();
    open_exchange(path_p, 8'h56, ox_id, index);
    drain();
  endtask

  // Core reset around a status read

  localparam int FAULT_MACRO = 4;
  localparam bit [8:0] FAULT_ADDRESS = 9'h137;

  // Read MBIST_STATUS from Run-Test/Idle, capturing on the seventh rising tck edge, while core_rst_n falls
  // 5 ns after falling edge reset_edge and rises two tck cycles later
  task automatic status_read_with_reset(int reset_edge, output bit [127:0] captured);
    captured = '0;
    fork
      begin
        bit out_bit;
        tap_idle(4);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int index = 0; index < MBIST_STATUS_BITS; index++) begin
          tap_step(index == MBIST_STATUS_BITS - 1, 1'b0, out_bit);
          captured[index] = out_bit;
        end
        tap_move(1'b1);
        tap_move(1'b0);
      end
      begin
        repeat (reset_edge) @(negedge tck);
        #5;
        core_rst_n = 1'b0;
        core_reset_seen();
        repeat (2) @(negedge tck);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
      end
    join
  endtask

  // Check a status read against the outcomes allowed: done low with nothing else, or the last run's results
  function automatic string status_outcome(bit [127:0] captured, bit fault_expected);
    if (!captured[0])
      return captured[121:1] == 0 ? "done low" : "";
    if (captured[1] != !fault_expected)
      return "";
    for (int macro = 0; macro < 12; macro++) begin
      bit failed = fault_expected && macro == FAULT_MACRO;
      if (captured[2 + 10 * macro] != failed || captured[3 + 10 * macro +: 9] != (failed ? FAULT_ADDRESS : 9'h0))
        return "";
    end
    return "last run's results";
  endfunction

  task automatic core_reset_status_reads();
    bit [127:0] captured;
    bit running;
    bit done;
    string outcome;

    fault_armed = 1'b1;
    if (fault_present)
      $display("core_reset: status reads over a core reset, fault planted in DT2");
    else
      $display("core_reset: status reads over a core reset, no fault planted");
    for (int reset_edge = 3; reset_edge <= 10; reset_edge++) begin
      bist_start();
      bist_wait_done();
      wait_ready(4000);
      tap_instruction(IR_MBIST_STATUS);
      status_read_with_reset(reset_edge, captured);
      outcome = status_outcome(captured, fault_present);
      if (outcome == "")
        mismatch($sformatf("MBIST_STATUS 0x%031h read with core_rst_n falling before tck edge %0d, capture on edge 7",
                           captured[121:0], reset_edge));
      else
        $display("core_reset: reset before tck edge %0d, capture on edge 7: %s, 0x%031h", reset_edge, outcome,
                 captured[121:0]);

      // Check done cleared by the reset
      tap_instruction(IR_MBIST_CTRL);
      bist_poll(running, done);
      if (running || done)
        mismatch($sformatf("MBIST_CTRL running %b done %b after a core reset", running, done));
      wait_ready();
    end
    fault_armed = 1'b0;
  endtask

  // Core reset just after a ring read is acknowledged

  localparam bit [15:0] REG_DROP_IDLE = REG_COUNTER_FIRST + 16'(CNT_DROP_IDLE);

  // Drop three frames in the sweep to give the counter a value other than 0
  task automatic drop_in_sweep();
    wait_cycles(20);
    for (int frame = 0; frame < 3; frame++) begin
      if (fab_ready !== 1'b0)
        mismatch("bench: a frame meant for the sweep started after it");
      send_command(opener(make_path(24'h123456, 8'd9, 8'd9, 8'h0, 6'd0, 3'd0), 8'(8'h40 + frame), next_ox++, 1'b1),
                   DROP_IDLE);
    end
  endtask

  // Read the counter while core_rst_n falls delay ns after the bridge's acknowledge rises, for width ns
  task automatic read_with_core_reset(input real delay, input real width, output bit [2:0] status,
                                      output bit [31:0] data, output bit between_edges);
    fork
      ring_access(1'b0, REG_DROP_IDLE, 32'h0, status, data, 1'b0);
      begin
        realtime request_edge;
        longint fall_cycle;

        // Find the acknowledge from the pins. The request rises on the third ring_clk edge after the header, and
        // the acknowledge on the sixth core_clk edge after that: two synchronizer stages, the capture, two edges
        // in the register block, then the acknowledge itself.
        wait (ring_in_valid === 1'b1);
        request_edge = $realtime - DRIVE_SKEW_NS + 3 * RING_PERIOD_NS;
        #(request_edge - $realtime);
        repeat (6) @(posedge core_clk);

        // Pulse the reset
        #(delay);
        core_rst_n = 1'b0;
        core_reset_seen();
        fall_cycle = cycle;
        #(width);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
        between_edges = cycle == fall_cycle;
      end
    join
  endtask

  // Step the reset by 3.7 ns to walk it across the core_clk phase, so that many 4 ns and 6.5 ns pulses fall between
  // two edges. At the 8.334 ns period the bench applies, no edge of core_rst_n then comes within 0.13 ns of a rising
  // core_clk edge, which keeps the fabric monitor clear of a same-time race.
  localparam real RESPONSE_RESET_STEP_NS = 3.7;
  localparam int RESPONSE_RESET_STEPS = 33;

  task automatic test_core_reset_response();
    real widths[6] = '{4.0, 6.5, 11.0, 23.0, 37.0, 50.0};
    bit [31:0] count;
    bit [2:0] status;
    bit [31:0] data;
    int whole;
    int refused;
    int between_edges;

    $display("core_reset_response: counter reads with core_rst_n pulsed after the bridge's acknowledge");
    core_reset_begin();
    core_reset_end();
    foreach (widths[index]) begin
      real width = widths[index];
      whole = 0;
      refused = 0;
      between_edges = 0;
      for (int step = 0; step < RESPONSE_RESET_STEPS; step++) begin
        real delay = 0.5 + RESPONSE_RESET_STEP_NS * step;
        bit pulse_between_edges;

        drop_in_sweep();
        wait_ready();
        reg_read(REG_DROP_IDLE, count);
        read_with_core_reset(delay, width, status, data, pulse_between_edges);

        // Accept the response whole or status 3 with data 0
        if (status == RING_DONE && data == count)
          whole++;
        else if (status == RING_CORE_DOWN && data == 0)
          refused++;
        else
          mismatch($sformatf("counter read over a %0.1f ns core reset %0.1f ns after the acknowledge: %s, %s",
                             width, delay, $sformatf("status %0d data 0x%08h", status, data),
                             $sformatf("expected status 0 data 0x%08h or status 3 data 0", count)));
        if (pulse_between_edges)
          between_edges++;
      end
      $display("core_reset_response: %0d resets of %0.1f ns, 0.5 to %0.1f ns after the acknowledge: %0d %s",
               RESPONSE_RESET_STEPS, width, 0.5 + RESPONSE_RESET_STEP_NS * (RESPONSE_RESET_STEPS - 1), whole,
               $sformatf("answered whole, %0d with status 3, %0d between core_clk edges", refused, between_edges));
    end

    // Leave the block running
    drop_in_sweep();
    wait_ready();
    reg_read(REG_DROP_IDLE, count);
  endtask

  // Core reset just after a ring operation's last word

  // Answer time in ring_clk cycles while no sweep runs
  localparam int RING_ANSWER_CYCLES = 32;

  // Step the reset by 3.7 ns over the first 63 ns after the last word, then over the bridge's acknowledge, which
  // comes about 120 ns after it, so that some accesses are done before the reset
  localparam real LAST_WORD_RESET_STEP_NS = 3.7;
  localparam int LAST_WORD_EARLY_STEPS = 18;
  localparam int LAST_WORD_ACKNOWLEDGE_STEP = 31;
  localparam int LAST_WORD_ACKNOWLEDGE_STEPS = 4;
  localparam real CORE_EDGE_CLEARANCE_NS = 0.15;

  int last_word_whole = 0;
  int last_word_refused = 0;
  int last_word_late = 0;

  // Rising core_clk edges
  realtime core_edge_time = 0.0;
  realtime core_edge_period = 8.334;

  always @(posedge core_clk) begin
    if (core_edge_time > 0.0)
      core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  function automatic real core_edge_distance(realtime at);
    real phase = at - core_edge_time;
    phase -= core_edge_period * $floor(phase / core_edge_period);
    return phase < core_edge_period - phase ? phase : core_edge_period - phase;
  endfunction

  // Access AGE_PERIOD while core_rst_n falls delay ns after the ring_clk edge that takes the last word, for width
  // ns, then read it back after the sweep. Move the pulse later in 0.2 ns steps until both of its edges clear the
  // rising core_clk edges by 0.15 ns, to keep the fabric monitor clear of a same-time race. The ring_clk phase
  // against core_clk changes from one access to the next, so the step cannot be chosen once.
  task automatic last_word_reset_access(input bit write, input bit [31:0] value, input real delay, input real width);
    bit [2:0] status;
    bit [31:0] data;
    bit taken = 1'b0;
    bit answered = 1'b0;
    realtime take_time = 0.0;
    realtime fall = 0.0;
    longint take_cycle = 0;
    longint answer_cycle = -1;
    longint ready_cycle = -1;
    bit late;
    string access;
    string expected;

    fork
      begin
        ring_access(write, REG_AGE_PERIOD, value, status, data, 1'b0);
        answered = 1'b1;
      end

      // Pulse the reset
      begin
        wait (ring_in_valid === 1'b1);
        repeat (write ? 4 : 2) @(posedge ring_clk);
        take_time = $realtime;
        take_cycle = ring_cycle;
        taken = 1'b1;
        fall = take_time + delay;
        while (core_edge_distance(fall) < CORE_EDGE_CLEARANCE_NS ||
               core_edge_distance(fall + width) < CORE_EDGE_CLEARANCE_NS)
          fall += 0.2;
        #(fall - $realtime);
        core_rst_n = 1'b0;
        core_reset_seen();
        #(width);
        core_rst_n = 1'b1;
        core_release_cycle = cycle + 1;
      end

      // Time the response and the end of the sweep in ring_clk cycles
      begin
        bit ready_fell = 1'b0;
        wait (taken);
        while (!answered) begin
          @(posedge ring_clk);
          if (fab_ready !== 1'b1)
            ready_fell = 1'b1;
          else if (ready_fell && ready_cycle < 0)
            ready_cycle = ring_cycle;
          if (ring_out_valid === 1'b1 && answer_cycle < 0)
            answer_cycle = ring_cycle;
        end
      end
    join

    // Describe the access for the messages
    late = ready_cycle >= 0 && answer_cycle >= ready_cycle;
    if (write)
      access = "write";
    else
      access = "read";
    access = $sformatf("%s of 0x%08h with a %0.1f ns core reset %0.2f ns after its last word, answered status %0d",
                       access, value, width, fall - take_time, status);
    if (late)
      access = {access, " after the sweep"};
    else if (answer_cycle >= 0)
      access = {access, $sformatf(" %0d ring_clk cycles after the last word", answer_cycle - take_cycle)};

    // Accept the response whole or status 3 with data 0
    if (write)
      expected = "status 0";
    else
      expected = $sformatf("status 0 with data 0x%08h", value);
    if (status == RING_DONE && (write || data == value))
      last_word_whole++;
    else if (status == RING_CORE_DOWN && data == 0)
      last_word_refused++;
    else if (status != 3'd7)
      mismatch($sformatf("AGE_PERIOD %s with data 0x%08h, expected %s or status 3 with data 0", access, data,
                         expected));

    // Allow a late answer only after the sweep
    if (late)
      last_word_late++;
    if (answer_cycle >= 0 && !late && answer_cycle - take_cycle > RING_ANSWER_CYCLES)
      mismatch($sformatf("AGE_PERIOD %s, later than %0d and before fab_ready rose", access, RING_ANSWER_CYCLES));
    if (late && answer_cycle - ready_cycle > RING_ANSWER_CYCLES)
      mismatch($sformatf("AGE_PERIOD %s, %0d ring_clk cycles after fab_ready rose", access,
                         answer_cycle - ready_cycle));

    // Check the reset value after the sweep
    wait_ready();
    ring_access(1'b0, REG_AGE_PERIOD, 32'h0, status, data);
    if (status != RING_DONE || data != 0)
      mismatch($sformatf("AGE_PERIOD read status %0d data 0x%08h after the sweep, expected 0, following a %s", status,
                         data, access));
  endtask

  task automatic test_core_reset_last_word();
    real widths[6] = '{4.0, 6.5, 11.0, 20.0, 37.0, 50.0};
    real delays[$];
    bit [31:0] value = 32'h0051_0000;

    for (int step = 0; step < LAST_WORD_EARLY_STEPS; step++)
      delays.push_back(0.25 + LAST_WORD_RESET_STEP_NS * step);
    for (int step = 0; step < LAST_WORD_ACKNOWLEDGE_STEPS; step++)
      delays.push_back(0.25 + LAST_WORD_RESET_STEP_NS * (LAST_WORD_ACKNOWLEDGE_STEP + step));

    // Give the watchdog 1,000 cycles for each access, since each one is followed by a sweep of about 670 cycles
    watchdog_cycles = cycle + 1000 * 2 * $size(widths) * delays.size();

    $display("core_reset_last_word: AGE_PERIOD writes and reads with core_rst_n pulsed after the last word");
    foreach (widths[index]) begin
      last_word_whole = 0;
      last_word_refused = 0;
      last_word_late = 0;
      foreach (delays[position]) begin
        real delay = delays[position];

        value++;
        last_word_reset_access(1'b1, value, delay, widths[index]);

        // Load a value for the read to return, and let the scoreboard apply it before the reset
        value++;
        reg_write(REG_AGE_PERIOD, value);
        wait_cycles(DECIDE_DELAY + 4);
        last_word_reset_access(1'b0, value, delay, widths[index]);
      end
      $display("core_reset_last_word: %0d writes and %0d reads over %0.1f ns resets, %s: %0d %s", delays.size(),
               delays.size(), widths[index],
               $sformatf("0.25 to %0.2f and %0.2f to %0.2f ns after the last word", delays[LAST_WORD_EARLY_STEPS - 1],
                         delays[LAST_WORD_EARLY_STEPS], delays[delays.size() - 1]),
               last_word_whole, $sformatf("answered whole, %0d with status 3, %0d late after the sweep",
                                          last_word_refused, last_word_late));
    end
  endtask

  // Run 4: ring reset alone

  task automatic ring_reset_pulse(int ring_cycles);
    #7;
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    bit [15:0] words[$];
    bit [2:0] status;
    bit [31:0] data;
    bit answered;
    string outcome;

    standard_setup();
    fork
      background_traffic();
    join_none
    wait_cycles(200);

    // Reset in mid-packet: the cut packet gets no response
    $display("ring_reset: reset in mid-packet");
    words = '{16'h0010, REG_PATH_SOURCE, 16'h00AB, 16'hCDEF};
    fork
      ring_send(words);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_reset_pulse(4);
      end
    join
    repeat (40) @(posedge ring_clk);
    reg_write(REG_PATH_SOURCE, 32'h0012_3456);
    reg_read(REG_PATH_SOURCE, data);

    // Reset in mid-operation: the write completes in the core and its response is lost
    $display("ring_reset: reset in mid-operation");
    words = '{16'h0011, REG_PATH_SOURCE, 16'h0065, 16'h4321};
    ring_send(words);
    ring_reset_pulse(4);
    repeat (40) @(posedge ring_clk);
    ring_access(1'b0, REG_PATH_SOURCE, 32'h0, status, data, 1'b0);
    if (status != RING_DONE || (data != 32'h0012_3456 && data != 32'h0065_4321))
      mismatch($sformatf("PATH_SOURCE 0x%08h status %0d after an interrupted write", data, status));
    outcome = data == 32'h0065_4321 ? "completed" : "was dropped";
    $display("ring_reset: interrupted write %s", outcome);

    // Sweep the reset over the operation's round trip; a response may leave only before it
    for (int offset = 0; offset < 12; offset++) begin
      words = '{{12'h001, 4'(offset)}, REG_PATH_SOURCE, 16'h0066, 16'(offset)};
      response_words.delete();
      response_done = 1'b0;
      response_wanted = 1'b1;
      ring_send(words);
      repeat (offset) @(posedge ring_clk);
      ring_reset_pulse(1);
      response_wanted = 1'b0;
      repeat (4) @(posedge ring_clk);
      reg_write(REG_PATH_DATA, 32'h0001_0100 * offset);
      reg_read(REG_PATH_DATA, data);
    end
    reg_write(REG_PATH_SOURCE, 32'h0000_0042);

    // Repeat the sweep in test mode with pulses shorter than a ring cycle, since there the reset skips the synchronizer
    // Stop the frames first, because in test mode the path table's read data is the macros' input fold.
    stop_traffic();
    $display("ring_reset: reset over the round trip with test_mode high");
    test_mode = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      words = '{{12'h001, 4'(offset)}, REG_PATH_SOURCE, 16'h0067, 16'(offset)};
      response_words.delete();
      response_done = 1'b0;
      response_wanted = 1'b1;
      ring_send(words);
      #(RING_PERIOD_NS * offset);
      ring_rst_n = 1'b0;
      #10;
      ring_rst_n = 1'b1;
      response_wanted = 1'b0;
      reg_write(REG_PATH_DATA, 32'h0002_0200 * offset);
      reg_read(REG_PATH_DATA, data);
    end
    test_mode = 1'b0;
    fork
      background_traffic();
    join_none
    reg_write(REG_PATH_SOURCE, 32'h0000_0042);

    // An access in the first ring cycle after the release
    $display("ring_reset: access in the first ring cycle after the release");
    #7;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #5;
    ring_rst_n = 1'b1;
    response_words.delete();
    response_done = 1'b0;
    response_wanted = 1'b1;
    ring_send('{16'h0022, REG_ID});
    repeat (200) @(posedge ring_clk);
    response_wanted = 1'b0;
    answered = response_done;
    if (answered && (response_words.size() != 4 || response_words[0] != 16'h8022 || response_words[1] != 0 ||
                     {response_words[2], response_words[3]} != ID_VALUE))
      mismatch("ring response to the first access after the release is malformed");
    outcome = answered ? "answered" : "ignored";
    $display("ring_reset: first access after the release %s", outcome);

    // Normal access, passing packets, a cut packet and bad requests
    reg_read(REG_ID, data);
    ring_send('{16'h0213, REG_CONFIG, 16'h1111, 16'h2222});
    ring_send('{16'h8012, 16'h0000});
    ring_send('{16'h0014, REG_PATH_SOURCE, 16'h0033}, 2);
    repeat (60) @(posedge ring_clk);
    reg_read(REG_PATH_SOURCE, data);
    ring_access(1'b0, 16'h0000, 32'h0, status, data, 1'b1, 4'd5);
    reg_read(16'h0099, data);
    reg_write(REG_ID, 32'h1);
    if (passing_words < 6)
      mismatch($sformatf("only %0d passing ring words forwarded", passing_words));
    stop_traffic();
    $display("ring_reset: %0d background frames checked", traffic_frames);
    read_counters();
  endtask

  // Run 12: packets around a ring reset, with frames flowing

  // Edges from the rise of ring_rst_n to the node's synchronized release
  localparam int RING_RELEASE_EDGES = 2;
  localparam bit [31:0] RING_PROBE_VALUE = 32'h0012_3456;

  // Drive one ring cycle: the word and the reset level set here are seen together at the next edge
  task automatic ring_cycle_drive(bit reset_n, bit valid, bit [15:0] word);
    @(posedge ring_clk);
    ring_in_valid <= #DRIVE_SKEW_NS valid;
    ring_in_data <= #DRIVE_SKEW_NS word;
    #5;
    ring_rst_n = reset_n;
  endtask

  // Hold ring_rst_n low for six edges with a write whose header arrives at header_edge, then read
  // PATH_SOURCE from probe_edge on. Edge 1 is the first edge after ring_rst_n rises, edges up to 0 see it low.
  // A write with a hop count above 0 is for another node, and must not be forwarded either.
  task automatic ring_reset_packets_case(int header_edge, int probe_edge, bit [3:0] tag, bit [6:0] hop = 7'd0);
    bit [15:0] write_words[$] = '{{1'b0, hop, 4'd1, tag}, REG_PATH_SOURCE, 16'h00A1, {12'h0A1, tag}};
    bit [15:0] probe_words[$] = '{{12'h002, tag}, REG_PATH_SOURCE};
    bit [15:0] expected[$] = '{{12'h802, tag}, 16'h0000, RING_PROBE_VALUE[31:16], RING_PROBE_VALUE[15:0]};
    int waited = 0;

    // Let the ring go quiet, then step edge by edge
    response_wanted = 1'b0;
    repeat (8) @(posedge ring_clk);
    for (int edge_number = -5; edge_number <= probe_edge + 1; edge_number++) begin
      bit valid = 1'b0;
      bit [15:0] word = 16'h0000;
      if (edge_number >= header_edge && edge_number < header_edge + 4) begin
        valid = 1'b1;
        word = write_words[edge_number - header_edge];
      end else if (edge_number >= probe_edge && edge_number < probe_edge + 2) begin
        valid = 1'b1;
        word = probe_words[edge_number - probe_edge];
      end

      // Owe a response only from the probe on
      if (edge_number == probe_edge) begin
        response_words.delete();
        response_done = 1'b0;
        response_wanted = 1'b1;
      end
      ring_cycle_drive(edge_number > 0, valid, word);
      if (ring_out_valid !== 1'b0)
        mismatch($sformatf("ring_reset_packets: ring_out_valid %b on edge %0d, before the read was answered",
                           ring_out_valid, edge_number - 1));
    end
    ring_cycle_drive(1'b1, 1'b0, 16'h0000);

    // Wait for the probe's answer
    while (!response_done && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    response_wanted = 1'b0;
    if (!response_done)
      mismatch($sformatf("ring_reset_packets: no response to the read at edge %0d after the release", probe_edge));
    else if (response_words != expected)
      mismatch($sformatf("ring_reset_packets: read at edge %0d answered with %p, expected %p", probe_edge,
                         response_words, expected));
    else
      $display("ring_reset_packets: write at edge %0d ignored, read at edge %0d answered at ring cycle %0d",
               header_edge, probe_edge, ring_cycle);
  endtask

  task automatic test_ring_reset_packets();
    bit [31:0] data;

    standard_setup();
    reg_write(REG_PATH_SOURCE, RING_PROBE_VALUE);
    fork
      background_traffic();
    join_none
    wait_cycles(200);

    // Write begun in reset and ending after the rise, read on the first edge after the release
    $display("ring_reset_packets: write from reset across the rise");
    ring_reset_packets_case(-1, RING_RELEASE_EDGES + 1, 4'h1);

    // Write wholly in reset
    $display("ring_reset_packets: write wholly in reset");
    ring_reset_packets_case(-4, RING_RELEASE_EDGES + 1, 4'h2);

    // Writes starting on each edge before the release, then a read after them
    for (int header_edge = 1; header_edge <= RING_RELEASE_EDGES; header_edge++) begin
      $display("ring_reset_packets: write on edge %0d after the rise", header_edge);
      ring_reset_packets_case(header_edge, header_edge + 4, 4'(2 + header_edge));
    end

    // Packets for the next node, in reset and before the release
    for (int header_edge = -1; header_edge <= RING_RELEASE_EDGES; header_edge++) begin
      $display("ring_reset_packets: write for the next node on edge %0d", header_edge);
      ring_reset_packets_case(header_edge, header_edge + 4 > RING_RELEASE_EDGES ? header_edge + 4 :
                              RING_RELEASE_EDGES + 1, 4'(8 + header_edge), 7'd1);
    end

    // Check that no write reached the core, and the frames around it
    reg_read(REG_PATH_SOURCE, data);
    if (data != RING_PROBE_VALUE)
      mismatch($sformatf("ring_reset_packets: PATH_SOURCE 0x%08h after the resets, expected 0x%08h", data,
                         RING_PROBE_VALUE));
    stop_traffic();
    $display("ring_reset_packets: %0d background frames checked", traffic_frames);
    read_counters();
  endtask

  // Run 5: TAP reset alone

  task automatic test_tap_reset();
    bit [127:0] captured;
    bit out_bit;
    bit [31:0] value;
    bit running;
    bit done;

    standard_setup();
    fork
      background_traffic();
    join_none
    tap_reset_by_tms();
    check_idcode();

    // Reset while frames flow, then Shift-DR on the first four edges
    $display("tap_reset: trst_n while frames flow");
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tms = 1'b1;
    #5;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #5;
    trst_n = 1'b1;
    #5;
    tms = 1'b0;
    @(posedge tck);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    value = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, out_bit);
      value[bit_index] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (value != IDCODE_VALUE)
      mismatch($sformatf("IDCODE 0x%08h after trst_n, expected 0x%08h", value, IDCODE_VALUE));

    // Bypass, and an unused code that selects it
    tap_instruction(IR_BYPASS);
    tap_data(128'hA5, 8, captured);
    if (captured[7:0] != 8'h4A)
      mismatch($sformatf("BYPASS shifted out 0x%02h, expected 0x4a", captured[7:0]));
    tap_instruction(4'b0101);
    tap_data(128'h3, 2, captured);
    if (captured[1:0] != 2'b10)
      mismatch($sformatf("unused instruction shifted out 0b%02b, expected 0b10", captured[1:0]));
    stop_traffic();

    // Reset during a memory BIST run
    $display("tap_reset: trst_n during memory BIST");
    bist_start();
    tap_idle(200);
    for (int frame = 0; frame < 2; frame++)
      send_command(opener(path_p, 8'h70, next_ox++, 1'b1), DROP_IDLE);
    #3;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    #5;
    trst_n = 1'b1;
    tap_idle(2);
    check_idcode();
    tap_instruction(IR_MBIST_CTRL);
    bist_poll(running, done);
    if (!running && !done)
      mismatch("memory BIST neither running nor done after trst_n");
    bist_wait_done();
    bist_check_status();
    wait_ready(4000);
    standard_paths();
    fork
      background_traffic();
    join_none
    wait_cycles(400);
    stop_traffic();
    read_counters();
  endtask

  // Memory BIST started with tck stopped in Update-DR

  // Allow for the two-stage start synchronizer and the discard, which take 7 core cycles in an idle block
  localparam int STOPPED_TCK_START_LIMIT = 40;

  task automatic test_tap_stopped_tck();
    bit unused;
    int waited = 0;

    // Reset the TAP and go to Run-Test/Idle
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_instruction(IR_MBIST_CTRL);

    // Shift a start into MBIST_CTRL and enter Update-DR
    bist_requested = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_move(1'b1);

    // Stop tck low after its falling edge in Update-DR
    @(negedge tck);
    tck_stop = 1'b1;
    $display("tap_stopped_tck: tck stopped in Update-DR at core cycle %0d", cycle);

    // Check that the run starts with tck stopped
    while (fab_ready !== 1'b0 && waited < STOPPED_TCK_START_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (fab_ready !== 1'b0)
      mismatch($sformatf("fab_ready still high %0d core cycles after the falling edge of tck in Update-DR",
                         STOPPED_TCK_START_LIMIT));
    else
      $display("tap_stopped_tck: fab_ready fell %0d core cycles after the falling edge", waited);
    expect_status_register(32'h2, "with tck stopped");
    if (tck !== 1'b0)
      mismatch("tck ran while it was stopped");

    // Restart tck and let the run finish
    tck_stop = 1'b0;
    $display("tap_stopped_tck: tck restarted at core cycle %0d", cycle);
    bist_wait_done();
    bist_check_status();
    wait_ready(4000);
    read_counters();
  endtask

  // Runs 6 and 7: random traffic

  typedef struct {
    int path;
    bit [7:0] device;
    bit [15:0] ox_id;
    longint last_sent;
    bit alive;
  } conversation_t;

  path_info_t random_paths[6];
  conversation_t conversations[$];
  bit ring_busy = 1'b0;

  task automatic random_ring_operation();
    int which = random_below(6);
    path_info_t owner = random_paths[random_below(6)];
    bit [10:0] device = {owner.unit_slot, 8'(8'h10 + random_below(4))};
    galley_model model = primary();
    int path_number = model.find_path(owner.source_id, owner.channel_image, owner.unit_image);
    bit [31:0] data;
    ring_busy = 1'b1;
    case (which)
      0, 1, 2: device_operation(device, 32'h2, 32'h2, 32'h8000_0000 | path_number[8:0]);
      3: device_operation(device, 32'h0, 32'h0, 32'h0);
      4: reg_read(REG_COUNTER_FIRST + 16'(random_below(14)), data);
      default: path_command(owner, 2'd3);
    endcase
    reg_read(which == 5 ? REG_PATH_RESULT : REG_DEVICE_RESULT, data);
    ring_busy = 1'b0;
  endtask

  task automatic test_random();
    int total = 700;
    int groups[6] = '{1, 1, 2, 2, 3, 4};
    bit [2:0] slots[6] = '{0, 0, 1, 1, 0, 2};
    galley_model model;
    bit [63:0] words[$];

    if (seed == 2) begin
      grant_stall_percent = 70;
      drain_stall_percent = 60;
      fabric_buffer = 40;
    end else begin
      grant_stall_percent = 25;
      drain_stall_percent = 20;
      fabric_buffer = 300;
    end
    set_config(8'(random32()), 5'(random_below(24)), 3'(random32()), 3'(random32()));
    foreach (random_paths[index]) begin
      random_paths[index] = make_path(24'h610000 + 24'(random_below(4096)), 8'(random32()), 8'(random32()),
                                      8'(8'h80 + index), 6'(groups[index]), slots[index]);
      load_path(random_paths[index]);
    end
    $display("random: seed %0d, grant stalls %0d%%, fabric buffer %0d", seed, grant_stall_percent, fabric_buffer);

    for (int step = 0; step < total; step++) begin
      int choice = random_below(100);
      int gap = chance(15) ? 20 : 0;
      bit back_to_back = chance(40);
      command_t command;
      model = primary();

      if (choice < 16) begin
        conversation_t talk;
        talk.path = random_below(6);
        talk.device = 8'(8'h10 + random_below(4));
        talk.ox_id = next_ox++;
        talk.alive = 1'b1;
        command = opener(random_paths[talk.path], talk.device, talk.ox_id, chance(60));
        if (chance(10))
          command.length = 5 + random_below(40);
        send_command(command, ADMIT, gap, back_to_back);
        talk.last_sent = cycle;
        conversations.push_back(talk);
      end else if (choice < 56) begin
        int pick = -1;
        foreach (conversations[index])
          if (conversations[index].alive && cycle - conversations[index].last_sent > 30 && (pick < 0 || chance(30)))
            pick = index;
        if (pick >= 0) begin
          conversation_t talk = conversations[pick];
          path_info_t path = random_paths[talk.path];
          int index = learned(path, talk.ox_id);
          int path_number = model.find_path(path.source_id, path.channel_image, path.unit_image);
          bit open_entry = model.opening_find(path_number, talk.ox_id) >= 0;
          if (index < 0 && !open_entry) begin
            conversations[pick].alive = chance(50);
          end else begin
            command = follower(path, talk.device, talk.ox_id, open_entry ? 16'hFFFF : 16'(index),
                               chance(50) ? IU_COMMAND : IU_DATA, chance(15));
            command.end_sequence = !open_entry || chance(50);
            if (chance(6))
              command.seq_cnt++;
            if (chance(6))
              command.ccw += 2;
            if (chance(12))
              command.length = 5 + random_below(60);
            send_command(command, ADMIT, gap, back_to_back);
            conversations[pick].last_sent = cycle;
            if (command.closing)
              conversations[pick].alive = 1'b0;
          end
        end
      end else if (choice < 62) begin
        command = opener(random_paths[random_below(6)], 8'h10, next_ox++, 1'b1);
        command.first_sequence = chance(50);
        command.seq_cnt = 16'(1 + random_below(5));
        command.rx_id = chance(50) ? 16'hFFFF : 16'(EXCHANGES + random_below(65535 - EXCHANGES));
        send_command(command, ADMIT, gap, back_to_back);
      end else if (choice < 68) begin
        command = opener(make_path(24'h700000 + 24'(random_below(100)), 8'd5, 8'd5, 8'h0, 6'd0, 3'd0), 8'h10,
                         next_ox++, 1'b1);
        send_command(command, ADMIT, gap, back_to_back);
      end else if (choice < 78) begin
        int length = chance(50) ? 3 : 1 + random_below(8);
        build_link_service(random_paths[0], next_ox++, length, words);
        if (length > 1 && chance(30))
          words[1][63:56] = 8'h08;
        send_frame(words, length > 1 ? 8'(random32()) : 8'hFF, ADMIT, gap, back_to_back);
      end else if (choice < 82) begin
        command = opener(random_paths[random_below(6)], 8'h13, next_ox++, 1'b1);
        command.length = 200 + random_below(100);
        command.closing = 1'b1;
        send_command(command, ADMIT, gap);
      end else if (choice < 85) begin
        build_link_service(random_paths[1], next_ox++, 2 + random_below(6), words);
        send_frame(words, 8'hFF, ADMIT, 0, 1'b1, 1'b1);
      end else if (choice < 89) begin
        if (!ring_busy)
          fork
            random_ring_operation();
          join_none
      end else begin
        rx_idle(1 + random_below(30));
      end
      if (step % 100 == 0)
        $display("random: step %0d at cycle %0d, %0d allowed orders", step, cycle, hypotheses.size());
    end

    // End the last open frame, then let everything leave
    build_link_service(random_paths[0], next_ox++, 4, words);
    send_frame(words);
    while (ring_busy)
      @(posedge core_clk);
    grant_stall_percent = 0;
    drain_stall_percent = 0;
    drain(60000);
    read_counters();
  endtask

  // Run 8: table loads, the path hash and device operations racing frames

  task automatic check_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] value;
    reg_write(address, data);
    reg_read(address, value);
  endtask

  task automatic test_ring_tables();
    bit [31:0] value;
    path_info_t path;
    path_info_t extra;
    bit [15:0] ox_id;
    int index;
    galley_model model;

    // Registers, their widths and their access rules
    $display("ring_tables: register access");
    reg_read(REG_ID, value);
    reg_read(REG_STATUS, value);
    check_register(REG_CONFIG, 32'hFFFF_FFFF);
    check_register(REG_AGE_PERIOD, 32'hFFFF_FFFF);
    check_register(REG_AGE_PERIOD, 32'h0);
    check_register(REG_PATH_SOURCE, 32'hFFFF_FFFF);
    check_register(REG_PATH_IMAGE, 32'hFFFF_FFFF);
    check_register(REG_PATH_DATA, 32'hFFFF_FFFF);
    check_register(REG_DEVICE_MASK, 32'hA5A5_5A5A);
    check_register(REG_DEVICE_VALUE, 32'h5A5A_A5A5);
    check_register(REG_DEVICE_CONDITION, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_COUNTER_FIRST, 32'h0);
    reg_read(16'h0005, value);
    reg_write(16'h0050, 32'h0);
    reg_read(REG_PATH_COMMAND, value);
    reg_read(REG_DEVICE_COMMAND, value);
    reg_read(REG_EXCHANGE_ABORT, value);

    // The 512-path configuration under rotations 0, 3 and 7
    $display("ring_tables: loading 512 paths");
    set_config(8'h3C, 5'd0, 3'd3, 3'd7);
    for (int port = 0; port < 8; port++) begin
      reg_write(REG_PATH_SOURCE, 32'h0061_0400 + port);
      for (int channel = 0; channel < 16; channel++) begin
        reg_write(REG_PATH_DATA, {13'h0, 3'(channel % 4), 2'b00, 6'(port), 4'(port), 4'(channel)});
        for (int unit = 0; unit < 4; unit++) begin
          reg_write(REG_PATH_IMAGE, {16'h0, 8'(unit), 8'(channel)});
          reg_write(REG_PATH_COMMAND, 32'd1);
          if (unit == 3 && channel % 4 == 0)
            reg_read(REG_PATH_RESULT, value);
        end
      end
      $display("ring_tables: paths of port %0d loaded at cycle %0d", port, cycle);
    end

    // Every path found by a frame that opens and closes an exchange
    for (int port = 0; port < 8; port++)
      for (int channel = 0; channel < 16; channel++)
        for (int unit = 0; unit < 4; unit++) begin
          command_t command;
          path = make_path(24'h610400 + port, 8'(channel), 8'(unit), {4'(port), 4'(channel)}, 6'(port),
                           3'(channel % 4));
          command = opener(path, {1'b0, 4'(channel), 3'(port)} ^ 8'(unit << 6), next_ox++, 1'b1);
          command.closing = 1'b1;
          send_command(command, ADMIT, 0, 1'b1);
        end
    drain();
    $display("ring_tables: 512 frames decided");

    // Look up under s = 16, which gives the same sets, since the fold ignores the order of the bytes
    set_config(8'h3C, 5'd16, 3'd3, 3'd7);
    path = make_path(24'h610406, 8'd13, 8'd1, 8'h6D, 6'd6, 3'd1);
    path_command(path, 2'd3);
    reg_read(REG_PATH_RESULT, value);
    set_config(8'h3C, 5'd0, 3'd3, 3'd7);

    // A third key into a full set is refused
    model = primary();
    extra = make_path(24'h610400, 8'd0, 8'd0, 8'h99, 6'd9, 3'd0);
    for (int candidate = 0; candidate < 4096; candidate++) begin
      extra.source_id = 24'h620000 + candidate;
      if (model.set_index(extra.source_id, 8'd0, 8'd0) == model.set_index(24'h610400, 8'd0, 8'd0))
        break;
    end
    load_path(extra);
    reg_read(REG_PATH_RESULT, value);
    send_command(opener(extra, 8'h01, next_ox++, 1'b1));

    // Delete, look up and reload
    path = make_path(24'h610405, 8'd9, 8'd2, 8'h59, 6'd5, 3'd1);
    path_command(path, 2'd3);
    reg_read(REG_PATH_RESULT, value);
    path_command(path, 2'd2);
    reg_read(REG_PATH_RESULT, value);
    send_command(opener(path, 8'h02, next_ox++, 1'b1));
    path_command(path, 2'd2);
    reg_read(REG_PATH_RESULT, value);
    path_command(path, 2'd3);
    reg_read(REG_PATH_RESULT, value);
    load_path(extra);
    reg_read(REG_PATH_RESULT, value);
    send_command(opener(extra, 8'h01, next_ox++, 1'b1));
    drain();
    read_counters();

    // Set reconnect while allegiant to P, racing a closing IU of P on the same device
    $display("ring_tables: reconnect update against a closing IU");

    // Rotate S_ID by 24, which is s = 0 modulo 24, so that the loads below overwrite their keys in the full table
    set_config(8'h3C, 5'd24, 3'd3, 3'd7);
    standard_paths();
    for (int offset = -4; offset <= 40; offset++) begin
      bit [31:0] condition;
      command_t closing;
      bit [2:0] status;
      bit [31:0] result;
      if (offset > 8 && offset % 4 != 0)
        continue;
      open_exchange(path_p, 8'h77, ox_id, index);
      model = primary();
      condition = 32'h8000_0000 | model.find_path(path_p.source_id, path_p.channel_image, path_p.unit_image);
      reg_write(REG_DEVICE_MASK, 32'h2);
      reg_write(REG_DEVICE_VALUE, 32'h2);
      reg_write(REG_DEVICE_CONDITION, condition);
      closing = follower(path_p, 8'h77, ox_id, 16'(index), IU_STATUS, 1'b1);
      fork
        ring_access(1'b1, REG_DEVICE_COMMAND, 32'h0000_0077, status, result);
        begin
          @(posedge ring_clk);
          repeat (4) @(posedge ring_clk);
          if (offset > 3)
            wait_cycles(offset - 3);
          else if (offset < 0)
            ;
          send_command(closing);
        end
      join
      drain();
      device_operation(11'h077, 32'h0, 32'h0, 32'h0);
      reg_read(REG_DEVICE_RESULT, result);
      if (result != 0)
        mismatch($sformatf("device 0x077 left in state 0x%08h after offset %0d", result, offset));

      // Open and close on another path
      closing = opener(path_r, 8'h77, next_ox++, 1'b1);
      closing.closing = 1'b1;
      send_command(closing);
      drain();
    end
    read_counters();
  endtask

  // Run 9: exchanges

  // Longer than a round of followers to every exchange, one every four cycles
  localparam int AGEING_PERIOD = 2500;

  task automatic test_exchanges();
    bit [15:0] ox_id;
    bit [15:0] ox_two;
    int index;
    int index_two;
    int index_three;
    bit [15:0] filled_ox[$];
    int filled_index[$];
    path_info_t filled_path[$];
    bit [7:0] filled_device[$];
    bit [31:0] value;

    standard_setup();
    counterexample_cases();

    // Busy openers beyond the exchange count
    $display("exchanges: %0d busy openers", EXCHANGES + 88);
    open_exchange(path_p, 8'h01, ox_id, index);
    for (int frame = 0; frame < EXCHANGES + 88; frame++)
      send_command(opener(path_r, 8'h01, next_ox++, 1'b1), ADMIT, 0, 1'b1);
    drain();
    open_exchange(path_r, 8'h02, ox_two, index_two);
    send_follower(path_r, 8'h02, ox_two, index_two, IU_DATA, 1'b1);
    send_follower(path_p, 8'h01, ox_id, index, IU_DATA, 1'b1);
    drain();
    read_counters();

    // Two frames of a first sequence under one index, then the next sequence
    $display("exchanges: two-frame first sequence");
    send_command(opener(path_p, 8'h03, next_ox, 1'b0));
    ox_id = next_ox++;
    send_follower(path_p, 8'h03, ox_id, -1, IU_DATA, 1'b0);
    drain();
    index = learned(path_p, ox_id);
    send_follower(path_p, 8'h03, ox_id, index, IU_COMMAND, 1'b0);
    send_follower(path_p, 8'h03, ox_id, index, IU_DATA, 1'b1);
    drain();

    // Every exchange index in use, then one freed
    $display("exchanges: filling every exchange index");
    for (int frame = 0; frame < EXCHANGES; frame++) begin
      path_info_t path = frame % 2 ? path_s : path_p;
      bit [7:0] device = 8'(8'h80 + frame / 30);
      filled_path.push_back(path);
      filled_device.push_back(device);
      filled_ox.push_back(next_ox);
      send_command(opener(path, device, next_ox++, 1'b1), ADMIT, 0, 1'b1);
    end
    send_command(opener(path_q, 8'h04, next_ox++, 1'b1));
    drain();
    send_follower(filled_path[0], filled_device[0], filled_ox[0], learned(filled_path[0], filled_ox[0]), IU_DATA,
                  1'b1);
    send_command(opener(path_q, 8'h04, next_ox++, 1'b1));
    drain();
    for (int frame = 1; frame < EXCHANGES; frame++)
      send_follower(filled_path[frame], filled_device[frame], filled_ox[frame],
                    learned(filled_path[frame], filled_ox[frame]), IU_DATA, 1'b1);
    drain();
    read_counters();

    // Opening table and per-device limits
    $display("exchanges: opening table and device limits");
    for (int frame = 0; frame < 17; frame++) begin
      filled_ox[frame] = next_ox;
      send_command(opener(path_p, 8'h05, next_ox++, 1'b0), ADMIT, 0, 1'b1);
    end
    send_command(opener(path_p, 8'h05, next_ox++, 1'b1), ADMIT, 0, 1'b1);
    drain();
    for (int frame = 0; frame < 16; frame++)
      send_follower(path_p, 8'h05, filled_ox[frame], learned(path_p, filled_ox[frame]), IU_DATA, 1'b1);
    drain();
    read_counters();

    // Case 1: a second exchange keeps the device after the first closes late
    $display("exchanges: second exchange holds the device");
    open_exchange(path_p, 8'h06, ox_id, index);
    open_exchange(path_p, 8'h06, ox_two, index_two);
    send_follower(path_p, 8'h06, ox_id, index, IU_DATA, 1'b1);
    send_command(opener(path_r, 8'h06, next_ox++, 1'b1));
    drain();
    send_follower(path_p, 8'h06, ox_two, index_two, IU_DATA, 1'b1);
    drain();

    // Case 3: reconnect keeps the stored processor on later frames
    $display("exchanges: reconnect");
    open_exchange(path_p, 8'h07, ox_id, index);
    device_operation(11'h007, 32'h2, 32'h2, 32'h8000_0000 | primary().find_path(path_p.source_id,
                     path_p.channel_image, path_p.unit_image));
    open_exchange(path_q, 8'h07, ox_two, index_two);
    send_follower(path_q, 8'h07, ox_two, index_two, IU_COMMAND, 1'b0);
    send_follower(path_q, 8'h07, ox_two, index_two, IU_DATA, 1'b0);
    send_follower(path_p, 8'h07, ox_id, index, IU_DATA, 1'b0);
    drain();
    send_follower(path_q, 8'h07, ox_two, index_two, IU_DATA, 1'b1);

    // Exchange abort over the ring
    $display("exchanges: abort");
    reg_write(REG_EXCHANGE_ABORT, 32'(index));
    reg_write(REG_EXCHANGE_ABORT, 32'(index));
    send_follower(path_p, 8'h07, ox_id, index, IU_DATA, 1'b0);
    drain();
    read_counters();

    // Check OX_ID bits 10:0 only
    $display("exchanges: OX_ID check");
    open_exchange(path_p, 8'h0A, ox_id, index);
    send_follower(path_p, 8'h0A, ox_id ^ 16'h0004, index, IU_DATA, 1'b0);
    send_follower(path_p, 8'h0A, ox_id ^ 16'h8800, index, IU_DATA, 1'b1);
    drain();

    // Take over an opening entry
    $display("exchanges: opening entry taken over");
    ox_id = next_ox++;
    send_command(opener(path_p, 8'h0B, ox_id, 1'b0));
    drain();
    index = learned(path_p, ox_id);
    send_command(opener(path_p, 8'h0B, ox_id, 1'b0));
    drain();
    index_two = learned(path_p, ox_id);

    // Keep the entry past openers without one
    begin
      command_t command = opener(path_p, 8'h0B, ox_id, 1'b0);
      command.closing = 1'b1;
      send_command(command);
      wait_decided();
      command = follower(path_p, 8'h0B, ox_id, 16'hFFFF, IU_DATA, 1'b0);
      command.end_sequence = 1'b0;
      send_command(command);
    end
    send_command(opener(path_p, 8'h0B, ox_id, 1'b1));
    drain();
    index_three = learned(path_p, ox_id);
    send_follower(path_p, 8'h0B, ox_id, -1, IU_DATA, 1'b0);
    send_follower(path_p, 8'h0B, ox_id, index, IU_DATA, 1'b1);
    send_follower(path_p, 8'h0B, ox_id, index_two, IU_DATA, 1'b1);
    send_follower(path_p, 8'h0B, ox_id, index_three, IU_DATA, 1'b1);
    drain();

    // Release at a count set to zero
    $display("exchanges: device counts changed by the ring");
    open_exchange(path_p, 8'h0C, ox_id, index);
    device_operation(11'h00C, 32'h1E00_0000, 32'h0, 32'h0);
    send_follower(path_p, 8'h0C, ox_id, index, IU_DATA, 1'b1);
    drain();
    device_operation(11'h00C, 32'h0, 32'h0, 32'h0);
    reg_read(REG_DEVICE_RESULT, value);

    // Accept on a free device marked waiting
    open_exchange(path_p, 8'h0D, ox_id, index);
    device_operation(11'h00D, 32'hFFFF_FFFF, 32'h2, 32'h0);
    send_follower(path_p, 8'h0D, ox_id, index, IU_DATA, 1'b0);
    drain();
    device_operation(11'h00D, 32'h0, 32'h0, 32'h0);
    reg_read(REG_DEVICE_RESULT, value);
    send_follower(path_p, 8'h0D, ox_id, index, IU_DATA, 1'b1);
    drain();
    device_operation(11'h00D, 32'h0, 32'h0, 32'h0);
    reg_read(REG_DEVICE_RESULT, value);

    // Open on a free device marked waiting
    device_operation(11'h00E, 32'hFFFF_FFFF, 32'h2, 32'h0);
    open_exchange(path_p, 8'h0E, ox_id, index);
    device_operation(11'h00E, 32'h0, 32'h0, 32'h0);
    reg_read(REG_DEVICE_RESULT, value);
    send_follower(path_p, 8'h0E, ox_id, index, IU_DATA, 1'b1);
    drain();
    read_counters();

    // Time-outs with a short period, and case 1 with a time-out
    $display("exchanges: time-outs");
    reg_write(REG_AGE_PERIOD, 32'd300);
    open_exchange(path_p, 8'h08, ox_id, index);
    open_exchange(path_p, 8'h08, ox_two, index_two);
    for (int beat = 0; beat < 7; beat++) begin
      wait_cycles(140);
      send_follower(path_p, 8'h08, ox_two, index_two, IU_DATA, 1'b0);
    end
    send_command(opener(path_r, 8'h08, next_ox++, 1'b1));
    send_follower(path_p, 8'h08, ox_id, index, IU_DATA, 1'b0);
    drain();
    read_counters();
    open_exchange(path_s, 8'h09, ox_id, index);
    wait_cycles(450);
    send_follower(path_s, 8'h09, ox_id, index, IU_DATA, 1'b0);
    wait_cycles(1000);
    for (int device = 8'h08; device <= 8'h09; device++) begin
      command_t command = opener(path_r, 8'(device), next_ox++, 1'b1);
      command.closing = 1'b1;
      send_command(command);
    end
    drain();
    reg_write(REG_AGE_PERIOD, 32'd0);
    read_counters();

    // Age every exchange index: fill them all, keep them alive for three rounds, let them all time out
    $display("exchanges: ageing every exchange index");
    reg_write(REG_AGE_PERIOD, AGEING_PERIOD);
    filled_path.delete();
    filled_device.delete();
    filled_ox.delete();
    for (int frame = 0; frame < EXCHANGES; frame++) begin
      path_info_t path = frame % 2 ? path_s : path_p;
      bit [7:0] device = 8'(8'hA0 + frame / 30);
      filled_path.push_back(path);
      filled_device.push_back(device);
      filled_ox.push_back(next_ox);
      send_command(opener(path, device, next_ox++, 1'b1), ADMIT, 0, 1'b1);
    end
    for (int round = 0; round < 3; round++) begin
      wait_decided();
      for (int frame = 0; frame < EXCHANGES; frame++)
        send_command(follower(filled_path[frame], filled_device[frame], filled_ox[frame],
                              16'(learned(filled_path[frame], filled_ox[frame])), IU_DATA, 1'b0), ADMIT, 0, 1'b1);
      $display("exchanges: ageing round %0d sent by cycle %0d", round, cycle);
    end
    wait_decided();
    wait_cycles(2 * AGEING_PERIOD + 40 + 12 * EXCHANGES);
    read_counters();

    // Every index freed by a time-out can be opened again
    $display("exchanges: every exchange index opened again");
    reg_write(REG_AGE_PERIOD, 32'd0);
    for (int frame = 0; frame < EXCHANGES; frame++)
      send_command(opener(filled_path[frame], filled_device[frame], next_ox++, 1'b1), ADMIT, 0, 1'b1);
    drain();
    read_counters();
  endtask

  // Run 10: frame shapes and the fabric holding back credit

  task automatic test_frames();
    bit [15:0] ox_id;
    int index;
    bit [63:0] words[$];
    command_t command;

    // Keep the fabric's buffer small from the start, since credit granted cannot be taken back
    fabric_buffer = 64;
    standard_setup();

    // An ABTS between command frames, and a 300-word frame
    $display("frames: link service and a 300-word frame");
    open_exchange(path_p, 8'h11, ox_id, index);
    send_follower(path_p, 8'h11, ox_id, index, IU_COMMAND, 1'b0);
    build_link_service(path_p, ox_id, 3, words);
    send_frame(words, 8'h0F);
    send_follower(path_p, 8'h11, ox_id, index, IU_COMMAND, 1'b0);
    drain();
    send_follower(path_p, 8'h11, ox_id, index, IU_DATA, 1'b0, 300);
    drain();
    send_follower(path_p, 8'h11, ox_id, index, IU_DATA, 1'b0, 267);
    send_follower(path_p, 8'h11, ox_id, index, IU_DATA, 1'b0, 268);
    drain();

    // Short frames, non-FICON frames and a frame ended by a new rx_sof
    for (int length = 1; length <= 4; length++) begin
      build_link_service(path_q, next_ox++, length, words);
      send_frame(words, 8'(8'h80 >> length), ADMIT, 0, 1'b1);
    end
    build_link_service(path_q, next_ox++, 9, words);
    words[1][63:56] = 8'h08;
    send_frame(words, 8'h03);
    build_link_service(path_q, next_ox++, 2, words);
    send_frame(words, 8'hFF, ADMIT, 0, 1'b1, 1'b1);
    command = follower(path_p, 8'h11, ox_id, 16'(index), IU_DATA, 1'b0);
    command.length = 7;
    build_command(command, words);
    send_frame(words, 8'hFF, ADMIT, 0, 1'b1, 1'b1);
    build_link_service(path_q, next_ox++, 3, words);
    send_frame(words);
    drain();

    // A gap in rx_valid in mid-frame with credit available
    $display("frames: rx_valid gaps in mid-frame");
    for (int frame = 0; frame < 6; frame++)
      send_follower(path_p, 8'h11, ox_id, index, IU_DATA, 1'b0, 20 + 10 * frame, 30);
    send_follower(path_p, 8'h11, ox_id, index, IU_DATA, 1'b1, 40, 50);
    drain();

    // The fabric holds back credit while accepted frames arrive back to back
    $display("frames: fabric holds back credit");
    use_up_credit(path_r, 8'h20);
    wait_cycles(30);
    for (int frame = 0; frame < 40; frame++) begin
      command = opener(path_s, 8'(8'h40 + frame), next_ox++, 1'b1);
      command.closing = 1'b1;
      send_command(command, frame < 16 ? ADMIT : DROP_FULL, 0, 1'b1, 1'b0);
    end
    rx_idle(1);
    wait_cycles(100);
    drain_hold = 1'b0;
    drain();

    // The buffer fills with long frames before the slots do
    $display("frames: frame buffer full");
    use_up_credit(path_r, 8'h20);
    wait_cycles(30);
    for (int frame = 0; frame < 5; frame++) begin
      command = opener(path_r, 8'(8'h30 + frame), next_ox++, 1'b1);
      command.length = 267;
      command.closing = 1'b1;
      send_command(command, frame < 3 ? ADMIT : DROP_FULL, 0, 1'b0, 1'b0);
    end
    wait_cycles(50);
    drain_hold = 1'b0;
    fabric_buffer = 1023;
    drain();
    read_counters();
  endtask

  // Run 11: memory BIST entry in mid-frame, and credit after BIST

  task automatic test_bist_entry();
    bit [15:0] ox_id;
    int index;
    command_t command;
    bit [63:0] words[$];
    int sent_before;

    // Keep the fabric's buffer small from the start, since credit granted cannot be taken back
    fabric_buffer = 64;
    standard_setup();
    open_exchange(path_p, 8'h12, ox_id, index);

    // Start memory BIST in the middle of a 267-word frame
    $display("bist_entry: BIST start in mid-frame");
    tap_instruction(IR_MBIST_CTRL);
    command = follower(path_p, 8'h12, ox_id, 16'(index), IU_DATA, 1'b0);
    command.length = 267;
    build_command(command, words);
    fork
      send_frame(words);
      begin
        wait_cycles(40);
        bist_requested = 1'b1;
        begin
          bit [127:0] captured;
          tap_data(128'h1, 2, captured);
        end
        $display("bist_entry: start shifted in at cycle %0d", cycle);
      end
    join
    for (int frame = 0; frame < 3; frame++)
      send_command(opener(path_q, 8'h13, next_ox++, 1'b1), DROP_IDLE);
    bist_wait_done();
    bist_check_status();
    wait_ready(4000);
    send_command(opener(path_p, 8'h12, next_ox++, 1'b1));
    drain();
    standard_paths();
    open_exchange(path_p, 8'h12, ox_id, index);
    send_follower(path_p, 8'h12, ox_id, index, IU_DATA, 1'b1);
    drain();
    read_counters();

    // 64 credits held while idle, then BIST: only credit granted after the rise may be used
    $display("bist_entry: credits held across BIST");
    wait_cycles(200);
    if (credits_granted - words_sent != 64)
      mismatch($sformatf("fabric shows %0d credits held, expected 64", credits_granted - words_sent));
    bist_start();
    grant_budget = 8;
    bist_wait_done();
    wait_ready(4000);
    standard_paths();
    sent_before = words_sent;
    for (int frame = 0; frame < 4; frame++)
      send_command(opener(path_r, 8'(8'h14 + frame), next_ox++, 1'b1));
    wait_cycles(300);
    if (words_sent > 8)
      mismatch($sformatf("%0d words sent after BIST on 8 credits", words_sent));
    grant_budget = -1;
    fabric_buffer = 1023;
    drain();
    read_counters();
  endtask

  // Run selection

  bit test_go = 1'b0;
  bit test_finished = 1'b0;

  // Give each run its own process to keep the generated functions small enough to compile quickly
  `define GALLEY_RUN(name, body) \
    initial begin \
      wait (test_go); \
      if (test_name == name) begin \
        body; \
        test_finished = 1'b1; \
      end \
    end

  `GALLEY_RUN("workload", test_workload())
  `GALLEY_RUN("bist", test_bist())
  `GALLEY_RUN("core_reset", test_core_reset(); test_core_reset_response(); test_core_reset_last_word())
  `GALLEY_RUN("ring_reset", test_ring_reset())
  `GALLEY_RUN("tap_reset", test_tap_reset(); test_tap_stopped_tck())
  `GALLEY_RUN("random", test_random())
  `GALLEY_RUN("ring_tables", test_ring_tables())
  `GALLEY_RUN("exchanges", test_exchanges())
  `GALLEY_RUN("frames", test_frames())
  `GALLEY_RUN("bist_entry", test_bist_entry())
  `GALLEY_RUN("ring_reset_packets", test_ring_reset_packets())

  // Parts of runs 3 and 5 on their own, for the bound checks and for repeating a sweep of reset timings
  `GALLEY_RUN("core_reset_response", test_core_reset_response())
  `GALLEY_RUN("core_reset_last_word", test_core_reset_last_word())
  `GALLEY_RUN("tap_stopped_tck", test_tap_stopped_tck())

  initial begin
    string missing;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    generator = new(seed);
    $display("bench: test %s seed %0d", test_name, seed);
    if (!(test_name inside {"workload", "bist", "core_reset", "ring_reset", "tap_reset", "random", "ring_tables",
                            "exchanges", "frames", "bist_entry", "ring_reset_packets", "tap_stopped_tck",
                            "core_reset_response", "core_reset_last_word"}))
      finish_bench($sformatf("unknown test %s", test_name));
    start_up();
    test_go = 1'b1;
    wait (test_finished);
    drain();
    if (!scoreboard_settled(missing))
      mismatch($sformatf("end of run: %s", missing));
    $display("bench: %0d frames sent, %0d fabric frames and %0d status requests checked, %0d ring operations",
             frames_sent, observed_fabric.size(), observed_status.size(), ring_ops_done);
    finish_bench("");
  end
