// Neighbour cluster link model

module rdc_link_peer
  import rdc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                checking,
  input  int                  link_number,

  input  logic                vec_valid_in,
  input  logic [VEC_BITS-1:0] vec_data_in,
  input  logic                sca_valid_in,
  input  logic [31:0]         sca_data_in,
  input  logic                ctl_valid_in,
  input  logic [7:0]          ctl_token_in,
  input  logic                vec_credit_in,
  input  logic                sca_credit_in,
  input  logic                ctl_credit_in,
  input  logic                up_in,

  output logic                vec_valid_out,
  output logic [VEC_BITS-1:0] vec_data_out,
  output logic                sca_valid_out,
  output logic [31:0]         sca_data_out,
  output logic                ctl_valid_out,
  output logic [7:0]          ctl_token_out,
  output logic                vec_credit_out,
  output logic                sca_credit_out,
  output logic                ctl_credit_out,
  output logic                up_out,

  input  logic [2:0]          send_ready,
  input  logic [2:0][63:0]    send_data,
  input  logic [2:0]          send_enable,
  input  logic [2:0]          pop_enable,
  output logic [2:0]          sent,
  output logic [2:0]          popped,
  output logic [2:0][63:0]    popped_data,
  output logic [2:0][31:0]    popped_wait,
  output logic [2:0]          credit_taken,
  output int                  error_count
);

  int          down_cycles = LINK_UP_DELAY;
  logic        up_q = 0;
  logic        link_up = 0;
  logic [63:0] vector_data_out;
  logic [63:0] scalar_data_out;
  logic [63:0] control_data_out;
  int          vector_errors;
  int          scalar_errors;
  int          control_errors;

  assign #100ps up_out = up_q;
  assign vec_data_out = vector_data_out[VEC_BITS-1:0];
  assign sca_data_out = scalar_data_out[31:0];
  assign ctl_token_out = control_data_out[7:0];
  assign error_count = vector_errors + scalar_errors + control_errors;

  // Hold up low in reset and for eight cycles after
  always_ff @(posedge clk) begin
    if (reset) begin
      up_q <= 0;
      down_cycles = LINK_UP_DELAY;
    end else if (down_cycles > 0) begin
      up_q <= 0;
      down_cycles--;
    end else begin
      up_q <= 1;
    end
  end

  // Register the link state from both up wires, as the cluster side does
  always_ff @(posedge clk) begin
    if (reset) link_up <= 0;
    else link_up <= up_q && up_in;
  end

  rdc_link_channel vector (
    .clk(clk),
    .link_up(link_up),
    .checking(checking),
    .link_number(link_number),
    .network_number(0),
    .valid_in(vec_valid_in),
    .data_in(64'(vec_data_in)),
    .credit_in(vec_credit_in),
    .valid_out(vec_valid_out),
    .data_out(vector_data_out),
    .credit_out(vec_credit_out),
    .send_ready(send_ready[0]),
    .send_data(send_data[0]),
    .send_enable(send_enable[0]),
    .pop_enable(pop_enable[0]),
    .sent(sent[0]),
    .popped(popped[0]),
    .popped_data(popped_data[0]),
    .popped_wait(popped_wait[0]),
    .credit_taken(credit_taken[0]),
    .error_count(vector_errors)
  );

  rdc_link_channel scalar (
    .clk(clk),
    .link_up(link_up),
    .checking(checking),
    .link_number(link_number),
    .network_number(1),
    .valid_in(sca_valid_in),
    .data_in(64'(sca_data_in)),
    .credit_in(sca_credit_in),
    .valid_out(sca_valid_out),
    .data_out(scalar_data_out),
    .credit_out(sca_credit_out),
    .send_ready(send_ready[1]),
    .send_data(send_data[1]),
    .send_enable(send_enable[1]),
    .pop_enable(pop_enable[1]),
    .sent(sent[1]),
    .popped(popped[1]),
    .popped_data(popped_data[1]),
    .popped_wait(popped_wait[1]),
    .credit_taken(credit_taken[1]),
    .error_count(scalar_errors)
  );

  rdc_link_channel control (
    .clk(clk),
    .link_up(link_up),
    .checking(checking),
    .link_number(link_number),
    .network_number(2),
    .valid_in(ctl_valid_in),
    .data_in(64'(ctl_token_in)),
    .credit_in(ctl_credit_in),
    .valid_out(ctl_valid_out),
    .data_out(control_data_out),
    .credit_out(ctl_credit_out),
    .send_ready(send_ready[2]),
    .send_data(send_data[2]),
    .send_enable(send_enable[2]),
    .pop_enable(pop_enable[2]),
    .sent(sent[2]),
    .popped(popped[2]),
    .popped_data(popped_data[2]),
    .popped_wait(popped_wait[2]),
    .credit_taken(credit_taken[2]),
    .error_count(control_errors)
  );

endmodule
