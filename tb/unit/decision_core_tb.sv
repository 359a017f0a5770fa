// Decision core unit bench

`timescale 1ns/1ps

module decision_core_tb;

  import galley_pkg::*;
  import decision_pkg::*;

  localparam real PERIOD = 8.333;
  localparam int LATENCY = 7;

  // Clock, reset and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;
  int decisions_checked = 0;
  string test_name;

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Core ports
  logic header_valid = 1'b0;
  header_t header = '0;
  logic [10:0] hash_rotation;
  logic decision_valid;
  decision_record_t decision;
  logic admit_enable;
  logic fabric_enable;
  logic intake_idle = 1'b1;
  logic count_admitted = 1'b0;
  logic count_drop_full = 1'b0;
  logic count_drop_idle = 1'b0;
  logic count_cut = 1'b0;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_done;
  logic [31:0] reg_rdata;
  logic [2:0] reg_status;
  logic bist_request = 1'b0;
  logic bist_grant;
  logic sweeping;
  logic bist_running;
  sram256_request_t pt_request [2];
  logic [63:0] pt_rdata [2];
  sram512_request_t dt_read [4];
  sram512_request_t dt_write [4];
  logic [31:0] dt_read_data [4];
  sram512_request_t ct_read [2];
  sram512_request_t ct_write [2];
  logic [31:0] ct_read_data [2];
  logic [31:0] unused_b [6];

  decision_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .header_valid(header_valid),
    .header(header),
    .hash_rotation(hash_rotation),
    .decision_valid(decision_valid),
    .decision(decision),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .intake_idle(intake_idle),
    .count_admitted(count_admitted),
    .count_drop_full(count_drop_full),
    .count_drop_idle(count_drop_idle),
    .count_cut(count_cut),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .sweeping(sweeping),
    .bist_running(bist_running),
    .pt_request(pt_request),
    .pt_rdata(pt_rdata),
    .dt_read(dt_read),
    .dt_write(dt_write),
    .dt_read_data(dt_read_data),
    .ct_read(ct_read),
    .ct_write(ct_write),
    .ct_read_data(ct_read_data)
  );

  // Macros behind their wrappers
  for (genvar w = 0; w < 2; w++) begin : g_pt
    sram_1p_256x64 u_pt (
      .clk(clk),
      .rst_n(rst_n),
      .request(pt_request[w]),
      .rdata(pt_rdata[w]),
      .bist_enable(1'b0),
      .bist('0)
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_dt
    sram_2p_512x32 u_dt (
      .clk(clk),
      .rst_n(rst_n),
      .a_request(dt_read[b]),
      .b_request(dt_write[b]),
      .a_rdata(dt_read_data[b]),
      .b_rdata(unused_b[b]),
      .bist_enable(1'b0),
      .a_bist('0),
      .b_bist('0)
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_ct
    sram_2p_512x32 u_ct (
      .clk(clk),
      .rst_n(rst_n),
      .a_request(ct_read[m]),
      .b_request(ct_write[m]),
      .a_rdata(ct_read_data[m]),
      .b_rdata(unused_b[4 + m]),
      .bist_enable(1'b0),
      .a_bist('0),
      .b_bist('0)
    );
  end

  // Reference tables
  logic m_pt_valid [2][256];
  logic [39:0] m_pt_key [2][256];
  logic [7:0] m_pt_processor [2][256];
  logic [5:0] m_pt_group [2][256];
  logic [2:0] m_pt_slot [2][256];
  logic [31:0] m_device [2048];
  logic m_open [EXCHANGES];
  logic [8:0] m_ex_path [EXCHANGES];
  logic [10:0] m_ex_device [EXCHANGES];
  logic [10:0] m_ex_ox [EXCHANGES];
  logic [15:0] m_ex_seq [EXCHANGES];
  logic [15:0] m_ex_ccw [EXCHANGES];
  int m_open_count = 0;
  logic m_op_valid [16];
  logic [8:0] m_op_path [16];
  logic [15:0] m_op_ox [16];
  int m_op_exchange [16];
  logic [18:0] m_config = '0;
  logic [31:0] m_counter [14];

  // Ring operation seen by the monitor
  typedef enum int {RING_PLAIN, RING_DEVICE, RING_ABORT} ring_kind_t;
  ring_kind_t ring_kind = RING_PLAIN;
  logic [10:0] ring_device = '0;
  logic [31:0] ring_mask = '0;
  logic [31:0] ring_value = '0;
  logic [31:0] ring_condition = '0;
  int ring_exchange = 0;
  logic [31:0] expected_previous = '0;
  int ring_expect_status = -1;

  // Headers in flight
  header_t sent_header [$];
  int sent_cycle [$];

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s: %s", cycle, test_name, message);
    $error("%s", message);
  endtask

  // Hash a key like the parser
  function automatic logic [7:0] rotate8(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] set_of(input logic [23:0] source_id, input logic [7:0] channel, input logic [7:0] unit);
    int s;
    logic [47:0] doubled;
    logic [23:0] rotated;
    s = int'(m_config[12:8]) % 24;
    doubled = {source_id, source_id} << s;
    rotated = doubled[47:24];
    return rotated[23:16] ^ rotated[15:8] ^ rotated[7:0] ^ rotate8(channel, int'(m_config[15:13])) ^ rotate8(unit, int'(m_config[18:16]));
  endfunction

  // Reset the reference tables, as the sweep does
  task automatic model_clear();
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 256; s++) begin
        m_pt_valid[w][s] = 1'b0;
      end
    end
    for (int d = 0; d < 2048; d++) begin
      m_device[d] = '0;
    end
    for (int x = 0; x < EXCHANGES; x++) begin
      m_open[x] = 1'b0;
    end
    m_open_count = 0;
    for (int e = 0; e < 16; e++) begin
      m_op_valid[e] = 1'b0;
    end
  endtask

  function automatic int opening_used();
    int n = 0;
    for (int e = 0; e < 16; e++) begin
      if (m_op_valid[e]) n++;
    end
    return n;
  endfunction

  task automatic opening_drop(input int x);
    for (int e = 0; e < 16; e++) begin
      if (m_op_valid[e] && (m_op_exchange[e] == x)) m_op_valid[e] = 1'b0;
    end
  endtask

  task automatic exchange_free(input int x);
    if (m_open[x]) m_open_count--;
    m_open[x] = 1'b0;
    opening_drop(x);
  endtask

  // Lower a device count, releasing the device when it reaches zero
  function automatic logic [31:0] device_lower(input logic [31:0] state);
    logic [3:0] count;
    count = state[0] ? state[28:25] : 4'd0;
    if (count <= 1) return '0;
    state[28:25] = count - 1;
    return state;
  endfunction

  // Decide one header record and compare the core's decision
  task automatic model_decide(input header_t h, input decision_record_t d);
    logic [39:0] key;
    logic [7:0] set;
    int way;
    logic [8:0] path;
    logic [7:0] processor;
    logic [5:0] group;
    logic [10:0] device;
    int x;
    logic [7:0] code;
    logic [31:0] state;
    logic free;
    logic owned;
    logic reconnect;
    logic [3:0] count;
    logic [7:0] tag;
    logic [15:0] ccw_expected;

    decisions_checked++;
    if (d.slot != h.slot) fail($sformatf("slot %0d, expected %0d", d.slot, h.slot));
    if (h.link_service) begin
      if (!d.forward || d.write_rx_id || (d.tag != m_config[7:0])) fail("link-service decision");
      m_counter[6]++;
      return;
    end

    // Path
    key = {h.source_id, h.channel_image, h.unit_image};
    set = h.set_index;
    way = -1;
    for (int w = 1; w >= 0; w--) begin
      if (m_pt_valid[w][set] && (m_pt_key[w][set] == key)) way = w;
    end
    code = 8'h00;
    path = '0;
    device = '0;
    processor = '0;
    group = '0;
    x = 0;
    if (way < 0) begin
      code = CODE_PATH_MISS;
    end else begin
      path = {way[0], set};
      processor = m_pt_processor[way][set];
      group = m_pt_group[way][set];
      device = {m_pt_slot[way][set], h.device_address};
    end

    // Exchange
    if ((code == 0) && !h.opener) begin
      x = -1;
      if (h.rx_id == 16'hFFFF) begin
        for (int e = 0; e < 16; e++) begin
          if (m_op_valid[e] && (m_op_path[e] == path) && (m_op_ox[e] == h.ox_id)) x = m_op_exchange[e];
        end
      end else if (h.rx_id < EXCHANGES) begin
        x = h.rx_id;
      end
      if ((x < 0) || !m_open[x] || (m_ex_path[x] != path) || (m_ex_device[x] != device) || (m_ex_ox[x] != h.ox_id[10:0])) begin
        code = CODE_ORDER_UNKNOWN;
      end else if (h.seq_cnt != m_ex_seq[x]) begin
        code = CODE_ORDER_SEQUENCE;
      end else begin
        ccw_expected = (h.iu_type == IU_COMMAND) ? m_ex_ccw[x] + 16'd1 : m_ex_ccw[x];
        if (h.ccw_number != ccw_expected) code = CODE_ORDER_CCW;
      end
    end

    // Device
    state = m_device[device];
    free = !state[0];
    owned = state[0] && (state[10:2] == path);
    reconnect = state[0] && !owned && (state[24:19] == group) && state[1];
    count = free ? 4'd0 : state[28:25];
    if ((code == 0) && !(free || owned || reconnect)) code = CODE_BUSY_ALLEGIANT;

    // Exchange resources
    if ((code == 0) && h.opener) begin
      if (m_open_count >= EXCHANGES) code = CODE_BUSY_NO_EXCHANGE;
      else if ((opening_used() == 16) && !h.f_ctl[FCTL_END_SEQUENCE]) code = CODE_BUSY_OPENING_FULL;
      else if (count == 4'd15) code = CODE_BUSY_COUNT_FULL;
    end

    // Refused frames
    if (code != 0) begin
      if (d.forward || d.write_rx_id) fail($sformatf("frame forwarded, expected code %02x", code));
      if (d.status != {code, h.source_id, h.ox_id}) fail($sformatf("status %012x, expected %02x%06x%04x", d.status, code, h.source_id, h.ox_id));
      case (code)
        CODE_PATH_MISS: m_counter[9]++;
        CODE_ORDER_UNKNOWN, CODE_ORDER_SEQUENCE, CODE_ORDER_CCW: m_counter[8]++;
        default: m_counter[7]++;
      endcase
      if (code == CODE_BUSY_NO_EXCHANGE) m_counter[12]++;
      return;
    end

    // Accepted frames
    tag = free ? processor : state[18:11];
    if (!d.forward || !d.write_rx_id) fail($sformatf("frame not forwarded (status %012x)", d.status));
    if (d.tag != tag) fail($sformatf("tag %02x, expected %02x", d.tag, tag));
    if (h.opener) begin
      x = int'(d.exchange);
      if (m_open[x]) fail($sformatf("opener given exchange %0d, which is open", x));
    end else if (int'(d.exchange) != x) begin
      fail($sformatf("exchange %0d, expected %0d", d.exchange, x));
    end
    if (reconnect) m_counter[5]++;
    else m_counter[4]++;

    // Exchange changes
    if (h.opener) begin
      m_open[x] = 1'b1;
      m_open_count++;
      m_ex_path[x] = path;
      m_ex_device[x] = device;
      m_ex_ox[x] = h.ox_id[10:0];
      m_ex_seq[x] = 16'd1;
      m_ex_ccw[x] = h.ccw_number;
      if (!h.f_ctl[FCTL_END_SEQUENCE] && !h.chain_flags[0]) begin
        for (int e = 0; e < 16; e++) begin
          if (m_op_valid[e] && (m_op_path[e] == path) && (m_op_ox[e] == h.ox_id)) m_op_valid[e] = 1'b0;
        end
        for (int e = 0; e < 16; e++) begin
          if (!m_op_valid[e]) begin
            m_op_valid[e] = 1'b1;
            m_op_path[e] = path;
            m_op_ox[e] = h.ox_id;
            m_op_exchange[e] = x;
            break;
          end
        end
      end
    end else begin
      m_ex_seq[x] = h.seq_cnt + 16'd1;
      m_ex_ccw[x] = h.ccw_number;
      if (h.f_ctl[FCTL_END_SEQUENCE]) opening_drop(x);
    end
    if (h.chain_flags[0]) exchange_free(x);

    // Device changes
    if (h.opener && free) begin
      state = '0;
      state[0] = 1'b1;
      state[10:2] = path;
      state[18:11] = processor;
      state[24:19] = group;
    end else if (free) begin
      state = '0;
    end else if (reconnect) begin
      state[10:2] = path;
      state[1] = 1'b0;
    end
    if (h.opener) state[28:25] = count + 4'd1;
    if (h.chain_flags[0]) state = device_lower(state);
    m_device[device] = state;
  endtask

  // Apply a ring device operation at its decide slot
  task automatic model_device(input logic [2:0] status);
    logic [31:0] state;
    logic allowed;
    state = m_device[ring_device];
    allowed = !ring_condition[31] || (state[0] && (state[10:2] == ring_condition[8:0]));
    expected_previous = state;
    if (allowed) begin
      m_device[ring_device] = ((state & ~ring_mask) | (ring_value & ring_mask)) & 32'h1FFF_FFFF;
    end else begin
      m_counter[11]++;
    end
    if (status != (allowed ? 3'd0 : 3'd1)) fail($sformatf("device operation status %0d, expected %0d", status, allowed ? 0 : 1));
  endtask

  // Apply a ring exchange abort at its decide slot
  task automatic model_abort(input logic [2:0] status);
    logic open;
    open = (ring_exchange < EXCHANGES) && m_open[ring_exchange];
    if (open) begin
      m_device[m_ex_device[ring_exchange]] = device_lower(m_device[m_ex_device[ring_exchange]]);
      exchange_free(ring_exchange);
      m_counter[13]++;
    end else begin
      m_counter[11]++;
    end
    if (status != (open ? 3'd0 : 3'd1)) fail($sformatf("abort of %0d status %0d, expected %0d", ring_exchange, status, open ? 0 : 1));
  endtask

  // Apply a time-out, which the bench takes from inside the chain tracker
  task automatic model_timeout(input int x);
    if (!m_open[x]) fail($sformatf("time-out of exchange %0d, which is not open", x));
    m_device[m_ex_device[x]] = device_lower(m_device[m_ex_device[x]]);
    exchange_free(x);
    m_counter[10]++;
  endtask

  // Check every output in the middle of the cycle, ring completions first
  always @(negedge clk) begin
    if (rst_n) begin
      if (reg_done) begin
        if (ring_kind == RING_DEVICE) model_device(reg_status);
        if (ring_kind == RING_ABORT) model_abort(reg_status);
        ring_kind = RING_PLAIN;
      end
      if (dut.u_chain.timeout_event) model_timeout(int'(dut.u_chain.engine_exchange));
      if (decision_valid) begin
        if (sent_header.size() == 0) begin
          fail("decision with no header in flight");
        end else begin
          if (cycle - sent_cycle[0] != LATENCY) fail($sformatf("decision %0d cycles after its header", cycle - sent_cycle[0]));
          model_decide(sent_header[0], decision);
          void'(sent_header.pop_front());
          void'(sent_cycle.pop_front());
        end
      end
    end
  end

  // Drive one header record in this cycle
  task automatic send(input header_t h);
    header = h;
    header_valid = 1'b1;
    sent_header.push_back(h);
    sent_cycle.push_back(cycle);
    @(negedge clk);
    header_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic header_t frame(input int slot, input logic [23:0] source_id, input logic [7:0] channel, input logic [7:0] unit,
                                    input logic [7:0] device_address, input logic [15:0] ox_id, input logic [15:0] rx_id,
                                    input logic [15:0] seq_cnt, input logic first_sequence, input logic end_sequence,
                                    input logic command, input logic closing, input logic [15:0] ccw);
    header_t h;
    h = '0;
    h.slot = FRAME_SLOT_BITS'(slot);
    h.source_id = source_id;
    h.channel_image = channel;
    h.unit_image = unit;
    h.device_address = device_address;
    h.ox_id = ox_id;
    h.rx_id = rx_id;
    h.seq_cnt = seq_cnt;
    h.f_ctl[FCTL_FIRST_SEQUENCE] = first_sequence;
    h.f_ctl[FCTL_END_SEQUENCE] = end_sequence;
    h.iu_type = command ? IU_COMMAND : 8'h02;
    h.chain_flags = {7'd0, closing};
    h.ccw_number = ccw;
    h.set_index = set_of(source_id, channel, unit);
    h.opener = first_sequence && (seq_cnt == 16'd0) && (rx_id == RX_ID_UNASSIGNED);
    return h;
  endfunction

  function automatic header_t link_frame(input int slot);
    header_t h;
    h = '0;
    h.slot = FRAME_SLOT_BITS'(slot);
    h.link_service = 1'b1;
    h.source_id = 24'hABCDEF;
    return h;
  endfunction

  // Ring access, one at a time
  task automatic ring(input logic write, input logic [15:0] address, input logic [31:0] data,
                      output logic [2:0] status, output logic [31:0] rdata);
    int waited = 0;
    reg_write = write;
    reg_address = address;
    reg_wdata = data;
    reg_valid = 1'b1;
    @(negedge clk);
    reg_valid = 1'b0;
    while (!reg_done) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("register access to %04x never done", address));
        break;
      end
    end
    status = reg_status;
    rdata = reg_rdata;

    // Let the monitor see this completion before the next access is set up
    @(negedge clk);
    if (write && (status == 3'd0)) begin
      if (address == 16'h0001) m_config = data[18:0];
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input int expect_status);
    logic [2:0] status;
    logic [31:0] rdata;
    ring(1'b1, address, data, status, rdata);
    if ((expect_status >= 0) && (status != 3'(expect_status))) fail($sformatf("write %04x status %0d, expected %0d", address, status, expect_status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [2:0] status;
    ring(1'b0, address, '0, status, data);
    if (status != 3'd0) fail($sformatf("read %04x status %0d", address, status));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) fail($sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  // Load a path through the ring and mirror it
  task automatic load_path(input logic [23:0] source_id, input logic [7:0] channel, input logic [7:0] unit,
                           input logic [7:0] processor, input logic [5:0] group, input logic [2:0] slot, input int expect_status);
    logic [31:0] result;
    logic [7:0] set;
    int way;
    write_register(16'h0010, 32'(source_id), 0);
    write_register(16'h0011, {16'd0, unit, channel}, 0);
    write_register(16'h0012, {13'd0, slot, 2'd0, group, processor}, 0);
    write_register(16'h0013, 32'd1, expect_status);
    read_register(16'h0014, result);
    set = set_of(source_id, channel, unit);
    way = -1;
    for (int w = 1; w >= 0; w--) begin
      if (m_pt_valid[w][set] && (m_pt_key[w][set] == {source_id, channel, unit})) way = w;
    end
    if (way < 0) begin
      if (!m_pt_valid[0][set]) way = 0;
      else if (!m_pt_valid[1][set]) way = 1;
    end
    if (way < 0) begin
      if (result != 32'h400) fail($sformatf("refused load result %08x", result));
      m_counter[11]++;
    end else begin
      if (result != {21'd0, 1'b0, 1'b1, way[0], set}) fail($sformatf("load result %08x, expected way %0d set %02x", result, way, set));
      m_pt_valid[way][set] = 1'b1;
      m_pt_key[way][set] = {source_id, channel, unit};
      m_pt_processor[way][set] = processor;
      m_pt_group[way][set] = group;
      m_pt_slot[way][set] = slot;
    end
  endtask

  function automatic logic [8:0] path_number(input logic [23:0] source_id, input logic [7:0] channel, input logic [7:0] unit);
    logic [7:0] set;
    set = set_of(source_id, channel, unit);
    for (int w = 0; w < 2; w++) begin
      if (m_pt_valid[w][set] && (m_pt_key[w][set] == {source_id, channel, unit})) return {w[0], set};
    end
    return 9'd0;
  endfunction

  // Run a device operation and check the state it found
  task automatic device_operation(input logic [10:0] index, input logic [31:0] mask, input logic [31:0] value, input logic [31:0] condition);
    logic [2:0] status;
    logic [31:0] rdata;
    write_register(16'h0020, mask, 0);
    write_register(16'h0021, value, 0);
    write_register(16'h0022, condition, 0);
    ring_device = index;
    ring_mask = mask;
    ring_value = value;
    ring_condition = condition & 32'h8000_01FF;
    ring_kind = RING_DEVICE;
    ring(1'b1, 16'h0023, 32'(index), status, rdata);
    check_register(16'h0024, expected_previous);
  endtask

  task automatic device_state(input logic [10:0] index, output logic [31:0] state);
    device_operation(index, 32'd0, 32'd0, 32'd0);
    state = expected_previous;
  endtask

  task automatic abort_exchange(input int x);
    logic [2:0] status;
    logic [31:0] rdata;
    ring_exchange = x;
    ring_kind = RING_ABORT;
    ring(1'b1, 16'h0030, 32'(x), status, rdata);
  endtask

  // Compare every counter with the mirror
  task automatic check_counters();
    for (int i = 0; i < 14; i++) begin
      check_register(16'h0040 + 16'(i), m_counter[i]);
    end
  endtask

  task automatic wait_decisions();
    int waited = 0;
    while (sent_header.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail("decisions missing");
        sent_header.delete();
        sent_cycle.delete();
      end
    end
    idle(4);
  endtask

  // Reset and wait for the sweep
  task automatic start(input logic [18:0] config_value);
    int sweep_cycles;
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    model_clear();
    for (int i = 0; i < 14; i++) begin
      m_counter[i] = '0;
    end
    m_config = '0;
    sweep_cycles = 0;
    while (!admit_enable) begin
      if (fabric_enable || bist_grant) fail("fabric enabled or BIST granted during the sweep");
      if (!sweeping) fail("STATUS sweeping low during the sweep");
      @(negedge clk);
      sweep_cycles++;
      if (sweep_cycles > 2000) begin
        fail("sweep never ends");
        break;
      end
    end
    $display("[%0d] sweep done after %0d cycles", cycle, sweep_cycles);
    if ((sweep_cycles < 512) || (sweep_cycles > 520)) fail($sformatf("sweep took %0d cycles", sweep_cycles));
    write_register(16'h0001, 32'(config_value), 0);
  endtask

  // Source IDs of the paths used below
  function automatic logic [23:0] source_of(input int p);
    return 24'h610400 + 24'(p);
  endfunction

  // Sweep after reset: every table empty, no unknown data
  task automatic test_sweep();
    logic [31:0] state;
    logic [31:0] data;
    start(19'h00042);
    check_register(16'h0000, 32'h4746_0001);
    check_register(16'h0003, 32'h0000_000C);
    check_register(16'h0001, 32'h0000_0042);
    for (int d = 0; d < 2048; d += 97) begin
      device_state(11'(d), state);
      if (state !== 32'd0) fail($sformatf("device %0d holds %08x after the sweep", d, state));
    end
    for (int p = 0; p < 8; p++) begin
      send(frame(p, source_of(p), 8'(p), 8'd0, 8'd1, 16'h100, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
      idle(3);
    end
    for (int x = 0; x < EXCHANGES; x += 61) begin
      send(frame(x % 16, source_of(0), 8'd0, 8'd0, 8'd1, 16'h100, 16'(x), 16'd1, 1'b0, 1'b0, 1'b1, 1'b0, 16'd1));
      idle(3);
    end
    send(link_frame(3));
    send(link_frame(4));
    wait_decisions();
    load_path(source_of(1), 8'd2, 8'd3, 8'h21, 6'd5, 3'd1, 0);
    for (int x = 0; x < EXCHANGES; x += 37) begin
      send(frame(x % 16, source_of(1), 8'd2, 8'd3, 8'd1, 16'h100, 16'(x), 16'd1, 1'b0, 1'b0, 1'b1, 1'b0, 16'd1));
      idle(3);
    end
    wait_decisions();
    write_register(16'h0000, 32'd1, 2);
    write_register(16'h0005, 32'd1, 2);
    write_register(16'h0040, 32'd1, 2);
    begin
      logic [2:0] status;
      ring(1'b0, 16'h0099, '0, status, data);
      if (status != 3'd2) fail("read of an unused address not answered with status 2");
    end
    check_counters();
  endtask

  // Openers every four cycles on one device
  task automatic test_back_to_back();
    logic [31:0] state;
    start(19'h00007);
    load_path(source_of(0), 8'd0, 8'd0, 8'h11, 6'd1, 3'd2, 0);
    load_path(source_of(1), 8'd0, 8'd0, 8'h12, 6'd2, 3'd2, 0);
    load_path(source_of(2), 8'd0, 8'd0, 8'h13, 6'd1, 3'd2, 0);
    send(frame(0, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'hFFFF, 16'd0, 1'b1, 1'b0, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(1, source_of(0), 8'd0, 8'd0, 8'd5, 16'h11, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(2, source_of(1), 8'd0, 8'd0, 8'd5, 16'h12, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(3, source_of(2), 8'd0, 8'd0, 8'd5, 16'h13, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(4, source_of(0), 8'd0, 8'd0, 8'd5, 16'h14, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    wait_decisions();
    device_state({3'd2, 8'd5}, state);
    $display("[%0d] device state after the openers %08x", cycle, state);
    if (state[28:25] != 4'd3) fail($sformatf("device count %0d, expected 3", state[28:25]));
    if (m_counter[4] != 3 || m_counter[7] != 2) fail("expected three accepts and two busy decisions");

    // Follow-on frames of one exchange back to back, by RX_ID and by the opening table
    begin
      int x;
      x = -1;
      for (int e = 0; e < 16; e++) begin
        if (m_op_valid[e]) x = m_op_exchange[e];
      end
      send(frame(5, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'hFFFF, 16'd1, 1'b1, 1'b1, 1'b0, 1'b0, 16'd0));
      idle(3);
      send(frame(6, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'(x), 16'd2, 1'b0, 1'b0, 1'b1, 1'b0, 16'd1));
      idle(3);
      send(frame(7, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'(x), 16'd3, 1'b0, 1'b0, 1'b0, 1'b0, 16'd1));
      idle(3);
      send(frame(8, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'(x), 16'd4, 1'b0, 1'b0, 1'b1, 1'b1, 16'd2));
      idle(3);
      send(frame(9, source_of(0), 8'd0, 8'd0, 8'd5, 16'h10, 16'(x), 16'd5, 1'b0, 1'b0, 1'b1, 1'b0, 16'd3));
      wait_decisions();
      if (m_counter[8] != 1) fail("expected one out-of-order decision after the close");
    end

    // A ring update between two frames, so that the third decision meets two updates of one device
    write_register(16'h0020, 32'h2, 0);
    write_register(16'h0021, 32'h2, 0);
    write_register(16'h0022, 32'h8000_0000 | 32'(path_number(source_of(0), 8'd0, 8'd0)), 0);
    ring_device = {3'd2, 8'd6};
    ring_mask = 32'h2;
    ring_value = 32'h2;
    ring_condition = 32'h8000_0000 | 32'(path_number(source_of(0), 8'd0, 8'd0));
    fork
      between_frames();
      between_ring();
    join
    wait_decisions();
    if (m_counter[5] != 1) fail("expected the reconnect that only the newest update allows");
    check_counters();
  endtask

  task automatic between_frames();
    send(frame(10, source_of(0), 8'd0, 8'd0, 8'd6, 16'h30, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(11, source_of(2), 8'd0, 8'd0, 8'd6, 16'h31, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
  endtask

  task automatic between_ring();
    logic [2:0] status;
    logic [31:0] rdata;
    idle(3);
    ring_kind = RING_DEVICE;
    ring(1'b1, 16'h0023, 32'({3'd2, 8'd6}), status, rdata);
  endtask

  task automatic race_frame(input int delay, input int x);
    idle(delay);
    send(frame(1, source_of(0), 8'd0, 8'd0, 8'd9, 16'h20, 16'(x), 16'd1, 1'b0, 1'b0, 1'b1, 1'b1, 16'd1));
  endtask

  task automatic race_ring(input int delay, output logic [2:0] status);
    logic [31:0] rdata;
    idle(delay);
    ring_kind = RING_DEVICE;
    ring(1'b1, 16'h0023, 32'({3'd4, 8'd9}), status, rdata);
  endtask

  // A conditional ring update racing a closing IU
  task automatic test_ring_race();
    logic [31:0] state;
    logic [2:0] status;
    logic [31:0] rdata;
    int x;
    start(19'h00007);
    load_path(source_of(0), 8'd0, 8'd0, 8'h11, 6'd1, 3'd4, 0);
    for (int offset = -6; offset <= 8; offset++) begin
      send(frame(0, source_of(0), 8'd0, 8'd0, 8'd9, 16'h20, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
      wait_decisions();
      x = -1;
      for (int i = 0; i < EXCHANGES; i++) begin
        if (m_open[i]) x = i;
      end
      write_register(16'h0020, 32'h2, 0);
      write_register(16'h0021, 32'h2, 0);
      write_register(16'h0022, 32'h8000_0000 | 32'(m_device[{3'd4, 8'd9}][10:2]), 0);
      ring_device = {3'd4, 8'd9};
      ring_mask = 32'h2;
      ring_value = 32'h2;
      ring_condition = 32'h8000_0000 | 32'(m_device[{3'd4, 8'd9}][10:2]);
      fork
        race_frame(offset < 0 ? 0 : offset, x);
        race_ring(offset < 0 ? -offset : 0, status);
      join
      wait_decisions();
      device_state({3'd4, 8'd9}, state);
      $display("[%0d] offset %0d: ring status %0d, device %08x", cycle, offset, status, state);
      if (state != 32'd0) fail($sformatf("device left %08x at offset %0d", state, offset));
    end
    check_counters();
  endtask

  int abort_target;

  // More busy openers than exchanges, then a free device; then a full exchange table
  task automatic test_exchange_leak();
    logic [31:0] state;
    int opened;
    start(19'h00007);
    load_path(source_of(0), 8'd0, 8'd0, 8'h11, 6'd1, 3'd0, 0);
    load_path(source_of(1), 8'd0, 8'd0, 8'h12, 6'd2, 3'd0, 0);
    send(frame(0, source_of(0), 8'd0, 8'd0, 8'd1, 16'h1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    for (int i = 0; i < EXCHANGES + 40; i++) begin
      send(frame(i % 16, source_of(1), 8'd0, 8'd0, 8'd1, 16'(i), 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
      idle(3);
    end
    send(frame(1, source_of(1), 8'd0, 8'd0, 8'd2, 16'h7777, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    wait_decisions();
    if (m_counter[7] != EXCHANGES + 40) fail("expected every retry busy");
    if (m_counter[4] != 2) fail("opener to the free device not accepted");
    $display("[%0d] %0d busy openers, then the free device accepted", cycle, m_counter[7]);

    // Fill the table, 15 a device
    opened = m_open_count;
    for (int i = 0; opened < EXCHANGES; i++) begin
      send(frame(i % 16, source_of(0), 8'd0, 8'd0, 8'(8 + i / 15), 16'(i), 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
      idle(3);
      opened++;
    end
    wait_decisions();
    if (m_open_count != EXCHANGES) fail($sformatf("%0d exchanges open, expected all", m_open_count));
    send(frame(2, source_of(0), 8'd0, 8'd0, 8'd3, 16'h8888, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    for (int i = 0; i < EXCHANGES; i++) begin
      if (m_open[i] && (m_ex_device[i] == 11'd8)) opened = i;
    end
    send(frame(3, source_of(0), 8'd0, 8'd0, 8'd8, 16'(m_ex_ox[opened]), 16'(opened), 16'd1, 1'b0, 1'b0, 1'b1, 1'b1, 16'd1));
    idle(3);
    send(frame(4, source_of(0), 8'd0, 8'd0, 8'd3, 16'h8889, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    wait_decisions();
    if (m_counter[12] != 1) fail("expected one busy for want of an exchange index");

    // Abort into a full table while an opener comes, at every offset
    for (int offset = 0; offset <= 14; offset++) begin
      if (m_open_count < EXCHANGES) begin
        send(frame(5, source_of(0), 8'd0, 8'd0, 8'd60, 16'(offset), 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
        wait_decisions();
      end
      abort_target = -1;
      for (int i = 0; i < EXCHANGES; i++) begin
        if (m_open[i] && (abort_target < 0)) abort_target = i;
      end
      fork
        leak_opener(offset);
        abort_exchange(abort_target);
      join
      wait_decisions();
    end
    $display("[%0d] aborts racing openers: %0d busy for want of an index", cycle, m_counter[12]);
    check_counters();
  endtask

  task automatic leak_opener(input int delay);
    idle(delay);
    send(frame(6, source_of(0), 8'd0, 8'd0, 8'(61 + delay), 16'(delay), 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
  endtask

  // The 512 paths of the hash example, and a third path into a full set
  task automatic test_paths();
    logic [31:0] result;
    int p;
    start(19'h76000);
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 16; c++) begin
        for (int u = 0; u < 4; u++) begin
          p = s * 64 + c * 4 + u;
          load_path(source_of(s), 8'(c), 8'(u), 8'(p), 6'(p % 64), 3'(p % 8), 0);
        end
      end
    end
    $display("[%0d] 512 paths loaded", cycle);
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 16; c++) begin
        for (int u = 0; u < 4; u++) begin
          p = s * 64 + c * 4 + u;
          write_register(16'h0010, 32'(source_of(s)), 0);
          write_register(16'h0011, {16'd0, 8'(u), 8'(c)}, 0);
          write_register(16'h0013, 32'd3, 0);
          read_register(16'h0014, result);
          if (!result[9]) fail($sformatf("path %0d not found", p));
          send(frame(p % 16, source_of(s), 8'(c), 8'(u), 8'(p), 16'(p), 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b1, 16'd0));
        end
      end
    end
    wait_decisions();
    if (m_counter[4] != 512) fail($sformatf("%0d of 512 path frames accepted", m_counter[4]));
    load_path(source_of(0), 8'd16, 8'd0, 8'h99, 6'd1, 3'd0, 1);
    write_register(16'h0010, 32'(source_of(3)), 0);
    write_register(16'h0011, {16'd0, 8'd2, 8'd5}, 0);
    write_register(16'h0013, 32'd2, 0);
    m_pt_valid[0][set_of(source_of(3), 8'd5, 8'd2)] = (m_pt_key[0][set_of(source_of(3), 8'd5, 8'd2)] != {source_of(3), 8'd5, 8'd2}) && m_pt_valid[0][set_of(source_of(3), 8'd5, 8'd2)];
    m_pt_valid[1][set_of(source_of(3), 8'd5, 8'd2)] = (m_pt_key[1][set_of(source_of(3), 8'd5, 8'd2)] != {source_of(3), 8'd5, 8'd2}) && m_pt_valid[1][set_of(source_of(3), 8'd5, 8'd2)];
    write_register(16'h0013, 32'd2, 1);
    m_counter[11]++;
    send(frame(0, source_of(3), 8'd5, 8'd2, 8'd1, 16'h1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b1, 16'd0));
    load_path(source_of(0), 8'd16, 8'd0, 8'h99, 6'd1, 3'd0, -1);
    wait_decisions();
    check_counters();
  endtask

  // Time-outs and aborts
  task automatic test_timeout();
    logic [31:0] state;
    logic [31:0] data;
    int x_idle;
    int x_busy;
    int last_frame;
    int last_busy;
    int seen;
    int k;
    start(19'h00007);
    load_path(source_of(0), 8'd0, 8'd0, 8'h11, 6'd1, 3'd6, 0);
    write_register(16'h0002, 32'd64, 0);
    last_frame = cycle;
    send(frame(0, source_of(0), 8'd0, 8'd0, 8'd1, 16'h1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    idle(3);
    send(frame(1, source_of(0), 8'd0, 8'd0, 8'd2, 16'h2, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    wait_decisions();
    x_idle = -1;
    x_busy = -1;
    for (int i = 0; i < EXCHANGES; i++) begin
      if (m_open[i] && (m_ex_device[i] == {3'd6, 8'd1})) x_idle = i;
      if (m_open[i] && (m_ex_device[i] == {3'd6, 8'd2})) x_busy = i;
    end

    // Keep one exchange busy and poll for the other's time-out
    seen = -1;
    k = 0;
    last_busy = cycle;
    while ((seen < 0) && (cycle - last_frame < 600)) begin
      if (cycle - last_busy >= 40) begin
        k++;
        send(frame(k, source_of(0), 8'd0, 8'd0, 8'd2, 16'h2, 16'(x_busy), 16'(k), 1'b0, 1'b0, 1'b0, 1'b0, 16'd0));
        last_busy = cycle;
      end
      read_register(16'h004A, data);
      if (data != 0) seen = cycle;
    end
    wait_decisions();
    $display("[%0d] time-out seen %0d cycles after the last frame", cycle, seen - last_frame);
    if ((seen < 0) || (seen - last_frame < 64) || (seen - last_frame > 2 * 64 + 30)) fail("time-out outside one to two periods");
    for (int j = 0; j < 4; j++) begin
      idle(40);
      k++;
      send(frame(k, source_of(0), 8'd0, 8'd0, 8'd2, 16'h2, 16'(x_busy), 16'(k), 1'b0, 1'b0, 1'b0, 1'b0, 16'd0));
    end
    wait_decisions();
    check_register(16'h004A, 32'd1);
    device_state({3'd6, 8'd1}, state);
    device_state({3'd6, 8'd2}, state);
    send(frame(2, source_of(0), 8'd0, 8'd0, 8'd1, 16'h1, 16'(x_idle), 16'd1, 1'b0, 1'b0, 1'b0, 1'b0, 16'd0));
    wait_decisions();

    // Stop ageing, then abort the live exchange twice
    write_register(16'h0002, 32'd0, 0);
    idle(400);
    check_register(16'h004A, 32'd1);
    abort_exchange(x_busy);
    abort_exchange(x_busy);
    device_state({3'd6, 8'd2}, state);
    if (state != 0) fail("abort did not release the device");
    check_counters();
  endtask

  // Random traffic with ring operations racing it
  logic random_done = 1'b0;

  task automatic random_frames(input int frames);
    int kind;
    int p;
    int x;
    int c;
    int tries;
    int sp;
    logic command;
    logic [15:0] seq;
    logic [15:0] ccw;
    logic [15:0] rx;
    header_t h;
    for (int n = 0; n < frames; n++) begin
      kind = $urandom_range(99);
      p = $urandom_range(11);
      x = -1;
      tries = 0;
      while ((kind < 55) && (x < 0) && (tries < 8)) begin
        c = $urandom_range(EXCHANGES - 1);
        if (m_open[c]) x = c;
        tries++;
      end
      if (x >= 0) begin
        command = 1'($urandom_range(1));
        seq = ($urandom_range(9) == 0) ? 16'($urandom) : m_ex_seq[x];
        ccw = command ? m_ex_ccw[x] + 16'd1 : m_ex_ccw[x];
        if ($urandom_range(9) == 0) ccw = 16'($urandom);
        rx = 16'(x);
        for (int e = 0; e < 16; e++) begin
          if (m_op_valid[e] && (m_op_exchange[e] == x) && ($urandom_range(1) == 0)) rx = 16'hFFFF;
        end
        sp = 0;
        for (int w = 0; w < 2; w++) begin
          for (int s = 0; s < 256; s++) begin
            if (m_pt_valid[w][s] && ({w[0], 8'(s)} == m_ex_path[x])) sp = int'(m_pt_key[w][s][39:16]) - 32'h610400;
          end
        end
        h = frame(n % 16, source_of(sp), 8'(sp * 3), 8'd1, m_ex_device[x][7:0], {5'(n), m_ex_ox[x]}, rx, seq, 1'b0,
                  $urandom_range(2) == 0, command, $urandom_range(3) == 0, ccw);
        if (n % 10 == 7) h.ox_id[n % 11] ^= 1'b1;
        for (int e = 0; e < 16; e++) begin
          if (m_op_valid[e] && (m_op_exchange[e] == x)) h.ox_id = m_op_ox[e];
        end
      end else if (kind < 90) begin
        h = frame(n % 16, source_of(p), 8'(p * 3), 8'd1, 8'($urandom_range(3)), 16'($urandom_range(40)), 16'hFFFF, 16'd0, 1'b1,
                  $urandom_range(1) == 0, 1'b1, $urandom_range(9) == 0, 16'($urandom_range(3)));
      end else if (kind < 95) begin
        h = frame(n % 16, source_of(p), 8'(p * 3), 8'd1, 8'($urandom_range(3)), 16'($urandom_range(40)), 16'($urandom_range(600)),
                  16'($urandom_range(3)), 1'b0, 1'b0, 1'b1, 1'b0, 16'd1);
      end else begin
        h = frame(n % 16, source_of(p), 8'd77, 8'd1, 8'd1, 16'd1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0);
      end
      send(h);
      for (int g = 0; g < 3 + $urandom_range(3); g++) begin
        if ($urandom_range(5) == 0) send(link_frame(g));
        else idle(1);
      end
    end
    random_done = 1'b1;
  endtask

  task automatic random_ring();
    int op;
    int x;
    int c;
    logic [10:0] index;
    logic [31:0] state;
    while (!random_done) begin
      op = $urandom_range(9);
      index = {3'($urandom_range(3) * 2), 8'($urandom_range(3))};
      state = m_device[index];
      if (op < 6) begin
        device_operation(index, 32'h2, 32'h2, 32'h8000_0000 | 32'(state[10:2]));
      end else if (op < 7) begin
        device_operation(index, 32'h2, 32'h0, 32'h0);
      end else if (op < 8) begin
        device_operation(index, 32'hFFFF_FFFF, 32'($urandom), 32'h0);
      end else begin
        x = $urandom_range(EXCHANGES - 1);
        for (int t = 0; t < 4; t++) begin
          c = $urandom_range(EXCHANGES - 1);
          if (m_open[c]) x = c;
        end
        abort_exchange(x);
      end
      idle($urandom_range(30));
    end
  endtask

  task automatic test_random(input int age_period);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    start(19'h0A35C);
    for (int p = 0; p < 12; p++) begin
      load_path(source_of(p), 8'(p * 3), 8'd1, 8'(8'h40 + p), (p < 8) ? 6'(p % 2) : 6'd2, 3'((p % 4) * 2), 0);
    end
    write_register(16'h0002, 32'(age_period), 0);
    random_done = 1'b0;
    fork
      random_frames(3000);
      random_ring();
    join
    wait_decisions();
    $display("[%0d] frames done: accept %0d reconnect %0d busy %0d out of order %0d miss %0d, timed out %0d, aborted %0d, %0d open",
             cycle, m_counter[4], m_counter[5], m_counter[7], m_counter[8], m_counter[9], m_counter[10], m_counter[13], m_open_count);
    if ((m_counter[5] == 0) || (m_counter[13] == 0)) fail("random run saw no reconnect or no abort");
    if ((age_period != 0) && (m_counter[10] == 0)) fail("random run saw no time-out");
    write_register(16'h0002, 32'd0, 0);
    check_counters();
  endtask

  // BIST handshake: drain, grant, sweep, run
  int held_read_cycle;
  int run_again_cycle;

  task automatic bist_held_read();
    logic [31:0] data;
    idle(3);
    read_register(16'h0003, data);
    if (data[2] != 1'b0) fail("STATUS read during the BIST entry shows admission");
    read_register(16'h0001, data);
    held_read_cycle = cycle;
    if (data != 32'h0000_0007) fail("held read returned the wrong value");
  endtask

  task automatic bist_sequence();
    intake_idle = 1'b0;
    bist_request = 1'b1;
    idle(2);
    if (admit_enable) fail("admission not stopped by the BIST request");
    idle(40);
    if (bist_grant) fail("BIST granted before the intake was idle");
    intake_idle = 1'b1;
    idle(3);
    if (!bist_grant || fabric_enable) fail("BIST not granted after the drain");
    if (sent_header.size() != 0) fail("BIST granted with a decision outstanding");
    idle(100);
    bist_request = 1'b0;
    idle(3);
    if (bist_grant) fail("grant held after the request fell");
    model_clear();
    while (!admit_enable) @(negedge clk);
    run_again_cycle = cycle;
  endtask

  task automatic test_bist();
    logic [31:0] state;
    start(19'h00007);
    load_path(source_of(0), 8'd0, 8'd0, 8'h11, 6'd1, 3'd0, 0);
    send(frame(0, source_of(0), 8'd0, 8'd0, 8'd1, 16'h1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    held_read_cycle = 0;
    fork
      bist_sequence();
      bist_held_read();
    join
    $display("[%0d] running again at %0d, held read done at %0d", cycle, run_again_cycle, held_read_cycle);
    if (held_read_cycle < run_again_cycle) fail("register read answered during BIST or the sweep");
    send(frame(0, source_of(0), 8'd0, 8'd0, 8'd1, 16'h1, 16'hFFFF, 16'd0, 1'b1, 1'b1, 1'b1, 1'b0, 16'd0));
    wait_decisions();
    device_state({3'd0, 8'd1}, state);
    if (state != 0) fail("device state survived the sweep after BIST");
    count_admitted = 1'b1;
    count_cut = 1'b1;
    @(negedge clk);
    count_admitted = 1'b0;
    count_cut = 1'b0;
    count_drop_full = 1'b1;
    count_drop_idle = 1'b1;
    @(negedge clk);
    count_drop_full = 1'b0;
    count_drop_idle = 1'b0;
    m_counter[0]++;
    m_counter[1]++;
    m_counter[2]++;
    m_counter[3]++;
    check_counters();
  endtask

  // Run the selected test with a watchdog
  task automatic run_test();
    case (test_name)
      "sweep": test_sweep();
      "back_to_back": test_back_to_back();
      "ring_race": test_ring_race();
      "exchange_leak": test_exchange_leak();
      "paths": test_paths();
      "timeout": test_timeout();
      "random": test_random(0);
      "random_ageing": test_random(120);
      "bist": test_bist();
      default: fail("unknown test");
    endcase
  endtask

  initial begin
    #(PERIOD * 400000);
    fail("watchdog");
    $display("FAIL decision_core_tb %s", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep";
    $display("test %s, EXCHANGES %0d", test_name, EXCHANGES);
    run_test();
    $display("%0d decisions checked, %0d errors", decisions_checked, errors);
    if (errors == 0) $display("PASS decision_core_tb %s", test_name);
    else $display("FAIL decision_core_tb %s", test_name);
    $finish;
  end

endmodule
