// Simulation model of fakeram_256x64
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // start unknown on request (+sram_start_x), whatever the simulator's own start
  integer row;
  initial begin
    if ($test$plusargs("sram_start_x")) begin
      for (row = 0; row < 256; row = row + 1)
        mem[row] = {64{1'bx}};
      rd_out = {64{1'bx}};
      $display("sram start: %m holds unknowns");
    end
  end

  // write whole words and read the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
