// GALLEY-FRC shared definitions

package galley_pkg;

  // Sizing
  parameter int EXCHANGES = 512;
  parameter int EXCHANGE_BITS = $clog2(EXCHANGES);
  parameter int OPENING_ENTRIES = 16;
  parameter int FRAME_SLOTS = 16;
  parameter int FRAME_SLOT_BITS = $clog2(FRAME_SLOTS);
  parameter int MAX_FRAME_WORDS = 267;
  parameter int BUFFER_WORDS = 1024;
  parameter int DEVICE_BITS = 11;
  parameter int PATH_BITS = 9;
  parameter int SET_BITS = 8;

  // Frame fields
  parameter logic [7:0] TYPE_FICON = 8'h1B;
  parameter logic [15:0] RX_ID_UNASSIGNED = 16'hFFFF;
  parameter int FCTL_FIRST_SEQUENCE = 21;
  parameter int FCTL_END_SEQUENCE = 19;
  parameter logic [7:0] IU_COMMAND = 8'h01;
  parameter int CHAIN_END = 0;

  // Status request codes
  parameter logic [7:0] CODE_BUSY_ALLEGIANT = 8'h01;
  parameter logic [7:0] CODE_BUSY_NO_EXCHANGE = 8'h02;
  parameter logic [7:0] CODE_BUSY_OPENING_FULL = 8'h03;
  parameter logic [7:0] CODE_BUSY_COUNT_FULL = 8'h04;
  parameter logic [7:0] CODE_ORDER_CCW = 8'h10;
  parameter logic [7:0] CODE_ORDER_SEQUENCE = 8'h11;
  parameter logic [7:0] CODE_ORDER_UNKNOWN = 8'h12;
  parameter logic [7:0] CODE_PATH_MISS = 8'h20;

  // Decision classes
  typedef enum logic [2:0] {
    DECISION_ACCEPT = 3'd0,
    DECISION_RECONNECT = 3'd1,
    DECISION_LINK_SERVICE = 3'd2,
    DECISION_BUSY = 3'd3,
    DECISION_OUT_OF_ORDER = 3'd4,
    DECISION_PATH_MISS = 3'd5
  } decision_t;

  // Device-table entry
  typedef struct packed {
    logic [2:0] reserved;
    logic [3:0] open_count;
    logic [5:0] path_group;
    logic [7:0] processor;
    logic [PATH_BITS-1:0] owner_path;
    logic waiting;
    logic allegiant;
  } device_state_t;

  // Path-table entry
  typedef struct packed {
    logic valid;
    logic [23:0] source_id;
    logic [7:0] channel_image;
    logic [7:0] unit_image;
    logic [7:0] processor;
    logic [5:0] path_group;
    logic [2:0] unit_slot;
    logic [5:0] reserved;
  } path_entry_t;

  // Header record, parser to decision core
  typedef struct packed {
    logic [FRAME_SLOT_BITS-1:0] slot;
    logic link_service;
    logic opener;
    logic [SET_BITS-1:0] set_index;
    logic [23:0] source_id;
    logic [23:0] f_ctl;
    logic [15:0] seq_cnt;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [7:0] channel_image;
    logic [7:0] unit_image;
    logic [7:0] device_address;
    logic [7:0] iu_type;
    logic [7:0] chain_flags;
    logic [7:0] command;
    logic [15:0] ccw_number;
  } header_t;

  // Decision record, decision core to steering
  typedef struct packed {
    logic [FRAME_SLOT_BITS-1:0] slot;
    logic forward;
    logic [7:0] tag;
    logic write_rx_id;
    logic [EXCHANGE_BITS-1:0] exchange;
    logic [47:0] status;
  } decision_record_t;

  // Memory requests
  typedef struct packed {
    logic men;
    logic wen;
    logic ren;
    logic [7:0] addr;
    logic [63:0] din;
    logic [63:0] bm;
  } sram256_request_t;

  typedef struct packed {
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic [31:0] din;
    logic [31:0] bm;
  } sram512_request_t;

  // Memory BIST
  parameter int MACROS = 12;

endpackage
