// Two of three cells SLVT
module vtlb_bank (a, y);
 input a;
 output y;
 wire n;
 INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n));
 INVx1_ASAP7_75t_SL u1 (.A(n), .Y(y));
 TIELOx1_ASAP7_75t_R u2 ();
endmodule
