// Four-state testbench: no control output of ndt_engine is unknown after minimum-length resets.
`timescale 1ns / 1ps

module ndt_four_state_tb;

  // RESET AND CHECK WINDOW
  localparam real CORE_RESET_MIN_NS = 5.0;
  localparam real FABRIC_RESET_MIN_NS = 2.5;
  localparam real ASSERT_NS = 0.2;                // both pins are unknown until then
  localparam real DRIVE_NS = 0.1;                 // inputs change this long after an edge
  localparam int  FAILURE_LIMIT = 12;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_SCAN_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h010;
  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_SCAN_LOAD = 32'h0001_0000;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam int          RESULT_BEATS = 29;

  // RUN SETTINGS
  real core_period_ns = 0.941;
  real fabric_period_ns = 2.5;
  real core_phase_ns = 0.13;
  real fabric_phase_ns = 1.37;
  real core_reset_ns = CORE_RESET_MIN_NS;
  real fabric_reset_ns = FABRIC_RESET_MIN_NS;
  int  settle_cycles = 0;                         // own-clock edges after a pin rises before its outputs are checked
  int  idle_cycles = 200;                         // core cycles after the traffic ends
  int  watchdog_cycles = 20000;
  int  seed = 1;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         vox_valid = 1'b0;
  logic         vox_first = 1'bx;
  logic         vox_last = 1'bx;
  logic [255:0] vox_data = 'x;
  logic         vox_ready;

  logic         map_valid = 1'b0;
  logic         map_first = 1'bx;
  logic         map_last = 1'bx;
  logic [255:0] map_data = 'x;
  logic         map_ready;

  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  // The engine is the only slave, so the bus returns its own hreadyout
  assign ahb_hready = ahb_hreadyout;

  ndt_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .vox_valid     (vox_valid),
    .vox_first     (vox_first),
    .vox_last      (vox_last),
    .vox_data      (vox_data),
    .vox_ready     (vox_ready),
    .map_valid     (map_valid),
    .map_first     (map_first),
    .map_last      (map_last),
    .map_data      (map_data),
    .map_ready     (map_ready),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq)
  );

  // SETTINGS
  initial begin
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns));
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase_ns));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // CLOCKS
  // Each clock has its first rising edge at its phase, so both run before
  // the reset pins fall and every pin pulse contains edges of its clock.
  initial begin : core_clock
    #(core_phase_ns) core_clk = 1'b1;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b0;
      #(core_period_ns / 2.0) core_clk = 1'b1;
    end
  end

  initial begin : fabric_clock
    #(fabric_phase_ns) fabric_clk = 1'b1;
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // RESET PINS
  // A length of zero leaves the pin high from the assertion time, which is
  // the self-test's reset released too early.
  initial begin : core_reset
    #(ASSERT_NS);
    core_rst_n = (core_reset_ns > 0.0) ? 1'b0 : 1'b1;
    #(core_reset_ns);
    core_rst_n = 1'b1;
  end

  initial begin : fabric_reset
    #(ASSERT_NS);
    fabric_rst_n = (fabric_reset_ns > 0.0) ? 1'b0 : 1'b1;
    #(fabric_reset_ns);
    fabric_rst_n = 1'b1;
  end

  // CHECK WINDOWS
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (settle_cycles) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    wait (fabric_rst_n === 1'b1);
    repeat (settle_cycles) @(posedge fabric_clk);
    fabric_checking = 1'b1;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("four-state: %s at %0.3f ns (core cycle %0d)", message, $realtime, core_cycle);
    end
  endfunction

  // CORE OUTPUTS
  int result_beats = 0;
  int result_packets = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(vox_ready)) fail($sformatf("vox_ready is %b", vox_ready));
      if ($isunknown(map_ready)) fail($sformatf("map_ready is %b", map_ready));
      if ($isunknown(res_valid)) fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(res_first)) fail($sformatf("res_first is %b", res_first));
      if ($isunknown(res_last)) fail($sformatf("res_last is %b", res_last));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data is %h with res_valid 1", res_data));
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_beats++;
      if (res_last === 1'b1) result_packets++;
    end
  end

  // FABRIC OUTPUTS
  bit read_phase = 1'b0;
  int reads_checked = 0;

  always @(posedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(ahb_irq)) fail($sformatf("ahb_irq is %b", ahb_irq));
      if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        reads_checked++;
        if ($isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata is %h at the end of a read", ahb_hrdata));
      end
    end
    if (ahb_hready === 1'b1) begin
      read_phase <= ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
    end
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error);
    int waits;
    @(posedge fabric_clk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 64);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? write_data : 32'hx;
    error = 1'b0;
    do begin
      @(posedge fabric_clk);
      waits++;
      if (ahb_hresp === 1'b1) error = 1'b1;
    end while (ahb_hready !== 1'b1 && waits < 64);
    read_data = ahb_hrdata;
    if (waits >= 64) fail($sformatf("AHB-Lite transfer to %h never completed", address));
    #(DRIVE_NS);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  // STREAM MASTERS
  task automatic vox_beat(input logic first, input logic last, input logic [255:0] data);
    @(posedge core_clk);
    #(DRIVE_NS);
    vox_valid = 1'b1;
    vox_first = first;
    vox_last = last;
    vox_data = data;
    do @(posedge core_clk); while (vox_ready !== 1'b1);
    #(DRIVE_NS);
    vox_valid = 1'b0;
    vox_first = 1'bx;
    vox_last = 1'bx;
    vox_data = 'x;
  endtask

  task automatic map_beat(input logic first, input logic last, input logic [255:0] data);
    @(posedge core_clk);
    #(DRIVE_NS);
    map_valid = 1'b1;
    map_first = first;
    map_last = last;
    map_data = data;
    do @(posedge core_clk); while (map_ready !== 1'b1);
    #(DRIVE_NS);
    map_valid = 1'b0;
    map_first = 1'bx;
    map_last = 1'bx;
    map_data = 'x;
  endtask

  // Result backpressure
  always @(posedge core_clk) begin
    #(DRIVE_NS);
    res_ready = ($urandom % 4) != 0;
  end

  // CASE FILES
  // The single_pair case gives one iteration that reaches the lane
  // arithmetic. The first 13 words of regs.hex are T_X to EXP_SCALE.
  localparam logic [11:0] ADDRESS_T_X = 12'h020;
  localparam int          POSE_REGISTERS = 13;

  string       case_path = "tests/cases/single_pair";
  logic [31:0] case_registers [16];
  logic [255:0] case_scan [1024];
  logic [255:0] case_map [1024];
  int          case_records;

  initial begin : case_read
    void'($value$plusargs("case=%s", case_path));
    $readmemh({case_path, "/regs.hex"}, case_registers);
    $readmemh({case_path, "/scan.hex"}, case_scan);
    $readmemh({case_path, "/map.hex"}, case_map);
  end

  // TRAFFIC
  // A refill packet of eight beats reaches the lanes but leaves the map
  // empty, so the first START returns the empty result. The case then
  // runs one iteration with pairs.
  logic [31:0] word;
  logic        error;

  task automatic finish_result(input int packets);
    wait (result_packets == packets);
    repeat (24) @(posedge fabric_clk);
    ahb_read(ADDRESS_STATUS, word);
    ahb_write(ADDRESS_STATUS, STATUS_DONE);
  endtask

  initial begin : traffic
    wait (core_checking && fabric_checking);
    repeat (8) @(posedge fabric_clk);

    // EMPTY ITERATION
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h6);
    ahb_read(ADDRESS_STATUS, word);
    ahb_transfer(1'b0, ADDRESS_STATUS, 3'd1, 32'h0, word, error);
    if (!error) fail("a halfword read got OKAY");

    map_beat(1'b0, 1'b0, 256'h1);
    for (int beat = 0; beat < 8; beat++) begin
      map_beat(beat == 0, beat == 7, 256'(beat));
    end

    ahb_write(ADDRESS_CTRL, CTRL_SCAN_LOAD);
    repeat (12) @(posedge core_clk);
    for (int beat = 0; beat < 4; beat++) begin
      vox_beat(beat == 0, beat == 3, {8{32'(beat + 1)}});
    end
    repeat (24) @(posedge fabric_clk);
    ahb_read(ADDRESS_SCAN_COUNT, word);
    ahb_read(ADDRESS_DROP_COUNT, word);

    ahb_write(ADDRESS_CTRL, CTRL_START | 32'h0000_5A00);
    finish_result(1);

    // ITERATION WITH PAIRS
    case_records = case_registers[POSE_REGISTERS];
    if ($isunknown(case_records) || case_records < 1 || case_records > 1024 || $isunknown(case_map[1023])) begin
      fail($sformatf("cannot read the case in %s", case_path));
    end else begin
      for (int index = 0; index < POSE_REGISTERS; index++) begin
        ahb_write(ADDRESS_T_X + 12'(4 * index), case_registers[index]);
      end
      ahb_write(ADDRESS_CTRL, CTRL_SCAN_LOAD);
      repeat (12) @(posedge core_clk);
      for (int beat = 0; beat < case_records; beat++) begin
        vox_beat(beat == 0, beat == case_records - 1, case_scan[beat]);
      end
      for (int beat = 0; beat < 1024; beat++) begin
        map_beat(beat == 0, beat == 1023, case_map[beat]);
      end
      repeat (24) @(posedge fabric_clk);
      ahb_write(ADDRESS_CTRL, CTRL_START | 32'h0000_A500);
      finish_result(2);
    end

    repeat (idle_cycles) @(posedge core_clk);

    if (result_beats != 2 * RESULT_BEATS) fail($sformatf("%0d result beats for two STARTs", result_beats));
    if (reads_checked == 0) fail("no read data phase was checked");
    if (failures == 0) begin
      $display("PASS four-state: %0d core and %0d fabric samples known from edge %0d after release, reset %0.2f ns core and %0.2f ns fabric, phases %0.2f and %0.2f ns",
               core_samples, fabric_samples, settle_cycles + 1, core_reset_ns, fabric_reset_ns, core_phase_ns, fabric_phase_ns);
    end else begin
      $display("FAIL four-state: %0d unknown samples or errors, reset %0.2f ns core and %0.2f ns fabric, phases %0.2f and %0.2f ns",
               failures, core_reset_ns, fabric_reset_ns, core_phase_ns, fabric_phase_ns);
    end
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    wait (core_cycle >= watchdog_cycles);
    $display("FAIL four-state: watchdog at core cycle %0d with %0d result beats, %0d failures", core_cycle, result_beats, failures);
    $finish;
  end

endmodule
