// Write queue in front of a single-port macro, with forwarding to reads.
module fdeq_write_buffer #(
  parameter int DEPTH        = 1,
  parameter int ADDRESS_BITS = 7,
  parameter int DATA_BITS    = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_data,
  output logic                    macro_enable,
  output logic                    macro_write,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [DATA_BITS-1:0]    macro_write_data,
  output logic                    forward_valid,    // cycle after the read
  output logic [DATA_BITS-1:0]    forward_data,
  output logic                    empty
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0]   head;
  logic [INDEX_BITS-1:0]   tail;
  logic [COUNT_BITS-1:0]   count;
  logic [ADDRESS_BITS-1:0] slot_address [DEPTH];
  logic [DATA_BITS-1:0]    slot_data [DEPTH];
  logic                    retire;
  logic                    direct;
  logic                    enqueue;
  logic                    hit;
  logic [INDEX_BITS-1:0]   hit_index;
  logic [INDEX_BITS-1:0]   forward_index;

  function automatic logic [INDEX_BITS-1:0] slot_after(input logic [INDEX_BITS-1:0] start, input int steps);
    return INDEX_BITS'((int'(start) + steps) % DEPTH);
  endfunction

  // PORT SCHEDULE
  // A read always wins. The oldest entry retires in the next cycle without a read,
  // and a write goes straight to the macro only when nothing is queued.
  assign empty = (count == '0);
  assign retire = !read_enable && !empty;
  assign direct = !read_enable && empty && write_enable;
  assign enqueue = write_enable && !direct;
  assign tail = slot_after(head, int'(count));

  assign macro_enable = read_enable || retire || direct;
  assign macro_write = retire || direct;
  assign macro_address = read_enable ? read_address : (retire ? slot_address[head] : write_address);
  assign macro_write_data = retire ? slot_data[head] : write_data;

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      if (retire) begin
        head <= slot_after(head, 1);
      end
      count <= count - COUNT_BITS'(retire) + COUNT_BITS'(enqueue);
    end
  end

  // QUEUE SLOTS
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
    logic                    slot_clk;
    logic [ADDRESS_BITS-1:0] address;
    logic [DATA_BITS-1:0]    data;

    fdeq_clock_gate slot_gate (
      .clk        (clk),
      .enable     (enqueue && (tail == INDEX_BITS'(slot))),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= write_address;
      data <= write_data;
    end

    assign slot_address[slot] = address;
    assign slot_data[slot] = data;
  end

  // FORWARDING
  // The youngest queued write to the read address wins. Its slot cannot be reused
  // before the cycle after the read, because a read cycle never retires.
  always_comb begin
    hit = 1'b0;
    hit_index = head;
    for (int age = 0; age < DEPTH; age++) begin
      if ((age < int'(count)) && (slot_address[slot_after(head, age)] == read_address)) begin
        hit = 1'b1;
        hit_index = slot_after(head, age);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= read_enable && hit;
    end
  end

  always_ff @(posedge clk) begin
    forward_index <= hit_index;
  end

  assign forward_data = slot_data[forward_index];

  // CHECKS
  // The checks start once the reset has been seen, because before it the
  // registers hold their power-up state. They are left out of synthesis.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      assert (!(enqueue && !retire && (count == COUNT_BITS'(DEPTH))));
    end
  end
`endif

endmodule
