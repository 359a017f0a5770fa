// Frame path unit testbench

`timescale 1ns/1ps

module steering_tb;
  import galley_pkg::*;

  localparam int MAX_FRAMES = 512;
  localparam int MAX_WORDS = 320;
  localparam logic [7:0] LINK_SERVICE_TAG = 8'hA5;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus and design signals
  logic rx_valid = 1'b0;
  logic rx_sof = 1'b0;
  logic rx_eof = 1'b0;
  logic [7:0] rx_be = '0;
  logic [63:0] rx_data = '0;
  logic admit_enable = 1'b0;
  logic fabric_enable = 1'b0;
  logic fab_credit = 1'b0;
  logic decision_valid = 1'b0;
  decision_record_t decision = '0;

  logic header_valid;
  header_t header;
  logic intake_idle;
  logic count_admitted;
  logic count_drop_full;
  logic count_drop_idle;
  logic count_cut;
  sram512_request_t fb_write [4];
  sram512_request_t fb_read [4];
  logic [31:0] fb_read_data [4];
  logic slot_allocate;
  logic slot_append;
  logic slot_finish;
  logic [7:0] slot_finish_be;
  logic slot_cut;
  logic [8:0] slot_words;
  logic [FRAME_SLOT_BITS-1:0] open_slot;
  logic [FRAME_SLOT_BITS-1:0] alloc_slot;
  logic slot_free;
  logic room;
  logic [FRAME_SLOT_BITS:0] alloc_pointer;
  logic [FRAME_SLOT_BITS-1:0] read_slot;
  logic [8:0] read_count;
  logic read_complete;
  logic [7:0] oldest_last_be;
  logic release_oldest;
  logic fab_valid;
  logic fab_sof;
  logic fab_eof;
  logic [7:0] fab_be;
  logic [7:0] fab_tag;
  logic [63:0] fab_data;
  logic fab_ready;
  logic st_valid;
  logic [47:0] st_data;

  // Frame path under test
  frame_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_valid(rx_valid),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_be(rx_be),
    .rx_data(rx_data),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .hash_rotation(11'd0),
    .header_valid(header_valid),
    .header(header),
    .intake_idle(intake_idle),
    .count_admitted(count_admitted),
    .count_drop_full(count_drop_full),
    .count_drop_idle(count_drop_idle),
    .count_cut(count_cut),
    .fb_write(fb_write),
    .slot_allocate(slot_allocate),
    .slot_append(slot_append),
    .slot_finish(slot_finish),
    .slot_finish_be(slot_finish_be),
    .slot_cut(slot_cut),
    .slot_words(slot_words),
    .open_slot(open_slot),
    .alloc_slot(alloc_slot),
    .slot_free(slot_free),
    .room(room)
  );

  frame_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fabric_enable(fabric_enable),
    .allocate(slot_allocate),
    .append(slot_append),
    .finish(slot_finish),
    .finish_be(slot_finish_be),
    .cut(slot_cut),
    .words(slot_words),
    .open_slot(open_slot),
    .alloc_slot(alloc_slot),
    .slot_free(slot_free),
    .room(room),
    .alloc_pointer(alloc_pointer),
    .read_slot(read_slot),
    .read_count(read_count),
    .read_complete(read_complete),
    .oldest_last_be(oldest_last_be),
    .release_oldest(release_oldest)
  );

  steering u_steering (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .decision_valid(decision_valid),
    .decision(decision),
    .fabric_enable(fabric_enable),
    .fab_valid(fab_valid),
    .fab_sof(fab_sof),
    .fab_eof(fab_eof),
    .fab_be(fab_be),
    .fab_tag(fab_tag),
    .fab_data(fab_data),
    .fab_ready(fab_ready),
    .fab_credit(fab_credit),
    .st_valid(st_valid),
    .st_data(st_data),
    .fb_read(fb_read),
    .fb_read_data(fb_read_data),
    .alloc_pointer(alloc_pointer),
    .read_slot(read_slot),
    .read_count(read_count),
    .read_complete(read_complete),
    .oldest_last_be(oldest_last_be),
    .release_oldest(release_oldest)
  );

  sram512_request_t idle_request;
  assign idle_request = '0;

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    sram_2p_512x32 u_macro (
      .clk(clk),
      .rst_n(rst_n),
      .a_request(fb_write[m]),
      .b_request(fb_read[m]),
      .a_rdata(),
      .b_rdata(fb_read_data[m]),
      .bist_enable(1'b0),
      .a_bist(idle_request),
      .b_bist(idle_request)
    );
  end

  // Frame store of the testbench
  logic [63:0] frame_words [MAX_FRAMES][MAX_WORDS];
  int frame_length [MAX_FRAMES];
  logic [7:0] frame_last_be [MAX_FRAMES];
  logic frame_link_service [MAX_FRAMES];
  logic frame_reject [MAX_FRAMES];
  logic frame_write_rx_id [MAX_FRAMES];
  logic [7:0] frame_tag [MAX_FRAMES];
  longint frame_cycle0 [MAX_FRAMES];
  int next_frame = 0;

  // Expected results
  int expected_frames [$];
  int expected_length [$];
  logic [7:0] expected_be [$];
  logic [47:0] expected_status [$];
  longint expected_status_cycle [$];
  int errors = 0;
  int checked_frames = 0;
  int checked_status = 0;
  int events_admitted = 0;
  int events_drop_full = 0;
  int events_drop_idle = 0;
  int events_cut = 0;

  // Timing expectations for the current test
  logic check_latency = 1'b0;
  longint last_sof_cycle = -1;
  int sof_gaps_of_four = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Build a frame
  // Word 3 carries the decision the model gives: command bit 7 rejects, bit 6 writes RX_ID, the
  // device address is the tag and the CCW number the exchange index.
  task automatic make_frame(output int id, input int length, input logic ficon, input logic reject,
                            input logic write_rx_id, input logic [7:0] tag);
    logic [7:0] be;
    id = next_frame;
    next_frame = (next_frame + 1) % MAX_FRAMES;
    be = 8'hFF << $urandom_range(0, 7);
    frame_length[id] = length;
    frame_last_be[id] = be;
    frame_link_service[id] = !ficon || (length < 4);
    frame_reject[id] = reject && !frame_link_service[id];
    frame_write_rx_id[id] = write_rx_id && !frame_link_service[id];
    frame_tag[id] = frame_link_service[id] ? LINK_SERVICE_TAG : tag;
    for (int w = 0; w < MAX_WORDS; w++) begin
      frame_words[id][w] = {$urandom, $urandom};
    end
    frame_words[id][0] = {8'h06, 24'h010203, 8'h00, 24'h610400 + 24'(id)};
    frame_words[id][1] = {ficon ? TYPE_FICON : 8'h00, 24'h290000, 8'h01, 8'h00, 16'h0000};
    frame_words[id][2] = {16'h1000 + 16'(id), 16'hFFFF, 32'(id)};
    frame_words[id][3] = {8'(id), 8'h00, tag, 8'h01, 8'h00, {reject, write_rx_id, 6'h02}, 16'(id)};
  endtask

  // Push what the fabric and the status link should see
  task automatic expect_frame(input int id, input int stored_length, input logic cut);
    if (frame_reject[id]) begin
      expected_status.push_back({CODE_BUSY_ALLEGIANT, 24'h610400 + 24'(id), 16'h1000 + 16'(id)});
    end else begin
      expected_frames.push_back(id);
      expected_length.push_back(stored_length);
      expected_be.push_back(cut ? 8'h00 : frame_last_be[id]);
    end
  endtask

  // Drive one frame on the rx pins, with idle cycles after the words listed in gap_after
  task automatic drive_frame(input int id, input int length, input int gap_word, input int gap_cycles,
                             input logic end_frame);
    for (int w = 0; w < length; w++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_sof = w == 0;
      rx_eof = end_frame && (w == length - 1);
      rx_be = rx_eof ? frame_last_be[id] : 8'hFF;
      rx_data = frame_words[id][w];
      if ((w == 3) || ((frame_length[id] < 4) && (w == length - 1))) begin
        frame_cycle0[id] = cycle;
      end
      if (w == gap_word) begin
        for (int g = 0; g < gap_cycles; g++) begin
          @(negedge clk);
          rx_valid = 1'b0;
          rx_sof = 1'b0;
          rx_eof = 1'b0;
        end
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
  endtask

  // Drive frames back to back, with no idle cycle between them
  task automatic drive_burst(input int ids [$]);
    foreach (ids[i]) begin
      for (int w = 0; w < frame_length[ids[i]]; w++) begin
        @(negedge clk);
        rx_valid = 1'b1;
        rx_sof = w == 0;
        rx_eof = w == frame_length[ids[i]] - 1;
        rx_be = rx_eof ? frame_last_be[ids[i]] : 8'hFF;
        rx_data = frame_words[ids[i]][w];
        if ((w == 3) || ((frame_length[ids[i]] < 4) && rx_eof)) begin
          frame_cycle0[ids[i]] = cycle;
        end
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
  endtask

  // Decision model, seven cycles after the header record
  // Frames are matched to records by S_ID, which the bench gives each frame.
  decision_record_t scheduled [$];
  longint scheduled_cycle [$];

  always @(negedge clk) begin
    decision_record_t record;
    int id;
    if (header_valid) begin
      id = int'(header.source_id - 24'h610400);
      record = '0;
      record.slot = header.slot;
      if (header.link_service) begin
        record.forward = 1'b1;
        record.tag = LINK_SERVICE_TAG;
      end else begin
        record.forward = !header.command[7];
        record.tag = header.device_address;
        record.write_rx_id = header.command[6];
        record.exchange = header.ccw_number[EXCHANGE_BITS-1:0];
        record.status = {CODE_BUSY_ALLEGIANT, header.source_id, header.ox_id};
        if (header.command[7]) begin
          expected_status_cycle.push_back(cycle + 9);
        end
      end
      if (check_latency && (id >= 0) && (id < MAX_FRAMES) && (cycle != frame_cycle0[id] + 2)) begin
        fail($sformatf("header record of frame %0d in cycle %0d, expected %0d", id, cycle, frame_cycle0[id] + 2));
      end
      scheduled.push_back(record);
      scheduled_cycle.push_back(cycle + 7);
    end
    decision_valid = 1'b0;
    if ((scheduled.size() != 0) && (scheduled_cycle[0] == cycle)) begin
      decision = scheduled.pop_front();
      void'(scheduled_cycle.pop_front());
      decision_valid = 1'b1;
    end
  end

  // Fabric model: credits while fab_ready, and an account of what the block may send
  logic credit_mode = 1'b0;
  int outstanding = 0;
  int usable = 0;
  logic [2:0] granted;

  always @(negedge clk) begin
    fab_credit = credit_mode && fab_ready && (outstanding < 1023);
    if (fab_credit) begin
      outstanding++;
    end
  end

  always @(posedge clk) begin
    granted <= {granted[1:0], fab_credit && fab_ready};
  end

  // Check the fabric link
  int word_index = 0;
  int current = -1;
  longint expected_sof;
  longint last_eof_cycle = -1;
  logic [63:0] expected_word;

  always @(negedge clk) begin
    if (!fab_ready) begin
      outstanding = 0;
      usable = 0;
    end else if (granted[2]) begin
      usable++;
    end
    if (fab_valid) begin
      if (!fab_ready) begin
        fail("fab_valid while fab_ready is low");
      end
      if (usable == 0) begin
        fail("word sent without a credit");
      end
      usable--;
      outstanding--;
      if (fab_sof) begin
        if (current >= 0) begin
          fail("fab_sof inside a frame");
        end
        if (expected_frames.size() == 0) begin
          fail("frame on the fabric that no test expects");
          current = -2;
        end else begin
          current = expected_frames[0];
          word_index = 0;
          // A frame still on the link delays the next one
          expected_sof = frame_cycle0[current] + 10;
          if (last_eof_cycle + 1 > expected_sof) begin
            expected_sof = last_eof_cycle + 1;
          end
          if (check_latency && (cycle != expected_sof)) begin
            fail($sformatf("fab_sof of frame %0d in cycle %0d, expected %0d", current, cycle, expected_sof));
          end
          if ((last_sof_cycle >= 0) && (cycle == last_sof_cycle + 4)) begin
            sof_gaps_of_four++;
          end
          last_sof_cycle = cycle;
        end
      end
      if (current >= 0) begin
        expected_word = frame_words[current][word_index];
        if ((word_index == 2) && frame_write_rx_id[current]) begin
          expected_word[47:32] = 16'(current);
        end
        if (fab_data !== expected_word) begin
          fail($sformatf("frame %0d word %0d data %h, expected %h", current, word_index, fab_data, expected_word));
        end
        if (fab_tag !== frame_tag[current]) begin
          fail($sformatf("frame %0d tag %h, expected %h", current, fab_tag, frame_tag[current]));
        end
        if (fab_eof != (word_index == expected_length[0] - 1)) begin
          fail($sformatf("frame %0d fab_eof %b at word %0d of %0d", current, fab_eof, word_index, expected_length[0]));
        end
        if (fab_be !== (fab_eof ? expected_be[0] : 8'hFF)) begin
          fail($sformatf("frame %0d word %0d fab_be %h", current, word_index, fab_be));
        end
        word_index++;
        if (fab_eof) begin
          last_eof_cycle = cycle;
          void'(expected_frames.pop_front());
          void'(expected_length.pop_front());
          void'(expected_be.pop_front());
          checked_frames++;
          current = -1;
        end
      end else if (current == -2) begin
        if (fab_eof) begin
          current = -1;
        end
      end
    end else if (fab_sof || fab_eof) begin
      fail("fab_sof or fab_eof without fab_valid");
    end
  end

  // Check the status link
  always @(negedge clk) begin
    if (st_valid) begin
      if (expected_status.size() == 0) begin
        fail("status request that no test expects");
      end else begin
        if (st_data !== expected_status[0]) begin
          fail($sformatf("status %h, expected %h", st_data, expected_status[0]));
        end
        void'(expected_status.pop_front());
        checked_status++;
      end
      if (check_latency && (expected_status_cycle.size() != 0) && (cycle != expected_status_cycle[0])) begin
        fail($sformatf("st_valid in cycle %0d, expected %0d", cycle, expected_status_cycle[0]));
      end
      if (expected_status_cycle.size() != 0) begin
        void'(expected_status_cycle.pop_front());
      end
    end
  end

  // Count the admission events
  always @(negedge clk) begin
    events_admitted += int'(count_admitted);
    events_drop_full += int'(count_drop_full);
    events_drop_idle += int'(count_drop_idle);
    events_cut += int'(count_cut);
  end

  // Check that no frame-buffer word is read before the edge after its write
  longint write_edge [2][512];
  longint edge_count = 0;

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        write_edge[b][a] = -1;
      end
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int b = 0; b < 2; b++) begin
      if (rst_n && fb_read[2 * b].men) begin
        if ((write_edge[b][fb_read[2 * b].addr] < 0) || (write_edge[b][fb_read[2 * b].addr] >= edge_count)) begin
          fail($sformatf("bank %0d address %0d read on edge %0d, written on edge %0d", b, fb_read[2 * b].addr, edge_count, write_edge[b][fb_read[2 * b].addr]));
        end
      end
      if (rst_n && fb_write[2 * b].men) begin
        write_edge[b][fb_write[2 * b].addr] <= edge_count;
      end
    end
  end

  // Wait for the path to drain
  task automatic drain(input int limit);
    int waited = 0;
    while (((expected_frames.size() != 0) || (expected_status.size() != 0) || (scheduled.size() != 0)) && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (expected_frames.size() != 0) begin
      fail($sformatf("%0d frames never reached the fabric", expected_frames.size()));
    end
    if (expected_status.size() != 0) begin
      fail($sformatf("%0d status requests never sent", expected_status.size()));
    end
  endtask

  task automatic start_block();
    rst_n = 1'b0;
    admit_enable = 1'b0;
    fabric_enable = 1'b0;
    repeat (3) @(negedge clk);
    if (fab_ready !== 1'b0) begin
      fail("fab_ready not low in reset");
    end
    if (u_steering.credits !== '0) begin
      fail("credits not zero in reset");
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    admit_enable = 1'b1;
    fabric_enable = 1'b1;
    @(negedge clk);
  endtask

  // Take the block's credits away while it is idle
  task automatic drop_credits();
    credit_mode = 1'b0;
    repeat (4) @(negedge clk);
    admit_enable = 1'b0;
    fabric_enable = 1'b0;
    repeat (2) @(negedge clk);
    admit_enable = 1'b1;
    fabric_enable = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic reset_checks();
    expected_frames.delete();
    expected_length.delete();
    expected_be.delete();
    expected_status.delete();
    expected_status_cycle.delete();
    scheduled.delete();
    current = -1;
    last_sof_cycle = -1;
    last_eof_cycle = -1;
    sof_gaps_of_four = 0;
    events_admitted = 0;
    events_drop_full = 0;
    events_drop_idle = 0;
    events_cut = 0;
  endtask

  // Tests
  int ids [$];
  int id;
  int errors_before;

  initial begin
    int timeout_cycles;

    // Back-to-back four-word frames
    $display("test back_to_back: 12 accepted four-word frames, then 12 with every third rejected");
    errors_before = errors;
    start_block();
    credit_mode = 1'b1;
    repeat (20) @(negedge clk);
    check_latency = 1'b1;
    ids.delete();
    for (int n = 0; n < 12; n++) begin
      make_frame(id, 4, 1'b1, 1'b0, n % 2 == 0, 8'h10 + 8'(n));
      expect_frame(id, 4, 1'b0);
      ids.push_back(id);
    end
    drive_burst(ids);
    drain(100);
    if (sof_gaps_of_four != 11) begin
      fail($sformatf("%0d of 11 frames followed the previous one four cycles later", sof_gaps_of_four));
    end
    last_sof_cycle = -1;
    ids.delete();
    for (int n = 0; n < 12; n++) begin
      make_frame(id, 4, 1'b1, n % 3 == 1, 1'b1, 8'h20 + 8'(n));
      expect_frame(id, 4, 1'b0);
      ids.push_back(id);
    end
    drive_burst(ids);
    drain(100);
    check_latency = 1'b0;
    $display("  %0d frames and %0d status requests checked, %0d errors", checked_frames, checked_status, errors - errors_before);

    // Gap in mid-frame with credits available
    $display("test gap: rx_valid low for 1 to 9 cycles inside 40-word frames");
    errors_before = errors;
    for (int g = 1; g < 10; g++) begin
      make_frame(id, 40, 1'b1, 1'b0, 1'b1, 8'h30);
      expect_frame(id, 40, 1'b0);
      drive_frame(id, 40, 4 + 3 * g, g, 1'b1);
    end
    make_frame(id, 6, 1'b1, 1'b0, 1'b0, 8'h31);
    expect_frame(id, 6, 1'b0);
    drive_frame(id, 6, 0, 5, 1'b1);
    drain(400);
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Long frame cut at 267 words
    $display("test cut: a 300-word frame, then a 267-word frame, then a command frame");
    errors_before = errors;
    events_cut = 0;
    make_frame(id, 300, 1'b1, 1'b0, 1'b1, 8'h40);
    expect_frame(id, MAX_FRAME_WORDS, 1'b1);
    drive_frame(id, 300, 0, 0, 1'b1);
    make_frame(id, 267, 1'b1, 1'b0, 1'b0, 8'h41);
    expect_frame(id, MAX_FRAME_WORDS, 1'b0);
    drive_frame(id, 267, 0, 0, 1'b1);
    make_frame(id, 4, 1'b1, 1'b0, 1'b0, 8'h42);
    expect_frame(id, 4, 1'b0);
    drive_frame(id, 4, 0, 0, 1'b1);
    drain(800);
    if (events_cut != 1) begin
      fail($sformatf("%0d cut events, expected 1", events_cut));
    end
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Frame cut by a new rx_sof
    $display("test sof_cut: a 10-word frame ended by rx_sof after 7 words");
    errors_before = errors;
    events_cut = 0;
    make_frame(id, 10, 1'b1, 1'b0, 1'b0, 8'h48);
    expect_frame(id, 7, 1'b1);
    drive_frame(id, 7, 0, 0, 1'b0);
    make_frame(id, 5, 1'b1, 1'b0, 1'b0, 8'h49);
    expect_frame(id, 5, 1'b0);
    drive_frame(id, 5, 0, 0, 1'b1);
    drain(200);
    if (events_cut != 1) begin
      fail($sformatf("%0d cut events, expected 1", events_cut));
    end
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Link-service frame between command frames
    $display("test link_service: a three-word ABTS-like frame between command frames, back to back");
    errors_before = errors;
    check_latency = 1'b1;
    last_sof_cycle = -1;
    ids.delete();
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h50);
    expect_frame(id, 4, 1'b0);
    ids.push_back(id);
    make_frame(id, 3, 1'b0, 1'b0, 1'b0, 8'h00);
    expect_frame(id, 3, 1'b0);
    ids.push_back(id);
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h51);
    expect_frame(id, 4, 1'b0);
    ids.push_back(id);
    make_frame(id, 1, 1'b0, 1'b0, 1'b0, 8'h00);
    expect_frame(id, 1, 1'b0);
    ids.push_back(id);
    make_frame(id, 6, 1'b0, 1'b0, 1'b0, 8'h00);
    expect_frame(id, 6, 1'b0);
    ids.push_back(id);
    make_frame(id, 4, 1'b1, 1'b1, 1'b1, 8'h52);
    expect_frame(id, 4, 1'b0);
    ids.push_back(id);
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h53);
    expect_frame(id, 4, 1'b0);
    ids.push_back(id);
    drive_burst(ids);
    drain(100);
    check_latency = 1'b0;
    $display("  %0d frames and %0d status requests checked, %0d errors", checked_frames, checked_status, errors - errors_before);

    // Sixteen frames waiting for credit
    $display("test slots_full: 16 frames wait for credit, the 17th is dropped");
    errors_before = errors;
    drop_credits();
    events_admitted = 0;
    events_drop_full = 0;
    for (int n = 0; n < 16; n++) begin
      make_frame(id, 4 + n % 3, 1'b1, 1'b0, 1'b1, 8'h60 + 8'(n));
      expect_frame(id, 4 + n % 3, 1'b0);
      drive_frame(id, 4 + n % 3, 0, 0, 1'b1);
    end
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h70);
    drive_frame(id, 4, 0, 0, 1'b1);
    repeat (12) @(negedge clk);
    if ((events_admitted != 16) || (events_drop_full != 1)) begin
      fail($sformatf("%0d admitted and %0d dropped full, expected 16 and 1", events_admitted, events_drop_full));
    end
    credit_mode = 1'b1;
    drain(300);
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h71);
    expect_frame(id, 4, 1'b0);
    drive_frame(id, 4, 0, 0, 1'b1);
    drain(100);
    if (events_admitted != 17) begin
      fail($sformatf("%0d frames admitted, expected 17", events_admitted));
    end
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Buffer room for a frame of maximum size
    $display("test buffer_full: three 267-word frames wait for credit, the fourth is dropped");
    errors_before = errors;
    drop_credits();
    events_admitted = 0;
    events_drop_full = 0;
    for (int n = 0; n < 4; n++) begin
      make_frame(id, 267, 1'b1, 1'b0, 1'b0, 8'h78);
      if (n < 3) begin
        expect_frame(id, 267, 1'b0);
      end
      drive_frame(id, 267, 0, 0, 1'b1);
    end
    repeat (12) @(negedge clk);
    if ((events_admitted != 3) || (events_drop_full != 1)) begin
      fail($sformatf("%0d admitted and %0d dropped full, expected 3 and 1", events_admitted, events_drop_full));
    end
    credit_mode = 1'b1;
    drain(1200);
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Fabric enable falling with frames waiting
    $display("test discard: fabric_enable falls with five frames waiting for credit");
    errors_before = errors;
    drop_credits();
    for (int n = 0; n < 5; n++) begin
      make_frame(id, 5, 1'b1, 1'b0, 1'b0, 8'h80);
      drive_frame(id, 5, 0, 0, 1'b1);
    end
    repeat (12) @(negedge clk);
    admit_enable = 1'b0;
    fabric_enable = 1'b0;
    @(negedge clk);
    if (fab_ready !== 1'b0) begin
      fail("fab_ready still high the cycle after fabric_enable fell");
    end
    if (u_steering.credits !== '0) begin
      fail("credits not zero after fabric_enable fell");
    end
    expected_frames.delete();
    expected_length.delete();
    expected_be.delete();
    current = -1;
    repeat (20) @(negedge clk);
    if (u_slots.alloc_pointer != u_slots.free_pointer) begin
      fail("slots still held after the discard");
    end
    if (u_slots.used_words != '0) begin
      fail("buffer words still held after the discard");
    end
    if (fab_valid) begin
      fail("fab_valid during the discard");
    end
    admit_enable = 1'b1;
    fabric_enable = 1'b1;
    repeat (10) @(negedge clk);
    if (u_steering.credits !== '0) begin
      fail("credits not zero after fabric_enable rose");
    end
    credit_mode = 1'b1;
    make_frame(id, 9, 1'b1, 1'b0, 1'b1, 8'h81);
    expect_frame(id, 9, 1'b0);
    drive_frame(id, 9, 0, 0, 1'b1);
    drain(200);
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    // Credits after reset
    $display("test reset: core reset in mid-frame, credits zero after it");
    errors_before = errors;
    make_frame(id, 30, 1'b1, 1'b0, 1'b0, 8'h90);
    expect_frame(id, 30, 1'b0);
    fork
      drive_frame(id, 30, 0, 0, 1'b1);
      begin
        repeat (15) @(negedge clk);
        rst_n = 1'b0;
      end
    join
    reset_checks();
    repeat (3) @(negedge clk);
    if ((fab_ready !== 1'b0) || (fab_valid !== 1'b0) || (st_valid !== 1'b0) || (u_steering.credits !== '0)) begin
      fail("outputs or credits not cleared in reset");
    end
    credit_mode = 1'b0;
    start_block();
    @(negedge clk);
    if (fab_ready !== 1'b1) begin
      fail("fab_ready not high the cycle after fabric_enable");
    end
    repeat (5) @(negedge clk);
    if (u_steering.credits !== '0) begin
      fail("credits not zero after reset without fab_credit");
    end
    credit_mode = 1'b1;
    repeat (3) @(negedge clk);
    credit_mode = 1'b0;
    repeat (4) @(negedge clk);
    if (u_steering.credits !== 10'd3) begin
      fail($sformatf("%0d credits after three cycles of fab_credit", u_steering.credits));
    end
    credit_mode = 1'b1;
    make_frame(id, 4, 1'b1, 1'b0, 1'b1, 8'h91);
    expect_frame(id, 4, 1'b0);
    drive_frame(id, 4, 0, 0, 1'b1);
    drain(100);
    $display("  %0d frames checked, %0d errors", checked_frames, errors - errors_before);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
