// Scan packet tracking, SCAN_LOAD arming and scan buffer write addressing.
module ndt_scan_load (
  input  logic        clk,
  input  logic        rst_n,
  // port view
  input  logic        vox_valid,
  input  logic        vox_first,
  input  logic        vox_last,
  input  logic        vox_ready,
  output logic        allow,
  // buffer head
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  output logic        head_take,
  input  logic        buffer_occupied,
  // control
  input  logic        arm_take,
  input  logic        fabric_resetting,
  input  logic        engaged_next,
  // scan buffer write
  output logic        write_enable,
  output logic [9:0]  write_address,
  // status
  output logic        armed,
  output logic        load_busy,
  output logic        report_event,
  output logic        scan_present,
  output logic [10:0] scan_count,
  output logic [15:0] drop_count
);

  logic        incoming;
  logic        port_open;
  logic        port_open_next;
  logic        armed_next;
  logic        packet_open;
  logic        packet_overflow;
  logic        overflow_at_last;
  logic [10:0] next_index;
  logic [10:0] index;
  logic        in_packet;
  logic        fits;
  logic        store;

  // PORT SIDE
  assign incoming = vox_valid & vox_ready;

  always_comb begin
    port_open_next = port_open;
    if (incoming & vox_last) begin
      port_open_next = 1'b0;
    end else if (incoming & vox_first) begin
      port_open_next = 1'b1;
    end
  end

  always_comb begin
    armed_next = armed;
    if (incoming & vox_last) begin
      armed_next = 1'b0;
    end
    if (arm_take) begin
      armed_next = 1'b1;
    end
    // A fabric reset withdraws an arm that no packet has used yet.
    if (fabric_resetting & !port_open_next) begin
      armed_next = 1'b0;
    end
  end

  // Once START is accepted only an open packet may go on.
  assign allow = armed_next & (!engaged_next | port_open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      armed     <= 1'b0;
    end else begin
      port_open <= port_open_next;
      armed     <= armed_next;
    end
  end

  assign load_busy = port_open | buffer_occupied;

  // HEAD BEAT
  // A beat with first starts a packet at record 0. A beat outside a packet or past record 1,023 is dropped.
  assign head_take        = head_valid;
  assign in_packet        = head_first | packet_open;
  assign index            = head_first ? 11'd0 : next_index;
  assign fits             = !index[10];
  assign store            = head_valid & in_packet & fits;
  assign overflow_at_last = (packet_overflow & !head_first) | !fits;

  assign write_enable  = store;
  assign write_address = index[9:0];
  assign report_event  = head_valid & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open     <= 1'b0;
      packet_overflow <= 1'b0;
      next_index      <= 11'd0;
      scan_present    <= 1'b0;
      scan_count      <= 11'd0;
    end else if (head_valid & in_packet) begin
      packet_open     <= !head_last;
      packet_overflow <= overflow_at_last;
      if (store) begin
        next_index <= index + 11'd1;
      end
      if (head_last) begin
        scan_present <= !overflow_at_last;
        scan_count   <= overflow_at_last ? 11'd0 : index + 11'd1;
      end else if (head_first) begin
        scan_present <= 1'b0;
        scan_count   <= 11'd0;
      end
    end
  end

  // DROPPED BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (head_valid & !store & (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
