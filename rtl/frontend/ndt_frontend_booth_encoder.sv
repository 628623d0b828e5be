// Radix-4 Booth digits of an 18-bit signed multiplier operand.
module ndt_frontend_booth_encoder (
  input  logic [17:0] operand,
  output logic [8:0]  negative,
  output logic [8:0]  single,
  output logic [8:0]  double
);

  logic [18:0] extended;

  assign extended = {operand, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      negative[digit] = extended[2 * digit + 2];
      single[digit] = extended[2 * digit + 1] ^ extended[2 * digit];
      double[digit] = (extended[2 * digit + 2] && !extended[2 * digit + 1] && !extended[2 * digit])
                   || (!extended[2 * digit + 2] && extended[2 * digit + 1] && extended[2 * digit]);
    end
  end

endmodule
