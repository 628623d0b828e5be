// Frame test and face-neighbour selection for one axis of a transformed mean.
module ndt_frontend_neighbours (
  input  logic signed [21:0] transformed,
  input  logic [16:0]        offset_mask,   // low VOXEL_SHIFT bits set
  input  logic [17:0]        radius,
  output logic               in_frame,
  output logic               lower,
  output logic               upper
);

  logic [16:0] below;
  logic [16:0] above;
  logic        first_key;
  logic        last_key;

  assign in_frame = transformed[21:17] == 5'b00000 || transformed[21:17] == 5'b11111;

  // Offsets from the low and high faces of the own voxel
  assign below = transformed[16:0] & offset_mask;
  assign above = ~transformed[16:0] & offset_mask;

  // Keys at the edges of the map frame have no neighbour beyond them
  assign first_key = transformed[17] && (transformed[16:0] & ~offset_mask) == 17'd0;
  assign last_key = !transformed[17] && (transformed[16:0] | offset_mask) == 17'h1ffff;

  assign lower = {1'b0, below} < radius && !first_key;
  assign upper = {1'b0, above} < radius && !last_key;

endmodule
