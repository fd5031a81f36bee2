module vtlb_bank (clk, d, q);
  input clk, d;
  output q;
  wire clock;
  BUFx2_ASAP7_75t_R clock_root (.A(clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R r (.CLK(clock), .D(d), .QN(q));
endmodule
