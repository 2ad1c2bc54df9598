module tiny_top (clk, scan_en, en, d, q);
 input clk;
 input scan_en;
 input en;
 input d;
 output q;
 wire clk_buf;
 wire en_q;
 wire q0;
 wire q1;
 BUFx2_ASAP7_75t_L u_clk_buf (.A(clk), .Y(clk_buf));
 DFFHQNx1_ASAP7_75t_L u_en_reg (.CLK(clk_buf), .D(en), .QN(en_q));
 tiny_bank u_bank0 (.clk(clk_buf), .scan_en(scan_en), .en(en_q), .d(d), .q(q0));
 tiny_bank u_bank1 (.clk(clk_buf), .scan_en(scan_en), .en(en_q), .d(d), .q(q1));
 AND2x2_ASAP7_75t_L u_and (.A(q0), .B(q1), .Y(q));
endmodule
