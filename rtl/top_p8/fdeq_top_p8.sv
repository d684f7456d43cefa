// Full-rate tracker: the top with eight partitions.
module fdeq_top_p8 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // Bins in
  input  logic          bin_in_valid,
  input  logic          bin_in_first,
  input  logic [255:0]  bin_in_data,

  // Folded bins out
  output logic          fold_out_valid,
  output logic          fold_out_first,
  output logic [159:0]  fold_out_data,

  // Error spectrum in
  input  logic          err_in_valid,
  input  logic          err_in_first,
  input  logic [63:0]   err_in_data,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // Scan
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  fdeq_top #(
    .NUM_PARTITIONS (8)
  ) top (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .bin_in_valid   (bin_in_valid),
    .bin_in_first   (bin_in_first),
    .bin_in_data    (bin_in_data),
    .fold_out_valid (fold_out_valid),
    .fold_out_first (fold_out_first),
    .fold_out_data  (fold_out_data),
    .err_in_valid   (err_in_valid),
    .err_in_first   (err_in_first),
    .err_in_data    (err_in_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
