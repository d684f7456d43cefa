module fdeq_top (clk, addr, data);
  input clk;
  input [6:0] addr;
  output [63:0] data;

  fakeram7_128x64 taps_ram (.clk(clk), .addr_in(addr), .rd_out(data));
endmodule
