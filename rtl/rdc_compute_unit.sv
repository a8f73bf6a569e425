// Compute unit

module rdc_compute_unit
  import rdc_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(RESULT_QUEUE_DEPTH + 1)
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                run,
  input  logic [31:0]         compute_config,
  input  logic [31:0]         accumulate_config,
  input  logic [31:0]         local_config,
  input  logic                scalar_valid,
  input  logic [31:0]         scalar_data,
  output logic                scalar_credit,
  input  logic                vector_valid,
  input  logic [VEC_BITS-1:0] vector_data,
  output logic                vector_credit,
  input  logic                read_valid,
  input  logic [VEC_BITS-1:0] read_data,
  output logic                read_pop,
  output logic                result_vector_valid,
  output logic [VEC_BITS-1:0] result_vector_data,
  input  logic                result_vector_pop,
  output logic                result_scalar_valid,
  output logic [31:0]         result_scalar_data,
  input  logic                result_scalar_pop
);

  logic [3:0]            opcode;
  logic                  a_from_vector;
  logic                  b_from_vector;
  logic                  reduce;
  logic [1:0]            shift;
  logic                  enable;
  logic [15:0]           accumulate_count;
  logic [15:0]           last_index;
  logic                  result_scalar;

  logic                  scalar_empty;
  logic [31:0]           scalar_head;
  logic                  scalar_pop;
  logic                  vector_empty;
  logic [VEC_BITS-1:0]   vector_head;
  logic                  vector_pop;

  logic                  accumulate;
  logic [15:0]           product_count;
  logic                  last_product;
  logic                  makes_result;
  logic                  a_ready;
  logic                  b_ready;
  logic [COUNT_BITS-1:0] reserved;
  logic                  room;
  logic                  fire;

  logic [6:1]            result_valid;
  logic [3:1]            accumulate_valid;
  logic                  float_result;
  logic [5:1]            accumulate_result;
  logic [4:1]            product_index;
  logic [4:1]            first_product;
  logic [6:1]            reduce_result;
  logic [6:1][1:0]       result_shift;
  logic [VEC_BITS-1:0]   word6;

  logic                  queue_push;
  logic                  queue_single;
  logic [VEC_BITS-1:0]   queue_data;
  logic                  removed;
  logic [COUNT_BITS-1:0] queued;

  // Configuration fields
  assign opcode = compute_config[3:0];
  assign a_from_vector = compute_config[4];
  assign b_from_vector = compute_config[5];
  assign reduce = compute_config[6];
  assign shift = compute_config[8:7];
  assign enable = compute_config[9];
  assign accumulate_count = accumulate_config[15:0];
  assign result_scalar = local_config[1];

  // Operand FIFOs
  rdc_fifo #(
    .WIDTH(32),
    .DEPTH(OPERAND_FIFO_DEPTH)
  ) u_scalar_fifo (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(scalar_valid),
    .push_data(scalar_data),
    .pop(scalar_pop),
    .empty(scalar_empty),
    .full(),
    .head(scalar_head),
    .count()
  );

  rdc_fifo #(
    .WIDTH(VEC_BITS),
    .DEPTH(OPERAND_FIFO_DEPTH)
  ) u_vector_fifo (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(vector_valid),
    .push_data(vector_data),
    .pop(vector_pop),
    .empty(vector_empty),
    .full(),
    .head(vector_head),
    .count()
  );

  // Fire rule
  // Only a firing that makes a result needs room, so an accumulation never waits for the queue.
  assign accumulate = (opcode == OP_FMAC);
  assign last_index = (accumulate_count == 16'h0) ? 16'h0 : accumulate_count - 16'h1;
  assign last_product = (product_count >= last_index);
  assign makes_result = !accumulate || last_product;
  assign a_ready = a_from_vector ? !vector_empty : read_valid;
  assign b_ready = b_from_vector ? !vector_empty : !scalar_empty;
  assign room = (reserved != COUNT_BITS'(RESULT_QUEUE_DEPTH));
  assign fire = run && enable && a_ready && b_ready && (room || !makes_result);

  // Operand pops
  assign read_pop = fire && !a_from_vector;
  assign vector_pop = fire && (a_from_vector || b_from_vector);
  assign scalar_pop = fire && !b_from_vector;

  // Credits, one registered pulse per entry freed
  always_ff @(posedge clk) begin
    if (reset) begin
      scalar_credit <= 1'b0;
      vector_credit <= 1'b0;
    end else begin
      scalar_credit <= scalar_pop;
      vector_credit <= vector_pop;
    end
  end

  // Product count within the accumulation
  // Hold the count at zero while the unit is disabled, so that enabling it starts a new accumulation.
  // A low config_run only pauses it.
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      product_count <= 16'h0;
    end else if (fire && accumulate) begin
      product_count <= last_product ? 16'h0 : product_count + 16'h1;
    end
  end

  // Room for queued and in-flight results
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(fire && makes_result) - COUNT_BITS'(removed);
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
      accumulate_valid <= '0;
    end else begin
      result_valid <= {result_valid[5:1], fire && makes_result};
      accumulate_valid <= {accumulate_valid[2:1], fire && accumulate};
    end
  end

  // Stage flags
  always_ff @(posedge clk) begin
    float_result <= (opcode == OP_FMUL) || accumulate;
    accumulate_result <= {accumulate_result[4:1], accumulate};
    product_index <= {product_index[3:1], product_count[0]};
    first_product <= {first_product[3:1], product_count[15:1] == 15'h0};
    reduce_result <= {reduce_result[5:1], accumulate && reduce};
    result_shift <= {result_shift[5:1], shift};
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    assign operand_a = a_from_vector ? vector_head[32*lane +: 32] : read_data[32*lane +: 32];
    assign operand_b = b_from_vector ? vector_head[32*lane +: 32] : scalar_head;

    rdc_compute_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .opcode(opcode),
      .operand_a(operand_a),
      .operand_b(operand_b),
      .float_result1(float_result),
      .first_product1(first_product[1]),
      .product_index1(product_index[1]),
      .accumulate_valid3(accumulate_valid[3]),
      .product_index3(product_index[3]),
      .single_product4(first_product[4] && !product_index[4]),
      .accumulate_result5(accumulate_result[5]),
      .word6(word6[32*lane +: 32])
    );
  end

  // Reduction and shift
  rdc_lane_reduce u_reduce (
    .clk(clk),
    .reset(reset),
    .valid_in(result_valid[6]),
    .reduce_in(reduce_result[6]),
    .shift_in(result_shift[6]),
    .words_in(word6),
    .valid_out(queue_push),
    .single_out(queue_single),
    .words_out(queue_data)
  );

  // Result queue
  rdc_result_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .result_scalar(result_scalar),
    .push(queue_push),
    .push_single(queue_single),
    .push_data(queue_data),
    .vector_valid(result_vector_valid),
    .vector_data(result_vector_data),
    .vector_pop(result_vector_pop),
    .scalar_valid(result_scalar_valid),
    .scalar_data(result_scalar_data),
    .scalar_pop(result_scalar_pop),
    .removed(removed),
    .count(queued)
  );

  // Check the room count
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (reserved <= COUNT_BITS'(RESULT_QUEUE_DEPTH));
      assert (queued <= reserved);
    end
  end
`endif

endmodule
