// Two lanes of lane_ok.v, their chains through the top's ports, one chain of the top's own on pclk, and an unused spare flop
module dqc_top (clk, pclk, rst_n, presetn, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire [1:0] lane0_out;
  wire [1:0] lane1_out;
  wire q0, q1, buffered_in;
  wire pclk_leaf, spare_00_low;
  BUFx2_ASAP7_75t_R u_in2 (.A(scan_in[2]), .Y(buffered_in));
  dqc_lane u_lane0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(lane0_out), .data(1'b0));
  dqc_lane u_lane1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[3], buffered_in}), .scan_out(lane1_out), .data(1'b0));
  INVx1_ASAP7_75t_R u_out1 (.A(lane0_out[1]), .Y(scan_out[1]));
  BUFx4_ASAP7_75t_R u_pclk_leaf (.A(pclk), .Y(pclk_leaf));
  SDFHx1_ASAP7_75t_R u_apb0 (.CLK(pclk_leaf), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_apb1 (.CLK(pclk_leaf), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  TIELOx1_ASAP7_75t_R spare_00_tie_low (.L(spare_00_low));
  SDFHx1_ASAP7_75t_R spare_00_sdf0 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low), .QN());
  assign scan_out[0] = lane0_out[0];
  assign scan_out[3:2] = lane1_out;
  assign scan_out[4] = q1;
endmodule
