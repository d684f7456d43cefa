module case_part (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;

  wire n1;
  wire q_n;

  BUFx2_ASAP7_75t_R drive_in (.A(d_in), .Y(n1));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n1), .QN(q_n));
  INVx1_ASAP7_75t_R drive_out (.A(q_n), .Y(q_out));
endmodule
