// Core side of the crossings to the fabric domain: START, SCAN_LOAD, the pose copy and the status message.
module ndt_core_crossing (
  input  logic        clk,
  input  logic        rst_n,
  // from the fabric domain
  input  logic        start_request,
  input  logic        arm_request,
  input  logic        message_acknowledge,
  input  logic        fabric_resetting,
  input  logic [7:0]  host_sequence,
  input  logic [17:0] host_translation_x,
  input  logic [17:0] host_translation_y,
  input  logic [17:0] host_translation_z,
  input  logic [17:0] host_cos_roll,
  input  logic [17:0] host_sin_roll,
  input  logic [17:0] host_cos_pitch,
  input  logic [17:0] host_sin_pitch,
  input  logic [17:0] host_cos_yaw,
  input  logic [17:0] host_sin_yaw,
  input  logic [17:0] host_radius,
  input  logic [3:0]  host_voxel_shift,
  input  logic [31:0] host_hash_seed,
  input  logic [17:0] host_exp_scale,
  // to the fabric domain
  output logic        start_acknowledge,
  output logic        arm_acknowledge,
  output logic        message_request,
  output logic        core_resetting,
  output logic        core_busy,
  output logic        core_armed,
  output logic        message_done,
  output logic [7:0]  message_done_sequence,
  output logic        message_scan_present,
  output logic        message_map_present,
  output logic [10:0] message_scan_count,
  output logic [15:0] message_scan_drops,
  output logic [15:0] message_map_drops,
  output logic [15:0] message_latency,
  // core side
  input  logic        start_ready,
  output logic        start_take,
  output logic        arm_take,
  output logic        fabric_resetting_sync,
  output logic [7:0]  sequence_number,
  output logic [17:0] translation_x,
  output logic [17:0] translation_y,
  output logic [17:0] translation_z,
  output logic [17:0] cos_roll,
  output logic [17:0] sin_roll,
  output logic [17:0] cos_pitch,
  output logic [17:0] sin_pitch,
  output logic [17:0] cos_yaw,
  output logic [17:0] sin_yaw,
  output logic [17:0] radius,
  output logic [3:0]  voxel_shift,
  output logic [31:0] hash_seed,
  output logic [17:0] exp_scale,
  input  logic        iteration_busy,
  input  logic        done_waiting,
  output logic        done_reported,
  input  logic        armed,
  input  logic        load_pending,        // a scan beat is still in the buffer
  input  logic        load_report_event,
  input  logic        scan_present,
  input  logic        map_present,
  input  logic [10:0] scan_count,
  input  logic [15:0] scan_drops,
  input  logic [15:0] map_drops,
  input  logic [15:0] latency
);

  logic message_acknowledge_sync;
  logic fabric_resetting_delayed;
  logic fabric_resetting_cleared;
  logic withdrawn;
  logic snapshot;
  logic message_close;
  logic captured_done;
  logic report_dirty;
  logic report_sent;

  // REQUESTS FROM THE FABRIC
  ndt_request_receiver u_start_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (start_request),
    .accept_ready (start_ready),
    .acknowledge  (start_acknowledge),
    .take         (start_take),
    .take_stale   ()
  );

  ndt_request_receiver u_arm_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (arm_request),
    .accept_ready (1'b1),
    .acknowledge  (arm_acknowledge),
    .take         (arm_take),
    .take_stale   ()
  );

  ndt_sync #(
    .WIDTH (2)
  ) u_fabric_sync (
    .clk      (clk),
    .async_in ({message_acknowledge, fabric_resetting}),
    .sync_out ({message_acknowledge_sync, fabric_resetting_sync})
  );

  // POSE COPY
  // The fabric holds these registers while START is open, so they are taken as qualified data.
  always_ff @(posedge clk) begin
    if (start_take) begin
      sequence_number <= host_sequence;
      translation_x   <= host_translation_x;
      translation_y   <= host_translation_y;
      translation_z   <= host_translation_z;
      cos_roll        <= host_cos_roll;
      sin_roll        <= host_sin_roll;
      cos_pitch       <= host_cos_pitch;
      sin_pitch       <= host_sin_pitch;
      cos_yaw         <= host_cos_yaw;
      sin_yaw         <= host_sin_yaw;
      radius          <= host_radius;
      voxel_shift     <= host_voxel_shift;
      hash_seed       <= host_hash_seed;
      exp_scale       <= host_exp_scale;
    end
  end

  // STATUS MESSAGE
  // A snapshot is sent whenever the handshake is idle. DONE rides in the first snapshot taken in the
  // report state, and the end of a scan packet keeps SCAN_LOAD up until a snapshot after it is acknowledged.
  // The core reset acts here one edge late, through core_resetting, and lets an open request close on its
  // own acknowledge, so that no acknowledge of a withdrawn request can close a later one. Only with the
  // fabric in reset too is the request dropped, and no snapshot follows until fabric_resetting has read 0
  // twice, by when a stale acknowledge from the fabric's first edge out of reset is seen.
  assign fabric_resetting_cleared = !fabric_resetting_sync & !fabric_resetting_delayed;
  assign snapshot      = !message_request & !message_acknowledge_sync & !withdrawn;
  assign message_close = message_request & message_acknowledge_sync;
  assign done_reported = message_close & captured_done;

  always_ff @(posedge clk) begin
    fabric_resetting_delayed <= fabric_resetting_sync;
    if (core_resetting & fabric_resetting_sync) begin
      withdrawn <= 1'b1;
    end else if (fabric_resetting_cleared) begin
      withdrawn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_resetting) begin
      if (fabric_resetting_sync | message_close) begin
        message_request <= 1'b0;
      end
      captured_done <= 1'b0;
      report_dirty  <= 1'b0;
      report_sent   <= 1'b0;
    end else if (snapshot) begin
      message_request <= 1'b1;
      captured_done   <= done_waiting;
      report_dirty    <= load_report_event;
      report_sent     <= report_dirty;
    end else begin
      report_dirty <= report_dirty | load_report_event;
      if (message_close) begin
        message_request <= 1'b0;
        report_sent     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      message_done          <= done_waiting;
      message_done_sequence <= sequence_number;
      message_scan_present  <= scan_present;
      message_map_present   <= map_present;
      message_scan_count    <= scan_count;
      message_scan_drops    <= scan_drops;
      message_map_drops     <= map_drops;
      message_latency       <= latency;
    end
  end

  // LEVELS TO THE FABRIC
  always_ff @(posedge clk) begin
    core_resetting <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy  <= 1'b0;
      core_armed <= 1'b0;
    end else begin
      core_busy  <= iteration_busy;
      core_armed <= armed | load_pending | report_dirty | report_sent;
    end
  end

endmodule
