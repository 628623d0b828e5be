// Twenty-eight 48-bit term sums of the lane, cleared at the start of an iteration.
module ndt_lane_accumulators (
  input  logic        clk,
  input  logic        clear,
  input  logic [27:0] term_enable,
  input  logic [47:0] term_value [28],
  output logic [47:0] sum [28]
);

  for (genvar term = 0; term < 28; term++) begin : g_term
    always_ff @(posedge clk) begin
      if (clear) begin
        sum[term] <= 48'd0;
      end else if (term_enable[term]) begin
        sum[term] <= term_value[term];
      end
    end
  end

endmodule
