// Compute lane

module rdc_compute_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  opcode,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        float_result1,
  input  logic        first_product1,
  input  logic        product_index1,
  input  logic        accumulate_valid3,
  input  logic        product_index3,
  input  logic        single_product4,
  input  logic        accumulate_result5,
  output logic [31:0] word6
);

  logic [31:0] alu_result;
  logic [31:0] product;
  logic [31:0] word2;
  logic [31:0] word3;
  logic [31:0] word4;
  logic [31:0] word5;
  logic [31:0] partial_sum0;
  logic [31:0] partial_sum1;
  logic        select_partial0;
  logic        select_partial1;
  logic [31:0] accumulate_addend;
  logic [31:0] accumulate_sum;
  logic [31:0] pair_addend;
  logic [31:0] pair_sum;
  logic        partial_clk0;
  logic        partial_clk1;

  // Stages 1 and 2: integer ALU beside the multiplier
  rdc_integer_alu u_alu (
    .clk(clk),
    .opcode(opcode),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .result(alu_result)
  );

  rdc_bf16_multiply u_multiply (
    .clk(clk),
    .multiplicand(operand_a[15:0]),
    .multiplier(operand_b[15:0]),
    .product(product)
  );

  // Product or ALU word
  always_ff @(posedge clk) begin
    word2 <= float_result1 ? product : alu_result;
  end

  // Partial-sum select, decoded a stage early
  // The first product of each partial sum is added to +0.
  always_ff @(posedge clk) begin
    select_partial0 <= !first_product1 && !product_index1;
    select_partial1 <= !first_product1 && product_index1;
  end

  // Stages 3 and 4: accumulate into the partial sum of this product
  assign accumulate_addend = ({32{select_partial0}} & partial_sum0) | ({32{select_partial1}} & partial_sum1);

  rdc_fp32_add u_accumulate (
    .clk(clk),
    .augend(word2),
    .addend(accumulate_addend),
    .sum(accumulate_sum)
  );

  // Gate the partial-sum clocks to keep a hold multiplexer out of the accumulate loop
  rdc_clock_gate u_partial_gate0 (
    .clk(clk),
    .enable(accumulate_valid3 && !product_index3),
    .test_enable(scan_en),
    .gated_clk(partial_clk0)
  );

  rdc_clock_gate u_partial_gate1 (
    .clk(clk),
    .enable(accumulate_valid3 && product_index3),
    .test_enable(scan_en),
    .gated_clk(partial_clk1)
  );

  always_ff @(posedge partial_clk0) begin
    partial_sum0 <= accumulate_sum;
  end

  always_ff @(posedge partial_clk1) begin
    partial_sum1 <= accumulate_sum;
  end

  // Carry ALU and multiply results past the accumulator
  always_ff @(posedge clk) begin
    word3 <= word2;
    word4 <= word3;
    word5 <= word4;
  end

  // Stages 5 and 6: add the two partial sums
  // Both partial sums hold the finished accumulation only in the cycle after its last write.
  assign pair_addend = single_product4 ? 32'h0 : partial_sum1;

  rdc_fp32_add u_pair (
    .clk(clk),
    .augend(partial_sum0),
    .addend(pair_addend),
    .sum(pair_sum)
  );

  always_ff @(posedge clk) begin
    word6 <= accumulate_result5 ? pair_sum : word5;
  end

endmodule
