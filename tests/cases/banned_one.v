module banned_one (input a, input b, input clk, output y);
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVxp67_ASAP7_75t_L u_weak (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
endmodule
