// Read pointer over the 84 sixteen-bit beats of the lane sums.
module ndt_lane_sum_read (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        read,
  input  logic [47:0] sum [28],
  input  logic [47:0] sum_carry [6],
  output logic [15:0] beat
);

  logic [4:0]  term;
  logic [1:0]  part;
  logic [2:0]  carry_term;
  logic        beat_carry;
  logic [15:0] sum_part;
  logic [15:0] carry_part;
  logic [16:0] total;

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
      2'd0: sum_part = sum[term][15:0];
      2'd1: sum_part = sum[term][31:16];
      default: sum_part = sum[term][47:32];
    endcase
  end

  assign carry_term = 3'(term - 5'd22);

  always_comb begin
    carry_part = 16'd0;
    if (term >= 5'd22) begin
      case (part)
        2'd0: carry_part = sum_carry[carry_term][15:0];
        2'd1: carry_part = sum_carry[carry_term][31:16];
        default: carry_part = sum_carry[carry_term][47:32];
      endcase
    end
  end

  // CARRY-SAVE RESOLUTION
  // Terms 22 to 27 are held as two halves, added here one beat at a time. The
  // carry out of a beat is kept for the next beat of the same term.
  assign total = 17'(sum_part) + 17'(carry_part) + 17'(beat_carry);
  assign beat = total[15:0];

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      beat_carry <= 1'b0;
    end else if (read) begin
      beat_carry <= (part == 2'd2) ? 1'b0 : total[16];
    end
  end

endmodule
