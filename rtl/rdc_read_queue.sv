// Read-return queue

module rdc_read_queue
  import rdc_pkg::*;
#(
  localparam int DEPTH = READ_QUEUE_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH),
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

  logic [VEC_BITS-1:0]   entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic                  empty;
  logic                  store;
  logic                  take;

  // Bypass the storage when it is empty
  assign empty = (count == '0);
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : entries[read_index];
  assign store = push && !(empty && pop);
  assign take = pop && !empty;

  // Entry storage
  // Clock the entry at the write index on every push, bypassed or not, to keep the late pop out of
  // the clock-gate enable. A bypassed push does not move the write index, so the entry is free.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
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
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 1'b1;
      end
      if (take) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(take);
    end
  end

  // Check flow control
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store && !take && (count == COUNT_BITS'(DEPTH))));
      assert (!pop || head_valid);
    end
  end

endmodule
