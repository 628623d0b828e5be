// Scan shift testbench: a pattern through every chain of a level's netlist, checked at scan_out.
`timescale 1ns / 1ps

module ndt_scan_shift_tb;

  parameter        LEVEL = "ndt_lane";
  parameter int    CHAINS = 4;
  parameter int    CYCLES = 4096;                 // shift cycles, both passes
  localparam real  PERIOD_NS = 10.0;
  localparam int   FAILURE_LIMIT = 4;             // reported a chain

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT IN SHIFT MODE
  // Functional inputs are left open, so the shift must not depend on them.
  if (LEVEL == "ndt_engine") begin : top
    ndt_engine dut (
      .core_clk     (clock),
      .fabric_clk   (clock),
      .core_rst_n   (reset_n),
      .fabric_rst_n (reset_n),
      .test_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else if (LEVEL == "ndt_frontend") begin : frontend
    ndt_frontend dut (
      .core_clk  (clock),
      .rst_n     (reset_n),
      .test_mode (1'b1),
      .scan_en   (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : lane
    ndt_lane dut (
      .core_clk  (clock),
      .rst_n     (reset_n),
      .test_mode (1'b1),
      .scan_en   (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // CHAIN TABLE
  // One line a chain from the netlist trace: flop count and inversion parity.
  int lengths [CHAINS];
  int parities [CHAINS];
  bit pattern [CHAINS][CYCLES];

  initial begin : table_read
    string path;
    int    file;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan-shift %s: no +chains table", LEVEL);
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan-shift %s: cannot open %s", LEVEL, path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", lengths[chain], parities[chain]) != 2) begin
        $display("FAIL scan-shift %s: chain table ends before chain %0d", LEVEL, chain);
        $finish;
      end
    end
    $fclose(file);
  end

  // CLOCK
  always #(PERIOD_NS / 2.0) clock = ~clock;

  // SHIFT
  // Bit k enters before rising edge k and is sampled at scan_out after
  // rising edge k + length - 1. The reset is held through the first pass
  // and released for the second. The input changes in one cycle of 32 on
  // average. Every flop inverts, so a chain holds still between transitions
  // and the gate-level simulation runs several times faster than with a
  // random pattern.
  int mismatches [CHAINS];
  int checked [CHAINS];
  int seed = 7;

  initial begin : shift
    int failed;
    int flops;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] + 64 > CYCLES / 2) begin
        $display("FAIL scan-shift %s: chain %0d has length %0d for %0d cycles", LEVEL, chain, lengths[chain], CYCLES);
        $finish;
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = (cycle > 0 ? pattern[chain][cycle - 1] : 1'b0) ^ ($urandom % 32 == 0);
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle == CYCLES / 2) reset_n = 1'b1;
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - lengths[chain] + 1;
        if (entered >= 0) begin
          expected = pattern[chain][entered] ^ parities[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= FAILURE_LIMIT) begin
              $display("scan-shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += lengths[chain];
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, lengths[chain],
               parities[chain][0] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed == 0) begin
      $display("PASS scan-shift %s: %0d chains, %0d flops, %0d shift cycles", LEVEL, CHAINS, flops, CYCLES);
    end else begin
      $display("FAIL scan-shift %s: %0d of %0d chains lost the pattern", LEVEL, failed, CHAINS);
    end
    $finish;
  end

endmodule
