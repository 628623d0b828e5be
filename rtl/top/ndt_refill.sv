// Map refill packet tracking and the map write requests sent to the lanes.
module ndt_refill (
  input  logic        clk,
  input  logic        rst_n,
  // port view
  input  logic        map_valid,
  input  logic        map_first,
  input  logic        map_last,
  input  logic        map_ready,
  output logic        allow,
  // buffer head
  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  output logic        head_take,
  input  logic        buffer_occupied,
  // control
  input  logic        engaged_next,
  input  logic        bus_free,
  input  logic        lane_room,
  // write request
  output logic        request_valid,
  output logic [1:0]  request_kind,
  output logic [8:0]  request_number,
  // status
  output logic        refill_busy,
  output logic        map_present,
  output logic [15:0] drop_count
);

  logic        incoming;
  logic        port_open;
  logic        port_open_next;
  logic        packet_open;
  logic [10:0] next_index;
  logic [10:0] index;
  logic        in_packet;
  logic        fits;
  logic        send;

  // PORT SIDE
  assign incoming = map_valid & map_ready;

  always_comb begin
    port_open_next = port_open;
    if (incoming & map_last) begin
      port_open_next = 1'b0;
    end else if (incoming & map_first) begin
      port_open_next = 1'b1;
    end
  end

  assign allow = !engaged_next | port_open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  assign refill_busy = port_open | buffer_occupied;

  // HEAD BEAT
  // Beats 0 to 511 are bucket words and 512 to 1,023 map records. Beats outside a packet or past 1,023 are dropped.
  assign in_packet = head_first | packet_open;
  assign index     = head_first ? 11'd0 : next_index;
  assign fits      = !index[10];
  assign send      = in_packet & fits;
  assign head_take = head_valid & (!send | (bus_free & lane_room));

  assign request_valid  = head_valid & send & bus_free & lane_room;
  assign request_kind   = index[9] ? 2'd2 : 2'd1;
  assign request_number = index[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      next_index  <= 11'd0;
      map_present <= 1'b0;
    end else if (head_take & in_packet) begin
      packet_open <= !head_last;
      if (send) begin
        next_index <= index + 11'd1;
      end
      if (head_last) begin
        map_present <= (index == 11'd1023);
      end else if (head_first) begin
        map_present <= 1'b0;
      end
    end
  end

  // DROPPED BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (head_valid & !send & (drop_count != 16'hffff)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
