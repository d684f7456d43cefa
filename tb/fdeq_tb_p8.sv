`timescale 1ns/1ps

// Bench of the P = 8 top, the wrapper fdeq_top_p8. The declarations and the
// body are those of the P = 6 bench fdeq_tb.
module fdeq_tb_p8;

  localparam int P = 8;  // partitions

  `include "fdeq_tb_ports.svh"

  fdeq_top_p8 dut (.*);

  `include "fdeq_tb_body.svh"

endmodule
