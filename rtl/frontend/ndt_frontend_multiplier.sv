// Booth multiplier of 18x18 signed operands to a carry-save pair.
module ndt_frontend_multiplier (
  input  logic [17:0] operand_a,
  input  logic [8:0]  negative,
  input  logic [8:0]  single,
  input  logic [8:0]  double,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  logic [18:0] magnitude [9];
  logic [18:0] selected [9];
  logic [36:0] row [9];
  logic [36:0] level1 [6];
  logic [36:0] level2 [4];
  logic [36:0] level3 [3];

  function automatic logic [36:0] row_carry(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    logic [36:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return majority << 1;
  endfunction

  // PARTIAL PRODUCTS
  // Each row carries its sign bit inverted, and the constant that this leaves
  // is added once for the dot product. A negative digit adds its one in the
  // free low bits of the next row, and the last one is added by the dot product.
  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      magnitude[digit] = 19'd0;
      if (single[digit]) begin
        magnitude[digit] = {operand_a[17], operand_a};
      end
      if (double[digit]) begin
        magnitude[digit] = {operand_a, 1'b0};
      end
      selected[digit] = magnitude[digit] ^ {19{negative[digit]}};
      row[digit] = 37'({~selected[digit][18], selected[digit][17:0]}) << (2 * digit);
      if (digit > 0) begin
        row[digit][2 * digit - 2] = negative[digit - 1];
      end
    end
  end

  // CARRY-SAVE TREE
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
      level1[2 * group + 1] = row_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
      level2[2 * group + 1] = row_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = row_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    sum = level3[0] ^ level3[1] ^ level3[2];
    carry = row_carry(level3[0], level3[1], level3[2]);
  end

endmodule
