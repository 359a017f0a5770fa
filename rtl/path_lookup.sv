// Logical-path lookup

module path_lookup
  import galley_pkg::*;
  import decision_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Header record, cycle 2
  input  logic header_valid,
  input  header_t header,

  // Frame record, cycle 5
  output logic record_valid,
  output frame_record_t record,

  // Ring path commands
  input  logic [10:0] hash_rotation,
  input  logic path_start,
  input  logic [1:0] path_command,
  input  logic [23:0] path_source,
  input  logic [15:0] path_image,
  input  logic [18:0] path_data,
  output logic path_done,
  output logic path_refused,
  output logic [10:0] path_result,

  // Table sweep
  input  logic sweep_active,
  input  logic [8:0] sweep_address,

  // Path-table macros
  output sram256_request_t pt_request [2],
  input  logic [63:0] pt_rdata [2],

  output logic busy
);

  typedef struct packed {
    frame_record_t frame;
    logic [7:0] channel_image;
    logic [7:0] unit_image;
  } lookup_record_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_READ,
    OP_WAIT,
    OP_DECIDE,
    OP_WRITE
  } operation_state_t;

  localparam logic [1:0] COMMAND_LOAD = 2'd1;
  localparam logic [1:0] COMMAND_DELETE = 2'd2;

  logic lookup_read;
  lookup_record_t stage3_next;
  lookup_record_t stage3;
  lookup_record_t stage4;
  logic stage3_valid;
  logic stage4_valid;
  path_entry_t way_entry [2];
  logic [1:0] way_hit;
  path_entry_t chosen;
  frame_record_t record_next;

  operation_state_t op_state;
  logic [1:0] op_command;
  logic [SET_BITS-1:0] op_address;
  logic [1:0] op_men;
  logic op_wen;
  logic [63:0] op_din;
  logic [SET_BITS-1:0] key_set;
  logic [39:0] key;
  logic [1:0] key_match;
  logic [1:0] way_empty;
  logic target_way;
  logic key_found;
  logic load_room;
  logic op_write;
  logic op_refused;
  path_entry_t loaded_entry;

  // Take the lookup fields of the header
  assign lookup_read = header_valid && !header.link_service;

  always_comb begin
    stage3_next.frame.slot = header.slot;
    stage3_next.frame.link_service = header.link_service;
    stage3_next.frame.path_hit = 1'b0;
    stage3_next.frame.opener = header.opener && !header.link_service;
    stage3_next.frame.closing = header.chain_flags[CHAIN_END];
    stage3_next.frame.end_sequence = header.f_ctl[FCTL_END_SEQUENCE];
    stage3_next.frame.command = header.iu_type == IU_COMMAND;
    stage3_next.frame.path = {1'b0, header.set_index};
    stage3_next.frame.processor = '0;
    stage3_next.frame.path_group = '0;
    stage3_next.frame.device = {3'b000, header.device_address};
    stage3_next.frame.source_id = header.source_id;
    stage3_next.frame.ox_id = header.ox_id;
    stage3_next.frame.rx_id = header.rx_id;
    stage3_next.frame.seq_cnt = header.seq_cnt;
    stage3_next.frame.ccw_number = header.ccw_number;
    stage3_next.channel_image = header.channel_image;
    stage3_next.unit_image = header.unit_image;
  end

  // Carry the record while both ways are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      stage3_valid <= header_valid;
      stage4_valid <= stage3_valid;
      record_valid <= stage4_valid;
    end
  end

  gated_register #(.WIDTH($bits(lookup_record_t))) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(header_valid),
    .d(stage3_next),
    .q(stage3)
  );

  gated_register #(.WIDTH($bits(lookup_record_t))) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(stage3_valid),
    .d(stage3),
    .q(stage4)
  );

  // Compare both ways with the frame's key
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_entry[w] = path_entry_t'(pt_rdata[w]);
      way_hit[w] = way_entry[w].valid
                && (way_entry[w].source_id == stage4.frame.source_id)
                && (way_entry[w].channel_image == stage4.channel_image)
                && (way_entry[w].unit_image == stage4.unit_image);
    end
  end

  // Select the way and build the record
  assign chosen = way_hit[0] ? way_entry[0] : way_entry[1];

  always_comb begin
    record_next = stage4.frame;
    record_next.path_hit = |way_hit;
    record_next.path = {!way_hit[0], stage4.frame.path[SET_BITS-1:0]};
    record_next.processor = chosen.processor;
    record_next.path_group = chosen.path_group;
    record_next.device = {chosen.unit_slot, stage4.frame.device[7:0]};
  end

  gated_register #(.WIDTH($bits(frame_record_t))) u_record (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(stage4_valid),
    .d(record_next),
    .q(record)
  );

  // Hash the ring key
  path_hash u_hash (
    .source_id(path_source),
    .channel_image(path_image[7:0]),
    .unit_image(path_image[15:8]),
    .rotation(hash_rotation),
    .set_index(key_set)
  );

  // Judge the ring command on the read data
  assign key = {path_source, path_image[7:0], path_image[15:8]};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      key_match[w] = way_entry[w].valid && ({way_entry[w].source_id, way_entry[w].channel_image, way_entry[w].unit_image} == key);
      way_empty[w] = !way_entry[w].valid;
    end
  end

  assign key_found = |key_match;
  assign load_room = key_found || way_empty[0] || way_empty[1];

  always_comb begin
    if (op_command == COMMAND_LOAD) begin
      target_way = !key_match[0] && (key_match[1] || !way_empty[0]);
      op_write = load_room;
      op_refused = !load_room;
    end else if (op_command == COMMAND_DELETE) begin
      target_way = !key_match[0];
      op_write = key_found;
      op_refused = !key_found;
    end else begin
      target_way = !key_match[0];
      op_write = 1'b0;
      op_refused = 1'b0;
    end
  end

  // Build the loaded entry
  always_comb begin
    loaded_entry.valid = 1'b1;
    loaded_entry.source_id = path_source;
    loaded_entry.channel_image = path_image[7:0];
    loaded_entry.unit_image = path_image[15:8];
    loaded_entry.processor = path_data[7:0];
    loaded_entry.path_group = path_data[13:8];
    loaded_entry.unit_slot = path_data[18:16];
    loaded_entry.reserved = '0;
  end

  // Read both ways, judge the command, then write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
      op_command <= '0;
      op_address <= '0;
      op_men <= '0;
      op_wen <= 1'b0;
      op_din <= '0;
      path_done <= 1'b0;
      path_refused <= 1'b0;
      path_result <= '0;
    end else begin
      path_done <= 1'b0;
      case (op_state)
        OP_IDLE: begin
          if (sweep_active) begin
            op_men <= 2'b11;
            op_wen <= 1'b1;
            op_address <= sweep_address[SET_BITS-1:0];
            op_din <= '0;
          end else if (path_start) begin
            op_state <= OP_READ;
            op_command <= path_command;
            op_men <= 2'b11;
            op_wen <= 1'b0;
            op_address <= key_set;
          end else begin
            op_men <= 2'b00;
          end
        end
        OP_READ: begin
          if (!lookup_read) begin
            op_state <= OP_WAIT;
            op_men <= 2'b00;
          end
        end
        OP_WAIT: begin
          op_state <= OP_DECIDE;
        end
        OP_DECIDE: begin
          path_refused <= op_refused;
          path_result <= {op_refused, key_found || op_write, (key_found || op_write) ? {target_way, op_address} : 9'd0};
          if (op_write) begin
            op_state <= OP_WRITE;
            op_men <= target_way ? 2'b10 : 2'b01;
            op_wen <= 1'b1;
            op_din <= (op_command == COMMAND_LOAD) ? 64'(loaded_entry) : 64'd0;
          end else begin
            op_state <= OP_IDLE;
            path_done <= 1'b1;
          end
        end
        OP_WRITE: begin
          if (!lookup_read) begin
            op_state <= OP_IDLE;
            op_men <= 2'b00;
            path_done <= 1'b1;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // Give frame lookups the port, ring commands the idle cycles
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      pt_request[w].men = lookup_read || op_men[w];
      pt_request[w].wen = !lookup_read && op_wen;
      pt_request[w].ren = lookup_read || !op_wen;
      pt_request[w].addr = lookup_read ? header.set_index : op_address;
      pt_request[w].din = op_din;
      pt_request[w].bm = '1;
    end
  end

  assign busy = stage3_valid || stage4_valid || (op_state != OP_IDLE);

endmodule
