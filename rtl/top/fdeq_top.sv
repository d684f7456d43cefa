// Top level of the frequency-domain polarization tracker.
module fdeq_top #(
  parameter int NUM_PARTITIONS = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hclk,
  input  logic                           hresetn,

  // Bins in
  input  logic                           bin_in_valid,
  input  logic                           bin_in_first,
  input  logic [32*NUM_PARTITIONS-1:0]   bin_in_data,

  // Folded bins out
  output logic                           fold_out_valid,
  output logic                           fold_out_first,
  output logic [20*NUM_PARTITIONS-1:0]   fold_out_data,

  // Error spectrum in
  input  logic                           err_in_valid,
  input  logic                           err_in_first,
  input  logic [8*NUM_PARTITIONS-1:0]    err_in_data,

  // AHB-Lite
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [2:0]                     ahb_hburst,
  input  logic [3:0]                     ahb_hprot,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp,

  // Scan
  input  logic                           scan_en,
  input  logic [4*NUM_PARTITIONS+3:0]    scan_in,
  output logic [4*NUM_PARTITIONS+3:0]    scan_out
);

  localparam int NUM_COLUMNS = NUM_PARTITIONS / 2;

  // RESETS
  logic                   core_rst_n;
  logic [NUM_COLUMNS-1:0] column_rst_n;
  logic                   output_enable_next;
  logic                   gradient_enable_next;
  logic                   core_ready;
  logic                   fabric_rst_n;

  fdeq_core_reset #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .column_rst_n  (column_rst_n),
    .output_enable_next   (output_enable_next),
    .gradient_enable_next (gradient_enable_next),
    .core_ready    (core_ready)
  );

  fdeq_reset_sync fabric_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .sync_rst_n (fabric_rst_n)
  );

  // PARTITION NETS
  logic [NUM_PARTITIONS-1:0]      part_bin_valid;
  logic [NUM_PARTITIONS-1:0]      part_bin_first;
  logic [32*NUM_PARTITIONS-1:0]   part_bin_data;
  logic [NUM_PARTITIONS-1:0]      part_fold_valid;
  logic [NUM_PARTITIONS-1:0]      part_fold_first;
  logic [40*NUM_PARTITIONS-1:0]   part_fold_data;
  logic [NUM_PARTITIONS-1:0]      part_err_valid;
  logic [NUM_PARTITIONS-1:0]      part_err_first;
  logic [16*NUM_PARTITIONS-1:0]   part_err_data;
  logic [NUM_PARTITIONS-1:0]      part_grad_valid;
  logic [128*NUM_PARTITIONS-1:0]  part_grad_data;
  logic [NUM_PARTITIONS-1:0]      part_tap_req_valid;
  logic [NUM_PARTITIONS-1:0]      part_tap_rsp_valid;
  logic [128*NUM_PARTITIONS-1:0]  part_tap_rsp_data;

  logic                           rot_valid;
  logic [63:0]                    rot_matrix;
  logic                           tap_req_write;
  logic [7:0]                     tap_req_bin;
  logic [127:0]                   tap_req_data;
  logic                           cfg_adapt_en;
  logic [3:0]                     cfg_tap_shift;

  // Every partition runs the same stream state, so column 0 stands for all
  // of them on fold_out_valid and fold_out_first, and the other flags are
  // left unread.
  logic unused_fold_flags;

  assign unused_fold_flags = ^{part_fold_valid[NUM_PARTITIONS-1:2], part_fold_first[NUM_PARTITIONS-1:1]};

  // LANES
  fdeq_bin_lanes #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) bin_lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bin_in_valid   (bin_in_valid),
    .bin_in_first   (bin_in_first),
    .bin_in_data    (bin_in_data),
    .part_bin_valid (part_bin_valid),
    .part_bin_first (part_bin_first),
    .part_bin_data  (part_bin_data)
  );

  fdeq_fold_lanes #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) fold_lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .output_enable_next (output_enable_next),
    .even_valid     (part_fold_valid[0]),
    .even_first     (part_fold_first[0]),
    .odd_valid      (part_fold_valid[1]),
    .part_fold_data (part_fold_data),
    .fold_out_valid (fold_out_valid),
    .fold_out_first (fold_out_first),
    .fold_out_data  (fold_out_data)
  );

  fdeq_error_lanes #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) error_lanes (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .err_in_valid   (err_in_valid),
    .err_in_first   (err_in_first),
    .err_in_data    (err_in_data),
    .part_err_valid (part_err_valid),
    .part_err_first (part_err_first),
    .part_err_data  (part_err_data)
  );

  // ROTATION ESTIMATOR
  logic         rot_adapt_en;
  logic [3:0]   rot_shift;
  logic [127:0] matrix_state;

  fdeq_rotation_estimator #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) rotation_estimator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .gradient_enable_next (gradient_enable_next),
    .scan_en       (scan_en),
    .grad_valid    (part_grad_valid),
    .grad_data     (part_grad_data),
    .rot_adapt_en  (rot_adapt_en),
    .rot_shift     (rot_shift),
    .rot_valid     (rot_valid),
    .rot_matrix    (rot_matrix),
    .matrix_state  (matrix_state)
  );

  // HOST COMMAND CHANNEL
  logic         command_request;
  logic [3:0]   command_opcode;
  logic [3:0]   command_partition;
  logic [7:0]   command_bin;
  logic [127:0] command_data;
  logic         command_acknowledge;
  logic [127:0] command_response;

  fdeq_ahb_slave #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) ahb_slave (
    .hclk                (hclk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .core_ready          (core_ready),
    .command_acknowledge (command_acknowledge),
    .command_response    (command_response),
    .command_request     (command_request),
    .command_opcode      (command_opcode),
    .command_partition   (command_partition),
    .command_bin         (command_bin),
    .command_data        (command_data)
  );

  fdeq_command_engine #(
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) command_engine (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .command_request     (command_request),
    .command_opcode      (command_opcode),
    .command_partition   (command_partition),
    .command_bin         (command_bin),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .command_response    (command_response),
    .rot_adapt_en        (rot_adapt_en),
    .rot_shift           (rot_shift),
    .cfg_adapt_en        (cfg_adapt_en),
    .cfg_tap_shift       (cfg_tap_shift),
    .matrix_state        (matrix_state),
    .tap_req_valid       (part_tap_req_valid),
    .tap_req_write       (tap_req_write),
    .tap_req_bin         (tap_req_bin),
    .tap_req_data        (tap_req_data),
    .tap_rsp_valid       (part_tap_rsp_valid),
    .tap_rsp_data        (part_tap_rsp_data)
  );

  // PARTITIONS
  for (genvar q = 0; q < NUM_PARTITIONS; q++) begin : partition
    fdeq_part part (
      .clk            (clk),
      .rst_n          (column_rst_n[q/2]),
      .bin_in_valid   (part_bin_valid[q]),
      .bin_in_first   (part_bin_first[q]),
      .bin_in_data    (part_bin_data[32*q +: 32]),
      .fold_out_valid (part_fold_valid[q]),
      .fold_out_first (part_fold_first[q]),
      .fold_out_data  (part_fold_data[40*q +: 40]),
      .err_in_valid   (part_err_valid[q]),
      .err_in_first   (part_err_first[q]),
      .err_in_data    (part_err_data[16*q +: 16]),
      .rot_in_valid   (rot_valid),
      .rot_in_matrix  (rot_matrix),
      .grad_out_valid (part_grad_valid[q]),
      .grad_out_data  (part_grad_data[128*q +: 128]),
      .tap_req_valid  (part_tap_req_valid[q]),
      .tap_req_write  (tap_req_write),
      .tap_req_bin    (tap_req_bin),
      .tap_req_data   (tap_req_data),
      .tap_rsp_valid  (part_tap_rsp_valid[q]),
      .tap_rsp_data   (part_tap_rsp_data[128*q +: 128]),
      .cfg_adapt_en   (cfg_adapt_en),
      .cfg_tap_shift  (cfg_tap_shift),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*q +: 4]),
      .scan_out       (scan_out[4*q +: 4])
    );
  end

  // TOP SCAN CHAINS
  // The flow stitches the top's own four chains.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[4*NUM_PARTITIONS +: 4];
  assign scan_out[4*NUM_PARTITIONS +: 4] = '0;

endmodule
