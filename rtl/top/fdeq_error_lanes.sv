// Error lanes from the east edge to the partitions.
module fdeq_error_lanes #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          err_in_valid,
  input  logic                          err_in_first,
  input  logic [8*NUM_PARTITIONS-1:0]   err_in_data,
  output logic [NUM_PARTITIONS-1:0]     part_err_valid,
  output logic [NUM_PARTITIONS-1:0]     part_err_first,
  output logic [16*NUM_PARTITIONS-1:0]  part_err_data
);

  localparam int NUM_COLUMNS = NUM_PARTITIONS / 2;

  // EAST INPUT REGISTER
  logic                        east_valid;
  logic                        east_first;
  logic [8*NUM_PARTITIONS-1:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_first <= 1'b0;
    end else begin
      east_valid <= err_in_valid;
      east_first <= err_in_first;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= err_in_data;
  end

  // SPINE AND ALIGNMENT STAGES
  // The error of partition 2m arrives one cycle ahead of that of 2m+1, so it
  // takes one more register. Both get the flag of pair 0 in the later-bin slot.
  // An error bin that carries err_in_first in the later-bin cycle starts an
  // error block out of step with the pairs, so it is not valid for 2m+1.
  for (genvar m = 0; m < NUM_COLUMNS; m++) begin : column
    logic        spine_valid;
    logic        spine_first;
    logic [15:0] spine_data;
    logic        align_valid;
    logic        align_first;
    logic [15:0] align_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid <= 1'b0;
        spine_first <= 1'b0;
        align_valid <= 1'b0;
        align_first <= 1'b0;
      end else begin
        spine_valid <= east_valid;
        spine_first <= east_first;
        align_valid <= spine_valid;
        align_first <= spine_first;
      end
    end

    always_ff @(posedge clk) begin
      spine_data <= east_data[16*m +: 16];
      align_data <= spine_data;
    end

    assign part_err_valid[2*m] = align_valid;
    assign part_err_first[2*m] = align_first;
    assign part_err_data[16*(2*m) +: 16] = align_data;
    assign part_err_valid[2*m+1] = spine_valid && !spine_first;
    assign part_err_first[2*m+1] = align_first;
    assign part_err_data[16*(2*m+1) +: 16] = spine_data;
  end

endmodule
