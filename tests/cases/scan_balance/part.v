module part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a;
 wire b;
 wire c;

 SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(c), .QN(a), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(a), .QN(b), .SE(scan_en), .SI(a));
 BUFx2_ASAP7_75t_L out0 (.A(b), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(b), .QN(c), .SE(scan_en), .SI(scan_in[1]));
 assign scan_out[1] = c;
endmodule
