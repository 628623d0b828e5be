// Iteration sequence from an accepted START to the reported DONE, with the latency counter.
module ndt_iteration_control (
  input  logic        clk,
  input  logic        rst_n,
  // start
  input  logic        start_take,
  output logic        start_ready,
  // streams
  input  logic        load_busy,
  input  logic        refill_busy,
  input  logic        scan_present,
  input  logic        map_present,
  output logic        engaged_next,
  // pair bus
  input  logic        top_drained,
  input  logic        frontend_drained,
  input  logic        lane_room,
  input  logic [3:0]  lane_idle_q,
  output logic        owner_frontend,
  output logic        config_send,
  // partitions
  input  logic        fe_done,
  input  logic        read_issued,
  output logic        fe_start,
  output logic [3:0]  lane_start,
  // result
  output logic        result_begin,
  output logic        result_empty,
  input  logic        result_finished,
  // reporting
  input  logic        done_reported,
  output logic        done_waiting,
  output logic        busy,
  output logic [15:0] latency
);

  localparam logic [2:0] STATE_IDLE        = 3'd0;
  localparam logic [2:0] STATE_WAIT_STREAMS = 3'd1;
  localparam logic [2:0] STATE_CONFIG      = 3'd2;
  localparam logic [2:0] STATE_CONFIG_WAIT = 3'd3;
  localparam logic [2:0] STATE_RUN         = 3'd4;
  localparam logic [2:0] STATE_RESULT      = 3'd5;
  localparam logic [2:0] STATE_REPORT      = 3'd6;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        streams_quiet;
  logic        launch;
  logic        fe_done_q;
  logic        fe_done_seen_low;
  logic        finish_q;
  logic        latency_started;
  logic        latency_captured;
  logic [15:0] latency_count;
  logic [3:0]  lane_idle_previous;
  logic        lane_idle_rise;

  // SEQUENCE
  assign streams_quiet = !load_busy & !refill_busy & top_drained;
  assign launch        = (state == STATE_CONFIG_WAIT) & top_drained & (&lane_idle_q);
  assign config_send   = (state == STATE_CONFIG) & lane_room;

  always_comb begin
    state_next   = state;
    result_begin = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (start_take) begin
          state_next = STATE_WAIT_STREAMS;
        end
      end
      STATE_WAIT_STREAMS: begin
        if (streams_quiet) begin
          if (scan_present & map_present) begin
            state_next = STATE_CONFIG;
          end else begin
            state_next   = STATE_RESULT;
            result_begin = 1'b1;
          end
        end
      end
      STATE_CONFIG: begin
        if (config_send) begin
          state_next = STATE_CONFIG_WAIT;
        end
      end
      STATE_CONFIG_WAIT: begin
        if (launch) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (finish_q) begin
          state_next   = STATE_RESULT;
          result_begin = 1'b1;
        end
      end
      STATE_RESULT: begin
        if (result_finished) begin
          state_next = STATE_REPORT;
        end
      end
      STATE_REPORT: begin
        if (done_reported) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign start_ready    = state == STATE_IDLE;
  assign busy           = state != STATE_IDLE;
  assign done_waiting   = state == STATE_REPORT;
  assign owner_frontend = state == STATE_RUN;
  assign engaged_next   = (state_next != STATE_IDLE) & (state_next != STATE_REPORT);

  // A result begun straight from the stream wait is the empty one.
  assign result_empty = state == STATE_WAIT_STREAMS;

  // PARTITION CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_start   <= 1'b0;
      lane_start <= 4'd0;
      fe_done_q  <= 1'b1;
    end else begin
      fe_start   <= launch;
      lane_start <= {4{launch}};
      fe_done_q  <= fe_done;
    end
  end

  // END OF ITERATION
  // fe_done may still read 1 for a few cycles after fe_start, so it counts only once it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_done_seen_low <= 1'b0;
      finish_q         <= 1'b0;
    end else begin
      if (launch) begin
        fe_done_seen_low <= 1'b0;
      end else if ((state == STATE_RUN) & !fe_done_q) begin
        fe_done_seen_low <= 1'b1;
      end
      finish_q <= (state == STATE_RUN) & !finish_q & fe_done_seen_low & fe_done_q & frontend_drained & (&lane_idle_q);
    end
  end

  // LATENCY
  // Counts from the cycle after the first scan buffer read to the first rise of a registered lane_idle.
  assign lane_idle_rise = |(lane_idle_q & ~lane_idle_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle_previous <= 4'd0;
      latency_started    <= 1'b0;
      latency_captured   <= 1'b0;
      latency_count      <= 16'd0;
      latency            <= 16'd0;
    end else begin
      lane_idle_previous <= lane_idle_q;
      if (start_take) begin
        latency_started  <= 1'b0;
        latency_captured <= 1'b0;
      end else if ((state == STATE_RUN) & read_issued & !latency_started) begin
        latency_started <= 1'b1;
        latency_count   <= 16'd0;
      end else if (latency_started & (latency_count != 16'hffff)) begin
        latency_count <= latency_count + 16'd1;
      end
      if ((state == STATE_RUN) & latency_started & !latency_captured & lane_idle_rise) begin
        latency_captured <= 1'b1;
        latency          <= latency_count;
      end else if (result_begin & !latency_captured) begin
        latency <= 16'd0;
      end
    end
  end

endmodule
