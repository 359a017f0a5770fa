// Counterexamples of the protocol models as directed cases

  // One exchange the case holds open, as the stimulus knows it
  typedef struct {
    path_info_t path;
    bit [7:0] device;
    bit [15:0] ox_id;
  } held_t;

  localparam bit [7:0] STALE_DEVICE = 8'h90;
  localparam bit [7:0] TIMED_DEVICE = 8'h91;
  localparam bit [7:0] FILLER_DEVICE = 8'hC0;
  localparam bit [7:0] FREE_DEVICE = 8'hE0;

  // Refresh each held exchange well within one period, with openers between the refreshes
  localparam int CASE_AGE_PERIOD = 4000;

  // Outcomes read back from the pins

  // Code of the first status request of a frame since a mark, or -1
  function automatic int status_code(int from, path_info_t path, bit [15:0] ox_id);
    for (int position = from; position < observed_status.size(); position++)
      if (observed_status[position].data[39:0] == {path.source_id, ox_id})
        return observed_status[position].data[47:40];
    return -1;
  endfunction

  // RX_ID of the first forwarded frame with this SEQ_CNT since a mark, or -1
  function automatic int forwarded_index(int from, path_info_t path, bit [15:0] ox_id, bit [15:0] seq_cnt);
    for (int position = from; position < observed_fabric.size(); position++) begin
      observed_frame_c observed = observed_fabric[position];
      if (observed.words.size() >= 4 && observed.words[0][23:0] == path.source_id &&
          observed.words[2][63:48] == ox_id && observed.words[1][15:0] == seq_cnt)
        return observed.words[2][47:32];
    end
    return -1;
  endfunction

  task automatic expect_refused(string name, int from, path_info_t path, bit [15:0] ox_id, bit [7:0] code);
    int seen = status_code(from, path, ox_id);
    if (seen != code)
      mismatch($sformatf("%s: frame OX_ID 0x%04h from S_ID 0x%06h answered %0d, expected status code 0x%02h", name,
                         ox_id, path.source_id, seen, code));
    else
      $display("counterexamples: %s: OX_ID 0x%04h answered 0x%02h", name, ox_id, code);
  endtask

  task automatic expect_forwarded(string name, int from, path_info_t path, bit [15:0] ox_id, bit [15:0] seq_cnt,
                                  int index);
    int seen = forwarded_index(from, path, ox_id, seq_cnt);
    if (seen != index)
      mismatch($sformatf("%s: frame OX_ID 0x%04h SEQ_CNT %0d forwarded with RX_ID %0d, expected %0d", name, ox_id,
                         seq_cnt, seen, index));
    else
      $display("counterexamples: %s: OX_ID 0x%04h SEQ_CNT %0d accepted with exchange index %0d", name, ox_id,
               seq_cnt, index);
  endtask

  // Frames of the cases

  // An OX_ID that differs from another in bits 10:0
  function automatic bit [15:0] fresh_ox(bit [15:0] other);
    bit [15:0] ox_id = next_ox++;
    if (ox_id[10:0] == other[10:0])
      ox_id = next_ox++;
    return ox_id;
  endfunction

  // The next frame of an exchange that the block has freed
  function automatic command_t stale_frame(path_info_t path, bit [7:0] device, bit [15:0] ox_id, int index,
                                           bit [15:0] seq_cnt, bit [7:0] iu_type, bit [15:0] ccw);
    command_t command = opener(path, device, ox_id, 1'b1);
    command.rx_id = 16'(index);
    command.seq_cnt = seq_cnt;
    command.first_sequence = 1'b0;
    command.iu_type = iu_type;
    command.ccw = ccw;
    return command;
  endfunction

  // Send two frames with a given distance between their word 3 cycles
  task automatic send_pair(command_t first, command_t second, int distance);
    longint first_arrival;
    send_command(first, ADMIT, 0, 1'b1);
    first_arrival = last_admitted.arrival;
    rx_idle(distance - 4);
    send_command(second);
    if (last_admitted.arrival - first_arrival != distance)
      mismatch($sformatf("bench: frames %0d cycles apart, meant %0d", last_admitted.arrival - first_arrival, distance));
  endtask

  // Whether the fabric has shown any of these exchanges
  function automatic bit any_learned(path_info_t path, bit [15:0] ox_ids[$]);
    foreach (ox_ids[position])
      if (learned(path, ox_ids[position]) >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Close a held exchange with its next frame
  function automatic command_t closing_frame(held_t held);
    return follower(held.path, held.device, held.ox_id, 16'(learned(held.path, held.ox_id)), IU_DATA, 1'b1);
  endfunction

  // The cases, on a table with every exchange index open

  task automatic counterexample_cases();
    held_t fillers[$];
    held_t holder;
    held_t taken;
    command_t command;
    command_t stale;
    bit [15:0] ox_a;
    bit [15:0] ox_z;
    bit [15:0] ccw_a;
    bit [15:0] ccw_z;
    int index_a;
    int index_z;
    int status_mark;
    int fabric_mark;
    bit [15:0] bracket_ox[$];
    longint bracket_arrival[$];
    longint write_issue;
    longint write_done;
    longint bracket_from;
    longint bracket_to;
    int accepted;

    // Fill every index: exchange a, exchange z, and fillers 15 to a device on paths Q and S
    $display("counterexamples: filling every exchange index at cycle %0d", cycle);
    ox_a = next_ox++;
    command = opener(path_p, STALE_DEVICE, ox_a, 1'b1);
    ccw_a = command.ccw;
    send_command(command, ADMIT, 0, 1'b1);
    ox_z = next_ox++;
    command = opener(path_p, TIMED_DEVICE, ox_z, 1'b1);
    ccw_z = command.ccw;
    send_command(command, ADMIT, 0, 1'b1);
    for (int filler = 0; filler < EXCHANGES - 2; filler++) begin
      held_t held;
      held.path = filler % 2 ? path_s : path_q;
      held.device = 8'(FILLER_DEVICE + filler / 30);
      held.ox_id = next_ox++;
      fillers.push_back(held);
      send_command(opener(held.path, held.device, held.ox_id, 1'b1), ADMIT, 0, 1'b1);
    end
    drain();
    index_a = learned(path_p, ox_a);
    index_z = learned(path_p, ox_z);
    foreach (fillers[filler])
      if (learned(fillers[filler].path, fillers[filler].ox_id) < 0)
        mismatch($sformatf("counterexamples: filler %0d not accepted", filler));
    $display("counterexamples: exchange a at index %0d, exchange z at index %0d", index_a, index_z);

    // F1: a stale frame into an index reused after an abort
    $display("counterexamples: F1, stale frame after an abort");
    reg_write(REG_EXCHANGE_ABORT, 32'(index_a));
    holder = '{path: path_p, device: STALE_DEVICE, ox_id: fresh_ox(ox_a)};
    command = opener(path_p, STALE_DEVICE, holder.ox_id, 1'b1);
    command.ccw = ccw_a;
    fabric_mark = observed_fabric.size();
    send_command(command);
    drain();
    expect_forwarded("F1 abort, opener b", fabric_mark, path_p, holder.ox_id, 16'd0, index_a);
    status_mark = observed_status.size();
    send_command(stale_frame(path_p, STALE_DEVICE, ox_a, index_a, 16'd1, IU_COMMAND, ccw_a + 16'd1));
    drain();
    expect_refused("F1 abort, frame of a", status_mark, path_p, ox_a, ORDER_UNKNOWN);

    // Check b's own frame with the same fields
    fabric_mark = observed_fabric.size();
    send_follower(path_p, STALE_DEVICE, holder.ox_id, index_a, IU_COMMAND, 1'b0);
    drain();
    expect_forwarded("F1 abort, frame of b", fabric_mark, path_p, holder.ox_id, 16'd1, index_a);

    // F2: a frame naming the only free index, then an opener that takes it
    for (int distance = 4; distance <= 6; distance++) begin
      $display("counterexamples: F2, opener %0d cycles after a frame naming the free index %0d", distance, index_a);
      command = closing_frame(holder);
      stale = stale_frame(holder.path, holder.device, holder.ox_id, index_a, command.seq_cnt + 16'd1, IU_DATA,
                          command.ccw);
      send_command(command);
      drain();
      holder.ox_id = fresh_ox(holder.ox_id);
      command = opener(holder.path, holder.device, holder.ox_id, 1'b1);
      status_mark = observed_status.size();
      fabric_mark = observed_fabric.size();
      send_pair(stale, command, distance);
      drain();
      expect_refused($sformatf("F2 at %0d cycles, stale frame", distance), status_mark, path_p, stale.ox_id,
                     ORDER_UNKNOWN);
      expect_forwarded($sformatf("F2 at %0d cycles, opener", distance), fabric_mark, path_p, holder.ox_id, 16'd0,
                       index_a);
      send_follower(holder.path, holder.device, holder.ox_id, index_a, IU_COMMAND, 1'b0);
      drain();
    end

    // F3: a closing IU frees the only index shortly before an opener's decision
    for (int distance = 4; distance <= 6; distance++) begin
      held_t opened = '{path: path_r, device: 8'(FREE_DEVICE + distance - 4), ox_id: next_ox++};
      $display("counterexamples: F3, opener %0d cycles after a closing IU with no index free", distance);
      fabric_mark = observed_fabric.size();
      send_pair(closing_frame(holder), opener(opened.path, opened.device, opened.ox_id, 1'b1), distance);
      drain();
      expect_forwarded($sformatf("F3 closing at %0d cycles, opener", distance), fabric_mark, opened.path,
                       opened.ox_id, 16'd0, index_a);
      holder = opened;
    end

    // F3: a refused opener must not hold the only free index from the opener after it
    for (int refusal = 0; refusal < 3; refusal++) begin
      held_t opened = '{path: path_r, device: 8'(FREE_DEVICE + 3 + refusal), ox_id: next_ox++};
      path_info_t refused_path;
      bit [7:0] refused_device;
      bit [7:0] code;
      case (refusal)
        0: begin
          refused_path = path_r;
          refused_device = TIMED_DEVICE;
          code = BUSY_ALLEGIANT;
        end
        1: begin
          refused_path = path_q;
          refused_device = FILLER_DEVICE;
          code = BUSY_COUNT_FULL;
        end
        default: begin
          refused_path = make_path(24'h0A0B0C, 8'd7, 8'd7, 8'h0, 6'd0, 3'd0);
          refused_device = FREE_DEVICE;
          code = PATH_MISS;
        end
      endcase
      $display("counterexamples: F3, opener 4 cycles after an opener refused with 0x%02h", code);
      send_command(closing_frame(holder));
      drain();
      command = opener(refused_path, refused_device, next_ox++, 1'b1);
      status_mark = observed_status.size();
      fabric_mark = observed_fabric.size();
      send_pair(command, opener(opened.path, opened.device, opened.ox_id, 1'b1), 4);
      drain();
      expect_refused($sformatf("F3 refused 0x%02h, refused opener", code), status_mark, refused_path, command.ox_id,
                     code);
      expect_forwarded($sformatf("F3 refused 0x%02h, opener", code), fabric_mark, opened.path, opened.ox_id, 16'd0,
                       index_a);
      holder = opened;
    end

    // F1 and F3 with a time-out: z ages out while the rest are kept alive, and openers of b bracket its window
    $display("counterexamples: F1 and F3, exchange z timed out with AGE_PERIOD %0d", CASE_AGE_PERIOD);
    fillers.push_back(holder);
    write_issue = cycle;
    reg_write(REG_AGE_PERIOD, CASE_AGE_PERIOD);
    write_done = cycle;
    bracket_from = write_issue + CASE_AGE_PERIOD - 40;
    bracket_to = write_done + 2 * CASE_AGE_PERIOD + 24 + 12 * 2 + 80;
    fabric_mark = observed_fabric.size();
    status_mark = observed_status.size();
    for (int round = 0; round < 3; round++) begin
      foreach (fillers[filler]) begin
        send_command(follower(fillers[filler].path, fillers[filler].device, fillers[filler].ox_id,
                              16'(learned(fillers[filler].path, fillers[filler].ox_id)), IU_DATA, 1'b0));

        // Open b on z's device until one is forwarded
        if (filler % 4 == 3 && cycle >= bracket_from && cycle <= bracket_to &&
            !any_learned(path_p, bracket_ox)) begin
          command = opener(path_p, TIMED_DEVICE, fresh_ox(ox_z), 1'b1);
          command.ccw = ccw_z;
          bracket_ox.push_back(command.ox_id);
          send_command(command);
          bracket_arrival.push_back(last_admitted.arrival);
        end
      end
      $display("counterexamples: keep-alive round %0d done at cycle %0d, %0d openers of b sent", round, cycle,
               bracket_ox.size());
    end
    reg_write(REG_AGE_PERIOD, 32'd0);
    drain();

    // Check exactly one opener took z's index and the rest found none free
    accepted = 0;
    foreach (bracket_ox[position]) begin
      int seen = forwarded_index(fabric_mark, path_p, bracket_ox[position], 16'd0);
      if (seen >= 0) begin
        accepted++;
        taken = '{path: path_p, device: TIMED_DEVICE, ox_id: bracket_ox[position]};
        expect_forwarded("F3 time-out, opener b", fabric_mark, path_p, bracket_ox[position], 16'd0, index_z);
        $display("counterexamples: opener b %0d of %0d accepted, its word 3 %0d cycles after the AGE_PERIOD write",
                 position + 1, bracket_ox.size(), bracket_arrival[position] - write_issue);
      end else if (status_code(status_mark, path_p, bracket_ox[position]) != BUSY_NO_EXCHANGE) begin
        expect_refused("F3 time-out, opener b", status_mark, path_p, bracket_ox[position], BUSY_NO_EXCHANGE);
      end
    end
    if (accepted != 1)
      mismatch($sformatf("F3 time-out: %0d of %0d openers accepted in the time-out's window, expected 1", accepted,
                         bracket_ox.size()));
    else
      $display("counterexamples: F3 time-out: the other %0d openers of b answered 0x02", bracket_ox.size() - 1);
    status_mark = observed_status.size();
    send_command(stale_frame(path_p, TIMED_DEVICE, ox_z, index_z, 16'd1, IU_COMMAND, ccw_z + 16'd1));
    drain();
    expect_refused("F1 time-out, frame of z", status_mark, path_p, ox_z, ORDER_UNKNOWN);

    // Close every exchange
    if (accepted == 1)
      fillers.push_back(taken);
    foreach (fillers[filler])
      send_command(closing_frame(fillers[filler]), ADMIT, 0, 1'b1);
    drain();
    read_counters();
  endtask
