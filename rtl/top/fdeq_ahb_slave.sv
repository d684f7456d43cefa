// AHB-Lite slave with the host side of the command channel.
module fdeq_ahb_slave #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic          hclk,
  input  logic          rst_n,
  input  logic          scan_en,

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

  // Command channel
  input  logic          core_ready,
  input  logic          command_acknowledge,
  input  logic [127:0]  command_response,
  output logic          command_request,
  output logic [3:0]    command_opcode,
  output logic [3:0]    command_partition,
  output logic [7:0]    command_bin,
  output logic [127:0]  command_data
);

  localparam logic [2:0] CMD = 3'd0;
  localparam logic [2:0] STATUS = 3'd1;
  localparam logic [2:0] ID = 3'd2;

  // HBURST, HPROT and the SEQ bit are not used
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

  // SYNCHRONIZERS
  logic ready_seen;
  logic acknowledge_seen;

  fdeq_sync #(
    .RESET_VALUE (1'b0)
  ) ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // Leaving reset, the acknowledge is taken as high until seen low, so no
  // request is raised while the core may still answer an older one.
  fdeq_sync #(
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (command_acknowledge),
    .q     (acknowledge_seen)
  );

  // ADDRESS PHASE CAPTURE
  // These registers have no reset, so that a transfer whose address phase
  // falls while rst_n is still low after hresetn rose is recorded. While
  // hresetn is low the master drives IDLE, which clears them.
  logic        transfer;
  logic        address_valid;
  logic [11:0] address;
  logic        address_write;
  logic [2:0]  address_size;
  logic [1:0]  caught;    // transfer taken at a reset edge, one and two edges ago

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    caught <= {caught[0] && !rst_n, transfer && !rst_n};
  end

  // A transfer taken in reset is kept for two more edges, because the master
  // holds the next address phase in the wait state and the synchronizer can
  // release a cycle late. The hold is built from caught rather than from
  // address_valid, so it cannot latch an unknown or stale value.
  always_ff @(posedge hclk) begin
    if (!(|caught)) begin
      address_valid <= transfer;
      address <= ahb_haddr;
      address_write <= ahb_hwrite;
      address_size <= ahb_hsize;
    end
  end

  // RELEASE
  // The first cycle with rst_n high takes the recorded transfer as its
  // address phase, so that its decode and ERROR decision see the state of
  // that cycle.
  logic running;
  logic replay;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign replay = rst_n && !running && address_valid;

  // DATA PHASE STATE
  logic       read_active;
  logic       write_active;
  logic [2:0] data_register;    // address bits [4:2]
  logic       error_first;
  logic       error_second;
  logic       command_error;
  logic       busy;

  assign busy = command_request || acknowledge_seen;

  // COMMAND CHECK
  logic [3:0] written_opcode;
  logic [3:0] written_partition;
  logic       command_write;
  logic       command_accepted;

  assign written_opcode = ahb_hwdata[3:0];
  assign written_partition = ahb_hwdata[11:8];
  assign command_write = write_active && data_register == CMD;
  assign command_accepted = command_write && written_opcode >= 4'h1 && written_opcode <= 4'h5 && written_partition < 4'(NUM_PARTITIONS);

  // ADDRESS PHASE DECODE
  // A command accepted in the current data phase makes the next write an
  // error, because busy is set only at the end of that data phase.
  logic        decode_transfer;
  logic [11:0] decode_address;
  logic        decode_write;
  logic [2:0]  decode_size;
  logic        at_fixed;
  logic        at_data;
  logic        writable;
  logic        locked;
  logic        refused;

  assign decode_transfer = replay || transfer;
  assign decode_address = replay ? address : ahb_haddr;
  assign decode_write = replay ? address_write : ahb_hwrite;
  assign decode_size = replay ? address_size : ahb_hsize;

  assign at_fixed = decode_address[11:4] == 8'h00 && decode_address[1:0] == 2'b00 && decode_address[3:2] != 2'b11;
  assign at_data = decode_address[11:4] == 8'h01 && decode_address[1:0] == 2'b00;
  assign writable = at_data || decode_address[3:2] == 2'b00;
  assign locked = busy || !ready_seen || command_accepted;
  assign refused = decode_size != 3'b010 || !(at_fixed || at_data) || (decode_write && (!writable || locked));

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      write_active <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      read_active <= decode_transfer && !refused && !decode_write;
      write_active <= decode_transfer && !refused && decode_write;
      error_first <= decode_transfer && refused;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (decode_transfer) begin
      data_register <= decode_address[4:2];
    end
  end

  // RESPONSE
  // A transfer recorded in reset sees wait states until its replay is decoded.
  assign ahb_hreadyout = !error_first && !(address_valid && !running);
  assign ahb_hresp = error_first || error_second;

  // COMMAND REGISTER AND REQUEST
  // CMD and DATA are left out of the fabric reset. The core can still start
  // the posted command for two cycles after the request falls, so its
  // operands must not change underneath it.
  logic copy_response;

  assign copy_response = command_request && acknowledge_seen && command_opcode[0];

  always_ff @(posedge hclk) begin
    if (command_write) begin
      command_opcode <= written_opcode;
      command_partition <= written_partition;
      command_bin <= ahb_hwdata[23:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      command_request <= 1'b0;
      command_error <= 1'b0;
    end else if (command_accepted) begin
      command_request <= 1'b1;
      command_error <= 1'b0;
    end else if (command_write) begin
      command_error <= 1'b1;
    end else if (acknowledge_seen) begin
      command_request <= 1'b0;
    end
  end

  // DATA REGISTERS
  for (genvar i = 0; i < 4; i++) begin : data_word
    logic        written;
    logic        load;
    logic        gated_clk;
    logic [31:0] word;

    assign written = write_active && data_register == {1'b1, 2'(i)};
    assign load = written || copy_response;

    fdeq_clock_gate gate (
      .clk         (hclk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (written) begin
        word <= ahb_hwdata;
      end else begin
        word <= command_response[32*i +: 32];
      end
    end

    assign command_data[32*i +: 32] = word;
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (read_active) begin
      case (data_register)
        CMD:     ahb_hrdata = {8'd0, command_bin, 4'd0, command_partition, 4'd0, command_opcode};
        STATUS:  ahb_hrdata = {29'd0, command_error, ready_seen, busy};
        ID:      ahb_hrdata = 32'(NUM_PARTITIONS);
        3'd4:    ahb_hrdata = command_data[31:0];
        3'd5:    ahb_hrdata = command_data[63:32];
        3'd6:    ahb_hrdata = command_data[95:64];
        3'd7:    ahb_hrdata = command_data[127:96];
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
