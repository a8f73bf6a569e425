// Stream ports, coalescer and AXI4 master

module rdc_memory_system
  import rdc_pkg::*;
(
  input  logic                              clk,
  input  logic [STREAM_PORTS-1:0]           column_clock,
  input  logic                              core_reset,
  input  logic                              port_reset,
  input  logic                              scan_en,

  input  logic [STREAM_CHANNELS-1:0]        channel_start,
  input  logic [STREAM_CHANNELS-1:0]        channel_gather,
  input  logic [STREAM_CHANNELS*40-1:0]     channel_base,
  input  logic [STREAM_CHANNELS*16-1:0]     channel_count0,
  input  logic [STREAM_CHANNELS*16-1:0]     channel_count1,
  input  logic [STREAM_CHANNELS*16-1:0]     channel_count2,
  input  logic [STREAM_CHANNELS*32-1:0]     channel_stride1,
  input  logic [STREAM_CHANNELS*32-1:0]     channel_stride2,
  output logic [STREAM_CHANNELS-1:0]        channel_busy,

  input  logic                              loader_request,
  input  logic [39:0]                       loader_address,
  input  logic [8:0]                        loader_beats,
  output logic                              loader_request_ready,
  output logic                              loader_beat_valid,
  output logic [255:0]                      loader_beat_data,

  output logic                              quiesce,
  output logic                              read_error,
  output logic                              write_error,

  output logic [3:0]                        stream_vec_valid_out,
  output logic [4*VEC_BITS-1:0]             stream_vec_data_out,
  output logic [3:0]                        stream_sca_valid_out,
  output logic [4*32-1:0]                   stream_sca_data_out,
  output logic [3:0]                        stream_ctl_valid_out,
  output logic [4*8-1:0]                    stream_ctl_token_out,
  output logic [3:0]                        stream_vec_credit_out,
  output logic [3:0]                        stream_sca_credit_out,
  output logic [3:0]                        stream_ctl_credit_out,
  output logic [3:0]                        stream_up_out,
  input  logic [3:0]                        stream_vec_valid_in,
  input  logic [4*VEC_BITS-1:0]             stream_vec_data_in,
  input  logic [3:0]                        stream_sca_valid_in,
  input  logic [4*32-1:0]                   stream_sca_data_in,
  input  logic [3:0]                        stream_ctl_valid_in,
  input  logic [4*8-1:0]                    stream_ctl_token_in,
  input  logic [3:0]                        stream_vec_credit_in,
  input  logic [3:0]                        stream_sca_credit_in,
  input  logic [3:0]                        stream_ctl_credit_in,
  input  logic [3:0]                        stream_up_in,

  output logic [3:0]                        m_axi_awid,
  output logic [39:0]                       m_axi_awaddr,
  output logic [7:0]                        m_axi_awlen,
  output logic [2:0]                        m_axi_awsize,
  output logic [1:0]                        m_axi_awburst,
  output logic                              m_axi_awvalid,
  input  logic                              m_axi_awready,
  output logic [255:0]                      m_axi_wdata,
  output logic [31:0]                       m_axi_wstrb,
  output logic                              m_axi_wlast,
  output logic                              m_axi_wvalid,
  input  logic                              m_axi_wready,
  input  logic [3:0]                        m_axi_bid,
  input  logic [1:0]                        m_axi_bresp,
  input  logic                              m_axi_bvalid,
  output logic                              m_axi_bready,
  output logic [3:0]                        m_axi_arid,
  output logic [39:0]                       m_axi_araddr,
  output logic [7:0]                        m_axi_arlen,
  output logic [2:0]                        m_axi_arsize,
  output logic [1:0]                        m_axi_arburst,
  output logic                              m_axi_arvalid,
  input  logic                              m_axi_arready,
  input  logic [3:0]                        m_axi_rid,
  input  logic [255:0]                      m_axi_rdata,
  input  logic [1:0]                        m_axi_rresp,
  input  logic                              m_axi_rlast,
  input  logic                              m_axi_rvalid,
  output logic                              m_axi_rready
);

  localparam int LOAD_CHANNELS = 2 * STREAM_PORTS;
  localparam int READERS = LOAD_CHANNELS + 2;
  localparam int WRITERS = 2 * STREAM_PORTS;
  localparam int LINE_BITS = AXI_ADDR_BITS - 5;

  // Gather answers buffered at each port, enough to cover the 5-cycle loop of their credits
  localparam int GATHER_ANSWER_DEPTH = 5;

  // Read requesters by ID: load channels, loader, coalescer
  logic [READERS-1:0] read_request;
  logic [READERS*AXI_ADDR_BITS-1:0] read_request_address;
  logic [READERS*8-1:0] read_request_length;
  logic [READERS-1:0] read_granted;

  // Write requesters by ID: store channels
  logic [WRITERS-1:0] write_request;
  logic [WRITERS*AXI_ADDR_BITS-1:0] write_request_address;
  logic [WRITERS*8-1:0] write_request_length;
  logic [WRITERS-1:0] write_granted;
  logic [WRITERS*AXI_DATA_BITS-1:0] store_head_data;
  logic [WRITERS-1:0] store_beat_taken;

  logic read_valid;
  logic [AXI_ID_BITS-1:0] read_id;
  logic [AXI_ADDR_BITS-1:0] read_address;
  logic [7:0] read_length;
  logic read_ready;
  logic write_valid;
  logic [AXI_ID_BITS-1:0] write_id;
  logic [AXI_ADDR_BITS-1:0] write_address;
  logic [7:0] write_length;
  logic write_ready;
  logic [AXI_ID_BITS-1:0] data_id;
  logic data_take;
  logic [AXI_DATA_BITS-1:0] write_data;

  logic beat_valid;
  logic [AXI_ID_BITS-1:0] beat_id;
  logic [AXI_DATA_BITS-1:0] beat_data;
  logic response_valid;
  logic [AXI_ID_BITS-1:0] response_id;

  logic [STREAM_PORTS-1:0] gather_request;
  logic [STREAM_PORTS*LINE_BITS-1:0] gather_line;
  logic [STREAM_PORTS*3-1:0] gather_offset;
  logic [STREAM_PORTS-1:0] gather_taken;
  logic [STREAM_PORTS-1:0] gather_answer_valid;
  logic [31:0] gather_answer_data;
  logic [STREAM_PORTS-1:0] gather_answer_sent;

  // Stream ports, one per column
  for (genvar p = 0; p < STREAM_PORTS; p++) begin : g_port
    logic [1:0] load_beat_valid;
    logic [1:0] store_response;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        load_beat_valid[k] = beat_valid && (beat_id == AXI_ID_BITS'(2 * p + k));
        store_response[k] = response_valid && (response_id == AXI_ID_BITS'(2 * p + k));
      end
    end

    rdc_stream_port #(
      .ANSWER_DEPTH(GATHER_ANSWER_DEPTH)
    ) u_port (
      .clk(clk),
      .link_clk(column_clock[p]),
      .reset(core_reset),
      .scan_en(scan_en),
      .start(channel_start[4*p +: 4]),
      .gather(channel_gather[4*p + CHANNEL_SCALAR_LOAD]),
      .base(channel_base[4*p*40 +: 4*40]),
      .count0(channel_count0[4*p*16 +: 4*16]),
      .count1(channel_count1[4*p*16 +: 4*16]),
      .count2(channel_count2[4*p*16 +: 4*16]),
      .stride1(channel_stride1[4*p*32 +: 4*32]),
      .stride2(channel_stride2[4*p*32 +: 4*32]),
      .busy(channel_busy[4*p +: 4]),
      .read_request(read_request[2*p +: 2]),
      .read_address(read_request_address[2*p*AXI_ADDR_BITS +: 2*AXI_ADDR_BITS]),
      .read_length(read_request_length[2*p*8 +: 2*8]),
      .read_granted(read_granted[2*p +: 2]),
      .beat_valid(load_beat_valid),
      .beat_data(beat_data),
      .write_request(write_request[2*p +: 2]),
      .write_address(write_request_address[2*p*AXI_ADDR_BITS +: 2*AXI_ADDR_BITS]),
      .write_length(write_request_length[2*p*8 +: 2*8]),
      .write_granted(write_granted[2*p +: 2]),
      .beat_taken(store_beat_taken[2*p +: 2]),
      .head_data(store_head_data[2*p*AXI_DATA_BITS +: 2*AXI_DATA_BITS]),
      .response(store_response),
      .gather_request(gather_request[p]),
      .gather_line(gather_line[p*LINE_BITS +: LINE_BITS]),
      .gather_offset(gather_offset[p*3 +: 3]),
      .gather_taken(gather_taken[p]),
      .gather_answer_valid(gather_answer_valid[p]),
      .gather_answer_data(gather_answer_data),
      .gather_answer_sent(gather_answer_sent[p]),
      .vec_valid_out(stream_vec_valid_out[p]),
      .vec_data_out(stream_vec_data_out[p*VEC_BITS +: VEC_BITS]),
      .sca_valid_out(stream_sca_valid_out[p]),
      .sca_data_out(stream_sca_data_out[p*32 +: 32]),
      .ctl_valid_out(stream_ctl_valid_out[p]),
      .ctl_token_out(stream_ctl_token_out[p*8 +: 8]),
      .vec_credit_out(stream_vec_credit_out[p]),
      .sca_credit_out(stream_sca_credit_out[p]),
      .ctl_credit_out(stream_ctl_credit_out[p]),
      .up_out(stream_up_out[p]),
      .vec_valid_in(stream_vec_valid_in[p]),
      .vec_data_in(stream_vec_data_in[p*VEC_BITS +: VEC_BITS]),
      .sca_valid_in(stream_sca_valid_in[p]),
      .sca_data_in(stream_sca_data_in[p*32 +: 32]),
      .ctl_valid_in(stream_ctl_valid_in[p]),
      .ctl_token_in(stream_ctl_token_in[p*8 +: 8]),
      .vec_credit_in(stream_vec_credit_in[p]),
      .sca_credit_in(stream_sca_credit_in[p]),
      .ctl_credit_in(stream_ctl_credit_in[p]),
      .up_in(stream_up_in[p])
    );
  end

  // Gather coalescer
  rdc_coalescer #(
    .ANSWER_DEPTH(GATHER_ANSWER_DEPTH)
  ) u_coalescer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request_valid(gather_request),
    .request_line(gather_line),
    .request_offset(gather_offset),
    .request_taken(gather_taken),
    .answer_valid(gather_answer_valid),
    .answer_data(gather_answer_data),
    .answer_sent(gather_answer_sent),
    .fill_request(read_request[AXI_ID_COALESCER]),
    .fill_address(read_request_address[AXI_ID_COALESCER*AXI_ADDR_BITS +: AXI_ADDR_BITS]),
    .fill_granted(read_granted[AXI_ID_COALESCER]),
    .fill_valid(beat_valid && beat_id == AXI_ID_COALESCER),
    .fill_data(beat_data)
  );

  assign read_request_length[rdc_pkg::AXI_ID_COALESCER*8 +: 8] = 8'd0;

  // Loader reads
  assign read_request[AXI_ID_LOADER] = loader_request;
  assign read_request_address[AXI_ID_LOADER*AXI_ADDR_BITS +: AXI_ADDR_BITS] = loader_address;
  assign read_request_length[AXI_ID_LOADER*8 +: 8] = 8'(loader_beats - 9'd1);
  assign loader_request_ready = read_granted[AXI_ID_LOADER];
  assign loader_beat_valid = beat_valid && beat_id == AXI_ID_LOADER;
  assign loader_beat_data = beat_data;

  // Arbitration
  rdc_read_arbiter #(
    .REQUESTERS(READERS)
  ) u_read_arbiter (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(read_request),
    .request_address(read_request_address),
    .request_length(read_request_length),
    .granted(read_granted),
    .read_valid(read_valid),
    .read_id(read_id),
    .read_address(read_address),
    .read_length(read_length),
    .read_ready(read_ready)
  );

  rdc_write_arbiter #(
    .REQUESTERS(WRITERS)
  ) u_write_arbiter (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(write_request),
    .request_address(write_request_address),
    .request_length(write_request_length),
    .granted(write_granted),
    .head_data(store_head_data),
    .beat_taken(store_beat_taken),
    .write_valid(write_valid),
    .write_id(write_id),
    .write_address(write_address),
    .write_length(write_length),
    .write_ready(write_ready),
    .data_id(data_id),
    .data_take(data_take),
    .data(write_data)
  );

  // Port stage, reset only by the port reset
  rdc_axi_port u_axi_port (
    .clk(clk),
    .port_reset(port_reset),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_id(read_id),
    .read_address(read_address),
    .read_length(read_length),
    .read_ready(read_ready),
    .write_valid(write_valid),
    .write_id(write_id),
    .write_address(write_address),
    .write_length(write_length),
    .write_ready(write_ready),
    .data_id(data_id),
    .data_take(data_take),
    .data(write_data),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .response_valid(response_valid),
    .response_id(response_id),
    .quiesce(quiesce),
    .read_error(read_error),
    .write_error(write_error),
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

endmodule
