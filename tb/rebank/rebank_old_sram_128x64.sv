// Simulation model of the withdrawn 128x64 single-port macro, for the map before the rebank.
module rebank_old_sram_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // An unknown enable or address corrupts the whole array, as in the kit model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int index = 0; index < 128; index++) begin
          memory[index] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
