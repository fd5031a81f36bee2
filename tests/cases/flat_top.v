// One flop ahead of one partition copy, for the flat self-tests
module vtlb (clk, d, q);
 input clk, d;
 output q;
 wire m;
 DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(m));
 vtlb_bank u_bank0 (.clk(clk), .d(m), .q(q));
endmodule
