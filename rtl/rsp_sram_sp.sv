// Single-port SRAM wrapper
module rsp_sram_sp #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 256,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data
);

  logic chip_enable;

  // block every access while scan shifts
  assign chip_enable = enable & ~scan_en;

  // select the macro by shape
  if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
