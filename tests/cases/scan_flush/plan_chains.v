module plan_part (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q00;
 wire q01;
 wire q10;
 wire q11;

 SDFHx1_ASAP7_75t_R \chain0.stage[0]  (.CLK(clk),
    .QN(q00),
    .D(q01),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0.stage[1]  (.CLK(clk),
    .QN(q01),
    .D(q00),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_R \chain1.stage[0]  (.CLK(clk),
    .QN(q10),
    .D(q11),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1.stage[1]  (.CLK(clk),
    .QN(q11),
    .D(q10),
    .SE(scan_en),
    .SI(q10));
 BUFx2_ASAP7_75t_R output0 (.A(q01),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(q11),
    .Y(scan_out[1]));
endmodule

module plan_top (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input [6:0] scan_in;
 output [6:0] scan_out;

 wire q40;
 wire q50;
 wire q60;

 // chains 0 and 1 enter partition 0 crossed over
 plan_part \top.partition[0].part  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[0], scan_in[1]}),
    .scan_out({scan_out[0], scan_out[1]}));

 // chains 2 and 3 follow the plan
 plan_part \top.partition[1].part  (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]));

 // chain 4 is the top's own on clk, as planned
 SDFHx1_ASAP7_75t_R \own4.stage[0]  (.CLK(clk),
    .QN(q40),
    .D(q40),
    .SE(scan_en),
    .SI(scan_in[4]));
 BUFx2_ASAP7_75t_R output4 (.A(q40),
    .Y(scan_out[4]));

 // chain 5 is planned on hclk but shifts on clk
 SDFHx1_ASAP7_75t_R \own5.stage[0]  (.CLK(clk),
    .QN(q50),
    .D(q50),
    .SE(scan_en),
    .SI(scan_in[5]));
 BUFx2_ASAP7_75t_R output5 (.A(q50),
    .Y(scan_out[5]));

 // chain 6 is one more than planned
 SDFHx1_ASAP7_75t_R \own6.stage[0]  (.CLK(hclk),
    .QN(q60),
    .D(q60),
    .SE(scan_en),
    .SI(scan_in[6]));
 BUFx2_ASAP7_75t_R output6 (.A(q60),
    .Y(scan_out[6]));
endmodule
