// Device-state engine

module device_engine
  import galley_pkg::*;
  import decision_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Frame record, cycle 5
  input  logic record_valid,
  input  frame_record_t record,

  // Records of cycles 7 and 8 for the chain tracker
  output frame_record_t record7,
  output frame_record_t record8,

  // Ring device operations
  input  logic device_request,
  input  logic [DEVICE_BITS-1:0] device_index,
  input  logic [31:0] device_mask,
  input  logic [31:0] device_value,
  input  logic [31:0] device_condition,
  output logic device_done,
  output logic device_refused,
  output logic [31:0] device_previous,

  // Probe and release slots of the chain tracker
  input  logic release_request,
  input  logic release_probe,
  input  logic [DEVICE_BITS-1:0] release_device,
  output logic release_grant,

  // Chain checks, cycle 8
  input  chain_view_t chain_view,
  input  logic release_go,
  output logic frame_commit,

  input  logic [7:0] link_tag,

  // Decision record, cycle 9
  output logic decision_valid,
  output decision_record_t decision,
  output decision_count_t decision_count,

  // Device-table macros, port A reads and port B writes
  output sram512_request_t dt_read [4],
  output sram512_request_t dt_write [4],
  input  logic [31:0] dt_read_data [4],

  // Table sweep
  input  logic sweep_active,
  input  logic sweep_start,
  input  logic [8:0] sweep_address,

  output logic busy
);

  typedef struct packed {
    logic [DEVICE_BITS-1:0] device;
    device_state_t state;
  } device_update_t;

  typedef struct packed {
    slot_kind_t kind;
    logic [DEVICE_BITS-1:0] device;
  } slot_t;

  localparam int CANDIDATES = 5;
  localparam int BYPASS = 4;
  localparam logic [31:0] STATE_BITS = 32'h1FFF_FFFF;

  // Slot arbitration
  logic frame_slot;
  logic device_grant;
  logic device_pending;
  logic slot5_valid;
  slot_t slot5;
  logic slot5_read;
  logic read_collides;
  logic [3:0] read_men;
  logic [8:0] read_address;

  // Slot and record stages
  logic slot6_valid;
  logic slot7_valid;
  logic slot8_valid;
  slot_t slot6;
  slot_t slot7;
  slot_t slot8;
  logic record6_valid;
  logic record7_valid;
  logic record8_valid;
  frame_record_t record6;

  // Bypass
  logic update_valid [BYPASS];
  device_update_t update [BYPASS];
  logic update_next_valid;
  device_update_t update_next;
  logic [BYPASS-1:0] bypass_match_next;
  logic [BYPASS-1:0] bypass_match;
  logic [BYPASS-1:0] update_hit;
  logic bypass_hit;
  device_state_t bypass_state;
  logic [PATH_BITS-1:0] compare_path_next;
  logic [PATH_BITS-1:0] compare_path;
  logic [3:0] bank8;

  // Late select
  device_state_t candidate [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_owner;
  logic [CANDIDATES-1:0] candidate_group;
  logic [CANDIDATES-1:0] pick;
  device_state_t state;
  logic owner_match;
  logic group_match;

  // Decide
  logic frame8;
  logic free;
  logic owned;
  logic reconnect;
  logic device_ok;
  logic [3:0] count_base;
  logic [3:0] count_raise;
  logic [3:0] count_lower;
  logic count_full;
  decision_t verdict;
  logic [7:0] code;
  device_state_t fresh;
  device_state_t base;
  device_state_t frame_state;
  logic frame_release;
  logic frame_write;
  logic device_allowed;
  device_state_t device_state;
  device_state_t release_state;
  decision_record_t decision_next;

  // Device-table writes
  logic [3:0] write_men;
  logic [8:0] write_address;
  logic [31:0] write_data;
  logic write_load;

  // Give a frame its slot, else a ring operation, else the chain tracker
  assign frame_slot = record_valid && !record.link_service;
  assign device_grant = !frame_slot && device_request && !device_pending;
  assign release_grant = !frame_slot && !(device_request && !device_pending) && release_request;
  assign slot5_valid = frame_slot || device_grant || release_grant;

  always_comb begin
    if (frame_slot) begin
      slot5.kind = SLOT_FRAME;
      slot5.device = record.device;
      slot5_read = record.path_hit;
    end else if (device_grant) begin
      slot5.kind = SLOT_DEVICE;
      slot5.device = device_index;
      slot5_read = 1'b1;
    end else begin
      slot5.kind = release_probe ? SLOT_PROBE : SLOT_RELEASE;
      slot5.device = release_device;
      slot5_read = !release_probe;
    end
  end

  // Skip a read that meets the write of the same entry on one edge. The macro leaves that case undefined, and the bypass
  // supplies the state.
  assign read_collides = update_valid[0] && (update[0].device == slot5.device);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      device_pending <= 1'b0;
      read_men <= '0;
    end else begin
      device_pending <= device_request && (device_pending || device_grant);
      for (int b = 0; b < 4; b++) begin
        read_men[b] <= slot5_valid && slot5_read && !read_collides && (slot5.device[10:9] == 2'(b));
      end
    end
  end

  gated_register #(.WIDTH(9)) u_read_address (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot5_valid),
    .d(slot5.device[8:0]),
    .q(read_address)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dt_read[b].men = read_men[b];
      dt_read[b].wen = 1'b0;
      dt_read[b].ren = 1'b1;
      dt_read[b].addr = read_address;
      dt_read[b].din = '0;
      dt_read[b].bm = '0;
    end
  end

  // Carry slots and records to the decide stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot6_valid <= 1'b0;
      slot7_valid <= 1'b0;
      slot8_valid <= 1'b0;
      record6_valid <= 1'b0;
      record7_valid <= 1'b0;
      record8_valid <= 1'b0;
    end else begin
      slot6_valid <= slot5_valid;
      slot7_valid <= slot6_valid;
      slot8_valid <= slot7_valid;
      record6_valid <= record_valid;
      record7_valid <= record6_valid;
      record8_valid <= record7_valid;
    end
  end

  gated_register #(.WIDTH($bits(slot_t))) u_slot6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot5_valid),
    .d(slot5),
    .q(slot6)
  );

  gated_register #(.WIDTH($bits(slot_t))) u_slot7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot6_valid),
    .d(slot6),
    .q(slot7)
  );

  gated_register #(.WIDTH($bits(slot_t))) u_slot8 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot7_valid),
    .d(slot7),
    .q(slot8)
  );

  gated_register #(.WIDTH($bits(frame_record_t))) u_record6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(record_valid),
    .d(record),
    .q(record6)
  );

  gated_register #(.WIDTH($bits(frame_record_t))) u_record7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(record6_valid),
    .d(record6),
    .q(record7)
  );

  gated_register #(.WIDTH($bits(frame_record_t))) u_record8 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(record7_valid),
    .d(record7),
    .q(record8)
  );

  // Match the next slot against the updates it will meet in cycle 8
  always_comb begin
    bypass_match_next[0] = slot8_valid && (slot8.device == slot7.device);
    for (int i = 1; i < BYPASS; i++) begin
      bypass_match_next[i] = update_valid[i-1] && (update[i-1].device == slot7.device);
    end
  end

  assign compare_path_next = (slot7.kind == SLOT_DEVICE) ? device_condition[PATH_BITS-1:0] : record7.path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_match <= '0;
      compare_path <= '0;
      bank8 <= '0;
    end else begin
      bypass_match <= bypass_match_next;
      compare_path <= compare_path_next;
      for (int b = 0; b < 4; b++) begin
        bank8[b] <= slot7.device[10:9] == 2'(b);
      end
    end
  end

  // Pick the newest matching update
  always_comb begin
    update_hit[0] = bypass_match[0] && update_valid[0];
    for (int i = 1; i < BYPASS; i++) begin
      update_hit[i] = bypass_match[i];
    end
  end

  assign bypass_hit = |update_hit;

  always_comb begin
    bypass_state = '0;
    for (int i = BYPASS - 1; i >= 0; i--) begin
      if (update_hit[i]) begin
        bypass_state = update[i].state;
      end
    end
  end

  // Judge each bank and the bypass, then select late
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = device_state_t'(dt_read_data[c]);
    end
    candidate[4] = bypass_state;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_owner[c] = candidate[c].owner_path == compare_path;
      candidate_group[c] = candidate[c].path_group == record8.path_group;
    end
    pick = bypass_hit ? 5'b10000 : {1'b0, bank8};
    state = '0;
    owner_match = 1'b0;
    group_match = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      state = state | (pick[c] ? candidate[c] : '0);
      owner_match = owner_match | (pick[c] && candidate_owner[c]);
      group_match = group_match | (pick[c] && candidate_group[c]);
    end
  end

  // Classify the device
  assign free = !state.allegiant;
  assign owned = state.allegiant && owner_match;
  assign reconnect = state.allegiant && !owner_match && group_match && state.waiting;
  assign device_ok = free || owned || reconnect;
  assign count_base = free ? 4'd0 : state.open_count;
  assign count_raise = count_base + 4'd1;
  assign count_lower = count_base - 4'd1;
  assign count_full = count_base == 4'd15;

  // Decide the frame
  assign frame8 = record8_valid && !record8.link_service;

  always_comb begin
    verdict = DECISION_ACCEPT;
    code = 8'h00;
    if (!record8.path_hit) begin
      verdict = DECISION_PATH_MISS;
      code = CODE_PATH_MISS;
    end else if (!record8.opener && !chain_view.exchange_known) begin
      verdict = DECISION_OUT_OF_ORDER;
      code = CODE_ORDER_UNKNOWN;
    end else if (!record8.opener && !chain_view.sequence_ok) begin
      verdict = DECISION_OUT_OF_ORDER;
      code = CODE_ORDER_SEQUENCE;
    end else if (!record8.opener && !chain_view.ccw_ok) begin
      verdict = DECISION_OUT_OF_ORDER;
      code = CODE_ORDER_CCW;
    end else if (!device_ok) begin
      verdict = DECISION_BUSY;
      code = CODE_BUSY_ALLEGIANT;
    end else if (record8.opener && !chain_view.index_free) begin
      verdict = DECISION_BUSY;
      code = CODE_BUSY_NO_EXCHANGE;
    end else if (record8.opener && chain_view.opening_full && !record8.end_sequence) begin
      verdict = DECISION_BUSY;
      code = CODE_BUSY_OPENING_FULL;
    end else if (record8.opener && count_full) begin
      verdict = DECISION_BUSY;
      code = CODE_BUSY_COUNT_FULL;
    end else if (reconnect) begin
      verdict = DECISION_RECONNECT;
    end
  end

  assign frame_commit = frame8 && ((verdict == DECISION_ACCEPT) || (verdict == DECISION_RECONNECT));

  // Build the frame's new device state
  always_comb begin
    fresh = '0;
    fresh.allegiant = 1'b1;
    fresh.owner_path = record8.path;
    fresh.processor = record8.processor;
    fresh.path_group = record8.path_group;
    if (free && record8.opener) begin
      base = fresh;
    end else if (free) begin
      base = '0;
    end else if (reconnect) begin
      base = state;
      base.owner_path = record8.path;
      base.waiting = 1'b0;
    end else begin
      base = state;
    end
    base.reserved = '0;
    frame_state = base;
    frame_release = 1'b0;
    if (record8.opener && !record8.closing) begin
      frame_state.open_count = count_raise;
    end else if (record8.opener) begin
      frame_state.open_count = count_base;
      frame_release = count_base == 4'd0;
    end else if (record8.closing) begin
      frame_state.open_count = count_lower;
      frame_release = count_base <= 4'd1;
    end
    if (frame_release) begin
      frame_state = '0;
    end
  end

  assign frame_write = record8.opener || record8.closing || reconnect || free;

  // Apply a ring device operation
  assign device_allowed = !device_condition[31] || owned;
  assign device_state = device_state_t'(((state & ~device_mask) | (device_value & device_mask)) & STATE_BITS);

  // Release the device of a freed exchange
  always_comb begin
    release_state = state;
    release_state.reserved = '0;
    release_state.open_count = count_lower;
    if (count_base <= 4'd1) begin
      release_state = '0;
    end
  end

  // Choose the update of this slot
  always_comb begin
    update_next.device = slot8.device;
    case (slot8.kind)
      SLOT_FRAME: begin
        update_next_valid = frame_commit && frame_write;
        update_next.state = frame_state;
      end
      SLOT_DEVICE: begin
        update_next_valid = device_allowed;
        update_next.state = device_state;
      end
      SLOT_RELEASE: begin
        update_next_valid = release_go;
        update_next.state = release_state;
      end
      default: begin
        update_next_valid = 1'b0;
        update_next.state = release_state;
      end
    endcase
    update_next_valid = update_next_valid && slot8_valid;
  end

  // Keep the last four updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BYPASS; i++) begin
        update_valid[i] <= 1'b0;
      end
    end else if (sweep_start) begin
      for (int i = 0; i < BYPASS; i++) begin
        update_valid[i] <= 1'b0;
      end
    end else begin
      update_valid[0] <= update_next_valid;
      for (int i = 1; i < BYPASS; i++) begin
        update_valid[i] <= update_valid[i-1];
      end
    end
  end

  gated_register #(.WIDTH($bits(device_update_t))) u_update0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(update_next_valid),
    .d(update_next),
    .q(update[0])
  );

  for (genvar i = 1; i < BYPASS; i++) begin : g_update
    gated_register #(.WIDTH($bits(device_update_t))) u_update (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(update_valid[i-1]),
      .d(update[i-1]),
      .q(update[i])
    );
  end

  // Report the ring operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      device_done <= 1'b0;
      device_refused <= 1'b0;
    end else begin
      device_done <= slot8_valid && (slot8.kind == SLOT_DEVICE);
      device_refused <= !device_allowed;
    end
  end

  gated_register #(.WIDTH(32)) u_device_previous (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot8_valid && (slot8.kind == SLOT_DEVICE)),
    .d(32'(state)),
    .q(device_previous)
  );

  // Register the decision record
  always_comb begin
    decision_next.slot = record8.slot;
    decision_next.forward = record8.link_service || frame_commit;
    decision_next.tag = record8.link_service ? link_tag : (free ? record8.processor : state.processor);
    decision_next.write_rx_id = frame_commit;
    decision_next.exchange = chain_view.exchange;
    decision_next.status = {code, record8.source_id, record8.ox_id};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_count <= '0;
    end else begin
      decision_valid <= record8_valid;
      decision_count.accept <= frame8 && (verdict == DECISION_ACCEPT);
      decision_count.reconnect <= frame8 && (verdict == DECISION_RECONNECT);
      decision_count.link_service <= record8_valid && record8.link_service;
      decision_count.busy <= frame8 && (verdict == DECISION_BUSY);
      decision_count.out_of_order <= frame8 && (verdict == DECISION_OUT_OF_ORDER);
      decision_count.path_miss <= frame8 && (verdict == DECISION_PATH_MISS);
      decision_count.no_exchange <= frame8 && (code == CODE_BUSY_NO_EXCHANGE);
    end
  end

  gated_register #(.WIDTH($bits(decision_record_t))) u_decision (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(record8_valid),
    .d(decision_next),
    .q(decision)
  );

  // Write back through port B, or sweep every bank
  assign write_load = sweep_active || update_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_men[b] <= sweep_active || (update_valid[0] && (update[0].device[10:9] == 2'(b)));
      end
    end
  end

  gated_register #(.WIDTH(41)) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_load),
    .d(sweep_active ? {sweep_address, 32'd0} : {update[0].device[8:0], 32'(update[0].state)}),
    .q({write_address, write_data})
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      dt_write[b].men = write_men[b];
      dt_write[b].wen = 1'b1;
      dt_write[b].ren = 1'b0;
      dt_write[b].addr = write_address;
      dt_write[b].din = write_data;
      dt_write[b].bm = '1;
    end
  end

  assign busy = record_valid || record6_valid || record7_valid || record8_valid
             || slot6_valid || slot7_valid || slot8_valid
             || update_valid[0] || (|write_men) || decision_valid;

`ifndef SYNTHESIS
  // Never a read and a write of one device entry on one edge
  for (genvar b = 0; b < 4; b++) begin : g_collision
    assert property (@(posedge clk) disable iff (!rst_n)
      !(dt_read[b].men && dt_write[b].men && (dt_read[b].addr == dt_write[b].addr)));
  end
`endif

endmodule
