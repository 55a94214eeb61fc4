module dca_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \u_reg.value$_DFF_P_ (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R _101_ (.A(d), .Y(n1));
endmodule
