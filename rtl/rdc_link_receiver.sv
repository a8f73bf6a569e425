// Link receiver

module rdc_link_receiver
  import rdc_pkg::*;
#(
  parameter int WIDTH = 32,
  localparam int DEPTH = LINK_FIFO_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             reset,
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
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  full;
  logic                  store;
  logic                  take;

  // Bypass the FIFO when it is empty
  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign head_valid = link_up && (!empty || valid_in);
  assign head_data = empty ? data_in : entries[read_index];
  assign store = link_up && valid_in && !(empty && pop);
  assign take = pop && !empty;

  // Entry storage
  // Write every arrival into the entry at the write index, so the late pop stays out of the
  // write enable. A flit that moves on at once leaves the write index where it was.
  always_ff @(posedge clk) begin
    if (valid_in && !full) begin
      entries[write_index] <= data_in;
    end
  end

  // Pointers and occupancy
  // The depth is a power of two, so the indexes wrap by themselves.
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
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

  // Credit for every entry freed
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_out <= 1'b0;
    end else begin
      credit_out <= pop;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid);
      assert (!(store && full));
    end
  end

endmodule
