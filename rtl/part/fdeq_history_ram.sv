// History macro of 256 words x 64 bits with its write queue.
module fdeq_history_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data       // cycle after the read
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        forward_valid;
  logic [63:0] forward_data;
  logic [63:0] macro_read_data;
  logic        unused_empty;

  // Two entries cover back-to-back block starts, which read on consecutive cycles.
  fdeq_write_buffer #(
    .DEPTH       (2),
    .ADDRESS_BITS(8),
    .DATA_BITS   (64)
  ) write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_write_data(macro_write_data),
    .forward_valid   (forward_valid),
    .forward_data    (forward_data),
    .empty           (unused_empty)
  );

  fakeram_256x64 macro (
    .rd_out (macro_read_data),
    .addr_in(macro_address),
    .we_in  (macro_write),
    .wd_in  (macro_write_data),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

  assign read_data = forward_valid ? forward_data : macro_read_data;

  // CHECKS
  // The checks start once the reset has been seen, because before it the
  // registers hold their power-up state. They are left out of synthesis.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(read_enable && macro_write));
    end
  end
`endif

endmodule
