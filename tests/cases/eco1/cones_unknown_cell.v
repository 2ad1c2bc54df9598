module tiny(clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire n2;
  NAND9x1_ASAP7_75t_L u_gate (
    .Y(n1),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .QN(n2),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_L u_out (
    .Y(q),
    .A(n2)
  );
endmodule
