// One flop in the top and one copy of the partition. Net m carries 30 fF,
// so the edge into the partition's flop is slow, and spare is read by nothing.
module vtlb (clk, d, spare, q);
  input clk, d;
  input [1:0] spare;
  output q;
  wire m;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(m));
  vtlb_bank u_bank0 (.clk(clk), .d(m), .q(q));
endmodule
