// Root clock gates and reset stretch
module rsp_clock_ctrl (
  input  logic                         clk,
  input  logic                         pclk,
  input  logic                         test_mode,
  input  logic                         core_reset_n,
  input  logic                         apb_reset_n,
  input  logic [rsp_pkg::STREAMS-1:0]  ing_valid,
  input  logic [rsp_pkg::LANES-1:0]    lane_busy,
  input  logic                         crossbar_busy,
  input  logic                         refill_busy,
  input  logic [1:0]                   write_busy,
  output logic                         core_open,
  output logic                         apb_open,
  output logic [rsp_pkg::LANES-1:0]    lane_clk,
  output logic                         crossbar_clk,
  output logic                         refill_clk,
  output logic [1:0]                   write_clk
);

  import rsp_pkg::*;

  // The stretch outlasts the lane reset register and the lanes' own reset pipelines.
  localparam int STRETCH_CYCLES = 15;

  logic [3:0]             core_stretch;
  logic [2:0]             apb_stretch;
  logic                   ingress_sample;
  logic [LANES-1:0]       lane_enable;
  logic                   crossbar_enable;
  logic                   refill_enable;
  logic [1:0]             write_enable;

  // stretch the core reset for the gates
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_stretch <= 4'(STRETCH_CYCLES);
    end else if (core_stretch != 4'd0) begin
      core_stretch <= core_stretch - 4'd1;
    end
  end

  assign core_open = ~core_reset_n | (core_stretch != 4'd0);

  // stretch the APB reset for the register bank gate
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_stretch <= 3'd7;
    end else if (apb_stretch != 3'd0) begin
      apb_stretch <= apb_stretch - 3'd1;
    end
  end

  assign apb_open = ~apb_reset_n | (apb_stretch != 3'd0);

  // sample the ingress valids two cycles ahead of the crossbar
  always_ff @(posedge clk) begin
    ingress_sample <= |ing_valid;
  end

  // register every root enable beside its gate
  always_ff @(posedge clk) begin
    lane_enable <= lane_busy | {LANES{core_open}};
    crossbar_enable <= ingress_sample | crossbar_busy | core_open;
    refill_enable <= refill_busy | core_open;
    write_enable <= write_busy | {2{core_open}};
  end

  // gate each lane at the root
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[lane])
    );
  end

  // gate the top regions at the root
  rsp_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_enable),
    .test_enable (test_mode),
    .gated_clk   (crossbar_clk)
  );

  rsp_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_enable),
    .test_enable (test_mode),
    .gated_clk   (refill_clk)
  );

  for (genvar port = 0; port < 2; port++) begin : g_write_gate
    rsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[port]),
      .test_enable (test_mode),
      .gated_clk   (write_clk[port])
    );
  end

endmodule
