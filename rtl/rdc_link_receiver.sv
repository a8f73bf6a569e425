// Link receiver

module rdc_link_receiver
  import rdc_pkg::*;
#(
  parameter int WIDTH = 32,
  localparam int DEPTH = LINK_FIFO_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             credit_out,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      occupancy;
  logic                  empty;
  logic                  full;

  // Bypass the FIFO when it is empty
  // The occupancy is a thermometer code, so empty and full come straight from flip-flops.
  assign empty = !occupancy[0];
  assign full = occupancy[DEPTH-1];
  assign head_valid = link_up && (!empty || valid_in);
  assign head_data = empty ? data_in : entries[read_index];

  // Entry storage
  // Write data_in into the free entry at the write index in every cycle, flit or not. The index
  // advances only for a stored arrival, so the valid and the pop both stay out of the 64-bit
  // write enables.
  always_ff @(posedge clk) begin
    if (!full) begin
      entries[write_index] <= data_in;
    end
  end

  // Pointers and occupancy
  // Both outcomes of the move decision are formed from registers and valid_in, so the late pop
  // only selects between them. The depth is a power of two, so the indexes wrap by themselves.
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      read_index <= '0;
      write_index <= '0;
      occupancy <= '0;
    end else if (pop) begin
      read_index <= read_index + INDEX_BITS'(!empty);
      write_index <= write_index + INDEX_BITS'(valid_in && !empty);
      if (!empty && !valid_in) begin
        occupancy <= occupancy >> 1;
      end
    end else if (valid_in) begin
      write_index <= write_index + 1'b1;
      occupancy <= {occupancy[DEPTH-2:0], 1'b1};
    end
  end

  // Credit for every entry freed
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_out <= 1'b0;
    end else begin
      credit_out <= pop;
    end
  end

  // Protocol checks
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!pop || head_valid);
      assert (!(link_up && valid_in && full));
    end
  end
`endif

endmodule
