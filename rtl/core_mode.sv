// Core mode

module core_mode (
  input  logic clk,
  input  logic rst_n,

  // Sweep
  input  logic sweep_done,
  output logic sweep_start,

  // Drain conditions
  input  logic intake_idle,
  input  logic header_valid,
  input  logic pipeline_busy,
  input  logic ring_busy,

  // Memory BIST handshake
  input  logic bist_request,
  output logic bist_grant,

  // Mode outputs
  output logic admit_enable,
  output logic fabric_enable,
  output logic ring_allowed,
  output logic timeout_enable,
  output logic sweeping,
  output logic bist_running
);

  typedef enum logic [2:0] {
    MODE_SWEEP,
    MODE_RUN,
    MODE_DRAIN,
    MODE_BIST,
    MODE_SETTLE
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic drained;
  logic [1:0] settle_count;

  assign drained = intake_idle && !header_valid && !pipeline_busy && !ring_busy;

  // Choose the next mode
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_SWEEP: begin
        if (sweep_done) begin
          mode_next = MODE_RUN;
        end
      end
      MODE_RUN: begin
        if (bist_request) begin
          mode_next = MODE_DRAIN;
        end
      end
      MODE_DRAIN: begin
        if (drained) begin
          mode_next = MODE_BIST;
        end
      end
      MODE_BIST: begin
        if (!bist_request) begin
          mode_next = MODE_SETTLE;
        end
      end
      MODE_SETTLE: begin
        // Wait a few cycles after BIST lets go. The wrappers drop accesses in the cycles around a BIST_EN edge.
        if (&settle_count) begin
          mode_next = MODE_SWEEP;
        end
      end
      default: begin
        mode_next = MODE_SWEEP;
      end
    endcase
  end

  // Register the mode and its outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_SWEEP;
      settle_count <= '0;
      sweep_start <= 1'b0;
      admit_enable <= 1'b0;
      fabric_enable <= 1'b0;
      ring_allowed <= 1'b0;
      timeout_enable <= 1'b0;
      sweeping <= 1'b1;
      bist_running <= 1'b0;
      bist_grant <= 1'b0;
    end else begin
      mode <= mode_next;
      settle_count <= (mode == MODE_SETTLE) ? settle_count + 2'd1 : 2'd0;
      sweep_start <= (mode == MODE_SETTLE) && (mode_next == MODE_SWEEP);
      admit_enable <= mode_next == MODE_RUN;
      fabric_enable <= (mode_next == MODE_RUN) || (mode_next == MODE_DRAIN);
      ring_allowed <= mode_next == MODE_RUN;
      timeout_enable <= mode_next == MODE_RUN;
      sweeping <= mode_next == MODE_SWEEP;
      bist_running <= (mode_next == MODE_DRAIN) || (mode_next == MODE_BIST) || (mode_next == MODE_SETTLE);
      bist_grant <= mode_next == MODE_BIST;
    end
  end

endmodule
