/* lane netlist cut off in the middle of a cell */
module rsp_lane(clk, in_valid, lane_idle);
  input clk;
  input in_valid;
  output lane_idle;
  wire _0_;
  INVx1_ASAP7_75t_R _1_ (
    .A(in_valid),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_R \u_inbound.pin_valid$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
