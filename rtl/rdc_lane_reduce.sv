// Cross-lane reduction and lane shift

module rdc_lane_reduce
  import rdc_pkg::*;
#(
  localparam int LEVELS = $clog2(LANES),
  localparam int STAGES = 2 * LEVELS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                valid_in,
  input  logic                reduce_in,
  input  logic [1:0]          shift_in,
  input  logic [VEC_BITS-1:0] words_in,
  output logic                valid_out,
  output logic                single_out,
  output logic [VEC_BITS-1:0] words_out
);

  logic [31:0]         level_value [LEVELS+1][LANES];
  logic [VEC_BITS-1:0] rotated;
  logic [VEC_BITS-1:0] word_stage [STAGES+1];
  logic                valid_stage [STAGES+1];
  logic                reduce_stage [STAGES+1];
  logic [1:0]          amount;

  // Rotate lane i to lane (i + shift) mod LANES
  assign amount = 2'(shift_in % 2'(LANES));

  always_comb begin
    rotated = '0;
    for (int target = 0; target < LANES; target++) begin
      for (int source = 0; source < LANES; source++) begin
        if ((source + int'(amount)) % LANES == target) begin
          rotated[32*target +: 32] = words_in[32*source +: 32];
        end
      end
    end
  end

  assign word_stage[0] = rotated;
  assign valid_stage[0] = valid_in;
  assign reduce_stage[0] = reduce_in;

  // Delay the rotated words and flags beside the adder tree
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      word_stage[stage] <= word_stage[stage-1];
      reduce_stage[stage] <= reduce_stage[stage-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_stage[stage] <= 1'b0;
      end else begin
        valid_stage[stage] <= valid_stage[stage-1];
      end
    end
  end

  // Adder tree, lane 2k plus lane 2k+1 at each level, two stages per level
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    assign level_value[0][lane] = words_in[32*lane +: 32];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = (LANES + (1 << level) - 1) >> level;

    for (genvar node = 0; node < LANES; node++) begin : g_node
      if (2 * node + 1 < INPUTS) begin : g_add
        logic [31:0] pair_sum;

        rdc_fp32_add u_add (
          .clk(clk),
          .augend(level_value[level][2*node]),
          .addend(level_value[level][2*node+1]),
          .sum(pair_sum)
        );

        always_ff @(posedge clk) begin
          level_value[level+1][node] <= pair_sum;
        end
      end else if (2 * node < INPUTS) begin : g_pass
        logic [31:0] held;

        always_ff @(posedge clk) begin
          held <= level_value[level][2*node];
          level_value[level+1][node] <= held;
        end
      end else begin : g_unused
        assign level_value[level+1][node] = 32'h0;
      end
    end
  end

  // Reduced results carry the sum in lane 0 and zeros elsewhere
  assign valid_out = valid_stage[STAGES];
  assign single_out = reduce_stage[STAGES];
  assign words_out = reduce_stage[STAGES] ? VEC_BITS'(level_value[LEVELS][0]) : word_stage[STAGES];

endmodule
