// Configuration registers of the lane, loaded by a kind 3 request.
module ndt_lane_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load,
  input  logic [53:0] load_data,
  output logic [3:0]  voxel_shift,
  output logic [31:0] hash_seed,
  output logic [17:0] exp_scale
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      voxel_shift <= 4'd0;
      hash_seed <= 32'd0;
      exp_scale <= 18'd0;
    end else if (load) begin
      voxel_shift <= load_data[3:0];
      hash_seed <= load_data[35:4];
      exp_scale <= load_data[53:36];
    end
  end

endmodule
