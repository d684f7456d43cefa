// Block position, parity and error acceptance of the bin stream.
module fdeq_stream_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_active,
  input  logic       bin_valid,
  input  logic       bin_first,
  input  logic       err_valid,
  input  logic       err_first,
  input  logic       adapt_enable,
  output logic       bin_accept,
  output logic       bin_later,     // odd position, odd bank
  output logic [6:0] bin_pair,
  output logic       bin_parity,
  output logic       error_use,
  output logic       tap_update,
  output logic       pair_first,
  output logic       pair_last,
  output logic       block_begin    // later bin of pair 0
);

  logic       in_block;
  logic [7:0] count;
  logic       parity;
  logic [1:0] history_complete;
  logic       error_allowed;
  logic       error_active;
  logic       previous_earlier;
  logic       previous_later;
  logic       first_pair_open;
  logic       block_start;
  logic       block_continue;
  logic [7:0] position;
  logic       error_slot;
  logic       error_present;
  logic       error_chain;

  // POSITION
  assign block_start = bin_valid && bin_first && !init_active;
  assign block_continue = bin_valid && !bin_first && in_block && !init_active;
  assign bin_accept = block_start || block_continue;
  assign position = block_start ? 8'd0 : count;
  assign bin_later = position[0];
  assign bin_pair = position[7:1];
  assign bin_parity = block_start ? !parity : parity;

  // The later bin of pair 0 is found from a flag rather than from the
  // position, to keep the compare out of the matrix copy's enable.
  assign block_begin = first_pair_open && bin_valid && !bin_first;

  // ERROR ACCEPTANCE
  // The error of a pair counts only in the slot of its later bin, and only when the
  // earlier bin came in the cycle before, because the history and tap words of the
  // pair are read in that cycle.
  assign pair_first = (bin_pair == 7'd0);
  assign pair_last = (bin_pair == 7'd127);
  assign error_slot = bin_accept && bin_later && previous_earlier;
  assign error_present = err_valid && (err_first == pair_first);
  assign error_chain = pair_first ? error_allowed : error_active;
  assign error_use = error_slot && error_present && error_chain;
  assign tap_update = error_use && adapt_enable;

  // In the cycle after a later bin the flag is that of the later bin's error.
  // Set there, it starts an error block out of step with the pairs, which
  // ends the error block in use, because its bins would reach the wrong
  // partition's taps.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      count <= 8'd0;
      parity <= 1'b0;
      history_complete <= 2'b00;
      error_allowed <= 1'b0;
      error_active <= 1'b0;
      previous_earlier <= 1'b0;
      previous_later <= 1'b0;
      first_pair_open <= 1'b0;
    end else begin
      previous_earlier <= bin_accept && !bin_later;
      previous_later <= bin_accept && bin_later;

      if (bin_accept) begin
        count <= position + 8'd1;
        parity <= bin_parity;
        in_block <= (position != 8'd255);
        first_pair_open <= block_start;
      end

      if (block_start) begin
        error_allowed <= history_complete[bin_parity];
        history_complete[bin_parity] <= 1'b0;
      end

      if (bin_accept && (position == 8'd255)) begin
        history_complete[bin_parity] <= 1'b1;
      end

      if (bin_accept && bin_later) begin
        error_active <= error_use;
      end else if (previous_later && err_first) begin
        error_active <= 1'b0;
      end
    end
  end

endmodule
