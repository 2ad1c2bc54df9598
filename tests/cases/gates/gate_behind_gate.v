// A second gate clocked through a buffer behind the first: an SRAM's gate hung on another
// register group's gated leaf.
module tiny (clk, scan_en, valid, data, q);
  input clk;
  input scan_en;
  input valid;
  input [1:0] data;
  output [1:0] q;
  wire valid_q;
  wire enable;
  wire gated;
  wire gated_leaf;
  wire gated_twice;
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid), .QN(valid_q));
  INVx1_ASAP7_75t_L enable_inv (.A(valid_q), .Y(enable));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx12_ASAP7_75t_L leaf (.A(gated), .Y(gated_leaf));
  ICGx5_ASAP7_75t_L sram_gate (.CLK(gated_leaf), .ENA(enable), .SE(scan_en), .GCLK(gated_twice));
  DFFHQNx1_ASAP7_75t_L data_reg_0 (.CLK(gated_leaf), .D(data[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L data_reg_1 (.CLK(gated_twice), .D(data[1]), .QN(q[1]));
endmodule
