module bad_chains (clk,
    hclk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input [1:0] data_in;
 output data_out;
 input [6:0] scan_in;
 output [6:0] scan_out;

 wire in0_buffered;
 wire q00;
 wire q01;
 wire q01_inverted;
 wire q02;
 wire gated_clk;
 wire tie_enable;
 wire tie_test_enable;
 wire q10;
 wire q11;
 wire tie_scan_enable;
 wire tie_data;
 wire q20;
 wire q21;
 wire q30;
 wire q31;
 wire tie_scan_in;
 wire q40;
 wire q50;
 wire q51;
 wire data_next;
 wire hclk_buffered;
 wire q60;
 wire q61;

 // chain 0 is whole: a buffer, three flops and an inverter
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(in0_buffered));
 SDFHx1_ASAP7_75t_L \chain0.stage[0]  (.CLK(clk),
    .QN(q00),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(in0_buffered));
 SDFHx1_ASAP7_75t_L \chain0.stage[1]  (.CLK(clk),
    .QN(q01),
    .D(q00),
    .SE(scan_en),
    .SI(q00));
 INVx1_ASAP7_75t_R chain0_inverter (.A(q01),
    .Y(q01_inverted));
 SDFHx1_ASAP7_75t_L \chain0.stage[2]  (.CLK(clk),
    .QN(q02),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(q01_inverted));
 BUFx2_ASAP7_75t_L output0 (.A(q02),
    .Y(scan_out[0]));

 // chain 1 runs on a clock gate whose test enable is tied low
 TIELOx1_ASAP7_75t_L tie_gate_enable (.L(tie_enable));
 TIELOx1_ASAP7_75t_L tie_gate_test (.L(tie_test_enable));
 ICGx1_ASAP7_75t_R gate1 (.CLK(clk),
    .ENA(tie_enable),
    .SE(tie_test_enable),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \chain1.stage[0]  (.CLK(gated_clk),
    .QN(q10),
    .D(q11),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1.stage[1]  (.CLK(gated_clk),
    .QN(q11),
    .D(q10),
    .SE(scan_en),
    .SI(q10));
 BUFx2_ASAP7_75t_L output1 (.A(q11),
    .Y(scan_out[1]));

 // chain 2 has a flop whose scan enable is tied low
 TIELOx1_ASAP7_75t_L tie_enable2 (.L(tie_scan_enable));
 TIEHIx1_ASAP7_75t_L tie_data2 (.H(tie_data));
 SDFHx1_ASAP7_75t_L \chain2.stage[0]  (.CLK(clk),
    .QN(q20),
    .D(tie_data),
    .SE(tie_scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2.stage[1]  (.CLK(clk),
    .QN(q21),
    .D(q20),
    .SE(scan_en),
    .SI(q20));
 BUFx2_ASAP7_75t_L output2 (.A(q21),
    .Y(scan_out[2]));

 // chain 3 is broken: the second flop takes a tie instead of the first
 TIELOx1_ASAP7_75t_L tie_break3 (.L(tie_scan_in));
 SDFHx1_ASAP7_75t_L \chain3.stage[0]  (.CLK(clk),
    .QN(q30),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[3]));
 NAND2x1_ASAP7_75t_R functional3 (.A(q30),
    .B(data_in[1]),
    .Y(data_next));
 SDFHx1_ASAP7_75t_L \chain3.stage[1]  (.CLK(clk),
    .QN(q31),
    .D(data_next),
    .SE(scan_en),
    .SI(tie_scan_in));
 BUFx2_ASAP7_75t_L output3 (.A(q31),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L output_data (.A(q31),
    .Y(data_out));

 // chains 4 and 5 cross over to each other's scan output
 SDFHx1_ASAP7_75t_L \chain4.stage[0]  (.CLK(clk),
    .QN(q40),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[4]));
 BUFx2_ASAP7_75t_L output5 (.A(q40),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L \chain5.stage[0]  (.CLK(clk),
    .QN(q50),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \chain5.stage[1]  (.CLK(clk),
    .QN(q51),
    .D(q50),
    .SE(scan_en),
    .SI(q50));
 BUFx2_ASAP7_75t_L output4 (.A(q51),
    .Y(scan_out[4]));

 // chain 6 mixes clk and hclk
 SDFHx1_ASAP7_75t_L \chain6.stage[0]  (.CLK(clk),
    .QN(q60),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in[6]));
 BUFx2_ASAP7_75t_L hclk_buffer (.A(hclk),
    .Y(hclk_buffered));
 SDFHx1_ASAP7_75t_L \chain6.stage[1]  (.CLK(hclk_buffered),
    .QN(q61),
    .D(q60),
    .SE(scan_en),
    .SI(q60));
 BUFx2_ASAP7_75t_L output6 (.A(q61),
    .Y(scan_out[6]));
endmodule
