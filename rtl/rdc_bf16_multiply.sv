// BF16 multiply to FP32, two stages

module rdc_bf16_multiply
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  logic [7:0]  multiplicand_exponent;
  logic [7:0]  multiplier_exponent;
  logic        multiplicand_zero;
  logic        multiplier_zero;
  logic        multiplicand_special;
  logic        multiplier_special;
  logic        multiplicand_nan;
  logic        multiplier_nan;

  logic        sign;
  logic [9:0]  exponent;
  logic [15:0] significand;
  logic        invalid;
  logic        infinite;
  logic        zero;

  logic [9:0]  normalized_exponent;
  logic [22:0] fraction;

  // Classify operands, flushing subnormals to zero
  assign multiplicand_exponent = multiplicand[14:7];
  assign multiplier_exponent = multiplier[14:7];
  assign multiplicand_zero = (multiplicand_exponent == 8'h00);
  assign multiplier_zero = (multiplier_exponent == 8'h00);
  assign multiplicand_special = (multiplicand_exponent == 8'hFF);
  assign multiplier_special = (multiplier_exponent == 8'hFF);
  assign multiplicand_nan = multiplicand_special && (multiplicand[6:0] != 7'h00);
  assign multiplier_nan = multiplier_special && (multiplier[6:0] != 7'h00);

  // Stage 1: significand product and biased exponent
  always_ff @(posedge clk) begin
    sign <= multiplicand[15] ^ multiplier[15];
    exponent <= 10'(multiplicand_exponent) + 10'(multiplier_exponent) - 10'd127;
    significand <= {1'b1, multiplicand[6:0]} * {1'b1, multiplier[6:0]};
    invalid <= multiplicand_nan || multiplier_nan
               || (multiplicand_special && multiplier_zero)
               || (multiplier_special && multiplicand_zero);
    infinite <= multiplicand_special || multiplier_special;
    zero <= multiplicand_zero || multiplier_zero;
  end

  // Stage 2: normalize to FP32, which is exact
  assign normalized_exponent = exponent + 10'(significand[15]);
  assign fraction = significand[15] ? {significand[14:0], 8'h00} : {significand[13:0], 9'h000};

  always_comb begin
    if (invalid) begin
      product = FP32_CANONICAL_NAN;
    end else if (infinite) begin
      product = {sign, 8'hFF, 23'h000000};
    end else if (zero || signed'(normalized_exponent) <= 0) begin
      product = {sign, 31'h0};
    end else if (signed'(normalized_exponent) >= 255) begin
      product = {sign, 8'hFF, 23'h000000};
    end else begin
      product = {sign, normalized_exponent[7:0], fraction};
    end
  end

endmodule
