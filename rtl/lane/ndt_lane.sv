// Pair lane: request buffer, map lookup, pair arithmetic and the 28 term sums.
module ndt_lane #(
  parameter int LANE_MULTIPLIERS = 7
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [639:0] req_data,
  output logic         req_credit,

  input  logic         lane_start,
  output logic         lane_idle,
  input  logic         sum_read,
  output logic         sum_valid,
  output logic [15:0]  sum_data
);

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_INDEX = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  logic         reset_n;
  logic         request_valid;
  logic [229:0] request;
  logic         start;
  logic         read;
  logic         unused_request;
  logic         unused_scan;

  logic         head_valid;
  logic [229:0] head_request;
  logic [1:0]   head_kind;
  logic         head_take;
  logic         buffer_empty;
  logic         dispatch_pair;
  logic         dispatch_other;
  logic         quiet;

  logic [3:0]   voxel_shift;
  logic [31:0]  hash_seed;
  logic [17:0]  exp_scale;

  logic         slot_free;
  logic         lookup_empty;
  logic         index_read;
  logic [8:0]   index_read_bucket;
  logic [9:0]   index_read_word;
  logic         record_read;
  logic [8:0]   record_read_address;
  logic [201:0] record_read_data;

  logic         pair_ready;
  logic         pair_take;
  logic [53:0]  pair_difference;
  logic [107:0] pair_covariance_sum;
  logic [107:0] pair_covariance;
  logic [53:0]  pair_rotated_mean;
  logic [3:0]   frame;
  logic [3:0]   frame_next;
  logic         occupied_1;
  logic         occupied_2;
  logic         arithmetic_busy;
  logic         arithmetic_busy_next;

  logic         datapath_clk;
  logic [27:0]  term_enable;
  logic [47:0]  term_value [28];
  logic [47:0]  sum [28];
  logic [15:0]  beat;

  // BOUNDARY INPUT REGISTERS
  // Only the fields that the lane uses are registered: kind, code, number and data 215:0.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      start <= 1'b0;
      read <= 1'b0;
    end else begin
      request_valid <= req_valid;
      start <= lane_start;
      read <= sum_read;
    end
  end

  always_ff @(posedge core_clk) begin
    request <= {req_data[634:630], req_data[264:256], req_data[215:0]};
  end

  assign unused_request = ^{req_data[639:635], req_data[629:265], req_data[255:216]};
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 4'd0;

  // REQUEST BUFFER
  ndt_lane_request_buffer u_request_buffer (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .in_valid     (request_valid),
    .in_request   (request),
    .head_take    (head_take),
    .head_valid   (head_valid),
    .head_request (head_request),
    .empty        (buffer_empty)
  );

  // DISPATCH
  // Writes and configuration wait until no pair is in the lookup or the arithmetic,
  // so they never meet a read and a pair never sees half a configuration.
  assign head_kind = head_request[229:228];
  assign quiet = lookup_empty & ~arithmetic_busy;
  assign dispatch_pair = head_valid & (head_kind == KIND_PAIR) & slot_free;
  assign dispatch_other = head_valid & (head_kind != KIND_PAIR) & quiet;
  assign head_take = dispatch_pair | dispatch_other;

  // CONFIGURATION
  ndt_lane_config u_config (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .load        (dispatch_other & (head_kind == KIND_CONFIG)),
    .load_data   (head_request[53:0]),
    .voxel_shift (voxel_shift),
    .hash_seed   (hash_seed),
    .exp_scale   (exp_scale)
  );

  // MAP MEMORIES
  ndt_lane_map_memory u_map_memory (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .index_write         (dispatch_other & (head_kind == KIND_INDEX)),
    .record_write        (dispatch_other & (head_kind == KIND_RECORD)),
    .write_number        (head_request[224:216]),
    .write_data          (head_request[201:0]),
    .index_read          (index_read),
    .index_read_bucket   (index_read_bucket),
    .index_read_word     (index_read_word),
    .record_read         (record_read),
    .record_read_address (record_read_address),
    .record_read_data    (record_read_data)
  );

  // LOOKUP
  ndt_lane_lookup u_lookup (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .voxel_shift         (voxel_shift),
    .hash_seed           (hash_seed),
    .dispatch            (dispatch_pair),
    .request_data        (head_request[215:0]),
    .request_code        (head_request[227:225]),
    .slot_free           (slot_free),
    .empty               (lookup_empty),
    .index_read          (index_read),
    .index_read_bucket   (index_read_bucket),
    .index_read_word     (index_read_word),
    .record_read         (record_read),
    .record_read_address (record_read_address),
    .record_read_data    (record_read_data),
    .pair_take           (pair_take),
    .pair_ready          (pair_ready),
    .pair_difference     (pair_difference),
    .pair_covariance_sum (pair_covariance_sum),
    .pair_covariance     (pair_covariance),
    .pair_rotated_mean   (pair_rotated_mean)
  );

  // FRAME CONTROL
  ndt_lane_frame_control u_frame_control (
    .clk        (core_clk),
    .reset_n    (reset_n),
    .pair_ready (pair_ready),
    .pair_take  (pair_take),
    .frame      (frame),
    .frame_next (frame_next),
    .occupied_1 (occupied_1),
    .occupied_2 (occupied_2),
    .busy       (arithmetic_busy),
    .busy_next  (arithmetic_busy_next)
  );

  // DATAPATH CLOCK GATE
  ndt_clock_gate u_datapath_gate (
    .clk        (core_clk),
    .enable     (pair_ready | arithmetic_busy | start),
    .force_open (~reset_n),
    .test_mode  (test_mode),
    .gated_clk  (datapath_clk)
  );

  // ARITHMETIC
  ndt_lane_arithmetic #(
    .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
  ) u_arithmetic (
    .clk                  (datapath_clk),
    .frame                (frame),
    .frame_next           (frame_next),
    .occupied_1           (occupied_1),
    .occupied_2           (occupied_2),
    .exp_scale            (exp_scale),
    .start_difference     (pair_difference),
    .start_covariance_sum (pair_covariance_sum),
    .start_covariance     (pair_covariance),
    .start_rotated_mean   (pair_rotated_mean),
    .sum                  (sum),
    .term_enable          (term_enable),
    .term_value           (term_value)
  );

  // SUMS
  ndt_lane_accumulators u_accumulators (
    .clk         (datapath_clk),
    .clear       (start),
    .term_enable (term_enable),
    .term_value  (term_value),
    .sum         (sum)
  );

  ndt_lane_sum_read u_sum_read (
    .clk     (core_clk),
    .reset_n (reset_n),
    .clear   (start),
    .read    (read),
    .sum     (sum),
    .beat    (beat)
  );

  // BOUNDARY OUTPUT REGISTERS
  // The idle flag falls in the same cycle as the credit of a request that has just
  // arrived, and rises in the cycle after the last term of the last pair is added.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      req_credit <= 1'b0;
      lane_idle <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      req_credit <= head_take;
      lane_idle <= ~request_valid & buffer_empty & lookup_empty & ~arithmetic_busy_next;
      sum_valid <= read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      sum_data <= beat;
    end
  end

endmodule
