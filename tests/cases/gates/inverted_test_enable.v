module tiny (clk, scan_en, valid, data, q);
  input clk;
  input scan_en;
  input valid;
  input [1:0] data;
  output [1:0] q;
  wire valid_q;
  wire enable;
  wire gated;
  wire scan_buffered;
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid), .QN(valid_q));
  INVx1_ASAP7_75t_L enable_inv (.A(valid_q), .Y(enable));
  INVx2_ASAP7_75t_L scan_buf (.A(scan_en), .Y(scan_buffered));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_buffered), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L data_reg_0 (.CLK(gated), .D(data[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L data_reg_1 (.CLK(gated), .D(data[1]), .QN(q[1]));
endmodule
