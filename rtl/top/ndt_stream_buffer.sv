// Two-entry input buffer of a 256-bit stream port whose ready comes from a register.
module ndt_stream_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         allow,          // ready may be 1 in the next cycle
  output logic         in_ready,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic [255:0] head_data,
  input  logic         head_take,
  output logic         occupied
);

  logic         gated_clk;
  logic         gate_enable;
  logic         resetting;
  logic         incoming;
  logic         load_from_port;
  logic         load_from_skid;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_first;
  logic         skid_last;
  logic [255:0] skid_data;

  // CLOCK GATE
  // The gate is forced open by a registered copy of the reset level, so that the asynchronous
  // assertion never reaches the latch of the gate inside its setup window.
  assign gate_enable = in_ready | head_valid | skid_valid;

  always_ff @(posedge clk) begin
    resetting <= !rst_n;
  end

  ndt_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .force_open (resetting),
    .test_mode  (test_mode),
    .gated_clk  (gated_clk)
  );

  // ENTRY CONTROL
  assign incoming       = in_valid & in_ready;
  assign load_from_skid = skid_valid & head_take;
  assign load_from_port = !skid_valid & (!head_valid | head_take);

  always_comb begin
    skid_valid_next = skid_valid;
    if (load_from_skid) begin
      skid_valid_next = 1'b0;
    end else if (!skid_valid & head_valid & !head_take) begin
      skid_valid_next = incoming;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (load_from_skid) begin
        head_valid <= 1'b1;
      end else if (load_from_port) begin
        head_valid <= incoming;
      end
    end
  end

  // ENTRY DATA
  // The head and the skid entry capture the port whenever they are free, so only the valid flags see in_valid.
  always_ff @(posedge gated_clk) begin
    if (load_from_skid) begin
      head_first <= skid_first;
      head_last  <= skid_last;
      head_data  <= skid_data;
    end else if (load_from_port) begin
      head_first <= in_first;
      head_last  <= in_last;
      head_data  <= in_data;
    end
    if (!skid_valid) begin
      skid_first <= in_first;
      skid_last  <= in_last;
      skid_data  <= in_data;
    end
  end

  // READY
  // Cleared asynchronously, so that ready is 0 from the assertion of the reset and no beat is taken
  // at the first edge of the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & !skid_valid_next;
    end
  end

  assign occupied = head_valid | skid_valid;

endmodule
