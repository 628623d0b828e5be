// Four-entry queue of transformed Gaussians awaiting request issue.
module ndt_frontend_queue (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic [1:0]   fill_tag,          // entry of the Gaussian being written
  input  logic         mean_write,
  input  logic [53:0]  mean_data,           // x' z, y, x
  input  logic [53:0]  rotated_data,        // p z, y, x
  input  logic [6:0]   mean_mask,
  input  logic [5:0]   covariance_write,    // one hot, xx to zz
  input  logic [17:0]  covariance_data,
  input  logic         complete,
  input  logic [6:0]   clear_mask,
  input  logic         pop,
  output logic         head_valid,
  output logic [6:0]   head_mask,
  output logic [215:0] head_payload
);

  logic [3:0]  entry_valid;
  logic [6:0]  entry_mask [4];
  logic [53:0] entry_mean [4];
  logic [53:0] entry_rotated [4];
  logic [17:0] entry_covariance [4][6];
  logic [1:0]  head;

  // ENTRY FIELDS
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (mean_write && fill_tag == 2'(entry)) begin
        entry_mean[entry] <= mean_data;
        entry_rotated[entry] <= rotated_data;
      end
      for (int index = 0; index < 6; index++) begin
        if (covariance_write[index] && fill_tag == 2'(entry)) begin
          entry_covariance[entry][index] <= covariance_data;
        end
      end
    end
  end

  // Issue clears only the head, which is complete, so it never meets the mean write.
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (mean_write && fill_tag == 2'(entry)) begin
        entry_mask[entry] <= mean_mask;
      end else if (head == 2'(entry)) begin
        entry_mask[entry] <= entry_mask[entry] & ~clear_mask;
      end
    end
  end

  // VALID FLAGS AND HEAD
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 4'd0;
      head <= 2'd0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (complete && fill_tag == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && head == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  // HEAD OUTPUTS
  assign head_valid = entry_valid[head];
  assign head_mask = entry_mask[head];
  assign head_payload = {entry_rotated[head],
                         entry_covariance[head][5],
                         entry_covariance[head][4],
                         entry_covariance[head][3],
                         entry_covariance[head][2],
                         entry_covariance[head][1],
                         entry_covariance[head][0],
                         entry_mean[head]};

endmodule
