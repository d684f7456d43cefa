// Bench declarations up to the design's instance, shared by the bench tops
// fdeq_tb (P = 6) and fdeq_tb_p8 (P = 8), each of which sets P first.

  localparam int STIM_MAX = 16384;
  localparam int EXPECT_MAX = 16384;
  localparam int RECORD_MAX = 512;
  localparam int MASK_MAX = 64;
  localparam int LANES = P / 2;
  localparam int STIM_BITS = 40 * P + 8;  // errors, bins, control
  localparam int DATA_BITS = 20 * P;  // folded lanes
  localparam int EXPECT_BITS = DATA_BITS + 112;

  localparam logic [11:0] ADDR_CMD = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ID = 12'h008;
  localparam logic [11:0] ADDR_DATA0 = 12'h010;

  localparam logic [3:0] OP_TAP_READ = 4'h1;
  localparam logic [3:0] OP_TAP_WRITE = 4'h2;
  localparam logic [3:0] OP_CFG_READ = 4'h3;
  localparam logic [3:0] OP_CFG_WRITE = 4'h4;
  localparam logic [3:0] OP_ROT_READ = 4'h5;

  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0cc0;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_0ff3;
  localparam logic [31:0] CMD_FIELDS = 32'h00ff_0f0f;
  localparam logic [127:0] TAP_INITIAL = {32'h0000_2000, 32'h0, 32'h0, 32'h0000_2000};
  localparam logic [127:0] ROT_INITIAL = {32'h0000_4000, 32'h0, 32'h0, 32'h0000_4000};

  localparam int INIT_CYCLES = 160;  // tap initialization bound after rst_n rises
  localparam int IDLE_TAP_CYCLES = 40;  // tap command bound with no bins flowing
  localparam int HANDSHAKE_HCLK = 16;  // request, acknowledge and one poll, in hclk cycles

  // CLOCKS AND PORTS

  real clk_ns = 1.0;
  real hclk_ns = 2.5;
  // Puts hclk edges at .37 and .87 ns, so that the bench's hclk sampling
  // window never holds a clk edge, where rst_n and the streams change.
  real hclk_offset_ns = 0.12;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  event clk_sample;
  event hclk_sample;

  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic bin_in_valid = 1'b0;
  logic bin_in_first = 1'b0;
  logic [32*P-1:0] bin_in_data = '0;
  logic err_in_valid = 1'b0;
  logic err_in_first = 1'b0;
  logic [8*P-1:0] err_in_data = '0;
  wire fold_out_valid;
  wire fold_out_first;
  wire [20*P-1:0] fold_out_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  logic scan_en = 1'b0;
  logic [4*P+3:0] scan_in = '0;
  wire [4*P+3:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;
