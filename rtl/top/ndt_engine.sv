// NDT scan-matching engine: scan buffer, host registers, map refill, pair bus, lanes, front end and result stream.
module ndt_engine (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out,
  // scan stream
  input  logic         vox_valid,
  input  logic         vox_first,
  input  logic         vox_last,
  input  logic [255:0] vox_data,
  output logic         vox_ready,
  // map refill stream
  input  logic         map_valid,
  input  logic         map_first,
  input  logic         map_last,
  input  logic [255:0] map_data,
  output logic         map_ready,
  // result stream
  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;

  ndt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ndt_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // HOST REGISTERS, FABRIC DOMAIN
  logic        start_request;
  logic        arm_request;
  logic        message_acknowledge;
  logic        fabric_resetting;
  logic [7:0]  host_sequence;
  logic [17:0] host_translation_x;
  logic [17:0] host_translation_y;
  logic [17:0] host_translation_z;
  logic [17:0] host_cos_roll;
  logic [17:0] host_sin_roll;
  logic [17:0] host_cos_pitch;
  logic [17:0] host_sin_pitch;
  logic [17:0] host_cos_yaw;
  logic [17:0] host_sin_yaw;
  logic [17:0] host_radius;
  logic [3:0]  host_voxel_shift;
  logic [31:0] host_hash_seed;
  logic [17:0] host_exp_scale;
  logic        start_acknowledge;
  logic        arm_acknowledge;
  logic        message_request;
  logic        core_resetting;
  logic        core_busy;
  logic        core_armed;
  logic        message_done;
  logic [7:0]  message_done_sequence;
  logic        message_scan_present;
  logic        message_map_present;
  logic [10:0] message_scan_count;
  logic [15:0] message_scan_drops;
  logic [15:0] message_map_drops;
  logic [15:0] message_latency;

  ndt_host_interface u_host_interface (
    .clk                   (fabric_clk),
    .rst_n                 (fabric_reset_n),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr),
    .htrans                (ahb_htrans),
    .hwrite                (ahb_hwrite),
    .hsize                 (ahb_hsize),
    .hwdata                (ahb_hwdata),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hresp                 (ahb_hresp),
    .hrdata                (ahb_hrdata),
    .irq                   (ahb_irq),
    .start_request         (start_request),
    .arm_request           (arm_request),
    .message_acknowledge   (message_acknowledge),
    .fabric_resetting      (fabric_resetting),
    .sequence_number       (host_sequence),
    .translation_x         (host_translation_x),
    .translation_y         (host_translation_y),
    .translation_z         (host_translation_z),
    .cos_roll              (host_cos_roll),
    .sin_roll              (host_sin_roll),
    .cos_pitch             (host_cos_pitch),
    .sin_pitch             (host_sin_pitch),
    .cos_yaw               (host_cos_yaw),
    .sin_yaw               (host_sin_yaw),
    .radius                (host_radius),
    .voxel_shift           (host_voxel_shift),
    .hash_seed             (host_hash_seed),
    .exp_scale             (host_exp_scale),
    .start_acknowledge     (start_acknowledge),
    .arm_acknowledge       (arm_acknowledge),
    .message_request       (message_request),
    .core_resetting        (core_resetting),
    .core_busy             (core_busy),
    .core_armed            (core_armed),
    .message_done          (message_done),
    .message_done_sequence (message_done_sequence),
    .message_scan_present  (message_scan_present),
    .message_map_present   (message_map_present),
    .message_scan_count    (message_scan_count),
    .message_scan_drops    (message_scan_drops),
    .message_map_drops     (message_map_drops),
    .message_latency       (message_latency)
  );

  // CORE SIDE OF THE CROSSINGS
  logic        start_ready;
  logic        start_take;
  logic        arm_take;
  logic        fabric_resetting_sync;
  logic [7:0]  sequence_number;
  logic [17:0] pose_tx;
  logic [17:0] pose_ty;
  logic [17:0] pose_tz;
  logic [17:0] pose_cos_roll;
  logic [17:0] pose_sin_roll;
  logic [17:0] pose_cos_pitch;
  logic [17:0] pose_sin_pitch;
  logic [17:0] pose_cos_yaw;
  logic [17:0] pose_sin_yaw;
  logic [17:0] pose_radius;
  logic [3:0]  voxel_shift;
  logic [31:0] hash_seed;
  logic [17:0] exp_scale;
  logic        iteration_busy;
  logic        done_waiting;
  logic        done_reported;
  logic        scan_armed;
  logic        load_busy;
  logic        load_report_event;
  logic        scan_present;
  logic        map_present;
  logic [10:0] scan_count;
  logic [15:0] scan_drops;
  logic [15:0] map_drops;
  logic [15:0] latency;
  logic        vox_buffer_occupied;

  ndt_core_crossing u_core_crossing (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .start_request         (start_request),
    .arm_request           (arm_request),
    .message_acknowledge   (message_acknowledge),
    .fabric_resetting      (fabric_resetting),
    .host_sequence         (host_sequence),
    .host_translation_x    (host_translation_x),
    .host_translation_y    (host_translation_y),
    .host_translation_z    (host_translation_z),
    .host_cos_roll         (host_cos_roll),
    .host_sin_roll         (host_sin_roll),
    .host_cos_pitch        (host_cos_pitch),
    .host_sin_pitch        (host_sin_pitch),
    .host_cos_yaw          (host_cos_yaw),
    .host_sin_yaw          (host_sin_yaw),
    .host_radius           (host_radius),
    .host_voxel_shift      (host_voxel_shift),
    .host_hash_seed        (host_hash_seed),
    .host_exp_scale        (host_exp_scale),
    .start_acknowledge     (start_acknowledge),
    .arm_acknowledge       (arm_acknowledge),
    .message_request       (message_request),
    .core_resetting        (core_resetting),
    .core_busy             (core_busy),
    .core_armed            (core_armed),
    .message_done          (message_done),
    .message_done_sequence (message_done_sequence),
    .message_scan_present  (message_scan_present),
    .message_map_present   (message_map_present),
    .message_scan_count    (message_scan_count),
    .message_scan_drops    (message_scan_drops),
    .message_map_drops     (message_map_drops),
    .message_latency       (message_latency),
    .start_ready           (start_ready),
    .start_take            (start_take),
    .arm_take              (arm_take),
    .fabric_resetting_sync (fabric_resetting_sync),
    .sequence_number       (sequence_number),
    .translation_x         (pose_tx),
    .translation_y         (pose_ty),
    .translation_z         (pose_tz),
    .cos_roll              (pose_cos_roll),
    .sin_roll              (pose_sin_roll),
    .cos_pitch             (pose_cos_pitch),
    .sin_pitch             (pose_sin_pitch),
    .cos_yaw               (pose_cos_yaw),
    .sin_yaw               (pose_sin_yaw),
    .radius                (pose_radius),
    .voxel_shift           (voxel_shift),
    .hash_seed             (hash_seed),
    .exp_scale             (exp_scale),
    .iteration_busy        (iteration_busy),
    .done_waiting          (done_waiting),
    .done_reported         (done_reported),
    .armed                 (scan_armed),
    .load_pending          (vox_buffer_occupied),
    .load_report_event     (load_report_event),
    .scan_present          (scan_present),
    .map_present           (map_present),
    .scan_count            (scan_count),
    .scan_drops            (scan_drops),
    .map_drops             (map_drops),
    .latency               (latency)
  );

  // SCAN STREAM AND SCAN BUFFER
  logic         engaged_next;
  logic         vox_allow;
  logic         vox_head_valid;
  logic         vox_head_first;
  logic         vox_head_last;
  logic [255:0] vox_head_data;
  logic         vox_head_take;
  logic         sbuf_write_enable;
  logic [9:0]   sbuf_write_address;
  logic         sbuf_rd_en;
  logic [9:0]   sbuf_rd_addr;
  logic [255:0] sbuf_rd_data;
  logic         sbuf_read_issued;

  ndt_stream_buffer u_vox_buffer (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .allow      (vox_allow),
    .in_ready   (vox_ready),
    .in_valid   (vox_valid),
    .in_first   (vox_first),
    .in_last    (vox_last),
    .in_data    (vox_data),
    .head_valid (vox_head_valid),
    .head_first (vox_head_first),
    .head_last  (vox_head_last),
    .head_data  (vox_head_data),
    .head_take  (vox_head_take),
    .occupied   (vox_buffer_occupied)
  );

  ndt_scan_load u_scan_load (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .vox_valid        (vox_valid),
    .vox_first        (vox_first),
    .vox_last         (vox_last),
    .vox_ready        (vox_ready),
    .allow            (vox_allow),
    .head_valid       (vox_head_valid),
    .head_first       (vox_head_first),
    .head_last        (vox_head_last),
    .head_take        (vox_head_take),
    .buffer_occupied  (vox_buffer_occupied),
    .arm_take         (arm_take),
    .fabric_resetting (fabric_resetting_sync),
    .engaged_next     (engaged_next),
    .write_enable     (sbuf_write_enable),
    .write_address    (sbuf_write_address),
    .armed            (scan_armed),
    .load_busy        (load_busy),
    .report_event     (load_report_event),
    .scan_present     (scan_present),
    .scan_count       (scan_count),
    .drop_count       (scan_drops)
  );

  ndt_scan_buffer u_scan_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .write_enable  (sbuf_write_enable),
    .write_address (sbuf_write_address),
    .write_data    (vox_head_data),
    .read_enable   (sbuf_rd_en),
    .read_address  (sbuf_rd_addr),
    .read_data     (sbuf_rd_data),
    .read_issued   (sbuf_read_issued)
  );

  // MAP REFILL
  logic         map_allow;
  logic         map_head_valid;
  logic         map_head_first;
  logic         map_head_last;
  logic [255:0] map_head_data;
  logic         map_head_take;
  logic         map_buffer_occupied;
  logic         owner_frontend;
  logic         lane_room;
  logic         refill_send;
  logic [1:0]   refill_kind;
  logic [8:0]   refill_number;
  logic         refill_busy;

  ndt_stream_buffer u_map_buffer (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .allow      (map_allow),
    .in_ready   (map_ready),
    .in_valid   (map_valid),
    .in_first   (map_first),
    .in_last    (map_last),
    .in_data    (map_data),
    .head_valid (map_head_valid),
    .head_first (map_head_first),
    .head_last  (map_head_last),
    .head_data  (map_head_data),
    .head_take  (map_head_take),
    .occupied   (map_buffer_occupied)
  );

  ndt_refill u_refill (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .map_valid       (map_valid),
    .map_first       (map_first),
    .map_last        (map_last),
    .map_ready       (map_ready),
    .allow           (map_allow),
    .head_valid      (map_head_valid),
    .head_first      (map_head_first),
    .head_last       (map_head_last),
    .head_take       (map_head_take),
    .buffer_occupied (map_buffer_occupied),
    .engaged_next    (engaged_next),
    .bus_free        (!owner_frontend),
    .lane_room       (lane_room),
    .request_valid   (refill_send),
    .request_kind    (refill_kind),
    .request_number  (refill_number),
    .refill_busy     (refill_busy),
    .map_present     (map_present),
    .drop_count      (map_drops)
  );

  // PAIR BUS CORRIDOR
  logic [3:0]   frontend_req_valid;
  logic [639:0] frontend_req_data;
  logic [3:0]   frontend_req_credit;
  logic         config_send;
  logic         top_drained;
  logic         frontend_drained;
  logic [3:0]   lane_req_valid;
  logic [639:0] lane_req_data;
  logic [3:0]   lane_req_credit;
  logic [3:0]   lane_idle;
  logic [3:0]   lane_idle_q;

  ndt_pair_corridor u_pair_corridor (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .owner_frontend   (owner_frontend),
    .frontend_valid   (frontend_req_valid),
    .frontend_data    (frontend_req_data),
    .frontend_credit  (frontend_req_credit),
    .config_send      (config_send),
    .voxel_shift      (voxel_shift),
    .hash_seed        (hash_seed),
    .exp_scale        (exp_scale),
    .refill_send      (refill_send),
    .refill_kind      (refill_kind),
    .refill_number    (refill_number),
    .refill_data      (map_head_data),
    .lane_room        (lane_room),
    .top_drained      (top_drained),
    .frontend_drained (frontend_drained),
    .lane_valid       (lane_req_valid),
    .lane_data        (lane_req_data),
    .lane_credit      (lane_req_credit),
    .lane_idle        (lane_idle),
    .lane_idle_q      (lane_idle_q)
  );

  // ITERATION CONTROL
  logic       fe_start;
  logic       fe_done;
  logic [3:0] lane_start;
  logic       result_begin;
  logic       result_empty;
  logic       result_finished;

  ndt_iteration_control u_iteration_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start_take       (start_take),
    .start_ready      (start_ready),
    .load_busy        (load_busy),
    .refill_busy      (refill_busy),
    .scan_present     (scan_present),
    .map_present      (map_present),
    .engaged_next     (engaged_next),
    .top_drained      (top_drained),
    .frontend_drained (frontend_drained),
    .lane_room        (lane_room),
    .lane_idle_q      (lane_idle_q),
    .owner_frontend   (owner_frontend),
    .config_send      (config_send),
    .fe_done          (fe_done),
    .read_issued      (sbuf_read_issued),
    .fe_start         (fe_start),
    .lane_start       (lane_start),
    .result_begin     (result_begin),
    .result_empty     (result_empty),
    .result_finished  (result_finished),
    .done_reported    (done_reported),
    .done_waiting     (done_waiting),
    .busy             (iteration_busy),
    .latency          (latency)
  );

  // RESULT PATH
  logic [3:0]  sum_read;
  logic [3:0]  sum_valid;
  logic [3:0][15:0] sum_data;

  ndt_result_path u_result_path (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .result_begin    (result_begin),
    .result_empty    (result_empty),
    .sequence_number (sequence_number),
    .result_finished (result_finished),
    .sum_read        (sum_read),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .res_valid       (res_valid),
    .res_first       (res_first),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

  // FRONT END
  ndt_frontend u_frontend (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .sbuf_rd_en       (sbuf_rd_en),
    .sbuf_rd_addr     (sbuf_rd_addr),
    .sbuf_rd_data     (sbuf_rd_data),
    .pose_tx          (pose_tx),
    .pose_ty          (pose_ty),
    .pose_tz          (pose_tz),
    .pose_cos_roll    (pose_cos_roll),
    .pose_sin_roll    (pose_sin_roll),
    .pose_cos_pitch   (pose_cos_pitch),
    .pose_sin_pitch   (pose_sin_pitch),
    .pose_cos_yaw     (pose_cos_yaw),
    .pose_sin_yaw     (pose_sin_yaw),
    .pose_radius      (pose_radius),
    .pose_voxel_shift (voxel_shift),
    .fe_start         (fe_start),
    .fe_done          (fe_done),
    .scan_count       (scan_count),
    .req_valid        (frontend_req_valid),
    .req_data         (frontend_req_data),
    .req_credit       (frontend_req_credit)
  );

  // LANES
  ndt_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (lane_req_valid[0]),
    .req_data   (lane_req_data),
    .req_credit (lane_req_credit[0]),
    .lane_start (lane_start[0]),
    .lane_idle  (lane_idle[0]),
    .sum_read   (sum_read[0]),
    .sum_valid  (sum_valid[0]),
    .sum_data   (sum_data[0])
  );

  ndt_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (lane_req_valid[1]),
    .req_data   (lane_req_data),
    .req_credit (lane_req_credit[1]),
    .lane_start (lane_start[1]),
    .lane_idle  (lane_idle[1]),
    .sum_read   (sum_read[1]),
    .sum_valid  (sum_valid[1]),
    .sum_data   (sum_data[1])
  );

  ndt_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (lane_req_valid[2]),
    .req_data   (lane_req_data),
    .req_credit (lane_req_credit[2]),
    .lane_start (lane_start[2]),
    .lane_idle  (lane_idle[2]),
    .sum_read   (sum_read[2]),
    .sum_valid  (sum_valid[2]),
    .sum_data   (sum_data[2])
  );

  ndt_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (lane_req_valid[3]),
    .req_data   (lane_req_data),
    .req_credit (lane_req_credit[3]),
    .lane_start (lane_start[3]),
    .lane_idle  (lane_idle[3]),
    .sum_read   (sum_read[3]),
    .sum_valid  (sum_valid[3]),
    .sum_data   (sum_data[3])
  );

  // TOP SCAN CHAINS
  // Chains 20 to 23 (core) and 24 (fabric) are stitched in the layout, so their outputs are tied low here.
  assign scan_out[24:20] = 5'd0;

endmodule
