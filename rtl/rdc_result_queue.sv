// Compute result queue

module rdc_result_queue
  import rdc_pkg::*;
#(
  localparam int DEPTH = RESULT_QUEUE_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  result_scalar,
  input  logic                  push,
  input  logic                  push_single,
  input  logic [VEC_BITS-1:0]   push_data,
  output logic                  vector_valid,
  output logic [VEC_BITS-1:0]   vector_data,
  input  logic                  vector_pop,
  output logic                  scalar_valid,
  output logic [31:0]           scalar_data,
  input  logic                  scalar_pop,
  output logic                  removed,
  output logic [COUNT_BITS-1:0] count
);

  logic [VEC_BITS-1:0]   entries [DEPTH];
  logic                  singles [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [LANE_BITS-1:0]  lane;
  logic                  occupied;
  logic                  head_single;
  logic                  last_flit;

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic [VEC_BITS-1:0] entry_data;
    logic                entry_single;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index == INDEX_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_single <= push_single;
    end

    assign entries[entry] = entry_data;
    assign singles[entry] = entry_single;
  end

  // Head of the queue on the selected network
  assign occupied = (count != '0);
  assign head_single = singles[read_index];
  assign vector_valid = occupied && !result_scalar;
  assign vector_data = entries[read_index];
  assign scalar_valid = occupied && result_scalar;
  assign scalar_data = entries[read_index][32*lane +: 32];

  // A vector flit takes the whole entry, a scalar flit one lane of it
  assign last_flit = head_single || (lane == LANE_BITS'(LANES - 1));
  assign removed = (vector_valid && vector_pop) || (scalar_valid && scalar_pop && last_flit);

  // Pointers, lane and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      lane <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (removed) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        lane <= '0;
      end else if (scalar_valid && scalar_pop) begin
        lane <= lane + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(removed);
    end
  end

  // Check flow control
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!push || removed || (count != COUNT_BITS'(DEPTH)));
      assert (!vector_pop || vector_valid);
      assert (!scalar_pop || scalar_valid);
    end
  end
`endif

endmodule
