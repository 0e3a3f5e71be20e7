// ============================================================================
// design.v : a clock tree with a weak buffer on a loaded leaf
// ============================================================================

module clock_slew_bad (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire [7:0] stage;

  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(clk_leaf));

  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk_leaf), .D(data_in), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk_leaf), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk_leaf), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk_leaf), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(clk_leaf), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(clk_leaf), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(clk_leaf), .D(stage[5]), .QN(stage[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(clk_leaf), .D(stage[6]), .QN(stage[7]));

  assign data_out = stage[7];
endmodule
