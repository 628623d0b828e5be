// Clock gate wrapper around the kit's integrated clock-gating cell.
module ndt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,  // domain reset active, so gated registers see their reset
  input  logic test_mode,
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
