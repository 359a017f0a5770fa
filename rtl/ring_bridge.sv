// Register ring to core clock bridge

module ring_bridge (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [2:0] access_status,
  output logic [31:0] access_rdata,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic reg_valid,
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [2:0] reg_status
);

  localparam logic [2:0] STATUS_CORE_UNAVAILABLE = 3'd3;

  typedef enum logic [1:0] {
    RING_IDLE = 2'd0,
    RING_REQUEST = 2'd1,
    RING_RELEASE = 2'd2
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_BUSY = 2'd1,
    CORE_ACKNOWLEDGE = 2'd2,
    CORE_ORPHAN = 2'd3
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_ready;
  logic [1:0] settle;
  logic ready_sync;
  logic ready_seen;
  logic answered;
  logic capture;
  logic respond;
  logic capture_clk;
  logic respond_clk;
  logic [2:0] response_status;
  logic [31:0] response_rdata;

  // Ring side

  // Read the acknowledge as high after a ring reset, so that no request starts before the core side is
  // seen idle.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // Answer with the response or status 3
  assign answered = (ring_state == RING_REQUEST) && acknowledge_sync;
  assign access_done = ((ring_state == RING_IDLE) && access_valid && !ready_sync)
                    || ((ring_state == RING_REQUEST) && (acknowledge_sync || !ready_sync));
  assign access_status = answered ? response_status : STATUS_CORE_UNAVAILABLE;
  assign access_rdata = answered ? response_rdata : '0;

  // Run the request handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_RELEASE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (access_valid && ready_sync) begin
            ring_state <= RING_REQUEST;
            request <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_sync || !ready_sync) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_sync) begin
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_RELEASE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Core side

  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  // Trust the request synchronizer two edges after the core reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Bring the ring side's view of core_ready back, so that the core raises core_ready again only once the ring
  // side has seen it low. A core reset shorter than the ring side's synchronizer needs would otherwise let the
  // ring side raise a request on the old ready level and then answer it with status 3 after the core took it.
  // Read it as high after a core reset, as the ring side may still show the level from before the reset.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ready_seen_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ready_sync),
    .q(ready_seen)
  );

  // Leave unanswered a request that is already up when the core leaves reset, as a core reset cut it: core_ready
  // stays low until the request falls, and the ring side answers status 3 itself on seeing it low. The response
  // registers load only at the end of a taken access, so that they hold still while the ring side can still
  // see an acknowledge raised before the reset.
  assign capture = (core_state == CORE_IDLE) && request_sync && core_ready;
  assign respond = (core_state == CORE_BUSY) && reg_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= capture;
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_BUSY;
          end else if (settle[1] && !request_sync && !ready_seen) begin
            core_ready <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (reg_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (!request_sync) begin
            core_state <= CORE_ORPHAN;
          end
        end
        CORE_ORPHAN: begin
          // Finish an access whose request a ring reset dropped, and lose its response.
          if (reg_done) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_ready <= 1'b1;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the held request data once the request is seen
  clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_write <= access_write;
    reg_address <= access_address;
    reg_wdata <= access_wdata;
  end

  // Hold the response until the ring side has it
  clock_gate u_respond_gate (
    .clk(core_clk),
    .enable(respond),
    .test_enable(scan_en),
    .gated_clk(respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    response_status <= reg_status;
    response_rdata <= reg_rdata;
  end

endmodule
