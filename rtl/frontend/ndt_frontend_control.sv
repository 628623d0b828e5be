// Iteration control, scan buffer read sequencing and the Gaussian schedule.
module ndt_frontend_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        start_request,    // fe_start at the port
  input  logic        start,            // fe_start taken while done
  input  logic [10:0] scan_count,
  input  logic        pop,
  output logic        running,
  output logic [8:0]  setup,
  output logic [17:2] stage,          // Gaussian steps, record at the port in step 2
  output logic        read_enable,
  output logic [9:0]  read_address,
  output logic [1:0]  fill_tag,
  output logic        mean_write,
  output logic        complete,
  output logic        done
);

  localparam int QUEUE_ENTRIES = 4;
  localparam logic [2:0] READ_SPACING = 3'd5;   // a read every 6 cycles at most

  logic        empty_scan;
  logic        finished;
  logic        running_next;
  logic        read;
  logic [10:0] remaining;
  logic [9:0]  next_address;
  logic [2:0]  spacing;
  logic [2:0]  reserved;
  logic [1:0]  read_pending;

  // START AND END
  assign empty_scan = scan_count == 11'd0;
  assign finished = running && remaining == 11'd0 && reserved == 3'd0;

  always_comb begin
    running_next = running;
    if (start) begin
      running_next = !empty_scan;
    end else if (finished) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b1;
    end else begin
      running <= running_next;
      done <= !(start_request && done) && !running_next;
    end
  end

  // ROTATION SETUP STEPS
  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 9'd0;
    end else begin
      setup <= {setup[7:0], start && !empty_scan};
    end
  end

  // READ ISSUE
  // A read reserves its queue entry, so the queue can never overflow.
  assign read = running
             && setup[4:0] == 5'd0
             && remaining != 11'd0
             && spacing == 3'd0
             && reserved != 3'(QUEUE_ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 11'd0;
      next_address <= 10'd0;
      spacing <= 3'd0;
      reserved <= 3'd0;
      read_enable <= 1'b0;
      read_address <= 10'd0;
    end else begin
      if (start) begin
        remaining <= scan_count;
        next_address <= 10'd0;
      end else if (read) begin
        remaining <= remaining - 11'd1;
        next_address <= next_address + 10'd1;
      end

      if (read) begin
        spacing <= READ_SPACING;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end

      reserved <= reserved + 3'(read) - 3'(pop);

      read_enable <= read;
      if (read) begin
        read_address <= next_address;
      end
    end
  end

  // GAUSSIAN STEPS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 2'd0;
      stage <= 16'd0;
      fill_tag <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], read};
      stage <= {stage[16:2], read_pending[1]};
      if (complete) begin
        fill_tag <= fill_tag + 2'd1;
      end
    end
  end

  assign mean_write = stage[13];
  assign complete = stage[17];

endmodule
