// Frame intake

module frame_intake
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rx_valid,
  input  logic rx_sof,
  input  logic rx_eof,
  input  logic [7:0] rx_be,
  input  logic [63:0] rx_data,
  input  logic admit_enable,
  input  logic fabric_enable,
  input  logic [10:0] hash_rotation,
  output logic header_valid,
  output header_t header,
  output logic intake_idle,
  output logic count_admitted,
  output logic count_drop_full,
  output logic count_drop_idle,
  output logic count_cut,
  output sram512_request_t fb_write [4],
  output logic slot_allocate,
  output logic slot_append,
  output logic slot_finish,
  output logic [7:0] slot_finish_be,
  output logic slot_cut,
  output logic [8:0] slot_words,
  output logic [FRAME_SLOT_BITS-1:0] open_slot,
  input  logic [FRAME_SLOT_BITS-1:0] alloc_slot,
  input  logic slot_free,
  input  logic room
);

  localparam int INDEX_BITS = 9;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(MAX_FRAME_WORDS - 1);

  logic word_valid;
  logic word_sof;
  logic word_eof;
  logic [7:0] word_be;
  logic [63:0] word_data;
  logic in_frame;
  logic [INDEX_BITS-1:0] word_index;
  logic [INDEX_BITS-1:0] next_index;
  logic [9:0] write_address;
  logic [1:0] write_bank;
  logic [8:0] write_row;
  logic [63:0] write_data;
  logic write_clk;
  logic start;
  logic accepting;
  logic admit;
  logic append;
  logic at_limit;
  logic limit_cut;
  logic finish;
  logic written;
  logic open_cut;
  logic short_cut;
  logic own_record;
  logic own_short;
  logic [FRAME_SLOT_BITS-1:0] own_slot;
  logic pending;
  logic [FRAME_SLOT_BITS-1:0] pending_slot;
  logic record_valid;
  logic [FRAME_SLOT_BITS-1:0] record_slot;
  logic record_short;
  logic defer;
  logic [3:0] capture;

  // Register the receive pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
      word_eof <= 1'b0;
    end else begin
      word_valid <= rx_valid;
      word_sof <= rx_sof;
      word_eof <= rx_eof;
    end
  end

  always_ff @(posedge clk) begin
    word_be <= rx_be;
    word_data <= rx_data;
  end

  // Admit at the first word
  assign start = word_valid && word_sof;
  assign accepting = admit_enable && fabric_enable;
  assign admit = start && accepting && slot_free && room;

  // Follow the open frame
  assign append = word_valid && !word_sof && in_frame;
  assign at_limit = word_index == LAST_INDEX;
  assign limit_cut = append && at_limit && !word_eof;
  assign finish = (admit && word_eof) || (append && (word_eof || at_limit));
  assign written = admit || append;
  assign open_cut = start && in_frame;
  assign next_index = admit ? INDEX_BITS'(1) : word_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      word_index <= '0;
      open_slot <= '0;
    end else begin
      if (!fabric_enable) begin
        in_frame <= 1'b0;
      end else if (start) begin
        in_frame <= admit && !word_eof;
      end else if (finish) begin
        in_frame <= 1'b0;
      end
      if (written) begin
        word_index <= next_index;
      end
      if (admit) begin
        open_slot <= alloc_slot;
      end
    end
  end

  // Report slot events
  assign slot_allocate = admit;
  assign slot_append = append;
  assign slot_finish = finish;
  assign slot_finish_be = limit_cut ? 8'h00 : word_be;
  assign slot_cut = open_cut;
  assign slot_words = next_index;

  // Write the word into the frame buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_bank <= '0;
    end else begin
      if (!fabric_enable) begin
        write_address <= '0;
      end else if (written) begin
        write_address <= write_address + 1'b1;
      end
      write_bank[0] <= written && !write_address[9];
      write_bank[1] <= written && write_address[9];
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(written),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= write_address[8:0];
    write_data <= word_data;
  end

  for (genvar m = 0; m < 4; m++) begin : g_write
    assign fb_write[m].men = write_bank[m / 2];
    assign fb_write[m].wen = 1'b1;
    assign fb_write[m].ren = 1'b0;
    assign fb_write[m].addr = write_row;
    assign fb_write[m].din = (m % 2 == 0) ? write_data[63:32] : write_data[31:0];
    assign fb_write[m].bm = '1;
  end

  // Find header records
  // An rx_sof that cuts a frame before its word 3 owes that frame a record. When the new frame is
  // a single word, its own record waits one cycle, and no further record can meet it there.
  assign short_cut = open_cut && (word_index <= INDEX_BITS'(3));
  assign own_record = (admit && word_eof) || (append && ((word_index == INDEX_BITS'(3)) || ((word_index < INDEX_BITS'(3)) && word_eof)));
  assign own_short = !(append && (word_index == INDEX_BITS'(3)));
  assign own_slot = admit ? alloc_slot : open_slot;
  assign defer = (pending || short_cut) && own_record;

  always_comb begin
    if (pending) begin
      record_slot = pending_slot;
      record_short = 1'b1;
    end else if (short_cut) begin
      record_slot = open_slot;
      record_short = 1'b1;
    end else begin
      record_slot = own_slot;
      record_short = own_short;
    end
  end

  assign record_valid = pending || short_cut || own_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_slot <= '0;
    end else begin
      pending <= defer;
      if (defer) begin
        pending_slot <= own_slot;
      end
    end
  end

  // Capture the header words of admitted frames
  assign capture[0] = admit;
  assign capture[1] = append && (word_index == INDEX_BITS'(1));
  assign capture[2] = append && (word_index == INDEX_BITS'(2));
  assign capture[3] = append && (word_index == INDEX_BITS'(3));

  header_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_data(word_data),
    .capture(capture),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_short(record_short),
    .hash_rotation(hash_rotation),
    .header_valid(header_valid),
    .header(header)
  );

  // Count admission events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_admitted <= 1'b0;
      count_drop_full <= 1'b0;
      count_drop_idle <= 1'b0;
      count_cut <= 1'b0;
    end else begin
      count_admitted <= admit;
      count_drop_full <= start && accepting && !(slot_free && room);
      count_drop_idle <= start && !accepting;
      count_cut <= open_cut || limit_cut;
    end
  end

  assign intake_idle = !in_frame && !pending && !header_valid;

`ifndef SYNTHESIS
  // A deferred record is always a single-word frame, and never meets a second cut
  assert property (@(posedge clk) disable iff (!rst_n) defer |-> (admit && word_eof));
  assert property (@(posedge clk) disable iff (!rst_n) !(pending && short_cut));
`endif

endmodule
