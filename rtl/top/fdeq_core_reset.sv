// Core reset distribution and the core_ready flag.
module fdeq_core_reset #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          core_rst_n,
  output logic [NUM_PARTITIONS/2-1:0]   column_rst_n,
  output logic                          output_enable_next,
  output logic                          gradient_enable_next,
  output logic                          core_ready
);

  localparam int NUM_COLUMNS = NUM_PARTITIONS / 2;

  // The partitions take their registered reset two cycles after the
  // synchronizer and then need 128 cycles for the tap initialization. 142
  // cycles from the release of core_rst_n, which comes two cycles after the
  // synchronizer's, leave room for both and raise core_ready 146 cycles after
  // rst_n rises, within 160.
  localparam int READY_DELAY = 142;

  // RESET SYNCHRONIZER
  // Its output falls at once, at any time in the clk cycle.
  logic sync_rst_n;

  fdeq_reset_sync core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // COLUMN RESET STAGES
  // Each partition registers its column's reset again before using it.
  for (genvar m = 0; m < NUM_COLUMNS; m++) begin : column
    always_ff @(posedge clk) begin
      column_rst_n[m] <= sync_rst_n;
    end
  end

  // SAMPLED RESET
  // The fall of sync_rst_n reaches the top's own registers only through
  // reset_sample, which takes it on a clk edge and has the next cycle to
  // settle. core_rst_n and the output enables take it from there, so every
  // register behind them sees the reset on the same edge: no register whose
  // value reaches a port or crosses into hclk takes the asynchronous fall
  // through logic.
  logic reset_sample;

  always_ff @(posedge clk) begin
    reset_sample <= sync_rst_n;
    core_rst_n <= reset_sample;
  end

  // PARTITION OUTPUT ENABLE
  // Outputs of the partitions are not trusted for three cycles after
  // core_rst_n rises, because a short reset can end before they have seen
  // it. output_enable_next is the next value of the output registers'
  // enable, which falls with core_rst_n, and gradient_enable_next that of the
  // rotation estimator's gradient enable, which falls a cycle later, with the
  // estimator's own reset. Each user registers its enable in its own module,
  // so that the register can stand next to the registers that it resets.
  logic [1:0] release_delay;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[0], 1'b1};
    end
  end

  assign output_enable_next = reset_sample && release_delay[1];
  assign gradient_enable_next = core_rst_n && release_delay[1];

  // CORE READY
  logic [7:0] ready_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 8'd1;
      core_ready <= ready_count == 8'(READY_DELAY - 1);
    end
  end

endmodule
