// Compute-and-memory tile

module rdc_tile
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Configuration
  input  logic                  config_valid,
  input  logic [7:0]            config_address,
  input  logic [31:0]           config_data,
  input  logic                  config_run,

  // North port
  output logic                  north_vec_valid_out,
  output logic [VEC_BITS-1:0]   north_vec_data_out,
  output logic                  north_sca_valid_out,
  output logic [31:0]           north_sca_data_out,
  output logic                  north_ctl_valid_out,
  output logic [TOKEN_BITS-1:0] north_ctl_token_out,
  output logic                  north_vec_credit_out,
  output logic                  north_sca_credit_out,
  output logic                  north_ctl_credit_out,
  output logic                  north_up_out,
  input  logic                  north_vec_valid_in,
  input  logic [VEC_BITS-1:0]   north_vec_data_in,
  input  logic                  north_sca_valid_in,
  input  logic [31:0]           north_sca_data_in,
  input  logic                  north_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0] north_ctl_token_in,
  input  logic                  north_vec_credit_in,
  input  logic                  north_sca_credit_in,
  input  logic                  north_ctl_credit_in,
  input  logic                  north_up_in,

  // East port
  output logic                  east_vec_valid_out,
  output logic [VEC_BITS-1:0]   east_vec_data_out,
  output logic                  east_sca_valid_out,
  output logic [31:0]           east_sca_data_out,
  output logic                  east_ctl_valid_out,
  output logic [TOKEN_BITS-1:0] east_ctl_token_out,
  output logic                  east_vec_credit_out,
  output logic                  east_sca_credit_out,
  output logic                  east_ctl_credit_out,
  output logic                  east_up_out,
  input  logic                  east_vec_valid_in,
  input  logic [VEC_BITS-1:0]   east_vec_data_in,
  input  logic                  east_sca_valid_in,
  input  logic [31:0]           east_sca_data_in,
  input  logic                  east_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0] east_ctl_token_in,
  input  logic                  east_vec_credit_in,
  input  logic                  east_sca_credit_in,
  input  logic                  east_ctl_credit_in,
  input  logic                  east_up_in,

  // South port
  output logic                  south_vec_valid_out,
  output logic [VEC_BITS-1:0]   south_vec_data_out,
  output logic                  south_sca_valid_out,
  output logic [31:0]           south_sca_data_out,
  output logic                  south_ctl_valid_out,
  output logic [TOKEN_BITS-1:0] south_ctl_token_out,
  output logic                  south_vec_credit_out,
  output logic                  south_sca_credit_out,
  output logic                  south_ctl_credit_out,
  output logic                  south_up_out,
  input  logic                  south_vec_valid_in,
  input  logic [VEC_BITS-1:0]   south_vec_data_in,
  input  logic                  south_sca_valid_in,
  input  logic [31:0]           south_sca_data_in,
  input  logic                  south_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0] south_ctl_token_in,
  input  logic                  south_vec_credit_in,
  input  logic                  south_sca_credit_in,
  input  logic                  south_ctl_credit_in,
  input  logic                  south_up_in,

  // West port
  output logic                  west_vec_valid_out,
  output logic [VEC_BITS-1:0]   west_vec_data_out,
  output logic                  west_sca_valid_out,
  output logic [31:0]           west_sca_data_out,
  output logic                  west_ctl_valid_out,
  output logic [TOKEN_BITS-1:0] west_ctl_token_out,
  output logic                  west_vec_credit_out,
  output logic                  west_sca_credit_out,
  output logic                  west_ctl_credit_out,
  output logic                  west_up_out,
  input  logic                  west_vec_valid_in,
  input  logic [VEC_BITS-1:0]   west_vec_data_in,
  input  logic                  west_sca_valid_in,
  input  logic [31:0]           west_sca_data_in,
  input  logic                  west_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0] west_ctl_token_in,
  input  logic                  west_vec_credit_in,
  input  logic                  west_sca_credit_in,
  input  logic                  west_ctl_credit_in,
  input  logic                  west_up_in,

  // Test
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int LINKS = PORT_LOCAL;

  logic [31:0]                   vector_route;
  logic [31:0]                   scalar_route;
  logic [31:0]                   control_route;
  logic [31:0]                   local_config;
  logic [31:0]                   compute_config;
  logic [31:0]                   accumulate_config;
  logic [31:0]                   memory_config;
  logic [31:0]                   write_base;
  logic [31:0]                   write_counter0;
  logic [31:0]                   write_counter1;
  logic [31:0]                   write_counter2;
  logic [31:0]                   read_base;
  logic [31:0]                   read_counter0;
  logic [31:0]                   read_counter1;
  logic [31:0]                   read_counter2;
  logic                          run;
  logic                          vec_to_compute;
  logic                          read_to_switch;

  logic [LINKS-1:0]              up_in;
  logic [LINKS-1:0]              up_out;
  logic [LINKS-1:0]              vec_valid_in;
  logic [LINKS-1:0][VEC_BITS-1:0] vec_data_in;
  logic [LINKS-1:0]              vec_credit_out;
  logic [LINKS-1:0]              vec_valid_out;
  logic [LINKS-1:0][VEC_BITS-1:0] vec_data_out;
  logic [LINKS-1:0]              vec_credit_in;
  logic [LINKS-1:0]              sca_valid_in;
  logic [LINKS-1:0][31:0]        sca_data_in;
  logic [LINKS-1:0]              sca_credit_out;
  logic [LINKS-1:0]              sca_valid_out;
  logic [LINKS-1:0][31:0]        sca_data_out;
  logic [LINKS-1:0]              sca_credit_in;
  logic [LINKS-1:0]              ctl_valid_in;
  logic [LINKS-1:0][TOKEN_BITS-1:0] ctl_token_in;
  logic [LINKS-1:0]              ctl_credit_out;
  logic [LINKS-1:0]              ctl_valid_out;
  logic [LINKS-1:0][TOKEN_BITS-1:0] ctl_token_out;
  logic [LINKS-1:0]              ctl_credit_in;

  logic                          local_vec_valid;
  logic [VEC_BITS-1:0]           local_vec_data;
  logic                          local_vec_pop;
  logic                          local_sca_valid;
  logic [31:0]                   local_sca_data;
  logic                          local_sca_pop;
  logic                          local_ctl_valid;
  logic [TOKEN_BITS-1:0]         local_ctl_token;
  logic                          local_ctl_pop;
  logic                          local_vec_valid_out;
  logic [VEC_BITS-1:0]           local_vec_data_out;
  logic                          local_vec_credit_in;
  logic                          local_sca_valid_out;
  logic [31:0]                   local_sca_data_out;
  logic                          local_sca_credit_in;
  logic                          local_ctl_valid_out;
  logic [TOKEN_BITS-1:0]         local_ctl_token_out;
  logic                          local_ctl_credit_in;

  logic                          compute_vector_credit;
  logic                          compute_read_valid;
  logic                          compute_read_pop;
  logic                          result_vector_valid;
  logic [VEC_BITS-1:0]           result_vector_data;
  logic                          memory_write_credit;
  logic                          memory_read_valid;
  logic [VEC_BITS-1:0]           memory_read_data;
  logic                          memory_read_pop;

  // Drive the chain outputs low until the chains are stitched
  assign scan_out = '0;

  // Configuration registers
  rdc_tile_config u_config (
    .clk(clk),
    .reset(reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data),
    .config_run(config_run),
    .run(run),
    .vector_route(vector_route),
    .scalar_route(scalar_route),
    .control_route(control_route),
    .local_config(local_config),
    .compute_config(compute_config),
    .accumulate_config(accumulate_config),
    .memory_config(memory_config),
    .write_base(write_base),
    .write_counter0(write_counter0),
    .write_counter1(write_counter1),
    .write_counter2(write_counter2),
    .read_base(read_base),
    .read_counter0(read_counter0),
    .read_counter1(read_counter1),
    .read_counter2(read_counter2)
  );

  assign vec_to_compute = local_config[0];
  assign read_to_switch = local_config[2];

  // Link ports in switch order
  assign up_in[PORT_NORTH] = north_up_in;
  assign vec_valid_in[PORT_NORTH] = north_vec_valid_in;
  assign vec_data_in[PORT_NORTH] = north_vec_data_in;
  assign vec_credit_in[PORT_NORTH] = north_vec_credit_in;
  assign sca_valid_in[PORT_NORTH] = north_sca_valid_in;
  assign sca_data_in[PORT_NORTH] = north_sca_data_in;
  assign sca_credit_in[PORT_NORTH] = north_sca_credit_in;
  assign ctl_valid_in[PORT_NORTH] = north_ctl_valid_in;
  assign ctl_token_in[PORT_NORTH] = north_ctl_token_in;
  assign ctl_credit_in[PORT_NORTH] = north_ctl_credit_in;
  assign north_up_out = up_out[PORT_NORTH];
  assign north_vec_valid_out = vec_valid_out[PORT_NORTH];
  assign north_vec_data_out = vec_data_out[PORT_NORTH];
  assign north_vec_credit_out = vec_credit_out[PORT_NORTH];
  assign north_sca_valid_out = sca_valid_out[PORT_NORTH];
  assign north_sca_data_out = sca_data_out[PORT_NORTH];
  assign north_sca_credit_out = sca_credit_out[PORT_NORTH];
  assign north_ctl_valid_out = ctl_valid_out[PORT_NORTH];
  assign north_ctl_token_out = ctl_token_out[PORT_NORTH];
  assign north_ctl_credit_out = ctl_credit_out[PORT_NORTH];

  assign up_in[PORT_EAST] = east_up_in;
  assign vec_valid_in[PORT_EAST] = east_vec_valid_in;
  assign vec_data_in[PORT_EAST] = east_vec_data_in;
  assign vec_credit_in[PORT_EAST] = east_vec_credit_in;
  assign sca_valid_in[PORT_EAST] = east_sca_valid_in;
  assign sca_data_in[PORT_EAST] = east_sca_data_in;
  assign sca_credit_in[PORT_EAST] = east_sca_credit_in;
  assign ctl_valid_in[PORT_EAST] = east_ctl_valid_in;
  assign ctl_token_in[PORT_EAST] = east_ctl_token_in;
  assign ctl_credit_in[PORT_EAST] = east_ctl_credit_in;
  assign east_up_out = up_out[PORT_EAST];
  assign east_vec_valid_out = vec_valid_out[PORT_EAST];
  assign east_vec_data_out = vec_data_out[PORT_EAST];
  assign east_vec_credit_out = vec_credit_out[PORT_EAST];
  assign east_sca_valid_out = sca_valid_out[PORT_EAST];
  assign east_sca_data_out = sca_data_out[PORT_EAST];
  assign east_sca_credit_out = sca_credit_out[PORT_EAST];
  assign east_ctl_valid_out = ctl_valid_out[PORT_EAST];
  assign east_ctl_token_out = ctl_token_out[PORT_EAST];
  assign east_ctl_credit_out = ctl_credit_out[PORT_EAST];

  assign up_in[PORT_SOUTH] = south_up_in;
  assign vec_valid_in[PORT_SOUTH] = south_vec_valid_in;
  assign vec_data_in[PORT_SOUTH] = south_vec_data_in;
  assign vec_credit_in[PORT_SOUTH] = south_vec_credit_in;
  assign sca_valid_in[PORT_SOUTH] = south_sca_valid_in;
  assign sca_data_in[PORT_SOUTH] = south_sca_data_in;
  assign sca_credit_in[PORT_SOUTH] = south_sca_credit_in;
  assign ctl_valid_in[PORT_SOUTH] = south_ctl_valid_in;
  assign ctl_token_in[PORT_SOUTH] = south_ctl_token_in;
  assign ctl_credit_in[PORT_SOUTH] = south_ctl_credit_in;
  assign south_up_out = up_out[PORT_SOUTH];
  assign south_vec_valid_out = vec_valid_out[PORT_SOUTH];
  assign south_vec_data_out = vec_data_out[PORT_SOUTH];
  assign south_vec_credit_out = vec_credit_out[PORT_SOUTH];
  assign south_sca_valid_out = sca_valid_out[PORT_SOUTH];
  assign south_sca_data_out = sca_data_out[PORT_SOUTH];
  assign south_sca_credit_out = sca_credit_out[PORT_SOUTH];
  assign south_ctl_valid_out = ctl_valid_out[PORT_SOUTH];
  assign south_ctl_token_out = ctl_token_out[PORT_SOUTH];
  assign south_ctl_credit_out = ctl_credit_out[PORT_SOUTH];

  assign up_in[PORT_WEST] = west_up_in;
  assign vec_valid_in[PORT_WEST] = west_vec_valid_in;
  assign vec_data_in[PORT_WEST] = west_vec_data_in;
  assign vec_credit_in[PORT_WEST] = west_vec_credit_in;
  assign sca_valid_in[PORT_WEST] = west_sca_valid_in;
  assign sca_data_in[PORT_WEST] = west_sca_data_in;
  assign sca_credit_in[PORT_WEST] = west_sca_credit_in;
  assign ctl_valid_in[PORT_WEST] = west_ctl_valid_in;
  assign ctl_token_in[PORT_WEST] = west_ctl_token_in;
  assign ctl_credit_in[PORT_WEST] = west_ctl_credit_in;
  assign west_up_out = up_out[PORT_WEST];
  assign west_vec_valid_out = vec_valid_out[PORT_WEST];
  assign west_vec_data_out = vec_data_out[PORT_WEST];
  assign west_vec_credit_out = vec_credit_out[PORT_WEST];
  assign west_sca_valid_out = sca_valid_out[PORT_WEST];
  assign west_sca_data_out = sca_data_out[PORT_WEST];
  assign west_sca_credit_out = sca_credit_out[PORT_WEST];
  assign west_ctl_valid_out = ctl_valid_out[PORT_WEST];
  assign west_ctl_token_out = ctl_token_out[PORT_WEST];
  assign west_ctl_credit_out = ctl_credit_out[PORT_WEST];

  // Switch box
  rdc_switch u_switch (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .vector_route(vector_route[14:0]),
    .scalar_route(scalar_route[14:0]),
    .control_route(control_route[14:0]),
    .up_in(up_in),
    .up_out(up_out),
    .vec_valid_in(vec_valid_in),
    .vec_data_in(vec_data_in),
    .vec_credit_out(vec_credit_out),
    .vec_valid_out(vec_valid_out),
    .vec_data_out(vec_data_out),
    .vec_credit_in(vec_credit_in),
    .sca_valid_in(sca_valid_in),
    .sca_data_in(sca_data_in),
    .sca_credit_out(sca_credit_out),
    .sca_valid_out(sca_valid_out),
    .sca_data_out(sca_data_out),
    .sca_credit_in(sca_credit_in),
    .ctl_valid_in(ctl_valid_in),
    .ctl_token_in(ctl_token_in),
    .ctl_credit_out(ctl_credit_out),
    .ctl_valid_out(ctl_valid_out),
    .ctl_token_out(ctl_token_out),
    .ctl_credit_in(ctl_credit_in),
    .local_vec_valid(local_vec_valid),
    .local_vec_data(local_vec_data),
    .local_vec_pop(local_vec_pop),
    .local_sca_valid(local_sca_valid),
    .local_sca_data(local_sca_data),
    .local_sca_pop(local_sca_pop),
    .local_ctl_valid(local_ctl_valid),
    .local_ctl_token(local_ctl_token),
    .local_ctl_pop(local_ctl_pop),
    .local_vec_valid_out(local_vec_valid_out),
    .local_vec_data_out(local_vec_data_out),
    .local_vec_credit_in(local_vec_credit_in),
    .local_sca_valid_out(local_sca_valid_out),
    .local_sca_data_out(local_sca_data_out),
    .local_sca_credit_in(local_sca_credit_in),
    .local_ctl_valid_out(local_ctl_valid_out),
    .local_ctl_token_out(local_ctl_token_out),
    .local_ctl_credit_in(local_ctl_credit_in)
  );

  // Local vector output to one unit, credit from the same unit
  assign local_vec_credit_in = vec_to_compute ? compute_vector_credit : memory_write_credit;

  // Local vector input from the read-return queue or the result queue
  assign local_vec_valid = read_to_switch ? memory_read_valid : result_vector_valid;
  assign local_vec_data = read_to_switch ? memory_read_data : result_vector_data;
  assign compute_read_valid = memory_read_valid && !read_to_switch;
  assign memory_read_pop = read_to_switch ? local_vec_pop : compute_read_pop;

  // Compute unit
  rdc_compute_unit u_compute (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .compute_config(compute_config),
    .accumulate_config(accumulate_config),
    .local_config(local_config),
    .scalar_valid(local_sca_valid_out),
    .scalar_data(local_sca_data_out),
    .scalar_credit(local_sca_credit_in),
    .vector_valid(local_vec_valid_out && vec_to_compute),
    .vector_data(local_vec_data_out),
    .vector_credit(compute_vector_credit),
    .read_valid(compute_read_valid),
    .read_data(memory_read_data),
    .read_pop(compute_read_pop),
    .result_vector_valid(result_vector_valid),
    .result_vector_data(result_vector_data),
    .result_vector_pop(local_vec_pop && !read_to_switch),
    .result_scalar_valid(local_sca_valid),
    .result_scalar_data(local_sca_data),
    .result_scalar_pop(local_sca_pop)
  );

  // Memory unit
  rdc_memory_unit u_memory (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .local_config(local_config),
    .memory_config(memory_config),
    .write_base(write_base),
    .write_counter0(write_counter0),
    .write_counter1(write_counter1),
    .write_counter2(write_counter2),
    .read_base(read_base),
    .read_counter0(read_counter0),
    .read_counter1(read_counter1),
    .read_counter2(read_counter2),
    .write_valid(local_vec_valid_out && !vec_to_compute),
    .write_data(local_vec_data_out),
    .write_credit(memory_write_credit),
    .read_valid(memory_read_valid),
    .read_data(memory_read_data),
    .read_pop(memory_read_pop),
    .token_valid(local_ctl_valid),
    .token_data(local_ctl_token),
    .token_pop(local_ctl_pop),
    .token_in_valid(local_ctl_valid_out),
    .token_in_data(local_ctl_token_out),
    .token_in_credit(local_ctl_credit_in)
  );

endmodule
