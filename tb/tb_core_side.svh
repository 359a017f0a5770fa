// Fabric model and core-side monitors

  // Fabric settings that the runs change
  int fabric_buffer = 1023;
  int grant_stall_percent = 0;
  int drain_stall_percent = 0;
  bit grant_hold = 1'b0;
  bit drain_hold = 1'b0;
  int grant_budget = -1;

  // Fabric state
  int credits_granted = 0;
  int words_sent = 0;
  int fabric_words = 0;
  bit fabric_in_frame = 1'b0;
  observed_frame_c fabric_frame;
  bit fab_ready_before = 1'b0;
  longint fab_ready_rise_cycle = -1;
  int fabric_frames_dropped = 0;

  // Allow the 520 sweep cycles and three for the release synchronizer
  localparam int SWEEP_LIMIT = 523;

  // Core reset and memory BIST as the bench arranged them
  bit reset_acted = 1'b0;
  bit core_reset_pulse = 1'b0;
  longint core_release_cycle = -1;
  bit bist_requested = 1'b0;
  int bist_sweeps_pending = 0;

  // Print every frame and status request at the pins with +frame_debug
  bit frame_debug = 1'b0;
  initial frame_debug = $test$plusargs("frame_debug");

  // Exchange indexes the processors would learn from forwarded frames, by S_ID and OX_ID
  int learned_index[bit [39:0]];

  function automatic void learn_exchange(observed_frame_c observed);
    if (observed.words.size() < 4 || observed.words[1][63:56] != 8'h1B)
      return;
    learned_index[{observed.words[0][23:0], observed.words[2][63:48]}] = observed.words[2][47:32];
  endfunction

  // Drop only the frame's words still in the fabric's buffer
  function automatic void drop_partial_frame();
    if (!fabric_in_frame)
      return;
    fabric_words -= fabric_frame.words.size() < fabric_words ? fabric_frame.words.size() : fabric_words;
    fabric_in_frame = 1'b0;
    fabric_frames_dropped++;
    $display("fabric: dropped a partial frame of %0d words at cycle %0d", fabric_frame.words.size(), cycle);
  endfunction

  // Note every fall of core_rst_n. A pulse shorter than a core_clk cycle can fall between two edges, and the block
  // still resets at once, because the reset is asserted asynchronously.
  always @(negedge core_rst_n)
    core_reset_pulse = 1'b1;

  function automatic void fabric_edge();
    bit grant;
    bit in_reset = !core_rst_n || core_reset_pulse;

    // Outputs held low in reset. Check them at the first edge after a pulse as well, because the synchronized
    // reset is still asserted there.
    core_reset_pulse = 1'b0;
    if (in_reset) begin
      reset_acted = 1'b1;
      if (fab_valid !== 1'b0 || fab_ready !== 1'b0 || st_valid !== 1'b0)
        mismatch($sformatf("fab_valid %b fab_ready %b st_valid %b in core reset", fab_valid, fab_ready, st_valid));
    end
    if (!reset_acted)
      return;

    // Only known values leave the block
    if ($isunknown({fab_valid, fab_ready, st_valid}))
      mismatch($sformatf("unknown value on fab_valid %b fab_ready %b st_valid %b", fab_valid, fab_ready, st_valid));

    // fab_ready edges
    if (fab_ready_before && !fab_ready) begin
      drop_partial_frame();
      if (!in_reset && !bist_requested)
        mismatch("fab_ready fell without a core reset or a memory BIST start");
      if (!in_reset && bist_requested)
        discard_seen();
    end
    if (!fab_ready_before && fab_ready) begin
      fab_ready_rise_cycle = cycle;
      if (core_release_cycle >= 0 && cycle - core_release_cycle < 512)
        mismatch($sformatf("fab_ready rose %0d cycles after the core reset, before a 512-cycle sweep",
                           cycle - core_release_cycle));
      if (core_release_cycle >= 0 && cycle - core_release_cycle > SWEEP_LIMIT)
        mismatch($sformatf("fab_ready rose %0d cycles after the core reset, later than the %0d allowed",
                           cycle - core_release_cycle, SWEEP_LIMIT));
      core_release_cycle = -1;
      if (bist_requested) begin
        bist_requested = 1'b0;
        sweep_after_bist();
      end
      $display("fabric: fab_ready rose at cycle %0d", cycle);
    end

    // Credits
    granted_history[cycle % HISTORY] = credits_granted;
    sent_history[cycle % HISTORY] = words_sent;
    if (fab_ready === 1'b1) begin
      if (fab_valid === 1'b1) begin
        words_sent++;
        if (words_sent > credits_granted)
          mismatch($sformatf("word %0d sent on %0d credits granted since fab_ready rose", words_sent, credits_granted));
      end
      if (fab_credit)
        credits_granted++;
    end else begin
      if (fab_valid === 1'b1)
        mismatch("fab_valid high while fab_ready is low");
      credits_granted = 0;
      words_sent = 0;
    end

    // Frames
    if (fab_valid === 1'b1) begin
      if (fab_sof) begin
        if (fabric_in_frame)
          mismatch("fab_sof inside a frame");
        drop_partial_frame();
        fabric_frame = new();
        fabric_frame.tag = fab_tag;
        fabric_in_frame = 1'b1;
      end
      if (!fabric_in_frame) begin
        mismatch("fabric word outside a frame");
      end else begin
        fabric_frame.words.push_back(fab_data);
        fabric_frame.word_cycle.push_back(cycle);
        fabric_words++;
        if (fab_tag != fabric_frame.tag)
          mismatch($sformatf("fab_tag changed from 0x%02h to 0x%02h within a frame", fabric_frame.tag, fab_tag));
        if (fab_eof) begin
          if (frame_debug)
            $display("fabric %0d: frame of %0d words from cycle %0d, S_ID 0x%06h OX_ID 0x%04h RX_ID 0x%04h tag 0x%02h",
                     cycle, fabric_frame.words.size(), fabric_frame.word_cycle[0], fabric_frame.words[0][23:0],
                     fabric_frame.words.size() > 2 ? fabric_frame.words[2][63:48] : 16'h0,
                     fabric_frame.words.size() > 2 ? fabric_frame.words[2][47:32] : 16'h0, fabric_frame.tag);
          fabric_frame.last_be = fab_be;
          observed_fabric.push_back(fabric_frame);
          learn_exchange(fabric_frame);
          fabric_in_frame = 1'b0;
        end else if (fab_be != 8'hFF) begin
          mismatch($sformatf("fab_be 0x%02h before the last word of a frame", fab_be));
        end
      end
    end else if (fab_sof === 1'b1 || fab_eof === 1'b1) begin
      mismatch("fab_sof or fab_eof high while fab_valid is low");
    end
    fab_ready_before = fab_ready;

    // Status requests
    if (st_valid === 1'b1) begin
      observed_status.push_back('{data: st_data, cycle: cycle});
      if (frame_debug)
        $display("status %0d: 0x%012h", cycle, st_data);
    end

    // Drain the fabric's buffer
    if (fabric_words > 0 && !drain_hold && !chance(drain_stall_percent))
      fabric_words--;

    // Grant a credit for free space
    grant = fab_ready === 1'b1 && !grant_hold && grant_budget != 0 && !chance(grant_stall_percent) &&
            credits_granted - words_sent + fabric_words + 1 <= fabric_buffer;
    if (grant && grant_budget > 0)
      grant_budget--;
    fab_credit_drive <= grant;
  endfunction

  always @(posedge core_clk) begin
    fabric_edge();
    scoreboard_step();
    cycle <= cycle + 1;
  end
