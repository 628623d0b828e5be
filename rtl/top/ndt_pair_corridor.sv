// Corridor register of the pair bus, with the credit split between the front end and the top's own requests.
module ndt_pair_corridor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         owner_frontend,     // the front end drives the bus in this cycle
  // front end side
  input  logic [3:0]   frontend_valid,
  input  logic [639:0] frontend_data,
  output logic [3:0]   frontend_credit,
  // the top's own requests, to all four lanes
  input  logic         config_send,
  input  logic [3:0]   voxel_shift,
  input  logic [31:0]  hash_seed,
  input  logic [17:0]  exp_scale,
  input  logic         refill_send,
  input  logic [1:0]   refill_kind,
  input  logic [8:0]   refill_number,
  input  logic [255:0] refill_data,
  output logic         lane_room,          // every lane can take one more request of the top
  output logic         top_drained,        // no request of the top is in the corridor or in a lane buffer
  output logic         frontend_drained,   // every credit of the front end is back
  // lane side
  output logic [3:0]   lane_valid,
  output logic [639:0] lane_data,
  input  logic [3:0]   lane_credit,
  input  logic [3:0]   lane_idle,
  output logic [3:0]   lane_idle_q
);

  logic         top_send;
  logic [639:0] top_data;
  logic         corridor_from_frontend;
  logic [3:0]   credit_q;
  logic [3:0]   top_claim;
  logic [3:0]   top_full;
  logic [3:0]   top_empty;
  logic [3:0]   frontend_empty;

  // TOP REQUEST
  assign top_send = config_send | refill_send;

  always_comb begin
    top_data = 640'd0;
    if (config_send) begin
      top_data[3:0]   = voxel_shift;
      top_data[35:4]  = hash_seed;
      top_data[53:36] = exp_scale;
      top_data[634:633] = 2'd3;
    end else begin
      top_data[255:0]   = refill_data;
      top_data[264:256] = refill_number;
      top_data[634:633] = refill_kind;
    end
  end

  // CORRIDOR REGISTER
  always_ff @(posedge clk) begin
    lane_data <= owner_frontend ? frontend_data : top_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid             <= 4'd0;
      corridor_from_frontend <= 1'b0;
      credit_q               <= 4'd0;
      lane_idle_q            <= 4'd0;
    end else begin
      lane_valid             <= owner_frontend ? frontend_valid : {4{top_send}};
      corridor_from_frontend <= owner_frontend;
      credit_q               <= lane_credit;
      lane_idle_q            <= lane_idle;
    end
  end

  // CREDIT SPLIT
  // Only one side has requests in a lane at a time, so a credit belongs to the top while the top has any outstanding.
  // The counts are declared in the lane's block rather than as arrays, which synthesis maps to registers
  // under names that change with unrelated parts of the design.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] top_outstanding;
    logic [1:0] frontend_outstanding;

    assign top_claim[lane]      = top_outstanding != 2'd0;
    assign top_full[lane]       = top_outstanding == 2'd2;
    assign top_empty[lane]      = !top_claim[lane];
    assign frontend_empty[lane] = frontend_outstanding == 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_outstanding       <= 2'd0;
        frontend_outstanding  <= 2'd0;
        frontend_credit[lane] <= 1'b0;
      end else begin
        top_outstanding       <= top_outstanding + {1'b0, top_send & !owner_frontend} - {1'b0, credit_q[lane] & top_claim[lane]};
        frontend_outstanding  <= frontend_outstanding + {1'b0, lane_valid[lane] & corridor_from_frontend} - {1'b0, credit_q[lane] & !top_claim[lane]};
        frontend_credit[lane] <= credit_q[lane] & !top_claim[lane];
      end
    end
  end

  assign lane_room        = !(|top_full);
  assign top_drained      = (&top_empty) & !(|lane_valid & !corridor_from_frontend);
  assign frontend_drained = (&frontend_empty) & !(|lane_valid & corridor_from_frontend);

endmodule
