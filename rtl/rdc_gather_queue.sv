// Gather requests and their answer queue

module rdc_gather_queue
  import rdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic [AXI_ADDR_BITS-1:0] base,
  input  logic [15:0]              count,
  output logic                     busy,

  input  logic                     index_valid,
  input  logic [31:0]              index_data,
  output logic                     index_pop,

  output logic                     request_valid,
  output logic [AXI_ADDR_BITS-6:0] request_line,
  output logic [2:0]               request_offset,
  input  logic                     request_taken,

  input  logic                     push,
  input  logic [3:0]               push_entry,
  input  logic [2:0]               push_offset,

  input  logic                     can_send,
  output logic                     head_valid,
  output logic [3:0]               head_entry,
  output logic [2:0]               head_offset,
  output logic                     answer_ready,
  input  logic                     answered
);

  localparam int QUEUE_DEPTH = 16;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  logic [15:0] requests_left;
  logic [4:0] reserved;
  logic [AXI_ADDR_BITS-1:0] word_address;
  logic request_clk;

  logic [QUEUE_DEPTH*7-1:0] queue;
  logic [INDEX_BITS:0] write_index;
  logic [INDEX_BITS:0] read_index;
  logic [6:0] queue_head;

  // Take an index only with queue room for its answer
  assign index_pop = busy && index_valid && (requests_left != 16'd0)
                  && (!request_valid || request_taken)
                  && (reserved != 5'(QUEUE_DEPTH));
  assign word_address = base + {6'd0, index_data, 2'b00};

  rdc_clock_gate u_request_gate (
    .clk(clk),
    .enable(index_pop),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line <= word_address[AXI_ADDR_BITS-1:5];
    request_offset <= word_address[4:2];
  end

  // Count requests out and answers back
  // The gather ends with the answer that empties the reservations once every index is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      requests_left <= 16'd0;
      reserved <= 5'd0;
      busy <= 1'b0;
    end else if (start && !busy) begin
      request_valid <= 1'b0;
      requests_left <= count | 16'(count == 16'd0);
      reserved <= 5'd0;
      busy <= 1'b1;
    end else begin
      if (index_pop) begin
        request_valid <= 1'b1;
        requests_left <= requests_left - 16'd1;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
      reserved <= reserved + 5'(index_pop) - 5'(answered);
      if (answered && reserved == 5'd1 && requests_left == 16'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // Answer in request order
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [6:0] entry;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_index[INDEX_BITS-1:0] == INDEX_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_entry, push_offset};
    end

    assign queue[e*7 +: 7] = entry;
  end

  // Pointers carry one extra bit to tell a full queue from an empty one
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (answered) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  assign head_valid = write_index != read_index;
  assign queue_head = queue[read_index[INDEX_BITS-1:0]*7 +: 7];
  assign head_entry = queue_head[6:3];
  assign head_offset = queue_head[2:0];
  assign answer_ready = busy && can_send;

endmodule
