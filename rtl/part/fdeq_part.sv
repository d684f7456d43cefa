// Tracker partition holding 256 bins of every block with their taps and history.
module fdeq_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bin_in_valid,
  input  logic         bin_in_first,
  input  logic [31:0]  bin_in_data,
  output logic         fold_out_valid,
  output logic         fold_out_first,
  output logic [39:0]  fold_out_data,
  input  logic         err_in_valid,
  input  logic         err_in_first,
  input  logic [15:0]  err_in_data,
  input  logic         rot_in_valid,
  input  logic [63:0]  rot_in_matrix,
  output logic         grad_out_valid,
  output logic [127:0] grad_out_data,
  input  logic         tap_req_valid,
  input  logic         tap_req_write,
  input  logic [7:0]   tap_req_bin,
  input  logic [127:0] tap_req_data,
  output logic         tap_rsp_valid,
  output logic [127:0] tap_rsp_data,
  input  logic         cfg_adapt_en,
  input  logic [3:0]   cfg_tap_shift,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [63:0] IDENTITY = 64'h0040_0000_0000_0040;

  logic         reset_n;
  logic         bin_valid;
  logic         bin_first;
  logic [31:0]  bin_data;
  logic         err_valid;
  logic         err_first;
  logic [15:0]  err_data;
  logic [63:0]  pending_matrix;       // last matrix received
  logic [63:0]  back_rotation_matrix; // active for the error bins of the block
  logic [63:0]  rotation_matrix;      // active for the pairs of the block
  logic         pending_clk;
  logic         back_rotation_clk;
  logic         rotation_clk;
  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_bin;
  logic [127:0] request_data;
  logic         request_clk;
  logic         adapt_enable;
  logic [3:0]   tap_shift;

  logic         init_active;
  logic         init_write;
  logic [6:0]   init_address;
  logic         bin_accept;
  logic         bin_later;
  logic [6:0]   bin_pair;
  logic         bin_parity;
  logic         error_use;
  logic         tap_update;
  logic         pair_first;
  logic         pair_last;
  logic         block_begin;

  logic [1:0]   tap_read_enable;
  logic [6:0]   tap_read_address [2];
  logic [1:0]   tap_write_enable;
  logic [6:0]   tap_write_address [2];
  logic [127:0] tap_write_data [2];
  logic [127:0] tap_read_data [2];
  logic [1:0]   tap_buffer_empty;
  logic [1:0][63:0] history_read_data;
  logic [1:0][63:0] history_hold;
  logic         history_clk;
  logic         weighted_load;

  logic [127:0] tap_word;
  logic         matrix_switch;
  logic         zpre_valid;
  logic         zpre_first;
  logic [63:0]  zpre;
  logic [63:0]  pair_bins;
  logic [7:0]   pair_address;
  logic         fold_valid;
  logic         fold_first;
  logic [39:0]  fold_data;
  logic [55:0]  weighted_error;
  logic         update_valid;
  logic         update_later;
  logic [6:0]   update_address;
  logic [127:0] update_data;
  logic         kill_valid;
  logic         kill_later;
  logic [6:0]   kill_address;
  logic         response_valid;
  logic [127:0] response_data;
  logic         gradient_valid;
  logic [127:0] gradient_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    bin_valid <= bin_in_valid;
    bin_first <= bin_in_first;
    bin_data <= bin_in_data;
    err_valid <= err_in_valid;
    err_first <= err_in_first;
    err_data <= err_in_data;
    request_valid <= tap_req_valid;
    adapt_enable <= cfg_adapt_en;
    tap_shift <= cfg_tap_shift;
  end

  // MATRIX COPIES
  // A matrix waits as pending until the later bin of pair 0 of the next block
  // is at the input register. The back-rotation copy takes it then, from the
  // pins if it arrives in that same cycle, because the error of that pair is
  // back-rotated in the next cycle. The rotation copy follows two cycles later.
  fdeq_clock_gate pending_gate (
    .clk        (clk),
    .enable     (rot_in_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_matrix <= reset_n ? rot_in_matrix : IDENTITY;
  end

  fdeq_clock_gate back_rotation_gate (
    .clk        (clk),
    .enable     (block_begin || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (back_rotation_clk)
  );

  always_ff @(posedge back_rotation_clk) begin
    if (!reset_n) begin
      back_rotation_matrix <= IDENTITY;
    end else if (rot_in_valid) begin
      back_rotation_matrix <= rot_in_matrix;
    end else begin
      back_rotation_matrix <= pending_matrix;
    end
  end

  fdeq_clock_gate rotation_gate (
    .clk        (clk),
    .enable     (matrix_switch || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation_matrix <= reset_n ? back_rotation_matrix : IDENTITY;
  end

  fdeq_clock_gate request_gate (
    .clk        (clk),
    .enable     (tap_req_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= tap_req_write;
    request_bin <= tap_req_bin;
    request_data <= tap_req_data;
  end

  // STREAM CONTROL
  fdeq_tap_init tap_init (
    .clk    (clk),
    .rst_n  (reset_n),
    .active (init_active),
    .write  (init_write),
    .address(init_address)
  );

  fdeq_stream_control stream_control (
    .clk         (clk),
    .rst_n       (reset_n),
    .init_active (init_active),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .err_valid   (err_valid),
    .err_first   (err_first),
    .adapt_enable(adapt_enable),
    .bin_accept  (bin_accept),
    .bin_later   (bin_later),
    .bin_pair    (bin_pair),
    .bin_parity  (bin_parity),
    .error_use   (error_use),
    .tap_update  (tap_update),
    .pair_first  (pair_first),
    .pair_last   (pair_last),
    .block_begin (block_begin)
  );

  // TAP MEMORY
  fdeq_tap_access tap_access (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_bin   (request_bin),
    .request_data  (request_data),
    .init_active   (init_active),
    .init_write    (init_write),
    .init_address  (init_address),
    .stream_read   (bin_accept),
    .stream_later  (bin_later),
    .stream_address(bin_pair),
    .update_valid  (update_valid),
    .update_later  (update_later),
    .update_address(update_address),
    .update_data   (update_data),
    .buffer_empty  (tap_buffer_empty),
    .even_read_data(tap_read_data[0]),
    .odd_read_data (tap_read_data[1]),
    .read_enable   (tap_read_enable),
    .read_address  (tap_read_address),
    .write_enable  (tap_write_enable),
    .write_address (tap_write_address),
    .write_data    (tap_write_data),
    .kill_valid    (kill_valid),
    .kill_later    (kill_later),
    .kill_address  (kill_address),
    .response_valid(response_valid),
    .response_data (response_data)
  );

  // Update writes land on read cycles of their own bank. Only the even bank
  // sees reads on consecutive cycles, in a burst of block starts, which can
  // hold back the writes of the last three updated pairs before it.
  fdeq_tap_ram #(
    .BUFFER_DEPTH(3)
  ) even_tap_ram (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .read_enable  (tap_read_enable[0]),
    .read_address (tap_read_address[0]),
    .write_enable (tap_write_enable[0]),
    .write_address(tap_write_address[0]),
    .write_data   (tap_write_data[0]),
    .read_data    (tap_read_data[0]),
    .buffer_empty (tap_buffer_empty[0])
  );

  fdeq_tap_ram #(
    .BUFFER_DEPTH(1)
  ) odd_tap_ram (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .read_enable  (tap_read_enable[1]),
    .read_address (tap_read_address[1]),
    .write_enable (tap_write_enable[1]),
    .write_address(tap_write_address[1]),
    .write_data   (tap_write_data[1]),
    .read_data    (tap_read_data[1]),
    .buffer_empty (tap_buffer_empty[1])
  );

  // HISTORY MEMORY
  // Macro 0 keeps the earlier bin of each pair with Zpre x, macro 1 the later bin with Zpre y.
  fdeq_history_ram early_history_ram (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .read_enable  (bin_accept && !bin_later),
    .read_address ({bin_parity, bin_pair}),
    .write_enable (zpre_valid),
    .write_address(pair_address),
    .write_data   ({zpre[31:0], pair_bins[31:0]}),
    .read_data    (history_read_data[0])
  );

  fdeq_history_ram late_history_ram (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .read_enable  (bin_accept && !bin_later),
    .read_address ({bin_parity, bin_pair}),
    .write_enable (zpre_valid),
    .write_address(pair_address),
    .write_data   ({zpre[63:32], pair_bins[63:32]}),
    .read_data    (history_read_data[1])
  );

  // BIN PATH
  fdeq_equalizer equalizer (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .bin_accept    (bin_accept),
    .bin_later     (bin_later),
    .bin_pair      (bin_pair),
    .bin_parity    (bin_parity),
    .block_begin   (block_begin),
    .bin_data      (bin_data),
    .even_read_data(tap_read_data[0]),
    .odd_read_data (tap_read_data[1]),
    .tap_word      (tap_word),
    .matrix_switch (matrix_switch),
    .zpre_valid    (zpre_valid),
    .zpre_first    (zpre_first),
    .zpre          (zpre),
    .pair_bins     (pair_bins),
    .pair_address  (pair_address)
  );

  fdeq_rotation rotation (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_enable(scan_en),
    .zpre_valid (zpre_valid),
    .zpre_first (zpre_first),
    .zpre       (zpre),
    .matrix     (rotation_matrix),
    .fold_valid (fold_valid),
    .fold_first (fold_first),
    .fold_data  (fold_data)
  );

  // ERROR PATH
  // The history words of the pair are held for a cycle ahead of every
  // product, away from the macro's output delay. The error is held as Booth
  // digits inside each unit that multiplies by it.
  fdeq_clock_gate history_gate (
    .clk        (clk),
    .enable     (error_use),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_hold <= history_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weighted_load <= 1'b0;
    end else begin
      weighted_load <= tap_update;
    end
  end

  fdeq_back_rotation back_rotation (
    .clk           (clk),
    .test_enable   (scan_en),
    .hold          (error_use),
    .load          (weighted_load),
    .error         (err_data),
    .matrix        (back_rotation_matrix),
    .weighted_error(weighted_error)
  );

  fdeq_tap_update tap_update_unit (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .read_valid    (bin_accept),
    .read_later    (bin_later),
    .read_address  (bin_pair),
    .pair_update   (tap_update),
    .history_bins  ({history_hold[1][31:0], history_hold[0][31:0]}),
    .weighted_error(weighted_error),
    .tap_word      (tap_word),
    .tap_shift     (tap_shift),
    .kill_valid    (kill_valid),
    .kill_later    (kill_later),
    .kill_address  (kill_address),
    .write_valid   (update_valid),
    .write_later   (update_later),
    .write_address (update_address),
    .write_data    (update_data)
  );

  fdeq_rotation_gradient rotation_gradient (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .error_use     (error_use),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .error         (err_data),
    .zpre          ({history_hold[1][63:32], history_hold[0][63:32]}),
    .gradient_valid(gradient_valid),
    .gradient_data (gradient_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fold_out_valid <= 1'b0;
      fold_out_first <= 1'b0;
      grad_out_valid <= 1'b0;
      tap_rsp_valid <= 1'b0;
    end else begin
      fold_out_valid <= fold_valid;
      fold_out_first <= fold_valid && fold_first;
      grad_out_valid <= gradient_valid;
      tap_rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_out_data <= fold_valid ? fold_data : 40'd0;
    grad_out_data <= gradient_valid ? gradient_data : 128'd0;
    tap_rsp_data <= response_data;
  end

  // SCAN
  // Chains are stitched in synthesis, so the RTL ties the outputs low.
  assign scan_out = 4'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
