// Gather requests and their answer queue

module rdc_gather_queue
  import rdc_pkg::*;
#(
  parameter int ANSWER_DEPTH = 5
) (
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

  input  logic                     answer_valid,
  input  logic [31:0]              answer_data,
  output logic                     answer_sent,

  input  logic                     can_send,
  output logic                     send,
  output logic [31:0]              send_data
);

  localparam int QUEUE_DEPTH = 16;
  localparam int SLOT_BITS = $clog2(ANSWER_DEPTH);
  localparam int COUNT_BITS = $clog2(ANSWER_DEPTH + 1);

  logic [15:0] requests_left;
  logic [4:0] reserved;
  logic index_held;
  logic [31:0] index_word;
  logic index_moves;
  logic index_clk;
  logic [AXI_ADDR_BITS-1:0] gather_base;
  logic [AXI_ADDR_BITS-1:0] word_address;
  logic request_clk;

  logic [ANSWER_DEPTH*32-1:0] answers;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [COUNT_BITS-1:0] held;

  // Take an index only while fewer than 16 gathers are between index and link
  // The index is registered before the address add, so the tile's flit reaches only a register.
  assign index_moves = index_held && (!request_valid || request_taken);
  assign index_pop = busy && index_valid && (requests_left != 16'd0)
                  && (!index_held || index_moves)
                  && (reserved != 5'(QUEUE_DEPTH));

  rdc_clock_gate u_index_gate (
    .clk(clk),
    .enable(index_pop),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_word <= index_data;
  end

  // Copy the base at the start, so the address add starts from local registers
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      gather_base <= base;
    end
  end

  // Form the word address and hold its line for the coalescer
  assign word_address = gather_base + {6'd0, index_word, 2'b00};

  rdc_clock_gate u_request_gate (
    .clk(clk),
    .enable(index_moves),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line <= word_address[AXI_ADDR_BITS-1:5];
    request_offset <= word_address[4:2];
  end

  // Count requests out and answers sent
  // The gather ends with the send that empties the reservations once every index is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      index_held <= 1'b0;
      request_valid <= 1'b0;
      requests_left <= 16'd0;
      reserved <= 5'd0;
      busy <= 1'b0;
    end else if (start && !busy) begin
      index_held <= 1'b0;
      request_valid <= 1'b0;
      requests_left <= count | 16'(count == 16'd0);
      reserved <= 5'd0;
      busy <= 1'b1;
    end else begin
      if (index_pop) begin
        index_held <= 1'b1;
        requests_left <= requests_left - 16'd1;
      end else if (index_moves) begin
        index_held <= 1'b0;
      end
      if (index_moves) begin
        request_valid <= 1'b1;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
      reserved <= reserved + 5'(index_pop) - 5'(send);
      if (send && reserved == 5'd1 && requests_left == 16'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold answers until the link takes them
  // The coalescer counts the free slots itself, from answer_sent, and never overfills them.
  for (genvar s = 0; s < ANSWER_DEPTH; s++) begin : g_answer
    logic answer_clk;
    logic [31:0] answer_word;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(answer_valid && (write_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_word <= answer_data;
    end

    assign answers[s*32 +: 32] = answer_word;
  end

  assign send = (held != '0) && can_send;
  assign send_data = answers[read_slot*32 +: 32];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot <= '0;
      held <= '0;
      answer_sent <= 1'b0;
    end else begin
      if (answer_valid) begin
        write_slot <= (write_slot == SLOT_BITS'(ANSWER_DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (send) begin
        read_slot <= (read_slot == SLOT_BITS'(ANSWER_DEPTH - 1)) ? '0 : read_slot + 1'b1;
      end
      held <= held + COUNT_BITS'(answer_valid) - COUNT_BITS'(send);
      answer_sent <= send;
    end
  end

  // Check that no answer arrives without a free slot
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!answer_valid || held != COUNT_BITS'(ANSWER_DEPTH));
    end
  end
`endif

endmodule
