// Read-return queue

module rdc_read_queue
  import rdc_pkg::*;
#(
  localparam int DEPTH = READ_QUEUE_DEPTH,
  localparam int STORAGE_DEPTH = DEPTH - 1,
  localparam int INDEX_BITS = $clog2(STORAGE_DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [VEC_BITS-1:0]   push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [VEC_BITS-1:0]   head_data,
  output logic [COUNT_BITS-1:0] count
);

  // The oldest entry sits in its own register, so the queue output is a register or, when the queue
  // is empty, the bypass from push_data. The other entries wait in a ring behind it.
  logic                  held;
  logic [VEC_BITS-1:0]   held_data;
  logic [VEC_BITS-1:0]   entries [STORAGE_DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] next_read_index;
  logic [INDEX_BITS-1:0] next_write_index;
  logic [COUNT_BITS-1:0] stored;
  logic                  stored_empty;
  logic                  load;
  logic                  store;
  logic                  take;

  // Bypass the queue when it is empty
  assign head_valid = held || push;
  assign head_data = held ? held_data : push_data;
  assign count = stored + COUNT_BITS'(held);

  // Refill the head register after a pop, or take the push into an empty head
  assign stored_empty = (stored == '0);
  assign load = pop || !held;
  assign take = held && pop && !stored_empty;
  assign store = push && held && !(pop && stored_empty);

  always_ff @(posedge clk) begin
    if (load) begin
      held_data <= stored_empty ? push_data : entries[read_index];
    end
  end

  // Entry storage
  // Clock the entry at the write index on every push, stored or not, to keep the late pop out of
  // the clock-gate enable. A push that is not stored leaves the write index, so the entry stays free.
  for (genvar entry = 0; entry < STORAGE_DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic [VEC_BITS-1:0] entry_data;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index == INDEX_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // Pointers and occupancy
  assign next_read_index = (read_index == INDEX_BITS'(STORAGE_DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign next_write_index = (write_index == INDEX_BITS'(STORAGE_DEPTH - 1)) ? '0 : write_index + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
    end else begin
      held <= (held && !(pop && stored_empty && !push)) || (!held && push && !pop);
      if (store) begin
        write_index <= next_write_index;
      end
      if (take) begin
        read_index <= next_read_index;
      end
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(take);
    end
  end

  // Check flow control
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(store && !take && (stored == COUNT_BITS'(STORAGE_DEPTH))));
      assert (!pop || head_valid);
      assert (held || stored_empty);
    end
  end
`endif

endmodule
