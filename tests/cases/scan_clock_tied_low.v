// Two chains of two flops. The second flop of chain 1 has its clock tied low.
module scan_clock_tied_low (clk, scan_en, scan_in, scan_out);
 input clk, scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a, b, c;
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b));
 SDFHx1_ASAP7_75t_R f3 (.CLK(1'b0), .D(1'b0), .SE(scan_en), .SI(b), .QN(c));
 BUFx2_ASAP7_75t_R b0 (.A(c), .Y(scan_out[1]));
endmodule
