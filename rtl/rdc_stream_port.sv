// Stream port

module rdc_stream_port
  import rdc_pkg::*;
#(
  parameter int ANSWER_DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       link_clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [3:0]                 start,
  input  logic                       gather,
  input  logic [4*AXI_ADDR_BITS-1:0] base,
  input  logic [4*16-1:0]            count0,
  input  logic [4*16-1:0]            count1,
  input  logic [4*16-1:0]            count2,
  input  logic [4*32-1:0]            stride1,
  input  logic [4*32-1:0]            stride2,
  output logic [3:0]                 busy,

  output logic [1:0]                 read_request,
  output logic [2*AXI_ADDR_BITS-1:0] read_address,
  output logic [2*8-1:0]             read_length,
  input  logic [1:0]                 read_granted,
  input  logic [1:0]                 beat_valid,
  input  logic [AXI_DATA_BITS-1:0]   beat_data,

  output logic [1:0]                 write_request,
  output logic [2*AXI_ADDR_BITS-1:0] write_address,
  output logic [2*8-1:0]             write_length,
  input  logic [1:0]                 write_granted,
  input  logic [1:0]                 beat_taken,
  output logic [2*AXI_DATA_BITS-1:0] head_data,
  input  logic [1:0]                 response,

  output logic                       gather_request,
  output logic [AXI_ADDR_BITS-6:0]   gather_line,
  output logic [2:0]                 gather_offset,
  input  logic                       gather_taken,
  input  logic                       gather_answer_valid,
  input  logic [31:0]                gather_answer_data,
  output logic                       gather_answer_sent,

  output logic                       vec_valid_out,
  output logic [VEC_BITS-1:0]        vec_data_out,
  output logic                       sca_valid_out,
  output logic [31:0]                sca_data_out,
  output logic                       ctl_valid_out,
  output logic [TOKEN_BITS-1:0]      ctl_token_out,
  output logic                       vec_credit_out,
  output logic                       sca_credit_out,
  output logic                       ctl_credit_out,
  output logic                       up_out,
  input  logic                       vec_valid_in,
  input  logic [VEC_BITS-1:0]        vec_data_in,
  input  logic                       sca_valid_in,
  input  logic [31:0]                sca_data_in,
  input  logic                       ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]      ctl_token_in,
  input  logic                       vec_credit_in,
  input  logic                       sca_credit_in,
  input  logic                       ctl_credit_in,
  input  logic                       up_in
);

  logic link_up;

  logic vec_head_valid;
  logic [VEC_BITS-1:0] vec_head_data;
  logic vec_pop;
  logic sca_head_valid;
  logic [31:0] sca_head_data;
  logic sca_pop;

  logic vec_can_send;
  logic vec_send;
  logic [VEC_BITS-1:0] vec_send_data;
  logic sca_can_send;
  logic sca_send;
  logic [31:0] sca_send_data;

  logic scalar_load_busy;
  logic gather_busy;
  logic scalar_load_send;
  logic [31:0] scalar_load_data;
  logic gather_send;
  logic [31:0] gather_send_data;
  logic scalar_store_pop;
  logic index_pop;
  logic dense_start;
  logic gather_start;

  // Link toward the tile's south port
  // It runs on the column clock of the tile it faces, which is clk in the
  // functional mode and that column's shift phase in the test modes, so the
  // link ports of every phase have registers of this level behind their budgets.
  rdc_link_state u_link_state (
    .clk(link_clk),
    .reset(reset),
    .up_in(up_in),
    .up_out(up_out),
    .link_up(link_up)
  );

  rdc_link_receiver #(
    .WIDTH(VEC_BITS)
  ) u_vec_receiver (
    .clk(link_clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .valid_in(vec_valid_in),
    .data_in(vec_data_in),
    .credit_out(vec_credit_out),
    .head_valid(vec_head_valid),
    .head_data(vec_head_data),
    .pop(vec_pop)
  );

  rdc_link_receiver #(
    .WIDTH(32)
  ) u_sca_receiver (
    .clk(link_clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .valid_in(sca_valid_in),
    .data_in(sca_data_in),
    .credit_out(sca_credit_out),
    .head_valid(sca_head_valid),
    .head_data(sca_head_data),
    .pop(sca_pop)
  );

  // Drop arriving tokens and return each credit at once
  always_ff @(posedge link_clk) begin
    if (reset) begin
      ctl_credit_out <= 1'b0;
    end else begin
      ctl_credit_out <= link_up && ctl_valid_in;
    end
  end

  rdc_link_sender #(
    .WIDTH(VEC_BITS)
  ) u_vec_sender (
    .clk(link_clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .credit_in(vec_credit_in),
    .can_send(vec_can_send),
    .send(vec_send),
    .send_data(vec_send_data),
    .valid_out(vec_valid_out),
    .data_out(vec_data_out)
  );

  rdc_link_sender #(
    .WIDTH(32)
  ) u_sca_sender (
    .clk(link_clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(link_up),
    .credit_in(sca_credit_in),
    .can_send(sca_can_send),
    .send(sca_send),
    .send_data(sca_send_data),
    .valid_out(sca_valid_out),
    .data_out(sca_data_out)
  );

  // The port sends no control tokens
  assign ctl_valid_out = 1'b0;
  assign ctl_token_out = '0;

  // Vector load
  rdc_load_channel #(
    .FLIT_BITS(VEC_BITS)
  ) u_vector_load (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start[CHANNEL_VECTOR_LOAD]),
    .base(base[CHANNEL_VECTOR_LOAD*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .count0(count0[CHANNEL_VECTOR_LOAD*16 +: 16]),
    .count1(count1[CHANNEL_VECTOR_LOAD*16 +: 16]),
    .count2(count2[CHANNEL_VECTOR_LOAD*16 +: 16]),
    .stride1(stride1[CHANNEL_VECTOR_LOAD*32 +: 32]),
    .stride2(stride2[CHANNEL_VECTOR_LOAD*32 +: 32]),
    .busy(busy[CHANNEL_VECTOR_LOAD]),
    .read_request(read_request[0]),
    .read_address(read_address[0 +: AXI_ADDR_BITS]),
    .read_length(read_length[0 +: 8]),
    .read_granted(read_granted[0]),
    .beat_valid(beat_valid[0]),
    .beat_data(beat_data),
    .can_send(vec_can_send),
    .send(vec_send),
    .send_data(vec_send_data)
  );

  // Scalar load, dense or gather
  assign dense_start = start[CHANNEL_SCALAR_LOAD] && !gather && !busy[CHANNEL_SCALAR_LOAD];
  assign gather_start = start[CHANNEL_SCALAR_LOAD] && gather && !busy[CHANNEL_SCALAR_LOAD];

  // Give the scalar load five beats. Each beat lasts only 8 cycles at the tile, so four beats
  // in flight are needed to cover the read latency while the fifth drains.
  rdc_load_channel #(
    .FLIT_BITS(32),
    .BUFFER_BEATS(SCALAR_LOAD_BUFFER_BEATS)
  ) u_scalar_load (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(dense_start),
    .base(base[CHANNEL_SCALAR_LOAD*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .count0(count0[CHANNEL_SCALAR_LOAD*16 +: 16]),
    .count1(count1[CHANNEL_SCALAR_LOAD*16 +: 16]),
    .count2(count2[CHANNEL_SCALAR_LOAD*16 +: 16]),
    .stride1(stride1[CHANNEL_SCALAR_LOAD*32 +: 32]),
    .stride2(stride2[CHANNEL_SCALAR_LOAD*32 +: 32]),
    .busy(scalar_load_busy),
    .read_request(read_request[1]),
    .read_address(read_address[AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .read_length(read_length[8 +: 8]),
    .read_granted(read_granted[1]),
    .beat_valid(beat_valid[1]),
    .beat_data(beat_data),
    .can_send(sca_can_send),
    .send(scalar_load_send),
    .send_data(scalar_load_data)
  );

  rdc_gather_queue #(
    .ANSWER_DEPTH(ANSWER_DEPTH)
  ) u_gather (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(gather_start),
    .base(base[CHANNEL_SCALAR_LOAD*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .count(count0[CHANNEL_SCALAR_LOAD*16 +: 16]),
    .busy(gather_busy),
    .index_valid(sca_head_valid),
    .index_data(sca_head_data),
    .index_pop(index_pop),
    .request_valid(gather_request),
    .request_line(gather_line),
    .request_offset(gather_offset),
    .request_taken(gather_taken),
    .answer_valid(gather_answer_valid),
    .answer_data(gather_answer_data),
    .answer_sent(gather_answer_sent),
    .can_send(sca_can_send),
    .send(gather_send),
    .send_data(gather_send_data)
  );

  // Send gather answers from the local buffer, selected by the gather's own busy register
  assign busy[CHANNEL_SCALAR_LOAD] = scalar_load_busy || gather_busy;
  assign sca_send = scalar_load_send || gather_send;
  assign sca_send_data = gather_busy ? gather_send_data : scalar_load_data;

  // Gather indices take the scalar input while a gather runs
  assign sca_pop = gather_busy ? index_pop : scalar_store_pop;

  // Vector store
  rdc_store_channel #(
    .FLIT_BITS(VEC_BITS)
  ) u_vector_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start[CHANNEL_VECTOR_STORE]),
    .base(base[CHANNEL_VECTOR_STORE*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .count0(count0[CHANNEL_VECTOR_STORE*16 +: 16]),
    .count1(count1[CHANNEL_VECTOR_STORE*16 +: 16]),
    .count2(count2[CHANNEL_VECTOR_STORE*16 +: 16]),
    .stride1(stride1[CHANNEL_VECTOR_STORE*32 +: 32]),
    .stride2(stride2[CHANNEL_VECTOR_STORE*32 +: 32]),
    .busy(busy[CHANNEL_VECTOR_STORE]),
    .flit_valid(vec_head_valid),
    .flit_data(vec_head_data),
    .flit_pop(vec_pop),
    .write_request(write_request[0]),
    .write_address(write_address[0 +: AXI_ADDR_BITS]),
    .write_length(write_length[0 +: 8]),
    .write_granted(write_granted[0]),
    .beat_taken(beat_taken[0]),
    .head_data(head_data[0 +: AXI_DATA_BITS]),
    .response(response[0])
  );

  // Scalar store
  rdc_store_channel #(
    .FLIT_BITS(32)
  ) u_scalar_store (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start[CHANNEL_SCALAR_STORE]),
    .base(base[CHANNEL_SCALAR_STORE*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .count0(count0[CHANNEL_SCALAR_STORE*16 +: 16]),
    .count1(count1[CHANNEL_SCALAR_STORE*16 +: 16]),
    .count2(count2[CHANNEL_SCALAR_STORE*16 +: 16]),
    .stride1(stride1[CHANNEL_SCALAR_STORE*32 +: 32]),
    .stride2(stride2[CHANNEL_SCALAR_STORE*32 +: 32]),
    .busy(busy[CHANNEL_SCALAR_STORE]),
    .flit_valid(sca_head_valid && !gather_busy),
    .flit_data(sca_head_data),
    .flit_pop(scalar_store_pop),
    .write_request(write_request[1]),
    .write_address(write_address[AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .write_length(write_length[8 +: 8]),
    .write_granted(write_granted[1]),
    .beat_taken(beat_taken[1]),
    .head_data(head_data[AXI_DATA_BITS +: AXI_DATA_BITS]),
    .response(response[1])
  );

endmodule
