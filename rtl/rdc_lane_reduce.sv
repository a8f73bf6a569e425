// Cross-lane reduction and lane shift

module rdc_lane_reduce
  import rdc_pkg::*;
#(
  localparam int LEVELS = $clog2(LANES),
  localparam int STAGES = 2 * LEVELS,
  localparam int DELAY = (STAGES > 0) ? STAGES : 1,
  localparam int TREE = (LEVELS > 0) ? LEVELS : 1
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

  logic [1:0]          amount;
  logic [VEC_BITS-1:0] rotated;
  logic [VEC_BITS-1:0] word_delay [DELAY];
  logic [DELAY-1:0]    valid_delay;
  logic [DELAY-1:0]    reduce_delay;
  logic [31:0]         level_value [TREE][LANES];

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

  // Delay the rotated words and flags beside the adder tree
  always_ff @(posedge clk) begin
    word_delay[0] <= rotated;
    reduce_delay[0] <= reduce_in;
    for (int stage = 1; stage < DELAY; stage++) begin
      word_delay[stage] <= word_delay[stage-1];
      reduce_delay[stage] <= reduce_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= DELAY'({valid_delay, valid_in});
    end
  end

  // Adder tree, lane 2k plus lane 2k+1 at each level, two stages per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = (LANES + (1 << level) - 1) >> level;

    for (genvar node = 0; 2 * node < INPUTS; node++) begin : g_node
      if (2 * node + 1 < INPUTS) begin : g_add
        logic [31:0] left;
        logic [31:0] right;
        logic [31:0] pair_sum;

        if (level == 0) begin : g_lanes
          assign left = words_in[64*node +: 32];
          assign right = words_in[64*node+32 +: 32];
        end else begin : g_sums
          assign left = level_value[level-1][2*node];
          assign right = level_value[level-1][2*node+1];
        end

        rdc_fp32_add u_add (
          .clk(clk),
          .augend(left),
          .addend(right),
          .sum(pair_sum)
        );

        always_ff @(posedge clk) begin
          level_value[level][node] <= pair_sum;
        end
      end else begin : g_pass
        logic [31:0] left;
        logic [31:0] held;

        if (level == 0) begin : g_lanes
          assign left = words_in[64*node +: 32];
        end else begin : g_sums
          assign left = level_value[level-1][2*node];
        end

        always_ff @(posedge clk) begin
          held <= left;
          level_value[level][node] <= held;
        end
      end
    end
  end

  // Reduced results carry the sum in lane 0 and zeros elsewhere
  if (LEVELS == 0) begin : g_direct
    assign valid_out = valid_in;
    assign single_out = reduce_in;
    assign words_out = rotated;
  end else begin : g_tree
    assign valid_out = valid_delay[DELAY-1];
    assign single_out = reduce_delay[DELAY-1];
    assign words_out = reduce_delay[DELAY-1] ? VEC_BITS'(level_value[LEVELS-1][0]) : word_delay[DELAY-1];
  end

endmodule
