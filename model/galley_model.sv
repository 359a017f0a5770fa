// GALLEY-FRC reference model

package galley_model;

  localparam int EXCHANGES = galley_pkg::EXCHANGES;
  localparam int OPENING_ENTRIES = 16;
  localparam int DEVICES = 2048;
  localparam int SETS = 256;
  localparam int MAX_OPEN_PER_DEVICE = 15;

  // Status codes
  localparam bit [7:0] BUSY_ALLEGIANT = 8'h01;
  localparam bit [7:0] BUSY_NO_EXCHANGE = 8'h02;
  localparam bit [7:0] BUSY_OPENING_FULL = 8'h03;
  localparam bit [7:0] BUSY_COUNT_FULL = 8'h04;
  localparam bit [7:0] ORDER_CCW = 8'h10;
  localparam bit [7:0] ORDER_SEQUENCE = 8'h11;
  localparam bit [7:0] ORDER_UNKNOWN = 8'h12;
  localparam bit [7:0] PATH_MISS = 8'h20;

  // Ring status values
  localparam bit [2:0] RING_DONE = 3'd0;
  localparam bit [2:0] RING_REFUSED = 3'd1;
  localparam bit [2:0] RING_NO_REGISTER = 3'd2;
  localparam bit [2:0] RING_CORE_DOWN = 3'd3;
  localparam bit [2:0] RING_UNKNOWN_OP = 3'd4;

  // Register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONFIG = 16'h0001;
  localparam bit [15:0] REG_AGE_PERIOD = 16'h0002;
  localparam bit [15:0] REG_STATUS = 16'h0003;
  localparam bit [15:0] REG_PATH_SOURCE = 16'h0010;
  localparam bit [15:0] REG_PATH_IMAGE = 16'h0011;
  localparam bit [15:0] REG_PATH_DATA = 16'h0012;
  localparam bit [15:0] REG_PATH_COMMAND = 16'h0013;
  localparam bit [15:0] REG_PATH_RESULT = 16'h0014;
  localparam bit [15:0] REG_DEVICE_MASK = 16'h0020;
  localparam bit [15:0] REG_DEVICE_VALUE = 16'h0021;
  localparam bit [15:0] REG_DEVICE_CONDITION = 16'h0022;
  localparam bit [15:0] REG_DEVICE_COMMAND = 16'h0023;
  localparam bit [15:0] REG_DEVICE_RESULT = 16'h0024;
  localparam bit [15:0] REG_EXCHANGE_ABORT = 16'h0030;
  localparam bit [15:0] REG_COUNTER_FIRST = 16'h0040;
  localparam bit [15:0] REG_COUNTER_LAST = 16'h004D;

  localparam bit [31:0] ID_VALUE = 32'h4746_0001;
  localparam bit [31:0] STATUS_RUNNING = 32'h0000_000C;

  // Counter numbers, offsets from 0x0040
  localparam int CNT_ADMITTED = 0;
  localparam int CNT_DROP_FULL = 1;
  localparam int CNT_DROP_IDLE = 2;
  localparam int CNT_CUT = 3;
  localparam int CNT_ACCEPT = 4;
  localparam int CNT_RECONNECT = 5;
  localparam int CNT_LINK_SERVICE = 6;
  localparam int CNT_BUSY = 7;
  localparam int CNT_ORDER = 8;
  localparam int CNT_MISS = 9;
  localparam int CNT_TIMEOUT = 10;
  localparam int CNT_REFUSED = 11;
  localparam int CNT_NO_EXCHANGE = 12;
  localparam int CNT_ABORT = 13;
  localparam int COUNTERS = 14;

  // Admission outcome the bench arranged for a frame
  typedef enum int {
    ADMIT,
    DROP_FULL,
    DROP_IDLE,
    IGNORED,
    DROP_OR_IGNORED
  } admission_t;

  typedef enum int {
    ACCEPT,
    RECONNECT,
    LINK_SERVICE,
    BUSY,
    OUT_OF_ORDER,
    MISS
  } decision_t;

  typedef struct packed {
    bit valid;
    bit [23:0] source_id;
    bit [7:0] channel_image;
    bit [7:0] unit_image;
    bit [7:0] processor;
    bit [5:0] path_group;
    bit [2:0] unit_slot;
  } path_t;

  typedef struct packed {
    int path;
    int device;
    bit [15:0] ox_id;
    bit [15:0] next_sequence;
    bit [15:0] ccw;
    longint last_time;
  } exchange_t;

  typedef struct packed {
    int path;
    bit [15:0] ox_id;
    int exchange;
  } opening_t;

  typedef struct packed {
    bit write;
    bit [3:0] operation;
    bit [15:0] address;
    bit [31:0] data;
  } ring_request_t;

  // A ranged answer allows any data from low to data
  typedef struct packed {
    bit [2:0] status;
    bit [31:0] data;
    bit [31:0] care;
    bit ranged;
    bit [31:0] low;
  } ring_answer_t;

  // One received frame as it is stored, after any cut
  class frame_c;
    int serial;
    bit [63:0] words[$];
    bit [7:0] last_be;
    bit cut;
    bit ended_by_sof;
    longint word_cycle[$];
    longint end_cycle;
    longint arrival;
    admission_t admission;
    bit complete;

    // What the pins showed of the frame, kept for the bench's admission guard and timing checks
    frame_c previous;
    int outcome;
    longint done_cycle;
    bit fabric_may_be_lost;
    bit status_may_be_lost;

    function bit [23:0] source_id();
      return words[0][23:0];
    endfunction

    function bit [15:0] ox_id();
      return words.size() > 2 ? words[2][63:48] : 16'h0;
    endfunction
  endclass

  // A frame expected on the fabric link
  class fabric_expect_c;
    frame_c frame;
    bit [7:0] tag;
    int exchange;
    decision_t decision;
  endclass

  // A status request expected on st_data
  class status_expect_c;
    frame_c frame;
    bit [47:0] data;
  endclass

  // Transaction-level model of the tables and counters
  class galley_model;
    bit [31:0] config_word;
    bit [31:0] age_period;
    longint age_start;
    bit [31:0] path_source;
    bit [31:0] path_image;
    bit [31:0] path_data;
    bit [31:0] path_result;
    bit [31:0] device_mask;
    bit [31:0] device_value;
    bit [31:0] device_condition;
    bit [31:0] device_result;
    bit [31:0] counters[COUNTERS];

    // Admission event cycles
    longint admission_events[CNT_CUT + 1][$];

    path_t paths[2][SETS];
    bit [31:0] devices[DEVICES];

    // Exchanges are keyed by a model number; the block's index is learned from the fabric link
    exchange_t exchanges[int];
    int index_of[int];
    int number_at[int];
    opening_t opening[$];
    int next_number;

    fabric_expect_c fabric_expected[$];
    status_expect_c status_expected[$];

    function new();
      core_reset();
    endfunction

    function galley_model copy();
      galley_model twin = new();
      twin.config_word = config_word;
      twin.age_period = age_period;
      twin.age_start = age_start;
      twin.path_source = path_source;
      twin.path_image = path_image;
      twin.path_data = path_data;
      twin.path_result = path_result;
      twin.device_mask = device_mask;
      twin.device_value = device_value;
      twin.device_condition = device_condition;
      twin.device_result = device_result;
      twin.counters = counters;
      twin.admission_events = admission_events;
      twin.paths = paths;
      twin.devices = devices;
      twin.exchanges = exchanges;
      twin.index_of = index_of;
      twin.number_at = number_at;
      twin.opening = opening;
      twin.next_number = next_number;
      twin.fabric_expected = fabric_expected;
      twin.status_expected = status_expected;
      return twin;
    endfunction

    // Same tables, registers and expected outputs, so that either copy stands for both
    function bit same_as(galley_model other);
      if (config_word != other.config_word || age_period != other.age_period || age_start != other.age_start ||
          path_source != other.path_source || path_image != other.path_image || path_data != other.path_data ||
          path_result != other.path_result || device_mask != other.device_mask ||
          device_value != other.device_value || device_condition != other.device_condition ||
          device_result != other.device_result || next_number != other.next_number)
        return 0;
      if (counters != other.counters)
        return 0;
      if (exchanges.num() != other.exchanges.num() || index_of.num() != other.index_of.num() ||
          number_at.num() != other.number_at.num() || opening.size() != other.opening.size() ||
          fabric_expected.size() != other.fabric_expected.size() ||
          status_expected.size() != other.status_expected.size())
        return 0;
      foreach (exchanges[number])
        if (!other.exchanges.exists(number) || exchanges[number] != other.exchanges[number])
          return 0;
      foreach (index_of[number])
        if (!other.index_of.exists(number) || index_of[number] != other.index_of[number])
          return 0;
      foreach (number_at[index])
        if (!other.number_at.exists(index) || number_at[index] != other.number_at[index])
          return 0;
      foreach (opening[entry])
        if (opening[entry] != other.opening[entry])
          return 0;
      foreach (fabric_expected[position])
        if (fabric_expected[position].frame != other.fabric_expected[position].frame ||
            fabric_expected[position].tag != other.fabric_expected[position].tag ||
            fabric_expected[position].exchange != other.fabric_expected[position].exchange)
          return 0;
      foreach (status_expected[position])
        if (status_expected[position].frame != other.status_expected[position].frame ||
            status_expected[position].data != other.status_expected[position].data)
          return 0;
      foreach (devices[index])
        if (devices[index] != other.devices[index])
          return 0;
      foreach (paths[way, set])
        if (paths[way][set] != other.paths[way][set])
          return 0;
      return 1;
    endfunction

    // Clear tables only, as the sweep after memory BIST does
    function void sweep();
      foreach (paths[way, set]) paths[way][set] = '0;
      foreach (devices[index]) devices[index] = '0;
      exchanges.delete();
      index_of.delete();
      number_at.delete();
      opening.delete();
    endfunction

    function void core_reset();
      sweep();
      config_word = '0;
      age_period = '0;
      age_start = 0;
      path_source = '0;
      path_image = '0;
      path_data = '0;
      path_result = '0;
      device_mask = '0;
      device_value = '0;
      device_condition = '0;
      device_result = '0;
      foreach (counters[index]) counters[index] = '0;
      foreach (admission_events[counter]) admission_events[counter].delete();
    endfunction

    // Hash

    function bit [7:0] rotate8(bit [7:0] value, int amount);
      bit [15:0] doubled = {value, value};
      amount = amount % 8;
      return doubled[15 - amount -: 8];
    endfunction

    function bit [7:0] set_index(bit [23:0] source_id, bit [7:0] channel_image, bit [7:0] unit_image);
      int s = config_word[12:8] % 24;
      bit [47:0] doubled = {source_id, source_id};
      bit [23:0] rotated = doubled[47 - s -: 24];
      bit [7:0] folded = rotated[23:16] ^ rotated[15:8] ^ rotated[7:0];
      return folded ^ rotate8(channel_image, config_word[15:13]) ^ rotate8(unit_image, config_word[18:16]);
    endfunction

    function int find_path(bit [23:0] source_id, bit [7:0] channel_image, bit [7:0] unit_image);
      bit [7:0] set = set_index(source_id, channel_image, unit_image);
      for (int way = 0; way < 2; way++) begin
        path_t entry = paths[way][set];
        if (entry.valid && entry.source_id == source_id && entry.channel_image == channel_image &&
            entry.unit_image == unit_image)
          return way * 256 + set;
      end
      return -1;
    endfunction

    // Exchanges

    function int open_count();
      return exchanges.num();
    endfunction

    function int opening_find(int path, bit [15:0] ox_id);
      foreach (opening[entry])
        if (opening[entry].path == path && opening[entry].ox_id == ox_id)
          return entry;
      return -1;
    endfunction

    // A count already at zero also releases the device
    function void release_count(int device);
      bit [31:0] state = devices[device];
      if (state[28:25] != 0)
        state[28:25] = state[28:25] - 1;
      if (state[28:25] == 0)
        state = '0;
      devices[device] = state;
    endfunction

    function void free_exchange(int number);
      int entry;
      int device = exchanges[number].device;
      exchanges.delete(number);
      if (index_of.exists(number) && number_at.exists(index_of[number]) && number_at[index_of[number]] == number)
        number_at.delete(index_of[number]);
      do begin
        entry = -1;
        foreach (opening[position])
          if (opening[position].exchange == number)
            entry = position;
        if (entry >= 0)
          opening.delete(entry);
      end while (entry >= 0);
      release_count(device);
    endfunction

    function bit exchange_matches(int number, int path, int device, bit [15:0] ox_id);
      exchange_t exchange = exchanges[number];
      return exchange.path == path && exchange.device == device && exchange.ox_id[10:0] == ox_id[10:0];
    endfunction

    function int number_of_index(int index);
      if (number_at.exists(index) && exchanges.exists(number_at[index]))
        return number_at[index];
      return -1;
    endfunction

    // Tie a model exchange to the index the block wrote into RX_ID; 0 when that is not allowed
    function bit bind_index(int number, int index);
      if (index_of.exists(number))
        return index_of[number] == index;
      if (index >= EXCHANGES || number_of_index(index) >= 0)
        return 0;
      index_of[number] = index;
      if (exchanges.exists(number))
        number_at[index] = number;
      return 1;
    endfunction

    // Ageing windows in core cycles, from the decision time of the last frame
    function longint age_base(int number);
      return exchanges[number].last_time > age_start ? exchanges[number].last_time : age_start;
    endfunction

    function longint timeout_earliest(int number);
      return age_base(number) + longint'(age_period) - 2;
    endfunction

    // Age bases of the open exchanges in ascending order
    function void sorted_bases(ref longint bases[$]);
      bases.delete();
      foreach (exchanges[number])
        bases.push_back(age_base(number));
      bases.sort();
    endfunction

    // Count the exchanges that may time out at this one's tick or before it, since each delays it by 12 cycles
    function int timeout_rivals(int number, ref longint bases[$]);
      longint limit = age_base(number) + longint'(age_period);
      int low = 0;
      int high = bases.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (bases[middle] <= limit)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function longint timeout_latest(int number, ref longint bases[$]);
      return age_base(number) + 2 * longint'(age_period) + 24 + 12 * timeout_rivals(number, bases);
    endfunction

    // Free every exchange that has certainly timed out by core cycle now
    function void expire(longint now);
      int numbers[$];
      longint bases[$];
      if (age_period[23:0] == 0)
        return;

      // Sort the bases only once an exchange may be past its window
      foreach (exchanges[number])
        if (age_base(number) + 2 * longint'(age_period) + 36 <= now) begin
          if (bases.size() == 0)
            sorted_bases(bases);
          if (timeout_latest(number, bases) <= now)
            numbers.push_back(number);
        end
      foreach (numbers[position]) begin
        free_exchange(numbers[position]);
        counters[CNT_TIMEOUT]++;
      end
    endfunction

    // Exchanges that may or may not have timed out at now and matter to the frame
    function void undecided_timeouts(frame_c frame, longint now, ref int numbers[$]);
      int path;
      int device;
      longint bases[$];
      numbers.delete();
      if (age_period[23:0] == 0 || !ficon(frame))
        return;
      path = find_path(frame.words[0][23:0], frame.words[3][63:56], frame.words[3][55:48]);
      if (path < 0)
        return;
      device = {paths[path / 256][path % 256].unit_slot, frame.words[3][47:40]};
      foreach (exchanges[number])
        if (timeout_earliest(number) <= now &&
            (exchanges[number].device == device || exchanges[number].path == path)) begin
          if (bases.size() == 0)
            sorted_bases(bases);
          if (now < timeout_latest(number, bases))
            numbers.push_back(number);
        end
    endfunction

    function void time_out(int number);
      if (!exchanges.exists(number))
        return;
      free_exchange(number);
      counters[CNT_TIMEOUT]++;
    endfunction

    // Admission counters

    function void note_admission(int counter, longint at_cycle);
      counters[counter]++;
      admission_events[counter].push_back(at_cycle);
    endfunction

    // Count admission at the first word
    function void count_start(frame_c frame);
      case (frame.admission)
        ADMIT: note_admission(CNT_ADMITTED, frame.word_cycle[0]);
        DROP_FULL: note_admission(CNT_DROP_FULL, frame.word_cycle[0]);
        DROP_IDLE: note_admission(CNT_DROP_IDLE, frame.word_cycle[0]);
        default: ;
      endcase
    endfunction

    // Count cuts and unsure drops
    function void count_end(frame_c frame, bit counted);
      if (frame.admission == ADMIT && frame.cut)
        note_admission(CNT_CUT, frame.end_cycle);
      if (frame.admission == DROP_OR_IGNORED && counted)
        note_admission(CNT_DROP_IDLE, frame.word_cycle[0]);
    endfunction

    // Allow any count from the request to now
    function ring_answer_t read_admission_counter(int counter, longint requested, longint now);
      ring_answer_t answer = '{status: RING_DONE, data: counters[counter], care: '1, ranged: 1'b1,
                               low: counters[counter]};
      foreach (admission_events[counter][position]) begin
        if (admission_events[counter][position] >= requested)
          answer.low--;
        if (admission_events[counter][position] > now)
          answer.data--;
      end
      return answer;
    endfunction

    // Decisions

    function bit ficon(frame_c frame);
      return frame.words.size() >= 4 && frame.words[1][63:56] == 8'h1B;
    endfunction

    function void expect_status(frame_c frame, bit [7:0] code);
      status_expect_c item = new();
      item.frame = frame;
      item.data = {code, frame.words[0][23:0], frame.words[2][63:48]};
      status_expected.push_back(item);
    endfunction

    function void expect_fabric(frame_c frame, bit [7:0] tag, int number, decision_t decision);
      fabric_expect_c item = new();
      item.frame = frame;
      item.tag = tag;
      item.exchange = number;
      item.decision = decision;
      fabric_expected.push_back(item);
    endfunction

    function decision_t decide(frame_c frame, longint now);
      bit [63:0] word0;
      bit [63:0] word1;
      bit [63:0] word2;
      bit [63:0] word3;
      bit [23:0] f_ctl;
      bit [15:0] seq_cnt;
      bit [15:0] ox_id;
      bit [15:0] rx_id;
      bit [7:0] iu_type;
      bit [15:0] ccw;
      bit opener;
      bit closing;
      int path;
      int device;
      int number;
      int entry;
      path_t owner;
      bit [31:0] state;
      decision_t decision;
      bit [7:0] tag;

      expire(now);

      // Link service
      if (!ficon(frame)) begin
        counters[CNT_LINK_SERVICE]++;
        expect_fabric(frame, config_word[7:0], -1, LINK_SERVICE);
        return LINK_SERVICE;
      end

      word0 = frame.words[0];
      word1 = frame.words[1];
      word2 = frame.words[2];
      word3 = frame.words[3];
      f_ctl = word1[55:32];
      seq_cnt = word1[15:0];
      ox_id = word2[63:48];
      rx_id = word2[47:32];
      iu_type = word3[39:32];
      ccw = word3[15:0];
      closing = word3[24];
      opener = f_ctl[21] && seq_cnt == 0 && rx_id == 16'hFFFF;

      // Path
      path = find_path(word0[23:0], word3[63:56], word3[55:48]);
      if (path < 0) begin
        counters[CNT_MISS]++;
        expect_status(frame, PATH_MISS);
        return MISS;
      end
      owner = paths[path / 256][path % 256];
      device = {owner.unit_slot, word3[47:40]};

      // Exchange
      number = -1;
      if (!opener) begin
        if (rx_id == 16'hFFFF) begin
          entry = opening_find(path, ox_id);
          if (entry >= 0)
            number = opening[entry].exchange;
        end else if (rx_id < EXCHANGES) begin
          number = number_of_index(rx_id);
        end

        // Test the number apart, since reading a missing key would add it
        if (number >= 0 && !exchange_matches(number, path, device, ox_id))
          number = -1;
        if (number < 0) begin
          counters[CNT_ORDER]++;
          expect_status(frame, ORDER_UNKNOWN);
          return OUT_OF_ORDER;
        end
        if (seq_cnt != exchanges[number].next_sequence) begin
          counters[CNT_ORDER]++;
          expect_status(frame, ORDER_SEQUENCE);
          return OUT_OF_ORDER;
        end
        if (ccw != exchanges[number].ccw + (iu_type == 8'h01 ? 16'd1 : 16'd0)) begin
          counters[CNT_ORDER]++;
          expect_status(frame, ORDER_CCW);
          return OUT_OF_ORDER;
        end
      end

      // Device
      state = devices[device];
      if (!state[0]) begin
        decision = ACCEPT;
        tag = owner.processor;
      end else if (state[10:2] == path) begin
        decision = ACCEPT;
        tag = state[18:11];
      end else if (state[1] && state[24:19] == owner.path_group) begin
        decision = RECONNECT;
        tag = state[18:11];
      end else begin
        counters[CNT_BUSY]++;
        expect_status(frame, BUSY_ALLEGIANT);
        return BUSY;
      end

      // Exchange resources
      if (opener) begin
        if (open_count() >= EXCHANGES) begin
          counters[CNT_BUSY]++;
          counters[CNT_NO_EXCHANGE]++;
          expect_status(frame, BUSY_NO_EXCHANGE);
          return BUSY;
        end
        if (!f_ctl[19] && opening.size() >= OPENING_ENTRIES) begin
          counters[CNT_BUSY]++;
          expect_status(frame, BUSY_OPENING_FULL);
          return BUSY;
        end
        if (state[28:25] >= MAX_OPEN_PER_DEVICE) begin
          counters[CNT_BUSY]++;
          expect_status(frame, BUSY_COUNT_FULL);
          return BUSY;
        end
      end

      // Table changes
      if (decision == ACCEPT && !state[0])
        state = '0;
      if (opener) begin
        number = next_number++;
        exchanges[number] = '{path: path, device: device, ox_id: ox_id, next_sequence: 16'd1, ccw: ccw,
                              last_time: now};

        // Only an opener that keeps an entry takes over the entry of its OX_ID
        if (!f_ctl[19] && !closing) begin
          entry = opening_find(path, ox_id);
          if (entry >= 0)
            opening.delete(entry);
          opening.push_back('{path: path, ox_id: ox_id, exchange: number});
        end
        if (!state[0]) begin
          state = '0;
          state[0] = 1'b1;
          state[10:2] = path;
          state[18:11] = owner.processor;
          state[24:19] = owner.path_group;
          state[28:25] = 4'd1;
        end else begin
          state[28:25] = state[28:25] + 1;
          if (decision == RECONNECT) begin
            state[10:2] = path;
            state[1] = 1'b0;
          end
        end
      end else begin
        exchanges[number].next_sequence = exchanges[number].next_sequence + 1;
        if (iu_type == 8'h01)
          exchanges[number].ccw = exchanges[number].ccw + 1;
        exchanges[number].last_time = now;
        if (decision == RECONNECT) begin
          state[10:2] = path;
          state[1] = 1'b0;
        end
        if (f_ctl[19]) begin
          entry = opening_find(path, ox_id);
          if (entry >= 0 && opening[entry].exchange == number)
            opening.delete(entry);
        end
      end
      devices[device] = state;
      counters[decision == ACCEPT ? CNT_ACCEPT : CNT_RECONNECT]++;
      expect_fabric(frame, tag, number, decision);
      if (closing)
        free_exchange(number);
      return decision;
    endfunction

    // Register ring operations

    function bit table_operation(ring_request_t request);
      if (request.operation != 4'd1 && request.operation != 4'd2)
        return 0;
      if (!request.write)
        return request.address >= REG_COUNTER_FIRST && request.address <= REG_COUNTER_LAST;
      return request.address inside {REG_CONFIG, REG_AGE_PERIOD, REG_PATH_COMMAND, REG_DEVICE_COMMAND,
                                     REG_EXCHANGE_ABORT};
    endfunction

    function ring_answer_t refuse();
      counters[CNT_REFUSED]++;
      return '{status: RING_REFUSED, data: '0, care: '0, default: '0};
    endfunction

    function ring_answer_t path_command(bit [1:0] command);
      bit [23:0] source_id = path_source[23:0];
      bit [7:0] channel_image = path_image[7:0];
      bit [7:0] unit_image = path_image[15:8];
      bit [7:0] set = set_index(source_id, channel_image, unit_image);
      int found = find_path(source_id, channel_image, unit_image);
      int way;
      path_t entry;
      case (command)
        2'd1: begin
          if (found >= 0)
            way = found / 256;
          else if (!paths[0][set].valid)
            way = 0;
          else if (!paths[1][set].valid)
            way = 1;
          else begin
            path_result = 32'h400;
            return refuse();
          end
          entry.valid = 1'b1;
          entry.source_id = source_id;
          entry.channel_image = channel_image;
          entry.unit_image = unit_image;
          entry.processor = path_data[7:0];
          entry.path_group = path_data[13:8];
          entry.unit_slot = path_data[18:16];
          paths[way][set] = entry;
          path_result = 32'h200 | (way * 256 + set);
        end
        2'd2: begin
          if (found < 0) begin
            path_result = 32'h400;
            return refuse();
          end
          paths[found / 256][found % 256] = '0;
          path_result = 32'h200 | found;
        end
        2'd3: begin
          path_result = found >= 0 ? (32'h200 | found) : 32'h0;
        end
        default: ;
      endcase
      return '{status: RING_DONE, data: '0, care: '0, default: '0};
    endfunction

    function ring_answer_t device_command(bit [10:0] device);
      bit [31:0] state = devices[device];
      device_result = state;
      if (device_condition[31] && !(state[0] && state[10:2] == device_condition[8:0]))
        return refuse();
      devices[device] = ((state & ~device_mask) | (device_value & device_mask)) & 32'h1FFF_FFFF;
      return '{status: RING_DONE, data: '0, care: '0, default: '0};
    endfunction

    function ring_answer_t abort_exchange(int index);
      int number = number_of_index(index);
      if (number < 0)
        return refuse();
      free_exchange(number);
      counters[CNT_ABORT]++;
      return '{status: RING_DONE, data: '0, care: '0, default: '0};
    endfunction

    function ring_answer_t read_register(bit [15:0] address, longint requested, longint now);
      ring_answer_t answer = '{status: RING_DONE, data: '0, care: '1, default: '0};
      case (address)
        REG_ID: answer.data = ID_VALUE;
        REG_CONFIG: answer.data = config_word;
        REG_AGE_PERIOD: answer.data = age_period;
        REG_STATUS: answer.data = STATUS_RUNNING;
        REG_PATH_SOURCE: answer.data = path_source;
        REG_PATH_IMAGE: answer.data = path_image;
        REG_PATH_DATA: answer.data = path_data;
        REG_PATH_RESULT: answer.data = path_result;
        REG_DEVICE_MASK: answer.data = device_mask;
        REG_DEVICE_VALUE: answer.data = device_value;
        REG_DEVICE_CONDITION: answer.data = device_condition;
        REG_DEVICE_RESULT: answer.data = device_result;
        REG_PATH_COMMAND, REG_DEVICE_COMMAND, REG_EXCHANGE_ABORT: answer.data = '0;
        default:
          if (address >= REG_COUNTER_FIRST && address <= REG_COUNTER_FIRST + CNT_CUT)
            answer = read_admission_counter(address - REG_COUNTER_FIRST, requested, now);
          else if (address >= REG_COUNTER_FIRST && address <= REG_COUNTER_LAST)
            answer.data = counters[address - REG_COUNTER_FIRST];
          else
            answer = '{status: RING_NO_REGISTER, data: '0, care: '1, default: '0};
      endcase
      return answer;
    endfunction

    function ring_answer_t write_register(bit [15:0] address, bit [31:0] data, longint now);
      case (address)
        REG_CONFIG: config_word = data & 32'h0007_FFFF;
        REG_AGE_PERIOD: begin
          age_period = data & 32'h00FF_FFFF;
          age_start = now;
        end
        REG_PATH_SOURCE: path_source = data & 32'h00FF_FFFF;
        REG_PATH_IMAGE: path_image = data & 32'h0000_FFFF;
        REG_PATH_DATA: path_data = data & 32'h0007_3FFF;
        REG_PATH_COMMAND: return path_command(data[1:0]);
        REG_DEVICE_MASK: device_mask = data;
        REG_DEVICE_VALUE: device_value = data;
        REG_DEVICE_CONDITION: device_condition = data & 32'h8000_01FF;
        REG_DEVICE_COMMAND: return device_command(data[10:0]);
        REG_EXCHANGE_ABORT: return abort_exchange(data[8:0]);
        default: return '{status: RING_NO_REGISTER, data: '0, care: '0, default: '0};
      endcase
      return '{status: RING_DONE, data: '0, care: '0, default: '0};
    endfunction

    function ring_answer_t ring_operation(ring_request_t request, longint requested, longint now);
      expire(now);
      if (request.operation == 4'd1)
        return write_register(request.address, request.data, now);
      if (request.operation == 4'd2)
        return read_register(request.address, requested, now);
      return '{status: RING_UNKNOWN_OP, data: '0, care: '1, default: '0};
    endfunction

  endclass

endpackage
