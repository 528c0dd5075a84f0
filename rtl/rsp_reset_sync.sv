// Reset synchronizers
module rsp_reset_sync (
  input  logic                       clk,
  input  logic                       pclk,
  input  logic                       rst_n,
  input  logic                       presetn,
  output logic                       core_reset_n,
  output logic                       apb_reset_n,
  output logic                       apb_reset_core_n,
  output logic [rsp_pkg::LANES-1:0]  lane_reset_n
);

  import rsp_pkg::*;

  // synchronize the core reset into clk
  rsp_sync #(.WIDTH(1)) u_core_sync (
    .clk (clk),
    .in  (rst_n),
    .out (core_reset_n)
  );

  // synchronize the APB reset into pclk
  rsp_sync #(.WIDTH(1)) u_apb_sync (
    .clk (pclk),
    .in  (presetn),
    .out (apb_reset_n)
  );

  // synchronize the APB reset into clk for the core side of the APB crossing
  rsp_sync #(.WIDTH(1)) u_apb_core_sync (
    .clk (clk),
    .in  (presetn),
    .out (apb_reset_core_n)
  );

  // register each lane's reset beside its boundary
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset_n[lane] <= core_reset_n;
    end
  end

endmodule
