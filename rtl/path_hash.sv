// Path-table set index

module path_hash
  import galley_pkg::*;
(
  input  logic [23:0] source_id,
  input  logic [7:0] channel_image,
  input  logic [7:0] unit_image,
  input  logic [10:0] rotation,
  output logic [SET_BITS-1:0] set_index
);

  logic [4:0] source_rotation;
  logic [47:0] source_shifted;
  logic [15:0] channel_shifted;
  logic [15:0] unit_shifted;
  logic [23:0] source_rotated;

  // Take the S_ID rotation modulo 24
  assign source_rotation = (rotation[4:0] >= 5'd24) ? rotation[4:0] - 5'd24 : rotation[4:0];

  // Rotate each field left
  assign source_shifted = {source_id, source_id} << source_rotation;
  assign channel_shifted = {channel_image, channel_image} << rotation[7:5];
  assign unit_shifted = {unit_image, unit_image} << rotation[10:8];
  assign source_rotated = source_shifted[47:24];

  // Fold and combine
  assign set_index = source_rotated[23:16] ^ source_rotated[15:8] ^ source_rotated[7:0]
                   ^ channel_shifted[15:8] ^ unit_shifted[15:8];

endmodule
