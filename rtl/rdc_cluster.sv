// Cluster top

module rdc_cluster
  import rdc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lite_rst_n,
  input  logic                        test_clk,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out,

  output logic [AXI_ID_BITS-1:0]      m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0]    m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic [2:0]                  m_axi_awsize,
  output logic [1:0]                  m_axi_awburst,
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [AXI_DATA_BITS-1:0]    m_axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0]  m_axi_wstrb,
  output logic                        m_axi_wlast,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  input  logic [AXI_ID_BITS-1:0]      m_axi_bid,
  input  logic [1:0]                  m_axi_bresp,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  output logic [AXI_ID_BITS-1:0]      m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0]    m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  input  logic [AXI_ID_BITS-1:0]      m_axi_rid,
  input  logic [AXI_DATA_BITS-1:0]    m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  input  logic [AXIL_ADDR_BITS-1:0]   s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0]   s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  output logic                        s_axil_phase,

  output logic                        link_north0_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_north0_vec_data_out,
  output logic                        link_north0_sca_valid_out,
  output logic [32-1:0]               link_north0_sca_data_out,
  output logic                        link_north0_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_north0_ctl_token_out,
  output logic                        link_north0_vec_credit_out,
  output logic                        link_north0_sca_credit_out,
  output logic                        link_north0_ctl_credit_out,
  output logic                        link_north0_up_out,
  input  logic                        link_north0_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_north0_vec_data_in,
  input  logic                        link_north0_sca_valid_in,
  input  logic [32-1:0]               link_north0_sca_data_in,
  input  logic                        link_north0_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_north0_ctl_token_in,
  input  logic                        link_north0_vec_credit_in,
  input  logic                        link_north0_sca_credit_in,
  input  logic                        link_north0_ctl_credit_in,
  input  logic                        link_north0_up_in,

  output logic                        link_north1_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_north1_vec_data_out,
  output logic                        link_north1_sca_valid_out,
  output logic [32-1:0]               link_north1_sca_data_out,
  output logic                        link_north1_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_north1_ctl_token_out,
  output logic                        link_north1_vec_credit_out,
  output logic                        link_north1_sca_credit_out,
  output logic                        link_north1_ctl_credit_out,
  output logic                        link_north1_up_out,
  input  logic                        link_north1_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_north1_vec_data_in,
  input  logic                        link_north1_sca_valid_in,
  input  logic [32-1:0]               link_north1_sca_data_in,
  input  logic                        link_north1_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_north1_ctl_token_in,
  input  logic                        link_north1_vec_credit_in,
  input  logic                        link_north1_sca_credit_in,
  input  logic                        link_north1_ctl_credit_in,
  input  logic                        link_north1_up_in,

  output logic                        link_north2_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_north2_vec_data_out,
  output logic                        link_north2_sca_valid_out,
  output logic [32-1:0]               link_north2_sca_data_out,
  output logic                        link_north2_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_north2_ctl_token_out,
  output logic                        link_north2_vec_credit_out,
  output logic                        link_north2_sca_credit_out,
  output logic                        link_north2_ctl_credit_out,
  output logic                        link_north2_up_out,
  input  logic                        link_north2_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_north2_vec_data_in,
  input  logic                        link_north2_sca_valid_in,
  input  logic [32-1:0]               link_north2_sca_data_in,
  input  logic                        link_north2_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_north2_ctl_token_in,
  input  logic                        link_north2_vec_credit_in,
  input  logic                        link_north2_sca_credit_in,
  input  logic                        link_north2_ctl_credit_in,
  input  logic                        link_north2_up_in,

  output logic                        link_north3_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_north3_vec_data_out,
  output logic                        link_north3_sca_valid_out,
  output logic [32-1:0]               link_north3_sca_data_out,
  output logic                        link_north3_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_north3_ctl_token_out,
  output logic                        link_north3_vec_credit_out,
  output logic                        link_north3_sca_credit_out,
  output logic                        link_north3_ctl_credit_out,
  output logic                        link_north3_up_out,
  input  logic                        link_north3_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_north3_vec_data_in,
  input  logic                        link_north3_sca_valid_in,
  input  logic [32-1:0]               link_north3_sca_data_in,
  input  logic                        link_north3_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_north3_ctl_token_in,
  input  logic                        link_north3_vec_credit_in,
  input  logic                        link_north3_sca_credit_in,
  input  logic                        link_north3_ctl_credit_in,
  input  logic                        link_north3_up_in,

  output logic                        link_east0_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_east0_vec_data_out,
  output logic                        link_east0_sca_valid_out,
  output logic [32-1:0]               link_east0_sca_data_out,
  output logic                        link_east0_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_east0_ctl_token_out,
  output logic                        link_east0_vec_credit_out,
  output logic                        link_east0_sca_credit_out,
  output logic                        link_east0_ctl_credit_out,
  output logic                        link_east0_up_out,
  input  logic                        link_east0_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_east0_vec_data_in,
  input  logic                        link_east0_sca_valid_in,
  input  logic [32-1:0]               link_east0_sca_data_in,
  input  logic                        link_east0_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_east0_ctl_token_in,
  input  logic                        link_east0_vec_credit_in,
  input  logic                        link_east0_sca_credit_in,
  input  logic                        link_east0_ctl_credit_in,
  input  logic                        link_east0_up_in,

  output logic                        link_east1_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_east1_vec_data_out,
  output logic                        link_east1_sca_valid_out,
  output logic [32-1:0]               link_east1_sca_data_out,
  output logic                        link_east1_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_east1_ctl_token_out,
  output logic                        link_east1_vec_credit_out,
  output logic                        link_east1_sca_credit_out,
  output logic                        link_east1_ctl_credit_out,
  output logic                        link_east1_up_out,
  input  logic                        link_east1_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_east1_vec_data_in,
  input  logic                        link_east1_sca_valid_in,
  input  logic [32-1:0]               link_east1_sca_data_in,
  input  logic                        link_east1_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_east1_ctl_token_in,
  input  logic                        link_east1_vec_credit_in,
  input  logic                        link_east1_sca_credit_in,
  input  logic                        link_east1_ctl_credit_in,
  input  logic                        link_east1_up_in,

  output logic                        link_west0_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_west0_vec_data_out,
  output logic                        link_west0_sca_valid_out,
  output logic [32-1:0]               link_west0_sca_data_out,
  output logic                        link_west0_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_west0_ctl_token_out,
  output logic                        link_west0_vec_credit_out,
  output logic                        link_west0_sca_credit_out,
  output logic                        link_west0_ctl_credit_out,
  output logic                        link_west0_up_out,
  input  logic                        link_west0_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_west0_vec_data_in,
  input  logic                        link_west0_sca_valid_in,
  input  logic [32-1:0]               link_west0_sca_data_in,
  input  logic                        link_west0_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_west0_ctl_token_in,
  input  logic                        link_west0_vec_credit_in,
  input  logic                        link_west0_sca_credit_in,
  input  logic                        link_west0_ctl_credit_in,
  input  logic                        link_west0_up_in,

  output logic                        link_west1_vec_valid_out,
  output logic [VEC_BITS-1:0]         link_west1_vec_data_out,
  output logic                        link_west1_sca_valid_out,
  output logic [32-1:0]               link_west1_sca_data_out,
  output logic                        link_west1_ctl_valid_out,
  output logic [TOKEN_BITS-1:0]       link_west1_ctl_token_out,
  output logic                        link_west1_vec_credit_out,
  output logic                        link_west1_sca_credit_out,
  output logic                        link_west1_ctl_credit_out,
  output logic                        link_west1_up_out,
  input  logic                        link_west1_vec_valid_in,
  input  logic [VEC_BITS-1:0]         link_west1_vec_data_in,
  input  logic                        link_west1_sca_valid_in,
  input  logic [32-1:0]               link_west1_sca_data_in,
  input  logic                        link_west1_ctl_valid_in,
  input  logic [TOKEN_BITS-1:0]       link_west1_ctl_token_in,
  input  logic                        link_west1_vec_credit_in,
  input  logic                        link_west1_sca_credit_in,
  input  logic                        link_west1_ctl_credit_in,
  input  logic                        link_west1_up_in
);

  // Clock multiplexers and shift phases
  logic shift_phase0;
  logic shift_phase1;
  logic shift_phase2;
  logic shift_phase3;
  logic scan_enable;
  logic shared_clock;
  logic [15:0] row_scan_out;
  logic divided_clock;
  logic control_clock;
  logic divider_load;
  logic control_phase;
  logic [TILE_COLUMNS-1:0] column_clock;

  rdc_test_controller u_test_controller (
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .shift_phase0(shift_phase0),
    .shift_phase1(shift_phase1),
    .shift_phase2(shift_phase2),
    .shift_phase3(shift_phase3),
    .scan_enable(scan_enable)
  );

  rdc_clock_mux u_clock_mux_shared (
    .functional_clock(clk),
    .test_clock(shift_phase0),
    .test_mode(test_mode),
    .clock(shared_clock)
  );

  rdc_clock_mux u_clock_mux_column0 (
    .functional_clock(clk),
    .test_clock(shift_phase0),
    .test_mode(test_mode),
    .clock(column_clock[0])
  );

  rdc_clock_mux u_clock_mux_column1 (
    .functional_clock(clk),
    .test_clock(shift_phase1),
    .test_mode(test_mode),
    .clock(column_clock[1])
  );

  rdc_clock_mux u_clock_mux_column2 (
    .functional_clock(clk),
    .test_clock(shift_phase2),
    .test_mode(test_mode),
    .clock(column_clock[2])
  );

  rdc_clock_mux u_clock_mux_column3 (
    .functional_clock(clk),
    .test_clock(shift_phase3),
    .test_mode(test_mode),
    .clock(column_clock[3])
  );

  rdc_clock_divider u_clock_divider (
    .clk(shared_clock),
    .load(divider_load),
    .divided_clock(divided_clock)
  );

  rdc_clock_mux u_clock_mux_control (
    .functional_clock(divided_clock),
    .test_clock(shift_phase0),
    .test_mode(test_mode),
    .clock(control_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic lite_reset_n;
  logic core_reset;
  logic lite_reset;
  logic port_reset;

  rdc_synchronizer u_core_reset_synchronizer (
    .clk(shared_clock),
    .data_in(rst_n),
    .data_out(core_reset_n)
  );

  rdc_synchronizer u_lite_reset_synchronizer (
    .clk(shared_clock),
    .data_in(lite_rst_n),
    .data_out(lite_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign lite_reset = !lite_reset_n;
  assign port_reset = core_reset && lite_reset;

  // Control reset release
  logic lite_reset_held;
  logic control_stop;
  logic control_stop_held;
  logic control_reset;
  logic [2:0] release_count;

  assign divider_load = !lite_reset && control_stop && release_count == 3'd0;

  // Change control_stop and control_reset only on falling edges of clk_ctrl.
  // control_stop closes the AXI4-Lite slave one clk_ctrl cycle before
  // control_reset takes effect, and both end two clk_ctrl cycles after the
  // divider load. The held copies make both known before the divider is.
  always_ff @(posedge shared_clock) begin
    lite_reset_held <= lite_reset;
    control_stop_held <= control_stop;
    if (lite_reset) begin
      release_count <= 3'd0;
      if (control_phase || lite_reset_held) begin
        control_stop <= 1'b1;
      end
      if (control_stop && (control_phase || control_stop_held)) begin
        control_reset <= 1'b1;
      end
    end else if (control_stop) begin
      release_count <= release_count + 3'd1;
      if (release_count == 3'd4) begin
        control_stop <= 1'b0;
        control_reset <= 1'b0;
      end
    end
  end

  // Follow clk_ctrl on clk
  always_ff @(posedge shared_clock) begin
    if (divider_load) begin
      control_phase <= 1'b0;
    end else begin
      control_phase <= !control_phase;
    end
  end

  assign s_axil_phase = control_phase;

  // Close the AXI4-Lite readies at the first rising edge of clk_ctrl that can see the reset.
  // The synchronizer output may change at a rising edge of clk_ctrl, and the slave must not
  // take it in that same edge, so it is passed on only after a falling edge or from the held copy.
  logic lite_closing;

  assign lite_closing = lite_reset && (!control_phase || lite_reset_held);

  // Register the tile reset apart from the shared logic's. Keep it active
  // low in the register so that a zero start holds the tiles in reset.
  logic tile_reset_n;
  logic tile_reset;

  always_ff @(posedge shared_clock) begin
    tile_reset_n <= core_reset_n;
  end

  assign tile_reset = !tile_reset_n;

  // AXI4-Lite slave and control registers
  logic                      register_write_valid;
  logic [AXIL_ADDR_BITS-1:0] register_write_address;
  logic [31:0]               register_write_data;
  logic [3:0]                register_write_strobe;
  logic [1:0]                register_write_response;
  logic [AXIL_ADDR_BITS-1:0] register_read_address;
  logic [31:0]               register_read_data;
  logic [1:0]                register_read_response;

  rdc_axil_slave u_axil_slave (
    .clk(control_clock),
    .reset(control_reset),
    .stop(control_stop),
    .closing(lite_closing),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .write_valid(register_write_valid),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .write_response(register_write_response),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .read_response(register_read_response)
  );

  logic                                     load_start;
  logic [AXI_ADDR_BITS-1:0]                 load_address;
  logic [8:0]                               load_count;
  logic                                     load_busy;
  logic                                     config_run;
  logic [STREAM_CHANNELS-1:0]               channel_start;
  logic [STREAM_CHANNELS-1:0]               channel_gather;
  logic [STREAM_CHANNELS*AXI_ADDR_BITS-1:0] channel_base;
  logic [STREAM_CHANNELS*16-1:0]            channel_count0;
  logic [STREAM_CHANNELS*16-1:0]            channel_count1;
  logic [STREAM_CHANNELS*16-1:0]            channel_count2;
  logic [STREAM_CHANNELS*32-1:0]            channel_stride1;
  logic [STREAM_CHANNELS*32-1:0]            channel_stride2;
  logic [STREAM_CHANNELS-1:0]               channel_busy;
  logic                                     quiesce;
  logic                                     read_error;
  logic                                     write_error;

  rdc_control_registers u_control_registers (
    .clk(shared_clock),
    .control_clock(control_clock),
    .control_reset(control_reset),
    .control_phase(control_phase),
    .scan_enable(scan_enable),
    .write_valid(register_write_valid),
    .write_address(register_write_address),
    .write_data(register_write_data),
    .write_strobe(register_write_strobe),
    .write_response(register_write_response),
    .read_address(register_read_address),
    .read_data(register_read_data),
    .read_response(register_read_response),
    .load_start(load_start),
    .load_address(load_address),
    .load_count(load_count),
    .load_busy(load_busy),
    .config_run(config_run),
    .channel_start(channel_start),
    .channel_gather(channel_gather),
    .channel_base(channel_base),
    .channel_count0(channel_count0),
    .channel_count1(channel_count1),
    .channel_count2(channel_count2),
    .channel_stride1(channel_stride1),
    .channel_stride2(channel_stride2),
    .channel_busy(channel_busy),
    .quiesce(quiesce),
    .read_error(read_error),
    .write_error(write_error),
    .core_reset(core_reset)
  );

  // Configuration loader
  logic                     loader_request;
  logic [AXI_ADDR_BITS-1:0] loader_address;
  logic [8:0]               loader_beats;
  logic                     loader_request_ready;
  logic                     loader_beat_valid;
  logic [AXI_DATA_BITS-1:0] loader_beat_data;
  logic                     config_valid;
  logic [7:0]               config_address;
  logic [AXI_DATA_BITS-1:0] config_data;

  rdc_loader u_loader (
    .clk(shared_clock),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .load_start(load_start),
    .load_address(load_address),
    .load_count(load_count),
    .load_busy(load_busy),
    .loader_request(loader_request),
    .loader_address(loader_address),
    .loader_beats(loader_beats),
    .loader_request_ready(loader_request_ready),
    .loader_beat_valid(loader_beat_valid),
    .loader_beat_data(loader_beat_data),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data),
    .config_run(config_run)
  );

  // Tile switch outputs, indexed by tile 4 x row + column
  logic [TILES-1:0] north_vec_valid_out;
  logic [VEC_BITS-1:0] north_vec_data_out [TILES];
  logic [TILES-1:0] north_sca_valid_out;
  logic [32-1:0] north_sca_data_out [TILES];
  logic [TILES-1:0] north_ctl_valid_out;
  logic [TOKEN_BITS-1:0] north_ctl_token_out [TILES];
  logic [TILES-1:0] north_vec_credit_out;
  logic [TILES-1:0] north_sca_credit_out;
  logic [TILES-1:0] north_ctl_credit_out;
  logic [TILES-1:0] north_up_out;

  logic [TILES-1:0] east_vec_valid_out;
  logic [VEC_BITS-1:0] east_vec_data_out [TILES];
  logic [TILES-1:0] east_sca_valid_out;
  logic [32-1:0] east_sca_data_out [TILES];
  logic [TILES-1:0] east_ctl_valid_out;
  logic [TOKEN_BITS-1:0] east_ctl_token_out [TILES];
  logic [TILES-1:0] east_vec_credit_out;
  logic [TILES-1:0] east_sca_credit_out;
  logic [TILES-1:0] east_ctl_credit_out;
  logic [TILES-1:0] east_up_out;

  logic [TILES-1:0] south_vec_valid_out;
  logic [VEC_BITS-1:0] south_vec_data_out [TILES];
  logic [TILES-1:0] south_sca_valid_out;
  logic [32-1:0] south_sca_data_out [TILES];
  logic [TILES-1:0] south_ctl_valid_out;
  logic [TOKEN_BITS-1:0] south_ctl_token_out [TILES];
  logic [TILES-1:0] south_vec_credit_out;
  logic [TILES-1:0] south_sca_credit_out;
  logic [TILES-1:0] south_ctl_credit_out;
  logic [TILES-1:0] south_up_out;

  logic [TILES-1:0] west_vec_valid_out;
  logic [VEC_BITS-1:0] west_vec_data_out [TILES];
  logic [TILES-1:0] west_sca_valid_out;
  logic [32-1:0] west_sca_data_out [TILES];
  logic [TILES-1:0] west_ctl_valid_out;
  logic [TOKEN_BITS-1:0] west_ctl_token_out [TILES];
  logic [TILES-1:0] west_vec_credit_out;
  logic [TILES-1:0] west_sca_credit_out;
  logic [TILES-1:0] west_ctl_credit_out;
  logic [TILES-1:0] west_up_out;

  // Stream links to the south ports of the lower tiles
  logic [STREAM_PORTS-1:0] stream_vec_valid_out;
  logic [STREAM_PORTS*VEC_BITS-1:0] stream_vec_data_out;
  logic [STREAM_PORTS-1:0] stream_sca_valid_out;
  logic [STREAM_PORTS*32-1:0] stream_sca_data_out;
  logic [STREAM_PORTS-1:0] stream_ctl_valid_out;
  logic [STREAM_PORTS*TOKEN_BITS-1:0] stream_ctl_token_out;
  logic [STREAM_PORTS-1:0] stream_vec_credit_out;
  logic [STREAM_PORTS-1:0] stream_sca_credit_out;
  logic [STREAM_PORTS-1:0] stream_ctl_credit_out;
  logic [STREAM_PORTS-1:0] stream_up_out;
  logic [STREAM_PORTS-1:0] stream_vec_valid_in;
  logic [STREAM_PORTS*VEC_BITS-1:0] stream_vec_data_in;
  logic [STREAM_PORTS-1:0] stream_sca_valid_in;
  logic [STREAM_PORTS*32-1:0] stream_sca_data_in;
  logic [STREAM_PORTS-1:0] stream_ctl_valid_in;
  logic [STREAM_PORTS*TOKEN_BITS-1:0] stream_ctl_token_in;
  logic [STREAM_PORTS-1:0] stream_vec_credit_in;
  logic [STREAM_PORTS-1:0] stream_sca_credit_in;
  logic [STREAM_PORTS-1:0] stream_ctl_credit_in;
  logic [STREAM_PORTS-1:0] stream_up_in;

  for (genvar column = 0; column < STREAM_PORTS; column++) begin : g_stream
    assign stream_vec_valid_in[column] = south_vec_valid_out[column];
    assign stream_vec_data_in[column*VEC_BITS +: VEC_BITS] = south_vec_data_out[column];
    assign stream_sca_valid_in[column] = south_sca_valid_out[column];
    assign stream_sca_data_in[column*32 +: 32] = south_sca_data_out[column];
    assign stream_ctl_valid_in[column] = south_ctl_valid_out[column];
    assign stream_ctl_token_in[column*TOKEN_BITS +: TOKEN_BITS] = south_ctl_token_out[column];
    assign stream_vec_credit_in[column] = south_vec_credit_out[column];
    assign stream_sca_credit_in[column] = south_sca_credit_out[column];
    assign stream_ctl_credit_in[column] = south_ctl_credit_out[column];
    assign stream_up_in[column] = south_up_out[column];
  end

  // Stream ports, coalescer and AXI4 master
  rdc_memory_system u_memory_system (
    .clk(shared_clock),
    .column_clock(column_clock),
    .core_reset(core_reset),
    .port_reset(port_reset),
    .scan_en(scan_enable),
    .channel_start(channel_start),
    .channel_gather(channel_gather),
    .channel_base(channel_base),
    .channel_count0(channel_count0),
    .channel_count1(channel_count1),
    .channel_count2(channel_count2),
    .channel_stride1(channel_stride1),
    .channel_stride2(channel_stride2),
    .channel_busy(channel_busy),
    .loader_request(loader_request),
    .loader_address(loader_address),
    .loader_beats(loader_beats),
    .loader_request_ready(loader_request_ready),
    .loader_beat_valid(loader_beat_valid),
    .loader_beat_data(loader_beat_data),
    .quiesce(quiesce),
    .read_error(read_error),
    .write_error(write_error),
    .stream_vec_valid_out(stream_vec_valid_out),
    .stream_vec_data_out(stream_vec_data_out),
    .stream_sca_valid_out(stream_sca_valid_out),
    .stream_sca_data_out(stream_sca_data_out),
    .stream_ctl_valid_out(stream_ctl_valid_out),
    .stream_ctl_token_out(stream_ctl_token_out),
    .stream_vec_credit_out(stream_vec_credit_out),
    .stream_sca_credit_out(stream_sca_credit_out),
    .stream_ctl_credit_out(stream_ctl_credit_out),
    .stream_up_out(stream_up_out),
    .stream_vec_valid_in(stream_vec_valid_in),
    .stream_vec_data_in(stream_vec_data_in),
    .stream_sca_valid_in(stream_sca_valid_in),
    .stream_sca_data_in(stream_sca_data_in),
    .stream_ctl_valid_in(stream_ctl_valid_in),
    .stream_ctl_token_in(stream_ctl_token_in),
    .stream_vec_credit_in(stream_vec_credit_in),
    .stream_sca_credit_in(stream_sca_credit_in),
    .stream_ctl_credit_in(stream_ctl_credit_in),
    .stream_up_in(stream_up_in),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  // Tiles
  rdc_tile u_tile_0_0 (
    .clk(column_clock[0]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[31:0]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[0]),
    .north_vec_data_out(north_vec_data_out[0]),
    .north_sca_valid_out(north_sca_valid_out[0]),
    .north_sca_data_out(north_sca_data_out[0]),
    .north_ctl_valid_out(north_ctl_valid_out[0]),
    .north_ctl_token_out(north_ctl_token_out[0]),
    .north_vec_credit_out(north_vec_credit_out[0]),
    .north_sca_credit_out(north_sca_credit_out[0]),
    .north_ctl_credit_out(north_ctl_credit_out[0]),
    .north_up_out(north_up_out[0]),
    .north_vec_valid_in(south_vec_valid_out[4]),
    .north_vec_data_in(south_vec_data_out[4]),
    .north_sca_valid_in(south_sca_valid_out[4]),
    .north_sca_data_in(south_sca_data_out[4]),
    .north_ctl_valid_in(south_ctl_valid_out[4]),
    .north_ctl_token_in(south_ctl_token_out[4]),
    .north_vec_credit_in(south_vec_credit_out[4]),
    .north_sca_credit_in(south_sca_credit_out[4]),
    .north_ctl_credit_in(south_ctl_credit_out[4]),
    .north_up_in(south_up_out[4]),
    .east_vec_valid_out(east_vec_valid_out[0]),
    .east_vec_data_out(east_vec_data_out[0]),
    .east_sca_valid_out(east_sca_valid_out[0]),
    .east_sca_data_out(east_sca_data_out[0]),
    .east_ctl_valid_out(east_ctl_valid_out[0]),
    .east_ctl_token_out(east_ctl_token_out[0]),
    .east_vec_credit_out(east_vec_credit_out[0]),
    .east_sca_credit_out(east_sca_credit_out[0]),
    .east_ctl_credit_out(east_ctl_credit_out[0]),
    .east_up_out(east_up_out[0]),
    .east_vec_valid_in(west_vec_valid_out[1]),
    .east_vec_data_in(west_vec_data_out[1]),
    .east_sca_valid_in(west_sca_valid_out[1]),
    .east_sca_data_in(west_sca_data_out[1]),
    .east_ctl_valid_in(west_ctl_valid_out[1]),
    .east_ctl_token_in(west_ctl_token_out[1]),
    .east_vec_credit_in(west_vec_credit_out[1]),
    .east_sca_credit_in(west_sca_credit_out[1]),
    .east_ctl_credit_in(west_ctl_credit_out[1]),
    .east_up_in(west_up_out[1]),
    .south_vec_valid_out(south_vec_valid_out[0]),
    .south_vec_data_out(south_vec_data_out[0]),
    .south_sca_valid_out(south_sca_valid_out[0]),
    .south_sca_data_out(south_sca_data_out[0]),
    .south_ctl_valid_out(south_ctl_valid_out[0]),
    .south_ctl_token_out(south_ctl_token_out[0]),
    .south_vec_credit_out(south_vec_credit_out[0]),
    .south_sca_credit_out(south_sca_credit_out[0]),
    .south_ctl_credit_out(south_ctl_credit_out[0]),
    .south_up_out(south_up_out[0]),
    .south_vec_valid_in(stream_vec_valid_out[0]),
    .south_vec_data_in(stream_vec_data_out[0*VEC_BITS +: VEC_BITS]),
    .south_sca_valid_in(stream_sca_valid_out[0]),
    .south_sca_data_in(stream_sca_data_out[0*32 +: 32]),
    .south_ctl_valid_in(stream_ctl_valid_out[0]),
    .south_ctl_token_in(stream_ctl_token_out[0*TOKEN_BITS +: TOKEN_BITS]),
    .south_vec_credit_in(stream_vec_credit_out[0]),
    .south_sca_credit_in(stream_sca_credit_out[0]),
    .south_ctl_credit_in(stream_ctl_credit_out[0]),
    .south_up_in(stream_up_out[0]),
    .west_vec_valid_out(west_vec_valid_out[0]),
    .west_vec_data_out(west_vec_data_out[0]),
    .west_sca_valid_out(west_sca_valid_out[0]),
    .west_sca_data_out(west_sca_data_out[0]),
    .west_ctl_valid_out(west_ctl_valid_out[0]),
    .west_ctl_token_out(west_ctl_token_out[0]),
    .west_vec_credit_out(west_vec_credit_out[0]),
    .west_sca_credit_out(west_sca_credit_out[0]),
    .west_ctl_credit_out(west_ctl_credit_out[0]),
    .west_up_out(west_up_out[0]),
    .west_vec_valid_in(link_west0_vec_valid_in),
    .west_vec_data_in(link_west0_vec_data_in),
    .west_sca_valid_in(link_west0_sca_valid_in),
    .west_sca_data_in(link_west0_sca_data_in),
    .west_ctl_valid_in(link_west0_ctl_valid_in),
    .west_ctl_token_in(link_west0_ctl_token_in),
    .west_vec_credit_in(link_west0_vec_credit_in),
    .west_sca_credit_in(link_west0_sca_credit_in),
    .west_ctl_credit_in(link_west0_ctl_credit_in),
    .west_up_in(link_west0_up_in),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_0_1 (
    .clk(column_clock[1]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[63:32]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[1]),
    .north_vec_data_out(north_vec_data_out[1]),
    .north_sca_valid_out(north_sca_valid_out[1]),
    .north_sca_data_out(north_sca_data_out[1]),
    .north_ctl_valid_out(north_ctl_valid_out[1]),
    .north_ctl_token_out(north_ctl_token_out[1]),
    .north_vec_credit_out(north_vec_credit_out[1]),
    .north_sca_credit_out(north_sca_credit_out[1]),
    .north_ctl_credit_out(north_ctl_credit_out[1]),
    .north_up_out(north_up_out[1]),
    .north_vec_valid_in(south_vec_valid_out[5]),
    .north_vec_data_in(south_vec_data_out[5]),
    .north_sca_valid_in(south_sca_valid_out[5]),
    .north_sca_data_in(south_sca_data_out[5]),
    .north_ctl_valid_in(south_ctl_valid_out[5]),
    .north_ctl_token_in(south_ctl_token_out[5]),
    .north_vec_credit_in(south_vec_credit_out[5]),
    .north_sca_credit_in(south_sca_credit_out[5]),
    .north_ctl_credit_in(south_ctl_credit_out[5]),
    .north_up_in(south_up_out[5]),
    .east_vec_valid_out(east_vec_valid_out[1]),
    .east_vec_data_out(east_vec_data_out[1]),
    .east_sca_valid_out(east_sca_valid_out[1]),
    .east_sca_data_out(east_sca_data_out[1]),
    .east_ctl_valid_out(east_ctl_valid_out[1]),
    .east_ctl_token_out(east_ctl_token_out[1]),
    .east_vec_credit_out(east_vec_credit_out[1]),
    .east_sca_credit_out(east_sca_credit_out[1]),
    .east_ctl_credit_out(east_ctl_credit_out[1]),
    .east_up_out(east_up_out[1]),
    .east_vec_valid_in(west_vec_valid_out[2]),
    .east_vec_data_in(west_vec_data_out[2]),
    .east_sca_valid_in(west_sca_valid_out[2]),
    .east_sca_data_in(west_sca_data_out[2]),
    .east_ctl_valid_in(west_ctl_valid_out[2]),
    .east_ctl_token_in(west_ctl_token_out[2]),
    .east_vec_credit_in(west_vec_credit_out[2]),
    .east_sca_credit_in(west_sca_credit_out[2]),
    .east_ctl_credit_in(west_ctl_credit_out[2]),
    .east_up_in(west_up_out[2]),
    .south_vec_valid_out(south_vec_valid_out[1]),
    .south_vec_data_out(south_vec_data_out[1]),
    .south_sca_valid_out(south_sca_valid_out[1]),
    .south_sca_data_out(south_sca_data_out[1]),
    .south_ctl_valid_out(south_ctl_valid_out[1]),
    .south_ctl_token_out(south_ctl_token_out[1]),
    .south_vec_credit_out(south_vec_credit_out[1]),
    .south_sca_credit_out(south_sca_credit_out[1]),
    .south_ctl_credit_out(south_ctl_credit_out[1]),
    .south_up_out(south_up_out[1]),
    .south_vec_valid_in(stream_vec_valid_out[1]),
    .south_vec_data_in(stream_vec_data_out[1*VEC_BITS +: VEC_BITS]),
    .south_sca_valid_in(stream_sca_valid_out[1]),
    .south_sca_data_in(stream_sca_data_out[1*32 +: 32]),
    .south_ctl_valid_in(stream_ctl_valid_out[1]),
    .south_ctl_token_in(stream_ctl_token_out[1*TOKEN_BITS +: TOKEN_BITS]),
    .south_vec_credit_in(stream_vec_credit_out[1]),
    .south_sca_credit_in(stream_sca_credit_out[1]),
    .south_ctl_credit_in(stream_ctl_credit_out[1]),
    .south_up_in(stream_up_out[1]),
    .west_vec_valid_out(west_vec_valid_out[1]),
    .west_vec_data_out(west_vec_data_out[1]),
    .west_sca_valid_out(west_sca_valid_out[1]),
    .west_sca_data_out(west_sca_data_out[1]),
    .west_ctl_valid_out(west_ctl_valid_out[1]),
    .west_ctl_token_out(west_ctl_token_out[1]),
    .west_vec_credit_out(west_vec_credit_out[1]),
    .west_sca_credit_out(west_sca_credit_out[1]),
    .west_ctl_credit_out(west_ctl_credit_out[1]),
    .west_up_out(west_up_out[1]),
    .west_vec_valid_in(east_vec_valid_out[0]),
    .west_vec_data_in(east_vec_data_out[0]),
    .west_sca_valid_in(east_sca_valid_out[0]),
    .west_sca_data_in(east_sca_data_out[0]),
    .west_ctl_valid_in(east_ctl_valid_out[0]),
    .west_ctl_token_in(east_ctl_token_out[0]),
    .west_vec_credit_in(east_vec_credit_out[0]),
    .west_sca_credit_in(east_sca_credit_out[0]),
    .west_ctl_credit_in(east_ctl_credit_out[0]),
    .west_up_in(east_up_out[0]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_0_2 (
    .clk(column_clock[2]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[95:64]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[2]),
    .north_vec_data_out(north_vec_data_out[2]),
    .north_sca_valid_out(north_sca_valid_out[2]),
    .north_sca_data_out(north_sca_data_out[2]),
    .north_ctl_valid_out(north_ctl_valid_out[2]),
    .north_ctl_token_out(north_ctl_token_out[2]),
    .north_vec_credit_out(north_vec_credit_out[2]),
    .north_sca_credit_out(north_sca_credit_out[2]),
    .north_ctl_credit_out(north_ctl_credit_out[2]),
    .north_up_out(north_up_out[2]),
    .north_vec_valid_in(south_vec_valid_out[6]),
    .north_vec_data_in(south_vec_data_out[6]),
    .north_sca_valid_in(south_sca_valid_out[6]),
    .north_sca_data_in(south_sca_data_out[6]),
    .north_ctl_valid_in(south_ctl_valid_out[6]),
    .north_ctl_token_in(south_ctl_token_out[6]),
    .north_vec_credit_in(south_vec_credit_out[6]),
    .north_sca_credit_in(south_sca_credit_out[6]),
    .north_ctl_credit_in(south_ctl_credit_out[6]),
    .north_up_in(south_up_out[6]),
    .east_vec_valid_out(east_vec_valid_out[2]),
    .east_vec_data_out(east_vec_data_out[2]),
    .east_sca_valid_out(east_sca_valid_out[2]),
    .east_sca_data_out(east_sca_data_out[2]),
    .east_ctl_valid_out(east_ctl_valid_out[2]),
    .east_ctl_token_out(east_ctl_token_out[2]),
    .east_vec_credit_out(east_vec_credit_out[2]),
    .east_sca_credit_out(east_sca_credit_out[2]),
    .east_ctl_credit_out(east_ctl_credit_out[2]),
    .east_up_out(east_up_out[2]),
    .east_vec_valid_in(west_vec_valid_out[3]),
    .east_vec_data_in(west_vec_data_out[3]),
    .east_sca_valid_in(west_sca_valid_out[3]),
    .east_sca_data_in(west_sca_data_out[3]),
    .east_ctl_valid_in(west_ctl_valid_out[3]),
    .east_ctl_token_in(west_ctl_token_out[3]),
    .east_vec_credit_in(west_vec_credit_out[3]),
    .east_sca_credit_in(west_sca_credit_out[3]),
    .east_ctl_credit_in(west_ctl_credit_out[3]),
    .east_up_in(west_up_out[3]),
    .south_vec_valid_out(south_vec_valid_out[2]),
    .south_vec_data_out(south_vec_data_out[2]),
    .south_sca_valid_out(south_sca_valid_out[2]),
    .south_sca_data_out(south_sca_data_out[2]),
    .south_ctl_valid_out(south_ctl_valid_out[2]),
    .south_ctl_token_out(south_ctl_token_out[2]),
    .south_vec_credit_out(south_vec_credit_out[2]),
    .south_sca_credit_out(south_sca_credit_out[2]),
    .south_ctl_credit_out(south_ctl_credit_out[2]),
    .south_up_out(south_up_out[2]),
    .south_vec_valid_in(stream_vec_valid_out[2]),
    .south_vec_data_in(stream_vec_data_out[2*VEC_BITS +: VEC_BITS]),
    .south_sca_valid_in(stream_sca_valid_out[2]),
    .south_sca_data_in(stream_sca_data_out[2*32 +: 32]),
    .south_ctl_valid_in(stream_ctl_valid_out[2]),
    .south_ctl_token_in(stream_ctl_token_out[2*TOKEN_BITS +: TOKEN_BITS]),
    .south_vec_credit_in(stream_vec_credit_out[2]),
    .south_sca_credit_in(stream_sca_credit_out[2]),
    .south_ctl_credit_in(stream_ctl_credit_out[2]),
    .south_up_in(stream_up_out[2]),
    .west_vec_valid_out(west_vec_valid_out[2]),
    .west_vec_data_out(west_vec_data_out[2]),
    .west_sca_valid_out(west_sca_valid_out[2]),
    .west_sca_data_out(west_sca_data_out[2]),
    .west_ctl_valid_out(west_ctl_valid_out[2]),
    .west_ctl_token_out(west_ctl_token_out[2]),
    .west_vec_credit_out(west_vec_credit_out[2]),
    .west_sca_credit_out(west_sca_credit_out[2]),
    .west_ctl_credit_out(west_ctl_credit_out[2]),
    .west_up_out(west_up_out[2]),
    .west_vec_valid_in(east_vec_valid_out[1]),
    .west_vec_data_in(east_vec_data_out[1]),
    .west_sca_valid_in(east_sca_valid_out[1]),
    .west_sca_data_in(east_sca_data_out[1]),
    .west_ctl_valid_in(east_ctl_valid_out[1]),
    .west_ctl_token_in(east_ctl_token_out[1]),
    .west_vec_credit_in(east_vec_credit_out[1]),
    .west_sca_credit_in(east_sca_credit_out[1]),
    .west_ctl_credit_in(east_ctl_credit_out[1]),
    .west_up_in(east_up_out[1]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_0_3 (
    .clk(column_clock[3]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[127:96]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[3]),
    .north_vec_data_out(north_vec_data_out[3]),
    .north_sca_valid_out(north_sca_valid_out[3]),
    .north_sca_data_out(north_sca_data_out[3]),
    .north_ctl_valid_out(north_ctl_valid_out[3]),
    .north_ctl_token_out(north_ctl_token_out[3]),
    .north_vec_credit_out(north_vec_credit_out[3]),
    .north_sca_credit_out(north_sca_credit_out[3]),
    .north_ctl_credit_out(north_ctl_credit_out[3]),
    .north_up_out(north_up_out[3]),
    .north_vec_valid_in(south_vec_valid_out[7]),
    .north_vec_data_in(south_vec_data_out[7]),
    .north_sca_valid_in(south_sca_valid_out[7]),
    .north_sca_data_in(south_sca_data_out[7]),
    .north_ctl_valid_in(south_ctl_valid_out[7]),
    .north_ctl_token_in(south_ctl_token_out[7]),
    .north_vec_credit_in(south_vec_credit_out[7]),
    .north_sca_credit_in(south_sca_credit_out[7]),
    .north_ctl_credit_in(south_ctl_credit_out[7]),
    .north_up_in(south_up_out[7]),
    .east_vec_valid_out(east_vec_valid_out[3]),
    .east_vec_data_out(east_vec_data_out[3]),
    .east_sca_valid_out(east_sca_valid_out[3]),
    .east_sca_data_out(east_sca_data_out[3]),
    .east_ctl_valid_out(east_ctl_valid_out[3]),
    .east_ctl_token_out(east_ctl_token_out[3]),
    .east_vec_credit_out(east_vec_credit_out[3]),
    .east_sca_credit_out(east_sca_credit_out[3]),
    .east_ctl_credit_out(east_ctl_credit_out[3]),
    .east_up_out(east_up_out[3]),
    .east_vec_valid_in(link_east0_vec_valid_in),
    .east_vec_data_in(link_east0_vec_data_in),
    .east_sca_valid_in(link_east0_sca_valid_in),
    .east_sca_data_in(link_east0_sca_data_in),
    .east_ctl_valid_in(link_east0_ctl_valid_in),
    .east_ctl_token_in(link_east0_ctl_token_in),
    .east_vec_credit_in(link_east0_vec_credit_in),
    .east_sca_credit_in(link_east0_sca_credit_in),
    .east_ctl_credit_in(link_east0_ctl_credit_in),
    .east_up_in(link_east0_up_in),
    .south_vec_valid_out(south_vec_valid_out[3]),
    .south_vec_data_out(south_vec_data_out[3]),
    .south_sca_valid_out(south_sca_valid_out[3]),
    .south_sca_data_out(south_sca_data_out[3]),
    .south_ctl_valid_out(south_ctl_valid_out[3]),
    .south_ctl_token_out(south_ctl_token_out[3]),
    .south_vec_credit_out(south_vec_credit_out[3]),
    .south_sca_credit_out(south_sca_credit_out[3]),
    .south_ctl_credit_out(south_ctl_credit_out[3]),
    .south_up_out(south_up_out[3]),
    .south_vec_valid_in(stream_vec_valid_out[3]),
    .south_vec_data_in(stream_vec_data_out[3*VEC_BITS +: VEC_BITS]),
    .south_sca_valid_in(stream_sca_valid_out[3]),
    .south_sca_data_in(stream_sca_data_out[3*32 +: 32]),
    .south_ctl_valid_in(stream_ctl_valid_out[3]),
    .south_ctl_token_in(stream_ctl_token_out[3*TOKEN_BITS +: TOKEN_BITS]),
    .south_vec_credit_in(stream_vec_credit_out[3]),
    .south_sca_credit_in(stream_sca_credit_out[3]),
    .south_ctl_credit_in(stream_ctl_credit_out[3]),
    .south_up_in(stream_up_out[3]),
    .west_vec_valid_out(west_vec_valid_out[3]),
    .west_vec_data_out(west_vec_data_out[3]),
    .west_sca_valid_out(west_sca_valid_out[3]),
    .west_sca_data_out(west_sca_data_out[3]),
    .west_ctl_valid_out(west_ctl_valid_out[3]),
    .west_ctl_token_out(west_ctl_token_out[3]),
    .west_vec_credit_out(west_vec_credit_out[3]),
    .west_sca_credit_out(west_sca_credit_out[3]),
    .west_ctl_credit_out(west_ctl_credit_out[3]),
    .west_up_out(west_up_out[3]),
    .west_vec_valid_in(east_vec_valid_out[2]),
    .west_vec_data_in(east_vec_data_out[2]),
    .west_sca_valid_in(east_sca_valid_out[2]),
    .west_sca_data_in(east_sca_data_out[2]),
    .west_ctl_valid_in(east_ctl_valid_out[2]),
    .west_ctl_token_in(east_ctl_token_out[2]),
    .west_vec_credit_in(east_vec_credit_out[2]),
    .west_sca_credit_in(east_sca_credit_out[2]),
    .west_ctl_credit_in(east_ctl_credit_out[2]),
    .west_up_in(east_up_out[2]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out(row_scan_out[7:0])
  );

  rdc_tile u_tile_1_0 (
    .clk(column_clock[0]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[159:128]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[4]),
    .north_vec_data_out(north_vec_data_out[4]),
    .north_sca_valid_out(north_sca_valid_out[4]),
    .north_sca_data_out(north_sca_data_out[4]),
    .north_ctl_valid_out(north_ctl_valid_out[4]),
    .north_ctl_token_out(north_ctl_token_out[4]),
    .north_vec_credit_out(north_vec_credit_out[4]),
    .north_sca_credit_out(north_sca_credit_out[4]),
    .north_ctl_credit_out(north_ctl_credit_out[4]),
    .north_up_out(north_up_out[4]),
    .north_vec_valid_in(link_north0_vec_valid_in),
    .north_vec_data_in(link_north0_vec_data_in),
    .north_sca_valid_in(link_north0_sca_valid_in),
    .north_sca_data_in(link_north0_sca_data_in),
    .north_ctl_valid_in(link_north0_ctl_valid_in),
    .north_ctl_token_in(link_north0_ctl_token_in),
    .north_vec_credit_in(link_north0_vec_credit_in),
    .north_sca_credit_in(link_north0_sca_credit_in),
    .north_ctl_credit_in(link_north0_ctl_credit_in),
    .north_up_in(link_north0_up_in),
    .east_vec_valid_out(east_vec_valid_out[4]),
    .east_vec_data_out(east_vec_data_out[4]),
    .east_sca_valid_out(east_sca_valid_out[4]),
    .east_sca_data_out(east_sca_data_out[4]),
    .east_ctl_valid_out(east_ctl_valid_out[4]),
    .east_ctl_token_out(east_ctl_token_out[4]),
    .east_vec_credit_out(east_vec_credit_out[4]),
    .east_sca_credit_out(east_sca_credit_out[4]),
    .east_ctl_credit_out(east_ctl_credit_out[4]),
    .east_up_out(east_up_out[4]),
    .east_vec_valid_in(west_vec_valid_out[5]),
    .east_vec_data_in(west_vec_data_out[5]),
    .east_sca_valid_in(west_sca_valid_out[5]),
    .east_sca_data_in(west_sca_data_out[5]),
    .east_ctl_valid_in(west_ctl_valid_out[5]),
    .east_ctl_token_in(west_ctl_token_out[5]),
    .east_vec_credit_in(west_vec_credit_out[5]),
    .east_sca_credit_in(west_sca_credit_out[5]),
    .east_ctl_credit_in(west_ctl_credit_out[5]),
    .east_up_in(west_up_out[5]),
    .south_vec_valid_out(south_vec_valid_out[4]),
    .south_vec_data_out(south_vec_data_out[4]),
    .south_sca_valid_out(south_sca_valid_out[4]),
    .south_sca_data_out(south_sca_data_out[4]),
    .south_ctl_valid_out(south_ctl_valid_out[4]),
    .south_ctl_token_out(south_ctl_token_out[4]),
    .south_vec_credit_out(south_vec_credit_out[4]),
    .south_sca_credit_out(south_sca_credit_out[4]),
    .south_ctl_credit_out(south_ctl_credit_out[4]),
    .south_up_out(south_up_out[4]),
    .south_vec_valid_in(north_vec_valid_out[0]),
    .south_vec_data_in(north_vec_data_out[0]),
    .south_sca_valid_in(north_sca_valid_out[0]),
    .south_sca_data_in(north_sca_data_out[0]),
    .south_ctl_valid_in(north_ctl_valid_out[0]),
    .south_ctl_token_in(north_ctl_token_out[0]),
    .south_vec_credit_in(north_vec_credit_out[0]),
    .south_sca_credit_in(north_sca_credit_out[0]),
    .south_ctl_credit_in(north_ctl_credit_out[0]),
    .south_up_in(north_up_out[0]),
    .west_vec_valid_out(west_vec_valid_out[4]),
    .west_vec_data_out(west_vec_data_out[4]),
    .west_sca_valid_out(west_sca_valid_out[4]),
    .west_sca_data_out(west_sca_data_out[4]),
    .west_ctl_valid_out(west_ctl_valid_out[4]),
    .west_ctl_token_out(west_ctl_token_out[4]),
    .west_vec_credit_out(west_vec_credit_out[4]),
    .west_sca_credit_out(west_sca_credit_out[4]),
    .west_ctl_credit_out(west_ctl_credit_out[4]),
    .west_up_out(west_up_out[4]),
    .west_vec_valid_in(link_west1_vec_valid_in),
    .west_vec_data_in(link_west1_vec_data_in),
    .west_sca_valid_in(link_west1_sca_valid_in),
    .west_sca_data_in(link_west1_sca_data_in),
    .west_ctl_valid_in(link_west1_ctl_valid_in),
    .west_ctl_token_in(link_west1_ctl_token_in),
    .west_vec_credit_in(link_west1_vec_credit_in),
    .west_sca_credit_in(link_west1_sca_credit_in),
    .west_ctl_credit_in(link_west1_ctl_credit_in),
    .west_up_in(link_west1_up_in),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_1_1 (
    .clk(column_clock[1]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[191:160]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[5]),
    .north_vec_data_out(north_vec_data_out[5]),
    .north_sca_valid_out(north_sca_valid_out[5]),
    .north_sca_data_out(north_sca_data_out[5]),
    .north_ctl_valid_out(north_ctl_valid_out[5]),
    .north_ctl_token_out(north_ctl_token_out[5]),
    .north_vec_credit_out(north_vec_credit_out[5]),
    .north_sca_credit_out(north_sca_credit_out[5]),
    .north_ctl_credit_out(north_ctl_credit_out[5]),
    .north_up_out(north_up_out[5]),
    .north_vec_valid_in(link_north1_vec_valid_in),
    .north_vec_data_in(link_north1_vec_data_in),
    .north_sca_valid_in(link_north1_sca_valid_in),
    .north_sca_data_in(link_north1_sca_data_in),
    .north_ctl_valid_in(link_north1_ctl_valid_in),
    .north_ctl_token_in(link_north1_ctl_token_in),
    .north_vec_credit_in(link_north1_vec_credit_in),
    .north_sca_credit_in(link_north1_sca_credit_in),
    .north_ctl_credit_in(link_north1_ctl_credit_in),
    .north_up_in(link_north1_up_in),
    .east_vec_valid_out(east_vec_valid_out[5]),
    .east_vec_data_out(east_vec_data_out[5]),
    .east_sca_valid_out(east_sca_valid_out[5]),
    .east_sca_data_out(east_sca_data_out[5]),
    .east_ctl_valid_out(east_ctl_valid_out[5]),
    .east_ctl_token_out(east_ctl_token_out[5]),
    .east_vec_credit_out(east_vec_credit_out[5]),
    .east_sca_credit_out(east_sca_credit_out[5]),
    .east_ctl_credit_out(east_ctl_credit_out[5]),
    .east_up_out(east_up_out[5]),
    .east_vec_valid_in(west_vec_valid_out[6]),
    .east_vec_data_in(west_vec_data_out[6]),
    .east_sca_valid_in(west_sca_valid_out[6]),
    .east_sca_data_in(west_sca_data_out[6]),
    .east_ctl_valid_in(west_ctl_valid_out[6]),
    .east_ctl_token_in(west_ctl_token_out[6]),
    .east_vec_credit_in(west_vec_credit_out[6]),
    .east_sca_credit_in(west_sca_credit_out[6]),
    .east_ctl_credit_in(west_ctl_credit_out[6]),
    .east_up_in(west_up_out[6]),
    .south_vec_valid_out(south_vec_valid_out[5]),
    .south_vec_data_out(south_vec_data_out[5]),
    .south_sca_valid_out(south_sca_valid_out[5]),
    .south_sca_data_out(south_sca_data_out[5]),
    .south_ctl_valid_out(south_ctl_valid_out[5]),
    .south_ctl_token_out(south_ctl_token_out[5]),
    .south_vec_credit_out(south_vec_credit_out[5]),
    .south_sca_credit_out(south_sca_credit_out[5]),
    .south_ctl_credit_out(south_ctl_credit_out[5]),
    .south_up_out(south_up_out[5]),
    .south_vec_valid_in(north_vec_valid_out[1]),
    .south_vec_data_in(north_vec_data_out[1]),
    .south_sca_valid_in(north_sca_valid_out[1]),
    .south_sca_data_in(north_sca_data_out[1]),
    .south_ctl_valid_in(north_ctl_valid_out[1]),
    .south_ctl_token_in(north_ctl_token_out[1]),
    .south_vec_credit_in(north_vec_credit_out[1]),
    .south_sca_credit_in(north_sca_credit_out[1]),
    .south_ctl_credit_in(north_ctl_credit_out[1]),
    .south_up_in(north_up_out[1]),
    .west_vec_valid_out(west_vec_valid_out[5]),
    .west_vec_data_out(west_vec_data_out[5]),
    .west_sca_valid_out(west_sca_valid_out[5]),
    .west_sca_data_out(west_sca_data_out[5]),
    .west_ctl_valid_out(west_ctl_valid_out[5]),
    .west_ctl_token_out(west_ctl_token_out[5]),
    .west_vec_credit_out(west_vec_credit_out[5]),
    .west_sca_credit_out(west_sca_credit_out[5]),
    .west_ctl_credit_out(west_ctl_credit_out[5]),
    .west_up_out(west_up_out[5]),
    .west_vec_valid_in(east_vec_valid_out[4]),
    .west_vec_data_in(east_vec_data_out[4]),
    .west_sca_valid_in(east_sca_valid_out[4]),
    .west_sca_data_in(east_sca_data_out[4]),
    .west_ctl_valid_in(east_ctl_valid_out[4]),
    .west_ctl_token_in(east_ctl_token_out[4]),
    .west_vec_credit_in(east_vec_credit_out[4]),
    .west_sca_credit_in(east_sca_credit_out[4]),
    .west_ctl_credit_in(east_ctl_credit_out[4]),
    .west_up_in(east_up_out[4]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_1_2 (
    .clk(column_clock[2]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[223:192]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[6]),
    .north_vec_data_out(north_vec_data_out[6]),
    .north_sca_valid_out(north_sca_valid_out[6]),
    .north_sca_data_out(north_sca_data_out[6]),
    .north_ctl_valid_out(north_ctl_valid_out[6]),
    .north_ctl_token_out(north_ctl_token_out[6]),
    .north_vec_credit_out(north_vec_credit_out[6]),
    .north_sca_credit_out(north_sca_credit_out[6]),
    .north_ctl_credit_out(north_ctl_credit_out[6]),
    .north_up_out(north_up_out[6]),
    .north_vec_valid_in(link_north2_vec_valid_in),
    .north_vec_data_in(link_north2_vec_data_in),
    .north_sca_valid_in(link_north2_sca_valid_in),
    .north_sca_data_in(link_north2_sca_data_in),
    .north_ctl_valid_in(link_north2_ctl_valid_in),
    .north_ctl_token_in(link_north2_ctl_token_in),
    .north_vec_credit_in(link_north2_vec_credit_in),
    .north_sca_credit_in(link_north2_sca_credit_in),
    .north_ctl_credit_in(link_north2_ctl_credit_in),
    .north_up_in(link_north2_up_in),
    .east_vec_valid_out(east_vec_valid_out[6]),
    .east_vec_data_out(east_vec_data_out[6]),
    .east_sca_valid_out(east_sca_valid_out[6]),
    .east_sca_data_out(east_sca_data_out[6]),
    .east_ctl_valid_out(east_ctl_valid_out[6]),
    .east_ctl_token_out(east_ctl_token_out[6]),
    .east_vec_credit_out(east_vec_credit_out[6]),
    .east_sca_credit_out(east_sca_credit_out[6]),
    .east_ctl_credit_out(east_ctl_credit_out[6]),
    .east_up_out(east_up_out[6]),
    .east_vec_valid_in(west_vec_valid_out[7]),
    .east_vec_data_in(west_vec_data_out[7]),
    .east_sca_valid_in(west_sca_valid_out[7]),
    .east_sca_data_in(west_sca_data_out[7]),
    .east_ctl_valid_in(west_ctl_valid_out[7]),
    .east_ctl_token_in(west_ctl_token_out[7]),
    .east_vec_credit_in(west_vec_credit_out[7]),
    .east_sca_credit_in(west_sca_credit_out[7]),
    .east_ctl_credit_in(west_ctl_credit_out[7]),
    .east_up_in(west_up_out[7]),
    .south_vec_valid_out(south_vec_valid_out[6]),
    .south_vec_data_out(south_vec_data_out[6]),
    .south_sca_valid_out(south_sca_valid_out[6]),
    .south_sca_data_out(south_sca_data_out[6]),
    .south_ctl_valid_out(south_ctl_valid_out[6]),
    .south_ctl_token_out(south_ctl_token_out[6]),
    .south_vec_credit_out(south_vec_credit_out[6]),
    .south_sca_credit_out(south_sca_credit_out[6]),
    .south_ctl_credit_out(south_ctl_credit_out[6]),
    .south_up_out(south_up_out[6]),
    .south_vec_valid_in(north_vec_valid_out[2]),
    .south_vec_data_in(north_vec_data_out[2]),
    .south_sca_valid_in(north_sca_valid_out[2]),
    .south_sca_data_in(north_sca_data_out[2]),
    .south_ctl_valid_in(north_ctl_valid_out[2]),
    .south_ctl_token_in(north_ctl_token_out[2]),
    .south_vec_credit_in(north_vec_credit_out[2]),
    .south_sca_credit_in(north_sca_credit_out[2]),
    .south_ctl_credit_in(north_ctl_credit_out[2]),
    .south_up_in(north_up_out[2]),
    .west_vec_valid_out(west_vec_valid_out[6]),
    .west_vec_data_out(west_vec_data_out[6]),
    .west_sca_valid_out(west_sca_valid_out[6]),
    .west_sca_data_out(west_sca_data_out[6]),
    .west_ctl_valid_out(west_ctl_valid_out[6]),
    .west_ctl_token_out(west_ctl_token_out[6]),
    .west_vec_credit_out(west_vec_credit_out[6]),
    .west_sca_credit_out(west_sca_credit_out[6]),
    .west_ctl_credit_out(west_ctl_credit_out[6]),
    .west_up_out(west_up_out[6]),
    .west_vec_valid_in(east_vec_valid_out[5]),
    .west_vec_data_in(east_vec_data_out[5]),
    .west_sca_valid_in(east_sca_valid_out[5]),
    .west_sca_data_in(east_sca_data_out[5]),
    .west_ctl_valid_in(east_ctl_valid_out[5]),
    .west_ctl_token_in(east_ctl_token_out[5]),
    .west_vec_credit_in(east_vec_credit_out[5]),
    .west_sca_credit_in(east_sca_credit_out[5]),
    .west_ctl_credit_in(east_ctl_credit_out[5]),
    .west_up_in(east_up_out[5]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out()
  );

  rdc_tile u_tile_1_3 (
    .clk(column_clock[3]),
    .reset(tile_reset),
    .config_valid(config_valid),
    .config_address(config_address),
    .config_data(config_data[255:224]),
    .config_run(config_run),
    .north_vec_valid_out(north_vec_valid_out[7]),
    .north_vec_data_out(north_vec_data_out[7]),
    .north_sca_valid_out(north_sca_valid_out[7]),
    .north_sca_data_out(north_sca_data_out[7]),
    .north_ctl_valid_out(north_ctl_valid_out[7]),
    .north_ctl_token_out(north_ctl_token_out[7]),
    .north_vec_credit_out(north_vec_credit_out[7]),
    .north_sca_credit_out(north_sca_credit_out[7]),
    .north_ctl_credit_out(north_ctl_credit_out[7]),
    .north_up_out(north_up_out[7]),
    .north_vec_valid_in(link_north3_vec_valid_in),
    .north_vec_data_in(link_north3_vec_data_in),
    .north_sca_valid_in(link_north3_sca_valid_in),
    .north_sca_data_in(link_north3_sca_data_in),
    .north_ctl_valid_in(link_north3_ctl_valid_in),
    .north_ctl_token_in(link_north3_ctl_token_in),
    .north_vec_credit_in(link_north3_vec_credit_in),
    .north_sca_credit_in(link_north3_sca_credit_in),
    .north_ctl_credit_in(link_north3_ctl_credit_in),
    .north_up_in(link_north3_up_in),
    .east_vec_valid_out(east_vec_valid_out[7]),
    .east_vec_data_out(east_vec_data_out[7]),
    .east_sca_valid_out(east_sca_valid_out[7]),
    .east_sca_data_out(east_sca_data_out[7]),
    .east_ctl_valid_out(east_ctl_valid_out[7]),
    .east_ctl_token_out(east_ctl_token_out[7]),
    .east_vec_credit_out(east_vec_credit_out[7]),
    .east_sca_credit_out(east_sca_credit_out[7]),
    .east_ctl_credit_out(east_ctl_credit_out[7]),
    .east_up_out(east_up_out[7]),
    .east_vec_valid_in(link_east1_vec_valid_in),
    .east_vec_data_in(link_east1_vec_data_in),
    .east_sca_valid_in(link_east1_sca_valid_in),
    .east_sca_data_in(link_east1_sca_data_in),
    .east_ctl_valid_in(link_east1_ctl_valid_in),
    .east_ctl_token_in(link_east1_ctl_token_in),
    .east_vec_credit_in(link_east1_vec_credit_in),
    .east_sca_credit_in(link_east1_sca_credit_in),
    .east_ctl_credit_in(link_east1_ctl_credit_in),
    .east_up_in(link_east1_up_in),
    .south_vec_valid_out(south_vec_valid_out[7]),
    .south_vec_data_out(south_vec_data_out[7]),
    .south_sca_valid_out(south_sca_valid_out[7]),
    .south_sca_data_out(south_sca_data_out[7]),
    .south_ctl_valid_out(south_ctl_valid_out[7]),
    .south_ctl_token_out(south_ctl_token_out[7]),
    .south_vec_credit_out(south_vec_credit_out[7]),
    .south_sca_credit_out(south_sca_credit_out[7]),
    .south_ctl_credit_out(south_ctl_credit_out[7]),
    .south_up_out(south_up_out[7]),
    .south_vec_valid_in(north_vec_valid_out[3]),
    .south_vec_data_in(north_vec_data_out[3]),
    .south_sca_valid_in(north_sca_valid_out[3]),
    .south_sca_data_in(north_sca_data_out[3]),
    .south_ctl_valid_in(north_ctl_valid_out[3]),
    .south_ctl_token_in(north_ctl_token_out[3]),
    .south_vec_credit_in(north_vec_credit_out[3]),
    .south_sca_credit_in(north_sca_credit_out[3]),
    .south_ctl_credit_in(north_ctl_credit_out[3]),
    .south_up_in(north_up_out[3]),
    .west_vec_valid_out(west_vec_valid_out[7]),
    .west_vec_data_out(west_vec_data_out[7]),
    .west_sca_valid_out(west_sca_valid_out[7]),
    .west_sca_data_out(west_sca_data_out[7]),
    .west_ctl_valid_out(west_ctl_valid_out[7]),
    .west_ctl_token_out(west_ctl_token_out[7]),
    .west_vec_credit_out(west_vec_credit_out[7]),
    .west_sca_credit_out(west_sca_credit_out[7]),
    .west_ctl_credit_out(west_ctl_credit_out[7]),
    .west_up_out(west_up_out[7]),
    .west_vec_valid_in(east_vec_valid_out[6]),
    .west_vec_data_in(east_vec_data_out[6]),
    .west_sca_valid_in(east_sca_valid_out[6]),
    .west_sca_data_in(east_sca_data_out[6]),
    .west_ctl_valid_in(east_ctl_valid_out[6]),
    .west_ctl_token_in(east_ctl_token_out[6]),
    .west_vec_credit_in(east_vec_credit_out[6]),
    .west_sca_credit_in(east_sca_credit_out[6]),
    .west_ctl_credit_in(east_ctl_credit_out[6]),
    .west_up_in(east_up_out[6]),
    .scan_en(scan_enable),
    .scan_in(8'd0),
    .scan_out(row_scan_out[15:8])
  );

  // Edge links
  assign link_north0_vec_valid_out = north_vec_valid_out[4];
  assign link_north0_vec_data_out = north_vec_data_out[4];
  assign link_north0_sca_valid_out = north_sca_valid_out[4];
  assign link_north0_sca_data_out = north_sca_data_out[4];
  assign link_north0_ctl_valid_out = north_ctl_valid_out[4];
  assign link_north0_ctl_token_out = north_ctl_token_out[4];
  assign link_north0_vec_credit_out = north_vec_credit_out[4];
  assign link_north0_sca_credit_out = north_sca_credit_out[4];
  assign link_north0_ctl_credit_out = north_ctl_credit_out[4];
  assign link_north0_up_out = north_up_out[4];

  assign link_north1_vec_valid_out = north_vec_valid_out[5];
  assign link_north1_vec_data_out = north_vec_data_out[5];
  assign link_north1_sca_valid_out = north_sca_valid_out[5];
  assign link_north1_sca_data_out = north_sca_data_out[5];
  assign link_north1_ctl_valid_out = north_ctl_valid_out[5];
  assign link_north1_ctl_token_out = north_ctl_token_out[5];
  assign link_north1_vec_credit_out = north_vec_credit_out[5];
  assign link_north1_sca_credit_out = north_sca_credit_out[5];
  assign link_north1_ctl_credit_out = north_ctl_credit_out[5];
  assign link_north1_up_out = north_up_out[5];

  assign link_north2_vec_valid_out = north_vec_valid_out[6];
  assign link_north2_vec_data_out = north_vec_data_out[6];
  assign link_north2_sca_valid_out = north_sca_valid_out[6];
  assign link_north2_sca_data_out = north_sca_data_out[6];
  assign link_north2_ctl_valid_out = north_ctl_valid_out[6];
  assign link_north2_ctl_token_out = north_ctl_token_out[6];
  assign link_north2_vec_credit_out = north_vec_credit_out[6];
  assign link_north2_sca_credit_out = north_sca_credit_out[6];
  assign link_north2_ctl_credit_out = north_ctl_credit_out[6];
  assign link_north2_up_out = north_up_out[6];

  assign link_north3_vec_valid_out = north_vec_valid_out[7];
  assign link_north3_vec_data_out = north_vec_data_out[7];
  assign link_north3_sca_valid_out = north_sca_valid_out[7];
  assign link_north3_sca_data_out = north_sca_data_out[7];
  assign link_north3_ctl_valid_out = north_ctl_valid_out[7];
  assign link_north3_ctl_token_out = north_ctl_token_out[7];
  assign link_north3_vec_credit_out = north_vec_credit_out[7];
  assign link_north3_sca_credit_out = north_sca_credit_out[7];
  assign link_north3_ctl_credit_out = north_ctl_credit_out[7];
  assign link_north3_up_out = north_up_out[7];

  assign link_east0_vec_valid_out = east_vec_valid_out[3];
  assign link_east0_vec_data_out = east_vec_data_out[3];
  assign link_east0_sca_valid_out = east_sca_valid_out[3];
  assign link_east0_sca_data_out = east_sca_data_out[3];
  assign link_east0_ctl_valid_out = east_ctl_valid_out[3];
  assign link_east0_ctl_token_out = east_ctl_token_out[3];
  assign link_east0_vec_credit_out = east_vec_credit_out[3];
  assign link_east0_sca_credit_out = east_sca_credit_out[3];
  assign link_east0_ctl_credit_out = east_ctl_credit_out[3];
  assign link_east0_up_out = east_up_out[3];

  assign link_east1_vec_valid_out = east_vec_valid_out[7];
  assign link_east1_vec_data_out = east_vec_data_out[7];
  assign link_east1_sca_valid_out = east_sca_valid_out[7];
  assign link_east1_sca_data_out = east_sca_data_out[7];
  assign link_east1_ctl_valid_out = east_ctl_valid_out[7];
  assign link_east1_ctl_token_out = east_ctl_token_out[7];
  assign link_east1_vec_credit_out = east_vec_credit_out[7];
  assign link_east1_sca_credit_out = east_sca_credit_out[7];
  assign link_east1_ctl_credit_out = east_ctl_credit_out[7];
  assign link_east1_up_out = east_up_out[7];

  assign link_west0_vec_valid_out = west_vec_valid_out[0];
  assign link_west0_vec_data_out = west_vec_data_out[0];
  assign link_west0_sca_valid_out = west_sca_valid_out[0];
  assign link_west0_sca_data_out = west_sca_data_out[0];
  assign link_west0_ctl_valid_out = west_ctl_valid_out[0];
  assign link_west0_ctl_token_out = west_ctl_token_out[0];
  assign link_west0_vec_credit_out = west_vec_credit_out[0];
  assign link_west0_sca_credit_out = west_sca_credit_out[0];
  assign link_west0_ctl_credit_out = west_ctl_credit_out[0];
  assign link_west0_up_out = west_up_out[0];

  assign link_west1_vec_valid_out = west_vec_valid_out[4];
  assign link_west1_vec_data_out = west_vec_data_out[4];
  assign link_west1_sca_valid_out = west_sca_valid_out[4];
  assign link_west1_sca_data_out = west_sca_data_out[4];
  assign link_west1_ctl_valid_out = west_ctl_valid_out[4];
  assign link_west1_ctl_token_out = west_ctl_token_out[4];
  assign link_west1_vec_credit_out = west_vec_credit_out[4];
  assign link_west1_sca_credit_out = west_sca_credit_out[4];
  assign link_west1_ctl_credit_out = west_ctl_credit_out[4];
  assign link_west1_up_out = west_up_out[4];

  // Scan outputs
  // Each chain's last bit is registered beside its pin, because the row's last
  // tile passes it through a lockup latch that opens on the falling edge. The
  // chains are stitched after placement.
  always_ff @(posedge shared_clock) begin
    scan_out <= row_scan_out;
  end

endmodule
