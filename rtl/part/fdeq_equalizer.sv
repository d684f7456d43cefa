// Bin equalizer and fold, from tap read data to the folded pre-rotation bin.
module fdeq_equalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         bin_accept,
  input  logic         bin_later,
  input  logic [6:0]   bin_pair,
  input  logic         bin_parity,
  input  logic         block_begin,   // later bin of pair 0
  input  logic [31:0]  bin_data,
  input  logic [127:0] even_read_data,
  input  logic [127:0] odd_read_data,
  output logic [127:0] tap_word,      // word of the bin read in the cycle before
  output logic         matrix_switch, // pair 0, two cycles ahead of its Zpre
  output logic         zpre_valid,
  output logic         zpre_first,
  output logic [63:0]  zpre,          // x I, x Q, y I, y Q
  output logic [63:0]  pair_bins,     // later bin, earlier bin
  output logic [7:0]   pair_address   // parity, pair
);

  localparam int WIDTH = 27;
  localparam logic [9:0] FOLD_ROUNDING = 10'd512;

  logic              read_valid;
  logic              read_later;
  logic              read_first;
  logic [31:0]       read_bin;
  logic [7:0]        read_address;
  logic              multiply_valid;
  logic              multiply_later;
  logic              multiply_first;
  logic [31:0]       multiply_bin;
  logic [7:0]        multiply_address;
  logic              sum_valid;
  logic              sum_later;
  logic              sum_first;
  logic [3:0][3:0]   read_one;              // digits of x I, x Q, y I, y Q
  logic [3:0][3:0]   read_two;
  logic [3:0][3:0]   read_negative;
  logic [6:0]        read_correction [4];
  logic [6:0]        read_negated_correction [4];
  logic [1:0][9:0]   correction_next;       // I and Q parts
  logic [1:0][3:0][3:0] multiply_one;       // one copy for each output row
  logic [1:0][3:0][3:0] multiply_two;
  logic [1:0][3:0][3:0] multiply_negative;
  logic [1:0][9:0]   multiply_correction;
  logic              multiply_fold [2][2][3]; // one copy for each held vector
  logic [1:0][1:0][2:0][WIDTH-1:0] product_vectors;
  logic [1:0][1:0][2:0][WIDTH-1:0] sum_vectors;
  logic [WIDTH-1:0]  fold_sum [2][2];
  logic [63:0]       zpre_next;
  logic [31:0]       early_bin;
  logic              word_clk;
  logic              multiply_clk;
  logic              sum_clk;
  logic              zpre_clk;
  logic              pair_clk;

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      zpre_valid <= 1'b0;
    end else begin
      read_valid <= bin_accept;
      multiply_valid <= read_valid;
      sum_valid <= multiply_valid;
      zpre_valid <= sum_valid && sum_later;
    end
  end

  always_ff @(posedge clk) begin
    read_later <= bin_later;
    read_first <= block_begin;
    read_bin <= bin_data;
    read_address <= {bin_parity, bin_pair};
    multiply_later <= read_later;
    multiply_first <= read_first;
    multiply_bin <= read_bin;
    multiply_address <= read_address;
    sum_later <= multiply_later;
    sum_first <= multiply_first;
    zpre_first <= sum_first;
  end

  assign matrix_switch = multiply_valid && multiply_first;

  // READ CYCLE
  // The bank and row selects both sit in the read cycle, so the products
  // start from a plain register.
  fdeq_clock_gate word_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    tap_word <= read_later ? odd_read_data : even_read_data;
  end

  for (genvar part = 0; part < 4; part++) begin : gen_recode
    fdeq_booth_recode #(
      .BITS(8)
    ) recode (
      .value             (read_bin[8*part+:8]),
      .one               (read_one[part]),
      .two               (read_two[part]),
      .negative          (read_negative[part]),
      .correction        (read_correction[part]),
      .negated_correction(read_negated_correction[part])
    );
  end

  // The I part subtracts the Q x Q products. The earlier bin carries the
  // rounding of the fold, so the later bin adds its partner unchanged.
  always_comb begin
    correction_next[0] = 10'(read_correction[0]) + 10'(read_negated_correction[1]) + 10'(read_correction[2]) + 10'(read_negated_correction[3]);
    correction_next[1] = 10'(read_correction[0]) + 10'(read_correction[1]) + 10'(read_correction[2]) + 10'(read_correction[3]);
    if (!read_later) begin
      correction_next[0] = correction_next[0] + FOLD_ROUNDING;
      correction_next[1] = correction_next[1] + FOLD_ROUNDING;
    end
  end

  fdeq_clock_gate multiply_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(test_enable),
    .gated_clk  (multiply_clk)
  );

  // Each output row gets its own copy of the digits to halve their fanout.
  // The copies are registers of their own blocks, kept apart in synthesis.
  for (genvar row = 0; row < 2; row++) begin : gen_digit_copy
    logic [3:0][3:0] one;
    logic [3:0][3:0] two;
    logic [3:0][3:0] negative;

    (* keep *)
    always_ff @(posedge multiply_clk) begin
      one <= read_one;
      two <= read_two;
      negative <= read_negative;
    end

    assign multiply_one[row] = one;
    assign multiply_two[row] = two;
    assign multiply_negative[row] = negative;
  end

  always_ff @(posedge multiply_clk) begin
    multiply_correction <= correction_next;
  end

  for (genvar copy = 0; copy < 12; copy++) begin : gen_fold_copy
    logic fold;

    (* keep *)
    always_ff @(posedge clk) begin
      fold <= read_later;
    end

    assign multiply_fold[copy/6][(copy/3)%2][copy%3] = fold;
  end

  // PRODUCTS
  // The later bin takes the held vectors of its earlier bin into its own
  // tree, so the fold costs no adder of its own. The vectors stay held over
  // a gap inside the pair, because their register only loads with a bin.
  // Z_i I = W_i0 I x I - W_i0 Q x Q + W_i1 I y I - W_i1 Q y Q
  // Z_i Q = W_i0 I x Q + W_i0 Q x I + W_i1 I y Q + W_i1 Q y I
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [15:0] real_multiplicand [4];
    logic [15:0] imaginary_multiplicand [4];
    logic [3:0]  real_one [4];
    logic [3:0]  real_two [4];
    logic [3:0]  real_negative [4];
    logic [3:0]  imaginary_one [4];
    logic [3:0]  imaginary_two [4];
    logic [3:0]  imaginary_negative [4];
    logic [WIDTH-1:0] real_addends [4];
    logic [WIDTH-1:0] imaginary_addends [4];
    logic [WIDTH-1:0] real_vectors [3];
    logic [WIDTH-1:0] imaginary_vectors [3];

    assign real_addends[0] = WIDTH'(multiply_correction[0]);
    assign imaginary_addends[0] = WIDTH'(multiply_correction[1]);

    for (genvar vector = 0; vector < 3; vector++) begin : gen_fold
      assign real_addends[vector+1] = sum_vectors[row][0][vector] & {WIDTH{multiply_fold[row][0][vector]}};
      assign imaginary_addends[vector+1] = sum_vectors[row][1][vector] & {WIDTH{multiply_fold[row][1][vector]}};
    end

    for (genvar column = 0; column < 2; column++) begin : gen_column
      localparam int WORD = 32 * (2 * row + column);

      assign real_multiplicand[2*column] = tap_word[WORD+:16];
      assign real_multiplicand[2*column+1] = tap_word[WORD+16+:16];
      assign real_one[2*column] = multiply_one[row][2*column];
      assign real_one[2*column+1] = multiply_one[row][2*column+1];
      assign real_two[2*column] = multiply_two[row][2*column];
      assign real_two[2*column+1] = multiply_two[row][2*column+1];
      assign real_negative[2*column] = multiply_negative[row][2*column];
      assign real_negative[2*column+1] = multiply_negative[row][2*column+1];

      assign imaginary_multiplicand[2*column] = tap_word[WORD+:16];
      assign imaginary_multiplicand[2*column+1] = tap_word[WORD+16+:16];
      assign imaginary_one[2*column] = multiply_one[row][2*column+1];
      assign imaginary_one[2*column+1] = multiply_one[row][2*column];
      assign imaginary_two[2*column] = multiply_two[row][2*column+1];
      assign imaginary_two[2*column+1] = multiply_two[row][2*column];
      assign imaginary_negative[2*column] = multiply_negative[row][2*column+1];
      assign imaginary_negative[2*column+1] = multiply_negative[row][2*column];
    end

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(16),
      .DIGITS           (4),
      .WIDTH            (WIDTH),
      .OUTPUTS          (3),
      .ADDENDS          (4),
      .NEGATE           (4'b1010)
    ) real_sum (
      .multiplicand(real_multiplicand),
      .one         (real_one),
      .two         (real_two),
      .negative    (real_negative),
      .addends     (real_addends),
      .vectors     (real_vectors)
    );

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(16),
      .DIGITS           (4),
      .WIDTH            (WIDTH),
      .OUTPUTS          (3),
      .ADDENDS          (4),
      .NEGATE           (4'b0000)
    ) imaginary_sum (
      .multiplicand(imaginary_multiplicand),
      .one         (imaginary_one),
      .two         (imaginary_two),
      .negative    (imaginary_negative),
      .addends     (imaginary_addends),
      .vectors     (imaginary_vectors)
    );

    for (genvar vector = 0; vector < 3; vector++) begin : gen_vector
      assign product_vectors[row][0][vector] = real_vectors[vector];
      assign product_vectors[row][1][vector] = imaginary_vectors[vector];
    end
  end

  fdeq_clock_gate sum_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_vectors <= product_vectors;
  end

  // FOLD SUMS
  for (genvar row = 0; row < 2; row++) begin : gen_fold_row
    for (genvar part = 0; part < 2; part++) begin : gen_fold_part
      logic [WIDTH-1:0] rows [3];
      logic [WIDTH-1:0] pair [2];

      for (genvar vector = 0; vector < 3; vector++) begin : gen_vector
        assign rows[vector] = sum_vectors[row][part][vector];
      end

      fdeq_carry_save #(
        .ROWS   (3),
        .OUTPUTS(2),
        .WIDTH  (WIDTH)
      ) fold_tree (
        .rows   (rows),
        .vectors(pair)
      );

      assign fold_sum[row][part] = pair[0] + pair[1];
      assign zpre_next[32*row+16*part+:16] = saturate_16(fold_sum[row][part][26:10]);
    end
  end

  // PAIR REGISTERS
  fdeq_clock_gate zpre_gate (
    .clk        (clk),
    .enable     (sum_valid && sum_later),
    .test_enable(test_enable),
    .gated_clk  (zpre_clk)
  );

  always_ff @(posedge zpre_clk) begin
    zpre <= zpre_next;
  end

  fdeq_clock_gate pair_gate (
    .clk        (clk),
    .enable     (multiply_valid && multiply_later),
    .test_enable(test_enable),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bins <= {multiply_bin, early_bin};
    pair_address <= multiply_address;
  end

  always_ff @(posedge clk) begin
    if (multiply_valid && !multiply_later) begin
      early_bin <= multiply_bin;
    end
  end

endmodule
