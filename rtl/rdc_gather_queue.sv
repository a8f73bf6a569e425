// Gather requests and their response queue

module rdc_gather_queue
  import rdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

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

  logic [15:0] requests_left;
  logic [15:0] answers_left;
  logic [4:0] reserved;
  logic [AXI_ADDR_BITS-1:0] base_copy;
  logic [AXI_ADDR_BITS-1:0] word_address;
  logic queue_empty;
  logic [6:0] queue_head;
  logic starting;

  assign starting = start && !busy;

  // Take an index only with queue room for its answer
  assign index_pop = busy && index_valid && (requests_left != 16'd0)
                  && (!request_valid || request_taken)
                  && (reserved != 5'(QUEUE_DEPTH));
  assign word_address = base_copy + {6'd0, index_data, 2'b00};

  always_ff @(posedge clk) begin
    if (starting) begin
      base_copy <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (index_pop) begin
      request_line <= word_address[AXI_ADDR_BITS-1:5];
      request_offset <= word_address[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      requests_left <= 16'd0;
      answers_left <= 16'd0;
      reserved <= 5'd0;
      busy <= 1'b0;
    end else if (starting) begin
      request_valid <= 1'b0;
      requests_left <= (count == 16'd0) ? 16'd1 : count;
      answers_left <= (count == 16'd0) ? 16'd1 : count;
      reserved <= 5'd0;
      busy <= 1'b1;
    end else begin
      if (index_pop) begin
        request_valid <= 1'b1;
        requests_left <= requests_left - 16'd1;
      end else if (request_taken) begin
        request_valid <= 1'b0;
      end
      if (answered) begin
        answers_left <= answers_left - 16'd1;
      end
      reserved <= reserved + 5'(index_pop) - 5'(answered);
      if (answered && answers_left == 16'd1) begin
        busy <= 1'b0;
      end
    end
  end

  // Answer in request order
  rdc_fifo #(
    .WIDTH(7),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(push),
    .push_data({push_entry, push_offset}),
    .pop(answered),
    .empty(queue_empty),
    .full(),
    .head(queue_head),
    .count()
  );

  assign head_valid = !queue_empty;
  assign head_entry = queue_head[6:3];
  assign head_offset = queue_head[2:0];
  assign answer_ready = busy && can_send;

endmodule
