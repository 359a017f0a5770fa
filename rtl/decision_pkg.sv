// Decision core definitions

package decision_pkg;

  import galley_pkg::*;

  // Table sizes seen by the decision core
  parameter int CHAIN_ADDRESS_BITS = 9;
  parameter int OPENING_BITS = $clog2(OPENING_ENTRIES);
  parameter int BYPASS_DEPTH = 4;
  parameter int SEARCH_GROUP = 32;

  // Frame record from the path lookup onward
  typedef struct packed {
    logic [FRAME_SLOT_BITS-1:0] slot;
    logic link_service;
    logic path_hit;
    logic opener;
    logic closing;
    logic end_sequence;
    logic command;
    logic [PATH_BITS-1:0] path;
    logic [7:0] processor;
    logic [5:0] path_group;
    logic [DEVICE_BITS-1:0] device;
    logic [23:0] source_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [15:0] seq_cnt;
    logic [15:0] ccw_number;
  } frame_record_t;

  // Users of a decide slot
  typedef enum logic [1:0] {
    SLOT_FRAME = 2'd0,
    SLOT_DEVICE = 2'd1,
    SLOT_PROBE = 2'd2,
    SLOT_RELEASE = 2'd3
  } slot_kind_t;

  // Chain-table entry, bits 63:32 in CT0 and 31:0 in CT1
  typedef struct packed {
    logic open;
    logic [PATH_BITS-1:0] path;
    logic [DEVICE_BITS-1:0] device;
    logic [10:0] ox_id_low;
    logic [15:0] sequence_next;
    logic [15:0] ccw_number;
  } chain_entry_t;

  // Exchange checks handed to the decide stage
  typedef struct packed {
    logic exchange_known;
    logic sequence_ok;
    logic ccw_ok;
    logic index_free;
    logic opening_full;
    logic [EXCHANGE_BITS-1:0] exchange;
  } chain_view_t;

  // Decision counter events
  typedef struct packed {
    logic accept;
    logic reconnect;
    logic link_service;
    logic busy;
    logic out_of_order;
    logic path_miss;
    logic no_exchange;
  } decision_count_t;

endpackage
