// Folded-bin lanes from the partitions to the east edge.
module fdeq_fold_lanes #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           output_enable_next,
  input  logic                           even_valid,      // partition 0
  input  logic                           even_first,      // partition 0
  input  logic                           odd_valid,       // partition 1
  input  logic [40*NUM_PARTITIONS-1:0]   part_fold_data,
  output logic                           fold_out_valid,
  output logic                           fold_out_first,
  output logic [20*NUM_PARTITIONS-1:0]   fold_out_data
);

  localparam int NUM_COLUMNS = NUM_PARTITIONS / 2;

  // COLUMN 0 VALID
  // The even partition's flag alone marks the block, because its cycle comes
  // first.
  logic even_spine_valid;
  logic even_spine_first;
  logic odd_spine_valid;
  logic odd_stagger_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_spine_valid <= 1'b0;
      even_spine_first <= 1'b0;
      odd_spine_valid <= 1'b0;
      odd_stagger_valid <= 1'b0;
    end else begin
      even_spine_valid <= even_valid;
      even_spine_first <= even_first;
      odd_spine_valid <= odd_valid;
      odd_stagger_valid <= odd_spine_valid;
    end
  end

  // OUTPUT ENABLE
  // The enable register stands with the output registers that it resets.
  logic output_enable;

  always_ff @(posedge clk) begin
    output_enable <= output_enable_next;
  end

  // EAST VALID
  always_ff @(posedge clk) begin
    if (!output_enable) begin
      fold_out_valid <= 1'b0;
      fold_out_first <= 1'b0;
    end else begin
      fold_out_valid <= even_spine_valid | odd_stagger_valid;
      fold_out_first <= even_spine_first;
    end
  end

  // SPINE, STAGGER AND EAST REGISTERS
  // The odd partition's word waits one cycle in its spine register, so that
  // it meets the east register one cycle after the even partition's word of
  // the same pair. The column stage holds the two words merged: the even
  // word as it leaves its partition, ORed with the odd word from its spine
  // register. Both sources are zero while not valid and never valid
  // together, so the merged register holds what a separate even spine
  // register and odd stagger register would give ORed, in the same cycle,
  // and one wire a bit runs from the column stage to the east register.
  for (genvar m = 0; m < NUM_COLUMNS; m++) begin : column
    logic [39:0] odd_spine;
    logic [39:0] merged;

    always_ff @(posedge clk) begin
      odd_spine <= part_fold_data[40*(2*m+1) +: 40];
      merged <= part_fold_data[40*(2*m) +: 40] | odd_spine;
    end

    always_ff @(posedge clk) begin
      if (!output_enable) begin
        fold_out_data[40*m +: 40] <= '0;
      end else begin
        fold_out_data[40*m +: 40] <= merged;
      end
    end
  end

endmodule
