// Integer lane ALU, two stages

module rdc_integer_alu
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  opcode,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic        subtract;
  logic [31:0] addend;
  logic [31:0] total;
  logic        less_than;
  logic        equal;
  logic        shift_left;
  logic        fill;
  logic [31:0] shift_source;
  logic [31:0] shifted;
  logic [31:0] shifted_reversed;

  logic [31:0] early_result;
  logic [31:0] alternate;
  logic        take_alternate;

  // Share one adder between add, subtract and the signed compares
  assign subtract = (opcode == OP_SUB) || (opcode == OP_MIN) || (opcode == OP_MAX) || (opcode == OP_CMPLT);
  assign addend = subtract ? ~operand_b : operand_b;
  assign total = operand_a + addend + 32'(subtract);
  assign less_than = (operand_a[31] != operand_b[31]) ? operand_a[31] : total[31];
  assign equal = (operand_a == operand_b);

  // Share one right shifter, reversing the word for a left shift
  assign shift_left = (opcode == OP_SHL);
  assign fill = (opcode == OP_SRA) && operand_a[31];
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      shift_source[bit_index] = shift_left ? operand_a[31 - bit_index] : operand_a[bit_index];
    end
    shifted = 32'({{32{fill}}, shift_source} >> operand_b[4:0]);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      shifted_reversed[bit_index] = shifted[31 - bit_index];
    end
  end

  // Stage 1: every result but the minimum and maximum choice
  // The choice between A and B waits for stage 2 to keep the compare off the result multiplexer.
  always_ff @(posedge clk) begin
    case (opcode)
      OP_AND: early_result <= operand_a & operand_b;
      OP_OR: early_result <= operand_a | operand_b;
      OP_XOR: early_result <= operand_a ^ operand_b;
      OP_SHL: early_result <= shifted_reversed;
      OP_SHR: early_result <= shifted;
      OP_SRA: early_result <= shifted;
      OP_MIN: early_result <= operand_a;
      OP_MAX: early_result <= operand_a;
      OP_CMPLT: early_result <= {31'b0, less_than};
      OP_CMPEQ: early_result <= {31'b0, equal};
      default: early_result <= total;
    endcase
    alternate <= operand_b;
    take_alternate <= ((opcode == OP_MIN) && !less_than) || ((opcode == OP_MAX) && less_than);
  end

  // Stage 2: minimum and maximum
  assign result = take_alternate ? alternate : early_result;

endmodule
