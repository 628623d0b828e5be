// Voxel index and map record memories of the lane with the map write path.
module ndt_lane_map_memory (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         index_write,
  input  logic         record_write,
  input  logic [8:0]   write_number,
  input  logic [201:0] write_data,

  input  logic         index_read,
  input  logic [8:0]   index_read_bucket,
  output logic [9:0]   index_read_word,

  input  logic         record_read,
  input  logic [8:0]   record_read_address,
  output logic [201:0] record_read_data
);

  logic         index_write_q;
  logic         record_write_q;
  logic [8:0]   number_q;
  logic [201:0] data_q;
  logic         map_read_q;
  logic [8:0]   map_read_address_q;
  logic         index_select;
  logic         map_select;
  logic [1:0]   index_enable;
  logic [7:0]   index_address;
  logic [1:0]   map_enable;
  logic [7:0]   map_address;
  logic [255:0] record_word;
  logic [31:0]  index_out_0;
  logic [31:0]  index_out_1;
  logic [255:0] bank_out_0;
  logic [255:0] bank_out_1;
  logic         unused_index_out;
  logic         unused_bank_out;

  // WRITE PATH
  // Writes are accepted only while no lookup is in flight, so they never meet a read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_write_q <= 1'b0;
      record_write_q <= 1'b0;
    end else begin
      index_write_q <= index_write;
      record_write_q <= record_write;
    end
  end

  always_ff @(posedge clk) begin
    if (index_write || record_write) begin
      number_q <= write_number;
      data_q <= write_data;
    end
  end

  // MAP ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_read_q <= 1'b0;
    end else begin
      map_read_q <= record_read;
    end
  end

  always_ff @(posedge clk) begin
    map_read_address_q <= record_read_address;
    index_select <= index_read_bucket[8];
    map_select <= map_read_address_q[8];
  end

  // INDEX MACROS
  assign index_enable[0] = (index_write_q & ~number_q[8]) | (index_read & ~index_read_bucket[8]);
  assign index_enable[1] = (index_write_q & number_q[8]) | (index_read & index_read_bucket[8]);
  assign index_address = index_write_q ? number_q[7:0] : index_read_bucket[7:0];

  ndt_sram_256x32 u_index_0 (
    .clk        (clk),
    .enable     (index_enable[0]),
    .write      (index_write_q),
    .address    (index_address),
    .write_data ({22'd0, data_q[9:0]}),
    .read_data  (index_out_0)
  );

  ndt_sram_256x32 u_index_1 (
    .clk        (clk),
    .enable     (index_enable[1]),
    .write      (index_write_q),
    .address    (index_address),
    .write_data ({22'd0, data_q[9:0]}),
    .read_data  (index_out_1)
  );

  assign index_read_word = index_select ? index_out_1[9:0] : index_out_0[9:0];

  // MAP MACROS
  // A record spans one bank of four macros, bits 64i+63:64i in macro i.
  assign map_enable[0] = (record_write_q & ~number_q[8]) | (map_read_q & ~map_read_address_q[8]);
  assign map_enable[1] = (record_write_q & number_q[8]) | (map_read_q & map_read_address_q[8]);
  assign map_address = record_write_q ? number_q[7:0] : map_read_address_q[7:0];
  assign record_word = {54'd0, data_q};

  for (genvar part = 0; part < 4; part++) begin : g_map_part
    ndt_sram_256x64 u_bank_0 (
      .clk        (clk),
      .enable     (map_enable[0]),
      .write      (record_write_q),
      .address    (map_address),
      .write_data (record_word[64*part+63:64*part]),
      .read_data  (bank_out_0[64*part+63:64*part])
    );

    ndt_sram_256x64 u_bank_1 (
      .clk        (clk),
      .enable     (map_enable[1]),
      .write      (record_write_q),
      .address    (map_address),
      .write_data (record_word[64*part+63:64*part]),
      .read_data  (bank_out_1[64*part+63:64*part])
    );
  end

  assign record_read_data = map_select ? bank_out_1[201:0] : bank_out_0[201:0];

  // Reserved bits are written as zero and never read
  assign unused_index_out = ^{index_out_0[31:10], index_out_1[31:10]};
  assign unused_bank_out = ^{bank_out_0[255:202], bank_out_1[255:202]};

endmodule
