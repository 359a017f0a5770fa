// Frame steering

module steering
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic decision_valid,
  input  decision_record_t decision,
  input  logic fabric_enable,
  output logic fab_valid,
  output logic fab_sof,
  output logic fab_eof,
  output logic [7:0] fab_be,
  output logic [7:0] fab_tag,
  output logic [63:0] fab_data,
  output logic fab_ready,
  input  logic fab_credit,
  output logic st_valid,
  output logic [47:0] st_data,
  output sram512_request_t fb_read [4],
  input  logic [31:0] fb_read_data [4],
  input  logic [FRAME_SLOT_BITS:0] alloc_pointer,
  output logic [FRAME_SLOT_BITS-1:0] read_slot,
  input  logic [8:0] read_count,
  input  logic read_complete,
  input  logic [7:0] oldest_last_be,
  output logic release_oldest
);

  // Five entries cover a read's four cycles to the pop plus the word being popped, which is the
  // least that keeps one word a cycle on the fabric while the room test uses registered counts.
  localparam int DEPTH = 5;
  localparam int DEPTH_BITS = 3;
  localparam int CREDIT_BITS = 10;

  typedef struct packed {
    logic forward;
    logic [7:0] tag;
    logic write_rx_id;
    logic [EXCHANGE_BITS-1:0] exchange;
  } route_t;

  typedef struct packed {
    logic valid;
    logic last;
    logic bank;
  } flight_t;

  // Reader
  logic [FRAME_SLOT_BITS:0] read_pointer;
  logic [8:0] read_index;
  logic [9:0] read_address;
  logic [1:0] read_bank;
  logic [8:0] read_row;
  logic read_held;
  logic read_ready;
  logic read_last;
  logic fetch;
  logic read_clk;
  flight_t flight [3];

  // Prefetch queue
  logic [64:0] queue [DEPTH];
  logic [DEPTH_BITS-1:0] queue_head;
  logic [DEPTH_BITS-1:0] queue_tail;
  logic [DEPTH_BITS-1:0] queue_count;
  logic [DEPTH_BITS-1:0] reserved;
  logic [DEPTH-1:0] queue_clk;
  logic [63:0] arrived_data;
  logic queue_ready;
  logic [63:0] head_data;
  logic head_last;

  // Decisions waiting for their frames
  route_t route [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0] decided;
  logic [FRAME_SLOTS-1:0] route_clk;
  route_t incoming;
  route_t current;
  logic known;

  // Output stage
  logic [FRAME_SLOT_BITS-1:0] out_slot;
  logic [1:0] out_index;
  logic pop;
  logic send;
  logic fab_clk;
  logic [63:0] out_data;

  // Credits and status
  logic credit_in;
  logic ready_seen;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_held;
  logic credit_add;
  logic status_valid;
  logic [47:0] status;
  logic status_clk;
  logic transport_clk;

  // Find the next readable word
  // A word is read only once the word after it is written or the frame is complete, because a
  // frame cut by rx_sof learns that its newest word is the last only later.
  assign read_slot = read_pointer[FRAME_SLOT_BITS-1:0];
  assign read_held = read_pointer != alloc_pointer;
  assign read_last = read_complete && ((read_index + 1'b1) == read_count);
  assign read_ready = read_held && (read_complete || ((read_index + 1'b1) < read_count));
  assign queue_ready = reserved < DEPTH_BITS'(DEPTH);
  assign fetch = fabric_enable && read_ready && queue_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_index <= '0;
      read_address <= '0;
      read_bank <= '0;
    end else begin
      if (!fabric_enable) begin
        read_pointer <= '0;
        read_index <= '0;
        read_address <= '0;
      end else if (fetch) begin
        read_address <= read_address + 1'b1;
        if (read_last) begin
          read_pointer <= read_pointer + 1'b1;
          read_index <= '0;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
      read_bank[0] <= fetch && !read_address[9];
      read_bank[1] <= fetch && read_address[9];
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row <= read_address[8:0];
  end

  for (genvar m = 0; m < 4; m++) begin : g_read
    assign fb_read[m].men = read_bank[m / 2];
    assign fb_read[m].wen = 1'b0;
    assign fb_read[m].ren = 1'b1;
    assign fb_read[m].addr = read_row;
    assign fb_read[m].din = '0;
    assign fb_read[m].bm = '0;
  end

  // Track reads in flight to the wrapper's read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight[0] <= '0;
      flight[1] <= '0;
      flight[2] <= '0;
    end else if (!fabric_enable) begin
      flight[0] <= '0;
      flight[1] <= '0;
      flight[2] <= '0;
    end else begin
      flight[0] <= '{valid: fetch, last: read_last, bank: read_address[9]};
      flight[1] <= flight[0];
      flight[2] <= flight[1];
    end
  end

  // Queue the arriving words
  assign arrived_data = flight[2].bank ? {fb_read_data[2], fb_read_data[3]} : {fb_read_data[0], fb_read_data[1]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    clock_gate u_queue_gate (
      .clk(clk),
      .enable(flight[2].valid && (queue_tail == e)),
      .test_enable(scan_en),
      .gated_clk(queue_clk[e])
    );

    logic [64:0] entry;

    always_ff @(posedge queue_clk[e]) begin
      entry <= {flight[2].last, arrived_data};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else if (!fabric_enable) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (flight[2].valid) begin
        queue_tail <= (queue_tail == DEPTH_BITS'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= (queue_head == DEPTH_BITS'(DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + DEPTH_BITS'(flight[2].valid) - DEPTH_BITS'(pop);
      reserved <= reserved + DEPTH_BITS'(fetch) - DEPTH_BITS'(pop);
    end
  end

  assign head_last = queue[queue_head][64];
  assign head_data = queue[queue_head][63:0];

  // Store decisions by frame slot
  assign incoming.forward = decision.forward;
  assign incoming.tag = decision.tag;
  assign incoming.write_rx_id = decision.write_rx_id;
  assign incoming.exchange = decision.exchange;

  for (genvar s = 0; s < FRAME_SLOTS; s++) begin : g_route
    clock_gate u_route_gate (
      .clk(clk),
      .enable(decision_valid && (decision.slot == s)),
      .test_enable(scan_en),
      .gated_clk(route_clk[s])
    );

    route_t stored;

    always_ff @(posedge route_clk[s]) begin
      stored <= incoming;
    end

    assign route[s] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decided[s] <= 1'b0;
      end else if (!fabric_enable) begin
        decided[s] <= 1'b0;
      end else if (release_oldest && (out_slot == s)) begin
        decided[s] <= 1'b0;
      end else if (decision_valid && (decision.slot == s)) begin
        decided[s] <= 1'b1;
      end
    end
  end

  // Take the oldest frame's decision, straight from the input in its decision cycle
  // Decisions arrive in slot order, so an undecided oldest frame is the one being decided.
  assign known = decided[out_slot] || decision_valid;
  assign current = decided[out_slot] ? route[out_slot] : incoming;

  // Send or skip the head word
  assign credit_held = credits != '0;
  assign send = fabric_enable && (queue_count != '0) && known && current.forward && credit_held;
  assign pop = send || ((queue_count != '0) && known && !current.forward);
  assign release_oldest = pop && head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slot <= '0;
      out_index <= '0;
    end else if (!fabric_enable) begin
      out_slot <= '0;
      out_index <= '0;
    end else if (pop) begin
      if (head_last) begin
        out_slot <= out_slot + 1'b1;
        out_index <= '0;
      end else if (out_index != 2'd3) begin
        out_index <= out_index + 1'b1;
      end
    end
  end

  // Write the exchange index into RX_ID
  always_comb begin
    out_data = head_data;
    if ((out_index == 2'd2) && current.write_rx_id) begin
      out_data[47:32] = 16'(current.exchange);
    end
  end

  // Register the fabric word at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
      fab_sof <= 1'b0;
      fab_eof <= 1'b0;
    end else begin
      fab_valid <= send;
      fab_sof <= send && (out_index == 2'd0);
      fab_eof <= send && head_last;
    end
  end

  clock_gate u_fab_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(fab_clk)
  );

  always_ff @(posedge fab_clk) begin
    fab_be <= head_last ? oldest_last_be : 8'hFF;
    fab_tag <= current.tag;
    fab_data <= out_data;
  end

  // Count credits while the link is up
  // A credit counts only if fab_ready was high in the cycle the fabric raised fab_credit.
  assign credit_add = credit_in && ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_ready <= 1'b0;
      ready_seen <= 1'b0;
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      fab_ready <= fabric_enable;
      ready_seen <= fab_ready;
      credit_in <= fab_credit;
      if (!fabric_enable) begin
        credits <= '0;
      end else begin
        credits <= credits + CREDIT_BITS'(credit_add) - CREDIT_BITS'(send);
      end
    end
  end

  // Register the status request, then carry it to the west edge
  clock_gate u_status_gate (
    .clk(clk),
    .enable(decision_valid && !decision.forward),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status <= decision.status;
  end

  clock_gate u_transport_gate (
    .clk(clk),
    .enable(status_valid),
    .test_enable(scan_en),
    .gated_clk(transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    st_data <= status;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      status_valid <= decision_valid && !decision.forward;
      st_valid <= status_valid;
    end
  end

`ifndef SYNTHESIS
  // Decisions come in slot order, and the fabric never grants beyond the counter's range
  assert property (@(posedge clk) disable iff (!rst_n || !fabric_enable)
    (decision_valid && !decided[out_slot]) |-> (decision.slot == out_slot));
  assert property (@(posedge clk) disable iff (!rst_n || !fabric_enable)
    !(credit_add && !send && (credits == '1)));
`endif

endmodule
