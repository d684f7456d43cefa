module case_part (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire q_n;

  BUFx2_ASAP7_75t_R chain_1 (.A(d_in), .Y(n1));
  BUFx2_ASAP7_75t_R chain_2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R chain_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R chain_4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R chain_5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R chain_6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R chain_7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R chain_8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n8), .QN(q_n));
  INVx1_ASAP7_75t_R drive (.A(q_n), .Y(q_out));
endmodule
