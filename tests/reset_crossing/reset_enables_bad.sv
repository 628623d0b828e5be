// Registers that read the reset levels, with the faults that the reset enable check must name.
module reset_enables_bad (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  input  logic       write,
  input  logic [7:0] data,
  output logic [7:0] pose,
  output logic       owed,
  output logic       resetting,
  output logic [7:0] gated_word,
  output logic [7:0] gated_copy,
  output logic [7:0] held,
  output logic [7:0] counted
);

  logic core_reset_n;
  logic fabric_reset_n;
  logic gated_clk;
  logic gated_copy_clk;

  // RESETS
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

  // ENABLE FROM THE LEVEL
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset_n & write) begin
      pose <= data;
    end
  end

  // DATA FROM THE LEVEL
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      owed <= write;
    end else if (data[0]) begin
      owed <= 1'b0;
    end
  end

  // REGISTERED COPY
  always_ff @(posedge core_clk) begin
    resetting <= !core_reset_n;
  end

  // GATE FORCED OPEN BY THE LEVEL
  ndt_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (write),
    .force_open (!core_reset_n),
    .test_mode  (test_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_word <= data;
  end

  // GATE FORCED OPEN BY THE COPY
  ndt_clock_gate u_gate_copy (
    .clk        (core_clk),
    .enable     (write),
    .force_open (resetting),
    .test_mode  (test_mode),
    .gated_clk  (gated_copy_clk)
  );

  always_ff @(posedge gated_copy_clk) begin
    gated_copy <= data;
  end

  // PLAIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (write) begin
      held <= data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      counted <= 8'd0;
    end else if (!fabric_reset_n) begin
      counted <= counted + 8'd1;
    end
  end

endmodule
