// Three-term dot product on 18x18 signed multipliers with a rounding bias.
module ndt_frontend_dot (
  input  logic               clk,
  input  logic [53:0]        operand_a,   // three 18-bit operands, term 0 in the low bits
  input  logic [53:0]        operand_b,
  input  logic signed [36:0] bias,
  output logic signed [22:0] sum     // dot product without its 14 low bits
);

  // The inverted sign bits of the 27 Booth rows leave -(2^36 - 2^18) to add.
  localparam logic [36:0] SIGN_CORRECTION = (37'd1 << 36) | (37'd1 << 18);

  logic [8:0]  negative [3];
  logic [8:0]  single [3];
  logic [8:0]  double [3];
  logic [17:0] register_a [3];
  logic [8:0]  register_negative [3];
  logic [8:0]  register_single [3];
  logic [8:0]  register_double [3];
  logic [36:0] register_constant;

  logic [36:0] product_sum [3];
  logic [36:0] product_carry [3];
  logic [36:0] partial_sum [3];
  logic [36:0] partial_carry [3];
  logic [1:0]  partial_negative;
  logic [36:0] partial_constant;

  logic [36:0] row [8];
  logic [36:0] level1 [6];
  logic [36:0] level2 [4];
  logic [36:0] level3 [3];
  logic [36:0] total_sum;
  logic [36:0] total_carry;
  logic [6:0]  low_sum;
  logic [16:0] register_sum;
  logic [16:0] register_carry;
  logic        register_low_carry;
  logic [5:0]  register_low_bits;
  logic [16:0] high_sum;

  function automatic logic [36:0] column_carry(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    logic [36:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return majority << 1;
  endfunction

  // OPERAND SELECT STAGE
  for (genvar term = 0; term < 3; term++) begin : g_encoder
    ndt_frontend_booth_encoder u_encoder (
      .operand  (operand_b[18 * term +: 18]),
      .negative (negative[term]),
      .single   (single[term]),
      .double   (double[term])
    );
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 3; term++) begin
      register_a[term] <= operand_a[18 * term +: 18];
      register_negative[term] <= negative[term];
      register_single[term] <= single[term];
      register_double[term] <= double[term];
    end
    register_constant <= bias + SIGN_CORRECTION;
  end

  // PRODUCT STAGE 1
  for (genvar term = 0; term < 3; term++) begin : g_multiplier
    ndt_frontend_multiplier u_multiplier (
      .operand_a (register_a[term]),
      .negative  (register_negative[term]),
      .single    (register_single[term]),
      .double    (register_double[term]),
      .sum       (product_sum[term]),
      .carry     (product_carry[term])
    );
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 3; term++) begin
      partial_sum[term] <= product_sum[term];
      partial_carry[term] <= product_carry[term];
    end
    partial_negative <= 2'(register_negative[0][8]) + 2'(register_negative[1][8]) + 2'(register_negative[2][8]);
    partial_constant <= register_constant;
  end

  // PRODUCT STAGE 2
  always_comb begin
    row[0] = partial_sum[0];
    row[1] = partial_carry[0];
    row[2] = partial_sum[1];
    row[3] = partial_carry[1];
    row[4] = partial_sum[2];
    row[5] = partial_carry[2];
    row[6] = 37'(partial_negative) << 16;
    row[7] = partial_constant;
    for (int group = 0; group < 2; group++) begin
      level1[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
      level1[2 * group + 1] = column_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level1[4] = row[6];
    level1[5] = row[7];
    for (int group = 0; group < 2; group++) begin
      level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
      level2[2 * group + 1] = column_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = column_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    total_sum = level3[0] ^ level3[1] ^ level3[2];
    total_carry = column_carry(level3[0], level3[1], level3[2]);
  end

  // The low 20 bits are added here, so the rounding stage adds only 17 bits.
  assign low_sum = 7'(({1'b0, total_sum[19:0]} + {1'b0, total_carry[19:0]}) >> 14);

  always_ff @(posedge clk) begin
    register_sum <= total_sum[36:20];
    register_carry <= total_carry[36:20];
    register_low_carry <= low_sum[6];
    register_low_bits <= low_sum[5:0];
  end

  // ROUNDING STAGE ADDER
  // The low carry enters below bit 0 of both operands, so a plain two-input adder takes it.
  assign high_sum = 17'(({register_sum, register_low_carry} + {register_carry, register_low_carry}) >> 1);
  assign sum = signed'({high_sum, register_low_bits});

endmodule
