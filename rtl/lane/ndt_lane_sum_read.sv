// Read pointer over the 84 sixteen-bit beats of the lane sums.
module ndt_lane_sum_read (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        read,
  input  logic [47:0] sum [28],
  output logic [15:0] beat
);

  logic [4:0] term;
  logic [1:0] part;

  // POINTER
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      term <= 5'd0;
      part <= 2'd0;
    end else if (read) begin
      if (part == 2'd2) begin
        part <= 2'd0;
        term <= (term == 5'd27) ? 5'd0 : term + 5'd1;
      end else begin
        part <= part + 2'd1;
      end
    end
  end

  // BEAT SELECT
  always_comb begin
    case (part)
      2'd0: beat = sum[term][15:0];
      2'd1: beat = sum[term][31:16];
      default: beat = sum[term][47:32];
    endcase
  end

endmodule
