// Two-entry request buffer of the lane, bypassed while it is empty.
module ndt_lane_request_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_valid,
  input  logic [229:0] in_request,
  input  logic         head_take,
  output logic         head_valid,
  output logic [229:0] head_request,
  output logic         empty
);

  logic [229:0] entry_0;
  logic [229:0] entry_1;
  logic [1:0]   entry_count;
  logic         read_pointer;
  logic         write_pointer;
  logic         store;
  logic         pop;

  // HEAD
  assign empty = entry_count == 2'd0;
  assign head_valid = empty ? in_valid : 1'b1;

  always_comb begin
    if (empty) begin
      head_request = in_request;
    end else if (read_pointer) begin
      head_request = entry_1;
    end else begin
      head_request = entry_0;
    end
  end

  // The sender holds two credits, so a store never finds both entries full
  assign store = in_valid & ~(empty & head_take);
  assign pop = head_take & ~empty;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      entry_count <= entry_count + {1'b0, store} - {1'b0, pop};
      if (store) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (store && !write_pointer) begin
      entry_0 <= in_request;
    end
    if (store && write_pointer) begin
      entry_1 <= in_request;
    end
  end

endmodule
