// Decision core

module decision_core
  import galley_pkg::*;
  import decision_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Header records from the parser
  input  logic header_valid,
  input  header_t header,
  output logic [10:0] hash_rotation,

  // Decision records to steering
  output logic decision_valid,
  output decision_record_t decision,

  // Intake
  output logic admit_enable,
  output logic fabric_enable,
  input  logic intake_idle,
  input  logic count_admitted,
  input  logic count_drop_full,
  input  logic count_drop_idle,
  input  logic count_cut,

  // Register access from the ring bridge
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0] reg_status,

  // Memory BIST
  input  logic bist_request,
  output logic bist_grant,
  output logic sweeping,
  output logic bist_running,

  // Path table
  output sram256_request_t pt_request [2],
  input  logic [63:0] pt_rdata [2],

  // Device table
  output sram512_request_t dt_read [4],
  output sram512_request_t dt_write [4],
  input  logic [31:0] dt_read_data [4],

  // Chain table
  output sram512_request_t ct_read [2],
  output sram512_request_t ct_write [2],
  input  logic [31:0] ct_read_data [2]
);

  // Mode and sweep
  logic sweep_start;
  logic sweep_active;
  logic sweep_done;
  logic [8:0] sweep_address;
  logic ring_allowed;
  logic ring_busy;
  logic timeout_enable;
  logic pipeline_busy;
  logic lookup_busy;
  logic engine_busy;
  logic chain_busy;

  // Settings
  logic [7:0] link_tag;
  logic [23:0] age_period;

  // Path commands
  logic path_start;
  logic [1:0] path_command;
  logic [23:0] path_source;
  logic [15:0] path_image;
  logic [18:0] path_data;
  logic path_done;
  logic path_refused;
  logic [10:0] path_result;

  // Device operations
  logic device_request;
  logic [DEVICE_BITS-1:0] device_index;
  logic [31:0] device_mask;
  logic [31:0] device_value;
  logic [31:0] device_condition;
  logic device_done;
  logic device_refused;
  logic [31:0] device_previous;

  // Exchange aborts and releases
  logic abort_request;
  logic [8:0] abort_exchange;
  logic abort_done;
  logic abort_refused;
  logic timeout_event;
  logic release_request;
  logic release_probe;
  logic [DEVICE_BITS-1:0] release_device;
  logic release_grant;
  logic release_go;

  // Pipeline
  logic record_valid;
  frame_record_t record;
  frame_record_t record7;
  frame_record_t record8;
  chain_view_t chain_view;
  logic frame_commit;
  decision_count_t decision_count;

  core_mode u_mode (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_done(sweep_done),
    .sweep_start(sweep_start),
    .intake_idle(intake_idle),
    .header_valid(header_valid),
    .pipeline_busy(pipeline_busy),
    .ring_busy(ring_busy),
    .bist_request(bist_request),
    .bist_grant(bist_grant),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .ring_allowed(ring_allowed),
    .timeout_enable(timeout_enable),
    .sweeping(sweeping),
    .bist_running(bist_running)
  );

  table_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_start(sweep_start),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .sweep_done(sweep_done)
  );

  assign pipeline_busy = lookup_busy || engine_busy || chain_busy;

  control_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .ring_allowed(ring_allowed),
    .ring_busy(ring_busy),
    .sweeping(sweeping),
    .bist_running(bist_running),
    .admit_enable(admit_enable),
    .fabric_enable(fabric_enable),
    .hash_rotation(hash_rotation),
    .link_tag(link_tag),
    .age_period(age_period),
    .path_start(path_start),
    .path_command(path_command),
    .path_source(path_source),
    .path_image(path_image),
    .path_data(path_data),
    .path_done(path_done),
    .path_refused(path_refused),
    .path_result(path_result),
    .device_request(device_request),
    .device_index(device_index),
    .device_mask(device_mask),
    .device_value(device_value),
    .device_condition(device_condition),
    .device_done(device_done),
    .device_refused(device_refused),
    .device_previous(device_previous),
    .abort_request(abort_request),
    .abort_exchange(abort_exchange),
    .abort_done(abort_done),
    .abort_refused(abort_refused),
    .count_admitted(count_admitted),
    .count_drop_full(count_drop_full),
    .count_drop_idle(count_drop_idle),
    .count_cut(count_cut),
    .decision_count(decision_count),
    .timeout_event(timeout_event)
  );

  path_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header(header),
    .record_valid(record_valid),
    .record(record),
    .hash_rotation(hash_rotation),
    .path_start(path_start),
    .path_command(path_command),
    .path_source(path_source),
    .path_image(path_image),
    .path_data(path_data),
    .path_done(path_done),
    .path_refused(path_refused),
    .path_result(path_result),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .pt_request(pt_request),
    .pt_rdata(pt_rdata),
    .busy(lookup_busy)
  );

  device_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .record7(record7),
    .record8(record8),
    .device_request(device_request),
    .device_index(device_index),
    .device_mask(device_mask),
    .device_value(device_value),
    .device_condition(device_condition),
    .device_done(device_done),
    .device_refused(device_refused),
    .device_previous(device_previous),
    .release_request(release_request),
    .release_probe(release_probe),
    .release_device(release_device),
    .release_grant(release_grant),
    .chain_view(chain_view),
    .release_go(release_go),
    .frame_commit(frame_commit),
    .link_tag(link_tag),
    .decision_valid(decision_valid),
    .decision(decision),
    .decision_count(decision_count),
    .dt_read(dt_read),
    .dt_write(dt_write),
    .dt_read_data(dt_read_data),
    .sweep_active(sweep_active),
    .sweep_start(sweep_start),
    .sweep_address(sweep_address),
    .busy(engine_busy)
  );

  chain_tracker u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record(record),
    .record7(record7),
    .record8(record8),
    .release_request(release_request),
    .release_probe(release_probe),
    .release_device(release_device),
    .release_grant(release_grant),
    .chain_view(chain_view),
    .release_go(release_go),
    .frame_commit(frame_commit),
    .abort_request(abort_request),
    .abort_exchange(abort_exchange),
    .abort_done(abort_done),
    .abort_refused(abort_refused),
    .age_period(age_period),
    .timeout_enable(timeout_enable),
    .timeout_event(timeout_event),
    .ct_read(ct_read),
    .ct_write(ct_write),
    .ct_read_data(ct_read_data),
    .sweep_active(sweep_active),
    .sweep_start(sweep_start),
    .sweep_address(sweep_address),
    .busy(chain_busy)
  );

endmodule
