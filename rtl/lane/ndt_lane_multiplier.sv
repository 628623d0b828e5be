// Shared 18x18 signed multiplier: operand registers and the first product stage.
module ndt_lane_multiplier (
  input  logic               clk,
  input  logic signed [17:0] select_a,
  input  logic signed [17:0] select_b,
  input  logic               select_negate,
  output logic        [48:0] partial_sum,
  output logic        [48:0] partial_carry
);

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic               negate;
  logic [18:0] multiplicand;
  logic [19:0] recoded;
  logic [48:0] partial [10];
  logic [48:0] negation_row;
  logic [48:0] level_1 [7];
  logic [48:0] level_2 [5];
  logic [48:0] level_3 [4];
  logic [48:0] level_4 [3];
  logic [48:0] reduced_sum;
  logic [48:0] reduced_carry;

  // OPERAND SELECT STAGE
  always_ff @(posedge clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    negate <= select_negate;
  end

  // BOOTH PARTIAL PRODUCTS
  // Rows are sign-extended to the 49 bits that the accumulating sums need, so the
  // carry-save pair is exact modulo 2^49. Negation flips every digit's sign.
  assign multiplicand = {operand_a[17], operand_a};
  assign recoded = {operand_b[17], operand_b, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic [2:0]  window;
    logic        single;
    logic        double;
    logic        negative;
    logic [18:0] magnitude;
    logic [18:0] row;

    assign window = recoded[2*digit+2:2*digit];
    assign single = window[1] ^ window[0];
    assign double = (window == 3'b100) | (window == 3'b011);
    assign negative = window[2] ^ negate;

    always_comb begin
      if (single) begin
        magnitude = multiplicand;
      end else if (double) begin
        magnitude = {multiplicand[17:0], 1'b0};
      end else begin
        magnitude = 19'd0;
      end
    end

    assign row = magnitude ^ {19{negative}};
    assign partial[digit] = 49'(signed'(row)) << (2 * digit);
  end

  always_comb begin
    negation_row = 49'd0;
    for (int digit = 0; digit < 9; digit++) begin
      negation_row[2*digit] = recoded[2*digit+2] ^ negate;
    end
  end

  assign partial[9] = negation_row;

  // CARRY-SAVE TREE
  assign level_1[0] = carry_save_sum(partial[0], partial[1], partial[2]);
  assign level_1[1] = carry_save_carry(partial[0], partial[1], partial[2]);
  assign level_1[2] = carry_save_sum(partial[3], partial[4], partial[5]);
  assign level_1[3] = carry_save_carry(partial[3], partial[4], partial[5]);
  assign level_1[4] = carry_save_sum(partial[6], partial[7], partial[8]);
  assign level_1[5] = carry_save_carry(partial[6], partial[7], partial[8]);
  assign level_1[6] = partial[9];

  assign level_2[0] = carry_save_sum(level_1[0], level_1[1], level_1[2]);
  assign level_2[1] = carry_save_carry(level_1[0], level_1[1], level_1[2]);
  assign level_2[2] = carry_save_sum(level_1[3], level_1[4], level_1[5]);
  assign level_2[3] = carry_save_carry(level_1[3], level_1[4], level_1[5]);
  assign level_2[4] = level_1[6];

  assign level_3[0] = carry_save_sum(level_2[0], level_2[1], level_2[2]);
  assign level_3[1] = carry_save_carry(level_2[0], level_2[1], level_2[2]);
  assign level_3[2] = level_2[3];
  assign level_3[3] = level_2[4];

  assign level_4[0] = carry_save_sum(level_3[0], level_3[1], level_3[2]);
  assign level_4[1] = carry_save_carry(level_3[0], level_3[1], level_3[2]);
  assign level_4[2] = level_3[3];

  assign reduced_sum = carry_save_sum(level_4[0], level_4[1], level_4[2]);
  assign reduced_carry = carry_save_carry(level_4[0], level_4[1], level_4[2]);

  // FIRST PRODUCT STAGE
  always_ff @(posedge clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
  end

  function automatic logic [48:0] carry_save_sum(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic logic [48:0] carry_save_carry(input logic [48:0] a, input logic [48:0] b, input logic [48:0] c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endmodule
