// Pose front end: rotates scan Gaussians and issues pair requests to the lanes.
module ndt_frontend (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  output logic         sbuf_rd_en,
  output logic [9:0]   sbuf_rd_addr,
  input  logic [255:0] sbuf_rd_data,

  input  logic [17:0]  pose_tx,
  input  logic [17:0]  pose_ty,
  input  logic [17:0]  pose_tz,
  input  logic [17:0]  pose_cos_roll,
  input  logic [17:0]  pose_sin_roll,
  input  logic [17:0]  pose_cos_pitch,
  input  logic [17:0]  pose_sin_pitch,
  input  logic [17:0]  pose_cos_yaw,
  input  logic [17:0]  pose_sin_yaw,
  input  logic [17:0]  pose_radius,
  input  logic [3:0]   pose_voxel_shift,
  input  logic         fe_start,
  output logic         fe_done,
  input  logic [10:0]  scan_count,

  output logic [3:0]   req_valid,
  output logic [639:0] req_data,
  input  logic [3:0]   req_credit
);

  logic         reset;
  logic         start;
  logic [3:0]   credit_return;
  logic [10:0]  count;
  logic         gated_clk;

  logic signed [17:0] translation [3];
  logic signed [17:0] cos_roll;
  logic signed [17:0] sin_roll;
  logic signed [17:0] cos_pitch;
  logic signed [17:0] sin_pitch;
  logic signed [17:0] cos_yaw;
  logic signed [17:0] sin_yaw;
  logic [17:0]        radius;
  logic [3:0]         voxel_shift;
  logic [16:0]        offset_mask;
  logic [161:0]       record;

  logic         running;
  logic [8:0]   setup;
  logic [17:2]  stage;
  logic [1:0]   fill_tag;
  logic         mean_write;
  logic         complete;
  logic [53:0]  mean_data;
  logic [53:0]  rotated_data;
  logic [6:0]   mean_mask;
  logic [5:0]   covariance_write;
  logic [17:0]  covariance_data;
  logic         head_valid;
  logic [6:0]   head_mask;
  logic [215:0] head_payload;
  logic [6:0]   clear_mask;
  logic         pop;

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // CONTROL INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      start <= 1'b0;
      credit_return <= 4'd0;
    end else begin
      start <= fe_start && fe_done;
      credit_return <= req_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    count <= scan_count;
  end

  // DATAPATH CLOCK GATE
  ndt_clock_gate u_clock_gate (
    .clk        (core_clk),
    .enable     (running || start),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (gated_clk)
  );

  // POSE REGISTERS
  // The pose is held from fe_start to fe_done, so it is copied once in the cycle after fe_start.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      translation[0] <= pose_tx;
      translation[1] <= pose_ty;
      translation[2] <= pose_tz;
      cos_roll <= pose_cos_roll;
      sin_roll <= pose_sin_roll;
      cos_pitch <= pose_cos_pitch;
      sin_pitch <= pose_sin_pitch;
      cos_yaw <= pose_cos_yaw;
      sin_yaw <= pose_sin_yaw;
      radius <= pose_radius;
      voxel_shift <= pose_voxel_shift;
    end
  end

  assign offset_mask = 17'((18'd1 << voxel_shift) - 18'd1);

  // SCAN RECORD REGISTER
  // Bits 255:162 of the record are reserved and not registered.
  always_ff @(posedge gated_clk) begin
    if (stage[2]) begin
      record <= sbuf_rd_data[161:0];
    end
  end

  // CONTROL
  ndt_frontend_control u_control (
    .clk           (core_clk),
    .reset         (reset),
    .start_request (fe_start),
    .start         (start),
    .scan_count    (count),
    .pop           (pop),
    .running       (running),
    .setup         (setup),
    .stage         (stage),
    .read_enable   (sbuf_rd_en),
    .read_address  (sbuf_rd_addr),
    .fill_tag      (fill_tag),
    .mean_write    (mean_write),
    .complete      (complete),
    .done          (fe_done)
  );

  // ROTATION
  ndt_frontend_transform u_transform (
    .clk              (gated_clk),
    .record           (record),
    .translation      (translation),
    .cos_roll         (cos_roll),
    .sin_roll         (sin_roll),
    .cos_pitch        (cos_pitch),
    .sin_pitch        (sin_pitch),
    .cos_yaw          (cos_yaw),
    .sin_yaw          (sin_yaw),
    .radius           (radius),
    .offset_mask      (offset_mask),
    .setup            (setup),
    .stage            (stage[17:3]),
    .mean_data        (mean_data),
    .rotated_data     (rotated_data),
    .mean_mask        (mean_mask),
    .covariance_write (covariance_write),
    .covariance_data  (covariance_data)
  );

  // REQUEST QUEUE
  ndt_frontend_queue u_queue (
    .clk              (core_clk),
    .gated_clk        (gated_clk),
    .reset            (reset),
    .fill_tag         (fill_tag),
    .mean_write       (mean_write),
    .mean_data        (mean_data),
    .rotated_data     (rotated_data),
    .mean_mask        (mean_mask),
    .covariance_write (covariance_write),
    .covariance_data  (covariance_data),
    .complete         (complete),
    .clear_mask       (clear_mask),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_mask        (head_mask),
    .head_payload     (head_payload)
  );

  // REQUEST ISSUE
  ndt_frontend_issue u_issue (
    .clk           (core_clk),
    .gated_clk     (gated_clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_mask     (head_mask),
    .head_payload  (head_payload),
    .credit_return (credit_return),
    .clear_mask    (clear_mask),
    .pop           (pop),
    .req_valid     (req_valid),
    .req_data      (req_data)
  );

endmodule
