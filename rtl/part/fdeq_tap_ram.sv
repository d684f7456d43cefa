// Tap bank of 128 words x 128 bits on two rows of five 64x28 macros.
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
  output logic [127:0] read_data,     // cycle after the read
  output logic         buffer_empty
);

  logic         macro_enable;
  logic         macro_write;
  logic [6:0]   macro_address;
  logic [127:0] macro_write_data;
  logic         forward_valid;
  logic [127:0] forward_data;
  logic [139:0] column_write_data;
  logic [139:0] row_read_data [2];
  logic         row_select;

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

  // MACRO ARRAY
  // Column 4 carries tap bits 127:112 in its low 16 bits, the top 12 bits are written 0.
  assign column_write_data = {12'd0, macro_write_data};

  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar column = 0; column < 5; column++) begin : gen_column
      fakeram7_64x28 macro (
        .rd_out (row_read_data[row][28*column+:28]),
        .addr_in(macro_address[5:0]),
        .we_in  (macro_write),
        .wd_in  (column_write_data[28*column+:28]),
        .clk    (clk),
        .ce_in  (macro_enable && (macro_address[6] == 1'(row)))
      );
    end
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (read_enable) begin
      row_select <= read_address[6];
    end
  end

  assign read_data = forward_valid ? forward_data : (row_select ? row_read_data[1][127:0] : row_read_data[0][127:0]);

  logic unused_column_bits;
  assign unused_column_bits = ^{row_read_data[0][139:128], row_read_data[1][139:128]};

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
