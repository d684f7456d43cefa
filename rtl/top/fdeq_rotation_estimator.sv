// Rotation estimator with the shared matrix state and its broadcast.
module fdeq_rotation_estimator #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           gradient_enable_next,
  input  logic                           scan_en,
  input  logic [NUM_PARTITIONS-1:0]      grad_valid,
  input  logic [128*NUM_PARTITIONS-1:0]  grad_data,
  input  logic                           rot_adapt_en,
  input  logic [3:0]                     rot_shift,
  output logic                           rot_valid,
  output logic [63:0]                    rot_matrix,
  output logic [127:0]                   matrix_state
);

  localparam int NUM_COLUMNS = NUM_PARTITIONS / 2;
  localparam int COLUMN_WIDTH = 17;
  localparam int SUM_WIDTH = 16 + $clog2(NUM_PARTITIONS);
  localparam int SCALED_WIDTH = SUM_WIDTH + 1;
  localparam int DIFFERENCE_WIDTH = SCALED_WIDTH + 1;
  localparam logic [127:0] IDENTITY = 128'h0000_4000_0000_0000_0000_0000_0000_4000;
  localparam logic signed [DIFFERENCE_WIDTH-1:0] PART_MAX = 32767;
  localparam logic signed [DIFFERENCE_WIDTH-1:0] PART_MIN = -32768;

  // GRADIENT ENABLE
  logic gradient_enable;

  always_ff @(posedge clk) begin
    gradient_enable <= gradient_enable_next;
  end

  // COLUMN SUMS
  logic [NUM_COLUMNS-1:0]                column_valid;
  logic [8*NUM_COLUMNS*COLUMN_WIDTH-1:0] column_sum;

  for (genvar m = 0; m < NUM_COLUMNS; m++) begin : column
    logic                         load;
    logic                         gated_clk;
    logic [7:0][COLUMN_WIDTH-1:0] sum;

    assign load = grad_valid[2*m] & grad_valid[2*m+1];

    fdeq_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Gradients still leaving the partitions after a core reset are ignored.
    always_ff @(posedge clk) begin
      if (!gradient_enable) begin
        column_valid[m] <= 1'b0;
      end else begin
        column_valid[m] <= load;
      end
    end

    for (genvar k = 0; k < 8; k++) begin : entry
      logic signed [15:0] even_part;
      logic signed [15:0] odd_part;

      assign even_part = grad_data[128*(2*m) + 16*k +: 16];
      assign odd_part = grad_data[128*(2*m+1) + 16*k +: 16];

      always_ff @(posedge gated_clk) begin
        sum[k] <= COLUMN_WIDTH'(even_part) + COLUMN_WIDTH'(odd_part);
      end
    end

    assign column_sum[8*m*COLUMN_WIDTH +: 8*COLUMN_WIDTH] = sum;
  end

  // CENTRE SUM
  logic                          centre_load;
  logic                          centre_clk;
  logic                          centre_valid;
  logic [7:0][SUM_WIDTH-1:0]     centre_sum;

  assign centre_load = &column_valid;

  fdeq_clock_gate centre_gate (
    .clk         (clk),
    .enable      (centre_load),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= centre_load;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : centre_entry
    logic signed [SUM_WIDTH-1:0] total;

    always_comb begin
      total = '0;
      for (int m = 0; m < NUM_COLUMNS; m++) begin
        total = total + SUM_WIDTH'($signed(column_sum[(8*m+k)*COLUMN_WIDTH +: COLUMN_WIDTH]));
      end
    end

    always_ff @(posedge centre_clk) begin
      centre_sum[k] <= total;
    end
  end

  // SCALE
  logic                          scale_clk;
  logic                          scale_valid;
  logic [7:0][SCALED_WIDTH-1:0]  scaled;
  logic signed [SCALED_WIDTH-1:0] rounding;
  logic signed [SCALED_WIDTH-1:0] rounding_negative;

  // A negative sum takes one less, so that halfway rounds away from zero.
  assign rounding = (rot_shift == 4'd0) ? '0 : SCALED_WIDTH'(1) << (rot_shift - 4'd1);
  assign rounding_negative = (rot_shift == 4'd0) ? '0 : rounding - SCALED_WIDTH'(1);

  fdeq_clock_gate scale_gate (
    .clk         (clk),
    .enable      (centre_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= centre_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : scale_entry
    logic signed [SCALED_WIDTH-1:0] biased;

    assign biased = SCALED_WIDTH'($signed(centre_sum[k])) + (centre_sum[k][SUM_WIDTH-1] ? rounding_negative : rounding);

    always_ff @(posedge scale_clk) begin
      scaled[k] <= biased >>> rot_shift;
    end
  end

  // MATRIX STATE UPDATE
  logic update;
  logic state_load;
  logic state_clk;
  logic matrix_changed;

  assign update = scale_valid & rot_adapt_en;
  assign state_load = update | !rst_n;

  fdeq_clock_gate state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : state_entry
    logic signed [DIFFERENCE_WIDTH-1:0] difference;
    logic signed [15:0]                 saturated;

    assign difference = DIFFERENCE_WIDTH'($signed(matrix_state[16*k +: 16])) - DIFFERENCE_WIDTH'($signed(scaled[k]));

    always_comb begin
      if (difference > PART_MAX) begin
        saturated = 16'sh7fff;
      end else if (difference < PART_MIN) begin
        saturated = 16'sh8000;
      end else begin
        saturated = difference[15:0];
      end
    end

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        matrix_state[16*k +: 16] <= IDENTITY[16*k +: 16];
      end else begin
        matrix_state[16*k +: 16] <= saturated;
      end
    end
  end

  // BROADCAST
  logic broadcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_changed <= 1'b0;
      rot_valid <= 1'b0;
    end else begin
      matrix_changed <= update;
      rot_valid <= matrix_changed;
    end
  end

  fdeq_clock_gate broadcast_gate (
    .clk         (clk),
    .enable      (matrix_changed),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  // R keeps the top eight bits of each part of S.
  for (genvar k = 0; k < 8; k++) begin : broadcast_entry
    always_ff @(posedge broadcast_clk) begin
      rot_matrix[8*k +: 8] <= matrix_state[16*k+8 +: 8];
    end
  end

endmodule
