// Frame counter and stage occupancy of the lane's modulo schedule.
module ndt_lane_frame_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       pair_ready,
  output logic       pair_take,
  output logic [3:0] frame,
  output logic [3:0] frame_next,
  output logic       occupied_1,
  output logic       occupied_2,
  output logic       busy,
  output logic       busy_next
);

  logic [2:0] stage_valid;
  logic       occupied_0;
  logic       advance;

  // START AND OCCUPANCY
  // A pair enters only at frame 0, and at once when the lane is empty because the
  // counter then rests at frame 0.
  assign pair_take = pair_ready & (frame == 4'd0);
  assign occupied_0 = (frame == 4'd0) ? pair_take : stage_valid[0];
  assign occupied_1 = stage_valid[1];
  assign occupied_2 = stage_valid[2];
  assign advance = occupied_0 | occupied_1 | occupied_2;
  assign busy = |stage_valid;

  // Occupancy after this edge, so that the idle flag rises in the cycle after the
  // last term of the last pair is added.
  always_comb begin
    if (frame == 4'd12) begin
      busy_next = stage_valid[1] | stage_valid[0];
    end else if (frame == 4'd0) begin
      busy_next = pair_take | stage_valid[1] | stage_valid[2];
    end else begin
      busy_next = busy;
    end
  end

  // FRAME COUNTER
  // The arithmetic registers its own frame decodes from the next frame, so that
  // no select of the second product stage or the sums waits for a decode.
  always_comb begin
    if (!reset_n) begin
      frame_next = 4'd0;
    end else if (!advance) begin
      frame_next = frame;
    end else if (frame == 4'd12) begin
      frame_next = 4'd0;
    end else begin
      frame_next = frame + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    frame <= frame_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 3'b000;
    end else begin
      if (frame == 4'd0) begin
        stage_valid[0] <= pair_take;
      end
      if (frame == 4'd12) begin
        stage_valid <= {stage_valid[1], stage_valid[0], 1'b0};
      end
    end
  end

endmodule
