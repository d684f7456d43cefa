// Tap bank before the rebank with one more read stage, a bad input for the rebank latency check.
module fdeq_tap_ram #(
  parameter int BUFFER_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,     // two cycles after the read
  output logic         buffer_empty
);

  logic         macro_enable;
  logic         macro_write;
  logic [6:0]   macro_address;
  logic [127:0] macro_write_data;
  logic         forward_valid;
  logic [127:0] forward_data;
  logic [127:0] macro_read_data;

  fdeq_write_buffer #(
    .DEPTH       (BUFFER_DEPTH),
    .ADDRESS_BITS(7),
    .DATA_BITS   (128)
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
    .empty           (buffer_empty)
  );

  // MACRO PAIR
  // Column 0 holds tap bits 63:0 and column 1 bits 127:64, both at the bank word.
  for (genvar column = 0; column < 2; column++) begin : gen_column
    rebank_old_sram_128x64 macro (
      .rd_out (macro_read_data[64*column+:64]),
      .addr_in(macro_address),
      .we_in  (macro_write),
      .wd_in  (macro_write_data[64*column+:64]),
      .clk    (clk),
      .ce_in  (macro_enable)
    );
  end

  // EXTRA READ STAGE
  always_ff @(posedge clk) begin
    read_data <= forward_valid ? forward_data : macro_read_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable && macro_write));
    end
  end

endmodule
