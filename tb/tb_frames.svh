// Frames and the receive-stream driver

  typedef struct {
    bit [23:0] source_id;
    bit [7:0] channel_image;
    bit [7:0] unit_image;
    bit [7:0] processor;
    bit [5:0] path_group;
    bit [2:0] unit_slot;
  } path_info_t;

  typedef struct {
    path_info_t path;
    bit [7:0] device;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [15:0] seq_cnt;
    bit first_sequence;
    bit end_sequence;
    bit [7:0] iu_type;
    bit closing;
    bit [15:0] ccw;
    int length;
  } command_t;

  localparam bit [7:0] IU_COMMAND = 8'h01;
  localparam bit [7:0] IU_DATA = 8'h02;
  localparam bit [7:0] IU_STATUS = 8'h03;

  localparam int MAX_FRAME_WORDS = 267;

  int frames_sent = 0;
  bit rx_gate_open = 1'b1;

  // Build frame words in a class, whose methods Verilator does not inline
  class frame_builder_c;
    random_c generator;

    function new(random_c source);
      generator = source;
    endfunction

    function void build_command(command_t command, ref bit [63:0] words[$]);
      bit [23:0] f_ctl = generator.next32() & 24'hD7_FFF7;
      bit [7:0] chain_flags = {7'(generator.next32()), command.closing};
      f_ctl[21] = command.first_sequence;
      f_ctl[19] = command.end_sequence;
      words.delete();
      words.push_back({8'h06, 24'h7A0100, 8'h00, command.path.source_id});
      words.push_back({8'h1B, f_ctl, 8'h01, 8'h00, command.seq_cnt});
      words.push_back({command.ox_id, command.rx_id, generator.next32()});
      words.push_back({command.path.channel_image, command.path.unit_image, command.device, command.iu_type,
                       chain_flags, 8'(generator.next32()), command.ccw});
      for (int index = 4; index < command.length; index++)
        words.push_back(generator.next64());
    endfunction

    function command_t opener(path_info_t path, bit [7:0] device, bit [15:0] ox_id, bit end_sequence = 1'b1);
      command_t command;
      command.path = path;
      command.device = device;
      command.ox_id = ox_id;
      command.rx_id = 16'hFFFF;
      command.seq_cnt = 16'd0;
      command.first_sequence = 1'b1;
      command.end_sequence = end_sequence;
      command.iu_type = IU_COMMAND;
      command.closing = 1'b0;
      command.ccw = 16'(generator.next32() % 1000);
      command.length = 4;
      return command;
    endfunction

    // The next frame of an exchange as the model holds it, with the exchange index the fabric showed
    function command_t follower(galley_model model, path_info_t path, bit [7:0] device, bit [15:0] ox_id,
                                bit [15:0] rx_id, bit [7:0] iu_type, bit closing);
      command_t command;
      int number = -1;
      int path_number = model.find_path(path.source_id, path.channel_image, path.unit_image);
      int entry;
      command.path = path;
      command.device = device;
      command.ox_id = ox_id;
      command.rx_id = rx_id;
      command.first_sequence = rx_id == 16'hFFFF;
      command.end_sequence = 1'b1;
      command.iu_type = iu_type;
      command.closing = closing;
      command.length = 4;
      if (rx_id == 16'hFFFF) begin
        entry = model.opening_find(path_number, ox_id);
        if (entry >= 0)
          number = model.opening[entry].exchange;
      end else begin
        number = model.number_of_index(rx_id);
      end
      if (number >= 0) begin
        command.seq_cnt = model.exchanges[number].next_sequence;
        command.ccw = model.exchanges[number].ccw + (iu_type == IU_COMMAND ? 16'd1 : 16'd0);
      end else begin
        command.seq_cnt = 16'd1;
        command.ccw = 16'd1;
      end
      return command;
    endfunction

    function void build_link_service(path_info_t path, bit [15:0] ox_id, int length, ref bit [63:0] words[$]);
      words.delete();
      words.push_back({8'h81, 24'h7A0100, 8'h00, path.source_id});
      if (length > 1)
        words.push_back({8'h00, 24'h090000, 8'h00, 8'h00, 16'h0000});
      if (length > 2)
        words.push_back({ox_id, 16'hFFFF, generator.next32()});
      for (int index = 3; index < length; index++)
        words.push_back(generator.next64());
    endfunction
  endclass

  function automatic void build_command(command_t command, ref bit [63:0] words[$]);
    frame_builder_c builder = new(generator);
    builder.build_command(command, words);
  endfunction

  function automatic command_t opener(path_info_t path, bit [7:0] device, bit [15:0] ox_id, bit end_sequence = 1'b1);
    frame_builder_c builder = new(generator);
    return builder.opener(path, device, ox_id, end_sequence);
  endfunction

  function automatic command_t follower(path_info_t path, bit [7:0] device, bit [15:0] ox_id, bit [15:0] rx_id,
                                        bit [7:0] iu_type, bit closing);
    frame_builder_c builder = new(generator);
    return builder.follower(primary(), path, device, ox_id, rx_id, iu_type, closing);
  endfunction

  function automatic void build_link_service(path_info_t path, bit [15:0] ox_id, int length, ref bit [63:0] words[$]);
    frame_builder_c builder = new(generator);
    builder.build_link_service(path, ox_id, length, words);
  endfunction

  // Driver

  task automatic rx_idle(int count);
    repeat (count) begin
      @(posedge core_clk);
      rx_valid <= #DRIVE_SKEW_NS 1'b0;
      rx_sof <= #DRIVE_SKEW_NS 1'b0;
      rx_eof <= #DRIVE_SKEW_NS 1'b0;
      rx_be <= #DRIVE_SKEW_NS 8'h00;
      rx_data <= #DRIVE_SKEW_NS 64'h0;
    end
  endtask

  function automatic bit room_for_frame();
    int slots;
    int words;
    occupancy(slots, words);
    return slots < 16 && words + 267 <= 1024;
  endfunction

  // The open frame ends as a cut frame when a new rx_sof arrives
  function automatic void end_open_frame(longint at_cycle);
    if (open_frame == null)
      return;
    open_frame.cut = 1'b1;
    open_frame.ended_by_sof = 1'b1;
    open_frame.end_cycle = at_cycle;
    open_frame.last_be = 8'h00;
    if (open_frame.arrival < 0)
      frame_decidable(open_frame, at_cycle);
    frame_finished(open_frame);
    open_frame = null;
  endfunction

  // Every task call is inlined by Verilator, so one process drives the frames and callers only hand them over
  bit rx_job_pending = 1'b0;
  bit rx_job_finished = 1'b0;
  bit [63:0] rx_job_words[$];
  bit [7:0] rx_job_last_be = 8'hFF;
  admission_t rx_job_admission = ADMIT;
  int rx_job_gap = 0;
  bit rx_job_back_to_back = 1'b0;
  bit rx_job_leave_open = 1'b0;
  bit rx_job_guarded = 1'b1;

  task automatic send_frame(bit [63:0] words[$], bit [7:0] last_be = 8'hFF, admission_t admission = ADMIT,
                            int gap_percent = 0, bit back_to_back = 1'b0, bit leave_open = 1'b0,
                            bit guarded = 1'b1);
    wait (!rx_job_pending);
    rx_job_words = words;
    rx_job_last_be = last_be;
    rx_job_admission = admission;
    rx_job_gap = gap_percent;
    rx_job_back_to_back = back_to_back;
    rx_job_leave_open = leave_open;
    rx_job_guarded = guarded;
    rx_job_finished = 1'b0;
    rx_job_pending = 1'b1;
    wait (rx_job_finished);
    rx_job_pending = 1'b0;
  endtask

  initial begin
    forever begin
      wait (rx_job_pending && !rx_job_finished);
      rx_worker(rx_job_words, rx_job_last_be, rx_job_admission, rx_job_gap, rx_job_back_to_back, rx_job_leave_open,
                rx_job_guarded);
      rx_job_finished = 1'b1;
    end
  end

  task automatic rx_worker(bit [63:0] words[$], bit [7:0] last_be, admission_t admission, int gap_percent,
                           bit back_to_back, bit leave_open, bit guarded);
    frame_c frame;
    longint pins;
    bit [7:0] be;
    int kept;

    // Hold back a frame that the block could not take yet
    if (admission == ADMIT && guarded) begin
      while (!room_for_frame() || !rx_gate_open) begin
        @(posedge core_clk);
        rx_valid <= #DRIVE_SKEW_NS 1'b0;
        rx_sof <= #DRIVE_SKEW_NS 1'b0;
        rx_eof <= #DRIVE_SKEW_NS 1'b0;
      end
    end

    frame = new_frame(admission);
    receiving_frame = frame;
    frames_sent++;
    if (frame_debug) begin
      int slots;
      int stored;
      occupancy(slots, stored);
      $display("receive %0d: frame %0d of %0d words, S_ID 0x%06h OX_ID 0x%04h RX_ID 0x%04h, %s, ", cycle + 1,
               frame.serial, words.size(), words[0][23:0], words.size() > 2 ? words[2][63:48] : 16'h0,
               words.size() > 2 ? words[2][47:32] : 16'h0, admission.name(), "%0d slots %0d words held", slots,
               stored);
      if (words.size() > 3)
        $display("receive %0d: frame %0d words 1 and 3: 0x%016h 0x%016h", cycle + 1, frame.serial, words[1], words[3]);
    end
    foreach (words[index]) begin
      if (index > 0 && gap_percent > 0 && chance(gap_percent))
        rx_idle(1 + random_below(3));
      @(posedge core_clk);
      pins = cycle + 1;
      if (index == 0)
        end_open_frame(pins);
      be = (index == words.size() - 1 && !leave_open) ? last_be : 8'hFF;
      rx_valid <= #DRIVE_SKEW_NS 1'b1;
      rx_sof <= #DRIVE_SKEW_NS index == 0;
      rx_eof <= #DRIVE_SKEW_NS index == words.size() - 1 && !leave_open;
      rx_be <= #DRIVE_SKEW_NS be;
      rx_data <= #DRIVE_SKEW_NS words[index];

      // The block keeps 267 words and marks the last one it keeps
      kept = frame.words.size();
      if (kept < MAX_FRAME_WORDS) begin
        frame.words.push_back(words[index]);
        frame.word_cycle.push_back(pins);
        if (kept == 0)
          frame_started(frame);
        if (kept == 3)
          frame_decidable(frame, pins);
        if (kept == MAX_FRAME_WORDS - 1 && index < words.size() - 1) begin
          frame.cut = 1'b1;
          frame.end_cycle = pins;
          frame.last_be = 8'h00;
          frame_finished(frame);
        end else if (index == words.size() - 1 && !leave_open) begin
          frame.end_cycle = pins;
          frame.last_be = be;
          if (kept < 3)
            frame_decidable(frame, pins);
          frame_finished(frame);
        end
      end
    end
    if (leave_open)
      open_frame = frame;
    receiving_frame = null;
    if (!back_to_back)
      rx_idle(1);
  endtask

  task automatic send_command(command_t command, admission_t admission = ADMIT, int gap_percent = 0,
                              bit back_to_back = 1'b0, bit guarded = 1'b1);
    bit [63:0] words[$];
    build_command(command, words);
    send_frame(words, 8'hFF, admission, gap_percent, back_to_back, 1'b0, guarded);
  endtask

  // Words of a frame whose start the block never saw
  task automatic send_headless(int count);
    repeat (count) begin
      @(posedge core_clk);
      rx_valid <= #DRIVE_SKEW_NS 1'b1;
      rx_sof <= #DRIVE_SKEW_NS 1'b0;
      rx_eof <= #DRIVE_SKEW_NS 1'b0;
      rx_be <= #DRIVE_SKEW_NS 8'hFF;
      rx_data <= #DRIVE_SKEW_NS random64();
    end
    @(posedge core_clk);
    rx_eof <= #DRIVE_SKEW_NS 1'b0;
    rx_valid <= #DRIVE_SKEW_NS 1'b0;
  endtask

  // Paths over the ring

  task automatic load_path(path_info_t path);
    reg_write(REG_PATH_SOURCE, {8'h00, path.source_id});
    reg_write(REG_PATH_IMAGE, {16'h0, path.unit_image, path.channel_image});
    reg_write(REG_PATH_DATA, {13'h0, path.unit_slot, 2'b00, path.path_group, path.processor});
    reg_write(REG_PATH_COMMAND, 32'd1);
  endtask

  task automatic path_command(path_info_t path, bit [1:0] command, bit image_only = 1'b0);
    if (!image_only)
      reg_write(REG_PATH_SOURCE, {8'h00, path.source_id});
    reg_write(REG_PATH_IMAGE, {16'h0, path.unit_image, path.channel_image});
    reg_write(REG_PATH_COMMAND, {30'h0, command});
  endtask

  function automatic path_info_t make_path(bit [23:0] source_id, bit [7:0] channel_image, bit [7:0] unit_image,
                                           bit [7:0] processor, bit [5:0] path_group, bit [2:0] unit_slot);
    path_info_t path;
    path.source_id = source_id;
    path.channel_image = channel_image;
    path.unit_image = unit_image;
    path.processor = processor;
    path.path_group = path_group;
    path.unit_slot = unit_slot;
    return path;
  endfunction

  // Device operation: mask, value, condition, then the command
  task automatic device_operation(bit [10:0] device, bit [31:0] mask, bit [31:0] value, bit [31:0] condition);
    reg_write(REG_DEVICE_MASK, mask);
    reg_write(REG_DEVICE_VALUE, value);
    reg_write(REG_DEVICE_CONDITION, condition);
    reg_write(REG_DEVICE_COMMAND, {21'h0, device});
  endtask

  // Wait until every output that must come has come
  task automatic drain(int limit = 20000);
    int waited = 0;
    rx_idle(1);
    @(posedge core_clk);
    while (!settled && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      mismatch($sformatf("outputs missing after %0d cycles: %s", limit, settled_missing));
    repeat (4) @(posedge core_clk);
  endtask

  function automatic int learned(path_info_t path, bit [15:0] ox_id);
    bit [39:0] key = {path.source_id, ox_id};
    return learned_index.exists(key) ? learned_index[key] : -1;
  endfunction
