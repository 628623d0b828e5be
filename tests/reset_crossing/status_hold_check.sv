// Bench wrapper that fails when the core's status message moves while the fabric can still take it.
module status_hold_check;

  localparam int FIELDS = 8;
  localparam int REPORT_LIMIT = 10;

  ndt_engine_tb tb ();

  // OBSERVED SIGNALS
  logic [15:0] value [FIELDS];
  logic [15:0] last_value [FIELDS];
  logic        request;
  logic        stage1;
  logic        stage2;
  logic        acknowledge;
  logic        receiver_reset_n;
  logic        take;
  logic        core_resetting;

  always_comb begin
    value[0] = 16'(tb.dut.u_core_crossing.message_done);
    value[1] = 16'(tb.dut.u_core_crossing.message_done_sequence);
    value[2] = 16'(tb.dut.u_core_crossing.message_scan_present);
    value[3] = 16'(tb.dut.u_core_crossing.message_map_present);
    value[4] = 16'(tb.dut.u_core_crossing.message_scan_count);
    value[5] = 16'(tb.dut.u_core_crossing.message_scan_drops);
    value[6] = 16'(tb.dut.u_core_crossing.message_map_drops);
    value[7] = 16'(tb.dut.u_core_crossing.message_latency);
    request          = tb.dut.u_core_crossing.message_request;
    stage1           = tb.dut.u_host_interface.u_message_receiver.u_request_sync.stage1;
    stage2           = tb.dut.u_host_interface.u_message_receiver.u_request_sync.stage2;
    acknowledge      = tb.dut.u_host_interface.u_message_receiver.acknowledge;
    receiver_reset_n = tb.dut.u_host_interface.u_message_receiver.rst_n;
    take             = tb.dut.u_host_interface.u_message_receiver.take
                     | tb.dut.u_host_interface.u_message_receiver.take_stale;
    core_resetting   = tb.dut.u_core_crossing.core_resetting;
  end

  function automatic string field_name(input int index);
    case (index)
      0: return "message_done";
      1: return "message_done_sequence";
      2: return "message_scan_present";
      3: return "message_map_present";
      4: return "message_scan_count";
      5: return "message_scan_drops";
      6: return "message_map_drops";
      default: return "message_latency";
    endcase
  endfunction

  // ARMING
  // The handshake state is undefined until both domains have been reset once, so checking starts when
  // both reset pins have been low and both internal reset levels are high again. The pins are read
  // because the synchronizers start from random values and can show a reset that never happened.
  bit core_reset_low = 1'b0;
  bit fabric_reset_low = 1'b0;
  bit armed = 1'b0;

  always @(negedge tb.core_rst_n) begin
    core_reset_low = 1'b1;
  end

  always @(negedge tb.fabric_rst_n) begin
    fabric_reset_low = 1'b1;
  end

  // COUNTS
  longint core_edges = 0;
  longint open_edges = 0;
  longint open_reset_edges = 0;
  longint field_changes = 0;
  longint reset_changes = 0;
  longint takes = 0;
  longint hold_violations = 0;
  longint take_violations = 0;
  longint violations = 0;

  task automatic violation(input string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("STATUS HOLD FAIL %s: %s", tb.test_name, message);
    end
  endtask

  // HOLD AT CORE EDGES
  // Every sample is taken before the edge's own updates, so a difference from the previous sample is the
  // previous edge's change, judged by the window that was open before that edge. A change while the
  // receiver is in reset is left to the take check below.
  bit    sampled = 1'b0;
  bit    last_open;
  bit    last_request;
  bit    last_stage1;
  bit    last_stage2;
  bit    last_acknowledge;
  bit    last_receiver_reset_n;
  real   last_time;

  always @(posedge tb.core_clk) begin
    bit open;
    open = !((request === 1'b0) && (stage1 === 1'b0) && (stage2 === 1'b0));
    if (sampled) begin
      core_edges++;
      for (int i = 0; i < FIELDS; i++) begin
        if (value[i] !== last_value[i]) begin
          field_changes++;
          reset_changes += last_open && (last_receiver_reset_n === 1'b0);
          if (last_open && (last_receiver_reset_n !== 1'b0)) begin
            hold_violations++;
            violation($sformatf("%s changed 0x%0h -> 0x%0h at the core edge at %0.3f ns with message_request %b, stage1 %b, stage2 %b, acknowledge %b, receiver rst_n %b",
                                field_name(i), last_value[i], value[i], last_time, last_request, last_stage1, last_stage2,
                                last_acknowledge, last_receiver_reset_n));
          end
        end
      end
    end
    if (!armed && core_reset_low && fabric_reset_low && (tb.dut.core_reset_n === 1'b1) && (tb.dut.fabric_reset_n === 1'b1)) begin
      armed = 1'b1;
    end
    sampled = armed;
    if (armed) begin
      open_edges += open;
      open_reset_edges += open && (core_resetting !== 1'b0);
    end
    for (int i = 0; i < FIELDS; i++) begin
      last_value[i] = value[i];
    end
    last_open             = open;
    last_request          = request;
    last_stage1           = stage1;
    last_stage2           = stage2;
    last_acknowledge      = acknowledge;
    last_receiver_reset_n = receiver_reset_n;
    last_time             = $realtime;
  end

  // LATEST CHANGE
  // The fields are core registers, so they change only at core edges, after every fabric sample of a
  // coinciding edge.
  logic [16*FIELDS-1:0] fields;
  logic [16*FIELDS-1:0] previous_fields;
  real   change_time = -1.0;
  int    change_field = 0;
  logic [15:0] change_from;
  logic [15:0] change_to;
  real   take_time = -1.0;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      fields[16*i +: 16] = value[i];
    end
  end

  always @(fields) begin
    if (armed) begin
      for (int i = FIELDS - 1; i >= 0; i--) begin
        if (fields[16*i +: 16] !== previous_fields[16*i +: 16]) begin
          change_field = i;
          change_from = previous_fields[16*i +: 16];
          change_to = fields[16*i +: 16];
        end
      end
      change_time = $realtime;
      if (change_time == take_time) begin
        take_violations++;
        violation($sformatf("%s changed 0x%0h -> 0x%0h at the core edge at %0.3f ns, a fabric edge at which the receiver takes",
                            field_name(change_field), change_from, change_to, change_time));
      end
    end
    previous_fields = fields;
  end

  // TAKES AT FABRIC EDGES
  // A take copies the fields, so none may have changed since the previous fabric edge. An edge at which
  // the receiver is in reset takes nothing, because its acknowledge and every copy are cleared there.
  real   fabric_edge_time = -1.0;

  always @(posedge tb.fabric_clk) begin
    if (armed && (take === 1'b1) && (receiver_reset_n === 1'b1)) begin
      takes++;
      take_time = $realtime;
      if (change_time > fabric_edge_time) begin
        take_violations++;
        violation($sformatf("%s changed 0x%0h -> 0x%0h at the core edge at %0.3f ns, %0.3f ns before the take at the fabric edge at %0.3f ns",
                            field_name(change_field), change_from, change_to, change_time, $realtime - change_time,
                            $realtime));
      end
    end
    fabric_edge_time = $realtime;
  end

  final begin
    $display("STATUS HOLD SUMMARY armed %0d core_edges %0d open_edges %0d open_reset_edges %0d changes %0d reset_changes %0d takes %0d hold_violations %0d take_violations %0d violations %0d",
             armed, core_edges, open_edges, open_reset_edges, field_changes, reset_changes, takes, hold_violations,
             take_violations, violations);
  end

endmodule
