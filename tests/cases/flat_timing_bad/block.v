// ============================================================================
// block.v : a block with one register between its ports
// ============================================================================

module flat_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_leaf;

  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_leaf), .D(data_in), .QN(data_out));
endmodule
