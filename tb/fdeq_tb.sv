`timescale 1ns/1ps

// Bench of the released top at P = 6. The declarations and the body are
// shared with the bench of the P = 8 top, so that both run the same checks
// on the design standing as dut.
module fdeq_tb;

  localparam int P = 6;  // partitions

  `include "fdeq_tb_ports.svh"

  fdeq_top dut (.*);

  `include "fdeq_tb_body.svh"

endmodule
