// FP32 adder, two stages

module rdc_fp32_add
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  logic        augend_zero;
  logic        addend_zero;
  logic        augend_special;
  logic        addend_special;
  logic        augend_nan;
  logic        addend_nan;
  logic        subtract;
  logic        swap;
  logic [31:0] larger;
  logic [7:0]  augend_lead;
  logic [7:0]  addend_lead;
  logic [4:0]  augend_shift;
  logic [4:0]  addend_shift;
  logic [23:0] augend_significand;
  logic [23:0] addend_significand;
  logic [26:0] augend_aligned;
  logic [26:0] addend_aligned;
  logic [26:0] aligned;

  logic        sign;
  logic [7:0]  exponent;
  logic [27:0] total;
  logic        invalid;
  logic        infinite;
  logic        zero;
  logic        zero_sign;

  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  base_exponent;
  logic [9:0]  carry_exponent;
  logic [9:0]  result_exponent;
  logic        underflow;
  logic        overflow;

  // Classify operands, flushing subnormals to zero
  assign augend_zero = (augend[30:23] == 8'h00);
  assign addend_zero = (addend[30:23] == 8'h00);
  assign augend_special = (augend[30:23] == 8'hFF);
  assign addend_special = (addend[30:23] == 8'hFF);
  assign augend_nan = augend_special && (augend[22:0] != 23'h0);
  assign addend_nan = addend_special && (addend[22:0] != 23'h0);
  assign subtract = augend[31] ^ addend[31];

  // Shift right with guard, round and sticky bits
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [4:0] shift);
    logic [26:0] shifted;
    logic [23:0] lost;
    shifted = {significand, 3'b000} >> shift;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost[bit_index] = significand[bit_index] && (5'(bit_index + 3) <= shift);
    end
    shifted[0] = shifted[0] || (lost != 24'h0);
    return shifted;
  endfunction

  // Align each operand to the other
  // Both alignments start from the exponent difference alone, so the magnitude compare runs beside the shifters.
  assign augend_lead = augend[30:23] - addend[30:23];
  assign addend_lead = addend[30:23] - augend[30:23];
  assign augend_shift = (augend_lead > 8'd27) ? 5'd27 : augend_lead[4:0];
  assign addend_shift = (addend_lead > 8'd27) ? 5'd27 : addend_lead[4:0];
  assign augend_significand = augend_zero ? 24'h0 : {1'b1, augend[22:0]};
  assign addend_significand = addend_zero ? 24'h0 : {1'b1, addend[22:0]};
  assign addend_aligned = align(addend_significand, augend_shift);
  assign augend_aligned = align(augend_significand, addend_shift);

  // Order by magnitude so that a difference is never negative
  assign swap = (addend[30:0] > augend[30:0]);
  assign larger = swap ? addend : augend;
  assign aligned = swap ? augend_aligned : addend_aligned;

  // First stage: align and add
  always_ff @(posedge clk) begin
    sign <= larger[31];
    exponent <= larger[30:23];
    if (subtract) begin
      total <= {2'b01, larger[22:0], 3'b000} - {1'b0, aligned};
    end else begin
      total <= {2'b01, larger[22:0], 3'b000} + {1'b0, aligned};
    end
    invalid <= augend_nan || addend_nan || (augend_special && addend_special && subtract);
    infinite <= augend_special || addend_special;
    zero <= (augend_zero && addend_zero) || (subtract && (augend[30:0] == addend[30:0]));
    zero_sign <= augend[31] && addend[31];
  end

  // Count leading zeros of the raw sum
  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  // Second stage: normalize and round to nearest even
  assign normalized = total << leading_zeros;
  assign round_up = normalized[3] && ((normalized[2:0] != 3'b000) || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);

  // Settle the exponent beside the rounding carry
  // A sum that normalizes below exponent 1 came from cancellation and is exact, so rounding can never lift it.
  assign base_exponent = 10'(exponent) + 10'd1 - 10'(leading_zeros);
  assign carry_exponent = base_exponent + 10'd1;
  assign result_exponent = rounded[24] ? carry_exponent : base_exponent;
  assign underflow = (signed'(base_exponent) <= 0);
  assign overflow = (signed'(base_exponent) >= 255) || ((base_exponent == 10'd254) && rounded[24]);

  always_comb begin
    if (invalid) begin
      sum = FP32_CANONICAL_NAN;
    end else if (infinite) begin
      sum = {sign, 8'hFF, 23'h000000};
    end else if (zero) begin
      sum = {zero_sign, 31'h0};
    end else if (underflow) begin
      sum = {sign, 31'h0};
    end else if (overflow) begin
      sum = {sign, 8'hFF, 23'h000000};
    end else begin
      sum = {sign, result_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
