// Frame header parser

module header_parser
  import galley_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [63:0] word_data,
  input  logic [3:0] capture,
  input  logic record_valid,
  input  logic [FRAME_SLOT_BITS-1:0] record_slot,
  input  logic record_short,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] hash_rotation,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic header_valid,
  output header_t header
);

  logic [23:0] source_id;
  logic type_ficon;
  logic [23:0] f_ctl;
  logic [15:0] seq_cnt;
  logic [15:0] ox_id;
  logic [15:0] rx_id;
  logic [63:0] ficon_word;
  logic [FRAME_SLOT_BITS-1:0] slot;
  logic link_service;
  logic opener;
  logic [SET_BITS-1:0] set_index;
  logic [7:0] source_fold;
  logic [7:0] source_hash;
  logic [7:0] image_hash;
  logic [7:0] unit_hash;
  logic record_link_service;
  logic record_opener;
  logic word0_clk;
  logic word1_clk;
  logic word2_clk;
  logic word3_clk;
  logic record_clk;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input logic [2:0] amount);
    return (value << amount) | (value >> (4'd8 - {1'b0, amount}));
  endfunction

  // Capture word 0
  clock_gate u_word0_gate (
    .clk(clk),
    .enable(capture[0]),
    .test_enable(scan_en),
    .gated_clk(word0_clk)
  );

  always_ff @(posedge word0_clk) begin
    source_id <= word_data[23:0];
  end

  // Capture word 1
  clock_gate u_word1_gate (
    .clk(clk),
    .enable(capture[1]),
    .test_enable(scan_en),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    type_ficon <= word_data[63:56] == TYPE_FICON;
    f_ctl <= word_data[55:32];
    seq_cnt <= word_data[15:0];
  end

  // Capture word 2
  clock_gate u_word2_gate (
    .clk(clk),
    .enable(capture[2]),
    .test_enable(scan_en),
    .gated_clk(word2_clk)
  );

  always_ff @(posedge word2_clk) begin
    ox_id <= word_data[63:48];
    rx_id <= word_data[47:32];
  end

  // Capture word 3
  clock_gate u_word3_gate (
    .clk(clk),
    .enable(capture[3]),
    .test_enable(scan_en),
    .gated_clk(word3_clk)
  );

  always_ff @(posedge word3_clk) begin
    ficon_word <= word_data;
  end

  // Hash the path key
  // Folding commutes with byte rotation, so rotating S_ID by s modulo 24 and then folding equals
  // rotating the fold by s modulo 8. Bits 4:3 of the S_ID rotation therefore never change the set.
  assign source_fold = source_id[23:16] ^ source_id[15:8] ^ source_id[7:0];
  assign source_hash = rotate_left(source_fold, hash_rotation[2:0]);
  assign image_hash = rotate_left(word_data[63:56], hash_rotation[7:5]);
  assign unit_hash = rotate_left(word_data[55:48], hash_rotation[10:8]);

  // Classify the frame
  assign record_link_service = record_short || !type_ficon;
  assign record_opener = !record_link_service && f_ctl[FCTL_FIRST_SEQUENCE] && (seq_cnt == 16'h0000) && (rx_id == RX_ID_UNASSIGNED);

  // Register the record
  clock_gate u_record_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      link_service <= 1'b0;
      opener <= 1'b0;
      set_index <= '0;
    end else begin
      slot <= record_slot;
      link_service <= record_link_service;
      opener <= record_opener;
      set_index <= source_hash ^ image_hash ^ unit_hash;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= record_valid;
    end
  end

  // Assemble the header record
  assign header.slot = slot;
  assign header.link_service = link_service;
  assign header.opener = opener;
  assign header.set_index = set_index;
  assign header.source_id = source_id;
  assign header.f_ctl = f_ctl;
  assign header.seq_cnt = seq_cnt;
  assign header.ox_id = ox_id;
  assign header.rx_id = rx_id;
  assign header.channel_image = ficon_word[63:56];
  assign header.unit_image = ficon_word[55:48];
  assign header.device_address = ficon_word[47:40];
  assign header.iu_type = ficon_word[39:32];
  assign header.chain_flags = ficon_word[31:24];
  assign header.command = ficon_word[23:16];
  assign header.ccw_number = ficon_word[15:0];

endmodule
