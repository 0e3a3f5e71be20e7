// ============================================================================
// top.v : two blocks joined through a chain of inverters
// ============================================================================

module flat_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire [12:0] chain;

  flat_block u_first (.clk(clk), .data_in(data_in), .data_out(chain[0]));

  INVx1_ASAP7_75t_R u_inv1 (.A(chain[0]), .Y(chain[1]));
  INVx1_ASAP7_75t_R u_inv2 (.A(chain[1]), .Y(chain[2]));
  INVx1_ASAP7_75t_R u_inv3 (.A(chain[2]), .Y(chain[3]));
  INVx1_ASAP7_75t_R u_inv4 (.A(chain[3]), .Y(chain[4]));
  INVx1_ASAP7_75t_R u_inv5 (.A(chain[4]), .Y(chain[5]));
  INVx1_ASAP7_75t_R u_inv6 (.A(chain[5]), .Y(chain[6]));
  INVx1_ASAP7_75t_R u_inv7 (.A(chain[6]), .Y(chain[7]));
  INVx1_ASAP7_75t_R u_inv8 (.A(chain[7]), .Y(chain[8]));
  INVx1_ASAP7_75t_R u_inv9 (.A(chain[8]), .Y(chain[9]));
  INVx1_ASAP7_75t_R u_inv10 (.A(chain[9]), .Y(chain[10]));
  INVx1_ASAP7_75t_R u_inv11 (.A(chain[10]), .Y(chain[11]));
  INVx1_ASAP7_75t_R u_inv12 (.A(chain[11]), .Y(chain[12]));

  flat_block u_second (.clk(clk), .data_in(chain[12]), .data_out(data_out));
endmodule
