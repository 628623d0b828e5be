// Adds up to three products in carry-save form with one carry-propagate adder.
module ndt_lane_product_group #(
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] row [6],
  output logic [WIDTH-1:0] result
);

  logic [WIDTH-1:0] level_1 [4];
  logic [WIDTH-1:0] level_2 [3];
  logic [WIDTH-1:0] level_3 [2];

  // CARRY-SAVE LEVELS
  assign level_1[0] = row[0] ^ row[1] ^ row[2];
  assign level_1[1] = majority(row[0], row[1], row[2]) << 1;
  assign level_1[2] = row[3] ^ row[4] ^ row[5];
  assign level_1[3] = majority(row[3], row[4], row[5]) << 1;

  assign level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
  assign level_2[1] = majority(level_1[0], level_1[1], level_1[2]) << 1;
  assign level_2[2] = level_1[3];

  assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
  assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;

  // CARRY-PROPAGATE ADDER
  ndt_lane_adder #(.WIDTH(WIDTH)) u_adder (
    .a   (level_3[0]),
    .b   (level_3[1]),
    .sum (result)
  );

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

endmodule
