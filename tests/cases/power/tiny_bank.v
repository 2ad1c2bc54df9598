module tiny_bank (clk, scan_en, en, d, q);
 input clk;
 input scan_en;
 input en;
 input d;
 output q;
 wire gclk;
 wire d_inv;
 wire q_free;
 wire q_held;
 ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
 INVx1_ASAP7_75t_L u_inv (.A(d), .Y(d_inv));
 DFFHQNx1_ASAP7_75t_L u_free (.CLK(clk), .D(d_inv), .QN(q_free));
 DFFHQNx1_ASAP7_75t_L u_held (.CLK(gclk), .D(q_free), .QN(q_held));
 AND2x2_ASAP7_75t_L u_and (.A(q_free), .B(q_held), .Y(q));
 fakeregfile_64x64 u_sram (.rclk(clk), .wclk(gclk), .ren_in(en), .wen_in(en));
endmodule
