// Command flag whose busy register is left out of the reset.
module command_flag (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       done,
  output logic       busy,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (start)
      busy <= 1'b1;
    else if (done)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (start)
      count <= count + 8'd1;
  end

endmodule
