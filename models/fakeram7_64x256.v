// Simulation model of fakeram7_64x256
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];

  // start unknown on request (+sram_start_x), whatever the simulator's own start
  integer row;
  initial begin
    if ($test$plusargs("sram_start_x")) begin
      for (row = 0; row < 64; row = row + 1)
        mem[row] = {256{1'bx}};
      rd_out = {256{1'bx}};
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
      rd_out <= {256{1'bx}};
    end
  end

endmodule
