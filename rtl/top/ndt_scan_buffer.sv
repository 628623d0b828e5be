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
  // Banks 0 and 1 sit south of the front end and banks 2 and 3 north of it, by its read
  // data pins. Each 64-bit group selects within the southern pair, within the northern
  // pair and then between the pairs, and each of the three selects has a register of its
  // own, so that each is placed by the mux bits it drives. With one select register for
  // both pairs, its fan-out and the southern result each crossed the front end's height
  // (run engine-closure-grt). The registers carry keep so that synthesis does not merge
  // them back into one.
  logic [SELECT_GROUPS-1:0] select_south;
  logic [SELECT_GROUPS-1:0] select_north;
  logic [SELECT_GROUPS-1:0] select_pair;

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : g_read_group
    logic [GROUP_WIDTH-1:0] south_data;
    logic [GROUP_WIDTH-1:0] north_data;

    (* keep *)
    always_ff @(posedge clk) begin
      select_south[group] <= read_bank[0];
      select_north[group] <= read_bank[0];
      select_pair[group]  <= read_bank[1];
    end

    assign south_data = select_south[group] ? macro_read_data[1][group*GROUP_WIDTH +: GROUP_WIDTH]
                                            : macro_read_data[0][group*GROUP_WIDTH +: GROUP_WIDTH];
    assign north_data = select_north[group] ? macro_read_data[3][group*GROUP_WIDTH +: GROUP_WIDTH]
                                            : macro_read_data[2][group*GROUP_WIDTH +: GROUP_WIDTH];
    assign read_data[group*GROUP_WIDTH +: GROUP_WIDTH] = select_pair[group] ? north_data : south_data;
  end

endmodule
