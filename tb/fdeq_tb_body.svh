// Bench body after the design's instance, shared by the bench tops fdeq_tb
// (P = 6) and fdeq_tb_p8 (P = 8).

  // CASE DATA

  string test_name;
  logic [31:0] meta_mem [0:4];
  logic [STIM_BITS-1:0] stim_mem [0:STIM_MAX-1];
  logic [EXPECT_BITS-1:0] expect_mem [0:EXPECT_MAX-1];
  logic [151:0] setup_mem [0:RECORD_MAX-1];
  logic [151:0] final_mem [0:RECORD_MAX-1];
  logic [183:0] ops_mem [0:RECORD_MAX-1];

  int stim_count;
  int expect_count;
  int setup_count;
  int final_count;
  int ops_count;
  int last_cycle;  // last cycle of the stream phase, drain included
  int max_gap;  // longest run of idle input cycles between blocks
  int has_traffic;

  // RUN STATE

  bit failed = 1'b0;
  bit monitor_enable = 1'b0;  // fold_out idle checks outside the stream phase
  bit stream_active = 1'b0;
  bit stream_done = 1'b0;
  int stim_cycle = -1;
  bit core_reset_window = 1'b0;  // core reset near, on, or initializing
  int core_reset_serial = 0;
  realtime core_reset_fall_ns = 0.0;
  bit command_crossing = 1'b0;  // a host command is in flight towards a core reset
  bit ahb_owned = 1'b0;
  logic [31:0] config_expected = CONFIG_DEFAULT;

  int mask_count = 0;
  int mask_start [0:MASK_MAX-1];
  int mask_lane [0:MASK_MAX-1];
  int mask_odd [0:MASK_MAX-1];
  int mask_pair [0:MASK_MAX-1];

  int bin_latency_max = -1;
  int block_interval_max = -1;
  int last_block_start = -1;
  int lines_checked = 0;

  // REPORTING

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s", message);
    $finish;
    forever #1000;
  endtask

  function automatic string parity_name(input int odd);
    if (odd != 0)
      return "odd";
    return "even";
  endfunction

  function automatic string field_name(input int field);
    case (field)
      0: return "X I";
      1: return "X Q";
      2: return "Y I";
      default: return "Y Q";
    endcase
  endfunction

  // CLOCK GENERATION

  task automatic run_clk();
    forever begin
      #(clk_ns * 0.4);
      -> clk_sample;
      #(clk_ns * 0.1);
      clk = 1'b1;
      #(clk_ns * 0.5);
      clk = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset_ns);
    forever begin
      #(hclk_ns * 0.4);
      -> hclk_sample;
      #(hclk_ns * 0.1);
      hclk = 1'b1;
      #(hclk_ns * 0.5);
      hclk = 1'b0;
    end
  endtask

  // AHB-LITE MASTER

  // Transfers of one ahb_run call go out back to back, each address phase in
  // the data phase of the one before.
  logic xfer_write [0:7];
  logic [11:0] xfer_addr [0:7];
  logic [2:0] xfer_size [0:7];
  logic [31:0] xfer_wdata [0:7];
  logic [31:0] xfer_rdata [0:7];
  logic xfer_error [0:7];
  bit xfer_burst = 1'b0;  // send the list as one INCR burst

  task automatic ahb_acquire();
    wait (!ahb_owned && !core_reset_window);
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_owned = 1'b0;
  endtask

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string response_name(input logic error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic xfer_set(input int index, input logic write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] wdata);
    xfer_write[index] = write;
    xfer_addr[index] = address;
    xfer_size[index] = size;
    xfer_wdata[index] = wdata;
    xfer_rdata[index] = 32'h0;
    xfer_error[index] = 1'b0;
  endtask

  // With drive_now set, the first address phase is driven at once instead of
  // at the next falling hclk edge, so that it meets the first rising edge.
  task automatic ahb_run(input int count, input bit drive_now);
    int address_index;
    int data_index;
    address_index = 0;
    data_index = -1;
    if (!drive_now)
      @(negedge hclk);
    forever begin
      if (address_index < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = (xfer_burst && address_index > 0) ? 2'b11 : 2'b10;
        ahb_hburst = xfer_burst ? 3'b001 : 3'b000;
        ahb_haddr = xfer_addr[address_index];
        ahb_hwrite = xfer_write[address_index];
        ahb_hsize = xfer_size[address_index];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hburst = 3'b000;
        ahb_haddr = 12'h0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
      end
      if (data_index >= 0 && xfer_write[data_index])
        ahb_hwdata = xfer_wdata[data_index];
      else
        ahb_hwdata = 32'h0;

      @(hclk_sample);
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          xfer_error[data_index] = ahb_hresp;
          xfer_rdata[data_index] = ahb_hrdata;
        end
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
      end
      if (data_index < 0 && address_index >= count)
        break;
      @(negedge hclk);
    end
    @(posedge hclk);
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    ahb_acquire();
    xfer_set(0, write, address, size, wdata);
    ahb_run(1, 1'b0);
    rdata = xfer_rdata[0];
    error = xfer_error[0];
    ahb_release();
  endtask

  // Used by a process that already holds the bus
  task automatic held_read(input logic [11:0] address, output logic [31:0] value, input string what);
    xfer_set(0, 1'b0, address, 3'd2, 32'h0);
    ahb_run(1, 1'b0);
    if (xfer_error[0])
      fail($sformatf("%s: read of 0x%03h answered ERROR", what, address));
    value = xfer_rdata[0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_single(1'b0, address, 3'd2, 32'h0, value, error);
    if (error)
      fail($sformatf("AHB read of 0x%03h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb_single(1'b1, address, 3'd2, value, unused, error);
    if (error)
      fail($sformatf("AHB write of 0x%08h to 0x%03h answered ERROR", value, address));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    logic [31:0] unused;
    logic error;
    ahb_single(write, address, size, wdata, unused, error);
    if (!error)
      fail($sformatf("%s (%s 0x%03h, hsize %0d) answered OKAY, expected ERROR", what,
                     access_name(write), address, size));
  endtask

  // AHB-Lite response rules
  // The slave may hold a transfer whose address phase falls in the first two
  // hclk cycles after hresetn rises. No other transfer may see a plain wait.
  localparam int HOLD_WAIT_MAX = 3;

  bit bus_data_phase;
  bit bus_data_read;
  bit bus_hold_allowed;
  bit bus_error_started;
  int bus_wait_states;
  int bus_release_cycles;  // hclk cycles since hresetn rose
  bit bus_monitor_enable = 1'b0;

  always @(hclk_sample) begin
    if (hresetn !== 1'b1 || !bus_monitor_enable) begin
      bus_data_phase = 1'b0;
      bus_data_read = 1'b0;
      bus_hold_allowed = 1'b0;
      bus_error_started = 1'b0;
      bus_wait_states = 0;
      bus_release_cycles = 0;
    end else begin
      if (bus_release_cycles < 1000)
        bus_release_cycles++;
      if (bus_data_phase) begin
        case ({ahb_hreadyout, ahb_hresp})
          2'b00: begin
            bus_wait_states++;
            if (bus_error_started)
              fail($sformatf("t=%0.3f ns: wait state between the two cycles of ERROR", $realtime));
            if (!bus_hold_allowed)
              fail($sformatf("t=%0.3f ns: wait state with hresp 0, only the first cycle of ERROR may wait",
                             $realtime));
            if (bus_wait_states > HOLD_WAIT_MAX)
              fail($sformatf("t=%0.3f ns: transfer held for more than %0d wait states after the fabric reset",
                             $realtime, HOLD_WAIT_MAX));
          end
          2'b01: begin
            if (bus_error_started)
              fail($sformatf("t=%0.3f ns: first cycle of ERROR repeated", $realtime));
            bus_error_started = 1'b1;
          end
          2'b11: begin
            if (!bus_error_started)
              fail($sformatf("t=%0.3f ns: ERROR response without its first cycle", $realtime));
          end
          2'b10: begin
            if (bus_error_started)
              fail($sformatf("t=%0.3f ns: OKAY response after the first cycle of ERROR", $realtime));
          end
          default: fail($sformatf("t=%0.3f ns: hreadyout %b hresp %b in a data phase", $realtime, ahb_hreadyout,
                                  ahb_hresp));
        endcase
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("t=%0.3f ns: hreadyout %b hresp %b outside a data phase", $realtime,
                         ahb_hreadyout, ahb_hresp));
      end
      if (!(bus_data_phase && bus_data_read) && ahb_hrdata !== 32'h0)
        fail($sformatf("t=%0.3f ns: hrdata 0x%08h outside the data phase of a read", $realtime, ahb_hrdata));

      if (ahb_hreadyout === 1'b1) begin
        bus_data_phase = ahb_hsel && ahb_htrans[1];
        bus_data_read = !ahb_hwrite;
        bus_hold_allowed = bus_release_cycles <= 2;
        bus_error_started = 1'b0;
        bus_wait_states = 0;
      end
    end
  end

  // COMMANDS

  function automatic logic [31:0] cmd_word(input logic [3:0] opcode, input int partition, input int bin);
    logic [7:0] bin_field;
    logic [3:0] partition_field;
    bin_field = bin[7:0];
    partition_field = partition[3:0];
    return {8'h0, bin_field, 4'h0, partition_field, 4'h0, opcode};
  endfunction

  // Staging words, when with_data is set, and CMD go out back to back
  task automatic command_start(input logic [3:0] opcode, input int partition, input int bin,
                               input logic [127:0] data, input bit with_data);
    int count;
    count = 0;
    ahb_acquire();
    if (with_data) begin
      for (int i = 0; i < 4; i++) begin
        xfer_set(count, 1'b1, ADDR_DATA0 + 12'(4 * i), 3'd2, data[32*i +: 32]);
        count++;
      end
    end
    xfer_set(count, 1'b1, ADDR_CMD, 3'd2, cmd_word(opcode, partition, bin));
    count++;
    ahb_run(count, 1'b0);
    for (int i = 0; i < count; i++) begin
      if (xfer_error[i])
        fail($sformatf("command %0h (partition %0d, bin %0d): write to 0x%03h answered ERROR", opcode,
                       partition, bin, xfer_addr[i]));
    end
    ahb_release();
  endtask

  // Polls STATUS until busy falls. The limit restarts after a core reset,
  // since a command then runs again after the initialization.
  task automatic command_wait(input real limit_ns, input string what);
    logic [31:0] status;
    realtime deadline;
    int serial;
    deadline = $realtime + limit_ns;
    serial = core_reset_serial;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (serial != core_reset_serial) begin
        serial = core_reset_serial;
        deadline = $realtime + limit_ns;
      end
      if (!status[0])
        break;
      if ($realtime > deadline)
        fail($sformatf("%s: STATUS.busy still 1 after %0.1f ns", what, limit_ns));
    end
    if (status[2])
      fail($sformatf("%s: STATUS.cmd_error set after an accepted command (STATUS 0x%08h)", what, status));
  endtask

  task automatic read_data_words(output logic [127:0] data);
    ahb_acquire();
    for (int i = 0; i < 4; i++)
      xfer_set(i, 1'b0, ADDR_DATA0 + 12'(4 * i), 3'd2, 32'h0);
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (xfer_error[i])
        fail($sformatf("read of DATA%0d answered ERROR", i));
      data[32*i +: 32] = xfer_rdata[i];
    end
    ahb_release();
  endtask

  function automatic real command_limit_ns(input bit traffic);
    int cycles;
    cycles = IDLE_TAP_CYCLES;
    // Under traffic the bound is one block and the gap after it, with no
    // idle allowance, so that a tap read must take its bin's own bin read.
    if (traffic && has_traffic != 0)
      cycles = 256 + max_gap;
    return cycles * clk_ns + HANDSHAKE_HCLK * hclk_ns;
  endfunction

  task automatic tap_write(input int partition, input int bin, input logic [127:0] word, input bit traffic);
    command_start(OP_TAP_WRITE, partition, bin, word, 1'b1);
    command_wait(command_limit_ns(traffic), $sformatf("TAP_WRITE partition %0d bin %0d", partition, bin));
  endtask

  task automatic tap_read(input int partition, input int bin, output logic [127:0] word, input bit traffic);
    command_start(OP_TAP_READ, partition, bin, 128'h0, 1'b0);
    command_wait(command_limit_ns(traffic), $sformatf("TAP_READ partition %0d bin %0d", partition, bin));
    read_data_words(word);
  endtask

  task automatic tap_read_check(input int partition, input int bin, input logic [127:0] expected,
                                input bit traffic, input string where);
    logic [127:0] word;
    tap_read(partition, bin, word, traffic);
    for (int i = 0; i < 4; i++) begin
      if (word[32*i +: 32] !== expected[32*i +: 32])
        fail($sformatf("%s: TAP_READ partition %0d bin %0d, %s: expected 0x%08h, read 0x%08h", where,
                       partition, bin, i == 0 ? "W_xx" : i == 1 ? "W_xy" : i == 2 ? "W_yx" : "W_yy",
                       expected[32*i +: 32], word[32*i +: 32]));
    end
  endtask

  task automatic cfg_write(input logic [31:0] value, input bit traffic);
    command_start(OP_CFG_WRITE, 0, 0, {96'h0, value}, 1'b1);
    command_wait(command_limit_ns(traffic), "CFG_WRITE");
    config_expected = value;
  endtask

  task automatic cfg_read_check(input logic [31:0] expected, input string where);
    logic [127:0] word;
    command_start(OP_CFG_READ, 0, 0, 128'h0, 1'b0);
    command_wait(command_limit_ns(1'b1), "CFG_READ");
    read_data_words(word);
    if ((word[31:0] & CONFIG_FIELDS) !== (expected & CONFIG_FIELDS) || word[127:32] !== 96'h0)
      fail($sformatf("%s: CFG_READ expected CONFIG 0x%08h, read DATA3..DATA0 0x%032h", where, expected, word));
  endtask

  task automatic rot_read_check(input logic [127:0] expected, input bit traffic, input string where);
    logic [127:0] word;
    command_start(OP_ROT_READ, 0, 0, 128'h0, 1'b0);
    command_wait(command_limit_ns(traffic), "ROT_READ");
    read_data_words(word);
    for (int i = 0; i < 4; i++) begin
      if (word[32*i +: 32] !== expected[32*i +: 32])
        fail($sformatf("%s: ROT_READ %s: expected 0x%08h, read 0x%08h", where,
                       i == 0 ? "S_xx" : i == 1 ? "S_xy" : i == 2 ? "S_yx" : "S_yy",
                       expected[32*i +: 32], word[32*i +: 32]));
    end
  endtask

  // Waits for STATUS.core_ready within the initialization bound counted
  // from the rise of rst_n. The caller holds the bus.
  task automatic wait_core_ready(input realtime rise_time);
    logic [31:0] status;
    realtime deadline;
    deadline = rise_time + INIT_CYCLES * clk_ns + HANDSHAKE_HCLK * hclk_ns;
    forever begin
      held_read(ADDR_STATUS, status, "STATUS while the core initializes");
      if (status[1])
        break;
      if ($realtime > deadline)
        fail($sformatf("STATUS.core_ready still 0 at %0t, %0d core cycles after rst_n rose", $realtime,
                       INIT_CYCLES));
    end
  endtask

  // RESETS

  // Access right after rst_n rises, then wait for core_ready. The caller
  // releases the bus.
  localparam logic [31:0] CORE_RESET_PATTERN = 32'h96e1_7d28;
  localparam logic [31:0] CORE_RESET_COMMAND = 32'h005a_0103;  // CFG_READ, partition 1, bin 0x5a

  task automatic core_reset_release_check();
    realtime rise_time;
    logic [31:0] value;
    rise_time = $realtime;
    if (ahb_owned)
      fail("bench: AHB bus still owned when rst_n rose");
    ahb_owned = 1'b1;
    xfer_set(0, 1'b0, ADDR_STATUS, 3'd2, 32'h0);
    xfer_set(1, 1'b1, ADDR_DATA0, 3'd2, CORE_RESET_PATTERN);
    xfer_set(2, 1'b1, ADDR_CMD, 3'd2, CORE_RESET_COMMAND);
    ahb_run(3, 1'b1);
    if (xfer_error[0] || xfer_rdata[0][1] !== 1'b0)
      fail($sformatf("t=%0.3f ns: STATUS read in the first hclk cycle after rst_n rose gave %s 0x%08h, expected OKAY with core_ready 0",
                     $realtime, response_name(xfer_error[0]), xfer_rdata[0]));
    if (!xfer_error[1])
      fail($sformatf("t=%0.3f ns: DATA0 write right after rst_n rose answered OKAY, expected ERROR", $realtime));
    if (!xfer_error[2])
      fail($sformatf("t=%0.3f ns: CMD write right after rst_n rose answered OKAY, expected ERROR", $realtime));
    wait_core_ready(rise_time);

    held_read(ADDR_DATA0, value, "DATA0 after core reset");
    if (value === CORE_RESET_PATTERN)
      fail("DATA0 took the write refused while the core initialized");
    held_read(ADDR_CMD, value, "CMD after core reset");
    if ((value & CMD_FIELDS) === CORE_RESET_COMMAND)
      fail("CMD took the write refused while the core initialized");
  endtask

  // CONFIG must read back its default after a core reset. A command that
  // was in flight across the reset runs again first, and the check is then
  // left to the case. A local command that runs again can be done before
  // busy is read, so a command known to cross the reset skips it as well.
  task automatic held_config_default_check();
    logic [31:0] status;
    logic [127:0] word;
    held_read(ADDR_STATUS, status, "STATUS after core reset");
    if (status[0] || command_crossing) begin
      $display("fdeq_tb: command in flight across the core reset, CONFIG default left to the case");
      return;
    end
    xfer_set(0, 1'b1, ADDR_CMD, 3'd2, cmd_word(OP_CFG_READ, 0, 0));
    ahb_run(1, 1'b0);
    if (xfer_error[0])
      fail("CFG_READ after core reset answered ERROR");
    do
      held_read(ADDR_STATUS, status, "STATUS after CFG_READ");
    while (status[0]);
    for (int i = 0; i < 4; i++)
      xfer_set(i, 1'b0, ADDR_DATA0 + 12'(4 * i), 3'd2, 32'h0);
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = xfer_rdata[i];
    if ((word[31:0] & CONFIG_FIELDS) !== (CONFIG_DEFAULT & CONFIG_FIELDS) || word[127:32] !== 96'h0)
      fail($sformatf("CFG_READ after core reset: expected CONFIG 0x%08h, read DATA3..DATA0 0x%032h",
                     CONFIG_DEFAULT, word));
    $display("fdeq_tb: core reset at cycle %0d, CONFIG back at its default", stim_cycle);
  endtask

  // Lock rounds after a fabric reset
  // Each round writes DATA3 and an opcode-0 CMD, which starts nothing, and
  // reads STATUS. Once the slave has taken a write or shown busy 0, it must
  // not refuse a write or show busy again.
  localparam logic [31:0] LOCK_PATTERN = 32'h3c5a_0000;

  bit lock_opened;
  int lock_taken;  // last round whose DATA3 write was taken

  task automatic lock_round_set(input int base, input int round);
    xfer_set(base, 1'b1, ADDR_DATA0 + 12'hc, 3'd2, LOCK_PATTERN | 32'(round));
    xfer_set(base + 1, 1'b1, ADDR_CMD, 3'd2, cmd_word(4'h0, 0, round));
    xfer_set(base + 2, 1'b0, ADDR_STATUS, 3'd2, 32'h0);
  endtask

  task automatic lock_round_check(input int base, input int round, input string where, output bit done);
    logic [31:0] status;
    if (xfer_error[base] && lock_opened)
      fail($sformatf("%s: DATA3 write refused after the slave had taken a write or shown busy 0", where));
    if (!xfer_error[base]) begin
      lock_opened = 1'b1;
      lock_taken = round;
    end
    if (xfer_error[base + 1] && lock_opened)
      fail($sformatf("%s: CMD write refused after the slave had taken a write or shown busy 0", where));
    if (!xfer_error[base + 1])
      lock_opened = 1'b1;
    if (xfer_error[base + 2])
      fail($sformatf("%s: STATUS read answered ERROR", where));
    status = xfer_rdata[base + 2];
    if (lock_opened && (status[0] || !status[1]))
      fail($sformatf("%s: STATUS 0x%08h shows the slave locked after it had taken a write", where, status));
    if (!xfer_error[base + 1] && status[2] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%08h after a CMD write of opcode 0, expected cmd_error", where, status));
    if (!status[0] && status[1])
      lock_opened = 1'b1;
    done = !xfer_error[base] && !xfer_error[base + 1];
  endtask

  // The first access after the rise is an ID read and a DATA0 write
  // (first_access 0), a DATA0 write (1) or a STATUS read (2). STATUS.busy is
  // still 1 when the slave answers it, so every write is refused. The
  // caller holds the bus, and it is released here.
  localparam logic [31:0] RESET_PATTERN = 32'ha5c3_5a3c;

  task automatic fabric_reset_pulse(input int low_cycles, input int first_access, input bit core_running,
                                    input string where);
    logic [31:0] value;
    realtime deadline;
    int count;
    int round;
    bit done;
    if (hresetn) begin
      @(negedge hclk);
      hresetn = 1'b0;
    end
    repeat (low_cycles)
      @(negedge hclk);
    hresetn = 1'b1;

    case (first_access)
      0: begin
        xfer_set(0, 1'b0, ADDR_ID, 3'd2, 32'h0);
        xfer_set(1, 1'b1, ADDR_DATA0, 3'd2, RESET_PATTERN);
        count = 2;
      end
      1: begin
        xfer_set(0, 1'b1, ADDR_DATA0, 3'd2, RESET_PATTERN);
        count = 1;
      end
      default: begin
        xfer_set(0, 1'b0, ADDR_STATUS, 3'd2, 32'h0);
        count = 1;
      end
    endcase
    lock_opened = 1'b0;
    lock_taken = -1;
    if (core_running)
      lock_round_set(count, 0);
    ahb_run(core_running ? count + 3 : count, 1'b1);

    case (first_access)
      0: begin
        if (xfer_error[0] || xfer_rdata[0][7:0] !== 8'(P))
          fail($sformatf("%s: ID read in the first hclk cycle after hresetn rose gave %s 0x%08h, expected OKAY %0d",
                         where, response_name(xfer_error[0]), xfer_rdata[0], P));
        if (!xfer_error[1])
          fail($sformatf("%s: DATA0 write right behind the first access after hresetn rose answered OKAY, busy must hold",
                         where));
      end
      1: begin
        if (!xfer_error[0])
          fail($sformatf("%s: DATA0 write in the first hclk cycle after hresetn rose answered OKAY, busy must hold",
                         where));
      end
      default: begin
        if (xfer_error[0] || xfer_rdata[0][0] !== 1'b1)
          fail($sformatf("%s: STATUS read in the first hclk cycle after hresetn rose gave %s 0x%08h, expected OKAY with busy 1",
                         where, response_name(xfer_error[0]), xfer_rdata[0]));
      end
    endcase

    if (core_running) begin
      deadline = $realtime + command_limit_ns(1'b1);
      round = 0;
      lock_round_check(count, round, where, done);
      while (!done) begin
        if ($realtime > deadline)
          fail($sformatf("%s: writes still refused %0.1f ns after the fabric reset", where, command_limit_ns(1'b1)));
        round++;
        lock_round_set(0, round);
        ahb_run(3, 1'b0);
        lock_round_check(0, round, where, done);
      end
      held_read(ADDR_DATA0 + 12'hc, value, where);
      if (value !== (LOCK_PATTERN | 32'(lock_taken)))
        fail($sformatf("%s: DATA3 reads 0x%08h, the last write taken was 0x%08h", where, value,
                       LOCK_PATTERN | 32'(lock_taken)));
      $display("fdeq_tb: %s, writes refused for %0d rounds after the fabric reset", where, round);
    end
    held_read(ADDR_DATA0, value, where);
    if (value === RESET_PATTERN)
      fail($sformatf("%s: DATA0 took the write refused after the fabric reset", where));
    ahb_release();
    if (!core_running)
      command_wait(command_limit_ns(1'b1), {where, ", busy after fabric reset"});
  endtask

  // Issues a TAP_READ and puts a fabric reset on it while it is in flight.
  task automatic fabric_reset_on_tap_read(input int partition, input int bin, input int delay,
                                          input int first_access, input string where);
    logic [31:0] status;
    command_start(OP_TAP_READ, partition, bin, 128'h0, 1'b0);
    ahb_acquire();
    repeat (delay)
      @(negedge hclk);
    held_read(ADDR_STATUS, status, where);
    $display("fdeq_tb: fabric reset at cycle %0d, %s, STATUS.busy %b", stim_cycle, where, status[0]);
    fabric_reset_pulse(3, first_access, 1'b1, where);
    cfg_read_check(config_expected, {where, ", CONFIG after fabric reset"});
  endtask

  // hresetn falls fall_ns after the data phase of the CMD write ends. Every
  // half of the written word differs from the old word and from zero, so a
  // mix or a cleared DATA register shows.
  task automatic fabric_reset_on_tap_write(input int partition, input int bin, input real fall_ns,
                                           input int first_access, input bit traffic, output bit written);
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    logic [31:0] value;
    string where;
    where = $sformatf("fabric reset %0.1f ns after TAP_WRITE partition %0d bin %0d", fall_ns, partition, bin);
    tap_read(partition, bin, old_word, traffic);
    new_word = ~old_word ^ {4{16'h0101, 16'(bin)}};
    for (int i = 0; i < 8; i++) begin
      if (new_word[16*i +: 16] == 16'h0)
        new_word[16*i +: 16] = old_word[16*i +: 16] ^ 16'h8001;
    end

    fork
      command_start(OP_TAP_WRITE, partition, bin, new_word, 1'b1);
      begin
        do
          @(hclk_sample);
        while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr === ADDR_CMD &&
                 ahb_hreadyout === 1'b1));
        #(0.1 * hclk_ns + hclk_ns + fall_ns);
        hresetn = 1'b0;
      end
    join
    ahb_acquire();
    fabric_reset_pulse(2, first_access, 1'b1, where);

    ahb_acquire();
    for (int i = 0; i < 3; i++) begin
      held_read(ADDR_DATA0 + 12'(4 * i), value, where);
      if (value !== new_word[32*i +: 32])
        fail($sformatf("%s: DATA%0d reads 0x%08h after the fabric reset, written 0x%08h", where, i, value,
                       new_word[32*i +: 32]));
    end
    ahb_release();
    cfg_read_check(config_expected, {where, ", CONFIG"});

    tap_read(partition, bin, word, traffic);
    if (word !== old_word && word !== new_word)
      fail($sformatf("%s: tap word 0x%032h is neither the old 0x%032h nor the written 0x%032h", where, word,
                     old_word, new_word));
    written = word === new_word;
    if (written)
      $display("fdeq_tb: %s, tap holds the written word", where);
    else
      $display("fdeq_tb: %s, tap holds the old word", where);
    tap_read_check(partition, bin, word, traffic, {where, ", read again"});
  endtask


  // FOLDED BIN STREAM

  function automatic int expect_out_cycle(input int index);
    return int'(expect_mem[index][DATA_BITS+31:DATA_BITS]);
  endfunction

  function automatic bit lane_masked(input int lane, input int odd, input int pair, input int cycle);
    for (int i = 0; i < mask_count; i++) begin
      if (mask_lane[i] == lane && mask_odd[i] == odd && mask_pair[i] == pair && cycle >= mask_start[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic apply_stim(input int cycle);
    logic [STIM_BITS-1:0] line;
    if (cycle < stim_count) begin
      line = stim_mem[cycle];
      // In core_reset the fall is placed by run_stream.
      if (line[4] || test_name != "core_reset")
        rst_n = line[4];
      bin_in_valid = line[0];
      bin_in_first = line[1];
      err_in_valid = line[2];
      err_in_first = line[3];
      bin_in_data = line[32*P+7:8];
      err_in_data = line[STIM_BITS-1:32*P+8];
    end else begin
      rst_n = 1'b1;
      bin_in_valid = 1'b0;
      bin_in_first = 1'b0;
      err_in_valid = 1'b0;
      err_in_first = 1'b0;
      bin_in_data = '0;
      err_in_data = '0;
    end
  endtask

  // IFFT RECEIVER
  // Counts valid cycles from fold_out_first and is left out of the core
  // reset, as the IFFT is.
  int receiver_position = -1;  // valid output cycles since the last fold_out_first
  int receiver_resets_inside = 0;  // core resets that fell inside a framed block

  task automatic receiver_step();
    if (fold_out_valid === 1'b1) begin
      if (fold_out_first === 1'b1)
        receiver_position = 0;
      else if (receiver_position >= 0)
        receiver_position++;
    end
  endtask

  // ROTATION LATENCY
  // A flagged line of pair 0 starts the block that took up a new matrix. The
  // first block after the error block is either that block or one that kept
  // the older matrix. Both are timed by the later bin of their pair 0.
  int switch_gap_min = -1;  // later bin of pair 0 - t_e, first blocks that took up the new matrix
  int keep_gap_max = -1;  // later bin of pair 0 - t_e, first blocks that kept the older one

  function automatic int block_start_before(input int cycle);
    for (int i = cycle; i >= 0; i--) begin
      if (stim_mem[i][0] && stim_mem[i][1])
        return i;
    end
    return -1;
  endfunction

  function automatic int block_start_after(input int cycle);
    for (int i = cycle + 1; i < stim_count; i++) begin
      if (stim_mem[i][0] && stim_mem[i][1])
        return i;
    end
    return -1;
  endfunction

  // The later bin of pair 0 is the next valid cycle, or -1 when a flag or a
  // core reset cuts the block there.
  function automatic int pair_0_end(input int block_start);
    for (int i = block_start + 1; i < stim_count; i++) begin
      if (!stim_mem[i][4] || (stim_mem[i][0] && stim_mem[i][1]))
        return -1;
      if (stim_mem[i][0])
        return i;
    end
    return -1;
  endfunction

  task automatic note_matrix_switch(input int error_end, input int src_cycle);
    int block_start;
    int first_start;
    int first_end;
    block_start = block_start_before(src_cycle);
    first_start = block_start_after(error_end);
    if (block_start <= error_end || first_start < 0)
      fail($sformatf("expect.hex: matrix of the error block ending in cycle %0d flagged in the block from cycle %0d",
                     error_end, block_start));
    first_end = pair_0_end(first_start);
    if (first_start == block_start) begin
      if (switch_gap_min < 0 || src_cycle - error_end < switch_gap_min)
        switch_gap_min = src_cycle - error_end;
    end else if (first_end >= 0 && keep_gap_max < first_end - error_end) begin
      keep_gap_max = first_end - error_end;
    end
    $display("fdeq_tb: matrix of the error block ending in cycle %0d first used by the block with pair 0 at t_e + %0d%s",
             error_end, src_cycle - error_end,
             first_start == block_start || first_end < 0 ? "" :
             $sformatf(", the block with pair 0 at t_e + %0d kept the older one", first_end - error_end));
  endtask

  // MATRIX TAKE-UP IN EVERY PARTITION
  // Every partition must rotate the block that takes up a new matrix with
  // that matrix from its pair 0 on. Both lines of that pair are compared
  // before any failure is reported, so that a partition a block late is
  // named. The generator makes pair 0 of those blocks in the rotation case
  // come out differently under the older matrix in every partition.
  int update_source = -1;  // later bin of pair 0 of the block that takes up a new matrix
  int update_error_end = -1;
  bit [P-1:0] update_matched;
  bit [P-1:0] update_compared;
  string update_mismatch;  // first field that differed in either line
  int updates_in_every_partition = 0;

  task automatic note_update_lanes(input int cycle, input int odd, input int source, input int error_end,
                                   input bit [LANES-1:0] matched, input bit [LANES-1:0] compared,
                                   input string mismatch);
    string lagging;
    if (!odd) begin
      if (update_source >= 0)
        fail($sformatf("cycle %0d: the matrix of the error block ending in cycle %0d has no odd line of pair 0",
                       cycle, update_error_end));
      update_source = source;
      update_error_end = error_end;
      update_matched = '0;
      update_compared = '0;
      update_mismatch = mismatch;
    end else if (update_mismatch == "") begin
      update_mismatch = mismatch;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      update_matched[2 * lane + odd] = matched[lane];
      update_compared[2 * lane + odd] = compared[lane];
    end
    if (!odd)
      return;

    lagging = "";
    for (int q = 0; q < P; q++) begin
      if (update_compared[q] && !update_matched[q])
        lagging = {lagging, $sformatf(" %0d", q)};
    end
    if (lagging != "")
      fail($sformatf("cycle %0d: partitions%s did not take up the matrix of the error block ending in cycle %0d in the block whose pair 0 ends in cycle %0d, as the others did (%s)",
                     cycle, lagging, update_error_end, update_source, update_mismatch));
    if (&update_compared)
      updates_in_every_partition++;
    update_source = -1;
  endtask

  task automatic check_line(input int cycle, input int index);
    logic [EXPECT_BITS-1:0] line;
    logic [7:0] flags;
    int pair;
    int odd;
    int partition;
    logic [9:0] expected_field;
    logic [9:0] actual_field;
    bit [LANES-1:0] lane_matched;
    bit [LANES-1:0] lane_compared;
    string mismatch;
    int source;
    line = expect_mem[index];
    flags = line[DATA_BITS+47:DATA_BITS+40];
    pair = int'(line[DATA_BITS+39:DATA_BITS+32]);
    odd = int'(flags[2]);

    if (fold_out_valid !== 1'b1)
      fail($sformatf("cycle %0d: fold_out_valid %b, expected 1 for pair %0d of the %s partitions", cycle,
                     fold_out_valid, pair, parity_name(odd)));
    if (fold_out_first !== (flags[1] && !flags[2]))
      fail($sformatf("cycle %0d: fold_out_first %b on the line of pair %0d of the %s partitions", cycle,
                     fold_out_first, pair, parity_name(odd)));
    if (receiver_position < 0)
      fail($sformatf("cycle %0d: folded bins before any fold_out_first", cycle));
    if (receiver_position != 2 * pair + odd)
      fail($sformatf("cycle %0d: the receiver frames output cycle %0d of a block, expected %0d (pair %0d)", cycle,
                     receiver_position, 2 * pair + odd, pair));

    lane_matched = '0;
    lane_compared = '0;
    mismatch = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_masked(lane, odd, pair, cycle)) begin
        partition = 2 * lane + odd;
        lane_compared[lane] = 1'b1;
        lane_matched[lane] = 1'b1;
        for (int field = 0; field < 4; field++) begin
          expected_field = line[40*lane + 10*field +: 10];
          actual_field = fold_out_data[40*lane + 10*field +: 10];
          if (actual_field !== expected_field) begin
            lane_matched[lane] = 1'b0;
            if (mismatch == "")
              mismatch = $sformatf("cycle %0d: fold_out lane %0d (partition %0d, pair %0d, folded bin %0d) %s: expected 0x%03h, got 0x%03h",
                                   cycle, lane, partition, pair, P * pair + partition, field_name(field),
                                   expected_field, actual_field);
          end
        end
      end
    end

    source = int'(line[EXPECT_BITS-1:EXPECT_BITS-32]);
    if (pair == 0 && (flags[0] && !odd || odd && source == update_source))
      note_update_lanes(cycle, odd, source, int'(line[EXPECT_BITS-33:EXPECT_BITS-64]), lane_matched, lane_compared,
                        mismatch);
    else if (mismatch != "")
      fail(mismatch);

    if (bin_latency_max < cycle - int'(line[EXPECT_BITS-1:EXPECT_BITS-32]))
      bin_latency_max = cycle - int'(line[EXPECT_BITS-1:EXPECT_BITS-32]);
    if (flags[0] && pair == 0)
      note_matrix_switch(int'(line[EXPECT_BITS-33:EXPECT_BITS-64]), int'(line[EXPECT_BITS-1:EXPECT_BITS-32]));
    if (flags[1] && !flags[2]) begin
      if (last_block_start >= 0 && block_interval_max < cycle - last_block_start)
        block_interval_max = cycle - last_block_start;
      last_block_start = cycle;
    end
    lines_checked++;
  endtask

  task automatic check_idle_output(input string when);
    if (fold_out_valid !== 1'b0)
      fail($sformatf("%s: fold_out_valid %b, no folded bin expected", when, fold_out_valid));
    if (fold_out_first !== 1'b0)
      fail($sformatf("%s: fold_out_first %b while fold_out_valid is 0", when, fold_out_first));
    if (fold_out_data !== '0)
      fail($sformatf("%s: fold_out_data 0x%040h while fold_out_valid is 0", when, fold_out_data));
  endtask

  // RESET FALL INSIDE THE CYCLE
  // In core_reset, rst_n falls at a fraction of the clk cycle that ends at
  // rising edge t, counted from the rising edge before it, where stim line t
  // holds the fall. The fraction moves from one reset to the next.
  localparam int FALL_POINTS = 5;
  localparam real FALL_AT [FALL_POINTS] = '{0.02, 0.3, 0.55, 0.8, 0.98};
  // Interface, "Resets", gives the fifth cycle after the fall cycle, which
  // allows for a cycle of the pin's delay to the synchronizer and one edge
  // lost to the synchronizer's aperture. Here rst_n reaches the synchronizer
  // in the fall cycle, so fold_out_valid must be 0 from the fourth cycle after
  // it (a fall in the aperture would still meet that), up to the release.
  localparam int RESET_IDLE_FROM = 4;

  int falls_placed = 0;
  int reset_fall_cycle = -1;

  task automatic place_fall(input int cycle);
    real fraction;
    fraction = FALL_AT[falls_placed % FALL_POINTS];
    falls_placed++;
    // called at clk_sample, a tenth of a period ahead of the rising edge
    #((0.1 + fraction) * clk_ns);
    rst_n = 1'b0;
    $display("fdeq_tb: rst_n falls %0.2f of a period after the rising edge, in the cycle of stim line %0d",
             fraction, cycle);
  endtask

  task automatic reset_idle_check(input int cycle);
    if (cycle < stim_count && stim_mem[cycle][4] && cycle > 0 && !stim_mem[cycle - 1][4])
      reset_fall_cycle = -1;
    if (cycle < stim_count && !stim_mem[cycle][4] && (cycle == 0 || stim_mem[cycle - 1][4]))
      reset_fall_cycle = cycle;
    if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + RESET_IDLE_FROM && fold_out_valid !== 1'b0)
      fail($sformatf("cycle %0d: fold_out_valid %b, %0d cycles after the rst_n fall in cycle %0d", cycle,
                     fold_out_valid, cycle - reset_fall_cycle, reset_fall_cycle));
  endtask

  // Inputs for cycle t are driven at the falling clk edge before rising edge
  // t, and outputs are sampled just ahead of that rising edge.
  task automatic run_stream();
    int expect_index;
    expect_index = 0;
    @(negedge clk);
    stream_active = 1'b1;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      apply_stim(cycle);
      stim_cycle = cycle;
      for (int ahead = 0; ahead <= 24; ahead++) begin
        if (cycle + ahead < stim_count && !stim_mem[cycle + ahead][4])
          core_reset_window = 1'b1;
      end

      @(clk_sample);
      if (test_name == "core_reset" && cycle + 1 < stim_count && stim_mem[cycle][4] && !stim_mem[cycle + 1][4])
        fork
          place_fall(cycle + 1);
        join_none
      receiver_step();
      reset_idle_check(cycle);
      if (expect_index < expect_count && expect_out_cycle(expect_index) == cycle) begin
        check_line(cycle, expect_index);
        expect_index++;
      end else begin
        check_idle_output($sformatf("cycle %0d", cycle));
      end
      @(negedge clk);
    end
    apply_stim(stim_count);
    stream_active = 1'b0;
    stream_done = 1'b1;
  endtask

  always @(clk_sample) begin
    if (monitor_enable && !stream_active)
      check_idle_output($sformatf("t=%0t, outside the stream", $realtime));
  end

  // Core resets in the stim: the stream raises core_reset_window ahead of
  // each fall, so no host access is in flight when rst_n rises.
  task automatic watch_core_resets(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge rst_n);
      core_reset_window = 1'b1;
      core_reset_fall_ns = $realtime;
      core_reset_serial++;
      if (receiver_position >= 0 && receiver_position < 255)
        receiver_resets_inside++;
      $display("fdeq_tb: rst_n falls in cycle %0d, the receiver at output cycle %0d of its block", stim_cycle,
               receiver_position);
      @(posedge rst_n);
      core_reset_release_check();
      config_expected = CONFIG_DEFAULT;
      held_config_default_check();
      ahb_release();
      core_reset_window = 1'b0;
    end
  endtask


  // HOST OPERATIONS DURING TRAFFIC

  bit fabric_read_done = 1'b0;
  bit fabric_write_done = 1'b0;

  task automatic add_mask(input int partition, input int bin);
    if (mask_count >= MASK_MAX)
      fail("bench: too many tap writes during traffic");
    mask_start[mask_count] = stim_cycle < 0 ? 0 : stim_cycle;
    mask_lane[mask_count] = partition / 2;
    mask_odd[mask_count] = partition % 2;
    mask_pair[mask_count] = bin / 2;
    mask_count++;
  endtask

  task automatic run_op(input int index);
    logic [183:0] record;
    int kind;
    int partition;
    int bin;
    logic [127:0] data;
    string where;
    bit written;
    record = ops_mem[index];
    kind = int'(record[151:144]);
    partition = int'(record[143:136]);
    bin = int'(record[135:128]);
    data = record[127:0];
    where = $sformatf("ops line %0d at cycle %0d", index, stim_cycle);

    if (kind >= 6 && kind <= 9) begin
      where = $sformatf("ops line %0d at cycle %0d", index, int'(record[183:152]));
      command_across_reset(int'(record[183:152]), kind, partition, bin, data, where);
      return;
    end

    wait (!core_reset_window);
    case (kind)
      1: begin
        add_mask(partition, bin);
        if (test_name == "fabric_reset" && !fabric_write_done) begin
          fabric_write_done = 1'b1;
          fabric_reset_on_tap_write(partition, bin, 14.6, 1, 1'b1, written);
        end
        tap_write(partition, bin, data, 1'b1);
      end
      2: cfg_write(data[31:0], 1'b1);
      3: cfg_read_check(data[31:0], where);
      4: begin
        if (test_name == "fabric_reset" && !fabric_read_done) begin
          fabric_read_done = 1'b1;
          fabric_reset_on_tap_read(partition, bin, 1, 2, {where, ", TAP_READ in flight"});
        end
        tap_read_check(partition, bin, data, 1'b1, where);
      end
      5: rot_read_check(data, 1'b1, where);
      default: fail($sformatf("%s: unknown kind %0d", where, kind));
    endcase
  endtask

  task automatic run_ops();
    int lead;
    for (int i = 0; i < ops_count; i++) begin
      lead = 0;
      if (ops_mem[i][151:144] >= 8'd6 && ops_mem[i][151:144] <= 8'd9)
        lead = STAGING_LEAD;
      wait (stim_cycle >= int'(ops_mem[i][183:152]) - lead || stream_done);
      run_op(i);
    end

    if (test_name == "fabric_reset" && !(fabric_read_done && fabric_write_done))
      fail("fabric_reset case has no TAP_READ and TAP_WRITE during traffic for the resets to fall on");
  endtask

  // HOST COMMANDS ACROSS A CORE RESET
  // The CMD write starts in its stimulus cycle, and STATUS is read back to
  // back until rst_n falls. The command must then have completed before the
  // reset or run again after the initialization, against the reset state.
  localparam int STAGING_LEAD = 40;  // cycles for the DATA writes ahead of a crossing command

  int crossing_before = 0;  // commands that completed before the reset
  int crossing_again = 0;  // commands that ran again after the initialization

  function automatic logic [3:0] crossing_opcode(input int kind);
    case (kind)
      6: return OP_TAP_READ;
      7: return OP_TAP_WRITE;
      8: return OP_ROT_READ;
      default: return OP_CFG_WRITE;
    endcase
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_TAP_READ: return "TAP_READ";
      OP_TAP_WRITE: return "TAP_WRITE";
      OP_ROT_READ: return "ROT_READ";
      default: return "CFG_WRITE";
    endcase
  endfunction

  function automatic int reset_after(input int cycle);
    for (int i = cycle; i < stim_count; i++) begin
      if (!stim_mem[i][4])
        return i;
    end
    return -1;
  endfunction

  function automatic bit bins_between(input int first, input int last);
    for (int i = first < 0 ? 0 : first; i <= last && i < stim_count; i++) begin
      if (stim_mem[i][0])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic command_across_reset(input int cycle, input int kind, input int partition, input int bin,
                                      input logic [127:0] data, input string where);
    logic [3:0] opcode;
    logic [31:0] status;
    logic [127:0] word;
    logic [127:0] staged;
    logic [127:0] reset_word;
    realtime address_ns;
    realtime command_end_ns;
    real lead_ns;
    int fall_cycle;
    int serial;
    bit traffic;
    bit busy_fell;  // STATUS.busy read as 0 at any time after the CMD write
    bit done_before;  // and in a read that ended before rst_n fell
    bit again;
    string what;
    string outcome;

    opcode = crossing_opcode(kind);
    what = $sformatf("%s, %s partition %0d bin %0d", where, opcode_name(opcode), partition, bin);
    fall_cycle = reset_after(cycle);
    if (fall_cycle < 0)
      fail($sformatf("%s: no core reset after the command", what));
    traffic = bins_between(cycle - 256, fall_cycle);
    reset_word = opcode == OP_ROT_READ ? ROT_INITIAL : TAP_INITIAL;

    // A read starts from DATA words that neither outcome gives, so that a
    // dropped command shows.
    staged = data;
    if (opcode == OP_TAP_READ || opcode == OP_ROT_READ) begin
      staged = ~data;
      if (staged === reset_word)
        staged[0] = ~staged[0];
    end

    // The stream holds core_reset_window up from 24 cycles ahead of the
    // fall, so the bus is taken here without waiting for it.
    wait (!ahb_owned);
    ahb_owned = 1'b1;
    for (int i = 0; i < 4; i++)
      xfer_set(i, 1'b1, ADDR_DATA0 + 12'(4 * i), 3'd2, staged[32*i +: 32]);
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (xfer_error[i])
        fail($sformatf("%s: staging write to 0x%03h answered ERROR", what, xfer_addr[i]));
    end
    wait (stim_cycle >= cycle);
    if (stim_cycle != cycle || rst_n !== 1'b1)
      fail($sformatf("bench: %s started in cycle %0d, expected cycle %0d", what, stim_cycle, cycle));

    // CMD write and STATUS until the fall
    serial = core_reset_serial;
    command_crossing = 1'b1;
    xfer_set(0, 1'b1, ADDR_CMD, 3'd2, cmd_word(opcode, partition, bin));
    ahb_run(1, 1'b0);
    command_end_ns = $realtime;
    address_ns = command_end_ns - hclk_ns;
    if (xfer_error[0])
      fail($sformatf("%s: CMD write answered ERROR", what));
    if (opcode == OP_TAP_WRITE)
      add_mask(partition, bin);
    busy_fell = 1'b0;
    done_before = 1'b0;
    while (core_reset_serial == serial) begin
      held_read(ADDR_STATUS, status, what);
      if (status[2])
        fail($sformatf("%s: STATUS 0x%08h shows cmd_error after an accepted command", what, status));
      if (core_reset_serial == serial && !status[1])
        fail($sformatf("%s: STATUS 0x%08h shows core_ready 0 before rst_n fell", what, status));
      if (status[0] && busy_fell)
        fail($sformatf("%s: STATUS.busy rose again after it fell, with no CMD write", what));
      if (!status[0])
        busy_fell = 1'b1;
      if (!status[0] && core_reset_serial == serial)
        done_before = 1'b1;
    end
    ahb_release();
    if (core_reset_fall_ns <= address_ns)
      fail($sformatf("bench: %s, rst_n fell before the address phase of the CMD write", what));
    lead_ns = core_reset_fall_ns - command_end_ns;

    // result once the initialization has ended
    wait (core_reset_serial == serial + 1 && !core_reset_window);
    command_crossing = 1'b0;
    command_wait(INIT_CYCLES * clk_ns + command_limit_ns(1'b0), what);
    read_data_words(word);
    case (opcode)
      OP_TAP_READ, OP_ROT_READ: begin
        again = word !== data;
        if (word !== data && word !== reset_word)
          fail($sformatf("%s: DATA3..DATA0 0x%032h after the core reset, expected 0x%032h from before the reset or 0x%032h from the reset state",
                         what, word, data, reset_word));
      end
      OP_TAP_WRITE: begin
        if (word !== data)
          fail($sformatf("%s: DATA3..DATA0 0x%032h after the core reset, written 0x%032h", what, word, data));
        tap_read(partition, bin, word, 1'b0);
        again = word !== TAP_INITIAL;
        if (word !== data && word !== TAP_INITIAL)
          fail($sformatf("%s: tap word 0x%032h after the core reset, expected 0x%032h if the write completed before the reset or 0x%032h if it ran again",
                         what, word, TAP_INITIAL, data));
      end
      default: begin
        if (word !== data)
          fail($sformatf("%s: DATA3..DATA0 0x%032h after the core reset, written 0x%032h", what, word, data));
        command_start(OP_CFG_READ, 0, 0, 128'h0, 1'b0);
        command_wait(command_limit_ns(1'b0), {what, ", CFG_READ"});
        read_data_words(word);
        again = (word[31:0] & CONFIG_FIELDS) !== (CONFIG_DEFAULT & CONFIG_FIELDS);
        if ((again && (word[31:0] & CONFIG_FIELDS) !== (data[31:0] & CONFIG_FIELDS)) || word[127:32] !== 96'h0)
          fail($sformatf("%s: CFG_READ after the core reset read DATA3..DATA0 0x%032h, expected CONFIG 0x%08h if the write completed before the reset or 0x%08h if it ran again",
                         what, word, CONFIG_DEFAULT, data[31:0]));
        config_expected = again ? data[31:0] : CONFIG_DEFAULT;
      end
    endcase

    // outcomes that the timing decides
    if (again && busy_fell)
      fail($sformatf("%s: STATUS.busy fell before the core reset, yet the command ran again after it", what));
    if (!again && lead_ns < 0.0)
      fail($sformatf("%s: rst_n fell %0.1f ns before the CMD data phase ended, yet the command completed before the reset",
                     what, -lead_ns));
    if (!done_before && lead_ns > command_limit_ns(traffic))
      fail($sformatf("%s: STATUS.busy still 1 when rst_n fell, %0.1f ns after the CMD write", what, lead_ns));
    if (again) begin
      outcome = "executed again after the initialization";
      crossing_again++;
    end else begin
      outcome = "completed before the reset";
      crossing_before++;
    end
    $display("fdeq_tb: %s, rst_n fell %0.1f ns after the CMD data phase, %s", what, lead_ns, outcome);
  endtask

  // HOST INTERFACE CHECKS WITHOUT TRAFFIC

  localparam real FALL_NS [8] = '{-1.0, 0.3, 0.8, 1.6, 2.4, 4.0, 7.0, 14.6};  // after the CMD data phase ends

  task automatic check_host_interface();
    logic [31:0] value;
    logic [127:0] word;
    logic [127:0] pattern;
    logic [127:0] staged;
    bit written;
    int kept;
    int taken;

    rot_read_check(ROT_INITIAL, 1'b0, "matrix state after reset");
    tap_read_check(P - 1, 255, TAP_INITIAL, 1'b0, "tap word after reset");
    tap_read_check(0, 0, TAP_INITIAL, 1'b0, "tap word after reset");

    // staging registers, singly and as bursts
    pattern = 128'h8765_4321_0fed_cba9_1357_9bdf_2468_ace0;
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_DATA0 + 12'(4 * i), pattern[32*i +: 32]);
    read_data_words(word);
    if (word !== pattern)
      fail($sformatf("DATA3..DATA0 read back 0x%032h, written 0x%032h", word, pattern));
    xfer_burst = 1'b1;
    read_data_words(word);
    if (word !== pattern)
      fail($sformatf("DATA3..DATA0 read as an INCR burst 0x%032h, written 0x%032h", word, pattern));
    ahb_acquire();
    for (int i = 0; i < 4; i++)
      xfer_set(i, 1'b1, ADDR_DATA0 + 12'(4 * i), 3'd2, ~pattern[32*i +: 32]);
    ahb_run(4, 1'b0);
    ahb_release();
    xfer_burst = 1'b0;
    read_data_words(word);
    if (word !== ~pattern)
      fail($sformatf("DATA3..DATA0 read back 0x%032h after an INCR burst write of 0x%032h", word, ~pattern));
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_DATA0 + 12'(4 * i), pattern[32*i +: 32]);

    // refused transfers
    expect_error(1'b0, 12'h00c, 3'd2, 32'h0, "unmapped address");
    expect_error(1'b1, 12'h00c, 3'd2, 32'hffff_ffff, "unmapped address");
    expect_error(1'b0, 12'h020, 3'd2, 32'h0, "unmapped address");
    expect_error(1'b1, 12'h800, 3'd2, 32'hffff_ffff, "unmapped address");
    expect_error(1'b0, 12'hffc, 3'd2, 32'h0, "unmapped address");
    expect_error(1'b0, ADDR_DATA0 + 12'h1, 3'd2, 32'h0, "unaligned address");
    expect_error(1'b1, ADDR_DATA0 + 12'h6, 3'd2, 32'hffff_ffff, "unaligned address");
    expect_error(1'b0, ADDR_STATUS + 12'h2, 3'd2, 32'h0, "unaligned address");
    expect_error(1'b1, ADDR_CMD + 12'h1, 3'd2, cmd_word(OP_CFG_WRITE, 0, 0), "unaligned address");
    expect_error(1'b0, ADDR_STATUS, 3'd0, 32'h0, "byte read");
    expect_error(1'b1, ADDR_DATA0, 3'd1, 32'h0000_ffff, "halfword write");
    expect_error(1'b0, ADDR_DATA0 + 12'h4, 3'd3, 32'h0, "doubleword read");
    expect_error(1'b1, ADDR_STATUS, 3'd2, 32'hffff_ffff, "write to STATUS");
    expect_error(1'b1, ADDR_ID, 3'd2, 32'h0000_0000, "write to ID");
    read_data_words(word);
    if (word !== pattern)
      fail($sformatf("DATA3..DATA0 changed by refused transfers: 0x%032h, expected 0x%032h", word, pattern));
    reg_read(ADDR_ID, value);
    if (value[7:0] !== 8'(P))
      fail($sformatf("ID reads P = %0d after a refused write, expected %0d", value[7:0], P));
    reg_read(ADDR_STATUS, value);
    if (value[2:0] !== 3'b010)
      fail($sformatf("STATUS 0x%08h after refused transfers, expected ready, not busy, no cmd_error", value));

    // CMD while busy is refused and the first command goes on
    command_start(OP_TAP_READ, 3, 17, 128'h0, 1'b0);
    expect_error(1'b1, ADDR_CMD, 3'd2, cmd_word(OP_CFG_WRITE, 0, 0), "CMD write while busy");
    command_wait(command_limit_ns(1'b0), "TAP_READ partition 3 bin 17");
    read_data_words(word);
    if (word !== TAP_INITIAL)
      fail($sformatf("TAP_READ partition 3 bin 17 after a refused CMD write read 0x%032h", word));
    reg_read(ADDR_CMD, value);
    if ((value & CMD_FIELDS) !== cmd_word(OP_TAP_READ, 3, 17))
      fail($sformatf("CMD reads 0x%08h after a refused CMD write, expected 0x%08h", value,
                     cmd_word(OP_TAP_READ, 3, 17)));
    cfg_read_check(CONFIG_DEFAULT, "CONFIG after a refused CFG_WRITE");

    // DATA write while busy is refused
    command_start(OP_TAP_WRITE, 5, 200, TAP_INITIAL, 1'b1);
    expect_error(1'b1, ADDR_DATA0, 3'd2, 32'h1234_5678, "DATA0 write while busy");
    command_wait(command_limit_ns(1'b0), "TAP_WRITE partition 5 bin 200");
    read_data_words(word);
    if (word !== TAP_INITIAL)
      fail($sformatf("DATA3..DATA0 0x%032h after a refused DATA0 write, expected 0x%032h", word, TAP_INITIAL));
    tap_read_check(5, 200, TAP_INITIAL, 1'b0, "tap word after a refused DATA0 write");

    // writes right behind an accepted CMD
    staged = 128'h4e5f_6a7b_0c1d_2e3f_5a69_7887_1f2e_3d4c;
    ahb_acquire();
    for (int i = 0; i < 4; i++)
      xfer_set(i, 1'b1, ADDR_DATA0 + 12'(4 * i), 3'd2, staged[32*i +: 32]);
    xfer_set(4, 1'b1, ADDR_CMD, 3'd2, cmd_word(OP_TAP_WRITE, 2, 77));
    xfer_set(5, 1'b1, ADDR_DATA0, 3'd2, 32'h1234_5678);
    ahb_run(6, 1'b0);
    ahb_release();
    for (int i = 0; i < 5; i++) begin
      if (xfer_error[i])
        fail($sformatf("staging and TAP_WRITE: write to 0x%03h answered ERROR", xfer_addr[i]));
    end
    if (!xfer_error[5])
      fail("DATA0 write right behind an accepted CMD write answered OKAY, expected ERROR");
    command_wait(command_limit_ns(1'b0), "TAP_WRITE partition 2 bin 77");
    read_data_words(word);
    if (word !== staged)
      fail($sformatf("DATA3..DATA0 0x%032h after a DATA0 write right behind CMD, expected 0x%032h", word, staged));
    tap_read_check(2, 77, staged, 1'b0, "TAP_WRITE followed at once by a DATA0 write");

    ahb_acquire();
    xfer_set(0, 1'b1, ADDR_DATA0, 3'd2, 32'h0000_0ff3);
    xfer_set(1, 1'b1, ADDR_CMD, 3'd2, cmd_word(OP_TAP_READ, 4, 9));
    xfer_set(2, 1'b1, ADDR_CMD, 3'd2, cmd_word(OP_CFG_WRITE, 0, 0));
    ahb_run(3, 1'b0);
    ahb_release();
    if (xfer_error[0] || xfer_error[1] || !xfer_error[2])
      fail($sformatf("DATA0, TAP_READ and CFG_WRITE back to back answered %s, %s, %s, expected OKAY, OKAY, ERROR",
                     response_name(xfer_error[0]), response_name(xfer_error[1]),
                     response_name(xfer_error[2])));
    command_wait(command_limit_ns(1'b0), "TAP_READ partition 4 bin 9");
    read_data_words(word);
    if (word !== TAP_INITIAL)
      fail($sformatf("TAP_READ partition 4 bin 9 followed at once by a CMD write read 0x%032h", word));
    cfg_read_check(CONFIG_DEFAULT, "CONFIG after a CFG_WRITE right behind a TAP_READ");
    tap_write(2, 77, TAP_INITIAL, 1'b0);

    // fabric reset on a posted TAP_WRITE
    kept = 0;
    taken = 0;
    foreach (FALL_NS[i]) begin
      fabric_reset_on_tap_write(i % P, 40 + i, FALL_NS[i], i % 3, 1'b0, written);
      if (written)
        taken++;
      else
        kept++;
      tap_write(i % P, 40 + i, TAP_INITIAL, 1'b0);
    end
    $display("fdeq_tb: fabric reset on a posted TAP_WRITE, %0d kept the old word and %0d took the written one",
             kept, taken);

    // cmd_error
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_DATA0 + 12'(4 * i), pattern[32*i +: 32]);
    reg_write(ADDR_CMD, cmd_word(4'h7, 0, 0));
    check_cmd_error("opcode 0x7");
    reg_write(ADDR_CMD, cmd_word(4'h0, 0, 0));
    check_cmd_error("opcode 0x0");
    reg_write(ADDR_CMD, cmd_word(4'hf, 1, 1));
    check_cmd_error("opcode 0xf");
    reg_write(ADDR_CMD, cmd_word(OP_TAP_READ, P, 4));
    check_cmd_error("TAP_READ of partition P");
    reg_write(ADDR_CMD, cmd_word(OP_TAP_WRITE, 15, 4));
    check_cmd_error("TAP_WRITE of partition 15");
    read_data_words(word);
    if (word !== pattern)
      fail($sformatf("DATA3..DATA0 0x%032h after refused commands, expected 0x%032h", word, pattern));
    cfg_read_check(CONFIG_DEFAULT, "CONFIG after refused commands");
    reg_read(ADDR_STATUS, value);
    if (value[2])
      fail($sformatf("STATUS.cmd_error still set after an accepted command (STATUS 0x%08h)", value));
  endtask

  task automatic check_cmd_error(input string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("%s: STATUS 0x%08h, expected cmd_error 1, core_ready 1 and busy 0", what, status));
  endtask

  // PARTITION ON ITS OWN PORTS
  // The top passes no TAP_WRITE response on, so a second partition outside
  // dut, reset with it at power-up and fed no bins, is checked at its own
  // ports: a read returns the tap word, a write completes with a zero word,
  // and every bus is 0 while its valid is 0. The write follows a read of the
  // same bin, so that the bank's read data holds that word while the write
  // completes.
  localparam int ALONE_CYCLES = 40;  // tap command bound with no bins flowing
  localparam int ALONE_BIN = 5;

  logic alone_rst_n = 1'b0;
  logic alone_req_valid = 1'b0;
  logic alone_req_write = 1'b0;
  logic [7:0] alone_req_bin = '0;
  logic [127:0] alone_req_data = '0;
  wire alone_fold_valid;
  wire alone_fold_first;
  wire [39:0] alone_fold_data;
  wire alone_grad_valid;
  wire [127:0] alone_grad_data;
  wire alone_rsp_valid;
  wire [127:0] alone_rsp_data;
  wire [3:0] alone_scan_out;

  fdeq_part partition_alone (
    .clk(clk),
    .rst_n(alone_rst_n),
    .bin_in_valid(1'b0),
    .bin_in_first(1'b0),
    .bin_in_data(32'h0),
    .fold_out_valid(alone_fold_valid),
    .fold_out_first(alone_fold_first),
    .fold_out_data(alone_fold_data),
    .err_in_valid(1'b0),
    .err_in_first(1'b0),
    .err_in_data(16'h0),
    .rot_in_valid(1'b0),
    .rot_in_matrix(64'h0),
    .grad_out_valid(alone_grad_valid),
    .grad_out_data(alone_grad_data),
    .tap_req_valid(alone_req_valid),
    .tap_req_write(alone_req_write),
    .tap_req_bin(alone_req_bin),
    .tap_req_data(alone_req_data),
    .tap_rsp_valid(alone_rsp_valid),
    .tap_rsp_data(alone_rsp_data),
    .cfg_adapt_en(1'b0),
    .cfg_tap_shift(4'h0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(alone_scan_out)
  );

  task automatic alone_idle_check(input string when);
    if (alone_fold_valid !== 1'b0 || alone_fold_first !== 1'b0 || alone_fold_data !== '0)
      fail($sformatf("partition on its own ports, %s: fold_out valid %b first %b data 0x%010h with no bins",
                     when, alone_fold_valid, alone_fold_first, alone_fold_data));
    if (alone_grad_valid !== 1'b0 || alone_grad_data !== '0)
      fail($sformatf("partition on its own ports, %s: grad_out valid %b data 0x%032h with no errors", when,
                     alone_grad_valid, alone_grad_data));
    if (alone_rsp_valid !== 1'b1 && alone_rsp_data !== '0)
      fail($sformatf("partition on its own ports, %s: tap_rsp_data 0x%032h while tap_rsp_valid is 0", when,
                     alone_rsp_data));
  endtask

  // One request, then its response within the bound
  task automatic alone_access(input logic write, input logic [127:0] data, input logic [127:0] expected,
                              input string what);
    int waited;
    @(negedge clk);
    alone_req_valid = 1'b1;
    alone_req_write = write;
    alone_req_bin = 8'(ALONE_BIN);
    alone_req_data = data;
    @(negedge clk);
    alone_req_valid = 1'b0;
    alone_req_write = 1'b0;
    alone_req_data = '0;
    waited = 0;
    forever begin
      @(clk_sample);
      alone_idle_check(what);
      if (alone_rsp_valid === 1'b1)
        break;
      waited++;
      if (waited > ALONE_CYCLES)
        fail($sformatf("partition on its own ports: %s of bin %0d has no response after %0d cycles", what,
                       ALONE_BIN, ALONE_CYCLES));
    end
    if (alone_rsp_data !== expected)
      fail($sformatf("partition on its own ports: %s of bin %0d answered 0x%032h, expected 0x%032h", what,
                     ALONE_BIN, alone_rsp_data, expected));
    @(clk_sample);
    if (alone_rsp_valid !== 1'b0)
      fail($sformatf("partition on its own ports: %s of bin %0d answered twice", what, ALONE_BIN));
    alone_idle_check(what);
  endtask

  task automatic check_partition_alone();
    logic [127:0] word;
    word = 128'h1357_2468_9bdf_ace0_0f1e_2d3c_4b5a_6978;
    @(clk_sample);
    alone_idle_check("at rest");
    alone_access(1'b0, 128'h0, TAP_INITIAL, "TAP_READ");
    alone_access(1'b1, word, 128'h0, "TAP_WRITE");
    alone_access(1'b0, 128'h0, word, "TAP_READ after the write");
    $display("fdeq_tb: partition on its own ports answered a TAP_READ, a TAP_WRITE and a TAP_READ");
  endtask

  // CASE LOADING

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s missing", path));
    $fclose(handle);
  endtask

  // Arrays are filled with ones before loading, so a line missing from a file
  // shows as an illegal record.
  task automatic load_case(input string name);
    string folder;
    int previous;
    if (P == 6)
      folder = {"tests/cases/", name, "/"};
    else
      folder = $sformatf("tests/cases/p%0d/%s/", P, name);
    foreach (meta_mem[i]) meta_mem[i] = '1;
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (setup_mem[i]) setup_mem[i] = '1;
    foreach (final_mem[i]) final_mem[i] = '1;
    foreach (ops_mem[i]) ops_mem[i] = '1;

    require_file({folder, "meta.hex"});
    require_file({folder, "stim.hex"});
    require_file({folder, "expect.hex"});
    require_file({folder, "setup.hex"});
    require_file({folder, "final.hex"});
    require_file({folder, "ops.hex"});
    $readmemh({folder, "meta.hex"}, meta_mem);
    for (int i = 0; i < 5; i++) begin
      if ($isunknown(meta_mem[i]) || meta_mem[i] == '1)
        fail($sformatf("%smeta.hex: line %0d missing or unreadable", folder, i));
    end
    stim_count = int'(meta_mem[0]);
    expect_count = int'(meta_mem[1]);
    setup_count = int'(meta_mem[2]);
    final_count = int'(meta_mem[3]);
    ops_count = int'(meta_mem[4]);
    if (stim_count < 1 || stim_count >= STIM_MAX || expect_count >= EXPECT_MAX || setup_count >= RECORD_MAX ||
        final_count >= RECORD_MAX || ops_count >= RECORD_MAX)
      fail($sformatf("%smeta.hex: counts %0d %0d %0d %0d %0d out of the bench's range", folder, stim_count,
                     expect_count, setup_count, final_count, ops_count));

    $readmemh({folder, "stim.hex"}, stim_mem);
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "final.hex"}, final_mem);
    $readmemh({folder, "ops.hex"}, ops_mem);

    for (int i = 0; i < stim_count; i++) begin
      if ($isunknown(stim_mem[i]) || stim_mem[i][7:5] != 3'b000)
        fail($sformatf("%sstim.hex: line %0d missing or illegal", folder, i));
    end
    if (stim_mem[stim_count] != '1)
      fail($sformatf("%sstim.hex: more lines than meta.hex states (%0d)", folder, stim_count));
    previous = -1;
    for (int i = 0; i < expect_count; i++) begin
      if ($isunknown(expect_mem[i]) || expect_out_cycle(i) <= previous || expect_out_cycle(i) >= STIM_MAX)
        fail($sformatf("%sexpect.hex: line %0d missing or out of order", folder, i));
      if (int'(expect_mem[i][EXPECT_BITS-1:EXPECT_BITS-32]) >= stim_count || !stim_mem[int'(expect_mem[i][EXPECT_BITS-1:EXPECT_BITS-32])][0])
        fail($sformatf("%sexpect.hex: line %0d names source cycle %0d without a bin", folder, i,
                       int'(expect_mem[i][EXPECT_BITS-1:EXPECT_BITS-32])));
      previous = expect_out_cycle(i);
    end
    if (expect_mem[expect_count] != '1)
      fail($sformatf("%sexpect.hex: more lines than meta.hex states (%0d)", folder, expect_count));
    for (int i = 0; i <= setup_count; i++) begin
      if ($isunknown(setup_mem[i]) || (setup_mem[i][151:144] == 8'h0) != (i == setup_count))
        fail($sformatf("%ssetup.hex: line %0d missing or misplaced end marker", folder, i));
    end
    for (int i = 0; i <= final_count; i++) begin
      if ($isunknown(final_mem[i]) || (final_mem[i][151:144] == 8'h0) != (i == final_count))
        fail($sformatf("%sfinal.hex: line %0d missing or misplaced end marker", folder, i));
    end
    for (int i = 0; i <= ops_count; i++) begin
      if ($isunknown(ops_mem[i]) || (ops_mem[i][151:144] == 8'h0) != (i == ops_count))
        fail($sformatf("%sops.hex: line %0d missing or misplaced end marker", folder, i));
      if (i > 0 && i < ops_count && ops_mem[i][183:152] < ops_mem[i-1][183:152])
        fail($sformatf("%sops.hex: line %0d out of order", folder, i));
    end

    last_cycle = stim_count - 1;
    if (expect_count > 0 && expect_out_cycle(expect_count - 1) + 20 > last_cycle)
      last_cycle = expect_out_cycle(expect_count - 1) + 20;

    max_gap = 0;
    has_traffic = 0;
    previous = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][0]) begin
        has_traffic = 1;
        if (previous >= 0 && i - previous - 1 > max_gap)
          max_gap = i - previous - 1;
        previous = i;
      end
    end
  endtask

  int core_reset_count;

  function automatic int count_core_resets();
    int count;
    count = 0;
    for (int i = 1; i < stim_count; i++) begin
      if (stim_mem[i-1][4] && !stim_mem[i][4])
        count++;
    end
    return count;
  endfunction

  // SETUP AND FINAL CHECKS

  task automatic run_setup();
    logic [151:0] record;
    for (int i = 0; i < setup_count; i++) begin
      record = setup_mem[i];
      case (int'(record[151:144]))
        1: tap_write(int'(record[143:136]), int'(record[135:128]), record[127:0], 1'b0);
        2: cfg_write(record[31:0], 1'b0);
        default: fail($sformatf("setup.hex line %0d: unknown kind %0d", i, record[151:144]));
      endcase
    end
  endtask

  task automatic run_final();
    logic [151:0] record;
    string where;
    for (int i = 0; i < final_count; i++) begin
      record = final_mem[i];
      where = $sformatf("final.hex line %0d", i);
      case (int'(record[151:144]))
        1: tap_read_check(int'(record[143:136]), int'(record[135:128]), record[127:0], 1'b0, where);
        3: cfg_read_check(record[31:0], where);
        5: rot_read_check(record[127:0], 1'b0, where);
        default: fail($sformatf("%s: unknown kind %0d", where, record[151:144]));
      endcase
    end
  endtask

  // MAIN

  // Processes of the run, each started by the main sequence below
  bit clocks_start = 1'b0;
  bit traffic_start = 1'b0;
  bit ops_done = 1'b0;
  bit watch_done = 1'b0;
  real watchdog_ns = 0.0;

  initial begin
    wait (clocks_start);
    run_clk();
  end

  initial begin
    wait (clocks_start);
    run_hclk();
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin
    wait (traffic_start);
    run_stream();
  end

  initial begin
    wait (traffic_start);
    run_ops();
    ops_done = 1'b1;
  end

  initial begin
    wait (traffic_start);
    watch_core_resets(core_reset_count);
    watch_done = 1'b1;
  end

  initial begin : main
    logic [31:0] value;

    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_ns))
      hclk_ns = 2.5;
    clocks_start = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (test_name != "workload" && test_name != "gaps" && test_name != "tap_idle" &&
        test_name != "tap_traffic" && test_name != "core_reset" && test_name != "fabric_reset" &&
        test_name != "rotation" && test_name != "flags" && test_name != "pair_gaps" &&
        test_name != "tap_steps" && test_name != "reset_command" &&
        test_name != "error_timing")
      fail($sformatf("unknown test %s", test_name));
    load_case(test_name);
    core_reset_count = count_core_resets();
    if (!stim_mem[0][4])
      fail("stim.hex: rst_n must be 1 in line 0");

    watchdog_ns = 20000.0 + 4.0 * (last_cycle + 1) * clk_ns +
                  4000.0 * (setup_count + final_count + ops_count + 4) * hclk_ns / 2.5;
    $display("fdeq_tb: test %s, %0d stim lines, %0d expected lines, clk %0.3f ns, hclk %0.3f ns", test_name,
             stim_count, expect_count, clk_ns, hclk_ns);

    // resets, fabric side first so that the core's release can be probed
    repeat (8)
      @(negedge hclk);
    bus_monitor_enable = 1'b1;
    ahb_owned = 1'b1;
    fabric_reset_pulse(2, 0, 1'b0, "power-up");
    monitor_enable = 1'b1;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    alone_rst_n = 1'b1;
    core_reset_release_check();
    ahb_release();

    reg_read(ADDR_ID, value);
    if (value[7:0] !== 8'(P))
      fail($sformatf("ID reads P = %0d, expected %0d", value[7:0], P));
    reg_read(ADDR_STATUS, value);
    if (value[2:0] !== 3'b010)
      fail($sformatf("STATUS 0x%08h after reset, expected ready, not busy, no cmd_error", value));
    cfg_read_check(CONFIG_DEFAULT, "CONFIG after reset");

    if (test_name == "tap_idle") begin
      check_host_interface();
      check_partition_alone();
    end
    run_setup();

    traffic_start = 1'b1;
    wait (stream_done && ops_done && watch_done);

    run_final();

    if (lines_checked != expect_count)
      fail($sformatf("checked %0d folded lines of %0d", lines_checked, expect_count));
    if (test_name == "workload") begin
      if (block_interval_max < 0 || bin_latency_max < 0)
        fail("workload case lacks the lines that the figures are measured on");
      $display("FIGURE block_interval_cycles %0d", block_interval_max);
      $display("FIGURE bin_latency_cycles %0d", bin_latency_max);
    end

    // The latency is pinned by a block that kept the older matrix one cycle
    // earlier than the earliest that took up the new one.
    if (test_name == "rotation") begin
      if (switch_gap_min < 0 || keep_gap_max != switch_gap_min - 1)
        fail($sformatf("rotation case lacks the pair of blocks that pins the rotation latency (earliest switch with pair 0 at t_e + %0d, latest kept with pair 0 at t_e + %0d)",
                       switch_gap_min, keep_gap_max));
      $display("FIGURE rotation_latency_cycles %0d", switch_gap_min + 4);
      if (updates_in_every_partition == 0)
        fail("rotation case has no matrix update compared in every partition");
      $display("fdeq_tb: %0d matrix updates taken up by all %0d partitions in one block", updates_in_every_partition,
               P);
    end

    if (test_name == "core_reset" && falls_placed < FALL_POINTS)
      fail($sformatf("core_reset case placed %0d rst_n falls, fewer than the %0d points of a cycle", falls_placed,
                     FALL_POINTS));
    if (test_name == "core_reset" && receiver_resets_inside == 0)
      fail("core_reset case has no core reset inside a block at the output");

    if (test_name == "reset_command" && (crossing_before == 0 || crossing_again == 0))
      fail($sformatf("reset_command case left every command to one outcome (%0d completed before the reset, %0d ran again)",
                     crossing_before, crossing_again));

    // The workload has no gaps, so the first pair after a gap is measured here.
    if (test_name == "gaps")
      $display("FIGURE bin_latency_cycles %0d", bin_latency_max);
    repeat (4)
      @(negedge clk);
    if (!failed) begin
      $display("fdeq_tb: %0d folded lines checked, %0d ops, %0d final checks", lines_checked, ops_count,
               final_count);
      $display("BENCH PASS");
    end
    $finish;
  end
