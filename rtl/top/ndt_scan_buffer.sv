// Scan buffer of 1,024 records in four 256x256 macros, written from the scan stream and read by the front end.
module ndt_scan_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [9:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,     // front-end port, registered here
  input  logic [9:0]   read_address,
  output logic [255:0] read_data,
  output logic         read_issued      // a read is presented to the macros this cycle
);

  logic         read_enable_q;
  logic [9:0]   read_address_q;
  logic [1:0]   read_bank_q;
  logic [3:0]   macro_enable;
  logic [7:0]   macro_address;
  logic [255:0] macro_read_data [4];

  // READ REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    read_bank_q    <= read_address_q[9:8];
  end

  assign read_issued = read_enable_q;

  // MACROS
  // Writes happen only while no iteration runs and reads only while one does, so the port is never contended.
  assign macro_address = write_enable ? write_address[7:0] : read_address_q[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign macro_enable[bank] = (write_enable & (write_address[9:8] == bank)) | (read_enable_q & (read_address_q[9:8] == bank));

    ndt_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable[bank]),
      .write      (write_enable),
      .address    (macro_address),
      .write_data (write_data),
      .read_data  (macro_read_data[bank])
    );
  end

  // READ DATA
  assign read_data = macro_read_data[read_bank_q];

endmodule
