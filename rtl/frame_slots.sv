// Frame slot descriptors

module frame_slots
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fabric_enable,
  input  logic allocate,
  input  logic append,
  input  logic finish,
  input  logic [7:0] finish_be,
  input  logic cut,
  input  logic [8:0] words,
  input  logic [FRAME_SLOT_BITS-1:0] open_slot,
  output logic [FRAME_SLOT_BITS-1:0] alloc_slot,
  output logic slot_free,
  output logic room,
  output logic [FRAME_SLOT_BITS:0] alloc_pointer,
  input  logic [FRAME_SLOT_BITS-1:0] read_slot,
  output logic [8:0] read_count,
  output logic read_complete,
  output logic [7:0] oldest_last_be,
  input  logic release_oldest
);

  localparam int COUNT_BITS = 9;
  localparam int USED_BITS = $clog2(BUFFER_WORDS) + 1;
  localparam logic [USED_BITS-1:0] USED_LIMIT = USED_BITS'(BUFFER_WORDS - MAX_FRAME_WORDS);

  logic [FRAME_SLOT_BITS:0] free_pointer;
  logic [USED_BITS-1:0] used_words;
  logic [COUNT_BITS-1:0] count [FRAME_SLOTS];
  logic [7:0] last_be [FRAME_SLOTS];
  logic [FRAME_SLOTS-1:0] complete;
  logic [FRAME_SLOT_BITS-1:0] oldest_slot;
  logic [FRAME_SLOT_BITS-1:0] word_slot;
  logic [FRAME_SLOTS-1:0] count_enable;
  logic [FRAME_SLOTS-1:0] cut_slot;
  logic [FRAME_SLOTS-1:0] be_enable;
  logic [FRAME_SLOTS-1:0] count_clk;
  logic [FRAME_SLOTS-1:0] be_clk;
  logic [USED_BITS-1:0] released_words;
  logic written;

  assign alloc_slot = alloc_pointer[FRAME_SLOT_BITS-1:0];
  assign oldest_slot = free_pointer[FRAME_SLOT_BITS-1:0];
  assign word_slot = allocate ? alloc_slot : open_slot;
  assign written = allocate || append;

  // Allocate and free slots in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      free_pointer <= '0;
    end else if (!fabric_enable) begin
      alloc_pointer <= '0;
      free_pointer <= '0;
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (release_oldest) begin
        free_pointer <= free_pointer + 1'b1;
      end
    end
  end

  assign slot_free = alloc_pointer != {~free_pointer[FRAME_SLOT_BITS], free_pointer[FRAME_SLOT_BITS-1:0]};

  // Count buffer words held by admitted frames
  assign released_words = release_oldest ? USED_BITS'(count[oldest_slot]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_words <= '0;
    end else if (!fabric_enable) begin
      used_words <= '0;
    end else begin
      used_words <= used_words + USED_BITS'(written) - released_words;
    end
  end

  assign room = used_words <= USED_LIMIT;

  // Keep each slot's word count, completion and last byte enables
  for (genvar s = 0; s < FRAME_SLOTS; s++) begin : g_slot
    assign count_enable[s] = written && (word_slot == s);
    assign cut_slot[s] = cut && (open_slot == s);
    assign be_enable[s] = (finish && (word_slot == s)) || cut_slot[s];

    clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable[s]),
      .test_enable(scan_en),
      .gated_clk(count_clk[s])
    );

    logic [COUNT_BITS-1:0] stored_count;
    logic [7:0] stored_be;

    always_ff @(posedge count_clk[s]) begin
      stored_count <= words;
    end

    assign count[s] = stored_count;

    clock_gate u_be_gate (
      .clk(clk),
      .enable(be_enable[s]),
      .test_enable(scan_en),
      .gated_clk(be_clk[s])
    );

    always_ff @(posedge be_clk[s]) begin
      stored_be <= cut_slot[s] ? 8'h00 : finish_be;
    end

    assign last_be[s] = stored_be;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete[s] <= 1'b0;
      end else if (allocate && (alloc_slot == s)) begin
        complete[s] <= finish;
      end else if (be_enable[s]) begin
        complete[s] <= 1'b1;
      end
    end
  end

  // Read ports toward steering
  assign read_count = count[read_slot];
  assign read_complete = complete[read_slot];
  assign oldest_last_be = last_be[oldest_slot];

`ifndef SYNTHESIS
  // Intake admits only into a free slot, and steering releases only a held one
  assert property (@(posedge clk) disable iff (!rst_n || !fabric_enable) allocate |-> slot_free);
  assert property (@(posedge clk) disable iff (!rst_n || !fabric_enable) release_oldest |-> (free_pointer != alloc_pointer));
  assert property (@(posedge clk) disable iff (!rst_n) !(allocate && append));
`endif

endmodule
