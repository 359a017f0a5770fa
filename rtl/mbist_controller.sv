// Memory BIST controller

module mbist_controller
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic bist_request,
  input  logic bist_grant,
  input  logic start_request,
  output logic start_acknowledge,
  output logic running,
  output logic done,
  output logic passed,
  output logic [10*MACROS-1:0] results,
  output logic [MACROS-1:0] start,
  input  logic [MACROS-1:0] collar_done,
  input  logic [MACROS-1:0] collar_fail,
  input  logic [MACROS-1:0][8:0] collar_fail_address
);

  // Macros 0, 2, 3, 6, 8 and 9 run first, the rest second
  localparam logic [MACROS-1:0] FIRST_GROUP = 12'h34D;
  localparam logic [MACROS-1:0] SECOND_GROUP = ~FIRST_GROUP;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    REQUEST = 3'd1,
    FIRST = 3'd2,
    SECOND = 3'd3,
    RELEASE = 3'd4
  } controller_state_t;

  controller_state_t state;
  logic start_sync;
  logic start_event;
  logic start_first;
  logic start_second;
  logic first_done;
  logic second_done;

  // Synchronize the start request
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_sync)
  );

  // Acknowledge every start, taken or ignored. Hold the acknowledge while the grant drops, so
  // that a start coming then is taken once the controller is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b1;
    end else if (state != RELEASE) begin
      start_acknowledge <= start_sync;
    end
  end

  assign start_event = start_sync && !start_acknowledge;

  // Ignore the done flags in the start cycle, which still show the last run
  assign first_done = &(collar_done | SECOND_GROUP) && !start_first;
  assign second_done = &(collar_done | FIRST_GROUP) && !start_second;

  // Step through the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_request <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      start_first <= 1'b0;
      start_second <= 1'b0;
    end else begin
      start_first <= 1'b0;
      start_second <= 1'b0;
      case (state)
        IDLE: begin
          if (start_event) begin
            state <= REQUEST;
            bist_request <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
          end
        end
        REQUEST: begin
          if (bist_grant) begin
            state <= FIRST;
            start_first <= 1'b1;
          end
        end
        FIRST: begin
          if (first_done) begin
            state <= SECOND;
            start_second <= 1'b1;
          end
        end
        SECOND: begin
          if (second_done) begin
            state <= RELEASE;
            bist_request <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
        RELEASE: begin
          // Wait for the core to drop the grant before a new run may ask again
          if (!bist_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Start the collars by group
  assign start = (start_first ? FIRST_GROUP : '0) | (start_second ? SECOND_GROUP : '0);

  // Assemble the result vector. The collars hold their results until their next start, so no copy
  // is kept here.
  assign passed = !(|collar_fail);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      results[10*m +: 10] = {collar_fail_address[m], collar_fail[m]};
    end
  end

endmodule
