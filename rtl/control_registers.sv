// Registers and counters

module control_registers
  import galley_pkg::*;
  import decision_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Register access from the ring bridge
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0] reg_status,

  // Core mode
  input  logic ring_allowed,
  output logic ring_busy,
  input  logic sweeping,
  input  logic bist_running,
  input  logic admit_enable,
  input  logic fabric_enable,

  // Settings
  output logic [10:0] hash_rotation,
  output logic [7:0] link_tag,
  output logic [23:0] age_period,

  // Path commands
  output logic path_start,
  output logic [1:0] path_command,
  output logic [23:0] path_source,
  output logic [15:0] path_image,
  output logic [18:0] path_data,
  input  logic path_done,
  input  logic path_refused,
  input  logic [10:0] path_result,

  // Device operations
  output logic device_request,
  output logic [DEVICE_BITS-1:0] device_index,
  output logic [31:0] device_mask,
  output logic [31:0] device_value,
  output logic [31:0] device_condition,
  input  logic device_done,
  input  logic device_refused,
  input  logic [31:0] device_previous,

  // Exchange abort
  output logic abort_request,
  output logic [8:0] abort_exchange,
  input  logic abort_done,
  input  logic abort_refused,

  // Counter events
  input  logic count_admitted,
  input  logic count_drop_full,
  input  logic count_drop_idle,
  input  logic count_cut,
  input  decision_count_t decision_count,
  input  logic timeout_event
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_PENDING,
    ACCESS_PATH,
    ACCESS_DEVICE,
    ACCESS_ABORT
  } access_state_t;

  localparam logic [31:0] ID_VALUE = 32'h4746_0001;
  localparam int COUNTERS = 14;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0001;
  localparam logic [15:0] ADDRESS_AGE_PERIOD = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_PATH_SOURCE = 16'h0010;
  localparam logic [15:0] ADDRESS_PATH_IMAGE = 16'h0011;
  localparam logic [15:0] ADDRESS_PATH_DATA = 16'h0012;
  localparam logic [15:0] ADDRESS_PATH_COMMAND = 16'h0013;
  localparam logic [15:0] ADDRESS_PATH_RESULT = 16'h0014;
  localparam logic [15:0] ADDRESS_DEVICE_MASK = 16'h0020;
  localparam logic [15:0] ADDRESS_DEVICE_VALUE = 16'h0021;
  localparam logic [15:0] ADDRESS_DEVICE_CONDITION = 16'h0022;
  localparam logic [15:0] ADDRESS_DEVICE_COMMAND = 16'h0023;
  localparam logic [15:0] ADDRESS_DEVICE_RESULT = 16'h0024;
  localparam logic [15:0] ADDRESS_EXCHANGE_ABORT = 16'h0030;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_NO_REGISTER = 2;

  access_state_t access_state;
  logic status_read;
  logic [18:0] config_value;
  logic [10:0] path_result_value;
  logic [31:0] device_result;
  logic fab_ready;
  logic [31:0] read_value;
  logic read_known;
  logic counter_address;
  logic [3:0] counter_index;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic refused_event;
  logic write_config;
  logic write_age_period;
  logic write_path_source;
  logic write_path_image;
  logic write_path_data;
  logic write_device_mask;
  logic write_device_value;
  logic write_device_condition;
  logic execute;

  // Split CONFIG
  assign link_tag = config_value[7:0];
  assign hash_rotation = config_value[18:8];

  // Mirror fab_ready, which steering registers from fabric_enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_ready <= 1'b0;
    end else begin
      fab_ready <= fabric_enable;
    end
  end

  // Decode the counter range
  assign counter_address = (reg_address >= ADDRESS_COUNTERS) && (reg_address < ADDRESS_COUNTERS + 16'(COUNTERS));
  assign counter_index = reg_address[3:0];

  // Select the read value
  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (reg_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = 32'(config_value);
      ADDRESS_AGE_PERIOD: read_value = 32'(age_period);
      ADDRESS_STATUS: read_value = {28'd0, fab_ready, admit_enable, bist_running, sweeping};
      ADDRESS_PATH_SOURCE: read_value = 32'(path_source);
      ADDRESS_PATH_IMAGE: read_value = 32'(path_image);
      ADDRESS_PATH_DATA: read_value = {13'd0, path_data[18:16], 2'd0, path_data[13:0]};
      ADDRESS_PATH_COMMAND: read_value = '0;
      ADDRESS_PATH_RESULT: read_value = 32'(path_result_value);
      ADDRESS_DEVICE_MASK: read_value = device_mask;
      ADDRESS_DEVICE_VALUE: read_value = device_value;
      ADDRESS_DEVICE_CONDITION: read_value = device_condition;
      ADDRESS_DEVICE_COMMAND: read_value = '0;
      ADDRESS_DEVICE_RESULT: read_value = device_result;
      ADDRESS_EXCHANGE_ABORT: read_value = '0;
      default: begin
        read_value = counter_address ? counter[counter_index] : 32'd0;
        read_known = counter_address;
      end
    endcase
  end

  // Decode writes to the settings
  assign execute = (access_state == ACCESS_PENDING) && ring_allowed;
  assign write_config = execute && reg_write && (reg_address == ADDRESS_CONFIG);
  assign write_age_period = execute && reg_write && (reg_address == ADDRESS_AGE_PERIOD);
  assign write_path_source = execute && reg_write && (reg_address == ADDRESS_PATH_SOURCE);
  assign write_path_image = execute && reg_write && (reg_address == ADDRESS_PATH_IMAGE);
  assign write_path_data = execute && reg_write && (reg_address == ADDRESS_PATH_DATA);
  assign write_device_mask = execute && reg_write && (reg_address == ADDRESS_DEVICE_MASK);
  assign write_device_value = execute && reg_write && (reg_address == ADDRESS_DEVICE_VALUE);
  assign write_device_condition = execute && reg_write && (reg_address == ADDRESS_DEVICE_CONDITION);

  gated_register #(.WIDTH(19)) u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_config),
    .d(reg_wdata[18:0]),
    .q(config_value)
  );

  gated_register #(.WIDTH(24)) u_age_period (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_age_period),
    .d(reg_wdata[23:0]),
    .q(age_period)
  );

  gated_register #(.WIDTH(24)) u_path_source (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_path_source),
    .d(reg_wdata[23:0]),
    .q(path_source)
  );

  gated_register #(.WIDTH(16)) u_path_image (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_path_image),
    .d(reg_wdata[15:0]),
    .q(path_image)
  );

  gated_register #(.WIDTH(19)) u_path_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_path_data),
    .d({reg_wdata[18:16], 2'd0, reg_wdata[13:0]}),
    .q(path_data)
  );

  gated_register #(.WIDTH(32)) u_device_mask (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_device_mask),
    .d(reg_wdata),
    .q(device_mask)
  );

  gated_register #(.WIDTH(32)) u_device_value (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_device_value),
    .d(reg_wdata),
    .q(device_value)
  );

  gated_register #(.WIDTH(10)) u_device_condition (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(write_device_condition),
    .d({reg_wdata[31], reg_wdata[8:0]}),
    .q({device_condition[31], device_condition[8:0]})
  );

  assign device_condition[30:9] = '0;

  gated_register #(.WIDTH(11)) u_path_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable((access_state == ACCESS_PATH) && path_done),
    .d(path_result),
    .q(path_result_value)
  );

  gated_register #(.WIDTH(32)) u_device_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable((access_state == ACCESS_DEVICE) && device_done),
    .d(device_previous),
    .q(device_result)
  );

  // Answer ID and STATUS reads also during the sweep and BIST
  assign status_read = !reg_write && ((reg_address == ADDRESS_ID) || (reg_address == ADDRESS_STATUS));

  // Run one access at a time, holding it while the core is not running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_status <= '0;
      path_start <= 1'b0;
      path_command <= '0;
      device_request <= 1'b0;
      device_index <= '0;
      abort_request <= 1'b0;
      abort_exchange <= '0;
      refused_event <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      path_start <= 1'b0;
      refused_event <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid) begin
            access_state <= ACCESS_PENDING;
          end
        end
        ACCESS_PENDING: begin
          if (ring_allowed || status_read) begin
            reg_rdata <= '0;
            reg_status <= 3'(STATUS_DONE);
            if (!reg_write) begin
              reg_rdata <= read_value;
              reg_status <= read_known ? 3'(STATUS_DONE) : 3'(STATUS_NO_REGISTER);
              reg_done <= 1'b1;
              access_state <= ACCESS_IDLE;
            end else begin
              case (reg_address)
                ADDRESS_CONFIG, ADDRESS_AGE_PERIOD, ADDRESS_PATH_SOURCE, ADDRESS_PATH_IMAGE, ADDRESS_PATH_DATA,
                ADDRESS_DEVICE_MASK, ADDRESS_DEVICE_VALUE, ADDRESS_DEVICE_CONDITION: begin
                  reg_done <= 1'b1;
                  access_state <= ACCESS_IDLE;
                end
                ADDRESS_PATH_COMMAND: begin
                  if (reg_wdata[1:0] == 2'd0) begin
                    reg_done <= 1'b1;
                    access_state <= ACCESS_IDLE;
                  end else begin
                    path_start <= 1'b1;
                    path_command <= reg_wdata[1:0];
                    access_state <= ACCESS_PATH;
                  end
                end
                ADDRESS_DEVICE_COMMAND: begin
                  device_index <= reg_wdata[DEVICE_BITS-1:0];
                  device_request <= 1'b1;
                  access_state <= ACCESS_DEVICE;
                end
                ADDRESS_EXCHANGE_ABORT: begin
                  abort_exchange <= reg_wdata[8:0];
                  abort_request <= 1'b1;
                  access_state <= ACCESS_ABORT;
                end
                default: begin
                  reg_status <= 3'(STATUS_NO_REGISTER);
                  reg_done <= 1'b1;
                  access_state <= ACCESS_IDLE;
                end
              endcase
            end
          end
        end
        ACCESS_PATH: begin
          if (path_done) begin
            reg_status <= path_refused ? 3'(STATUS_REFUSED) : 3'(STATUS_DONE);
            refused_event <= path_refused;
            reg_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_DEVICE: begin
          if (device_done) begin
            reg_status <= device_refused ? 3'(STATUS_REFUSED) : 3'(STATUS_DONE);
            refused_event <= device_refused;
            device_request <= 1'b0;
            reg_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_ABORT: begin
          if (abort_done) begin
            reg_status <= abort_refused ? 3'(STATUS_REFUSED) : 3'(STATUS_DONE);
            refused_event <= abort_refused;
            abort_request <= 1'b0;
            reg_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign ring_busy = (access_state == ACCESS_PATH) || (access_state == ACCESS_DEVICE) || (access_state == ACCESS_ABORT);

  // Count events, 0x0040 to 0x004D in order
  assign counter_event = {
    abort_done && !abort_refused,
    decision_count.no_exchange,
    refused_event,
    timeout_event,
    decision_count.path_miss,
    decision_count.out_of_order,
    decision_count.busy,
    decision_count.link_service,
    decision_count.reconnect,
    decision_count.accept,
    count_cut,
    count_drop_idle,
    count_drop_full,
    count_admitted
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    gated_register #(.WIDTH(32)) u_counter (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(counter_event[i]),
      .d(counter[i] + 32'd1),
      .q(counter[i])
    );
  end

endmodule
