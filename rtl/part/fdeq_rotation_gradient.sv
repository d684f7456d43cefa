// Partial rotation gradient accumulated over the pairs of one error block.
module fdeq_rotation_gradient (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         error_use,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic [15:0]  error,         // at the input register with error_use
  input  logic [63:0]  zpre,          // held history, x I, x Q, y I, y Q
  output logic         gradient_valid,
  output logic [127:0] gradient_data
);

  localparam int TERM_WIDTH = 21;
  localparam logic [27:0] ROUNDING = 28'd1024;

  logic                  term_load;
  logic                  term_last_load;
  logic [7:0]            clear;            // one copy for each accumulator
  logic                  term_valid;
  logic                  term_last;
  logic [3:0][1:0]       error_one;        // e_x I, e_x Q, e_y I, e_y Q
  logic [3:0][1:0]       error_two;
  logic [3:0][1:0]       error_negative;
  logic [2:0]            error_correction [4];
  logic [2:0]            error_negated_correction [4];
  logic [1:0][1:0][3:0]  addend_next;
  logic [1:0][1:0][3:0][1:0] held_one;          // one copy for each column and part
  logic [1:0][1:0][3:0][1:0] held_two;
  logic [1:0][1:0][3:0][1:0] held_negative;
  logic [1:0][1:0][3:0]  held_addend;
  logic                  hold_clk;
  logic [1:0][1:0][1:0][TERM_WIDTH-1:0] term_next;
  logic [1:0][1:0][1:0][TERM_WIDTH-1:0] term;
  logic [27:0]           accumulator [2][2][2];
  logic                  term_clk;

  function automatic logic [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // CONTROL
  // Pairs are at least two cycles apart, so the first pair's accumulators
  // are loaded with the rounding constant in the cycle of its term, which
  // never carries an addition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_load <= 1'b0;
      term_valid <= 1'b0;
      gradient_valid <= 1'b0;
    end else begin
      term_load <= error_use;
      term_valid <= term_load;
      gradient_valid <= term_valid && term_last;
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : gen_clear_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear[copy] <= 1'b0;
      end else begin
        clear[copy] <= error_use && pair_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    term_last_load <= pair_last;
    if (term_load) begin
      term_last <= term_last_load;
    end
  end

  // PRODUCTS
  // G_ij collects e_i conj(Zpre_j) of block n, with Zpre read back from history.
  for (genvar part = 0; part < 4; part++) begin : gen_recode
    fdeq_booth_recode #(
      .BITS(4)
    ) recode (
      .value             (error[4*part+:4]),
      .one               (error_one[part]),
      .two               (error_two[part]),
      .negative          (error_negative[part]),
      .correction        (error_correction[part]),
      .negated_correction(error_negated_correction[part])
    );
  end

  for (genvar row = 0; row < 2; row++) begin : gen_addend
    assign addend_next[row][0] = 4'(error_correction[2*row]) + 4'(error_correction[2*row+1]);
    assign addend_next[row][1] = 4'(error_correction[2*row+1]) + 4'(error_negated_correction[2*row]);
  end

  fdeq_clock_gate hold_gate (
    .clk        (clk),
    .enable     (error_use),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  for (genvar copy = 0; copy < 4; copy++) begin : gen_digit_copy
    logic [3:0][1:0] one;
    logic [3:0][1:0] two;
    logic [3:0][1:0] negative;

    (* keep *)
    always_ff @(posedge hold_clk) begin
      one <= error_one;
      two <= error_two;
      negative <= error_negative;
    end

    assign held_one[copy/2][copy%2] = one;
    assign held_two[copy/2][copy%2] = two;
    assign held_negative[copy/2][copy%2] = negative;
  end

  always_ff @(posedge hold_clk) begin
    held_addend <= addend_next;
  end

  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar column = 0; column < 2; column++) begin : gen_column
      logic [15:0]           multiplicand [2];
      logic [1:0]            real_one [2];
      logic [1:0]            real_two [2];
      logic [1:0]            real_negative [2];
      logic [1:0]            imaginary_one [2];
      logic [1:0]            imaginary_two [2];
      logic [1:0]            imaginary_negative [2];
      logic [TERM_WIDTH-1:0] real_vectors [2];
      logic [TERM_WIDTH-1:0] imaginary_vectors [2];

      assign multiplicand[0] = zpre[32*column+:16];
      assign multiplicand[1] = zpre[32*column+16+:16];

      // real: Z I e I + Z Q e Q, imaginary: Z I e Q - Z Q e I
      assign real_one[0] = held_one[column][0][2*row];
      assign real_one[1] = held_one[column][0][2*row+1];
      assign real_two[0] = held_two[column][0][2*row];
      assign real_two[1] = held_two[column][0][2*row+1];
      assign real_negative[0] = held_negative[column][0][2*row];
      assign real_negative[1] = held_negative[column][0][2*row+1];
      assign imaginary_one[0] = held_one[column][1][2*row+1];
      assign imaginary_one[1] = held_one[column][1][2*row];
      assign imaginary_two[0] = held_two[column][1][2*row+1];
      assign imaginary_two[1] = held_two[column][1][2*row];
      assign imaginary_negative[0] = held_negative[column][1][2*row+1];
      assign imaginary_negative[1] = held_negative[column][1][2*row];

      fdeq_booth_sum #(
        .TERMS            (2),
        .MULTIPLICAND_BITS(16),
        .DIGITS           (2),
        .WIDTH            (TERM_WIDTH),
        .OUTPUTS          (2),
        .NEGATE           (2'b00)
      ) real_sum (
        .multiplicand(multiplicand),
        .one         (real_one),
        .two         (real_two),
        .negative    (real_negative),
        .addends     ('{TERM_WIDTH'(held_addend[row][0])}),
        .vectors     (real_vectors)
      );

      fdeq_booth_sum #(
        .TERMS            (2),
        .MULTIPLICAND_BITS(16),
        .DIGITS           (2),
        .WIDTH            (TERM_WIDTH),
        .OUTPUTS          (2),
        .NEGATE           (2'b10)
      ) imaginary_sum (
        .multiplicand(multiplicand),
        .one         (imaginary_one),
        .two         (imaginary_two),
        .negative    (imaginary_negative),
        .addends     ('{TERM_WIDTH'(held_addend[row][1])}),
        .vectors     (imaginary_vectors)
      );

      assign term_next[row][column][0] = real_vectors[0] + real_vectors[1];
      assign term_next[row][column][1] = imaginary_vectors[0] + imaginary_vectors[1];
    end
  end

  fdeq_clock_gate term_gate (
    .clk        (clk),
    .enable     (term_load),
    .test_enable(test_enable),
    .gated_clk  (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= term_next;
  end

  // ACCUMULATION
  for (genvar entry = 0; entry < 8; entry++) begin : gen_accumulator
    localparam int ROW = entry / 4;
    localparam int COLUMN = (entry / 2) % 2;
    localparam int PART = entry % 2;

    logic        accumulator_clk;
    logic [27:0] sum;

    fdeq_clock_gate accumulator_gate (
      .clk        (clk),
      .enable     (term_valid || clear[entry]),
      .test_enable(test_enable),
      .gated_clk  (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (clear[entry]) begin
        sum <= ROUNDING;
      end else begin
        sum <= sum + 28'($signed(term[ROW][COLUMN][PART]));
      end
    end

    assign accumulator[ROW][COLUMN][PART] = sum;
  end

  // OUTPUT FORMAT
  // The accumulators start from the rounding constant, so the output is a
  // plain shift and saturation.
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        for (int part = 0; part < 2; part++) begin
          gradient_data[32*(2*row+column)+16*part+:16] = saturate_16(accumulator[row][column][part][27:11]);
        end
      end
    end
  end

endmodule
