// Block LMS step of each bin's taps, from the equalizer's own read to the write-back.
module fdeq_tap_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read_valid,
  input  logic         read_later,
  input  logic [6:0]   read_address,
  input  logic         pair_update,
  input  logic [63:0]  history_bins,    // later bin, earlier bin of block n, held
  input  logic [55:0]  weighted_error,
  input  logic [127:0] tap_word,        // word of the bin read in the cycle before
  input  logic [3:0]   tap_shift,
  input  logic         kill_valid,
  input  logic         kill_later,
  input  logic [6:0]   kill_address,
  output logic         write_valid,
  output logic         write_later,
  output logic [6:0]   write_address,
  output logic [127:0] write_data
);

  localparam int WIDTH = 23;
  localparam int LAST = 6;

  // Stage k holds the bin whose tap word was read k cycles ago.
  logic             stage_valid [1:LAST];
  logic             stage_later [1:LAST];
  logic [6:0]       stage_address [1:LAST];
  logic             stage_update [1:2];
  logic             stage_kill [0:LAST-1];
  logic [31:0]      bin;
  logic [3:0][3:0]  bin_one;               // v_x I, v_x Q, v_y I, v_y Q
  logic [3:0][3:0]  bin_two;
  logic [3:0][3:0]  bin_negative;
  logic [6:0]       bin_correction [4];
  logic [6:0]       bin_negated_correction [4];
  logic [WIDTH-1:0] rounding;
  logic [1:0][1:0][WIDTH-1:0] addend_next;
  logic [1:0][3:0][3:0] operand_one;       // one copy for each error row
  logic [1:0][3:0][3:0] operand_two;
  logic [1:0][3:0][3:0] operand_negative;
  logic [1:0][1:0][WIDTH-1:0] operand_addend;
  logic [3:0]       operand_shift;
  logic [127:0]     operand_word;
  logic [1:0][1:0][1:0][1:0][WIDTH-1:0] step_next;
  logic [1:0][1:0][1:0][1:0][WIDTH-1:0] step_vectors;
  logic [3:0]       step_shift [2][2];     // one copy for each tap
  logic [127:0]     step_word;
  logic [WIDTH-1:0] shifted [2][2][2];
  logic             shifted_tie [2][2][2]; // negative step exactly halfway
  logic [127:0]     shifted_word;
  logic             operand_clk;
  logic             step_clk;
  logic             shifted_clk;
  logic             write_clk;

  function automatic logic [15:0] saturate_16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // TAG PIPELINE
  // A host write kills every update of its bin whose old word was read before it.
  assign stage_kill[0] = kill_valid && (kill_later == read_later) && (kill_address == read_address);

  for (genvar stage = 1; stage < LAST; stage++) begin : gen_kill
    assign stage_kill[stage] = kill_valid && (kill_later == stage_later[stage]) && (kill_address == stage_address[stage]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= read_valid && !stage_kill[0];
      stage_valid[2] <= stage_valid[1] && !stage_kill[1];
      stage_valid[3] <= stage_valid[2] && stage_update[2] && !stage_kill[2];
      for (int stage = 4; stage <= LAST; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1] && !stage_kill[stage-1];
      end
    end
  end

  // The pair's decision comes with its later bin, one cycle after the earlier bin's read.
  always_ff @(posedge clk) begin
    stage_later[1] <= read_later;
    stage_address[1] <= read_address;
    stage_update[1] <= pair_update && read_later;
    stage_update[2] <= stage_update[1] || (pair_update && !stage_later[1]);
    for (int stage = 2; stage <= LAST; stage++) begin
      stage_later[stage] <= stage_later[stage-1];
      stage_address[stage] <= stage_address[stage-1];
    end
  end

  // OPERANDS
  // The bin is Booth coded and the rounding of the step is folded into the
  // addend one cycle ahead of the products.
  assign bin = stage_later[2] ? history_bins[63:32] : history_bins[31:0];

  for (genvar part = 0; part < 4; part++) begin : gen_recode
    fdeq_booth_recode #(
      .BITS(8)
    ) recode (
      .value             (bin[8*part+:8]),
      .one               (bin_one[part]),
      .two               (bin_two[part]),
      .negative          (bin_negative[part]),
      .correction        (bin_correction[part]),
      .negated_correction(bin_negated_correction[part])
    );
  end

  assign rounding = (tap_shift == 4'd0) ? WIDTH'(0) : (WIDTH'(1) << (tap_shift - 4'd1));

  for (genvar column = 0; column < 2; column++) begin : gen_addend
    assign addend_next[column][0] = rounding + WIDTH'(bin_correction[2*column]) + WIDTH'(bin_correction[2*column+1]);
    assign addend_next[column][1] = rounding + WIDTH'(bin_correction[2*column]) + WIDTH'(bin_negated_correction[2*column+1]);
  end

  fdeq_clock_gate operand_gate (
    .clk        (clk),
    .enable     (stage_valid[2] && stage_update[2]),
    .test_enable(test_enable),
    .gated_clk  (operand_clk)
  );

  for (genvar row = 0; row < 2; row++) begin : gen_digit_copy
    logic [3:0][3:0] one;
    logic [3:0][3:0] two;
    logic [3:0][3:0] negative;

    (* keep *)
    always_ff @(posedge operand_clk) begin
      one <= bin_one;
      two <= bin_two;
      negative <= bin_negative;
    end

    assign operand_one[row] = one;
    assign operand_two[row] = two;
    assign operand_negative[row] = negative;
  end

  always_ff @(posedge operand_clk) begin
    operand_addend <= addend_next;
    operand_shift <= tap_shift;
    operand_word <= tap_word;
  end

  // PRODUCTS
  // D_ij I = E_w,i I v_j I + E_w,i Q v_j Q, D_ij Q = E_w,i Q v_j I - E_w,i I v_j Q
  for (genvar row = 0; row < 2; row++) begin : gen_row
    for (genvar column = 0; column < 2; column++) begin : gen_column
      logic [13:0] real_multiplicand [2];
      logic [13:0] imaginary_multiplicand [2];
      logic [3:0]  real_one [2];
      logic [3:0]  real_two [2];
      logic [3:0]  real_negative [2];
      logic [3:0]  imaginary_one [2];
      logic [3:0]  imaginary_two [2];
      logic [3:0]  imaginary_negative [2];
      logic [WIDTH-1:0] real_vectors [2];
      logic [WIDTH-1:0] imaginary_vectors [2];

      assign real_multiplicand[0] = weighted_error[28*row+:14];
      assign real_multiplicand[1] = weighted_error[28*row+14+:14];
      assign real_one[0] = operand_one[row][2*column];
      assign real_one[1] = operand_one[row][2*column+1];
      assign real_two[0] = operand_two[row][2*column];
      assign real_two[1] = operand_two[row][2*column+1];
      assign real_negative[0] = operand_negative[row][2*column];
      assign real_negative[1] = operand_negative[row][2*column+1];

      assign imaginary_multiplicand[0] = weighted_error[28*row+14+:14];
      assign imaginary_multiplicand[1] = weighted_error[28*row+:14];
      assign imaginary_one[0] = operand_one[row][2*column];
      assign imaginary_one[1] = operand_one[row][2*column+1];
      assign imaginary_two[0] = operand_two[row][2*column];
      assign imaginary_two[1] = operand_two[row][2*column+1];
      assign imaginary_negative[0] = operand_negative[row][2*column];
      assign imaginary_negative[1] = operand_negative[row][2*column+1];

      fdeq_booth_sum #(
        .TERMS            (2),
        .MULTIPLICAND_BITS(14),
        .DIGITS           (4),
        .WIDTH            (WIDTH),
        .OUTPUTS          (2),
        .NEGATE           (2'b00)
      ) real_sum (
        .multiplicand(real_multiplicand),
        .one         (real_one),
        .two         (real_two),
        .negative    (real_negative),
        .addends     ('{operand_addend[column][0]}),
        .vectors     (real_vectors)
      );

      fdeq_booth_sum #(
        .TERMS            (2),
        .MULTIPLICAND_BITS(14),
        .DIGITS           (4),
        .WIDTH            (WIDTH),
        .OUTPUTS          (2),
        .NEGATE           (2'b10)
      ) imaginary_sum (
        .multiplicand(imaginary_multiplicand),
        .one         (imaginary_one),
        .two         (imaginary_two),
        .negative    (imaginary_negative),
        .addends     ('{operand_addend[column][1]}),
        .vectors     (imaginary_vectors)
      );

      for (genvar vector = 0; vector < 2; vector++) begin : gen_vector
        assign step_next[row][column][0][vector] = real_vectors[vector];
        assign step_next[row][column][1][vector] = imaginary_vectors[vector];
      end
    end
  end

  fdeq_clock_gate step_gate (
    .clk        (clk),
    .enable     (stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_vectors <= step_next;
    step_word <= operand_word;
  end

  for (genvar tap = 0; tap < 4; tap++) begin : gen_shift_copy
    logic [3:0] shift;

    (* keep *)
    always_ff @(posedge step_clk) begin
      shift <= operand_shift;
    end

    assign step_shift[tap/2][tap%2] = shift;
  end

  // STEP
  // A negative product exactly halfway must round away from zero, but the
  // addend rounds it up. It is flagged when its sum with the rounding is zero,
  // or negative with no bit set below the shift. The flag enters the
  // subtraction from the old word as a carry, to keep a decrement out of this
  // cycle.
  fdeq_clock_gate shifted_gate (
    .clk        (clk),
    .enable     (stage_valid[4]),
    .test_enable(test_enable),
    .gated_clk  (shifted_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : gen_step_part
    localparam int ROW = index / 4;
    localparam int COLUMN = (index / 2) % 2;
    localparam int PART = index % 2;

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] shifted_out;
    logic             tie;

    assign sum = step_vectors[ROW][COLUMN][PART][0] + step_vectors[ROW][COLUMN][PART][1];
    assign shifted_out = sum & ~({WIDTH{1'b1}} << step_shift[ROW][COLUMN]);
    assign tie = (step_shift[ROW][COLUMN] != 4'd0) && ((sum[WIDTH-1] && shifted_out == '0) || sum == '0);

    always_ff @(posedge shifted_clk) begin
      shifted[ROW][COLUMN][PART] <= WIDTH'($signed(sum) >>> step_shift[ROW][COLUMN]);
      shifted_tie[ROW][COLUMN][PART] <= tie;
    end
  end

  always_ff @(posedge shifted_clk) begin
    shifted_word <= step_word;
  end

  // NEW TAP WORD
  fdeq_clock_gate write_gate (
    .clk        (clk),
    .enable     (stage_valid[5]),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        for (int part = 0; part < 2; part++) begin
          write_data[32*(2*row+column)+16*part+:16] <= saturate_16(24'($signed(shifted_word[32*(2*row+column)+16*part+:16])) - 24'($signed(shifted[row][column][part])) + 24'(shifted_tie[row][column][part]));
        end
      end
    end
  end

  assign write_valid = stage_valid[LAST];
  assign write_later = stage_later[LAST];
  assign write_address = stage_address[LAST];

endmodule
