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

  localparam int SELECT_GROUPS = 4;
  localparam int GROUP_WIDTH   = 64;

  logic                          read_enable_q;
  logic [1:0]                    read_bank;
  logic [SELECT_GROUPS-1:0][1:0] read_select;
  logic [3:0]                    macro_enable;
  logic                          macro_write;
  logic [7:0]                    macro_address;
  logic [255:0]                  macro_write_data;
  logic [255:0]                  macro_read_data [4];

  // MACRO PIN REGISTERS
  // Writes happen only while no iteration runs and reads only while one does, so the port is never contended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      macro_write   <= 1'b0;
      macro_enable  <= 4'd0;
    end else begin
      read_enable_q <= read_enable;
      macro_write   <= write_enable;
      for (int bank = 0; bank < 4; bank++) begin
        macro_enable[bank] <= (write_enable & (write_address[9:8] == bank)) | (read_enable & (read_address[9:8] == bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= write_enable ? write_address[7:0] : read_address[7:0];
    read_bank     <= read_address[9:8];
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      macro_write_data <= write_data;
    end
  end

  assign read_issued = read_enable_q;

  // MACROS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ndt_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (macro_enable[bank]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[bank])
    );
  end

  // READ DATA
  // The bank select has one copy for every 64 data bits to limit its fanout. The copies
  // carry keep so that synthesis does not merge them back into one register.
  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_read_group
    (* keep *)
    always_ff @(posedge clk) begin
      read_select[group] <= read_bank;
    end

    assign read_data[group*GROUP_WIDTH +: GROUP_WIDTH] = macro_read_data[read_select[group]][group*GROUP_WIDTH +: GROUP_WIDTH];
  end

endmodule
