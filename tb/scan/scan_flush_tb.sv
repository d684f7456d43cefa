// Shifts one pattern bit a clock into every scan input and records the scan outputs.
`timescale 1ns/1ps
module scan_flush_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 64;
  localparam real HALF_PERIOD = 5.0;  // 100 MHz shift clock

  logic              clock;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             trace_file;
  int                trace;

  scan_flush_dut dut (
    .clock     (clock),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // Each scan output is sampled just before the rising edge, with the bit
  // of that clock already on the scan input. A chain of n flops then shows
  // pattern bit i at sample i + n.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_flush_tb: +pattern= and +trace= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    clock = 1'b0;
    chain_in = pattern[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD - 1.0);
      $fwrite(trace, "%b\n", chain_out);
      #1.0 clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      if (cycle + 1 < CYCLES) begin
        chain_in = pattern[cycle + 1];
      end
    end
    $fclose(trace);
    $finish;
  end

endmodule
