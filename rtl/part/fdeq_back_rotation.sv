// Error rotated back by the conjugate transpose of the matrix.
module fdeq_back_rotation (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        hold,            // error_use, with the error at the input register
  input  logic        load,
  input  logic [15:0] error,
  input  logic [63:0] matrix,
  output logic [55:0] weighted_error   // x I, x Q, y I, y Q, 14 bits each
);

  localparam int WIDTH = 14;

  logic [3:0][1:0]  error_one;            // e_x I, e_x Q, e_y I, e_y Q
  logic [3:0][1:0]  error_two;
  logic [3:0][1:0]  error_negative;
  logic [2:0]       error_correction [4];
  logic [2:0]       error_negated_correction [4];
  logic [1:0][4:0]  addend_next;
  logic [1:0][3:0][1:0] held_one;         // one copy for each output row
  logic [1:0][3:0][1:0] held_two;
  logic [1:0][3:0][1:0] held_negative;
  logic [1:0][4:0]  held_addend;
  logic [WIDTH-1:0] weighted_next [2][2];
  logic             hold_clk;
  logic             error_clk;

  // ERROR DIGITS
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

  assign addend_next[0] = 5'(error_correction[0]) + 5'(error_correction[1]) + 5'(error_correction[2]) + 5'(error_correction[3]);
  assign addend_next[1] = 5'(error_correction[1]) + 5'(error_negated_correction[0]) + 5'(error_correction[3]) + 5'(error_negated_correction[2]);

  fdeq_clock_gate hold_gate (
    .clk        (clk),
    .enable     (hold),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  for (genvar row = 0; row < 2; row++) begin : gen_digit_copy
    logic [3:0][1:0] one;
    logic [3:0][1:0] two;
    logic [3:0][1:0] negative;

    (* keep *)
    always_ff @(posedge hold_clk) begin
      one <= error_one;
      two <= error_two;
      negative <= error_negative;
    end

    assign held_one[row] = one;
    assign held_two[row] = two;
    assign held_negative[row] = negative;
  end

  always_ff @(posedge hold_clk) begin
    held_addend <= addend_next;
  end

  // PRODUCTS
  // E_w,i I = R_0i I e_x I + R_0i Q e_x Q + R_1i I e_y I + R_1i Q e_y Q
  // E_w,i Q = R_0i I e_x Q - R_0i Q e_x I + R_1i I e_y Q - R_1i Q e_y I
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [7:0]       real_multiplicand [4];
    logic [7:0]       imaginary_multiplicand [4];
    logic [1:0]       real_one [4];
    logic [1:0]       real_two [4];
    logic [1:0]       real_negative [4];
    logic [1:0]       imaginary_one [4];
    logic [1:0]       imaginary_two [4];
    logic [1:0]       imaginary_negative [4];
    logic [WIDTH-1:0] real_vectors [2];
    logic [WIDTH-1:0] imaginary_vectors [2];

    for (genvar column = 0; column < 2; column++) begin : gen_column
      localparam int ENTRY = 16 * (2 * column + row);

      assign real_multiplicand[2*column] = matrix[ENTRY+:8];
      assign real_multiplicand[2*column+1] = matrix[ENTRY+8+:8];
      assign real_one[2*column] = held_one[row][2*column];
      assign real_one[2*column+1] = held_one[row][2*column+1];
      assign real_two[2*column] = held_two[row][2*column];
      assign real_two[2*column+1] = held_two[row][2*column+1];
      assign real_negative[2*column] = held_negative[row][2*column];
      assign real_negative[2*column+1] = held_negative[row][2*column+1];

      assign imaginary_multiplicand[2*column] = matrix[ENTRY+:8];
      assign imaginary_multiplicand[2*column+1] = matrix[ENTRY+8+:8];
      assign imaginary_one[2*column] = held_one[row][2*column+1];
      assign imaginary_one[2*column+1] = held_one[row][2*column];
      assign imaginary_two[2*column] = held_two[row][2*column+1];
      assign imaginary_two[2*column+1] = held_two[row][2*column];
      assign imaginary_negative[2*column] = held_negative[row][2*column+1];
      assign imaginary_negative[2*column+1] = held_negative[row][2*column];
    end

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(8),
      .DIGITS           (2),
      .WIDTH            (WIDTH),
      .OUTPUTS          (2),
      .NEGATE           (4'b0000)
    ) real_sum (
      .multiplicand(real_multiplicand),
      .one         (real_one),
      .two         (real_two),
      .negative    (real_negative),
      .addends     ('{WIDTH'(held_addend[0])}),
      .vectors     (real_vectors)
    );

    fdeq_booth_sum #(
      .TERMS            (4),
      .MULTIPLICAND_BITS(8),
      .DIGITS           (2),
      .WIDTH            (WIDTH),
      .OUTPUTS          (2),
      .NEGATE           (4'b1010)
    ) imaginary_sum (
      .multiplicand(imaginary_multiplicand),
      .one         (imaginary_one),
      .two         (imaginary_two),
      .negative    (imaginary_negative),
      .addends     ('{WIDTH'(held_addend[1])}),
      .vectors     (imaginary_vectors)
    );

    assign weighted_next[row][0] = real_vectors[0] + real_vectors[1];
    assign weighted_next[row][1] = imaginary_vectors[0] + imaginary_vectors[1];
  end

  fdeq_clock_gate error_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    for (int row = 0; row < 2; row++) begin
      weighted_error[28*row+:14] <= weighted_next[row][0];
      weighted_error[28*row+14+:14] <= weighted_next[row][1];
    end
  end

endmodule
