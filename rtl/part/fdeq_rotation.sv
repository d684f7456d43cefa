// Rotation of the folded bin by the shared matrix, rounded to the output format.
module fdeq_rotation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        zpre_valid,
  input  logic        zpre_first,
  input  logic [63:0] zpre,
  input  logic [63:0] matrix,
  output logic        fold_valid,
  output logic        fold_first,
  output logic [39:0] fold_data
);

  localparam int WIDTH = 26;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(256);

  logic             product_valid;
  logic             product_first;
  logic             sum_valid;
  logic [3:0]       matrix_one [8];       // R_xx I, R_xx Q, R_xy I, ... R_yy Q
  logic [3:0]       matrix_two [8];
  logic [3:0]       matrix_negative [8];
  logic [6:0]       matrix_correction [8];
  logic [6:0]       matrix_negated_correction [8];
  logic [1:0][1:0][3:0][WIDTH-1:0] product_next;
  logic [1:0][1:0][3:0][WIDTH-1:0] product_vectors;
  logic [WIDTH-1:0] rotation_sum [2][2];
  logic             product_clk;
  logic             sum_clk;

  function automatic logic [9:0] saturate_10(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      return 10'h1ff;
    end
    if (value < -17'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= zpre_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= zpre_first;
    fold_first <= product_first;
  end

  // MATRIX DIGITS
  for (genvar part = 0; part < 8; part++) begin : gen_recode
    fdeq_booth_recode #(
      .BITS(8)
    ) recode (
      .value             (matrix[8*part+:8]),
      .one               (matrix_one[part]),
      .two               (matrix_two[part]),
      .negative          (matrix_negative[part]),
      .correction        (matrix_correction[part]),
      .negated_correction(matrix_negated_correction[part])
    );
  end

  // PRODUCTS
  // Out_i I = R_i0 I Zx I - R_i0 Q Zx Q + R_i1 I Zy I - R_i1 Q Zy Q
  // Out_i Q = R_i0 I Zx Q + R_i0 Q Zx I + R_i1 I Zy Q + R_i1 Q Zy I
  // The rounding of the output shift rides in the addend. The products are
  // registered as four carry-save vectors and added in the next cycle.
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [15:0]      real_multiplicand [4];
    logic [15:0]      imaginary_multiplicand [4];
    logic [3:0]       real_one [4];
    logic [3:0]       real_two [4];
    logic [3:0]       real_negative [4];
    logic [3:0]       imaginary_one [4];
    logic [3:0]       imaginary_two [4];
    logic [3:0]       imaginary_negative [4];
    logic [WIDTH-1:0] real_addend;
    logic [WIDTH-1:0] imaginary_addend;
    logic [WIDTH-1:0] real_vectors [4];
    logic [WIDTH-1:0] imaginary_vectors [4];

    for (genvar column = 0; column < 2; column++) begin : gen_column
      localparam int ENTRY = 2 * (2 * row + column);

      assign real_multiplicand[2*column] = zpre[32*column+:16];
      assign real_multiplicand[2*column+1] = zpre[32*column+16+:16];
      assign real_one[2*column] = matrix_one[ENTRY];
      assign real_one[2*column+1] = matrix_one[ENTRY+1];
      assign real_two[2*column] = matrix_two[ENTRY];
      assign real_two[2*column+1] = matrix_two[ENTRY+1];
      assign real_negative[2*column] = matrix_negative[ENTRY];
      assign real_negative[2*column+1] = matrix_negative[ENTRY+1];

      assign imaginary_multiplicand[2*column] = zpre[32*column+16+:16];
      assign imaginary_multiplicand[2*column+1] = zpre[32*column+:16];
      assign imaginary_one[2*column] = matrix_one[ENTRY];
      assign imaginary_one[2*column+1] = matrix_one[ENTRY+1];
      assign imaginary_two[2*column] = matrix_two[ENTRY];
      assign imaginary_two[2*column+1] = matrix_two[ENTRY+1];
      assign imaginary_negative[2*column] = matrix_negative[ENTRY];
      assign imaginary_negative[2*column+1] = matrix_negative[ENTRY+1];
    end

    assign real_addend = ROUNDING + WIDTH'(matrix_correction[4*row]) + WIDTH'(matrix_negated_correction[4*row+1])
                       + WIDTH'(matrix_correction[4*row+2]) + WIDTH'(matrix_negated_correction[4*row+3]);
    assign imaginary_addend = ROUNDING + WIDTH'(matrix_correction[4*row]) + WIDTH'(matrix_correction[4*row+1])
                            + WIDTH'(matrix_correction[4*row+2]) + WIDTH'(matrix_correction[4*row+3]);

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(16),
      .DIGITS           (4),
      .WIDTH            (WIDTH),
      .OUTPUTS          (4),
      .NEGATE           (4'b1010)
    ) real_sum (
      .multiplicand(real_multiplicand),
      .one         (real_one),
      .two         (real_two),
      .negative    (real_negative),
      .addends     ('{real_addend}),
      .vectors     (real_vectors)
    );

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(16),
      .DIGITS           (4),
      .WIDTH            (WIDTH),
      .OUTPUTS          (4),
      .NEGATE           (4'b0000)
    ) imaginary_sum (
      .multiplicand(imaginary_multiplicand),
      .one         (imaginary_one),
      .two         (imaginary_two),
      .negative    (imaginary_negative),
      .addends     ('{imaginary_addend}),
      .vectors     (imaginary_vectors)
    );

    for (genvar vector = 0; vector < 4; vector++) begin : gen_vector
      assign product_next[row][0][vector] = real_vectors[vector];
      assign product_next[row][1][vector] = imaginary_vectors[vector];
    end
  end

  fdeq_clock_gate product_gate (
    .clk        (clk),
    .enable     (zpre_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_vectors <= product_next;
  end

  // SUMS
  fdeq_clock_gate sum_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  for (genvar row = 0; row < 2; row++) begin : gen_sum_row
    for (genvar part = 0; part < 2; part++) begin : gen_sum_part
      logic [WIDTH-1:0] rows [4];
      logic [WIDTH-1:0] pair [2];

      for (genvar vector = 0; vector < 4; vector++) begin : gen_vector
        assign rows[vector] = product_vectors[row][part][vector];
      end

      fdeq_carry_save #(
        .ROWS   (4),
        .OUTPUTS(2),
        .WIDTH  (WIDTH)
      ) sum_tree (
        .rows   (rows),
        .vectors(pair)
      );

      always_ff @(posedge sum_clk) begin
        rotation_sum[row][part] <= pair[0] + pair[1];
      end
    end
  end

  // OUTPUT FORMAT
  assign fold_valid = sum_valid;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int part = 0; part < 2; part++) begin
        fold_data[20*row+10*part+:10] = saturate_10(17'(rotation_sum[row][part][25:9]));
      end
    end
  end

endmodule
