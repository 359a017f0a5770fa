// Exchange chain tracker

module chain_tracker
  import galley_pkg::*;
  import decision_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Frame record, cycle 5
  input  logic record_valid,
  input  frame_record_t record,

  // Records of cycles 7 and 8
  input  frame_record_t record7,
  input  frame_record_t record8,

  // Probe and release slots
  output logic release_request,
  output logic release_probe,
  output logic [DEVICE_BITS-1:0] release_device,
  input  logic release_grant,

  // Decide stage, cycle 8
  output chain_view_t chain_view,
  output logic release_go,
  input  logic frame_commit,

  // Ring exchange abort
  input  logic abort_request,
  input  logic [8:0] abort_exchange,
  output logic abort_done,
  output logic abort_refused,

  // Ageing
  input  logic [23:0] age_period,
  input  logic timeout_enable,
  output logic timeout_event,

  // Chain-table macros, port A reads and port B writes
  output sram512_request_t ct_read [2],
  output sram512_request_t ct_write [2],
  input  logic [31:0] ct_read_data [2],

  // Table sweep
  input  logic sweep_active,
  input  logic sweep_start,
  input  logic [8:0] sweep_address,

  output logic busy
);

  localparam int GROUPS = EXCHANGES / SEARCH_GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BYPASS = BYPASS_DEPTH;

  // Refuse sizes that need more chain-table macros than CT0 and CT1
  if (EXCHANGES > (1 << CHAIN_ADDRESS_BITS)) begin : g_size_check
    $fatal(1, "EXCHANGES above 512 needs four chain-table macros, which chain_tracker does not drive");
  end

  typedef struct packed {
    slot_kind_t kind;
    logic known;
    logic opening_found;
    logic [OPENING_BITS-1:0] opening_index;
    logic [EXCHANGE_BITS-1:0] exchange;
  } chain_slot_t;

  typedef struct packed {
    logic [EXCHANGE_BITS-1:0] exchange;
    chain_entry_t entry;
  } chain_update_t;

  typedef struct packed {
    logic [PATH_BITS-1:0] path;
    logic [15:0] ox_id;
    logic [EXCHANGE_BITS-1:0] exchange;
  } opening_entry_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_PROBE,
    ENGINE_PROBE_WAIT,
    ENGINE_RELEASE,
    ENGINE_RELEASE_WAIT,
    ENGINE_COOL
  } engine_state_t;

  // Exchange state in flip-flops
  logic [EXCHANGES-1:0] allocated;
  logic [1:0] age [EXCHANGES];
  logic [EXCHANGES-1:0] expired;
  logic [EXCHANGES-1:0] decide_select;

  // Free-index and time-out search
  logic [GROUPS-1:0] free_group_any;
  logic [GROUPS-1:0] expired_group_any;
  logic [GROUP_BITS-1:0] free_group;
  logic [GROUP_BITS-1:0] expired_group;
  logic [SEARCH_GROUP-1:0] free_bits;
  logic [SEARCH_GROUP-1:0] expired_bits;
  logic [4:0] free_index;
  logic [4:0] expired_index;
  logic next_free_found;
  logic [EXCHANGE_BITS-1:0] next_free;
  logic next_expired_found;
  logic [EXCHANGE_BITS-1:0] next_expired;

  // Allocation at the decide stage
  logic [BYPASS-2:0] recent_free;
  logic [EXCHANGE_BITS-1:0] recent_exchange;
  logic allocation_found;
  logic [EXCHANGE_BITS-1:0] allocation_exchange;
  logic opener8;
  logic [EXCHANGE_BITS-1:0] exchange8;
  logic allocate_now;

  // Exchange of the slot, cycle 5
  logic frame_slot;
  logic slot5_valid;
  chain_slot_t slot5;
  logic slot5_read;
  logic rx_unassigned;
  logic rx_in_range;
  logic [OPENING_ENTRIES-1:0] opening_hit;
  logic opening_found;
  logic [OPENING_BITS-1:0] opening_index;
  logic [EXCHANGE_BITS-1:0] opening_exchange;
  logic read_collides;
  logic read_men;
  logic [EXCHANGE_BITS-1:0] read_exchange;

  // Slot stages
  logic slot6_valid;
  logic slot7_valid;
  logic slot8_valid;
  chain_slot_t slot6;
  chain_slot_t slot7;
  chain_slot_t slot8;

  // Bypass
  logic update_valid [BYPASS];
  chain_update_t update [BYPASS];
  logic update_next_valid;
  chain_update_t update_next;
  logic [BYPASS-1:0] bypass_match_next;
  logic [BYPASS-1:0] bypass_match;
  logic [BYPASS-1:0] update_hit;
  logic bypass_hit;
  chain_entry_t bypass_entry;
  chain_entry_t entry;

  // Cycle 7 preparations
  logic [15:0] ccw_expected_next;
  logic [15:0] ccw_expected;
  logic age_expired_next;
  logic age_expired;
  logic commit_touch;
  logic commit_allocate;
  logic commit_free;
  logic [EXCHANGE_BITS-1:0] commit_exchange;
  logic previous_touch;
  logic [EXCHANGE_BITS-1:0] previous_exchange;

  // Commit, cycle 8
  logic frame8;
  logic commit_frame;
  logic age_now;
  logic free_now;
  logic touch_now;
  logic opening_add;
  logic opening_drop;
  chain_entry_t entry_new;
  chain_entry_t entry_released;
  logic probe_done;
  logic release_seen;

  // Opening table
  logic [OPENING_ENTRIES-1:0] opening_valid;
  opening_entry_t opening [OPENING_ENTRIES];
  logic [OPENING_ENTRIES-1:0] opening_match_exchange;
  logic [OPENING_BITS-1:0] opening_free;
  logic [OPENING_BITS-1:0] opening_target;
  opening_entry_t opening_new;

  // Ageing timer
  logic [23:0] timer;
  logic [24:0] timer_next;
  logic tick;

  // Release engine
  engine_state_t engine_state;
  logic [EXCHANGE_BITS-1:0] engine_exchange;
  logic engine_abort;
  logic [1:0] cool_count;
  logic abort_in_range;

  // Chain-table writes
  logic write_men;
  logic [8:0] write_address;
  logic [63:0] write_data;

  // Find the lowest set bit of a group. Bytes are searched first to keep the logic shallow.
  function automatic logic [4:0] first_set(input logic [SEARCH_GROUP-1:0] bits);
    logic [3:0] byte_any;
    logic [2:0] byte_index [4];
    logic [1:0] first_byte;
    for (int k = 0; k < 4; k++) begin
      byte_any[k] = |bits[8 * k +: 8];
      byte_index[k] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8 * k + i]) begin
          byte_index[k] = 3'(i);
        end
      end
    end
    first_byte = '0;
    for (int k = 3; k >= 0; k--) begin
      if (byte_any[k]) begin
        first_byte = 2'(k);
      end
    end
    return {first_byte, byte_index[first_byte]};
  endfunction

  // Summarize each group of the bitmap and the ages
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      free_group_any[g] = !(&allocated[g * SEARCH_GROUP +: SEARCH_GROUP]);
      expired_group_any[g] = |expired[g * SEARCH_GROUP +: SEARCH_GROUP];
    end
  end

  // Pick the first group with a candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_group <= '0;
      expired_group <= '0;
    end else begin
      free_group <= '0;
      expired_group <= '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (free_group_any[g]) begin
          free_group <= GROUP_BITS'(g);
        end
        if (expired_group_any[g]) begin
          expired_group <= GROUP_BITS'(g);
        end
      end
    end
  end

  // Search inside the chosen groups
  assign free_bits = ~allocated[free_group * SEARCH_GROUP +: SEARCH_GROUP];
  assign expired_bits = expired[expired_group * SEARCH_GROUP +: SEARCH_GROUP];

  assign free_index = first_set(free_bits);
  assign expired_index = first_set(expired_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_free_found <= 1'b0;
      next_free <= '0;
      next_expired_found <= 1'b0;
      next_expired <= '0;
    end else begin
      next_free_found <= |free_bits;
      next_free <= EXCHANGE_BITS'({free_group, free_index});
      next_expired_found <= |expired_bits;
      next_expired <= EXCHANGE_BITS'({expired_group, expired_index});
    end
  end

  // Find the exchange of the slot
  assign frame_slot = record_valid && !record.link_service;
  assign rx_unassigned = record.rx_id == RX_ID_UNASSIGNED;
  assign rx_in_range = (record.rx_id >> EXCHANGE_BITS) == 16'd0;

  always_comb begin
    opening_exchange = '0;
    opening_index = '0;
    for (int e = 0; e < OPENING_ENTRIES; e++) begin
      opening_hit[e] = opening_valid[e] && (opening[e].path == record.path) && (opening[e].ox_id == record.ox_id);
      opening_exchange = opening_exchange | (opening_hit[e] ? opening[e].exchange : '0);
      opening_index = opening_index | (opening_hit[e] ? OPENING_BITS'(e) : '0);
    end
  end

  assign opening_found = |opening_hit;

  always_comb begin
    slot5.opening_found = opening_found;
    slot5.opening_index = opening_index;
    if (frame_slot) begin
      slot5.kind = SLOT_FRAME;
      if (record.opener) begin
        slot5.exchange = record.rx_id[EXCHANGE_BITS-1:0];
        slot5.known = 1'b0;
        slot5_read = 1'b0;
      end else if (rx_unassigned) begin
        slot5.exchange = opening_exchange;
        slot5.known = opening_found;
        slot5_read = opening_found && record.path_hit;
      end else begin
        slot5.exchange = record.rx_id[EXCHANGE_BITS-1:0];
        slot5.known = rx_in_range;
        slot5_read = rx_in_range && record.path_hit;
      end
    end else begin
      slot5.kind = release_probe ? SLOT_PROBE : SLOT_RELEASE;
      slot5.exchange = engine_exchange;
      slot5.known = 1'b1;
      slot5_read = 1'b1;
    end
  end

  assign slot5_valid = frame_slot || release_grant;

  // Skip a read that meets the write of the same entry on one edge. The macro leaves that case undefined, and the bypass
  // supplies the entry.
  assign read_collides = update_valid[0] && (update[0].exchange == slot5.exchange);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men <= 1'b0;
    end else begin
      read_men <= slot5_valid && slot5_read && !read_collides;
    end
  end

  gated_register #(.WIDTH(EXCHANGE_BITS)) u_read_exchange (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot5_valid),
    .d(slot5.exchange),
    .q(read_exchange)
  );

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ct_read[m].men = read_men;
      ct_read[m].wen = 1'b0;
      ct_read[m].ren = 1'b1;
      ct_read[m].addr = CHAIN_ADDRESS_BITS'(read_exchange);
      ct_read[m].din = '0;
      ct_read[m].bm = '0;
    end
  end

  // Carry the slot to the decide stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot6_valid <= 1'b0;
      slot7_valid <= 1'b0;
      slot8_valid <= 1'b0;
    end else begin
      slot6_valid <= slot5_valid;
      slot7_valid <= slot6_valid;
      slot8_valid <= slot7_valid;
    end
  end

  gated_register #(.WIDTH($bits(chain_slot_t))) u_slot6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot5_valid),
    .d(slot5),
    .q(slot6)
  );

  gated_register #(.WIDTH($bits(chain_slot_t))) u_slot7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot6_valid),
    .d(slot6),
    .q(slot7)
  );

  gated_register #(.WIDTH($bits(chain_slot_t))) u_slot8 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot7_valid),
    .d(slot7),
    .q(slot8)
  );

  // Match the next slot against the updates it will meet in cycle 8
  always_comb begin
    bypass_match_next[0] = slot8_valid && (exchange8 == slot7.exchange);
    for (int i = 1; i < BYPASS; i++) begin
      bypass_match_next[i] = update_valid[i-1] && (update[i-1].exchange == slot7.exchange);
    end
  end

  // Prepare the CCW check and the age of a release
  assign ccw_expected_next = record7.command ? record7.ccw_number - 16'd1 : record7.ccw_number;
  assign age_expired_next = expired[slot7.exchange];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_match <= '0;
      age_expired <= 1'b0;
    end else begin
      bypass_match <= bypass_match_next;
      age_expired <= age_expired_next;
    end
  end

  gated_register #(.WIDTH(16)) u_ccw_expected (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(slot7_valid),
    .d(ccw_expected_next),
    .q(ccw_expected)
  );

  // Select the entry, newest update first
  always_comb begin
    update_hit[0] = bypass_match[0] && update_valid[0];
    for (int i = 1; i < BYPASS; i++) begin
      update_hit[i] = bypass_match[i];
    end
  end

  assign bypass_hit = |update_hit;

  always_comb begin
    bypass_entry = '0;
    for (int i = BYPASS - 1; i >= 0; i--) begin
      if (update_hit[i]) begin
        bypass_entry = update[i].entry;
      end
    end
  end

  assign entry = bypass_hit ? bypass_entry : chain_entry_t'({ct_read_data[0], ct_read_data[1]});

  // Allocate for an opener. The search lags the last three decides, so an index that one of them freed is taken when the
  // search finds none.
  always_comb begin
    recent_exchange = '0;
    for (int i = BYPASS - 2; i >= 0; i--) begin
      recent_free[i] = update_valid[i] && !update[i].entry.open;
      if (recent_free[i]) begin
        recent_exchange = update[i].exchange;
      end
    end
  end

  assign allocation_found = next_free_found || (|recent_free);
  assign allocation_exchange = next_free_found ? next_free : recent_exchange;
  assign opener8 = frame8 && record8.opener;
  assign exchange8 = opener8 ? allocation_exchange : slot8.exchange;

  // Check the frame against its exchange
  assign chain_view.exchange_known = slot8.known && entry.open && (entry.path == record8.path) && (entry.device == record8.device)
    && (entry.ox_id_low == record8.ox_id[10:0]);
  assign chain_view.sequence_ok = entry.sequence_next == record8.seq_cnt;
  assign chain_view.ccw_ok = entry.ccw_number == ccw_expected;
  assign chain_view.index_free = allocation_found;
  assign chain_view.opening_full = &opening_valid;
  assign chain_view.exchange = exchange8;

  // Confirm a release on the entry and the age seen now
  assign age_now = age_expired
                && !(commit_touch && (commit_exchange == slot8.exchange))
                && !(previous_touch && (previous_exchange == slot8.exchange));
  assign release_seen = slot8_valid && (slot8.kind == SLOT_RELEASE);
  assign probe_done = slot8_valid && (slot8.kind == SLOT_PROBE);
  assign release_go = release_seen && entry.open && (entry.device == release_device) && (engine_abort || age_now);

  // Commit the frame's exchange changes
  assign frame8 = slot8_valid && (slot8.kind == SLOT_FRAME);
  assign commit_frame = frame8 && frame_commit;

  always_comb begin
    entry_new.open = !record8.closing;
    entry_new.path = record8.path;
    entry_new.device = record8.device;
    entry_new.ox_id_low = record8.ox_id[10:0];
    entry_new.sequence_next = record8.seq_cnt + 16'd1;
    entry_new.ccw_number = record8.ccw_number;
    entry_released = entry;
    entry_released.open = 1'b0;
  end

  assign allocate_now = commit_frame && record8.opener && !record8.closing;
  assign free_now = (commit_frame && record8.closing && !record8.opener) || release_go;
  assign touch_now = commit_frame || release_go;
  assign opening_add = commit_frame && record8.opener && !record8.end_sequence && !record8.closing;
  assign opening_drop = release_go || (commit_frame && (record8.closing || record8.end_sequence));

  assign update_next_valid = commit_frame || release_go;
  assign update_next.exchange = exchange8;
  assign update_next.entry = release_go ? entry_released : entry_new;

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

  gated_register #(.WIDTH($bits(chain_update_t))) u_update0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(update_next_valid),
    .d(update_next),
    .q(update[0])
  );

  for (genvar i = 1; i < BYPASS; i++) begin : g_update
    gated_register #(.WIDTH($bits(chain_update_t))) u_update (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(update_valid[i-1]),
      .d(update[i-1]),
      .q(update[i])
    );
  end

  // Count the ageing period
  assign timer_next = {1'b0, timer} + 25'd1;
  assign tick = (age_period != 24'd0) && (timer_next >= {1'b0, age_period});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (tick || (age_period == 24'd0)) begin
      timer <= '0;
    end else begin
      timer <= timer_next[23:0];
    end
  end

  // Apply bitmap and age changes a cycle after the decide. The update of every exchange then starts from registers,
  // off the decide path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_touch <= 1'b0;
      commit_allocate <= 1'b0;
      commit_free <= 1'b0;
      commit_exchange <= '0;
      previous_touch <= 1'b0;
      previous_exchange <= '0;
    end else if (sweep_start) begin
      commit_touch <= 1'b0;
      commit_allocate <= 1'b0;
      commit_free <= 1'b0;
      previous_touch <= 1'b0;
    end else begin
      commit_touch <= touch_now;
      commit_allocate <= allocate_now;
      commit_free <= free_now;
      commit_exchange <= exchange8;
      previous_touch <= commit_touch;
      previous_exchange <= commit_exchange;
    end
  end

  assign decide_select = EXCHANGES'(1) << commit_exchange;

  // Update the bitmap and the ages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      for (int i = 0; i < EXCHANGES; i++) begin
        age[i] <= 2'd0;
      end
    end else if (sweep_start) begin
      allocated <= '0;
      for (int i = 0; i < EXCHANGES; i++) begin
        age[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < EXCHANGES; i++) begin
        if (commit_allocate && decide_select[i]) begin
          allocated[i] <= 1'b1;
        end else if (commit_free && decide_select[i]) begin
          allocated[i] <= 1'b0;
        end
        if (commit_touch && decide_select[i]) begin
          age[i] <= 2'd0;
        end else if (tick && allocated[i] && !age[i][1]) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < EXCHANGES; i++) begin
      expired[i] = age[i][1];
    end
  end

  // Reuse the entry of the same path and OX_ID, else take a free one
  always_comb begin
    opening_free = '0;
    for (int e = OPENING_ENTRIES - 1; e >= 0; e--) begin
      if (!opening_valid[e]) begin
        opening_free = OPENING_BITS'(e);
      end
    end
    opening_target = slot8.opening_found ? slot8.opening_index : opening_free;
    for (int e = 0; e < OPENING_ENTRIES; e++) begin
      opening_match_exchange[e] = opening[e].exchange == exchange8;
    end
  end

  assign opening_new.path = record8.path;
  assign opening_new.ox_id = record8.ox_id;
  assign opening_new.exchange = exchange8;

  // Add and drop opening entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening_valid <= '0;
    end else if (sweep_start) begin
      opening_valid <= '0;
    end else begin
      for (int e = 0; e < OPENING_ENTRIES; e++) begin
        if (opening_add && (opening_target == OPENING_BITS'(e))) begin
          opening_valid[e] <= 1'b1;
        end else if (opening_drop && opening_match_exchange[e]) begin
          opening_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < OPENING_ENTRIES; e++) begin : g_opening
    gated_register #(.WIDTH($bits(opening_entry_t))) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(opening_add && (opening_target == OPENING_BITS'(e))),
      .d(opening_new),
      .q(opening[e])
    );
  end

  // Free timed-out and aborted exchanges. A probe slot reads the entry for its device index, then a release slot frees
  // the exchange if the entry is unchanged.
  assign abort_in_range = (abort_exchange >> EXCHANGE_BITS) == 9'd0;
  assign release_request = (engine_state == ENGINE_PROBE) || (engine_state == ENGINE_RELEASE);
  assign release_probe = engine_state == ENGINE_PROBE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_exchange <= '0;
      engine_abort <= 1'b0;
      release_device <= '0;
      cool_count <= '0;
      abort_done <= 1'b0;
      abort_refused <= 1'b0;
      timeout_event <= 1'b0;
    end else if (sweep_start) begin
      engine_state <= ENGINE_IDLE;
      abort_done <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      abort_done <= 1'b0;
      timeout_event <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (abort_request && !abort_in_range) begin
            abort_done <= 1'b1;
            abort_refused <= 1'b1;
            engine_state <= ENGINE_COOL;
          end else if (abort_request) begin
            engine_exchange <= abort_exchange[EXCHANGE_BITS-1:0];
            engine_abort <= 1'b1;
            engine_state <= ENGINE_PROBE;
          end else if (timeout_enable && next_expired_found) begin
            engine_exchange <= next_expired;
            engine_abort <= 1'b0;
            engine_state <= ENGINE_PROBE;
          end
        end
        ENGINE_PROBE: begin
          if (release_grant) begin
            engine_state <= ENGINE_PROBE_WAIT;
          end
        end
        ENGINE_PROBE_WAIT: begin
          if (probe_done) begin
            if (entry.open) begin
              release_device <= entry.device;
              engine_state <= ENGINE_RELEASE;
            end else begin
              abort_done <= engine_abort;
              abort_refused <= 1'b1;
              engine_state <= ENGINE_COOL;
            end
          end
        end
        ENGINE_RELEASE: begin
          if (release_grant) begin
            engine_state <= ENGINE_RELEASE_WAIT;
          end
        end
        ENGINE_RELEASE_WAIT: begin
          if (release_seen) begin
            if (release_go) begin
              abort_done <= engine_abort;
              abort_refused <= 1'b0;
              timeout_event <= !engine_abort;
              engine_state <= ENGINE_COOL;
            end else if (engine_abort && entry.open) begin
              engine_state <= ENGINE_PROBE;
            end else begin
              abort_done <= engine_abort;
              abort_refused <= 1'b1;
              engine_state <= ENGINE_COOL;
            end
          end
        end
        default: begin
          cool_count <= cool_count + 2'd1;
          if (cool_count == 2'd2) begin
            cool_count <= '0;
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Write back through port B, or sweep both macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_men <= 1'b0;
    end else begin
      write_men <= sweep_active || update_valid[0];
    end
  end

  gated_register #(.WIDTH(73)) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(sweep_active || update_valid[0]),
    .d(sweep_active ? {sweep_address, 64'd0} : {CHAIN_ADDRESS_BITS'(update[0].exchange), 64'(update[0].entry)}),
    .q({write_address, write_data})
  );

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ct_write[m].men = write_men;
      ct_write[m].wen = 1'b1;
      ct_write[m].ren = 1'b0;
      ct_write[m].addr = write_address;
      ct_write[m].bm = '1;
    end
    ct_write[0].din = write_data[63:32];
    ct_write[1].din = write_data[31:0];
  end

  assign busy = slot6_valid || slot7_valid || slot8_valid || update_valid[0] || write_men
             || ((engine_state != ENGINE_IDLE) && (engine_state != ENGINE_COOL));

`ifndef SYNTHESIS
  // At most one opening entry per path and OX_ID
  assert property (@(posedge clk) disable iff (!rst_n) record_valid |-> $onehot0(opening_hit));

  // Never a read and a write of one chain entry on one edge
  assert property (@(posedge clk) disable iff (!rst_n)
    !(ct_read[0].men && ct_write[0].men && (ct_read[0].addr == ct_write[0].addr)));

  // FICON records come at least four cycles apart, which the index search relies on
  assert property (@(posedge clk) disable iff (!rst_n)
    frame_slot |-> !$past(frame_slot, 1) && !$past(frame_slot, 2) && !$past(frame_slot, 3));
`endif

endmodule
