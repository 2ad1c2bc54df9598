module top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire t0;
 wire t1;
 wire t2;
 wire p0;
 wire p1;

 SDFHx1_ASAP7_75t_L g0 (.CLK(clk), .D(t2), .QN(t0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L g1 (.CLK(clk), .D(t0), .QN(t1), .SE(scan_en), .SI(t0));
 assign scan_out[0] = t1;
 SDFHx1_ASAP7_75t_L g2 (.CLK(clk), .D(t1), .QN(t2), .SE(scan_en), .SI(scan_in[2]));
 part u_part0 (.clk(clk), .scan_en(scan_en), .scan_in({t2, scan_in[1]}), .scan_out({p1, p0}));
 BUFx2_ASAP7_75t_L out1 (.A(p0), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L out2 (.A(p1), .Y(scan_out[2]));
endmodule
