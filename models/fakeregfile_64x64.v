// Simulation model of fakeregfile_64x64
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             ren_in,
  input             wen_in,
  input             rclk,
  input             wclk
);

  reg [63:0] mem [0:63];

  // start unknown on request (+sram_start_x), whatever the simulator's own start
  integer row;
  initial begin
    if ($test$plusargs("sram_start_x")) begin
      for (row = 0; row < 64; row = row + 1)
        mem[row] = {64{1'bx}};
      rdata_out = {64{1'bx}};
      $display("sram start: %m holds unknowns");
    end
  end

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read the contents from before this edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
