// Pair request issue to the lanes with credits and round robin.
module ndt_frontend_issue (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [6:0]   head_mask,
  input  logic [215:0] head_payload,
  input  logic [3:0]   credit_return,
  output logic [6:0]   clear_mask,
  output logic         pop,
  output logic [3:0]   req_valid,
  output logic [639:0] req_data
);

  logic [1:0] credit_count [4];
  logic [3:0] lane_ready;
  logic [1:0] last_lane;
  logic [1:0] chosen_lane;
  logic       any_lane;
  logic [2:0] code;
  logic       issue;
  logic [3:0] grant;
  logic       single_pending;
  logic [2:0] request_code;
  logic [215:0] request_payload;

  // LANES WITH A CREDIT
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ready[lane] = credit_count[lane] != 2'd0;
    end
  end

  // ROUND ROBIN
  // Search starts at the lane after the last grant.
  always_comb begin
    chosen_lane = last_lane;
    any_lane = 1'b0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (lane_ready[2'(last_lane + 2'(offset))]) begin
        chosen_lane = 2'(last_lane + 2'(offset));
        any_lane = 1'b1;
      end
    end
  end

  // LOWEST PENDING NEIGHBOUR CODE
  always_comb begin
    code = 3'd0;
    for (int index = 6; index >= 0; index--) begin
      if (head_mask[index]) begin
        code = 3'(index);
      end
    end
  end

  // ISSUE AND POP
  assign issue = head_valid && head_mask != 7'd0 && any_lane;

  always_comb begin
    clear_mask = 7'd0;
    if (issue) begin
      clear_mask[code] = 1'b1;
    end
  end

  // Pop is formed beside the code choice rather than after it, to keep it off the priority chain.
  always_comb begin
    single_pending = 1'b0;
    for (int index = 0; index < 7; index++) begin
      if (head_mask == 7'(1 << index)) begin
        single_pending = 1'b1;
      end
    end
  end

  assign pop = head_valid && (head_mask == 7'd0 || (single_pending && any_lane));

  always_comb begin
    grant = 4'd0;
    if (issue) begin
      grant[chosen_lane] = 1'b1;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        credit_count[lane] <= 2'd2;
      end
      last_lane <= 2'd3;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        credit_count[lane] <= credit_count[lane] + {1'b0, credit_return[lane]} - {1'b0, grant[lane]};
      end
      if (issue) begin
        last_lane <= chosen_lane;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 4'd0;
    end else begin
      req_valid <= grant;
    end
  end

  // The data follows the head whether or not a request leaves, so the wide
  // enable does not wait for the lane choice.
  always_ff @(posedge gated_clk) begin
    if (head_valid) begin
      request_code <= code;
      request_payload <= head_payload;
    end
  end

  assign req_data = {5'd0, 2'd0, request_code, 414'd0, request_payload};

endmodule
