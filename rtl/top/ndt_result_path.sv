// Sum read-out of the four lanes, their reduction to 28 terms and the result stream.
module ndt_result_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_begin,
  input  logic        result_empty,
  input  logic [7:0]  sequence_number,
  output logic        result_finished,
  // lanes
  output logic [3:0]  sum_read,
  input  logic [3:0]  sum_valid,
  input  logic [3:0][15:0] sum_data,
  // result stream
  output logic        res_valid,
  output logic        res_first,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int TERMS      = 28;
  localparam int FIFO_DEPTH = 4;

  logic        active;
  logic        empty_mode;
  logic        header_pending;
  logic [4:0]  terms_requested;
  logic [4:0]  terms_sent;
  logic [1:0]  read_beat;
  logic        read_term_start;
  logic        reading;
  logic [2:0]  terms_in_flight;
  logic [3:0]  sum_valid_q;
  logic [3:0][15:0] sum_data_q;
  logic        pair_valid;
  logic [16:0] pair_low;
  logic [16:0] pair_high;
  logic [17:0] beat_sum;
  logic [1:0]  carry;
  logic [1:0]  assemble_beat;
  logic [15:0] assemble_low;
  logic [15:0] assemble_middle;
  logic        term_push;
  logic [47:0] term_word;
  logic [47:0] fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_write_pointer;
  logic [1:0]  fifo_read_pointer;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        term_available;
  logic [47:0] term_out;
  logic        send_ready;
  logic        send_valid;
  logic        send_first;
  logic        send_last;
  logic [47:0] send_data;
  logic        send;
  logic        port_free;
  logic        skid_valid;
  logic        skid_first;
  logic        skid_last;
  logic [47:0] skid_data;
  logic [47:0] res_word;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_finished <= 1'b0;
    end else begin
      result_finished <= res_valid & res_last & res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      empty_mode     <= 1'b0;
      header_pending <= 1'b0;
    end else if (result_begin) begin
      active         <= 1'b1;
      empty_mode     <= result_empty;
      header_pending <= 1'b1;
    end else begin
      if (result_finished) begin
        active <= 1'b0;
      end
      if (send_ready) begin
        header_pending <= 1'b0;
      end
    end
  end

  // SUM READS
  // A term is read as three beats, and only while the FIFO has room for it and every term already on its way.
  assign read_term_start = active & !empty_mode & (read_beat == 2'd0) & (terms_requested != TERMS[4:0])
                         & ({1'b0, fifo_count} + {1'b0, terms_in_flight} < FIFO_DEPTH[3:0]);
  assign reading         = read_term_start | (read_beat != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat       <= 2'd0;
      terms_requested <= 5'd0;
      terms_in_flight <= 3'd0;
      sum_read        <= 4'd0;
    end else begin
      sum_read <= {4{reading}};
      if (result_begin) begin
        terms_requested <= 5'd0;
      end else if (read_term_start) begin
        terms_requested <= terms_requested + 5'd1;
      end
      if (reading) begin
        read_beat <= (read_beat == 2'd2) ? 2'd0 : read_beat + 2'd1;
      end
      terms_in_flight <= terms_in_flight + {2'd0, read_term_start} - {2'd0, term_push};
    end
  end

  // REDUCTION
  // The first stage sits in the corridor beside the sum registers. A term's beats come low first,
  // so the carry out of one beat goes into the next and the top beat wraps to 48 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 4'd0;
      pair_valid  <= 1'b0;
    end else begin
      sum_valid_q <= sum_valid;
      pair_valid  <= &sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_data_q <= sum_data;
    pair_low   <= {1'b0, sum_data_q[0]} + {1'b0, sum_data_q[1]};
    pair_high  <= {1'b0, sum_data_q[2]} + {1'b0, sum_data_q[3]};
  end

  assign beat_sum  = {1'b0, pair_low} + {1'b0, pair_high} + {16'd0, carry};
  assign term_push = pair_valid & (assemble_beat == 2'd2);
  assign term_word = {beat_sum[15:0], assemble_middle, assemble_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry         <= 2'd0;
      assemble_beat <= 2'd0;
    end else if (result_begin) begin
      carry         <= 2'd0;
      assemble_beat <= 2'd0;
    end else if (pair_valid) begin
      carry         <= (assemble_beat == 2'd2) ? 2'd0 : beat_sum[17:16];
      assemble_beat <= (assemble_beat == 2'd2) ? 2'd0 : assemble_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid & (assemble_beat == 2'd0)) begin
      assemble_low <= beat_sum[15:0];
    end
    if (pair_valid & (assemble_beat == 2'd1)) begin
      assemble_middle <= beat_sum[15:0];
    end
  end

  // TERM FIFO
  always_ff @(posedge clk) begin
    if (term_push) begin
      fifo_word[fifo_write_pointer] <= term_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer  <= 2'd0;
      fifo_count         <= 3'd0;
    end else begin
      if (term_push) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, term_push} - {2'd0, fifo_pop};
    end
  end

  // BEAT SELECT
  // An empty scan or map sends 28 zero terms without reading the lanes.
  assign send_ready     = !skid_valid;
  assign term_available = active & !header_pending & (terms_sent != TERMS[4:0]) & (empty_mode | (fifo_count != 3'd0));
  assign fifo_pop       = send_ready & term_available & !empty_mode;
  assign term_out       = empty_mode ? 48'd0 : fifo_word[fifo_read_pointer];
  assign send_valid     = header_pending | term_available;
  assign send_first     = header_pending;
  assign send_last      = !header_pending & (terms_sent == 5'd27);
  assign send_data      = header_pending ? {39'd0, empty_mode, sequence_number} : term_out;
  assign send           = send_ready & send_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terms_sent <= 5'd0;
    end else if (send_ready & header_pending) begin
      terms_sent <= 5'd0;
    end else if (send_ready & term_available) begin
      terms_sent <= terms_sent + 5'd1;
    end
  end

  // OUTPUT STAGE
  // res_ready reaches only the port register and the skid flag. Everything before
  // them sees the registered skid flag, so a beat that meets a stalled port waits
  // in the skid entry and the port never repeats or loses a beat.
  assign port_free = !res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_first <= send_first;
      skid_last  <= send_last;
      skid_data  <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last  <= 1'b0;
    end else if (port_free) begin
      res_valid <= skid_valid | send;
      res_first <= skid_valid ? skid_first : send_first & send;
      res_last  <= skid_valid ? skid_last : send_last & send;
    end
  end

  // Only the 48-bit word is registered and the port takes its sign extension, because synthesis would
  // merge sixteen equal sign registers into one, which no longer matches the RTL from a random start.
  always_ff @(posedge clk) begin
    if (port_free & skid_valid) begin
      res_word <= skid_data;
    end else if (port_free & send) begin
      res_word <= send_data;
    end
  end

  assign res_data = {{16{res_word[47]}}, res_word};

endmodule
