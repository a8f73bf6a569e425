// Switch box

module rdc_switch
  import rdc_pkg::*;
#(
  localparam int LINKS = PORT_LOCAL,
  localparam int ROUTE_BITS = 3 * PORTS
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                run,

  // Routes
  input  logic [ROUTE_BITS-1:0]               vector_route,
  input  logic [ROUTE_BITS-1:0]               scalar_route,
  input  logic [ROUTE_BITS-1:0]               control_route,

  // Link ports, in the order north, east, south, west
  input  logic [LINKS-1:0]                    up_in,
  output logic [LINKS-1:0]                    up_out,

  input  logic [LINKS-1:0]                    vec_valid_in,
  input  logic [LINKS-1:0][VEC_BITS-1:0]      vec_data_in,
  output logic [LINKS-1:0]                    vec_credit_out,
  output logic [LINKS-1:0]                    vec_valid_out,
  output logic [LINKS-1:0][VEC_BITS-1:0]      vec_data_out,
  input  logic [LINKS-1:0]                    vec_credit_in,

  input  logic [LINKS-1:0]                    sca_valid_in,
  input  logic [LINKS-1:0][31:0]              sca_data_in,
  output logic [LINKS-1:0]                    sca_credit_out,
  output logic [LINKS-1:0]                    sca_valid_out,
  output logic [LINKS-1:0][31:0]              sca_data_out,
  input  logic [LINKS-1:0]                    sca_credit_in,

  input  logic [LINKS-1:0]                    ctl_valid_in,
  input  logic [LINKS-1:0][TOKEN_BITS-1:0]    ctl_token_in,
  output logic [LINKS-1:0]                    ctl_credit_out,
  output logic [LINKS-1:0]                    ctl_valid_out,
  output logic [LINKS-1:0][TOKEN_BITS-1:0]    ctl_token_out,
  input  logic [LINKS-1:0]                    ctl_credit_in,

  // Local input
  input  logic                                local_vec_valid,
  input  logic [VEC_BITS-1:0]                 local_vec_data,
  output logic                                local_vec_pop,
  input  logic                                local_sca_valid,
  input  logic [31:0]                         local_sca_data,
  output logic                                local_sca_pop,
  input  logic                                local_ctl_valid,
  input  logic [TOKEN_BITS-1:0]               local_ctl_token,
  output logic                                local_ctl_pop,

  // Local output
  output logic                                local_vec_valid_out,
  output logic [VEC_BITS-1:0]                 local_vec_data_out,
  input  logic                                local_vec_credit_in,
  output logic                                local_sca_valid_out,
  output logic [31:0]                         local_sca_data_out,
  input  logic                                local_sca_credit_in,
  output logic                                local_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]               local_ctl_token_out,
  input  logic                                local_ctl_credit_in
);

  localparam int NETWORKS = 3;
  localparam int VECTOR = 0;
  localparam int SCALAR = 1;
  localparam int CONTROL = 2;
  localparam logic [3*PORTS-1:0] SOURCE_CODE =
    {SOURCE_LOCAL, SOURCE_WEST, SOURCE_SOUTH, SOURCE_EAST, SOURCE_NORTH};

  // Carry every network at the vector width inside. The narrower networks leave their upper
  // bits at zero, and synthesis removes them.
  logic [LINKS-1:0]                             link_up;
  logic [NETWORKS-1:0][ROUTE_BITS-1:0]          route;
  logic [NETWORKS-1:0][PORTS-1:0]               head_valid;
  logic [NETWORKS-1:0][PORTS-1:0][VEC_BITS-1:0] head_data;
  logic [NETWORKS-1:0][PORTS-1:0]               pop;
  logic [NETWORKS-1:0][PORTS-1:0]               can_send;
  logic [NETWORKS-1:0][PORTS-1:0]               send;
  logic [NETWORKS-1:0][PORTS-1:0][VEC_BITS-1:0] send_data;

  assign route[VECTOR] = vector_route;
  assign route[SCALAR] = scalar_route;
  assign route[CONTROL] = control_route;

  // Link ports
  for (genvar port = 0; port < LINKS; port++) begin : g_link
    logic [31:0]           sca_head;
    logic [TOKEN_BITS-1:0] ctl_head;

    rdc_link_state u_state (
      .clk(clk),
      .reset(reset),
      .up_in(up_in[port]),
      .up_out(up_out[port]),
      .link_up(link_up[port])
    );

    // Vector network
    rdc_link_receiver #(
      .WIDTH(VEC_BITS)
    ) u_vec_receiver (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .valid_in(vec_valid_in[port]),
      .data_in(vec_data_in[port]),
      .credit_out(vec_credit_out[port]),
      .head_valid(head_valid[VECTOR][port]),
      .head_data(head_data[VECTOR][port]),
      .pop(pop[VECTOR][port])
    );

    rdc_link_sender #(
      .WIDTH(VEC_BITS)
    ) u_vec_sender (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .credit_in(vec_credit_in[port]),
      .can_send(can_send[VECTOR][port]),
      .send(send[VECTOR][port]),
      .send_data(send_data[VECTOR][port]),
      .valid_out(vec_valid_out[port]),
      .data_out(vec_data_out[port])
    );

    // Scalar network
    rdc_link_receiver #(
      .WIDTH(32)
    ) u_sca_receiver (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .valid_in(sca_valid_in[port]),
      .data_in(sca_data_in[port]),
      .credit_out(sca_credit_out[port]),
      .head_valid(head_valid[SCALAR][port]),
      .head_data(sca_head),
      .pop(pop[SCALAR][port])
    );

    assign head_data[SCALAR][port] = VEC_BITS'(sca_head);

    rdc_link_sender #(
      .WIDTH(32)
    ) u_sca_sender (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .credit_in(sca_credit_in[port]),
      .can_send(can_send[SCALAR][port]),
      .send(send[SCALAR][port]),
      .send_data(send_data[SCALAR][port][31:0]),
      .valid_out(sca_valid_out[port]),
      .data_out(sca_data_out[port])
    );

    // Control network
    rdc_link_receiver #(
      .WIDTH(TOKEN_BITS)
    ) u_ctl_receiver (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .valid_in(ctl_valid_in[port]),
      .data_in(ctl_token_in[port]),
      .credit_out(ctl_credit_out[port]),
      .head_valid(head_valid[CONTROL][port]),
      .head_data(ctl_head),
      .pop(pop[CONTROL][port])
    );

    assign head_data[CONTROL][port] = VEC_BITS'(ctl_head);

    rdc_link_sender #(
      .WIDTH(TOKEN_BITS)
    ) u_ctl_sender (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .link_up(link_up[port]),
      .credit_in(ctl_credit_in[port]),
      .can_send(can_send[CONTROL][port]),
      .send(send[CONTROL][port]),
      .send_data(send_data[CONTROL][port][TOKEN_BITS-1:0]),
      .valid_out(ctl_valid_out[port]),
      .data_out(ctl_token_out[port])
    );
  end

  // Local input
  assign head_valid[VECTOR][PORT_LOCAL] = local_vec_valid;
  assign head_data[VECTOR][PORT_LOCAL] = local_vec_data;
  assign local_vec_pop = pop[VECTOR][PORT_LOCAL];

  assign head_valid[SCALAR][PORT_LOCAL] = local_sca_valid;
  assign head_data[SCALAR][PORT_LOCAL] = VEC_BITS'(local_sca_data);
  assign local_sca_pop = pop[SCALAR][PORT_LOCAL];

  assign head_valid[CONTROL][PORT_LOCAL] = local_ctl_valid;
  assign head_data[CONTROL][PORT_LOCAL] = VEC_BITS'(local_ctl_token);
  assign local_ctl_pop = pop[CONTROL][PORT_LOCAL];

  // Local output
  // The units are reset with the tile, so the local port is up whenever the tile is out of reset.
  rdc_link_sender #(
    .WIDTH(VEC_BITS)
  ) u_local_vec_sender (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(1'b1),
    .credit_in(local_vec_credit_in),
    .can_send(can_send[VECTOR][PORT_LOCAL]),
    .send(send[VECTOR][PORT_LOCAL]),
    .send_data(send_data[VECTOR][PORT_LOCAL]),
    .valid_out(local_vec_valid_out),
    .data_out(local_vec_data_out)
  );

  rdc_link_sender #(
    .WIDTH(32)
  ) u_local_sca_sender (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(1'b1),
    .credit_in(local_sca_credit_in),
    .can_send(can_send[SCALAR][PORT_LOCAL]),
    .send(send[SCALAR][PORT_LOCAL]),
    .send_data(send_data[SCALAR][PORT_LOCAL][31:0]),
    .valid_out(local_sca_valid_out),
    .data_out(local_sca_data_out)
  );

  rdc_link_sender #(
    .WIDTH(TOKEN_BITS)
  ) u_local_ctl_sender (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_up(1'b1),
    .credit_in(local_ctl_credit_in),
    .can_send(can_send[CONTROL][PORT_LOCAL]),
    .send(send[CONTROL][PORT_LOCAL]),
    .send_data(send_data[CONTROL][PORT_LOCAL][TOKEN_BITS-1:0]),
    .valid_out(local_ctl_valid_out),
    .data_out(local_ctl_token_out)
  );

  // Route select and credit check
  for (genvar network = 0; network < NETWORKS; network++) begin : g_network
    logic [PORTS-1:0][PORTS-1:0]    selects;
    logic [PORTS-1:0][PORTS-1:0]    selected_by;
    logic [PORTS-1:0]               ready;
    logic [PORTS-1:0]               moves;
    logic [PORTS-1:0][VEC_BITS-1:0] moving_data;

    // Decode each output's source code
    for (genvar output_port = 0; output_port < PORTS; output_port++) begin : g_output
      for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_input
        assign selects[output_port][input_port] =
          (route[network][3*output_port +: 3] == SOURCE_CODE[3*input_port +: 3]);
        assign selected_by[input_port][output_port] = selects[output_port][input_port];
      end
    end

    // Find the inputs whose every selecting output holds a credit
    // Routes, credits and link state are all registers, so the head valid of each input is the
    // only late term of its pop.
    for (genvar input_port = 0; input_port < PORTS; input_port++) begin : g_ready
      assign ready[input_port] = run && (|selected_by[input_port]) &&
                                 !(|(selected_by[input_port] & ~can_send[network]));
    end

    assign pop[network] = ready & head_valid[network];

    // Send on every output whose source moves
    always_comb begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        moves[output_port] = |(selects[output_port] & pop[network]);
        moving_data[output_port] = '0;
        for (int input_port = 0; input_port < PORTS; input_port++) begin
          if (1'(selects[output_port] >> input_port)) begin
            moving_data[output_port] |= head_data[network][input_port];
          end
        end
      end
    end

    assign send[network] = moves;
    assign send_data[network] = moving_data;
  end

endmodule
