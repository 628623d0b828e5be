`timescale 1ns / 1ps

module ndt_engine_tb;

  // FIXED FIGURES
  localparam int RESULT_TERMS = 28;
  localparam int RESULT_BEATS = 29;
  localparam int MAP_BEATS = 1024;
  localparam int SCAN_CAPACITY = 1024;
  localparam int LANES = 4;
  localparam int LANE_INTERVAL = 13;              // cycles between pairs in one lane
  localparam int STATUS_DELAY = 16;               // fabric cycles for a core change to reach STATUS
  localparam int PAIR_LATENCY = 65;               // S to req_valid 18, corridor and lane input 2, lane 44, counted inclusive
  localparam int FAILURE_LIMIT = 8;
  localparam real CORE_RESET_MIN_NS = 5.0;
  localparam real FABRIC_RESET_MIN_NS = 2.5;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_SCAN_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_LATENCY = 12'h014;
  localparam logic [11:0] ADDRESS_POSE = 12'h020;  // T_X, first of 13 pose and constant registers
  localparam logic [11:0] ADDRESS_T_X = 12'h020;
  localparam logic [11:0] ADDRESS_T_Y = 12'h024;
  localparam logic [11:0] ADDRESS_T_Z = 12'h028;
  localparam logic [11:0] ADDRESS_VOXEL_SHIFT = 12'h048;
  localparam int POSE_REGISTERS = 13;
  localparam int HASH_SEED_WORD = 11;
  localparam int FRAME_POSES = 8;                 // cases pose_0 to pose_7

  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_SCAN_LOAD = 32'h0001_0000;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_SCAN_VALID = 3;
  localparam int STATUS_MAP_VALID = 4;
  localparam int STATUS_SCAN_LOAD = 5;
  localparam int STATUS_CORE_RESET = 6;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_FF7F;

  localparam logic [31:0] IRQ_DONE = 32'h2;
  localparam logic [31:0] IRQ_ABORTED = 32'h4;

  // Case register words after the 13 pose and constant registers
  localparam int CASE_RECORDS = 13;
  localparam int CASE_PAIRS = 14;
  localparam int CASE_REQUESTS = 15;

  // Reset selections
  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;                  // the fabric pin rises first
  localparam int RESET_BOTH_FABRIC_LAST = 4;      // the core pin rises first

  // Reset triggers inside an iteration
  localparam int AT_FABRIC_CYCLE = 0;             // fabric cycles after the START write completes
  localparam int AT_RESULT_BEAT = 1;              // 1000 x beat + core cycles after that beat is taken
  localparam int AFTER_DONE = 2;                  // DONE seen and not yet cleared

  // Reset points inside a result packet and after its last beat
  int cut_beats [4] = '{0, 1, 14, 27};
  int done_delays [5] = '{0, 2, 4, 7, 12};

  // RUN SETTINGS
  string  test_name = "workload";
  real    core_period_ns = 0.941;
  real    fabric_period_ns = 2.5;
  int     seed = 1;
  real    watchdog_ns = 0.0;
  int     failures = 0;
  bit     judging = 1'b0;
  logic [31:0] interrupts_enabled = '0;
  longint baseline_fabric_cycles = 0;
  int     loaded_slot = -1;                       // case whose scan, map and pose the engine holds
  int     outcome_complete = 0;
  int     outcome_aborted = 0;
  int     sequence_number = 1;

  function automatic int take_sequence();
    int taken;
    taken = sequence_number;
    sequence_number = (sequence_number + 1) & 8'hFF;
    return taken;
  endfunction

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;

  logic         vox_valid = 1'b0;
  logic         vox_first = 1'b0;
  logic         vox_last = 1'b0;
  logic [255:0] vox_data = '0;
  logic         vox_ready;

  logic         map_valid = 1'b0;
  logic         map_first = 1'b0;
  logic         map_last = 1'b0;
  logic [255:0] map_data = '0;
  logic         map_ready;

  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  // With shared_bus set another slave answers while the engine has no data
  // phase, so an address phase can be taken while the engine holds hreadyout low.
  bit   shared_bus = 1'b0;
  logic data_phase_engine = 1'b0;

  assign ahb_hready = (shared_bus && !data_phase_engine) ? 1'b1 : ahb_hreadyout;

  always @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_phase_engine <= ahb_hsel && ahb_htrans[1];
    end
  end

  ndt_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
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
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Each clock starts low and rises after its low time, the fabric clock
  // fabric_phase_ns later. A test chooses its periods and phase before the clocks
  // start, and may stop them and start them again while the engine is idle.
  real fabric_phase_ns = 0.37;
  bit  clocks_running = 1'b0;
  bit  core_clock_stopped = 1'b1;
  bit  fabric_clock_stopped = 1'b1;

  function automatic int picoseconds(input real ns);
    return int'($floor(ns * 1000.0 + 0.5));
  endfunction

  function automatic int high_picoseconds(input real period_ns);
    return (picoseconds(period_ns) + 1) / 2;
  endfunction

  function automatic int low_picoseconds(input real period_ns);
    return picoseconds(period_ns) - high_picoseconds(period_ns);
  endfunction

  initial begin : core_clock
    real high_ns;
    real low_ns;
    forever begin
      wait (clocks_running);
      core_clock_stopped = 1'b0;
      high_ns = high_picoseconds(core_period_ns) / 1000.0;
      low_ns = low_picoseconds(core_period_ns) / 1000.0;
      while (clocks_running) begin
        #(low_ns) core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
      core_clock_stopped = 1'b1;
    end
  end

  initial begin : fabric_clock
    real high_ns;
    real low_ns;
    forever begin
      wait (clocks_running);
      fabric_clock_stopped = 1'b0;
      high_ns = high_picoseconds(fabric_period_ns) / 1000.0;
      low_ns = low_picoseconds(fabric_period_ns) / 1000.0;
      if (fabric_phase_ns > 0.0) begin
        #(fabric_phase_ns);
      end
      while (clocks_running) begin
        #(low_ns) fabric_clk = 1'b1;
        #(high_ns) fabric_clk = 1'b0;
      end
      fabric_clock_stopped = 1'b1;
    end
  end

  // Periods whose rising edges meet, with the first fabric edge on a core edge
  function automatic void choose_coinciding_clocks(input real core_ns, input real fabric_ns);
    int core_rise_ps;
    core_period_ns = core_ns;
    fabric_period_ns = fabric_ns;
    core_rise_ps = low_picoseconds(core_ns);
    while (core_rise_ps < low_picoseconds(fabric_ns)) begin
      core_rise_ps += picoseconds(core_ns);
    end
    fabric_phase_ns = (core_rise_ps - low_picoseconds(fabric_ns)) / 1000.0;
  endfunction

  // Both clocks stop low after their current cycle and start again together
  task automatic restart_clocks(input real core_ns, input real fabric_ns);
    clocks_running = 1'b0;
    wait (core_clock_stopped && fabric_clock_stopped);
    choose_coinciding_clocks(core_ns, fabric_ns);
    clocks_running = 1'b1;
  endtask

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // WATCHDOG
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns (core cycle %0d)", test_name, watchdog_ns, core_cycle);
    $finish;
  end

  // FAILURES
  task automatic fail(input string message);
    if (failures >= FAILURE_LIMIT) begin
      return;
    end
    failures++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Just past a core edge, where the bench's own counters of that edge are settled
  task automatic step_core();
    @(posedge core_clk);
    #(0.05);
  endtask

  // CASE DATA
  // Slots 0 and 1 hold the cases of a run, slot 2 the packets that are cut
  logic [255:0] scan_records [3][SCAN_CAPACITY];
  logic [255:0] map_beats [3][MAP_BEATS];
  logic [31:0]  case_registers [3][16];
  logic [63:0]  expected_terms [3][RESULT_TERMS];
  string        case_name [3];

  logic [255:0] file_wide [MAP_BEATS];
  logic [31:0]  file_registers [16];
  logic [63:0]  file_terms [RESULT_TERMS];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  bit    load_request = 1'b0;
  int    load_slot = 0;
  string load_name = "";

  task automatic load_case(input int slot, input string name);
    load_slot = slot;
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
  endtask

  always begin : case_loader
    string folder;
    string files [4];
    wait (load_request);
    folder = {"tests/cases/", load_name, "/"};
    files = '{"scan.hex", "map.hex", "regs.hex", "expected.hex"};
    foreach (files[i]) begin
      if (!file_present({folder, files[i]})) begin
        fail({"case file ", folder, files[i], " is missing"});
        $display("BENCH FAIL %s: cannot run without its cases", test_name);
        $finish;
      end
    end
    case_name[load_slot] = load_name;

    foreach (file_wide[i]) file_wide[i] = '0;
    $readmemh({folder, "scan.hex"}, file_wide);
    foreach (file_wide[i]) scan_records[load_slot][i] = file_wide[i];

    foreach (file_wide[i]) file_wide[i] = '0;
    $readmemh({folder, "map.hex"}, file_wide);
    foreach (file_wide[i]) map_beats[load_slot][i] = file_wide[i];

    foreach (file_registers[i]) file_registers[i] = '0;
    $readmemh({folder, "regs.hex"}, file_registers);
    foreach (file_registers[i]) case_registers[load_slot][i] = file_registers[i];

    foreach (file_terms[i]) file_terms[i] = '0;
    $readmemh({folder, "expected.hex"}, file_terms);
    foreach (file_terms[i]) expected_terms[load_slot][i] = file_terms[i];

    if (case_registers[load_slot][CASE_RECORDS] == 0 || case_registers[load_slot][CASE_RECORDS] > SCAN_CAPACITY) begin
      fail($sformatf("case %s claims %0d scan records", load_name, case_registers[load_slot][CASE_RECORDS]));
    end
    load_request = 1'b0;
  end

  function automatic int records_of(input int slot);
    return int'(case_registers[slot][CASE_RECORDS]);
  endfunction

  function automatic int pairs_of(input int slot);
    return int'(case_registers[slot][CASE_PAIRS]);
  endfunction

  function automatic int requests_of(input int slot);
    return int'(case_registers[slot][CASE_REQUESTS]);
  endfunction

  // Core cycles that an iteration of a case may take, with a wide margin
  function automatic int iteration_limit(input int slot);
    return (requests_of(slot) + records_of(slot)) * LANE_INTERVAL + 4000;
  endfunction

  // STREAM DRIVERS
  logic [257:0] vox_queue [$];                    // {first, last, data}
  logic [257:0] map_queue [$];
  int           vox_gap_percent = 0;
  int           map_gap_percent = 0;
  longint       vox_taken = 0;
  longint       map_taken = 0;
  longint       vox_taken_in_reset = 0;
  longint       map_taken_in_reset = 0;

  always @(posedge core_clk) begin : vox_driver
    logic [257:0] beat;
    if (vox_valid && vox_ready) begin
      vox_taken <= vox_taken + 1;
      if (!core_rst_n) begin
        vox_taken_in_reset <= vox_taken_in_reset + 1;
      end
    end
    if (!vox_valid || vox_ready) begin
      if (vox_queue.size() != 0 && $urandom_range(99) >= vox_gap_percent) begin
        beat = vox_queue.pop_front();
        vox_first <= beat[257];
        vox_last <= beat[256];
        vox_data <= beat[255:0];
        vox_valid <= 1'b1;
      end else begin
        vox_valid <= 1'b0;
        vox_first <= 1'b0;
        vox_last <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin : map_driver
    logic [257:0] beat;
    if (map_valid && map_ready) begin
      map_taken <= map_taken + 1;
      if (!core_rst_n) begin
        map_taken_in_reset <= map_taken_in_reset + 1;
      end
    end
    if (!map_valid || map_ready) begin
      if (map_queue.size() != 0 && $urandom_range(99) >= map_gap_percent) begin
        beat = map_queue.pop_front();
        map_first <= beat[257];
        map_last <= beat[256];
        map_data <= beat[255:0];
        map_valid <= 1'b1;
      end else begin
        map_valid <= 1'b0;
        map_first <= 1'b0;
        map_last <= 1'b0;
      end
    end
  end

  function automatic bit vox_idle();
    return vox_queue.size() == 0 && !vox_valid;
  endfunction

  function automatic bit map_idle();
    return map_queue.size() == 0 && !map_valid;
  endfunction

  task automatic queue_scan(input int slot, input int first_record, input int count, input bit mark_first, input bit mark_last);
    for (int i = 0; i < count; i++) begin
      vox_queue.push_back({mark_first && i == 0, mark_last && i == count - 1, scan_records[slot][first_record + i]});
    end
  endtask

  task automatic queue_map(input int slot, input int first_beat, input int count, input bit mark_first, input bit mark_last);
    for (int i = 0; i < count; i++) begin
      map_queue.push_back({mark_first && i == 0, mark_last && i == count - 1, map_beats[slot][first_beat + i]});
    end
  endtask

  task automatic wait_vox_drained(input string what, input int limit);
    int waited = 0;
    while (!vox_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!vox_idle()) begin
      fail($sformatf("%s: vox_ stream still has %0d beats after %0d cycles", what, vox_queue.size() + vox_valid, limit));
    end
  endtask

  task automatic wait_map_drained(input string what, input int limit);
    int waited = 0;
    while (!map_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!map_idle()) begin
      fail($sformatf("%s: map_ stream still has %0d beats after %0d cycles", what, map_queue.size() + map_valid, limit));
    end
  endtask

  // RESULT RECEIVER
  int res_ready_percent = 100;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;

  always @(posedge core_clk) begin : result_ready
    res_ready <= $urandom_range(99) < res_ready_percent;
  end

  logic [RESULT_BEATS*64-1:0] packets [$];
  longint       packet_end_cycle [$];
  longint       packet_end_fabric_cycle [$];
  realtime      packet_end_time [$];
  longint       packet_end_vox_taken [$];       // stream counts when the last beat was taken
  longint       packet_end_map_taken [$];
  logic [RESULT_BEATS*64-1:0] open_packet = '0;
  int           open_beats = 0;
  longint       result_beats = 0;
  int           packets_discarded = 0;
  int           packets_checked = 0;
  bit           header_due = 1'b0;            // a core reset came, so the next beat must be a header

  // A reset asserted at the instant of an edge counts from the next edge, so
  // every decision waits 10 ps past the edge, when the assertion time is settled.
  realtime      core_reset_time = 0.0;
  realtime      fabric_reset_time = 0.0;

  always @(negedge core_rst_n) core_reset_time = $realtime;
  always @(negedge fabric_rst_n) fabric_reset_time = $realtime;

  always @(posedge core_clk) begin : result_receiver
    realtime edge_time;
    logic beat;
    logic first;
    logic last;
    logic [63:0] data;
    edge_time = $realtime;
    beat = res_valid && res_ready;
    first = res_first;
    last = res_last;
    data = res_data;
    #(0.01);

    // EDGES INSIDE A CORE RESET
    if (core_rst_n) begin
      core_reset_edges = 0;
    end else if (edge_time > core_reset_time) begin
      core_reset_edges++;
    end
    if (judging && core_reset_edges >= 1) begin
      if (vox_ready) fail("vox_ready high after the first core_clk edge of a core reset");
      if (map_ready) fail("map_ready high after the first core_clk edge of a core reset");
      if (res_valid) fail("res_valid high after the first core_clk edge of a core reset");
    end

    // PACKETS
    if (judging && beat) begin
      result_beats++;
      if (first) begin
        if (open_beats != 0) begin
          packets_discarded++;
        end
        header_due = 1'b0;
        open_packet = '0;
        open_packet[63:0] = data;
        open_beats = 1;
        if (last) begin
          fail("res_first and res_last on one beat");
          open_beats = 0;
        end
      end else if (header_due) begin
        fail("first result beat after a core reset has no res_first");
        header_due = 1'b0;
        open_beats = 0;
      end else if (open_beats == 0) begin
        fail("result beat outside a packet (no res_first before it)");
      end else if (open_beats >= RESULT_BEATS) begin
        fail($sformatf("result packet longer than %0d beats", RESULT_BEATS));
        open_beats = 0;
      end else begin
        open_packet[open_beats*64 +: 64] = data;
        open_beats++;
        if (last) begin
          if (open_beats != RESULT_BEATS) begin
            fail($sformatf("res_last on beat %0d, expected beat %0d", open_beats - 1, RESULT_BEATS - 1));
          end else begin
            packets.push_back(open_packet);
            packet_end_cycle.push_back(core_cycle);
            packet_end_fabric_cycle.push_back(fabric_cycle);
            packet_end_time.push_back(edge_time);
            packet_end_vox_taken.push_back(vox_taken);
            packet_end_map_taken.push_back(map_taken);
          end
          open_beats = 0;
        end
      end
    end

    // A beat at the first edge of a reset still belongs to the cut packet
    if (core_reset_edges >= 1) begin
      header_due = 1'b1;
    end
  end

  always @(posedge fabric_clk) begin : fabric_reset_ports
    realtime edge_time;
    edge_time = $realtime;
    #(0.01);
    if (fabric_rst_n) begin
      fabric_reset_edges = 0;
    end else if (edge_time > fabric_reset_time) begin
      fabric_reset_edges++;
    end
    if (judging && fabric_reset_edges >= 1) begin
      if (ahb_hreadyout) fail("ahb_hreadyout high after the first fabric_clk edge of a fabric reset");
      if (ahb_hresp) fail("ahb_hresp high after the first fabric_clk edge of a fabric reset");
      if (ahb_irq) fail("ahb_irq high after the first fabric_clk edge of a fabric reset");
    end
  end

  // AHB MASTER
  bit          transfer_write [$];
  logic [11:0] transfer_address [$];
  logic [31:0] transfer_data [$];
  logic [2:0]  transfer_size [$];
  logic [31:0] transfer_read [$];
  bit          transfer_error [$];
  longint      transfer_cycle [$];

  task automatic queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    transfer_write.push_back(write);
    transfer_address.push_back(address);
    transfer_data.push_back(data);
    transfer_size.push_back(size);
  endtask

  task automatic drive_address(input int index);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= transfer_address[index];
    ahb_hwrite <= transfer_write[index];
    ahb_hsize <= transfer_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
  endtask

  // One master process runs the queued transfers back to back. With aligned set,
  // the caller is already at a fabric edge and the first address phase is sampled
  // at the next.
  bit          ahb_request = 1'b0;
  bit          ahb_request_aligned = 1'b0;
  bit          ahb_single = 1'b0;                // one transfer from the single_ fields
  bit          single_write = 1'b0;
  logic [11:0] single_address = '0;
  logic [31:0] single_data = '0;
  logic [2:0]  single_size = 3'd2;
  logic [31:0] single_read = '0;
  bit          single_error = 1'b0;
  longint      single_cycle = 0;

  task automatic ahb_run(input bit aligned);
    ahb_request_aligned = aligned;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  always begin : ahb_master
    int count;
    int next;
    int in_address;
    int in_data;
    int stalled;
    bit error_first_cycle;
    wait (ahb_request);
    if (ahb_single) begin
      queue_transfer(single_write, single_address, single_data, single_size);
    end
    count = transfer_address.size();
    transfer_read.delete();
    transfer_error.delete();
    transfer_cycle.delete();
    for (int i = 0; i < count; i++) begin
      transfer_read.push_back('0);
      transfer_error.push_back(1'b0);
      transfer_cycle.push_back(0);
    end
    if (!ahb_request_aligned) begin
      @(posedge fabric_clk);
    end
    drive_address(0);
    in_address = 0;
    in_data = -1;
    next = 1;
    stalled = 0;
    error_first_cycle = 1'b0;
    while (in_address >= 0 || in_data >= 0) begin
      @(posedge fabric_clk);
      if (ahb_hready) begin
        stalled = 0;
        if (in_data >= 0) begin
          transfer_read[in_data] = ahb_hrdata;
          transfer_error[in_data] = ahb_hresp;
          transfer_cycle[in_data] = core_cycle;
          if (ahb_hresp && !error_first_cycle && judging) begin
            fail($sformatf("ERROR response to %03h without its first cycle (hreadyout low, hresp high)", transfer_address[in_data]));
          end
        end
        in_data = in_address;
        if (in_data >= 0) begin
          ahb_hwdata <= transfer_write[in_data] ? transfer_data[in_data] : 32'h0;
        end
        if (next < count) begin
          drive_address(next);
          in_address = next;
          next++;
        end else begin
          drive_idle();
          in_address = -1;
        end
      end else begin
        stalled++;
        if (stalled > (judging ? 400 : 16)) begin
          if (judging) begin
            fail($sformatf("AHB transfer to %03h stalled for %0d fabric cycles", transfer_address[in_data >= 0 ? in_data : 0], stalled));
          end
          drive_idle();
          in_address = -1;
          in_data = -1;
        end
      end
      error_first_cycle = ahb_hresp && !ahb_hready;
    end
    transfer_write.delete();
    transfer_address.delete();
    transfer_data.delete();
    transfer_size.delete();
    if (ahb_single) begin
      single_read = transfer_read[0];
      single_error = transfer_error[0];
      single_cycle = transfer_cycle[0];
      ahb_single = 1'b0;
    end
    ahb_request = 1'b0;
  end

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                            output logic [31:0] read_data, output bit error);
    single_write = write;
    single_address = address;
    single_data = data;
    single_size = size;
    ahb_single = 1'b1;
    ahb_run(1'b0);
    read_data = single_read;
    error = single_error;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_access(1'b1, address, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h got ERROR", data, address));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic bus_write_error(input string what, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    bus_access(1'b1, address, data, size, unused, error);
    if (!error) begin
      fail($sformatf("%s: write of %08h to %03h (hsize %0d) got OKAY, expected ERROR", what, data, address, size));
    end
  endtask

  task automatic bus_read_error(input string what, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    bus_access(1'b0, address, 32'h0, size, unused, error);
    if (!error) begin
      fail($sformatf("%s: read of %03h (hsize %0d) got OKAY, expected ERROR", what, address, size));
    end
  endtask

  function automatic logic [31:0] pose_mask(input int index);
    if (index == 10) return 32'h0000_000F;
    if (index == HASH_SEED_WORD) return 32'hFFFF_FFFF;
    return 32'h0003_FFFF;
  endfunction

  task automatic program_pose(input int slot);
    for (int i = 0; i < POSE_REGISTERS; i++) begin
      queue_transfer(1'b1, ADDRESS_POSE + 12'(4 * i), case_registers[slot][i], 3'd2);
    end
    ahb_run(1'b0);
    foreach (transfer_error[i]) begin
      if (transfer_error[i]) begin
        fail($sformatf("pose write %0d of case %s got ERROR", i, case_name[slot]));
      end
    end
  endtask

  // Unlisted bits read 0, so every bit is compared
  task automatic check_pose(input int slot, input string what);
    for (int i = 0; i < POSE_REGISTERS; i++) begin
      queue_transfer(1'b0, ADDRESS_POSE + 12'(4 * i), 32'h0, 3'd2);
    end
    ahb_run(1'b0);
    for (int i = 0; i < POSE_REGISTERS; i++) begin
      if (transfer_error[i]) begin
        fail($sformatf("%s: pose read %0d got ERROR", what, i));
      end else if (transfer_read[i] != (case_registers[slot][i] & pose_mask(i))) begin
        fail($sformatf("%s: pose register %03h reads %08h, written %08h", what, ADDRESS_POSE + 12'(4 * i),
                       transfer_read[i], case_registers[slot][i] & pose_mask(i)));
      end
    end
  endtask

  // STATUS
  function automatic string status_text(input logic [31:0] status);
    return $sformatf("BUSY %0d DONE %0d ABORTED %0d SCAN_VALID %0d MAP_VALID %0d SCAN_LOAD %0d CORE_RESET %0d DONE_SEQ %0d",
                     status[STATUS_BUSY], status[STATUS_DONE], status[STATUS_ABORTED], status[STATUS_SCAN_VALID],
                     status[STATUS_MAP_VALID], status[STATUS_SCAN_LOAD], status[STATUS_CORE_RESET], status[15:8]);
  endfunction

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDRESS_STATUS, status);
    if ((status & ~STATUS_FIELDS) != 0) begin
      fail($sformatf("STATUS reads %08h, with unlisted bits set", status));
    end
  endtask

  // Polls STATUS until (STATUS & mask) == match, reading at most every 16 fabric cycles or on ahb_irq
  bit          poll_request = 1'b0;
  string       poll_what = "";
  logic [31:0] poll_mask = '0;
  logic [31:0] poll_match = '0;
  int          poll_limit = 0;
  logic [31:0] poll_status = '0;

  task automatic wait_status(input string what, input logic [31:0] mask, input logic [31:0] match, input int limit_fabric_cycles,
                             output logic [31:0] status);
    poll_what = what;
    poll_mask = mask;
    poll_match = match;
    poll_limit = limit_fabric_cycles;
    poll_request = 1'b1;
    wait (!poll_request);
    status = poll_status;
  endtask

  always begin : status_poller
    longint deadline;
    logic [31:0] status;
    wait (poll_request);
    deadline = fabric_cycle + poll_limit;
    read_status(status);
    while ((status & poll_mask) != poll_match && fabric_cycle < deadline) begin
      for (int i = 0; i < 16 && !ahb_irq; i++) begin
        @(posedge fabric_clk);
      end
      read_status(status);
    end
    if ((status & poll_mask) != poll_match) begin
      fail($sformatf("%s: STATUS still %s after %0d fabric cycles", poll_what, status_text(status), poll_limit));
    end
    poll_status = status;
    poll_request = 1'b0;
  end

  task automatic expect_status(input string what, input logic [31:0] mask, input logic [31:0] match);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != match) begin
      fail($sformatf("%s: STATUS is %s, expected bits %08h under mask %08h", what, status_text(status), match, mask));
    end
  endtask

  task automatic expect_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bus_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // Ones in bits 1 and 2 of another register must leave DONE and ABORTED alone
  task automatic clear_done(input string what);
    logic [31:0] first_status;
    logic [31:0] second_status;
    read_status(first_status);
    bus_write(ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    read_status(second_status);
    bus_write(ADDRESS_IRQ_ENABLE, interrupts_enabled);
    if ((second_status & first_status & 32'h6) != (first_status & 32'h6)) begin
      fail($sformatf("%s: a write of IRQ_ENABLE changed STATUS from %s to %s", what, status_text(first_status), status_text(second_status)));
    end
    bus_write(ADDRESS_STATUS, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_ABORTED));
    fabric_cycles(3);
    expect_status({what, ": after clearing"}, (32'h1 << STATUS_DONE) | (32'h1 << STATUS_ABORTED), 32'h0);
    if (ahb_irq) begin
      fail({what, ": ahb_irq still high after DONE and ABORTED were cleared"});
    end
  endtask

  task automatic enable_interrupts(input logic [31:0] mask);
    bus_write(ADDRESS_IRQ_ENABLE, mask);
    interrupts_enabled = mask;
  endtask

  // RESULTS
  function automatic string term_name(input int term);
    string parameters [6];
    int index;
    parameters = '{"tx", "ty", "tz", "rx", "ry", "rz"};
    if (term == 0) return "score";
    if (term <= 6) return {"gradient ", parameters[term - 1]};
    index = term - 7;
    for (int row = 0; row < 6; row++) begin
      for (int column = row; column < 6; column++) begin
        if (index == 0) return {"hessian ", parameters[row], ".", parameters[column]};
        index--;
      end
    end
    return "unknown";
  endfunction

  // One checker process serves every caller
  bit    check_request = 1'b0;
  string check_what = "";
  int    check_index = 0;
  int    check_slot = 0;
  int    check_seq = 0;
  bit    check_empty = 1'b0;

  task automatic check_packet(input string what, input int index, input int slot, input int seq, input bit empty);
    check_what = what;
    check_index = index;
    check_slot = slot;
    check_seq = seq;
    check_empty = empty;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  always begin : packet_checker
    logic [RESULT_BEATS*64-1:0] packet;
    logic [63:0] header;
    logic [63:0] expected_header;
    logic [63:0] term;
    logic [63:0] expected;
    int wrong;
    wait (check_request);
    packet = packets[check_index];
    header = packet[63:0];
    expected_header = {55'b0, check_empty, 8'(check_seq)};
    if (header != expected_header) begin
      fail($sformatf("%s: result header %016h, expected %016h (sequence %0d, empty %0d)", check_what, header, expected_header,
                     check_seq, check_empty));
    end
    wrong = 0;
    for (int t = 0; t < RESULT_TERMS; t++) begin
      term = packet[(t + 1)*64 +: 64];
      expected = check_empty ? 64'h0 : expected_terms[check_slot][t];
      if (term != expected) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("%s: term %0d (%s) is %016h, expected %016h", check_what, t, term_name(t), term, expected));
        end
      end
    end
    if (wrong > 3) begin
      fail($sformatf("%s: %0d of %0d terms differ", check_what, wrong, RESULT_TERMS));
    end
    check_request = 1'b0;
  end

  task automatic wait_packets(input string what, input int count, input int limit);
    int waited = 0;
    while (packets.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (packets.size() < count) begin
      fail($sformatf("%s: no result packet within %0d cycles", what, limit));
    end
  endtask

  task automatic expect_no_new_packet(input string what);
    if (packets.size() > packets_checked) begin
      fail($sformatf("%s: %0d unexpected result packets, first header %016h", what, packets.size() - packets_checked,
                     packets[packets_checked][63:0]));
      packets_checked = packets.size();
    end
  endtask

  // ITERATIONS
  longint start_cycle = 0;
  realtime start_time = 0.0;

  task automatic write_start(input int seq, output bit error);
    logic [31:0] unused;
    bus_access(1'b1, ADDRESS_CTRL, (32'(seq & 8'hFF) << 8) | CTRL_START, 3'd2, unused, error);
    start_cycle = single_cycle;
    start_time = $realtime;
  endtask

  task automatic start_iteration(input string what, input int seq);
    bit error;
    write_start(seq, error);
    if (error) begin
      fail($sformatf("%s: START %0d got ERROR", what, seq));
    end
  endtask

  // Waits for DONE of one START, checks its packet against the case, and clears DONE
  bit     finish_request = 1'b0;
  string  finish_what = "";
  int     finish_slot = 0;
  int     finish_seq = 0;
  bit     finish_empty = 1'b0;
  longint finish_cycles = 0;

  task automatic finish_iteration(input string what, input int slot, input int seq, input bit empty, output longint cycles);
    finish_what = what;
    finish_slot = slot;
    finish_seq = seq;
    finish_empty = empty;
    finish_request = 1'b1;
    wait (!finish_request);
    cycles = finish_cycles;
  endtask

  always begin : iteration_finisher
    logic [31:0] status;
    string what;
    wait (finish_request);
    what = finish_what;
    finish_cycles = 0;
    wait_status(what, 32'h1 << STATUS_DONE, 32'h1 << STATUS_DONE, finish_empty ? 4000 : iteration_limit(finish_slot), status);
    if (status[STATUS_DONE]) begin
      expect_equal({what, ": DONE_SEQ"}, status[15:8], finish_seq & 8'hFF);
      if (status[STATUS_ABORTED]) begin
        fail({what, ": ABORTED set with DONE and no reset"});
      end
      if (status[STATUS_BUSY]) begin
        fail({what, ": BUSY still 1 with DONE set"});
      end
      if (packets.size() <= packets_checked) begin
        fail({what, ": DONE seen before the last result beat"});
        wait_packets(what, packets_checked + 1, 2000);
      end
      if (packets.size() > packets_checked) begin
        check_packet(what, packets_checked, finish_slot, finish_seq, finish_empty);
        finish_cycles = packet_end_cycle[packets_checked] - start_cycle;
        packets_checked++;
      end
      expect_no_new_packet(what);
      fabric_cycles(3);
      if ((interrupts_enabled & IRQ_DONE) != 0 && !ahb_irq) begin
        fail({what, ": ahb_irq low with DONE set and enabled"});
      end
      if ((interrupts_enabled & IRQ_DONE) == 0 && ahb_irq) begin
        fail({what, ": ahb_irq high with DONE set and not enabled"});
      end
      clear_done(what);
    end
    finish_request = 1'b0;
  end

  task automatic run_iteration(input string what, input int slot, input int seq, input bit empty, output longint cycles);
    expect_status({what, ": before START"}, 32'h1 << STATUS_BUSY, 32'h0);
    start_iteration(what, seq);
    finish_iteration(what, slot, seq, empty, cycles);
  endtask

  // LOADING
  task automatic arm_scan_load();
    bus_write(ADDRESS_CTRL, CTRL_SCAN_LOAD);
  endtask

  task automatic send_map(input int slot);
    queue_map(slot, 0, MAP_BEATS, 1'b1, 1'b1);
    wait_map_drained({"refill of ", case_name[slot]}, 8 * MAP_BEATS);
  endtask

  task automatic send_scan(input int slot);
    arm_scan_load();
    queue_scan(slot, 0, records_of(slot), 1'b1, 1'b1);
    wait_vox_drained({"scan of ", case_name[slot]}, 8 * SCAN_CAPACITY + 400);
  endtask

  // Scan, map and pose of one case, then a check of what the engine holds
  bit load_engine_request = 1'b0;
  int load_engine_slot = 0;

  task automatic load_engine(input int slot);
    load_engine_slot = slot;
    load_engine_request = 1'b1;
    wait (!load_engine_request);
  endtask

  always begin : engine_loader
    logic [31:0] status;
    int slot;
    wait (load_engine_request);
    slot = load_engine_slot;
    loaded_slot = slot;
    send_map(slot);
    send_scan(slot);
    program_pose(slot);
    wait_status({"loading ", case_name[slot]},
                (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_SCAN_LOAD),
                (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID), 100, status);
    expect_register({"loading ", case_name[slot]}, ADDRESS_SCAN_COUNT, records_of(slot));
    load_engine_request = 1'b0;
  end

  function automatic bit same_map(input int slot, input int other);
    for (int i = 0; i < MAP_BEATS; i++) begin
      if (map_beats[slot][i] !== map_beats[other][i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Scan and pose of a case whose map the engine already holds
  task automatic load_scan_and_pose(input int slot);
    logic [31:0] status;
    if (loaded_slot < 0 || !same_map(slot, loaded_slot)) begin
      fail($sformatf("case %s needs a map other than the one loaded", case_name[slot]));
    end
    loaded_slot = slot;
    send_scan(slot);
    program_pose(slot);
    wait_status({"loading ", case_name[slot]},
                (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_SCAN_LOAD),
                (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID), 100, status);
    expect_register({"loading ", case_name[slot]}, ADDRESS_SCAN_COUNT, records_of(slot));
  endtask

  // RESETS
  // Minimum-length pulses on the selected resets, starting now
  task automatic reset_pulse(input int which);
    case (which)
      RESET_CORE: begin
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS) core_rst_n = 1'b1;
      end
      RESET_FABRIC: begin
        fabric_rst_n = 1'b0;
        #(FABRIC_RESET_MIN_NS) fabric_rst_n = 1'b1;
      end
      RESET_BOTH: begin
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(FABRIC_RESET_MIN_NS) fabric_rst_n = 1'b1;
        #(CORE_RESET_MIN_NS - FABRIC_RESET_MIN_NS) core_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS) core_rst_n = 1'b1;
        #(FABRIC_RESET_MIN_NS) fabric_rst_n = 1'b1;
      end
    endcase
  endtask

  // Until the fabric sees the core out of reset and has a status message since
  task automatic settle_after_reset(input string what, input int which);
    logic [31:0] status;
    fabric_cycles(4);
    core_cycles(4);
    if (which != RESET_CORE) begin
      interrupts_enabled = '0;
    end
    wait_status({what, ": settling"}, 32'h1 << STATUS_CORE_RESET, 32'h0, 100, status);
    fabric_cycles(STATUS_DELAY);
  endtask

  task automatic power_up_reset();
    #(0.1);
    judging = 1'b1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(2.0 * CORE_RESET_MIN_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    settle_after_reset("power-up reset", RESET_BOTH);
  endtask

  // Registers that the selected resets clear
  task automatic check_reset_state(input string what, input int which);
    logic [31:0] mask;
    mask = (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_CORE_RESET);
    if (which != RESET_CORE) begin
      mask |= (32'h1 << STATUS_DONE) | (32'h1 << STATUS_ABORTED) | 32'hFF00;
    end
    if (which != RESET_FABRIC) begin
      mask |= (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_SCAN_LOAD);
    end
    expect_status(what, mask, 32'h0);
    if (which != RESET_CORE) begin
      expect_register(what, ADDRESS_IRQ_ENABLE, 32'h0);
    end
    if (which != RESET_FABRIC) begin
      expect_register(what, ADDRESS_SCAN_COUNT, 32'h0);
      expect_register(what, ADDRESS_DROP_COUNT, 32'h0);
      expect_register(what, ADDRESS_LATENCY, 32'h0);
    end
  endtask

  // ONE ITERATION CUT BY A RESET
  // Starts the case in slot, resets at the trigger, checks what the host and the
  // result stream saw, then reloads what the reset emptied and runs next_slot.
  task automatic iteration_with_reset(input string what, input int slot, input int next_slot, input int which,
                                      input int trigger, input int offset, input real phase_ns);
    int seq;
    logic [31:0] status;
    int packets_before;
    longint target;
    int waited;
    bit done_before;
    bit complete;
    bit core_reset;
    int discarded_before;
    longint unused_cycles;
    core_reset = which != RESET_FABRIC;
    discarded_before = packets_discarded;
    if (loaded_slot != slot) begin
      load_engine(slot);
    end
    seq = take_sequence();
    packets_before = packets.size();
    done_before = 1'b0;

    start_iteration(what, seq);

    // TRIGGER
    case (trigger)
      AT_FABRIC_CYCLE: begin
        fabric_cycles(offset);
        #(phase_ns);
      end
      AT_RESULT_BEAT: begin
        target = result_beats + offset / 1000 + 1;
        waited = 0;
        while (result_beats < target && waited < iteration_limit(slot)) begin
          step_core();
          waited++;
        end
        core_cycles(offset % 1000);
      end
      default: begin
        wait_status({what, ": waiting for DONE"}, 32'h1 << STATUS_DONE, 32'h1 << STATUS_DONE, iteration_limit(slot), status);
        done_before = status[STATUS_DONE];
      end
    endcase

    reset_pulse(which);
    settle_after_reset(what, which);

    // OUTCOME
    // A START answered OKAY raised its request, which the idle core always takes
    if (!core_reset && !done_before) begin
      wait_packets({what, ": packet of the running iteration"}, packets_before + 1, iteration_limit(slot));
      wait_status({what, ": idle after fabric reset"}, 32'h1 << STATUS_BUSY, 32'h0, iteration_limit(slot), status);
    end
    core_cycles(40);
    read_status(status);
    complete = packets.size() > packets_before;
    if (packets.size() > packets_before + 1) begin
      fail($sformatf("%s: %0d result packets for one START", what, packets.size() - packets_before));
    end
    if (complete) begin
      check_packet({what, ": packet of the cut iteration"}, packets_before, slot, seq, 1'b0);
    end
    packets_checked = packets.size();
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: BUSY still 1 (%s)", what, status_text(status)));
    end
    if (status[STATUS_DONE] && status[15:8] != 8'(seq)) begin
      fail($sformatf("%s: DONE_SEQ %0d, expected %0d", what, status[15:8], seq));
    end
    if (status[STATUS_DONE] && !complete) begin
      fail({what, ": DONE set without a complete result packet"});
    end
    case (which)
      RESET_CORE: begin
        if (done_before) begin
          if (!status[STATUS_DONE] || status[STATUS_ABORTED]) begin
            fail($sformatf("%s: a core reset after DONE changed STATUS (%s)", what, status_text(status)));
          end
        end else if (status[STATUS_DONE] == status[STATUS_ABORTED]) begin
          fail($sformatf("%s: expected exactly one of DONE and ABORTED after a core reset (%s)", what, status_text(status)));
        end
        if (status[STATUS_ABORTED] && (interrupts_enabled & IRQ_ABORTED) != 0 && !ahb_irq) begin
          fail({what, ": ahb_irq low with ABORTED set and enabled"});
        end
      end
      RESET_FABRIC: begin
        if (status[STATUS_ABORTED]) begin
          fail($sformatf("%s: ABORTED after a fabric reset alone (%s)", what, status_text(status)));
        end
        if (done_before && status[STATUS_DONE]) begin
          fail({what, ": DONE survived a fabric reset"});
        end
      end
      default: begin
        if (status[STATUS_DONE] || status[STATUS_ABORTED]) begin
          fail($sformatf("%s: STATUS after both resets is %s, expected DONE and ABORTED 0", what, status_text(status)));
        end
      end
    endcase
    clear_done(what);

    // NEXT ITERATION
    if (which == RESET_FABRIC) begin
      expect_register({what, ": IRQ_ENABLE after the reset"}, ADDRESS_IRQ_ENABLE, 32'h0);
    end else if (which != RESET_CORE) begin
      check_reset_state({what, ": after the reset"}, which);
    end
    if (which != RESET_CORE) begin
      check_pose(slot, {what, ": pose kept through fabric reset"});
      enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    end
    if (core_reset) begin
      loaded_slot = -1;
      expect_status({what, ": scan and map emptied"}, (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID), 32'h0);
      expect_register({what, ": scan emptied"}, ADDRESS_SCAN_COUNT, 32'h0);
    end
    if (loaded_slot != next_slot) begin
      load_engine(next_slot);
    end
    run_iteration({what, ": next iteration"}, next_slot, take_sequence(), 1'b0, unused_cycles);

    // A packet cut before its last two beats is dropped by the next header
    if (core_reset && trigger == AT_RESULT_BEAT && offset / 1000 < RESULT_BEATS - 2 && packets_discarded == discarded_before) begin
      fail({what, ": the cut result packet was not followed by a header that discards it"});
    end
    if (complete) begin
      outcome_complete++;
    end else if (core_reset) begin
      outcome_aborted++;
    end
  endtask

  // Reset scenarios, queued by a test and run in order after it
  string scenario_what [$];
  int    scenario_slot [$];
  int    scenario_next [$];
  int    scenario_which [$];
  int    scenario_trigger [$];
  int    scenario_offset [$];
  real   scenario_phase [$];

  task automatic add_scenario(input string what, input int slot, input int next_slot, input int which, input int trigger,
                              input int offset, input real phase_ns);
    scenario_what.push_back(what);
    scenario_slot.push_back(slot);
    scenario_next.push_back(next_slot);
    scenario_which.push_back(which);
    scenario_trigger.push_back(trigger);
    scenario_offset.push_back(offset);
    scenario_phase.push_back(phase_ns);
  endtask

  task automatic run_scenarios();
    for (int i = 0; i < scenario_what.size(); i++) begin
      iteration_with_reset(scenario_what[i], scenario_slot[i], scenario_next[i], scenario_which[i], scenario_trigger[i],
                           scenario_offset[i], scenario_phase[i]);
    end
    if (scenario_what.size() != 0) begin
      $display("reset scenarios: %0d run, %0d with the cut iteration's packet complete, %0d cut short, %0d packets discarded",
               scenario_what.size(), outcome_complete, outcome_aborted, packets_discarded);
    end
  endtask

  // Fabric cycles from the START write to DONE, for placing resets
  task automatic measure_baseline(input int slot);
    logic [31:0] status;
    longint first;
    longint cycles;
    int seq;
    seq = take_sequence();
    start_iteration("baseline", seq);
    first = fabric_cycle;
    wait_status("baseline", 32'h1 << STATUS_DONE, 32'h1 << STATUS_DONE, iteration_limit(slot), status);
    baseline_fabric_cycles = fabric_cycle - first;
    finish_iteration("baseline", slot, seq, 1'b0, cycles);
  endtask

  // Fabric cycles to the middle of an iteration of the case in slot
  function automatic int middle_of(input int slot);
    return int'(pairs_of(slot) * LANE_INTERVAL * core_period_ns / (2.0 * LANES * fabric_period_ns));
  endfunction

  // TESTS
  task automatic test_workload();
    longint cycles;
    real rate;
    load_case(0, "workload");
    power_up_reset();
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    load_engine(0);
    run_iteration("workload", 0, 1, 1'b0, cycles);
    if (cycles > 0) begin
      rate = pairs_of(0) * 1000.0 / cycles;
      $display("workload: %0d pairs in %0d core cycles", pairs_of(0), cycles);
      $display("FIGURE pairs_per_kcycle %0.1f", rate);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE iteration_start_ns %0.1f", start_time);
      $display("FIGURE iteration_end_ns %0.1f", packet_end_time[packets_checked - 1]);
    end
  endtask

  task automatic test_single_pair();
    longint cycles;
    logic [31:0] latency;
    logic [31:0] single_latency;
    load_case(0, "single_pair");
    power_up_reset();
    enable_interrupts(IRQ_DONE);
    load_engine(0);
    run_iteration("single pair", 0, 1, 1'b0, cycles);
    bus_read(ADDRESS_LATENCY, latency);
    if (latency == 0 || latency >= cycles || latency > 32'hFFFF) begin
      fail($sformatf("LATENCY reads %0d with the whole iteration at %0d cycles", latency, cycles));
    end
    $display("single pair: LATENCY %0d, START to last result beat %0d core cycles", latency, cycles);
    $display("FIGURE pair_latency_cycles %0d", latency);
    expect_equal("single pair: LATENCY", latency, PAIR_LATENCY);

    // Successive STARTs aim the one request at the next lane each time
    for (int seq = 2; seq <= 1 + LANES; seq++) begin
      run_iteration($sformatf("single pair, START %0d", seq), 0, seq, 1'b0, cycles);
      bus_read(ADDRESS_LATENCY, single_latency);
      $display("single pair, START %0d: LATENCY %0d", seq, single_latency);
      expect_equal($sformatf("single pair, START %0d: LATENCY", seq), single_latency, latency);
    end

    // Round robin gives each of four pairs of one Gaussian a lane of its own,
    // so the first lane to go idle has had the first pair alone.
    load_case(1, "four_pairs");
    load_engine(1);
    run_iteration("four pairs", 1, 2 + LANES, 1'b0, cycles);
    bus_read(ADDRESS_LATENCY, single_latency);
    $display("four pairs: LATENCY %0d", single_latency);
    expect_equal("four pairs: LATENCY", single_latency, latency);
  endtask

  // Every Gaussian of three_hits makes exactly three hits, so the first half of
  // the scan gives half the pairs, and the difference of the two iterations
  // is the lanes' steady rate without the start and the drain.
  task automatic test_three_hits();
    longint cycles;
    longint half_cycles;
    logic [31:0] status;
    int half;
    real rate;
    real bound;
    load_case(0, "three_hits");
    power_up_reset();
    enable_interrupts(IRQ_DONE);
    load_engine(0);
    run_iteration("three hits", 0, 7, 1'b0, cycles);

    half = records_of(0) / 2;
    arm_scan_load();
    queue_scan(0, 0, half, 1'b1, 1'b1);
    wait_vox_drained("half of three hits", 8 * half + 400);
    wait_status("half of three hits", 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);
    expect_register("half of three hits", ADDRESS_SCAN_COUNT, half);
    start_iteration("half of three hits", 8);
    wait_status("half of three hits", 32'h1 << STATUS_DONE, 32'h1 << STATUS_DONE, iteration_limit(0), status);
    wait_packets("half of three hits", packets_checked + 1, 100);
    if (packets[packets_checked][63:0] != 64'd8) begin
      fail($sformatf("half of three hits: result header %016h, expected 0000000000000008", packets[packets_checked][63:0]));
    end
    half_cycles = packet_end_cycle[packets_checked] - start_cycle;
    packets_checked++;
    clear_done("half of three hits");

    if (cycles > half_cycles) begin
      rate = (pairs_of(0) - 3 * half) * 1000.0 / (cycles - half_cycles);
      bound = 0.95 * 1000.0 * LANES / LANE_INTERVAL;
      $display("three hits: %0d pairs in %0d core cycles, %0d pairs in %0d, steady %0.1f pairs a kcycle (at least %0.1f)",
               pairs_of(0), cycles, 3 * half, half_cycles, rate, bound);
      if (rate < bound) begin
        fail($sformatf("three hits: steady rate %0.1f pairs a kcycle, below 95%% of the lanes' rate (%0.1f)", rate, bound));
      end
    end else begin
      fail($sformatf("three hits: the full scan took %0d cycles and its half %0d", cycles, half_cycles));
    end
  endtask

  task automatic test_index_stress();
    longint cycles;
    load_case(0, "index_stress");
    power_up_reset();
    enable_interrupts(IRQ_DONE);
    vox_gap_percent = 20;
    map_gap_percent = 20;
    res_ready_percent = 60;
    load_engine(0);
    run_iteration("index stress", 0, 1, 1'b0, cycles);
    res_ready_percent = 15;
    run_iteration("index stress, slow result reader", 0, 2, 1'b0, cycles);
    expect_register("index stress", ADDRESS_DROP_COUNT, 32'h0);
  endtask

  task automatic test_cases();
    longint cycles;
    logic [31:0] status;
    logic [RESULT_BEATS*64-1:0] packet;
    res_ready_percent = 50;
    load_case(0, "tail_misses");
    load_case(1, "out_of_range");
    power_up_reset();
    enable_interrupts(IRQ_DONE);
    load_engine(0);
    run_iteration("tail misses", 0, 1, 1'b0, cycles);
    load_engine(1);
    run_iteration("out of range", 1, 2, 1'b0, cycles);
    load_case(0, "singular_pair");
    load_engine(0);
    run_iteration("singular pairs", 0, 3, 1'b0, cycles);

    // An all-zero refill after one whose voxels the scan hits leaves no hit,
    // with the old map's hash seed so that any stale bucket would be found
    load_case(0, "workload");
    load_case(1, "empty_map_expected");
    case_registers[1][HASH_SEED_WORD] = case_registers[0][HASH_SEED_WORD];
    send_map(0);
    send_scan(1);
    program_pose(1);
    start_iteration("stale map, before the refill", 4);
    wait_status("stale map, before the refill", 32'h1 << STATUS_DONE, 32'h1 << STATUS_DONE, iteration_limit(1), status);
    wait_packets("stale map, before the refill", packets_checked + 1, 100);
    packet = packets[packets_checked];
    packets_checked++;
    if (packet[127:64] == 64'h0) begin
      fail("stale map: the scan scores nothing against the first map, so the refill shows nothing");
    end
    clear_done("stale map, before the refill");
    send_map(1);
    run_iteration("stale map, after the all-zero refill", 1, 5, 1'b0, cycles);

    // Every face pattern of the neighbour codes, then poses over the whole
    // frame, some with sines and cosines beyond the unit circle, all on one map
    load_case(0, "neighbour_codes");
    load_engine(0);
    run_iteration("neighbour codes", 0, 6, 1'b0, cycles);
    for (int pose = 0; pose < FRAME_POSES; pose++) begin
      load_case(1 - pose % 2, $sformatf("pose_%0d", pose));
      load_scan_and_pose(1 - pose % 2);
      run_iteration($sformatf("pose %0d", pose), 1 - pose % 2, 7 + pose, 1'b0, cycles);
    end

    // Offsets and covariance sums beyond 18 bits in every lane
    load_case(0, "far_means");
    load_engine(0);
    run_iteration("far means", 0, 7 + FRAME_POSES, 1'b0, cycles);
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] status;
    longint vox_before;
    longint map_before;
    longint cycles;
    bit error;
    load_case(0, "single_pair");
    load_case(1, "tail_misses");
    power_up_reset();

    // RESET VALUES
    check_reset_state("after power-up", RESET_BOTH);

    // READ AND WRITE
    bus_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register("IRQ_ENABLE", ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    interrupts_enabled = IRQ_DONE | IRQ_ABORTED;
    for (int i = 0; i < POSE_REGISTERS; i++) begin
      value = i == 10 ? 32'd5 + 32'(i) : ~case_registers[0][i];
      queue_transfer(1'b1, ADDRESS_POSE + 12'(4 * i), value, 3'd2);
      queue_transfer(1'b0, ADDRESS_POSE + 12'(4 * i), 32'h0, 3'd2);
    end
    ahb_run(1'b0);
    for (int i = 0; i < POSE_REGISTERS; i++) begin
      value = i == 10 ? 32'd5 + 32'(i) : ~case_registers[0][i];
      if (transfer_error[2 * i] || transfer_error[2 * i + 1]) begin
        fail($sformatf("pose register %03h: ERROR on a back-to-back write and read", ADDRESS_POSE + 12'(4 * i)));
      end else if (transfer_read[2 * i + 1] != (value & pose_mask(i))) begin
        fail($sformatf("pose register %03h reads %08h after writing %08h back to back", ADDRESS_POSE + 12'(4 * i),
                       transfer_read[2 * i + 1], value));
      end
    end
    program_pose(0);
    check_pose(0, "pose written");
    expect_register("CTRL read", ADDRESS_CTRL, 32'h0);
    bus_write(ADDRESS_SCAN_COUNT, 32'h0000_0155);
    bus_write(ADDRESS_LATENCY, 32'h0000_1234);
    expect_register("SCAN_COUNT after a write", ADDRESS_SCAN_COUNT, 32'h0);
    expect_register("LATENCY after a write", ADDRESS_LATENCY, 32'h0);

    // REFUSED WHILE IDLE
    bus_write_error("byte write", ADDRESS_T_X, 32'h0001_2345, 3'd0);
    bus_write_error("halfword write", ADDRESS_T_X, 32'h0001_2345, 3'd1);
    bus_write_error("doubleword write", ADDRESS_T_X, 32'h0001_2345, 3'd3);
    bus_read_error("halfword read", ADDRESS_STATUS, 3'd1);
    bus_read_error("byte read", ADDRESS_T_Y, 3'd0);
    bus_read_error("misaligned", ADDRESS_T_Y + 12'h2, 3'd2);
    bus_write_error("misaligned", ADDRESS_T_Z + 12'h1, 32'h0000_0001, 3'd2);
    bus_read_error("unmapped", 12'h018, 3'd2);
    bus_write_error("unmapped", 12'h01C, 32'hFFFF_FFFF, 3'd2);
    bus_read_error("unmapped", 12'h054, 3'd2);
    bus_write_error("unmapped", 12'h800, 32'hFFFF_FFFF, 3'd2);
    bus_read_error("unmapped", 12'hFFC, 3'd2);
    bus_write_error("VOXEL_SHIFT 4", ADDRESS_VOXEL_SHIFT, 32'd4, 3'd2);
    bus_write_error("VOXEL_SHIFT 16", ADDRESS_VOXEL_SHIFT, 32'd16, 3'd2);
    bus_write_error("VOXEL_SHIFT 0x13", ADDRESS_VOXEL_SHIFT, 32'h13, 3'd2);
    check_pose(0, "pose after refused writes");
    expect_status("after refused writes", (32'h1 << STATUS_DONE) | (32'h1 << STATUS_ABORTED) | (32'h1 << STATUS_BUSY), 32'h0);
    if (ahb_irq) fail("ahb_irq high after refused writes");

    // START WITH NOTHING LOADED
    run_iteration("START with empty scan and map", 0, 9, 1'b1, cycles);
    expect_register("LATENCY after an empty result", ADDRESS_LATENCY, 32'h0);

    // REFUSED WHILE BUSY, AND A SCAN HELD WITHOUT SCAN_LOAD
    load_engine(0);
    vox_before = vox_taken;
    start_iteration("busy errors", 1);
    queue_scan(1, 0, records_of(1), 1'b1, 1'b1);
    expect_status("busy errors", 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY);
    bus_write_error("pose write while busy", ADDRESS_T_X, ~case_registers[0][0], 3'd2);
    bus_write_error("VOXEL_SHIFT write while busy", ADDRESS_VOXEL_SHIFT, 32'd7, 3'd2);
    write_start(2, error);
    if (!error) fail("START while busy got OKAY");
    bus_write(ADDRESS_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    finish_iteration("busy errors", 0, 1, 1'b0, cycles);
    check_pose(0, "pose after writes while busy");
    core_cycles(100);
    expect_equal("second scan beats taken without SCAN_LOAD", vox_taken - vox_before, 0);
    expect_status("second scan waiting", 32'h1 << STATUS_SCAN_LOAD, 32'h0);

    // SCAN_LOAD WHILE BUSY WAITS FOR THE LAST RESULT BEAT
    start_iteration("SCAN_LOAD while busy", 3);
    fabric_cycles(4);
    arm_scan_load();
    finish_iteration("SCAN_LOAD while busy", 0, 3, 1'b0, cycles);
    expect_equal("second scan beats taken before the last result beat",
                 packet_end_vox_taken[packets_checked - 1] - vox_before, 0);
    wait_vox_drained("second scan after the iteration", 400 + 8 * records_of(1));
    send_map(1);
    program_pose(1);
    wait_status("second scan", 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);
    expect_register("second scan", ADDRESS_SCAN_COUNT, records_of(1));
    run_iteration("second scan", 1, 4, 1'b0, cycles);

    // START UNDER AN OPEN SCAN PACKET
    // SCAN_VALID and SCAN_COUNT still show the second scan here. The first beat of the next packet alone must
    // clear both, before any later beat arrives; then the rest of the first half.
    expect_status("before the next scan packet", 32'h1 << STATUS_SCAN_VALID, 32'h1 << STATUS_SCAN_VALID);
    expect_register("SCAN_COUNT before the next scan packet", ADDRESS_SCAN_COUNT, records_of(1));
    arm_scan_load();
    queue_scan(1, 0, 1, 1'b1, 1'b0);
    wait_vox_drained("first beat of a scan", 400);
    fabric_cycles(STATUS_DELAY);
    expect_status("after the first beat of a scan packet", 32'h1 << STATUS_SCAN_VALID, 32'h0);
    expect_register("SCAN_COUNT after the first beat of a scan packet", ADDRESS_SCAN_COUNT, 32'h0);
    queue_scan(1, 1, records_of(1) / 2 - 1, 1'b0, 1'b0);
    wait_vox_drained("first half of a scan", 400);
    fabric_cycles(STATUS_DELAY);
    expect_register("SCAN_COUNT while a packet is open", ADDRESS_SCAN_COUNT, 32'h0);
    start_iteration("START under an open scan", 5);
    fabric_cycles(60);
    expect_no_new_packet("START under an open scan");
    queue_scan(1, records_of(1) / 2, records_of(1) - records_of(1) / 2, 1'b0, 1'b1);
    finish_iteration("START under an open scan", 1, 5, 1'b0, cycles);

    // REFILL OFFERED WHILE BUSY
    start_iteration("refill while busy", 6);
    expect_status("refill while busy", 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY);
    fabric_cycles(4);
    map_before = map_taken;
    queue_map(0, 0, MAP_BEATS, 1'b1, 1'b1);
    finish_iteration("refill while busy", 1, 6, 1'b0, cycles);
    expect_equal("map beats taken before the last result beat", packet_end_map_taken[packets_checked - 1] - map_before, 0);
    wait_map_drained("refill after the iteration", 8 * MAP_BEATS);

    // START AND SCAN_LOAD IN ONE WRITE, WITH NO SCAN OFFERED
    send_map(1);
    bus_write(ADDRESS_CTRL, CTRL_START | CTRL_SCAN_LOAD | (32'd7 << 8));
    finish_iteration("START and SCAN_LOAD in one write", 1, 7, 1'b0, cycles);
    expect_status("START and SCAN_LOAD in one write", 32'h1 << STATUS_SCAN_LOAD, 32'h1 << STATUS_SCAN_LOAD);
    send_scan(1);
    wait_status("scan after the armed START", 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);

    // RESULT HELD BY THE RECEIVER
    res_ready_percent = 0;
    start_iteration("result held", 8);
    fabric_cycles(400);
    expect_status("result held", 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY);
    write_start(9, error);
    if (!error) fail("START with the result held got OKAY");
    res_ready_percent = 100;
    finish_iteration("result held", 1, 8, 1'b0, cycles);

    // INTERRUPT DISABLED
    enable_interrupts('0);
    run_iteration("interrupt disabled", 1, 10, 1'b0, cycles);
  endtask

  // Core reset inside a scan packet or a refill, then what the engine keeps
  task automatic cut_stream(input string what, input bit scan, input int cut_after, input int slot);
    logic [31:0] status;
    logic [31:0] drops;
    longint taken_before;
    longint in_reset_before;
    longint remainder;
    longint cycles;
    if (scan) begin
      arm_scan_load();
      taken_before = vox_taken;
      in_reset_before = vox_taken_in_reset;
      queue_scan(2, 0, SCAN_CAPACITY, 1'b1, 1'b1);
      while (vox_taken < taken_before + cut_after + 1) step_core();
    end else begin
      taken_before = map_taken;
      in_reset_before = map_taken_in_reset;
      queue_map(2, 0, MAP_BEATS, 1'b1, 1'b1);
      while (map_taken < taken_before + cut_after + 1) step_core();
    end
    reset_pulse(RESET_CORE);
    settle_after_reset(what, RESET_CORE);

    // REMAINDER IS DROPPED
    if (scan) begin
      expect_status({what, ": SCAN_LOAD disarmed by the reset"}, 32'h1 << STATUS_SCAN_LOAD, 32'h0);
      arm_scan_load();
      wait_vox_drained({what, ": rest of the cut scan"}, 4 * SCAN_CAPACITY);
      remainder = SCAN_CAPACITY - (cut_after + 1) - (vox_taken_in_reset - in_reset_before);
      wait_status({what, ": rest of the cut scan"}, 32'h1 << STATUS_SCAN_LOAD, remainder != 0 ? 32'h0 : 32'h1 << STATUS_SCAN_LOAD,
                  100, status);
      fabric_cycles(STATUS_DELAY);
      bus_read(ADDRESS_DROP_COUNT, drops);
      expect_equal({what, ": scan beats counted in DROP_COUNT"}, drops[15:0], remainder);
    end else begin
      wait_map_drained({what, ": rest of the cut refill"}, 4 * MAP_BEATS);
      remainder = MAP_BEATS - (cut_after + 1) - (map_taken_in_reset - in_reset_before);
      fabric_cycles(STATUS_DELAY);
      bus_read(ADDRESS_DROP_COUNT, drops);
      expect_equal({what, ": refill beats counted in DROP_COUNT"}, drops[31:16], remainder);
    end
    expect_status({what, ": after the cut"}, (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID), 32'h0);
    expect_register({what, ": after the cut"}, ADDRESS_SCAN_COUNT, 32'h0);

    // EMPTY RESULT, THEN THE NEXT PACKET
    if (scan) begin
      send_map(slot);
    end else begin
      send_scan(slot);
    end
    program_pose(slot);
    run_iteration({what, ": START after the cut"}, slot, take_sequence(), 1'b1, cycles);
    if (scan) begin
      send_scan(slot);
    end else begin
      send_map(slot);
    end
    wait_status({what, ": next packet"}, (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_SCAN_LOAD),
                (32'h1 << STATUS_SCAN_VALID) | (32'h1 << STATUS_MAP_VALID), 100, status);
    expect_register({what, ": next packet"}, ADDRESS_SCAN_COUNT, records_of(slot));
    run_iteration({what, ": next packet"}, slot, take_sequence(), 1'b0, cycles);
  endtask

  task automatic test_core_reset_stream();
    longint cycles;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    string cut_what [5];
    bit    cut_scan [5];
    int    cut_after [5];
    int    cut_slot [5];
    cut_what = '{"scan cut after beat 0", "scan cut after beat 300", "scan cut after beat 1022",
                 "refill cut in the index", "refill cut in the records"};
    cut_scan = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    cut_after = '{0, 300, 1022, 200, 700};
    cut_slot = '{0, 1, 0, 0, 0};
    load_case(0, "single_pair");
    load_case(1, "three_hits");
    load_case(2, "workload");
    power_up_reset();
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);

    // PACKETS OF THE WRONG LENGTH
    arm_scan_load();
    queue_scan(2, 0, SCAN_CAPACITY, 1'b1, 1'b0);
    vox_queue.push_back({1'b0, 1'b1, scan_records[0][0]});
    wait_vox_drained("scan of 1,025 beats", 8 * SCAN_CAPACITY);
    wait_status("scan of 1,025 beats", 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);
    expect_status("scan of 1,025 beats", 32'h1 << STATUS_SCAN_VALID, 32'h0);
    expect_register("scan of 1,025 beats", ADDRESS_SCAN_COUNT, 32'h0);
    expect_register("scan of 1,025 beats: DROP_COUNT", ADDRESS_DROP_COUNT, 32'h0000_0001);
    send_map(0);
    program_pose(0);
    wait_status("refill after the long scan", 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, 100, status);
    run_iteration("START after a scan of 1,025 beats", 0, take_sequence(), 1'b1, cycles);
    send_scan(0);
    queue_map(0, 0, MAP_BEATS - 1, 1'b1, 1'b1);
    wait_map_drained("refill of 1,023 beats", 8 * MAP_BEATS);
    fabric_cycles(STATUS_DELAY);
    expect_status("refill of 1,023 beats", (32'h1 << STATUS_MAP_VALID) | (32'h1 << STATUS_SCAN_VALID), 32'h1 << STATUS_SCAN_VALID);
    run_iteration("START after a refill of 1,023 beats", 0, take_sequence(), 1'b1, cycles);
    queue_map(0, 0, MAP_BEATS, 1'b1, 1'b0);
    map_queue.push_back({1'b0, 1'b1, map_beats[0][0]});
    wait_map_drained("refill of 1,025 beats", 8 * MAP_BEATS);
    fabric_cycles(STATUS_DELAY);
    expect_status("refill of 1,025 beats", 32'h1 << STATUS_MAP_VALID, 32'h0);
    expect_register("refill of 1,025 beats: DROP_COUNT", ADDRESS_DROP_COUNT, 32'h0001_0001);
    run_iteration("START after a refill of 1,025 beats", 0, take_sequence(), 1'b1, cycles);
    send_map(0);
    wait_status("complete refill", 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, 100, status);
    run_iteration("complete refill after the wrong lengths", 0, take_sequence(), 1'b0, cycles);

    // Idle reset after a full scan, with the scan-buffer write gate closed
    send_map(0);
    arm_scan_load();
    queue_scan(2, 0, SCAN_CAPACITY, 1'b1, 1'b1);
    wait_vox_drained("full scan", 8 * SCAN_CAPACITY);
    wait_status("full scan", (32'h1 << STATUS_SCAN_LOAD) | (32'h1 << STATUS_MAP_VALID), 32'h1 << STATUS_MAP_VALID, 100, status);
    expect_register("full scan", ADDRESS_SCAN_COUNT, SCAN_CAPACITY);
    core_cycles(50);

    // A long reset, with the host writing into it and a refill held from its second cycle
    core_rst_n = 1'b0;
    core_cycles(2);
    queue_map(0, 0, MAP_BEATS, 1'b1, 1'b1);
    fabric_cycles(6);
    read_status(status);
    if ((status & 32'h7F) != (32'h1 << STATUS_CORE_RESET)) begin
      fail($sformatf("STATUS during a core reset is %s, expected CORE_RESET alone in bits 6:0", status_text(status)));
    end
    write_start(40, error);
    if (!error) fail("START during a core reset got OKAY");
    bus_write_error("SCAN_LOAD during a core reset", ADDRESS_CTRL, CTRL_SCAN_LOAD, 3'd2);
    bus_write(ADDRESS_T_Z, case_registers[0][2]);
    core_rst_n = 1'b1;
    settle_after_reset("long core reset", RESET_CORE);
    check_reset_state("long core reset", RESET_CORE);
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    wait_map_drained("refill from the first cycle", 8 * MAP_BEATS);
    expect_no_new_packet("START during a core reset");
    program_pose(0);
    wait_status("refill from the first cycle", 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, 100, status);
    run_iteration("START with no scan after an idle core reset", 0, take_sequence(), 1'b1, cycles);
    send_scan(0);
    run_iteration("scan after an idle core reset", 0, take_sequence(), 1'b0, cycles);

    for (int i = 0; i < 5; i++) begin
      cut_stream(cut_what[i], cut_scan[i], cut_after[i], cut_slot[i]);
    end
  endtask

  task automatic test_core_reset_iteration();
    load_case(0, "single_pair");
    load_case(1, "three_hits");
    power_up_reset();
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    load_engine(0);
    measure_baseline(0);

    // Each fabric cycle of the START crossing, then across the iteration
    for (int offset = 0; offset <= 8; offset++) begin
      add_scenario($sformatf("core reset %0d fabric cycles after START", offset), 0, 0, RESET_CORE, AT_FABRIC_CYCLE,
                   offset, 0.1 + 0.7 * (offset % 3));
    end
    for (int part = 1; part <= 3; part++) begin
      add_scenario($sformatf("core reset at %0d/4 of the iteration", part), 0, 0, RESET_CORE, AT_FABRIC_CYCLE,
                   int'(baseline_fabric_cycles * part / 4), 0.0);
    end

    // Cut result packets, then the DONE crossing
    foreach (cut_beats[i]) begin
      add_scenario($sformatf("core reset after result beat %0d", cut_beats[i]), 0, 0, RESET_CORE, AT_RESULT_BEAT,
                   1000 * cut_beats[i], 0.0);
    end
    foreach (done_delays[i]) begin
      add_scenario($sformatf("core reset %0d cycles after the last result beat", done_delays[i]), 0, 0, RESET_CORE,
                   AT_RESULT_BEAT, 1000 * (RESULT_BEATS - 1) + done_delays[i], 0.0);
    end
    add_scenario("core reset between DONE and its clear", 0, 0, RESET_CORE, AFTER_DONE, 0, 0.0);
    add_scenario("core reset in the middle of three hits", 1, 0, RESET_CORE, AT_FABRIC_CYCLE, middle_of(1), 0.0);
  endtask

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // A transfer to pose or constant register index whose address phase or wait cycle meets a fabric
  // reset, at start_ns after a fabric edge
  task automatic transfer_into_fabric_reset(input string what, input real start_ns, input bit write, input int index,
                                            input logic [31:0] data, input bit expect_error);
    logic [11:0] address;
    logic [31:0] kept;
    logic [31:0] read_data;
    logic [31:0] value;
    bit error;
    address = ADDRESS_POSE + 12'(4 * index);
    kept = case_registers[0][index] & pose_mask(index);
    @(posedge fabric_clk);
    fork
      begin
        #(start_ns) fabric_rst_n = 1'b0;
        #(FABRIC_RESET_MIN_NS) fabric_rst_n = 1'b1;
      end
    join_none
    queue_transfer(write, address, write ? data : 32'h0, 3'd2);
    ahb_run(1'b1);
    error = transfer_error[0];
    read_data = transfer_read[0];
    wait (fabric_rst_n);
    settle_after_reset(what, RESET_FABRIC);
    bus_read(address, value);

    if (expect_error != error) begin
      fail($sformatf("%s: got %s, expected %s", what, response_name(error), response_name(expect_error)));
    end
    if (write && !error && value != (data & pose_mask(index))) begin
      fail($sformatf("%s: answered OKAY, but %03h reads %08h, written %08h", what, address, value, data & pose_mask(index)));
    end
    if ((!write || error) && value != kept) begin
      fail($sformatf("%s: answered %s, but %03h reads %08h, held %08h", what, response_name(error), address, value, kept));
    end
    if (!write && !error && read_data != kept) begin
      fail($sformatf("%s: answered OKAY with %08h, but %03h holds %08h", what, read_data, address, kept));
    end

    if (write && !error) begin
      bus_write(address, case_registers[0][index]);
    end
  endtask

  // A write placed in the first fabric cycle after the pin rises
  task automatic write_after_fabric_reset(input string what, input bit shared, input bit expect_error);
    logic [31:0] value;
    bit error;
    logic [31:0] written;
    written = ~case_registers[0][1];
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    fabric_cycles(2);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    shared_bus = shared;
    queue_transfer(1'b1, ADDRESS_T_Y, written, 3'd2);
    ahb_run(1'b1);
    shared_bus = 1'b0;
    error = transfer_error[0];
    settle_after_reset(what, RESET_FABRIC);
    bus_read(ADDRESS_T_Y, value);
    if (expect_error != error) begin
      fail($sformatf("%s: got %s, expected %s", what, response_name(error), response_name(expect_error)));
    end
    if (!error && value != (written & pose_mask(1))) begin
      fail($sformatf("%s: answered OKAY, but T_Y reads %08h", what, value));
    end
    if (error && value != (case_registers[0][1] & pose_mask(1))) begin
      fail($sformatf("%s: answered ERROR, but T_Y reads %08h", what, value));
    end
    bus_write(ADDRESS_T_Y, case_registers[0][1]);
  endtask

  task automatic test_fabric_reset();
    longint cycles;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int seq;
    load_case(0, "single_pair");
    load_case(1, "three_hits");
    power_up_reset();
    program_pose(0);

    // AHB TRANSFERS AROUND FABRIC RESETS
    transfer_into_fabric_reset("write whose address phase meets a fabric reset", 0.2, 1'b1, 0, ~case_registers[0][0], 1'b1);
    transfer_into_fabric_reset("write whose wait cycle meets a fabric reset", fabric_period_ns + 0.2, 1'b1, 0,
                               ~case_registers[0][0], 1'b0);
    transfer_into_fabric_reset("read whose wait cycle meets a fabric reset", fabric_period_ns + 0.2, 1'b0, 1, 32'h0, 1'b0);
    transfer_into_fabric_reset("refused VOXEL_SHIFT write whose wait cycle meets a fabric reset", fabric_period_ns + 0.2,
                               1'b1, 10, 32'h3, 1'b1);
    fork
      begin
        fabric_rst_n = 1'b0;
        #(FABRIC_RESET_MIN_NS + 2.0 * fabric_period_ns) fabric_rst_n = 1'b1;
      end
    join_none
    fabric_cycles(1);
    shared_bus = 1'b1;
    bus_access(1'b1, ADDRESS_T_X, ~case_registers[0][0], 3'd2, value, error);
    shared_bus = 1'b0;
    if (!error) fail("write taken during a fabric reset through another slave's hready got OKAY");
    wait (fabric_rst_n);
    settle_after_reset("write during a fabric reset", RESET_FABRIC);
    check_pose(0, "pose after a write during a fabric reset");
    write_after_fabric_reset("write in the first cycle after a fabric reset", 1'b0, 1'b0);
    write_after_fabric_reset("write in the first cycle after a fabric reset, through another slave's hready", 1'b1, 1'b1);
    check_pose(0, "pose after the writes around fabric resets");
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);

    // Once in the middle of a long iteration
    load_engine(1);
    seq = take_sequence();
    start_iteration("fabric reset in the middle of three hits", seq);
    fabric_cycles(middle_of(1));
    reset_pulse(RESET_FABRIC);
    settle_after_reset("fabric reset in the middle of three hits", RESET_FABRIC);
    expect_status("fabric reset in the middle of three hits", 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY);
    write_start(take_sequence(), error);
    if (!error) fail("START after a fabric reset with the core still busy got OKAY");
    bus_write_error("pose write after a fabric reset with the core still busy", ADDRESS_T_X, 32'h0, 3'd2);
    wait_status("fabric reset in the middle of three hits", 32'h1 << STATUS_BUSY, 32'h0, iteration_limit(1), status);
    wait_packets("fabric reset in the middle of three hits", packets_checked + 1, 200);
    if (packets.size() > packets_checked) begin
      check_packet("fabric reset in the middle of three hits", packets_checked, 1, seq, 1'b0);
      packets_checked++;
    end
    expect_no_new_packet("fabric reset in the middle of three hits");
    if (!status[STATUS_DONE]) fail("DONE not set by the report that came after a fabric reset");
    if (status[STATUS_DONE]) expect_equal("DONE_SEQ after a fabric reset", status[15:8], seq & 8'hFF);
    clear_done("fabric reset in the middle of three hits");
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    check_pose(1, "pose kept through a fabric reset in the middle of three hits");

    // Each fabric cycle of the START crossing, at two points of the cycle
    load_engine(0);
    measure_baseline(0);
    for (int offset = 0; offset <= 8; offset++) begin
      add_scenario($sformatf("fabric reset %0d fabric cycles after START", offset), 0, 0, RESET_FABRIC, AT_FABRIC_CYCLE,
                   offset, 0.1);
      add_scenario($sformatf("fabric reset %0d.5 fabric cycles after START", offset), 0, 0, RESET_FABRIC, AT_FABRIC_CYCLE,
                   offset, fabric_period_ns / 2.0);
    end
    for (int part = 1; part <= 3; part++) begin
      add_scenario($sformatf("fabric reset at %0d/4 of the iteration", part), 0, 0, RESET_FABRIC, AT_FABRIC_CYCLE,
                   int'(baseline_fabric_cycles * part / 4), 0.0);
    end
    foreach (done_delays[i]) begin
      add_scenario($sformatf("fabric reset %0d cycles after the last result beat", done_delays[i]), 0, 0, RESET_FABRIC,
                   AT_RESULT_BEAT, 1000 * (RESULT_BEATS - 1) + done_delays[i], 0.0);
    end
    add_scenario("fabric reset between DONE and its clear", 0, 0, RESET_FABRIC, AFTER_DONE, 0, 0.0);
  endtask

  // Random traffic with no reset applied, then both resets at their minimum length
  task automatic random_start();
    logic [31:0] unused;
    bit error;
    logic [11:0] address;
    res_ready_percent = 50;
    vox_gap_percent = 30;
    map_gap_percent = 30;
    for (int i = 0; i < 200; i++) begin
      vox_queue.push_back({$urandom_range(7) == 0, $urandom_range(7) == 0, {8{$urandom()}}});
      map_queue.push_back({$urandom_range(7) == 0, $urandom_range(7) == 0, {8{$urandom()}}});
    end
    for (int i = 0; i < 60; i++) begin
      address = $urandom_range(3) == 0 ? 12'($urandom()) & 12'hFFC : 12'(4 * $urandom_range(20));
      bus_access(1'($urandom_range(1)), address, $urandom(), $urandom_range(3) == 0 ? 3'($urandom_range(3)) : 3'd2, unused, error);
    end

    // Withdraw the streams, so no stale beat waits across the reset
    vox_queue.delete();
    map_queue.delete();
    @(posedge core_clk);
    vox_valid <= 1'b0;
    map_valid <= 1'b0;
    vox_gap_percent = 0;
    map_gap_percent = 0;
    res_ready_percent = 100;

    fork
      begin
        wait (!core_rst_n);
        core_cycles(2);
        judging = 1'b1;
      end
    join_none
    reset_pulse(RESET_BOTH);
    settle_after_reset("reset from a random start", RESET_BOTH);
    core_cycles(50);
    packets_checked = packets.size();
  endtask

  task automatic test_reset_together();
    longint cycles;
    logic [31:0] status;
    load_case(0, "single_pair");
    random_start();
    check_reset_state("reset from a random start", RESET_BOTH);
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);

    // A fabric reset alone while a refill streams in
    queue_map(0, 0, MAP_BEATS, 1'b1, 1'b1);
    core_cycles(150);
    reset_pulse(RESET_FABRIC);
    settle_after_reset("fabric reset during a refill", RESET_FABRIC);
    enable_interrupts(IRQ_DONE | IRQ_ABORTED);
    wait_map_drained("refill through a fabric reset", 8 * MAP_BEATS);
    wait_status("refill through a fabric reset", 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, 100, status);
    send_scan(0);
    program_pose(0);
    loaded_slot = 0;
    wait_status("scan after a fabric reset", 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);
    run_iteration("after a fabric reset during a refill", 0, take_sequence(), 1'b0, cycles);
    measure_baseline(0);

    // Both resets across the START crossing, the iteration and the result, released in both orders
    for (int offset = 0; offset <= 6; offset++) begin
      add_scenario($sformatf("both resets %0d fabric cycles after START", offset), 0, 0,
                   offset % 2 == 0 ? RESET_BOTH : RESET_BOTH_FABRIC_LAST, AT_FABRIC_CYCLE, offset, 0.3 * offset);
    end
    add_scenario("both resets in the middle of the iteration", 0, 0, RESET_BOTH, AT_FABRIC_CYCLE,
                 int'(baseline_fabric_cycles / 2), 0.0);
    add_scenario("both resets after result beat 3", 0, 0, RESET_BOTH_FABRIC_LAST, AT_RESULT_BEAT, 3000, 0.0);
    add_scenario("both resets after the last result beat", 0, 0, RESET_BOTH, AT_RESULT_BEAT, 1000 * (RESULT_BEATS - 1) + 3, 0.0);
  endtask

  // READY THROUGH A CORE RESET
  // A stream's ready must be 0 at every core_clk edge from the fall of core_rst_n
  // to the second edge after it rises, while the internal reset still holds the buffer.
  localparam int SHORT_SCAN = 16;
  localparam int STRAY_BEATS = 3;
  localparam int HELD_IN_PACKET = 0;              // beat N of a packet, beat 0 opening it
  localparam int HELD_STRAY = 1;                  // beat N of stray beats outside a packet
  localparam int HELD_AFTER_STRAY = 2;            // first beat of a packet, after two stray beats

  bit    ready_watch = 1'b0;
  string ready_what = "";
  int    edges_since_release = 2;
  int    ready_reset_edge = 0;
  int    ready_placements = 0;

  always @(negedge core_rst_n) begin
    edges_since_release = 0;
    ready_reset_edge = 0;
  end

  always @(posedge core_clk) begin : ready_watcher
    string when;
    string taken;
    if (ready_watch && (!core_rst_n || edges_since_release < 2)) begin
      ready_reset_edge++;
      when = $sformatf("core_clk edge %0d of the core reset, %0.3f ns after core_rst_n fell", ready_reset_edge,
                       $realtime - core_reset_time);
      if (core_rst_n) begin
        when = {when, " and after it rose"};
      end
      taken = ", so the beat on the port was taken";
      if (map_ready) begin
        fail($sformatf("%s: map_ready 1 at %s%s", ready_what, when, map_valid ? taken : ""));
      end
      if (vox_ready) begin
        fail($sformatf("%s: vox_ready 1 at %s%s", ready_what, when, vox_valid ? taken : ""));
      end
    end
    if (core_rst_n && edges_since_release < 2) begin
      edges_since_release++;
    end
  end

  task automatic push_beat(input bit scan, input bit first, input bit last, input int index);
    if (scan) begin
      vox_queue.push_back({first, last, scan_records[0][index]});
    end else begin
      map_queue.push_back({first, last, map_beats[0][index]});
    end
  endtask

  // Waits for beat held of the queued beats to meet ready 1, resets the core fall_ns
  // after that edge, then checks that the beat waited and what the engine holds
  task automatic ready_through_reset(input bit scan, input int layout, input int beats, input int held, input real fall_ns);
    string what;
    string stream;
    longint taken_before;
    longint taken_at_fall;
    int waited;
    int dropped;
    bit stored;
    logic [31:0] status;
    logic [31:0] drops;
    case (layout)
      HELD_IN_PACKET: what = $sformatf("beat %0d of a %0d-beat packet", held, beats);
      HELD_STRAY: what = $sformatf("stray beat %0d outside a packet", held);
      default: what = "first beat of a packet after stray beats";
    endcase
    stream = "refill";
    if (scan) begin
      stream = "scan";
    end
    what = $sformatf("%s reset %0.2f ns after an edge, %s on the port", stream, fall_ns, what);
    ready_what = what;
    stored = (layout == HELD_IN_PACKET && held == 0) || layout == HELD_AFTER_STRAY;
    dropped = layout == HELD_STRAY ? STRAY_BEATS - held : stored ? 0 : beats - held;

    // BEATS ON THE PORT
    if (scan) begin
      arm_scan_load();
    end
    if (layout != HELD_IN_PACKET) begin
      for (int i = 0; i < (layout == HELD_STRAY ? STRAY_BEATS : 2); i++) begin
        push_beat(scan, 1'b0, 1'b0, i);
      end
    end
    if (layout != HELD_STRAY) begin
      for (int i = 0; i < beats; i++) begin
        push_beat(scan, i == 0, i == beats - 1, i);
      end
    end
    taken_before = scan ? vox_taken : map_taken;
    waited = 0;
    step_core();
    while (waited < 8 * MAP_BEATS && !(scan ? vox_taken - taken_before == held && vox_valid && vox_ready
                                            : map_taken - taken_before == held && map_valid && map_ready)) begin
      step_core();
      waited++;
    end
    if (waited >= 8 * MAP_BEATS) begin
      fail({what, ": the beat never met ready 1"});
    end

    // RESET
    #(fall_ns - 0.05);
    taken_at_fall = scan ? vox_taken : map_taken;
    ready_watch = 1'b1;
    reset_pulse(RESET_CORE);
    settle_after_reset(what, RESET_CORE);
    ready_watch = 1'b0;
    ready_placements++;

    // STATE AFTER THE RESET
    expect_status({what, ": after the reset"}, 32'h7F, 32'h0);
    expect_register({what, ": after the reset"}, ADDRESS_SCAN_COUNT, 32'h0);
    expect_register({what, ": after the reset"}, ADDRESS_LATENCY, 32'h0);
    if (scan) begin
      expect_register({what, ": after the reset"}, ADDRESS_DROP_COUNT, 32'h0);
      if (vox_taken != taken_at_fall || !vox_valid) begin
        fail({what, ": the held beat left the port before SCAN_LOAD was armed again"});
      end
      arm_scan_load();
    end

    // HELD BEAT AND THE REST
    if (scan) begin
      wait_vox_drained(what, 8 * SCAN_CAPACITY);
      if (layout != HELD_STRAY) begin
        wait_status({what, ": last beat"}, 32'h1 << STATUS_SCAN_LOAD, 32'h0, 100, status);
      end
    end else begin
      wait_map_drained(what, 8 * MAP_BEATS);
      if (stored) begin
        wait_status({what, ": refill"}, 32'h1 << STATUS_MAP_VALID, 32'h1 << STATUS_MAP_VALID, 100, status);
      end
    end
    fabric_cycles(STATUS_DELAY);
    bus_read(ADDRESS_DROP_COUNT, drops);
    expect_equal({what, ": beats counted in DROP_COUNT"}, scan ? drops[15:0] : drops[31:16], dropped);
    expect_equal({what, ": other stream's DROP_COUNT"}, scan ? drops[31:16] : drops[15:0], 0);
    if (scan) begin
      expect_status({what, ": SCAN_VALID"}, 32'h1 << STATUS_SCAN_VALID, 32'(stored) << STATUS_SCAN_VALID);
      expect_register({what, ": SCAN_COUNT"}, ADDRESS_SCAN_COUNT, stored ? beats : 0);
    end else begin
      expect_status({what, ": MAP_VALID"}, 32'h1 << STATUS_MAP_VALID, 32'(stored) << STATUS_MAP_VALID);
    end

    // NEXT SCAN PACKET
    if (scan && !stored) begin
      arm_scan_load();
      queue_scan(0, 0, SHORT_SCAN, 1'b1, 1'b1);
      wait_vox_drained({what, ": next packet"}, 8 * SHORT_SCAN + 400);
      wait_status({what, ": next packet"}, (32'h1 << STATUS_SCAN_LOAD) | (32'h1 << STATUS_SCAN_VALID),
                  32'h1 << STATUS_SCAN_VALID, 100, status);
      expect_register({what, ": next packet"}, ADDRESS_SCAN_COUNT, SHORT_SCAN);
    end
  endtask

  task automatic test_core_reset_ready();
    int  layouts [12];
    int  held [12];
    real fall [12];
    load_case(0, "workload");
    power_up_reset();

    // REFILL
    layouts = '{HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET,
                HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_STRAY, HELD_STRAY, HELD_AFTER_STRAY};
    held = '{0, 1, 2, 5, 100, 511, 512, 700, 1023, 0, 2, 2};
    fall = '{0.3, 0.3, 0.1, 0.85, 0.5, 0.3, 0.64, 0.15, 0.3, 0.3, 0.7, 0.85};
    for (int i = 0; i < 12; i++) begin
      ready_through_reset(1'b0, layouts[i], MAP_BEATS, held[i], fall[i]);
    end

    // SCAN WITH SCAN_LOAD ARMED
    layouts = '{HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET, HELD_IN_PACKET,
                HELD_IN_PACKET, HELD_STRAY, HELD_STRAY, HELD_STRAY, HELD_AFTER_STRAY, HELD_IN_PACKET};
    held = '{0, 1, 2, 7, 14, 15, 9, 0, 1, 2, 2, 1000};
    fall = '{0.3, 0.3, 0.1, 0.6, 0.85, 0.3, 0.45, 0.3, 0.5, 0.15, 0.7, 0.3};
    for (int i = 0; i < 12; i++) begin
      ready_through_reset(1'b1, layouts[i], i == 11 ? SCAN_CAPACITY : SHORT_SCAN, held[i], fall[i]);
    end
    $display("core reset ready: %0d reset placements with a beat held on the port", ready_placements);
  endtask

  // STATUS THROUGH A CORE RESET
  // Core resets swept past a rising edge common to both clocks, each followed by
  // an empty result, whose DONE must come within DONE_WINDOW fabric cycles.
  localparam int  SWEEP_POSITIONS = 120;
  localparam real SWEEP_STEP_NS = 0.1;
  localparam int  SWEEP_STRIDE = 37;              // coprime to SWEEP_POSITIONS
  localparam int  START_DELAYS = 6;               // fabric cycles, 0 to 5
  localparam int  DONE_WINDOW = 12;
  localparam int  STATUS_READS = 8;

  realtime core_rise_time = 0.0;
  realtime fabric_rise_time = 0.0;
  longint  irq_rise_fabric_cycle = -1;
  int      status_positions = 0;
  bit      status_start_open = 1'b0;          // the last START ended in no DONE

  always @(posedge core_clk) core_rise_time = $realtime;
  always @(posedge fabric_clk) fabric_rise_time = $realtime;

  // ahb_irq rises one fabric cycle after DONE
  always @(posedge ahb_irq) begin : irq_timer
    #(0.01);
    irq_rise_fabric_cycle = fabric_cycle;
  end

  // Returns 10 ps after a fabric_clk edge on which core_clk rises too
  task automatic wait_common_edge(input string what);
    int waited;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      #(0.01);
      waited++;
    end while (core_rise_time != fabric_rise_time && waited < 8);
    if (core_rise_time != fabric_rise_time) begin
      fail($sformatf("%s: no core_clk edge on a fabric_clk edge in %0d cycles", what, waited));
    end
  endtask

  task automatic status_after_reset(input string what, input real offset_ns, input int start_delay);
    logic [31:0] status;
    logic [31:0] due;
    logic [31:0] unused;
    bit error;
    bit done;
    bit out_of_order;
    int seq;
    int packets_before;
    int reads;
    longint edges;

    // RESET AT THE POSITION
    wait_common_edge(what);
    #(offset_ns - 0.01);
    reset_pulse(RESET_CORE);
    settle_after_reset(what, RESET_CORE);
    // A START left open by the position before is aborted by this reset
    expect_status({what, ": after the reset"}, 32'h7F, 32'(status_start_open) << STATUS_ABORTED);
    if (status_start_open) begin
      bus_write(ADDRESS_STATUS, 32'h1 << STATUS_ABORTED);
    end
    status_positions++;

    // EMPTY RESULT
    fabric_cycles(start_delay);
    seq = take_sequence();
    due = (32'(seq) << 8) | (32'h1 << STATUS_DONE);
    packets_before = packets.size();
    irq_rise_fabric_cycle = -1;
    write_start(seq, error);
    if (error) begin
      fail($sformatf("%s: START %0d got ERROR", what, seq));
    end

    // STATUS UNTIL DONE, READ BACK TO BACK
    done = 1'b0;
    out_of_order = 1'b0;
    reads = 0;
    while (!done && !error && reads < 6 * STATUS_READS) begin
      for (int i = 0; i < STATUS_READS; i++) begin
        queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, 3'd2);
      end
      ahb_run(1'b0);
      for (int i = 0; i < STATUS_READS; i++) begin
        status = transfer_read[i];
        reads++;
        if (transfer_error[i]) begin
          fail($sformatf("%s: read %0d of STATUS got ERROR", what, reads));
        end else if ((status[STATUS_BUSY] == status[STATUS_DONE] || status[STATUS_ABORTED]) && !out_of_order) begin
          fail($sformatf("%s: read %0d of STATUS after START %0d is %s, expected exactly one of BUSY and DONE", what, reads, seq,
                         status_text(status)));
          out_of_order = 1'b1;
        end else if (status[STATUS_DONE] && !done) begin
          if ((status & STATUS_FIELDS) != due) begin
            fail($sformatf("%s: STATUS reads %08h where %08h was due for START SEQ %02h", what, status, due, seq));
          end
          done = 1'b1;
        end
      end
    end
    if (!done && !error) begin
      fail($sformatf("%s: STATUS reads %08h (%s) %0d reads after START, where %08h was due for START SEQ %02h", what, status,
                     status_text(status), reads, due, seq));
    end
    status_start_open = !done && !error;

    // DONE AGAINST THE LAST RESULT BEAT
    wait_packets(what, packets_before + 1, 200);
    if (packets.size() > packets_before) begin
      check_packet(what, packets_before, 0, seq, 1'b1);
      if (done && irq_rise_fabric_cycle < 0) begin
        fail({what, ": ahb_irq did not rise with DONE"});
      end else if (done) begin
        edges = irq_rise_fabric_cycle - packet_end_fabric_cycle[packets_before] - 1;
        if (edges < 1 || edges > DONE_WINDOW) begin
          fail($sformatf("%s: DONE set at fabric_clk edge %0d after the last result beat, expected 1 to %0d", what, edges,
                         DONE_WINDOW));
        end
      end
    end
    packets_checked = packets.size();

    // NEXT WRITES
    bus_access(1'b1, ADDRESS_T_X, 32'(seq), 3'd2, unused, error);
    if (error) begin
      fail({what, ": write of T_X after the result got ERROR"});
    end
    clear_done(what);
  endtask

  // Each reset restarts the status handshake at a point set by its own phase, so the
  // positions are taken in a stride, each reset meeting a handshake restarted at a
  // distant phase. START waits a few fabric cycles more at each step, so that the
  // last result beat meets the handshake at different points.
  task automatic sweep_status_resets(input string clocks);
    real offset_ns;
    for (int step = 0; step < SWEEP_POSITIONS; step++) begin
      offset_ns = 0.05 + SWEEP_STEP_NS * ((step * SWEEP_STRIDE) % SWEEP_POSITIONS);
      status_after_reset($sformatf("%s clocks, core reset %0.2f ns after a common edge", clocks, offset_ns), offset_ns,
                         step % START_DELAYS);
    end
  endtask

  task automatic test_status_reset();
    power_up_reset();
    enable_interrupts(IRQ_DONE);
    sweep_status_resets("1.0/2.5 ns");
    restart_clocks(0.941, 2.823);
    fabric_cycles(4);
    sweep_status_resets("0.941/2.823 ns");
    $display("status reset: %0d core reset positions, each followed by an empty result", status_positions);
  endtask

  // MAIN
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : main
    string tests [12];
    bit known;
    tests = '{"workload", "single_pair", "three_hits", "index_stress", "cases", "host", "core_reset_stream",
              "core_reset_iteration", "fabric_reset", "reset_together", "core_reset_ready", "status_reset"};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.941;
    end

    // CLOCKS OF THE TEST
    if (test_name == "status_reset") begin
      choose_coinciding_clocks(1.0, 2.5);
    end
    clocks_running = 1'b1;

    known = 1'b0;
    foreach (tests[i]) begin
      known |= tests[i] == test_name;
    end
    if (!known) begin
      fail({"unknown test ", test_name});
      $finish;
    end
    watchdog_ns = 150000.0;
    test_started = 1'b1;
    wait (test_finished);
    run_scenarios();
    core_cycles(200);
    expect_no_new_packet("end of run");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  end

  initial begin : workload_run
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : single_pair_run
    wait (test_started);
    if (test_name == "single_pair") begin
      test_single_pair();
      test_finished = 1'b1;
    end
  end

  initial begin : three_hits_run
    wait (test_started);
    if (test_name == "three_hits") begin
      test_three_hits();
      test_finished = 1'b1;
    end
  end

  initial begin : index_stress_run
    wait (test_started);
    if (test_name == "index_stress") begin
      test_index_stress();
      test_finished = 1'b1;
    end
  end

  initial begin : cases_run
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin : host_run
    wait (test_started);
    if (test_name == "host") begin
      test_host();
      test_finished = 1'b1;
    end
  end

  initial begin : core_reset_stream_run
    wait (test_started);
    if (test_name == "core_reset_stream") begin
      test_core_reset_stream();
      test_finished = 1'b1;
    end
  end

  initial begin : core_reset_iteration_run
    wait (test_started);
    if (test_name == "core_reset_iteration") begin
      test_core_reset_iteration();
      test_finished = 1'b1;
    end
  end

  initial begin : fabric_reset_run
    wait (test_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_together_run
    wait (test_started);
    if (test_name == "reset_together") begin
      test_reset_together();
      test_finished = 1'b1;
    end
  end

  initial begin : core_reset_ready_run
    wait (test_started);
    if (test_name == "core_reset_ready") begin
      test_core_reset_ready();
      test_finished = 1'b1;
    end
  end

  initial begin : status_reset_run
    wait (test_started);
    if (test_name == "status_reset") begin
      test_status_reset();
      test_finished = 1'b1;
    end
  end

endmodule
