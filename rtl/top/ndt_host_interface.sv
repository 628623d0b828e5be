// AHB-Lite register slave of the engine and the fabric side of the crossings to the core.
module ndt_host_interface (
  input  logic        clk,
  input  logic        rst_n,
  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  // to the core domain
  output logic        start_request,
  output logic        arm_request,
  output logic        message_acknowledge,
  output logic        fabric_resetting,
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
  // from the core domain
  input  logic        start_acknowledge,
  input  logic        arm_acknowledge,
  input  logic        message_request,
  input  logic        core_resetting,
  input  logic        core_busy,
  input  logic        core_armed,
  input  logic        message_done,
  input  logic [7:0]  message_done_sequence,
  input  logic        message_scan_present,
  input  logic        message_map_present,
  input  logic [10:0] message_scan_count,
  input  logic [15:0] message_scan_drops,
  input  logic [15:0] message_map_drops,
  input  logic [15:0] message_latency
);

  localparam logic [1:0] RESPONSE_IDLE         = 2'd0;
  localparam logic [1:0] RESPONSE_DECODE       = 2'd1;
  localparam logic [1:0] RESPONSE_ERROR_FIRST  = 2'd2;
  localparam logic [1:0] RESPONSE_ERROR_SECOND = 2'd3;

  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h002;
  localparam logic [9:0] WORD_SCAN_COUNT  = 10'h003;
  localparam logic [9:0] WORD_DROP_COUNT  = 10'h004;
  localparam logic [9:0] WORD_LATENCY     = 10'h005;
  localparam logic [9:0] WORD_T_X         = 10'h008;
  localparam logic [9:0] WORD_RADIUS      = 10'h011;
  localparam logic [9:0] WORD_VOXEL_SHIFT = 10'h012;
  localparam logic [9:0] WORD_HASH_SEED   = 10'h013;
  localparam logic [9:0] WORD_EXP_SCALE   = 10'h014;

  logic        transfer_open;
  logic        transfer_open_next;
  logic        error_owed;
  logic        error_due;
  logic        committed;            // the transfer in the data phase has taken effect
  logic        accept;
  logic [1:0]  response;
  logic [9:0]  word_address;
  logic        word_aligned;
  logic        word_size;
  logic        write_q;
  logic        select_pose;
  logic        select_constant;
  logic        mapped;
  logic        start_write;
  logic        arm_write;
  logic        start_refused;
  logic        decode_error;
  logic        commit;
  logic        write_commit;
  logic [31:0] read_value;
  logic [17:0] pose_word [10];
  logic        core_reset_seen;
  logic        core_reset_delayed;
  logic        fabric_resetting_delayed;
  logic        requests_refused;
  logic        core_busy_sync;
  logic        core_busy_delayed;
  logic        core_armed_sync;
  logic        start_active;
  logic        arm_active;
  logic        message_take;
  logic        message_take_stale;
  logic        message_arrival;
  logic        running;
  logic        finishing;
  logic        busy;
  logic        scan_load;
  logic        abort_condition;
  logic        done;
  logic        aborted;
  logic [7:0]  done_sequence;
  logic        irq_enable_done;
  logic        irq_enable_aborted;
  logic        scan_present;
  logic        map_present;
  logic [10:0] scan_count;
  logic [15:0] scan_drops;
  logic [15:0] map_drops;
  logic [15:0] latency;

  // ADDRESS PHASE
  assign accept             = hsel & hready & htrans[1];
  assign transfer_open_next = hready ? (hsel & htrans[1]) : transfer_open;

  always_ff @(posedge clk) begin
    transfer_open <= transfer_open_next;
    if (hready) begin
      word_address <= haddr[11:2];
      word_aligned <= haddr[1:0] == 2'd0;
      word_size    <= hsize == 3'd2;
      write_q      <= hwrite;
    end
  end

  // A transfer accepted during the reset, or refused as the reset came, is answered with ERROR once the
  // reset ends, so this flag follows the bus through the reset instead of being cleared by it. It reads
  // the registered reset level, because the asynchronous assertion must not decide an enable. A transfer
  // that took effect at the reset's first edge is answered OKAY instead.
  always_ff @(posedge clk) begin
    committed <= commit | (committed & !hready);
  end

  assign error_due = fabric_resetting ? (transfer_open & !committed) : error_owed;

  always_ff @(posedge clk) begin
    if (fabric_resetting) begin
      error_owed <= transfer_open & !committed;
    end else if (response == RESPONSE_ERROR_SECOND) begin
      error_owed <= 1'b0;
    end
  end

  // DECODE
  assign select_pose     = (word_address >= WORD_T_X) & (word_address <= WORD_RADIUS);
  assign select_constant = (word_address >= WORD_T_X) & (word_address <= WORD_EXP_SCALE);
  assign mapped          = (word_address <= WORD_LATENCY) | select_constant;
  assign start_write     = write_q & (word_address == WORD_CTRL) & hwdata[0];
  assign arm_write       = write_q & (word_address == WORD_CTRL) & hwdata[16];
  assign start_refused   = busy | requests_refused | start_active;

  assign decode_error = !word_size
                      | !word_aligned
                      | !mapped
                      | (write_q & select_constant & busy)
                      | (write_q & (word_address == WORD_VOXEL_SHIFT) & (hwdata[3:0] < 4'd5))
                      | (start_write & start_refused)
                      | (arm_write & requests_refused);

  // A transfer commits at the reset's first edge as well, so that the edge writes every bit or none
  assign commit       = !fabric_resetting & (response == RESPONSE_DECODE) & !decode_error;
  assign write_commit = commit & write_q;

  // RESPONSE
  // hreadyout is low whenever no response is being given, because the inputs are registered before
  // decode. An IDLE transfer still sees hreadyout high, since accept covers only active transfers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response  <= RESPONSE_IDLE;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      case (response)
        RESPONSE_DECODE: begin
          if (decode_error) begin
            response  <= RESPONSE_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            response  <= RESPONSE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
        RESPONSE_ERROR_FIRST: begin
          response  <= RESPONSE_ERROR_SECOND;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
        default: begin
          if (error_due & (response == RESPONSE_IDLE)) begin
            response  <= RESPONSE_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (accept) begin
            response  <= RESPONSE_DECODE;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            response  <= RESPONSE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (select_pose) begin
      read_value[17:0] = pose_word[word_address[3:0] - 4'd8];
    end
    case (word_address)
      WORD_STATUS: begin
        read_value[0]    = busy;
        read_value[1]    = done;
        read_value[2]    = aborted;
        read_value[3]    = scan_present;
        read_value[4]    = map_present;
        read_value[5]    = scan_load;
        read_value[6]    = core_reset_seen;
        read_value[15:8] = done_sequence;
      end
      WORD_IRQ_ENABLE: begin
        read_value[1] = irq_enable_done;
        read_value[2] = irq_enable_aborted;
      end
      WORD_SCAN_COUNT: begin
        read_value[10:0] = scan_count;
      end
      WORD_DROP_COUNT: begin
        read_value[15:0]  = scan_drops;
        read_value[31:16] = map_drops;
      end
      WORD_LATENCY: begin
        read_value[15:0] = latency;
      end
      WORD_VOXEL_SHIFT: begin
        read_value[3:0] = voxel_shift;
      end
      WORD_HASH_SEED: begin
        read_value = hash_seed;
      end
      WORD_EXP_SCALE: begin
        read_value[17:0] = exp_scale;
      end
      default: begin
      end
    endcase
  end

  // No reset, so that a read taken at the reset's first edge returns its data once the reset ends
  always_ff @(posedge clk) begin
    if (commit & !write_q) begin
      hrdata <= read_value;
    end
  end

  // POSE AND CONSTANTS
  // No reset, so a fabric reset during the START crossing leaves the values that the core copies intact.
  always_ff @(posedge clk) begin
    if (write_commit & select_pose) begin
      pose_word[word_address[3:0] - 4'd8] <= hwdata[17:0];
    end
    if (write_commit & (word_address == WORD_VOXEL_SHIFT)) begin
      voxel_shift <= hwdata[3:0];
    end
    if (write_commit & (word_address == WORD_HASH_SEED)) begin
      hash_seed <= hwdata;
    end
    if (write_commit & (word_address == WORD_EXP_SCALE)) begin
      exp_scale <= hwdata[17:0];
    end
    if (write_commit & start_write) begin
      sequence_number <= hwdata[15:8];
    end
  end

  assign translation_x = pose_word[0];
  assign translation_y = pose_word[1];
  assign translation_z = pose_word[2];
  assign cos_roll      = pose_word[3];
  assign sin_roll      = pose_word[4];
  assign cos_pitch     = pose_word[5];
  assign sin_pitch     = pose_word[6];
  assign cos_yaw       = pose_word[7];
  assign sin_yaw       = pose_word[8];
  assign radius        = pose_word[9];

  // CROSSINGS
  ndt_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({core_resetting, core_busy, core_armed}),
    .sync_out ({core_reset_seen, core_busy_sync, core_armed_sync})
  );

  // START and SCAN_LOAD are refused for a cycle after CORE_RESET falls and after the fabric reset ends.
  // By then the acknowledge of a request withdrawn by either reset is seen, and the senders keep the next
  // request back until it has fallen.
  always_ff @(posedge clk) begin
    core_reset_delayed       <= core_reset_seen;
    fabric_resetting_delayed <= fabric_resetting;
  end

  assign requests_refused = core_reset_seen | core_reset_delayed | fabric_resetting_delayed;

  // The senders leave the reset's first edge to a write that takes effect there
  ndt_request_sender u_start_sender (
    .clk         (clk),
    .rst_n       (!fabric_resetting),
    .post        (write_commit & start_write),
    .withdraw    (core_reset_seen),
    .acknowledge (start_acknowledge),
    .request     (start_request),
    .active      (start_active)
  );

  ndt_request_sender u_arm_sender (
    .clk         (clk),
    .rst_n       (!fabric_resetting),
    .post        (write_commit & arm_write & !scan_load),
    .withdraw    (core_reset_seen),
    .acknowledge (arm_acknowledge),
    .request     (arm_request),
    .active      (arm_active)
  );

  ndt_request_receiver u_message_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (message_request),
    .accept_ready (1'b1),
    .acknowledge  (message_acknowledge),
    .take         (message_take),
    .take_stale   (message_take_stale)
  );

  always_ff @(posedge clk) begin
    fabric_resetting <= !rst_n;
  end

  // ITERATION STATUS
  // finishing covers the few cycles in which DONE is set but the core's busy level has not yet fallen.
  // ABORTED also looks one cycle back at that level, which can fall a cycle before the reset level rises.
  assign message_arrival = (message_take | message_take_stale) & !core_reset_seen;
  assign busy            = running | (core_busy_sync & !finishing);
  assign scan_load       = arm_active | core_armed_sync;
  assign abort_condition = core_reset_seen & (running | ((core_busy_sync | core_busy_delayed) & !finishing));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy_delayed <= 1'b0;
      running           <= 1'b0;
      finishing         <= 1'b0;
      done              <= 1'b0;
      aborted           <= 1'b0;
      done_sequence     <= 8'd0;
    end else begin
      core_busy_delayed <= core_busy_sync;

      if (write_commit & start_write) begin
        running <= 1'b1;
      end else if ((message_take & message_done) | abort_condition) begin
        running <= 1'b0;
      end

      if (write_commit & start_write) begin
        finishing <= 1'b0;
      end else if (message_arrival & message_done) begin
        finishing <= 1'b1;
      end else if (!core_busy_sync) begin
        finishing <= 1'b0;
      end

      if (message_take & message_done & !core_reset_seen) begin
        done          <= 1'b1;
        done_sequence <= message_done_sequence;
      end else if (write_commit & (word_address == WORD_STATUS) & hwdata[1]) begin
        done <= 1'b0;
      end

      if (abort_condition) begin
        aborted <= 1'b1;
      end else if (write_commit & (word_address == WORD_STATUS) & hwdata[2]) begin
        aborted <= 1'b0;
      end
    end
  end

  // CORE STATUS COPY
  always_ff @(posedge clk) begin
    if (!rst_n | core_reset_seen) begin
      scan_present <= 1'b0;
      map_present  <= 1'b0;
      scan_count   <= 11'd0;
      scan_drops   <= 16'd0;
      map_drops    <= 16'd0;
      latency      <= 16'd0;
    end else if (message_arrival) begin
      scan_present <= message_scan_present;
      map_present  <= message_map_present;
      scan_count   <= message_scan_count;
      scan_drops   <= message_scan_drops;
      map_drops    <= message_map_drops;
      latency      <= message_latency;
    end
  end

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_done    <= 1'b0;
      irq_enable_aborted <= 1'b0;
      irq                <= 1'b0;
    end else begin
      if (write_commit & (word_address == WORD_IRQ_ENABLE)) begin
        irq_enable_done    <= hwdata[1];
        irq_enable_aborted <= hwdata[2];
      end
      irq <= (done & irq_enable_done) | (aborted & irq_enable_aborted);
    end
  end

endmodule
