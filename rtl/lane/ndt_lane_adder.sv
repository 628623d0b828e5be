// Parallel-prefix adder for the lane's product and sum stages.
module ndt_lane_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  // BIT GENERATE AND PROPAGATE
  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  // KOGGE-STONE PREFIX TREE
  // The tree is written out because the default adder mapping left long carry
  // chains on the group and sum paths.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][position-DISTANCE]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-DISTANCE];
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
