module case_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire launch_n;
  wire to_part;
  wire from_part;
  wire capture_n;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_n));
  INVx1_ASAP7_75t_R send (.A(launch_n), .Y(to_part));
  case_part \partition[0].part  (.clk(clk), .d_in(to_part), .q_out(from_part));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(from_part), .QN(capture_n));
  INVx1_ASAP7_75t_R drive (.A(capture_n), .Y(q));
endmodule
