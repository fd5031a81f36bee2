// One flop in the partition, for the flat self-tests
module vtlb_bank (clk, d, q);
 input clk, d;
 output q;
 DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q));
endmodule
