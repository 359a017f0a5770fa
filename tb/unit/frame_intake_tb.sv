// Frame intake unit testbench

`timescale 1ns/1ps

module frame_intake_tb;
  import galley_pkg::*;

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
  logic [10:0] hash_rotation = '0;
  logic release_oldest = 1'b0;

  logic header_valid;
  header_t header;
  logic intake_idle;
  logic count_admitted;
  logic count_drop_full;
  logic count_drop_idle;
  logic count_cut;
  sram512_request_t fb_write [4];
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
  logic [8:0] read_count;
  logic read_complete;
  logic [7:0] oldest_last_be;

  // Intake and slots under test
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
    .hash_rotation(hash_rotation),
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
    .read_slot(u_slots.free_pointer[FRAME_SLOT_BITS-1:0]),
    .read_count(read_count),
    .read_complete(read_complete),
    .oldest_last_be(oldest_last_be),
    .release_oldest(release_oldest)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Reference set index, with S_ID rotated modulo 24 before the fold
  function automatic logic [7:0] reference_set(input logic [23:0] source_id, input logic [7:0] image,
                                               input logic [7:0] unit, input logic [10:0] rotation);
    logic [47:0] doubled;
    logic [23:0] rotated;
    logic [15:0] image_doubled;
    logic [15:0] unit_doubled;
    int s;
    s = int'(rotation[4:0]) % 24;
    doubled = {source_id, source_id} << s;
    rotated = doubled[47:24];
    image_doubled = {image, image} << rotation[7:5];
    unit_doubled = {unit, unit} << rotation[10:8];
    return rotated[23:16] ^ rotated[15:8] ^ rotated[7:0] ^ image_doubled[15:8] ^ unit_doubled[15:8];
  endfunction

  // Expected header records
  typedef struct {
    longint due;
    logic [FRAME_SLOT_BITS-1:0] slot;
    logic link_service;
    logic check_fields;
    logic opener;
    logic [63:0] words [4];
    logic [10:0] rotation;
  } record_t;

  record_t expected [$];
  int records_checked = 0;

  always @(negedge clk) begin
    record_t want;
    if (header_valid) begin
      if (expected.size() == 0) begin
        fail("header record that no test expects");
      end else begin
        want = expected.pop_front();
        if (cycle != want.due) begin
          fail($sformatf("header record in cycle %0d, expected %0d", cycle, want.due));
        end
        if (header.slot != want.slot) begin
          fail($sformatf("record slot %0d, expected %0d", header.slot, want.slot));
        end
        if (header.link_service != want.link_service) begin
          fail($sformatf("record link_service %b, expected %b", header.link_service, want.link_service));
        end
        if (want.link_service && header.opener) begin
          fail("link-service record marked as opener");
        end
        if (want.check_fields) begin
          if (header.opener != want.opener) begin
            fail($sformatf("record opener %b, expected %b", header.opener, want.opener));
          end
          if ((header.source_id != want.words[0][23:0]) || (header.f_ctl != want.words[1][55:32])
              || (header.seq_cnt != want.words[1][15:0]) || (header.ox_id != want.words[2][63:48])
              || (header.rx_id != want.words[2][47:32]) || (header.channel_image != want.words[3][63:56])
              || (header.unit_image != want.words[3][55:48]) || (header.device_address != want.words[3][47:40])
              || (header.iu_type != want.words[3][39:32]) || (header.chain_flags != want.words[3][31:24])
              || (header.command != want.words[3][23:16]) || (header.ccw_number != want.words[3][15:0])) begin
            fail("record fields differ from words 0 to 3");
          end
          if (header.set_index != reference_set(want.words[0][23:0], want.words[3][63:56], want.words[3][55:48], want.rotation)) begin
            fail($sformatf("set index %h, expected %h", header.set_index,
                           reference_set(want.words[0][23:0], want.words[3][63:56], want.words[3][55:48], want.rotation)));
          end
        end
        records_checked++;
      end
    end
  end

  // Expected frame-buffer writes
  logic [63:0] expected_write [$];
  longint expected_write_cycle [$];
  int write_address = 0;
  int writes_checked = 0;

  always @(negedge clk) begin
    logic [63:0] word;
    int bank;
    bank = -1;
    if (fb_write[0].men || fb_write[1].men) begin
      bank = 0;
    end
    if (fb_write[2].men || fb_write[3].men) begin
      bank = (bank == 0) ? 2 : 1;
    end
    if (bank == 2) begin
      fail("both frame-buffer banks written at once");
    end else if (bank >= 0) begin
      if (!(fb_write[2 * bank].men && fb_write[2 * bank + 1].men && fb_write[2 * bank].wen && fb_write[2 * bank + 1].wen
            && (fb_write[2 * bank].bm == '1) && (fb_write[2 * bank + 1].bm == '1) && !fb_write[2 * bank].ren)) begin
        fail("frame-buffer write request incomplete");
      end
      word = {fb_write[2 * bank].din, fb_write[2 * bank + 1].din};
      if (expected_write.size() == 0) begin
        fail("frame-buffer write that no test expects");
      end else begin
        if (word !== expected_write[0]) begin
          fail($sformatf("buffer word %h, expected %h", word, expected_write[0]));
        end
        if (cycle != expected_write_cycle[0] + 2) begin
          fail($sformatf("buffer write in cycle %0d for a word on the pins in cycle %0d", cycle, expected_write_cycle[0]));
        end
        void'(expected_write.pop_front());
        void'(expected_write_cycle.pop_front());
      end
      if ((bank != write_address / 512) || (fb_write[2 * bank].addr != 9'(write_address % 512))) begin
        fail($sformatf("buffer write to bank %0d row %0d, expected address %0d", bank, fb_write[2 * bank].addr, write_address));
      end
      write_address = (write_address + 1) % 1024;
      writes_checked++;
    end
  end

  // Count the admission events
  int events_admitted = 0;
  int events_drop_full = 0;
  int events_drop_idle = 0;
  int events_cut = 0;

  always @(negedge clk) begin
    events_admitted += int'(count_admitted);
    events_drop_full += int'(count_drop_full);
    events_drop_idle += int'(count_drop_idle);
    events_cut += int'(count_cut);
  end

  // Release each complete frame, as steering would
  logic auto_release = 1'b1;

  always @(negedge clk) begin
    release_oldest = auto_release && (u_slots.free_pointer != u_slots.alloc_pointer) && read_complete;
  end

  // Frame words
  logic [63:0] words [300];
  int slot_next = 0;

  task automatic build(input logic ficon, input logic first_sequence, input logic [15:0] seq_cnt, input logic [15:0] rx_id);
    for (int w = 0; w < 300; w++) begin
      words[w] = {$urandom, $urandom};
    end
    words[1][63:56] = ficon ? TYPE_FICON : 8'h01;
    words[1][55:32] = first_sequence ? 24'h200000 | 24'($urandom_range(0, 16'hFFFF)) : 24'h080000;
    words[1][15:0] = seq_cnt;
    words[2][47:32] = rx_id;
  endtask

  // Drive a frame of length words; end_frame clear leaves it open
  task automatic drive(input int length, input logic end_frame, input logic admitted, input int gap_word);
    for (int w = 0; w < length; w++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_sof = w == 0;
      rx_eof = end_frame && (w == length - 1);
      rx_be = rx_eof ? 8'hF0 : 8'hFF;
      rx_data = words[w];
      if (admitted && (w < MAX_FRAME_WORDS)) begin
        expected_write.push_back(words[w]);
        expected_write_cycle.push_back(cycle);
      end
      if (w == gap_word) begin
        @(negedge clk);
        rx_valid = 1'b0;
        rx_sof = 1'b0;
        rx_eof = 1'b0;
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
  endtask

  // Expect the record of a frame whose cycle 0 is known
  task automatic expect_record(input longint cycle0, input logic link_service, input logic check_fields, input logic opener);
    record_t record;
    record.due = cycle0 + 2;
    record.slot = 4'(slot_next);
    record.link_service = link_service;
    record.check_fields = check_fields;
    record.opener = opener;
    for (int w = 0; w < 4; w++) begin
      record.words[w] = words[w];
    end
    record.rotation = hash_rotation;
    expected.push_back(record);
    slot_next = (slot_next + 1) % FRAME_SLOTS;
  endtask

  task automatic settle();
    repeat (12) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d header records missing", expected.size()));
      expected.delete();
    end
    if (expected_write.size() != 0) begin
      fail($sformatf("%0d frame-buffer writes missing", expected_write.size()));
      expected_write.delete();
      expected_write_cycle.delete();
    end
  endtask

  // Tests
  longint start_cycle;
  logic [7:0] sets [512];
  int set_uses [256];
  int errors_before;
  logic [10:0] rotations [4];

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    admit_enable = 1'b1;
    fabric_enable = 1'b1;
    @(negedge clk);
    if (!intake_idle) begin
      fail("intake not idle after reset");
    end

    // Header records of FICON frames
    $display("test records: FICON frames with random fields and rotations, cycle 2 and set index");
    errors_before = errors;
    rotations[0] = 11'h000;
    rotations[1] = {3'd7, 3'd3, 5'd0};
    rotations[2] = {3'd1, 3'd6, 5'd29};
    rotations[3] = {3'd5, 3'd2, 5'd19};
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      hash_rotation = (n < 4) ? rotations[n] : 11'($urandom);
      build(1'b1, n % 2 == 0, 16'(n % 3 == 0 ? 0 : n), (n % 5 == 0) ? 16'h0042 : RX_ID_UNASSIGNED);
      start_cycle = cycle + 1;
      expect_record(start_cycle + 3, 1'b0, 1'b1, (n % 2 == 0) && (n % 3 == 0) && (n % 5 != 0));
      drive(4 + n % 6, 1'b1, 1'b1, -1);
    end
    settle();
    $display("  %0d records and %0d writes checked, %0d errors", records_checked, writes_checked, errors - errors_before);

    // Spread of a realistic path set
    $display("test spread: 512 paths of S_ID 0x610400 to 0x610407 fill all 256 sets twice at s 0, c 3, u 7");
    errors_before = errors;
    hash_rotation = {3'd7, 3'd3, 5'd0};
    for (int k = 0; k < 512; k++) begin
      build(1'b1, 1'b0, 16'h0001, 16'h0001);
      words[0][23:0] = 24'h610400 + 24'(k / 64);
      words[3][63:56] = 8'((k / 4) % 16);
      words[3][55:48] = 8'(k % 4);
      start_cycle = cycle + 1;
      expect_record(start_cycle + 3, 1'b0, 1'b1, 1'b0);
      fork
        drive(4, 1'b1, 1'b1, -1);
        begin
          @(posedge header_valid);
          @(negedge clk);
          sets[k] = header.set_index;
        end
      join
    end
    settle();
    for (int s = 0; s < 256; s++) begin
      set_uses[s] = 0;
    end
    for (int k = 0; k < 512; k++) begin
      set_uses[sets[k]]++;
    end
    for (int s = 0; s < 256; s++) begin
      if (set_uses[s] != 2) begin
        fail($sformatf("set %0d holds %0d paths", s, set_uses[s]));
      end
    end
    $display("  %0d records checked, %0d errors", records_checked, errors - errors_before);

    // Link-service records
    $display("test link_service: frames of one to three words, and a four-word frame of another TYPE");
    errors_before = errors;
    for (int length = 1; length < 4; length++) begin
      build(1'b1, 1'b1, 16'h0000, RX_ID_UNASSIGNED);
      start_cycle = cycle + 1;
      expect_record(start_cycle + length - 1, 1'b1, 1'b0, 1'b0);
      drive(length, 1'b1, 1'b1, -1);
    end
    build(1'b0, 1'b1, 16'h0000, RX_ID_UNASSIGNED);
    start_cycle = cycle + 1;
    expect_record(start_cycle + 3, 1'b1, 1'b0, 1'b0);
    drive(8, 1'b1, 1'b1, -1);
    build(1'b1, 1'b1, 16'h0000, RX_ID_UNASSIGNED);
    start_cycle = cycle + 1;
    expect_record(start_cycle + 4, 1'b0, 1'b1, 1'b1);
    drive(6, 1'b1, 1'b1, 1);
    settle();
    $display("  %0d records checked, %0d errors", records_checked, errors - errors_before);

    // Short frames cut by rx_sof
    $display("test short_cut: two- and three-word frames cut by rx_sof, one of them by single-word frames");
    errors_before = errors;
    events_cut = 0;
    build(1'b1, 1'b0, 16'h0001, 16'h0005);
    drive(2, 1'b0, 1'b1, -1);
    start_cycle = cycle + 1;
    expect_record(start_cycle, 1'b1, 1'b0, 1'b0);
    expect_record(start_cycle + 1, 1'b1, 1'b0, 1'b0);
    expect_record(start_cycle + 2, 1'b1, 1'b0, 1'b0);
    build(1'b1, 1'b0, 16'h0001, 16'h0005);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_sof = 1'b1;
    rx_eof = 1'b1;
    rx_data = words[0];
    expected_write.push_back(words[0]);
    expected_write_cycle.push_back(cycle);
    @(negedge clk);
    rx_data = words[1];
    expected_write.push_back(words[1]);
    expected_write_cycle.push_back(cycle);
    build(1'b1, 1'b0, 16'h0007, 16'h0009);
    expect_record(start_cycle + 5, 1'b0, 1'b1, 1'b0);
    drive(4, 1'b1, 1'b1, -1);
    build(1'b1, 1'b0, 16'h0007, 16'h0009);
    drive(2, 1'b0, 1'b1, -1);
    start_cycle = cycle + 1;
    expect_record(start_cycle, 1'b1, 1'b0, 1'b0);
    build(1'b1, 1'b0, 16'h0007, 16'h0009);
    expect_record(start_cycle + 3, 1'b0, 1'b1, 1'b0);
    drive(4, 1'b1, 1'b1, -1);
    build(1'b1, 1'b0, 16'h0007, 16'h0009);
    drive(3, 1'b0, 1'b1, -1);
    start_cycle = cycle + 1;
    expect_record(start_cycle, 1'b1, 1'b0, 1'b0);
    build(1'b1, 1'b0, 16'h0007, 16'h0009);
    expect_record(start_cycle + 3, 1'b0, 1'b1, 1'b0);
    drive(4, 1'b1, 1'b1, -1);
    settle();
    if (events_cut != 3) begin
      fail($sformatf("%0d cut events, expected 3", events_cut));
    end
    $display("  %0d records checked, %0d errors", records_checked, errors - errors_before);

    // Long frame cut at 267 words
    $display("test long_cut: a 300-word frame is cut at word 267 with byte enables 0x00");
    errors_before = errors;
    events_cut = 0;
    auto_release = 1'b0;
    build(1'b1, 1'b0, 16'h0001, 16'h0001);
    start_cycle = cycle + 1;
    expect_record(start_cycle + 3, 1'b0, 1'b1, 1'b0);
    drive(300, 1'b1, 1'b1, -1);
    settle();
    if ((events_cut != 1) || (read_count != 9'(MAX_FRAME_WORDS)) || !read_complete || (oldest_last_be != 8'h00)) begin
      fail($sformatf("cut frame holds %0d words, complete %b, byte enables %h, %0d cut events", read_count, read_complete, oldest_last_be, events_cut));
    end
    auto_release = 1'b1;
    settle();
    $display("  %0d records and %0d writes checked, %0d errors", records_checked, writes_checked, errors - errors_before);

    // Drops and stray words
    $display("test drops: not admitting, slots full, and words outside a frame");
    errors_before = errors;
    events_admitted = 0;
    events_drop_full = 0;
    events_drop_idle = 0;
    admit_enable = 1'b0;
    build(1'b1, 1'b0, 16'h0001, 16'h0001);
    drive(5, 1'b1, 1'b0, -1);
    admit_enable = 1'b1;
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data = words[1];
    @(negedge clk);
    rx_valid = 1'b0;
    auto_release = 1'b0;
    for (int n = 0; n < 17; n++) begin
      build(1'b1, 1'b0, 16'h0001, 16'h0001);
      if (n < 16) begin
        start_cycle = cycle + 1;
        expect_record(start_cycle + 3, 1'b0, 1'b1, 1'b0);
      end
      drive(4, 1'b1, n < 16, -1);
      if ((n < 16) && intake_idle) begin
        fail("intake idle with a header record in flight");
      end
    end
    settle();
    if ((events_admitted != 16) || (events_drop_full != 1) || (events_drop_idle != 1)) begin
      fail($sformatf("%0d admitted, %0d dropped full, %0d dropped idle", events_admitted, events_drop_full, events_drop_idle));
    end
    auto_release = 1'b1;
    settle();
    if (!intake_idle) begin
      fail("intake not idle after the drops");
    end
    $display("  %0d records and %0d writes checked, %0d errors", records_checked, writes_checked, errors - errors_before);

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
