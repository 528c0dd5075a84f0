// Register file wrapper, one read and one write port
module rsp_rf_1r1w (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_chip_enable;
  logic write_chip_enable;

  // block every access while scan shifts
  assign read_chip_enable = read_enable & ~scan_en;
  assign write_chip_enable = write_enable & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_chip_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_chip_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
